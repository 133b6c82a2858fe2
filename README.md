# pieris-ficon

A FICON command-chain engine for the front-end controller of a storage array. One SystemVerilog source gives two images on the LFE5U-85F-7BG554: a disk image serving 2,048 devices and a tape image serving 512. The engine tracks exchanges, restores per-exchange IU order, queues every CCW on its device, dispatches it to the back-end over a source-synchronous LVDS link, and returns status, sense and pacing credits to the channel. The package parameter `VARIANT` selects the image.

## Layout

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, pin and bank plan, clock and reset plan, slice pipeline |
| rtl/, sim/ecp5/ | RTL and the ECP5 primitive models for simulation |
| model/, models/murphi/ | C++ reference model, Murphi protocol and pipeline models |
| tb/, tests/cases/ | testbenches, scenarios, bad inputs and the planted-fault table |
| constraints/, flow/ | LPF, shell lock, synthesis, place and route and checks |
| runs/ | records of the runs that decided something |

## Test command

`make test` is the CI test command, and `bash .ci/run` installs its Debian packages, checks for the tools (Yosys with read_slang, nextpnr-ecp5, ecppack, Verilator, Icarus, SymbiYosys with yices) and calls it. It lints, runs the testbenches, proofs, planted faults and flow checks, and synthesizes and packs both images. On a clean clone of 77d9c98 it passed in 10.9 min (runs/ci-time-0d8828d.md, which lists the groups and earlier times).

`make full` runs the full-size work outside CI (both images on four seeds, identity, bitstreams, unit runs, models, rate runs, netlist smoke test and coverage), and a release needs it from a clean checkout.

## Status

Release 1.0 is 9b6cfd5 (runs/release-1.0-9b6cfd5.md). The head's RTL adds a back-end fall count (f022255, fbf2f8a) and a registered park head load (45cf4de), at which `make full` ran from a clean clone, and later commits change no RTL.

| Target | Figure | Run, commit | State |
|---|---|---|---|
| 6 M CCWs/s, 10 us round trip | hot spot 7.275 M (chains to 8), 7.43 M (to 256), uniform 9.23 M at full load; 60 of 60 rows pass | `make rate-rt`, release 1.0, 9b6cfd5; 60 of 60 at 45cf4de | met in simulation |
| Every mix at the rated load | 5.999 to 6.212 M, link loss 5.971 M while up, tape hot spot with retries 2.12 M; 34 of 34 rows pass their checks | `make rate-mix`, release 1.0, 9b6cfd5; same at 45cf4de | met but the tape hot spot (4) |
| Slice rate, 7.2 M CCWs/s on one device | 7.48 M, both images | `make slice-test`, CI of d073c19 | met in simulation |
| Dispatch within 2 us at 6 M | rated mixes within 1.19 us, link loss max 1.41 us, out-of-order 1.98 us (disk) and 4 of 74,993 over (tape, 3.65 us); full load over 2 us | `make rate-mix`, release 1.0, 9b6cfd5; same at 45cf4de | met but tape out-of-order (3) and above the rated load (2) |
| Link loss detected within 10 us | 2.01 to 2.09 us | `make shell-test`, 7b6b80b | met in simulation |
| Every clock, hold too, committed seed and one other | all eight runs, engine 77.8 to 83.7 MHz | runs/full-45cf4de.md, 45cf4de | met (1, 31) |
| Shell identical in both images | 15,461 cells on the same BELs in all eight runs; a moved cell is rejected | runs/full-45cf4de.md, 45cf4de | met (24) |
| Synchronizer hops within 3 ns | 219 of 219, worst 1.86 ns; 365 crossing nets within bounds | runs/full-45cf4de.md, 45cf4de | met (15) |
| Every port has its pin and I/O standard | 107 ports on 143 pins, 36 LVDS pairs | `make pincheck`, CI | met |
| SRAM on the bottom edge | 27 pins bonded, 62 needed | pin and bank plan | not met, cannot be in this package |
| About 49,400 LUTs, 152 block RAMs | 62,552 (disk) and 62,706 (tape) LUT4, 164 DP16KD | runs/full-45cf4de.md, 45cf4de | above the estimate (6) |
| Exact dispatch count, order, status and credits against the model | 94 of 97 runs pass, 3 listed | `make tb-test`, CI of 2c25ac6 | met but the front loss (27) |
| Protocol and pipeline models | 101 runs as expected | `make model`, 001259c | met |
| No unknown control output after reset | both links, 12 exchanges, both images | `make tb-icarus`, CI of 9b6cfd5 | met |
| Netlist smoke test | smoke and retry, both images | runs/full-45cf4de.md, 45cf4de | met (13) |
| Planted faults caught | 14 of 14 table rows (M001 equivalent), 21 of 21 engine, all proof and model faults | `make mutation`, CI of 2c25ac6; runs/full-45cf4de.md, 45cf4de | met |
| Uncorrectable context errors contained | 34 of 34 runs, every store, both images | `make tb-ecc`, runs/full-45cf4de.md, 45cf4de | met in simulation (25) |
| Queue proofs | eng_fifo, slice_queue and eng_skid by k-induction | `make queue-formal-full`, release 1.0, 9b6cfd5 | met |
| Units a third above the clock | classifier 93.39 to 99.67 MHz, every other unit 111.04 MHz or more | runs/full-45cf4de.md, 45cf4de | not met by the classifier (5) |
| Line coverage 90% per unit | 99.5%, every unit at 90% or more | runs/full-45cf4de.md, 45cf4de | met (17) |
| Tape chain replay within a tenth | designed and model-checked, growth estimated at 12.6% | model runs by hand, ac2cd94 and 32cab80 | not in the RTL, growth above the tenth (32) |

## Known issues

Figures of release 1.0 are from runs/release-1.0-9b6cfd5.md and those of 45cf4de from runs/full-45cf4de.md unless another record is named. Earlier figures, attempts and bench notes are in the run record "Known issues: history and bench notes" under each issue's title.

1. Engine clock margin. Every run of 45cf4de meets the engine clock by 0.70 to 1.38 ns, but in release 1.0 disk seed 3 met by 0.03 ns on the park manager's `end_candidate` cone and at 0a7941f disk seed 1 missed by 0.09 ns (runs/full-0a7941f.md). The tape chain replay's growth has no more margin than this to use.
2. Latency above the rated load. At full offered load every mix but all-write waits over 2 us, up to 190.8 us in the tape uniform row of release 1.0, because the surplus queues on the devices and the back-end link. Only an engine that holds the channel back by its own backlog could bound it, and none has been designed.
3. Out-of-order latency at the rated load. In release 1.0, 4 of 74,993 tape CCWs wait over 2 us (max 3.65 us, one seed) after three attempts. Two exchanges of one device released together give 8 CCWs popped 10 clocks apart, and any 13 records with one start reach the pins after 2 us, which no window size removes (specification, "Latency"). Dispatching a ready CCW of an idle device from its command's own pass is the next cut, not tried.
4. Short chains and retries on one device. The tape hot spot with 3.4% retries carries 2.12 M CCWs/s in release 1.0, because a retry stops a tape device for a loop that contains the channel's round trip, which bounds it at 2.8 M with 3.5% retries (specification, "Tape chain replay"). The tape chain replay (32) would raise the bound to 14.6 to 19.8 M. A credit window is held for a round trip, so a hot spot of 2-CCW chains would carry about 5.8 M (not measured) and one exchange at most 0.36 M CCWs/s.
5. Unit timing out of context. The IU classifier misses 100 MHz on six of eight runs of release 1.0 (93.39 to 106.07 MHz), in the 128-way selects of its window rows and the free list's spare slot. Registering the decoded first-command DH bit and moving the flag rows' selects to their last gate are the next steps, not tried. `flow/top_paths.py` adds no setup time for block RAM pins.
6. Size. At 45cf4de the images are 62,552 (disk) and 62,706 (tape) LUT4 and 164 DP16KD, against the estimate of 49,400 LUTs and 152 block RAMs, which is not a target. Most of the excess is the classifier's 128 windows and reorder buffer (12,934 LUT4 against 3,500).
7. Device order at full load. The reference model checks device order at a tap on each slice's op input (runs/rate-mixes.md, 46533c8), which the netlist build lacks, so it checks arrival order there. Three classifier tests force internal signals, so a rename breaks their build.
8. Link-loss findings at 4d904b7. A dispatch that passed earlier CCWs after a back-end return was matched to the late loss op of f371dfe only in a slice test, and a second `ST_LINK_ERROR` after a front loss was reasoned, not reproduced (runs/rate-mixes.md).
9. Acknowledgement tag epochs. An epoch (d9147b2) has no bound but the time an IU can wait in the classifier, and its 0.37 us worst wait was measured once, with a monitor not in the tree (runs/classifier-ooc.md). A tag read with an uncorrectable error leaves its slot open until the next front loss.
10. SRAM interface. The margins (write setup 3.3 ns, hold 0.9 ns, read 1.0 ns) rest on assumed figures that no tool checks, and the ODDRX1F model was not checked against the device (pin and bank plan).
11. Domain resets in the shell. `reset_register`, written with the RTL, checks counters and IRQ_STATUS only with the inbound side quiet, so no test shows that an event during a register reset goes uncounted. An outbound IU or record held in the shell's register slice at a link loss is lost.
12. Park-link rules. The push-in-flight and hidden-head rules of the classifier and park manager are argued and covered by tests, not proven or tested directly.
13. Netlist smoke test. It checks credits only at the end of each test, without the endpoint and passed-count monitors.
14. Transmit timing. It is checked in simulation against assumed figures (200 ps skew, 250 ps jitter) with delay-free output cells.
15. Checks of the flow. `check_crossings` misses a synchronizer whose first stage is neither marked nor named as one, and `check_clock_routes` allows fabric wires on a DCCA output that drives a pin. Identical placements routed 6 MHz apart (runs/floorplan.md), so single-seed differences below that mean little.
16. One seed per rate row. Every rate-mix and rate-rt row ran on seed 1 only.
17. Coverage. At 45cf4de line coverage leaves out the rate-mix group, and the CRC constant functions, the training state machine's default arm and the transmitter's fall-back from the TS2 tail stay unreached. The `ecc` test's fenced-record, free-slot and re-send checks have not been seen to fail, and toggle coverage has no bar and was not studied.
18. Pop in flight and slice recovery. The slice assumes one dispatch pop of a device in flight (b91f510), which a monitor checks. The recovery's tests were written with its RTL, and its closure bound counts record waits that do not hold the sweep, so the ready rows pass loosely (1,251 clocks against 1,421 on disk).
19. Direct ops from the classifier. A window token that arrives as the head is popped costs about three clocks (ef412a7), not measured at the rated load. The passed-count monitor was not rerun with a planted fault.
20. Scheduler benches. Where the specification is silent the bench written from it leaves the case untested: the last two devices for A, B, B, A, an abort with no dispatch before it, fewer than four heads, estimates 2^15 apart and the link model's phase.
21. Status builder. Counters count clocks with their event (interface, "Engine counters"), so five sources discarded in one clock count once, and `front_return_five_counted` stays a listed miss.
22. Op link stage. The specification's "Latency" gives the path (808 ns for a first command) as `path_trace` measured it on the RTL of 317f07b, after the op link lost a stage (719b370).
23. Back-end link loss. Exchanges open at a back-end loss end only when the link returns, so a back-end that never returns leaves them open and drops their aborts (runs/back-loss-rule.md). After a front loss and return during a back-end outage the held link errors are sent before the back-end is back, and no test covers it.
24. Shell lock. The identity check compares each run with disk seed 1, itself locked, and not with the lock file of 317f07b.
25. Context errors (specification, "Context errors"). Flips of an EXCH word's state bits can end an exchange that does not exist, a bad park word gives a status with OX_ID and device as read, a lost free-list slot waits for an engine reset, and a flipped `win_held` bit leaves a stale window map. Window and credit flip-flops and the FIFOs between units carry no check bits, and a bad EXCH word's slot waits, one at a time, until its slice has no CCW at the back-end. The model bounds rather than predicts `ST_CONTEXT`, so the top-level test keeps other traffic off the slice, three slice tests pass without the fence, and the record drop during a recovery is not tested at the top level.
26. Board-level points (pin and bank plan, clock and reset plan). The SRAM's first write after an idle or a read is 2.2 ns short of setup at the assumed 8.0 ns enable delay, and no tool times it. A LINK_LOSS_LIMIT below 5 is not clamped, a transmit PLL unlock may cut an IU entering the replay buffer, and no test checks that an engine reset keeps the loss counters and IRQ_STATUS.
27. FIRST commands and data headers at a front loss. A FIRST command in the classifier or shell at a front loss is not marked, so it gets no status until the next loss or ends `ST_GOOD`, because the link ops join the IUs at the classifier's output. Both `front_first` tests fail in both images and are listed. The specification's count rule passes the message model (`make model`, 001259c) at an estimated 8 DP16KD, and its RTL was not started. The model leaves out late acknowledgements, the one-pass sweep, the count's wrap, the shell's order and a data header dropped after its exchange ended, the slice bench cannot reach the park, a held tape retry was not measured and `dh_hold` takes its bound from its own run.
28. Slice records at a back-end loss. The 16-bit fall count (f022255, fbf2f8a) ends the record drop only on the slice's own loss op, and its tests pass in both images. The slice tests shorten outages to 150 clocks, queue held ops in the bench, let outage IUs pass them and rely on chance in `back_many_falls`, and `back_twice_held` sends only first CCWs between its ops, none in flight at a fall, at the same slots on every seed. The bench reads event 11 at the slice with 3 to 8 records in the window, sees a marked exchange's quiet only through a second status and may acknowledge early outside `front_resend`. The start-up sweep was measured only in the slice bench at one phase, a link error before the first `OP_BACK_UP` is allowed but not required, and two Verilator 5.046 faults were worked around without a cause, in patterns other monitors still use.
29. Latency checks. The `path_trace` limits were taken from seeds 1 to 3 and never seen to fail, and the rated-load median of 0.97 us (5276664) was not measured again. The `ecc` test's `park` rows keep other traffic off their slice, and `tape:hotspot/plant=fifo` is caught only by another check.
30. Unit timing after the merges. The slice meets 100 MHz out of context (107.46 to 117.01 MHz at def330b), led by its arbitration into `go_op`.
31. Router stall. In release 1.0 router1 stalled on tape seed 3, cause not found, and at 0a7941f the three-hour limit left the committed disk seed unrouted (runs/full-0a7941f.md). With four hours every run of 45cf4de routed.
32. Tape chain replay. The replay is designed and model-checked but not built, so the channel still resends each tape retry (4). Sketches grow the retry manager by 12.6% (228 of 1,816 LUT4) against the tenth allowed. The models leave out the slice's answer hazards, a wrong tag, more than one slice and all timing, the loop and store figures are estimates, the reference model has no replay rule, the latency probe skips replays, and the engine relies on the back-end to run on while its completions wait.
