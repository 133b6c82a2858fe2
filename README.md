# pieris-ficon

A FICON command-chain engine for the front-end controller of a storage array. One SystemVerilog source gives two images on the LFE5U-85F-7BG554: a disk image serving 2,048 devices and a tape image serving 512. The engine tracks exchanges, restores per-exchange IU order, queues every CCW on its device, dispatches it to the back-end over a source-synchronous LVDS link, and returns status, sense and pacing credits to the channel. The package parameter `VARIANT` selects the image.

## Layout

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review table, pin and bank plan (with the floorplan), clock and reset plan, slice pipeline |
| rtl/ | synthesizable RTL: pkg, link, shell, engine, top |
| sim/ecp5/ | simulation models of the ECP5 primitives the testbenches need |
| model/ | C++ reference model of chain semantics, its DPI layer and scenario runner |
| models/murphi/ | message, link replay and slice pipeline models (`make model`) |
| tb/ | top-level testbench (tb/top), unit testbenches, four-state runs |
| constraints/ | LPF and the generated shell placement lock |
| flow/ | synthesis, join, place and route, pin check, shell lock, identity and timing checks, planted faults |
| runs/ | records of the runs that decided something |
| tests/cases/ | scenarios, bad inputs and the planted-fault table written by the project |

## Test command

`make test` is the CI test command. `bash .ci/run` installs the Debian packages it uses, checks that the tools of the machine image (Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator, Icarus, SymbiYosys with yices) are present, and calls it. It runs these groups:

| Group | What it checks |
|---|---|
| lint | Verilator `-Wall` and read_slang, both images |
| refmodel-test | reference model unit tests, random legal runs and every scenario in tests/cases |
| slice-test, engine-test, link-test, shell-test, shell-test-bad | unit testbenches with their planted faults |
| engine-formal | SymbiYosys proof of the engine's register slices (exactly once, in order, under any ready), with a planted fault |
| rate-parser-test | the rate-run parser on bad reports, each of which must fail it |
| tb-test | the top-level testbench at the pins against the reference model, both images, with its planted faults |
| tb-icarus | four-state run of the top level with both links trained and traffic through them: no unknown pin or control output after reset |
| pincheck, pincheck-bad | the LPF against the device database, and a bad plan that must be rejected |
| crossings-bad, clock-routes-bad | the crossing and clock-route checks on a good report and on a planted far-apart synchronizer pair or a link clock on fabric wires |
| synth-pack | the shell synthesized once, both engines, joined, `nextpnr-ecp5 --pack-only` |
| mutation | every row of tests/cases/mutations.tsv planted in a copy of the tree must be caught |

`make full` runs the full-size work outside CI: both images on four seeds with the shell lock and identity check, bitstreams, the out-of-context unit runs, the Murphi models (`make model`), the rate runs (`make rate-rt`, `make rate-mix`), the netlist smoke test (`make netlist-smoke`) and line coverage. A release needs it from a clean checkout. It has not yet been run as a whole.

## Status

Each figure names the run record that holds it and the commit it was made at. Nothing below has been run from a clean checkout as a whole release.

| Target | Figure | Run, commit | State |
|---|---|---|---|
| Sustained rate, 6 M CCWs/s, with a 10 us channel round trip | hot spot 6.79 M (chains of 1 to 8) and 7.43 M (chains up to 256), uniform 9.23 M CCWs/s at full offered load, both images | runs/rate-mixes.md, 5276664 | met in simulation |
| Rate in every traffic mix at the rated load | uniform, hot spot, all-write and retry with back-end XOFF carry 6 M; the tape hot spot with 3% retries carries 2.25 M | runs/rate-mixes.md, 5276664 | open for the tape hot spot with retries (known issue 4) |
| Slice rate, 7.2 M CCWs/s on one device | 7.48 M CCWs/s | `make slice-test`, runs/slice-ooc.md, 4a6b3f2 | met in simulation |
| Dispatch within 2 us at the rated 6 M CCWs/s | uniform max 1.03 us, hot spot 1.25 us, all-write 1.01 us; out-of-order 4.9 us, link loss 28.7 us (CCWs clear of link-down time) | runs/rate-mixes.md, 5276664 | met for three mixes, open for out-of-order and link loss (known issue 3); above the rated load not met (known issue 2) |
| Link loss detected within 10 us | declared 2.01 to 2.09 us after the forwarded clock stops | `make shell-test`, 7b6b80b | met in simulation |
| Every clock met, hold too, on the committed seed and one other | disk: every clock met on seeds 1, 2 and 3 (engine 78.45, 76.80, 75.39 MHz), seed 4 misses front RX at 119.62 MHz. Tape: front RX missed on seeds 1 to 3 (116.33 to 119.70 MHz) and the engine on seeds 3 and 4 (74.31, 74.12). No hold violation in any run | runs/full-images-8ee30c5.md, 8ee30c5 | met for the disk image, open for the tape image (known issue 1) |
| Shell identical in both routed images | 15,138 shell cells on the same BELs in all eight runs, lock taken from the disk reference run of the same netlists; `make identity-bad` rejects a moved cell | runs/full-images-8ee30c5.md, 8ee30c5 | met |
| Synchronizer hops within 3 ns | 217 synchronizer pairs, worst 1.60 to 1.89 ns in the eight runs; every crossing net within its bound | runs/full-images-8ee30c5.md, 8ee30c5 | met |
| Every port has its pin and I/O standard | 107 ports on 143 pins, 36 LVDS pairs with 18 driven, checked against the device database | `make pincheck`, CI | met |
| SRAM on the bottom edge | the bottom edge bonds 27 pins against the 62 the SRAM needs; banks 4 and 3 are used | doc/pin_plan.rst | not met, cannot be met in this package |
| Resources, about 49,400 LUTs and 152 block RAMs | disk 55,346 LUT4 plus 4,476 LUT RAM, 51,542 FF and 154 DP16KD; tape 55,628, 4,444, 51,362 and 154 (routed netlists, feed-through LUTs included) | runs/full-images-8ee30c5.md, 8ee30c5 | above the estimate (not a target, known issue 6) |
| Exact dispatch count, chain order, status and credits against the reference model | top-level testbench, both images, 74 runs with 9 planted faults, the model checking credits at a dispatch tap, parked first commands and the back-end's holds | `make tb-test`, clean-clone CI, b367ec0 | met on the CI seed |
| Protocol and pipeline models | 19 model runs pass and 22 planted faults are each found | models/murphi/README.rst, `make model`, 2069c8c (the quiet-rule fault run by hand) | met |
| Four-state run, no unknown control output after reset | both links trained, 12 exchanges through them, both images | `make tb-icarus`, c01a2c3 | met; the acknowledgement path is not reached (known issue 13) |
| Smoke test on the synthesized netlist | smoke and retry pass on both images' netlists | `make netlist-smoke`, d84bb3f | met before the window change, not rerun since |
| Planted faults caught in CI | 6 of 6 caught, 1 listed as equivalent (host port, scheduler, LPF, status builder, slice, classifier, link transmitter) | `make mutation`, 0d50da0 | met |
| Unit timing out of context, a third above the clock | slice 117.05 and 117.50 MHz (disk), 113.12 and 99.80 (tape); classifier 84.67 and 84.75 (disk), 83.37 and 83.63 (tape); park manager, scheduler and status builder 102.2 to 150.5 MHz; link endpoints 154 to 170 MHz against 160 | runs/slice-ooc.md f371dfe, runs/classifier-ooc.md d137e7e, runs/engine-units-ooc.md 8564d86, runs/link-ooc.md 85ed9f0 | open for the classifier and tape slice seed 2 (known issue 5) |
| Line coverage 90% for every unit | 99.4% of lines, every unit at 97.9% or above, toggles 77.3% (ci and rate groups, both images, seed 1) | runs/coverage.md, f23f824 | met (known issue 17) |
| Tape chain replay in the retry manager | not started; it follows the first release | | open |

## Known issues

1. Timing of the tape image. With router1 and the shell lock taken from the disk reference run, the disk image meets every clock on seeds 1 to 3, but the tape image misses on every seed: the front RX clock on seeds 1 to 3 (116.33 to 119.70 MHz against 120) and the engine clock on seeds 3 and 4 (74.31 and 74.12 MHz), and disk seed 4 misses front RX at 119.62 (runs/full-images-8ee30c5.md). The front RX misses come from the lock. The reference run's static placement spread the front link's frame receiver over columns 2 to 77, so its five-LUT CRC update is mostly routing (7.05 of 8.54 ns on tape seed 1), while the lock of 40f2fc6, whose frame receiver spans columns 13 to 37, reached 138.05 MHz on the same clock. The engine's worst paths are in the classifier's lookup stage (`lookup_pick`, `lookup_hot`), the park manager's status FIFO and a slice's device pick, with 0.6 to 1.2 ns of slack on the disk seeds. Router2 diverged on both images at 71% of the LUT sites and is no longer used (runs/full-images-6341938.md).
2. Latency above the rated load. The rated load is 6 M CCWs/s offered. Above it the surplus waits in the device queues and for the back-end link, up to 20 us at full uniform load and 3.7 us in the hot spot (runs/rate-mixes.md, 4d904b7 and 5276664). The inbound crossing FIFO never raised XOFF in those runs, and an XOFF threshold of 7 entries instead of 49 changed no figure, so only an engine that holds the channel back by its own backlog of ready CCWs could bound it. That has not been designed.
3. At the rated load the out-of-order mix misses 2 us (max 4.3 us disk, 4.9 us tape, 1.6% of CCWs) and the link-loss mix misses it on CCWs clear of link-down time (up to 28.7 us) (runs/rate-mixes.md, 5276664).
4. Short chains and retries on one device. A credit window is held for a channel round trip whatever its chain length. With the design point of T = 10 us the rated mixes carry 6 M CCWs/s, but a hot spot of 2-CCW chains would carry about 2.9 M and 3-CCW chains 4.4 M (specification, "Windows and the channel round trip"). Hot spot with chains of 1 to 8 has 13% headroom at 10 us (6.79 M), under the 15% of the budgets. The tape hot spot with 3% retries reaches 2.25 M CCWs/s, because each retry holds the device for a round trip (runs/rate-mixes.md, 5276664).
5. Out of context the IU classifier reaches 84.67 and 84.75 MHz (disk) and 83.37 and 83.63 MHz (tape) against 100 at 64 windows, limited by the drain decision's fan-out and the lookup stage's read of the next expected CCW (runs/classifier-ooc.md, d137e7e). The tape slice misses 100 MHz on seed 2 by 0.2 MHz since the pop reserve for back-end losses went in (runs/slice-ooc.md, f371dfe).
6. Size. The IU classifier is 9,625 LUT4 plus 333 LUT RAM blocks, 5,192 FF and 22 DP16KD against its estimate of 3,500 LUTs and 6 block RAMs, mostly the per-window state of 64 windows. The engine's register slices take 5,493 LUT4 and 11,006 FF, and each image packs to 71% of the LUT sites, which is why the router no longer converges (runs/full-images-6341938.md).
7. Device order at full load. The reference model refused one dispatch in 81,424 in the all-write mix at full load (4d904b7), and on a merged build both images failed after about 2 ms of uniform traffic at full load: CCW 1 of an older exchange was dispatched while CCW 0 of a newer exchange on the same device, whose FIRST had reached the pins 24 us earlier, still waited. A likely cause, found by reading the classifier and not tested: a parked exchange resumed into a freed slot, or a first IU waiting in the direct FIFO behind a blocked window token, reaching the slice out of arrival order. Neither run was repeated at the final commit.
8. Link-loss findings of the rate runs at 4d904b7: a first dispatch passed earlier CCWs of its exchange right after a back-end link returned (likely the late loss op that f371dfe fixed, confirmed only in a slice test), and a second `ST_LINK_ERROR` was sent after a front loss for an exchange whose acknowledgement still waited in the park manager (cause reasoned, not reproduced). The rated link-loss run at 5276664 passed its functional checks; the full-load run was not repeated.
9. Acknowledgement tags are released to the slices only at a classifier clock with no IU held, so a long busy spell ends in a burst of `OP_ACKED`. An uncorrectable error in the tag FIFO is counted (event 18) but the slot number read is still used.
10. SRAM interface. The SRAM clock pin's ODDRX1F runs on the phase-shifted read clock, not on the clock of the other SRAM outputs, because a half-period lag of the same clock leaves no capture edge inside the read window; the budget counts the 0.3 ns skew between the two clock nets (assumed). The margins (write setup 3.3 ns, hold 0.9 ns, read 1.0 ns each side) rest on assumed device and board figures that no tool checks, the output enable stays in the fabric, and the ODDRX1F simulation model has not been checked against the device (doc/pin_plan.rst).
11. The register domain reset (CONTROL bit 14) counts no event and sets no interrupt bit during its 16 register clocks, and its unit test was written by the author of the RTL. An SRAM domain reset restarts the trace ring at word 0, which the specification does not say. An outbound IU or record held in the shell's register slice when its link goes down is lost, like one in the endpoint.
12. The park-link rules between the classifier and the park manager (a push in flight counted as parked, a popped head hidden for two clocks) are argued in the specification and covered by the admission, park_loss and tape_park tests, not proven or tested directly. Found by reading, not tested: a window token still queued when its window is released and reassigned could drain the new owner's in-order entry ahead of the token's place.
13. In the four-state run the classifier's and the park manager's combinational blocks wake each other at zero delay in Icarus while an acknowledgement waits, so the front far end there sends no acknowledgements and that path is not covered. The netlist smoke test passed before the window change (d84bb3f) and has not been rerun; it checks credits only at the end of each test.
14. Transmit timing is checked in simulation against a 325 to 1,758 ps window from assumed figures (200 ps skew, 250 ps jitter). The output cell models have no delay, so only skew made by the RTL or a primitive model is seen.
15. Checks of the flow: `check_crossings` finds synchronizers by the name of the first flop's net (`meta`, `stage[0]`) and prints their count, so a renamed one shows as a drop; `check_clock_routes` allows fabric wires on a DCCA output that also drives a pin (the SRAM clock). Two identical placements routed the engine at 42.78 and 36.66 MHz (runs/floorplan.md), so single-seed differences below about 6 MHz mean little.
16. The rate mixes ran on one seed, 17 of 38 at 5276664, whose slice lacks the pop reserve of f371dfe, and they compare no counters. The 34 ms run that wraps the trace ring was made only at 4d904b7. `make full` has not been run as a whole.
17. Line coverage leaves four blocks unreached: the CRC constant functions, which run only at elaboration; an ECC flag hold in eng_fifo that no instance uses; the default arm of the training state machine; and the transmitter's fall-back to training from the TS2 tail. It was measured at f23f824, before the slice change of f371dfe, on seed 1, without the rate-mix group or the unit testbenches. Planted ECC errors at the top level reach only the park RAM, with single-bit errors.
