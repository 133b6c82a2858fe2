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

`make test` is the CI test command. `bash .ci/run` installs the Debian packages it uses, checks that the tools of the machine image (Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator, Icarus) are present, and calls it. It runs these groups:

| Group | What it checks |
|---|---|
| lint | Verilator `-Wall` and read_slang, both images |
| refmodel-test | reference model unit tests, random legal runs and every scenario in tests/cases |
| slice-test, engine-test, link-test, shell-test, shell-test-bad | unit testbenches with their planted faults |
| tb-test | the top-level testbench at the pins against the reference model, both images, with its planted faults |
| tb-icarus | four-state run of the top level: no unknown control output after reset |
| pincheck, pincheck-bad | the LPF against the device database, and a bad plan that must be rejected |
| synth-pack | the shell synthesized once, both engines, joined, `nextpnr-ecp5 --pack-only` |
| mutation | every row of tests/cases/mutations.tsv planted in a copy of the tree must be caught |

`make full` runs the full-size work outside CI: both images on four seeds with the shell lock and identity check, bitstreams, the out-of-context unit runs, the Murphi models (`make model`), the rate runs and line coverage. A release needs it from a clean checkout. It has not yet been run as a whole.

## Status

Each figure names the run record that holds it and the commit it was made at. Nothing below has been run from a clean checkout as a whole release.

| Target | Figure | Run, commit | State |
|---|---|---|---|
| Sustained rate, 6 M CCWs/s | 9.23 M (uniform) and 8.07 M (hot spot) CCWs/s at full offered load, both images, Verilator at the pins | runs/rate-full-load.md, d40debf | met in simulation |
| Slice rate, 7.2 M CCWs/s on one device and one exchange | 8.31 M CCWs/s (9.02 clocks a CCW with a data header on every CCW) | `make slice-test`, runs/slice-ooc.md, f976d50 | met in simulation |
| Dispatch within 2 us at full load | at 6.0 M CCWs/s offered: max 0.92 us, p99 0.84 us, both images and both mixes; at full offered load: max 6.4 to 7.0 us | runs/rate-full-load.md, d40debf | met at 6 M CCWs/s; open at saturation (known issue 1) |
| Link loss detected within 10 us | declared 2.01 to 2.09 us after the forwarded clock stops | `make shell-test`, 7b6b80b | met in simulation |
| Every clock met, hold too | engine 43.2 to 44.6 MHz against 75; link clocks 119 to 151 MHz; SRAM 122 to 127 MHz; 28 to 51 hold violations on link clocks. At c86951b the placer estimates the engine at 43 MHz; routing not finished | runs/shell-pnr.md, 97b06ec; runs/placer-c86951b.md, c86951b | open (known issues 2 to 4) |
| Shell identical in both routed images | 13,713 of 13,713 shell cells on the reference BELs in three locked runs | runs/shell-pnr.md, 97b06ec | met at that commit; lock to be regenerated for the current shell |
| Every port has its pin and I/O standard | 107 ports on 143 pins, 36 LVDS pairs with 18 driven, checked against the device database | `make pincheck`, CI | met |
| SRAM on the bottom edge | the bottom edge bonds 27 pins against the 62 the SRAM needs; banks 4 and 3 are used | doc/pin_plan.rst | not met, cannot be met in this package |
| Resources, about 49,400 LUTs and 152 block RAMs | 49,649 LUT4 (59%), 147 of 208 DP16KD, no multipliers (disk) | runs/shell-pnr.md, 97b06ec | within the estimate (not a target) |
| Exact dispatch count, chain order, status and credits against the reference model | top-level testbench, both images, 56 tests with 6 planted faults | `make tb-test`, CI | met on the CI seed |
| Protocol and pipeline models | 19 model runs pass, 21 planted faults each found | models/murphi/README.rst, `make model`, db41c3d | met |
| Four-state run, no unknown control output after reset | 2,000 samples over 5 us, both images | `make tb-icarus`, 73d02e9 | met, with a narrow reach (known issue 9) |
| Planted faults caught in CI | 3 of 3 (host port, scheduler, LPF) | `make mutation`, 98aff0b | met |
| Unit timing out of context, a third above the clock | slice 97.4 and 100.6 MHz (disk), 91.4 (tape) against 100; classifier 78.5 and 82.3 against 100; link endpoints 154 to 170 MHz against 160 | runs/slice-ooc.md f976d50, runs/classifier-ooc.md c86951b, runs/link-ooc.md 85ed9f0 | open for the classifier and slice seed 1 |
| Line coverage 90% | not measured at a recorded commit | `make tb-coverage` | open |
| Tape chain replay in the retry manager | not started; it follows the first release | | open |

## Known issues

1. Latency at saturation. At full offered load the channel sends about 10 M command frames a second, more than the back-end link (9.23 M records a second) or one device (8.3 M) can take, and the surplus waits in the inbound crossing FIFO and for the back-end link. Both waits count under the specification's latency rule, so the 2 us bound holds at the rated 6 M CCWs/s (0.92 us) but not at saturation (6.4 to 7.0 us). A lower XOFF threshold on the inbound FIFO would move the wait to the channel side; it has not been tried.
2. Engine clock. The full images reached 43 to 45 MHz against 75 after routing at 97b06ec (runs/shell-pnr.md), with the worst path inside the IU classifier. The classifier alone now places at 78.5 and 82.3 MHz out of context and the slice at 97.4 and 100.6 MHz (91.4 for tape), yet the placer still estimates 43 MHz for the engine in the full disk image at c86951b (runs/placer-c86951b.md), so the worst path now runs between units. It has not been reported yet.
3. Link clock hold and crossing bounds. The routed images at 97b06ec show 28 to 51 hold violations on the link clocks, from clock skew because the divided link clocks then ran on fabric routing. The endpoints have since put a DCCA behind each CLKDIVF, which has not been routed. Synchronizer flip-flop pairs are not kept together by the placer, and 55 to 71 nets exceed the 3 ns hop bound.
4. Placement. At 50a9315 and c86951b the static placer made no progress in strict legalisation with the floorplan regions, and the heap placer could not legalise a carry chain inside them (runs/placer-c86951b.md). The flow now runs the heap placer without regions. At c86951b that run placed, but it had not finished routing when the session ended, so the current RTL has no routed figure and the committed shell lock is still the one taken at 97b06ec.
5. The IU classifier is 8,752 LUT4 (with LUT RAM) and 19 block RAMs against its estimate of 3,500 LUTs and 6 block RAMs. A held IU that waits more than two clocks in the execute stage after its window was released can still be written to that window.
6. SRAM interface. The SRAM clock pin is driven straight from the global clock net instead of an ODDRX1F, so its pad delay does not track the other SRAM pins as the budget assumes, and the write setup margin at the chosen phase is 0.1 ns. The I/O budgets rest on assumed board figures that no tool checks.
7. Link-loss sweeps stop the slice's op port for 1,024 clocks (13.7 us), so CCWs arriving during a sweep miss 2 us in the link-loss mix. The acknowledgement tags wait in a 64-entry FIFO per slice; under long back-end XOFF more than 64 could arrive, the next would be lost (counter 16) and its slot never freed.
8. Rate runs cover the uniform and hot-spot mixes on one seed and 200 us windows. The all-write, out-of-order, retry and link-loss mixes have not been run at rate.
9. The four-state run samples the pins for 5 us after PLL lock with the links held in training, so no engine output reaches a pin in it.
10. The far-end agents sample our transmitter ideally, so our transmit timing is not tested in simulation. The register domain cannot be reset alone through CONTROL and is not tested.
11. `make full` (four seeds each image, lock, identity, bitstreams, OOC units, models, rate, coverage) has not been run as a whole, and the smoke test on the synthesized netlist has not been written.
12. Reference model limits: a credit sent before the dispatch that justifies it is checked only at the end of a test, a parked CCW 0 is not checked against device order, and the back-end's own hold and execution order are checked by the testbench's back-end model, not by the reference model.
