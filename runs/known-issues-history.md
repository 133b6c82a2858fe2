# Known issues: history and bench notes

The README keeps each known issue to its figure, cause and next step. This record keeps what led there for each of them: the earlier figures, the attempts that were made and what they gave, the reviews that found a fault, and the weaknesses of the benches that check the fix. The sections follow the README's known issues in order and under the same titles. Every figure names the commit, and where there is one the run record, at which it was made. Nothing here was run again for this record.

## Status table of 641dc0b

Until 641dc0b the README's status table carried the earlier runs' figures beside the current ones. It follows unchanged, with its preamble.

Release 1.0 is 9b6cfd5. Each figure names the run record that holds it and the commit it was made at. The head's RTL differs from release 1.0 in the back-end fall count of the park manager and the slices (f022255, fbf2f8a) and in the park manager's registered head load (45cf4de), and `make full` ran from a clean clone of 45cf4de (runs/full-45cf4de.md); the commits after it change tests, models and documents only. Rows that name no later run come from `make full` of release 1.0 from a clean clone of 9b6cfd5 (runs/release-1.0-9b6cfd5.md).

| Target | Figure | Run, commit | State |
|---|---|---|---|
| Sustained rate, 6 M CCWs/s, with a 10 us channel round trip | hot spot 7.275 M (chains of 1 to 8) and 7.43 M (chains up to 256), uniform 9.23 M CCWs/s at full offered load, both images; 60 of 60 round-trip rows pass with 0 mismatched counters | `make rate-rt`, runs/release-1.0-9b6cfd5.md, 9b6cfd5; 60 of 60 again at 0a7941f (runs/full-0a7941f.md) and 45cf4de (runs/full-45cf4de.md) | met in simulation |
| Rate in every traffic mix at the rated load | uniform, all-write, hot device shared, out-of-order, retry, retry with back-end XOFF and hot spot carry 5.999 to 6.212 M CCWs/s in both images, and the link-loss mix 5.971 M with both links up; all 34 rows of the group pass their functional checks with 0 mismatched counters; the tape hot spot with 3.4% retries carries 2.12 M; the same figures, row for row, at 0a7941f and 45cf4de | `make rate-mix`, runs/release-1.0-9b6cfd5.md, 9b6cfd5; runs/full-0a7941f.md, 0a7941f; runs/full-45cf4de.md, 45cf4de | met for every mix but the tape hot spot with retries, whose bound by the retry arithmetic is 2.8 M (known issue 4) |
| Slice rate, 7.2 M CCWs/s on one device | 7.48 M CCWs/s (2,000 CCWs in 20,048 clocks), both images | `make slice-test` in the clean-clone CI run of d073c19 | met in simulation |
| Dispatch within 2 us at the rated 6 M CCWs/s | uniform, all-write, hot device shared, retry and hot spot within 1.19 us in both images (p99 0.86 to 0.89 us); link loss 0 over 2 us in both images (max 1.26 us disk, 1.41 us tape); out-of-order 0 of 75,008 over 2 us on disk (max 1.98 us) and 4 of 74,993 on tape (max 3.65 us); at full offered load every mix but all-write waits above 2 us | `make rate-mix`, runs/release-1.0-9b6cfd5.md, 9b6cfd5; the same figures in runs/full-45cf4de.md, 45cf4de | met for every rated mix but out-of-order on tape after three attempts (known issue 3); above the rated load not met (known issue 2) |
| Link loss detected within 10 us | declared 2.01 to 2.09 us after the forwarded clock stops | `make shell-test`, 7b6b80b | met in simulation |
| Every clock met, hold too, on the committed seed and one other | all eight runs meet every clock with no hold violation: disk seeds 1 to 4 engine 77.8, 80.5, 80.8 and 83.7 MHz (seed 4 committed), tape seeds 1 to 4 82.8 (committed), 81.6, 79.2 and 83.2 MHz; link clocks 148.7 to 170.9 MHz, SRAM 158.9 to 164.7, register 124.4 to 131.2; the slowest router run took 4,898 s (disk seed 4). In release 1.0 seven runs met (75.14 to 83.01 MHz engine, least margin 0.03 ns) and tape seed 3 stalled in the router; at 0a7941f disk seed 1 missed by 0.09 ns and disk seeds 3 and 4 were stopped by the three-hour limit | runs/full-45cf4de.md, 45cf4de; runs/release-1.0-9b6cfd5.md, 9b6cfd5; runs/full-0a7941f.md, 0a7941f | met on both committed seeds and all six others at 45cf4de |
| Shell identical in both routed images | 15,461 shell cells on the same BELs in all eight routed runs, against the lock committed at 317f07b after its netlist digest check; `make identity-bad` rejects a moved cell | make's `identity` in runs/full-45cf4de.md, 45cf4de; runs/release-1.0-9b6cfd5.md, 9b6cfd5 | met |
| Synchronizer hops within 3 ns | 219 of 219 marked synchronizers, worst 1.51 to 1.86 ns; 365 crossing nets within their bounds; 8 DCCA outputs on the clock network, in every routed run | runs/full-45cf4de.md, 45cf4de | met |
| Every port has its pin and I/O standard | 107 ports on 143 pins, 36 LVDS pairs with 18 driven, checked against the device database | `make pincheck`, CI | met |
| SRAM on the bottom edge | the bottom edge bonds 27 pins against the 62 the SRAM needs; banks 4 and 3 are used | pin and bank plan | not met, cannot be met in this package |
| Resources, about 49,400 LUTs and 152 block RAMs | disk 62,552 LUT4 plus 5,432 LUT RAM, 53,718 FF and 164 DP16KD; tape 62,706, 5,400, 53,530 and 164 (routed netlists, feed-through LUTs included), the classifier 12,934 LUT4 | runs/full-45cf4de.md, disk seed 4 and tape seed 1 at 45cf4de | above the estimate (not a target, known issue 6) |
| Exact dispatch count, chain order, status and credits against the reference model | top-level testbench, both images, 97 runs with its planted faults: 94 passed, the listed `tape:hotspot/plant=fifo`, caught by another check, and the listed `front_first` of both images (known issue 27) | `make tb-test` in the clean-clone CI run of 2c25ac6; 93 runs under coverage in runs/full-45cf4de.md, 45cf4de | met on the CI seed but for the front loss of known issue 27 |
| Protocol and pipeline models | 101 runs, every one with its expected result: message, link replay, slice pipeline, back-end drop and replay path configurations and their planted faults, among them the tape chain replay's runs and the front-loss order runs with the revised count rule (two falls, IUs inside the engine at a loss, the RTL's order failing as expected); the longest 171 s | `make model` at 001259c; models/murphi/README.rst | met |
| Four-state run, no unknown control output after reset | both links trained, 12 exchanges through them with the front far end acknowledging, both images | `make tb-icarus` in the landing CI run of 9b6cfd5 | met |
| Smoke test on the synthesized netlist | smoke and retry pass on both images' netlists against the reference model | `make netlist-smoke`, runs/full-45cf4de.md, 45cf4de | met |
| Planted faults caught | CI: 14 of 14 rows of the planted-fault table caught (M015, in the park manager's head-load stage, added at 2c25ac6) and the host port's M001 listed as equivalent; 21 of 21 planted faults of the engine benches caught; every planted fault of the proofs and models caught | `make mutation` in the clean-clone CI run of 2c25ac6; `make engine-plant` and the formal targets in runs/full-45cf4de.md, 45cf4de; `make model` (Protocol and pipeline models row) | met |
| Uncorrectable context errors contained | a single-bit and an uncorrectable error planted in mid-traffic in every context store, both images, checked against the reference model and the interface document: 34 of 34 passed | `make tb-ecc`, runs/full-45cf4de.md, 45cf4de | met in simulation (known issue 25 for what is not contained) |
| Queue proofs | eng_fifo (direct, buffered, ECC; depths 4 and 16) and slice_queue (depths 16 and 32) proven by k-induction, eng_skid with one to three stages, each planted fault caught | `make queue-formal-full` and `make engine-formal-full`, runs/release-1.0-9b6cfd5.md, 9b6cfd5 | met |
| Unit timing out of context, a third above the clock | park manager 111.04 and 113.78 MHz (98.76 and 97.98 at fbf2f8a, known issue 1), scheduler 123.27 and 125.99, status builder 150.72 and 147.56, slice 120.32 and 114.44 MHz (disk) and 113.43 and 114.88 (tape), link endpoints 156.81 to 165.54 MHz against 120, classifier 93.48 and 97.64 MHz (disk), 99.67 and 93.39 (tape), seeds 1 and 2; in release 1.0 the classifier's seeds 3 and 4 gave 106.07 and 94.92 MHz (disk), 94.81 and 101.72 (tape) | `make slice-ooc`, `engine-ooc`, `link-ooc`, `classifier-ooc`, runs/full-45cf4de.md, 45cf4de; runs/release-1.0-9b6cfd5.md, 9b6cfd5 | not met by the classifier on six of eight runs (known issue 5); met by every other unit |
| Line coverage 90% for every unit | 99.5% of lines (3,368 of 3,386), every unit at 90% or more, the park manager 170 of 170; toggles 60.9% (ci and rate groups and the unit testbenches, both images, seed 1) | `make tb-coverage`, runs/full-45cf4de.md, 45cf4de | met (known issue 17) |
| Tape chain replay in the retry manager | designed in the specification ("Tape chain replay"): a 256-entry store of the tape dispatch records in the park RAM's unused rows, replay requests behind the slice's records and answers on a link of their own; a review of the design found a deadlock in a context recovery, a stale ready, a low size estimate and two text gaps, all fixed in the design (design review); the message model's 8 replay runs and 7 planted faults and the replay path model's 3 runs and 4 planted faults give their expected results; estimated growth of the retry manager 12.6% of its LUT4 against the tenth allowed | model runs by hand at ac2cd94 and 32cab80 (models/murphi/README.rst) | designed, not in the RTL; growth estimated above the tenth (known issue 32) |

## Full runs after release 1.0

Release 1.0 is 9b6cfd5: `make full` ran from a clean clone of it into an empty build folder (runs/release-1.0-9b6cfd5.md). After it the RTL changed in three commits: f022255 gives the park manager and the slices a count of the back-end level's falls, which the loss op carries (known issue 28), fbf2f8a widens that count from 4 to 16 bits, and 45cf4de registers the park manager's decoded head word before it loads a head (known issue 1). `make full` ran from a clean clone of 0a7941f, which has the 4-bit count (runs/full-0a7941f.md), and from a clean clone of 45cf4de, the RTL of the head (runs/full-45cf4de.md).

## Engine clock margin

In release 1.0 (9b6cfd5, lock of 317f07b) the released disk seed 4 reaches 80.05 MHz (0.84 ns of slack) and the released tape seed 1 79.61 MHz (0.77 ns); the other routed seeds give 81.33, 80.50 and 75.14 MHz (disk 1 to 3) and 79.22 and 83.01 MHz (tape 2 and 4). Disk seed 3 meets by 0.03 ns on the park manager's `end_candidate`, the same path on which it missed by 0.01 MHz in the release candidate run (a cone of up to 11 LUT levels, launched from 181 park manager cells, 6 of the engine top and 1 of the classifier, through the ending choice and the head and marked-count updates); registering that choice a clock earlier is the next step, not tried. The other seeds lead with the classifier (`check_touched`, a window-map read enable, the free list's spare slot), the trace unit's source queues, the engine's event register, the scheduler's completion store and the shell counters' prescaler (locked cells), all with 0.71 to 1.29 ns of slack (runs/release-1.0-9b6cfd5.md). The retry manager's later growth in the tape image has no more margin than that to use.

In the full run of 0a7941f, with the 4-bit back-end fall count, disk seed 1 misses the engine clock by 0.09 ns (74.52 MHz) on slice 3's free-slot queue, a cone of 14 LUT levels from `stored_any` through `w_free_push` and the queue's count carry chain that the change did not touch, while disk seed 2 and the four tape seeds meet with 0.87 to 1.33 ns (runs/full-0a7941f.md). With the 16-bit count of fbf2f8a the park manager alone missed 100 MHz out of context on seeds 1 and 2 (98.76 and 97.98 MHz, 105.56 and 101.22 with 4 bits), both on this `end_candidate` cone from the park RAM's check-bit decode. 45cf4de registers the decoded park word and its uncorrectable flag before they load a head, one clock later for parked exchanges only, which gives 111.04 and 113.78 MHz, with the park counts in front.

In the full run of 45cf4de all eight runs meet every clock with 0.70 to 1.38 ns of engine slack by `flow/top_paths.py` (77.8 to 83.7 MHz by nextpnr), none led by the park manager or by slice 3's free-slot queue; the classifier (slot table enable, `cur_valid`), the engine's event register, the trace unit, the scheduler's completion store and the shell counters' prescaler lead (runs/full-45cf4de.md).

## Latency above the rated load

The rated load is 6 M CCWs/s offered. Above it the surplus waits in the device queues and for the back-end link, up to 93 us (disk) and 101 us (tape) at full uniform load and 4.0 us in the hot spot (runs/rate-mixes.md, 71e7608). With 32 windows of W = 4 (8fde82b) the hot spot at full load carries 7.28 M CCWs/s instead of 6.76 M, so the device, not the windows, now limits it, and its queue fills towards the credit bound: every CCW waits over 2 us, up to 8.4 us (runs/windows-8fde82b.md). The inbound crossing FIFO never raised XOFF in the saturated runs, and an XOFF threshold of 7 entries instead of 49 changed no figure at 4d904b7, so only an engine that holds the channel back by its own backlog of ready CCWs could bound it. That has not been designed. In release 1.0 (9b6cfd5) the full-load rows wait up to 162.7 us (disk) and 190.8 us (tape) in the 34.1 ms uniform row, 151.5 and 183.0 us out of order, 160.9 and 200.6 us with retries, 26.4 and 26.5 us with the hot device shared, 7.9 us in the hot spot and 4.7 and 4.5 us in the link-loss row with both links up; only all-write, at 7.94 M CCWs/s, stays within 0.92 us (runs/release-1.0-9b6cfd5.md).

## Out-of-order latency at the rated load

At the rated load the out-of-order mix misses 2 us on 4 of 74,993 tape CCWs (max 3.65 us) and on none of 75,008 disk CCWs (max 1.98 us) in release 1.0 (9b6cfd5, one seed) as in the release candidate run, against 5 and 8 of 75,000 at b439bd2 (runs/latency-round-b439bd2.md), after three attempts: oldest-first dispatch (158214f, 1,532 to 1,135), 32 windows of W = 4 (8fde82b, 14 and 18) and the fixed-path cuts of the shell, classifier, op link and scheduler (808 ns pins to pins on an idle engine, 958 ns before).

The limiting cause is in the specification's "Latency": two exchanges of one device released together still give 8 CCWs popped 10 clocks apart, and any 13 records with one start reach the back-end pins after 2 us (11 before the cuts), so no window size removes it; dispatching a ready CCW of an idle device from its command's own pass through the slice (10 clocks) is the next cut, not tried.

The link-loss mix meets 2 us on disk (max 1.52 us) and missed on one tape CCW at b439bd2, a first command 11.6 us after a front return that waited 7.59 us. It was queued on its device behind a CCW with DH of an exchange marked at the front loss, whose data header never comes, and the device moved again only when the front-up sweep reached that slot 18.6 us after the return.

The slice now ends such an exchange when a pop finds that CCW at the head of its device and frees the CCW without dispatch, and the front-loss sweep and a command with DH of a marked exchange list the device again (specification, "Link loss"). The slice test `dh_hold` shows first commands after the return dispatched 21 and 20 clocks after the slice took them, against 20 on the idle slice plus one for the sweep, in both variants (1,539 and 1,441 clocks before), and the tape link-loss row now has no CCW over 2 us (max 1.41 us, disk 1.26 us, seed 1, RTL of 6ddc2aa, runs/lost-dh-hold-6ddc2aa.md, and the same figures in release 1.0). A data header that the engine took before the loss and that reaches the slice after that pop is dropped, so such a CCW is no longer dispatched, which the reference model allows for an exchange open at a front loss.

## Short chains and retries on one device

A credit window is held for a channel round trip whatever its chain length. With the design point of T = 10 us and 32 windows of W = 4 the rated mixes carry 6 M CCWs/s, and the hot spot with chains of 1 to 8 reaches the device's own dispatch rate, 7.27 M (6.68 M with 16 windows of W = 8 at 71e7608), but a hot spot of 2-CCW chains would carry about 5.8 M by the arithmetic of the specification's "Windows and the channel round trip" (not measured), and one exchange streams at most 0.36 M CCWs/s.

The tape hot spot with retries reaches 2.11 M CCWs/s at the rated load (71e7608), 2.32 M with 32 windows of W = 4 (8fde82b) and 2.12 M in release 1.0 (9b6cfd5, 3.4% retries). The cause is arithmetic, in the specification's "Tape chain replay": a retry stops a tape device for the whole retry loop H, which contains the channel's round trip, and a CCW takes 1 + p executions and p(1 + p) retries on average, so one device carries at most 1 / (p(1 + p) x H) CCWs a second, 2.8 M at 3.5% even if the loop were the 10 us round trip alone (about 13.4 us in the release run).

No change inside the engine's dispatch path can lift it, and the windows did not. The target stays at 6 M CCWs/s and is missed. It needs a retry taken from the engine's own copy of the command rather than re-sent by the channel, which is the tape chain replay in the retry manager. The replay is now designed and its message rules model-checked (known issue 32), with an estimated loop of 1.39 to 1.89 us on an idle engine and a bound of 14.6 to 19.8 M CCWs/s (about 12 M with the record waits of the tape retry mix), but it is not in the RTL, so the figure of 2.12 M stands.

## Unit timing out of context

The IU classifier misses 100 MHz on six of eight runs of release 1.0: 93.48, 97.64, 106.07 and 94.92 MHz on disk seeds 1 to 4 and 99.67, 93.39, 94.81 and 101.72 on tape (9b6cfd5, runs/release-1.0-9b6cfd5.md), after the attempts listed here. With 32 windows of W = 4 and the drain and pick-stage restructuring of ef412a7 it gives 98.16, 99.91, 96.40 and 101.98 MHz on disk seeds 1 to 4 and 95.84, 102.23, 95.47 and 96.69 on tape, against 96.96, 104.80, 103.53 and 101.69 (disk) and 98.96, 104.16, 107.67 and 104.56 (tape) at b64d997 with 16 windows of W = 8 (runs/classifier-ooc.md). The drain's position update and the lookup stage that missed before (`done_clear`, `drain_hot`, `read_hot`) are off the top; with 128 windows the window rows are read through 128-way selects, and the misses now end in `read_one_row`, `dh_after`, `rob_valid` and the free list's spare slot. Registering the decoded first-command DH bit and moving the stage-move selects of the flag rows to their last gate are the next steps, not tried.

The same seed moved by up to 15 MHz between neighbouring commits with the leading logic unchanged. `make classifier-ooc` places four seeds of an image at once, and `flow/top_paths.py` adds no setup time for block RAM pins, so it rejected two runs that nextpnr reported at 9.97 ns.

With 32 windows the slice fell to 102.35 and 96.88 MHz (disk) and 92.42 and 92.91 (tape) at 48fdcd5, limited by the first-free window search and the DEV forwarding select. With the search on the carry chain it gives 111.86 and 113.05 MHz (disk) and 115.10 and 111.99 (tape) at 8e96a73, and 111.22 to 117.59 MHz on seeds 3 and 4 (run record "Engine slice out of context", section "Credit window search at 32 windows"). The scheduler gives 123.27 and 125.99 MHz on seeds 1 and 2 with the lone-arrival choice (719b370); the park manager and status builder were last run at 71e7608 and 9c1c0c5.

## Size

The images are 62,175 (disk) and 62,340 (tape) LUT4 plus 5,432 and 5,400 LUTs of LUT RAM, 53,388 and 53,200 FF and 164 DP16KD in release 1.0 (9b6cfd5, disk seed 4 and tape seed 1, runs/release-1.0-9b6cfd5.md), against the estimate of 49,400 LUTs and 152 block RAMs (57,924 and 58,097 LUT4 and 158 DP16KD at 71e7608). The IU classifier is 12,941 LUT4, 1,700 LUT RAM, 6,572 FF and 30 DP16KD against its estimate of 3,500 LUTs and 6 block RAMs, mostly the per-window state of its 128 windows (32 of W = 4 in each of four slices), the reorder buffer's 1,024 entry-valid flip-flops and the flag copies of b64d997. The engine's register slices and trace take about 6,700 to 6,900 LUT4, 840 LUT RAM and 10,000 FF. Router1 is used because router2 diverged at this size (runs/full-images-8ee30c5.md); in release 1.0 it took 3,594 to 6,840 s a run with eight runs and the simulations side by side.

## Device order at full load

The refusals seen at full load (all-write at 4d904b7, uniform on a merged build) came from the reference model, which ordered a parked CCW 0 by its arrival at the pins. The engine had parked that first command for want of a slot, which the specification allows, and kept delivered order. The model now checks delivered order at a tap on every slice's op input, and uniform and all-write at full load pass it for 2 ms in both images and uniform for 34.1 ms on disk (runs/rate-mixes.md, "Device order at full load", 46533c8). Without the tap (the netlist build) the model keeps its arrival-order check. The tests `park_order`, `admit_order` and the uncorrectable-tag test force internal classifier signals, so a rename there breaks their build.

## Link-loss findings at 4d904b7

Link-loss findings of the rate runs at 4d904b7: a first dispatch passed earlier CCWs of its exchange right after a back-end link returned (likely the late loss op that f371dfe fixed, confirmed only in a slice test), and a second `ST_LINK_ERROR` was sent after a front loss for an exchange whose acknowledgement still waited in the park manager (cause reasoned, not reproduced). The four link-loss runs at 99b84b4 (12.6 and 10.1 ms, both images) passed every check of the reference model and failed only the counter comparison, on trace words lost after the sweep of a back-end loss. With the 32-word trace queues of d2f51b0 all four pass every check at 71e7608 (runs/rate-mixes.md).

## Acknowledgement tag epochs

Acknowledgement tags are released by the classifier's passed count, in epochs (d9147b2): at full uniform load at most 3 tags waited per slice and none longer than 0.37 us, against 778 and 1,512 us before (one 2 ms run, disk, seed 1, with a monitor that is not in the tree, runs/classifier-ooc.md). The release relies on the classifier counting every IU exactly once. A testbench monitor now fails a run when the classifier has been quiet for two clocks and its passed count differs from the IUs it accepted (seen to fail on a planted count that missed direct ops), but an epoch has no bound other than the time an IU can wait in the classifier. A tag read with an uncorrectable error is dropped and counted (event 18), and its slot stays open until the next front link loss (specification, "Ending an exchange", 5e83952).

## SRAM interface

The SRAM clock pin's ODDRX1F runs on the phase-shifted read clock, not on the clock of the other SRAM outputs, because a half-period lag of the same clock leaves no capture edge inside the read window; the budget counts the 0.3 ns skew between the two clock nets (assumed). The margins (write setup 3.3 ns, hold 0.9 ns, read 1.0 ns each side) rest on assumed device and board figures that no tool checks, the output enable stays in the fabric, and the ODDRX1F simulation model has not been checked against the device (pin and bank plan).

## Domain resets in the shell

The SRAM domain reset restarts the trace ring at word 0, and while the register domain reset is held no event is counted and no IRQ_STATUS bit is set; both are now stated in the specification and the interface, and `reset_sram` checks that the first write after the reset goes to word 0 (e8788f0). The register domain reset's unit test was written by the author of the RTL, and `reset_register` checks counters and IRQ_STATUS only with the inbound side quiet, so no test shows an event or a link loss during the reset going uncounted. An outbound IU or record held in the shell's register slice when its link goes down is lost, like one in the endpoint.

## Park-link rules

The park-link rules between the classifier and the park manager (a push in flight counted as parked, a popped head hidden for two clocks) are argued in the specification and covered by the admission, park_loss and tape_park tests, not proven or tested directly. A window token still queued when its window was released and reassigned could drain the new owner's entries; since 5ce607d a token carries its slot and drains nothing once the window has passed to another slot, with a test written to fail first.

## Netlist smoke test

The netlist smoke test checks credits only at the end of each test, and the endpoint and passed-count monitors do not run in the netlist build. It passes in both images in release 1.0 (9b6cfd5).

## Transmit timing

Transmit timing is checked in simulation against a 325 to 1,758 ps window from assumed figures (200 ps skew, 250 ps jitter). The output cell models have no delay, so only skew made by the RTL or a primitive model is seen.

## Checks of the flow

Checks of the flow: `check_crossings` takes the synchronizers from the `ficon_sync` mark on their first flip-flop and fails when a marked one has no timed hop or an unmarked flop drives a first-stage name (`meta`, `stage[0]`), but a new synchronizer cell whose first stage is neither marked nor so named is still not seen; `check_clock_routes` allows fabric wires on a DCCA output that also drives a pin (the SRAM clock). Two identical placements routed the engine at 42.78 and 36.66 MHz (runs/floorplan.md), so single-seed differences below about 6 MHz mean little.

## One seed per rate row

Every rate-mix and rate-rt row ran in release 1.0 (9b6cfd5, seed 1): all 34 mix runs and all 60 round-trip runs pass their functional checks with 0 mismatched counters, and the 34.1 ms uniform run read the trace ring back across its wrap. One seed per row; the rows have not been run on other seeds.

## Coverage

Line coverage of the whole `make tb-coverage` target is 99.5% (3,355 of 3,373 lines) in release 1.0 (9b6cfd5, seed 1, ci and rate groups and the unit testbenches, without the rate-mix group, which takes about 5.3 core-hours a pass; runs/release-1.0-9b6cfd5.md), as at 71e7608 (runs/coverage.md). The CRC constant functions, which run only at elaboration, the default arm of the training state machine and the transmitter's fall-back to training from the TS2 tail stay unreached. The top-level test `ecc` now plants a single-bit and an uncorrectable error in every context store in both images (one store a run, the `ecc` group in `make full` and one row per store in CI); of its checks, the fenced-record check, the 1,023-free-slot checks and the acknowledgement re-send check have not been seen to fail on a bad input. Toggle coverage has no bar and its gaps were not studied.

## Pop in flight and slice recovery

The slice's pop decision assumes that a device has at most one dispatch pop in flight (b91f510). A monitor in the slice bench and in the top-level testbench fails a run when a second pop of a device enters the pipeline (699dbbc). The slice test ecc_listed, which flips the listed and busy bits of a device waiting in READY as an uncorrectable DEV word would, failed in both variants on that monitor until the context recovery of the specification's "Context errors" (dd7a2b4), and passes since. The recovery ends every open exchange of the slice with `ST_CONTEXT` and closes its op port for at least 1,024 clocks. Its slice and classifier unit tests (ctx_*, context_*) were written with the RTL. The top-level test `ecc` found that the slice still took ops during the sweep and that the sweep stepped in about two clocks of three, which the slice tests did not check. Both are fixed (4645b43), and the slice tests now check the op port as the top-level test does. The ready store missed the bound in both images (1,267 clocks against 1,142 on disk), because the sweep waits for record FIFO room while the records made before detection leave at the back-end link's rate. The closure is now stated with that wait (specification, "Slice recovery"), the bound counts the clocks in which the record port waits, and both ready rows pass (1,251 clocks against 1,421 on disk), though the record term counts waits that do not hold the sweep (top-level testbench notes).

## Direct ops from the classifier

Direct ops leave the classifier at most every other clock. Since ef412a7 a window token that finds the token queue empty goes straight to the head, but a token that arrives in the clock the head is popped goes through the queue, about three clocks more, and that effect at the rated load was not measured. The classifier's `passed` count lags its IUs by one clock; the top-level passed-count monitor waits two quiet clocks, which covers it, but it was not run again with a planted fault. The classifier unit tests now wait for states instead of exact clock counts, and `delivery_clocks` checks the upper bounds of the specification's "Latency".

## Scheduler benches

The dispatch scheduler has two benches: tb_scheduler_spec (16 cases, ff2f127), written from the specification alone and passing, and the older oldest-first cases (oldest_first, device_run, device_run_second, run_length, abort_estimate, no_oldest, link_pacing, lone_arrival), written with its RTL. Where the specification was silent the spec bench leaves the case untested: "the last two devices" for the sequence A, B, B, A, an abort record with no dispatch record before it, fewer than four heads or estimates exactly 2^15 apart, and the phase of the link model.

## Status builder

The status builder takes one event every other clock from each source, five together one a clock, and an IU leaves it three clocks after its grant at the earliest, two more than before d990460 (specification, links between the units). The discard of events popped up to and in the clock of a front return is tested from every source at offsets of two clocks either side (0142fba). Every engine counter counts clocks in which its event occurs (interface, "Engine counters"), so five sources discarded in one clock count once, and the test `front_return_five_counted`, written when the specification said that every discarded event is counted, stays a listed miss (tb/engine/known_misses.txt).

## Op link stage

The op link from the classifier to each slice has one register stage instead of two, and a record that reaches an idle scheduler alone is chosen as it arrives, which takes two engine clocks off every dispatch (`path_trace`: 42 to 40 engine clocks from `fr_iu` to `bd_rec`, 719b370). The op link's stage was judged on the routed reports of the full images at 71e7608, where the paths into its two stages end by 7.8 ns and removing one would add at most 2.1 ns to the ready path of the other. Release 1.0 placed, routed and ran the rate mixes with it (9b6cfd5), and CI runs every planted-fault row. The specification's "Latency" takes its path and release figures from `path_trace` on the RTL of 317f07b (808 ns for a first command, 824 ns for a credited one, about 1.22 us from a release of 4 to its last record at the pins).

## Back-end link loss

Every exchange open at a back-end loss ends with `ST_LINK_ERROR` on the link's return, and every first command that reaches its slice during the outage ends at once (specification, "Link loss", runs/back-loss-rule.md). The exchanges open at the loss get no status until the link returns, so a back-end that never returns leaves them open, and an abort for one of them is dropped. The link-loss mix at the rated load is now judged on the commands offered outside link-loss endings, since those are ended without dispatch (about 62% of the commands offered in the 12.6 ms rows); its rate over the time both links are up is 5.971 M CCWs/s in both images in release 1.0 (5.62 M disk and 5.70 M tape when the rule came in, against 7.38 M on disk at 97660c6 before it), because no backlog of the outage is dispatched after it.

A review of the rule after it was built (design review) found, in a scratch slice bench, that a back-end loss early in a front-up sweep with several retry holds, or at the start of a context recovery, can fill the record FIFO with abort records and freeze the slice until the back-end returns. Each slice now takes the synchronized back-end level and drops its records from the level's fall until its loss op has passed (event 11), which the slice tests `back_sweep`, `ctx_backloss` and `ctx_backrace` show in both images. The same review found that after an engine reset the slices took the back-end as up, so first commands that came before the back-end's first link-up were queued; the slices now take it as down from reset and the first link-up is passed as `OP_BACK_UP` (slice test `back_reset`).

It also found that after a front loss and return during a back-end outage the held link errors are sent before the back-end is back; the RTL is kept and the case is now written into the specification, with no test of its own. Release 1.0 ran the full images, the units out of context, `make rate-mix` (the full-load link-loss row included) and coverage with it (9b6cfd5).

## Shell lock

The lock was taken again at 317f07b from the reference run of the final shell (disk seed 1 at 02604e6, every clock met, engine 80.91 MHz), and it records the SHA-256 digest of the shell netlist, which equals the one synthesized from this tree. The flow now locks every run by default (`FREEZE_SHELL=1`), because a run of the tape image with the old default started the disk reference run, which would have taken a new lock. The first locked runs with it (48fdcd5) failed nextpnr's post-placement validity check: the lock script put an engine flip-flop tied to a locked constant LUT into a free slice of a tile whose other slice held shell cells. Since 23a65ad it takes a tile with no locked cell (runs/release-candidate-23a65ad.md). The check that a run's shell cells sit on their locked BELs compares each run with disk seed 1, which is itself locked, and not with the lock file.

## Context errors

Flips of an EXCH word's open, ended and acknowledged bits are not contained and can end an exchange that does not exist; a bad park word gives a status with OX_ID and device as read; a slot number lost in both copies of the free list stays out of use until an engine reset; the slot of a bad EXCH word is not freed until the slice has no CCW at the back-end, and only one such slot is followed at a time; a back-end loss during a recovery stalled the sweep for record room until the link returned, with every slice stopping behind the closed op port, and a return before the loss op reached the slice could free a slot with a CCW still at the back-end; both are fixed by the record drop of known issue 23 (slice tests `ctx_backloss` and `ctx_backrace`), which the top-level testbench does not exercise. The same review found that a flipped `win_held` bit leaves the classifier's window map naming the old slot, which is not fixed, and that the op port's closure omitted the waits for event and record room (about 51 us with 1,024 open exchanges), which the specification now states. The window and credit flip-flops and the FIFOs between units carry no check bits.

The reference model bounds which exchanges may end with `ST_CONTEXT` rather than predicting them, and after `fm_context_error` it ignores the delivered ops of the exchanges it holds to the recovery, so the top-level test keeps other traffic off the slice during the uncorrectable step. With the fence removed, `ecc_listed`, `ctx_dev` and `ctx_free` still pass, so for those stores the fence is covered by the top-level test's op-port check. The two `ecc/store=ready` rows pass since the bound counts record waits (known issue 18).

## Board-level points

Board-level points found in reading the hand-off documents: the SRAM's first write after an idle or a read puts its data on the bus when the fabric output enable turns on in the same clock, so its setup is 5.8 ns less the enable's clock-to-pad delay, 2.2 ns short at the assumed 8.0 ns, and no tool times that path; a LINK_LOSS_LIMIT below 5 can declare a running link lost and nothing clamps it; a transmit PLL unlock resets its endpoint without the 4-clock lead of a declared loss, which may cut an IU being written into the replay buffer; no test checks that an engine reset leaves the loss counters and IRQ_STATUS alone (pin and bank plan, clock and reset plan).

## FIRST commands and data headers at a front loss

Since the merge of 6ddc2aa a device's pop frees, without dispatch, a head CCW of an exchange marked at a front loss that waits for its data header, and the tape link-loss row at the rated load then has no CCW over 2 us (max 1.41 us, runs/lost-dh-hold-6ddc2aa.md). A data header that the engine took before the loss and that reaches the slice after the pop has ended its exchange is dropped (event 30), so that CCW is not dispatched; the message model empties the inbound link at the loss and cannot show this.

The loss op joins the classifier's output, so IUs still inside the classifier, or in the shell's receive crossing when the loss is taken, pass after it, and a FIRST command among them opens its slot unmarked. The slice test `front_first` delivers three FIRST commands behind `OP_FRONT_LOSS`. The two chains with CC set make their credits with the link down, get no status and keep their slots and windows, and the single CCW makes `ST_GOOD` before the front-up op, which the channel never acknowledges.

The top-level test `front_first` has the front far end fall back to training 8 IDLE beats after a FIRST command (seed 1), so the command crosses `fr_iu` 2 or 3 engine clocks before the park manager takes the loss and its op reaches the slice 3 clocks behind the loss op. A direct command then has no status when its front-up sweep ends and gets `ST_LINK_ERROR` only from the next front loss, and one that the park stores 5 clocks after taking the loss is resumed after the return and ends `ST_GOOD`, which the reference model refuses. Both tests fail in both images and are listed as known misses. A slice that marks a FIRST command taken with the loss in effect, beside a park that marks what it stores within 16 clocks of the loss, passes both tests, and neither change is in the RTL.

Such a mark alone is not the fix. The classifier puts a side op on its op bus only when the reorder buffer, the direct IUs and the parked exchanges leave the bus free, so the loss and return ops join the IUs at the classifier's output rather than pass through it in order with them. A FIRST command received after the return could then reach its slice ahead of the return op and be marked, and one held in the classifier for the whole outage behind a full op FIFO would still pass after the return op unmarked. Passing the link ops through the classifier's input in order with the IUs, or tagging each IU with the count of front losses when it is presented, would order them exactly.

The message model now keeps IUs inside the engine at a loss and finds the RTL's order wrong (fault-loss-overtake). The ordered ops hold only if the loss op passes the slice before the link returns, so the specification's "Link loss" now asks for the front-loss count on IUs, slots and acknowledgements, which passes the model. A review of that rule found that after two falls an old acknowledgement could free a slot reopened by another exchange, that the point where the count is stamped was not given (an IU of before the loss stamped after it opens an unmarked slot), and that a return sweep across a second fall was not defined, each shown by a model run, and four gaps in the text (width and wrap, parked exchanges, the devices' kick, reset values). The rule is revised for all of them (design review), and the message model passes it with two falls at its smallest sizes.

By the review's reading of the RTL it costs a third EXCH code word and a second acknowledgement-tag RAM per slice, about 8 DP16KD, not synthesized. The model leaves out acknowledgements released behind later IUs, the one-pass sweep, the count's wrap and the shell's order of level and first IU at a return. The RTL change was not started. The slice bench cannot reach the park, because a resumed FIRST command reaches the slice like any other.

A marked tape exchange with a retry pending keeps the back-end holding its device until the sweep's abort record (not measured). The slice test `dh_hold` was written with the fix, and its bound is the idle path measured in the same run plus one clock. With this change the slice gives 107.46 to 117.01 MHz out of context in release 1.0.

## Slice records at a back-end loss

From the fall of the synchronized back-end level until its loss op has passed the slice, the slice drops the records it makes (event 11). With one drop flag that any loss op cleared, a second fall after the first loss op had been taken was not covered: once the link returned, the records made before the second fall's own loss op passed W went to the back-end, 312 records over 1,890 clocks in the slice test `back_twice_ops`, which failed in both images. The park manager and each slice now count the falls modulo 2^16 in the same clock, the loss op carries the park manager's count, and only an op with the slice's own count ends the drop (specification, "Link loss"), which the back-end drop model checks with four falls and four ops in flight.

`back_twice_ops` now passes in both images (282 records made with the link up before the second op, none sent) and `back_twice`, two falls under one merged op, still passes. A taken loss op can wait behind a front-up sweep that the front link's XOFF holds, so a 4-bit count could alias after 16 further falls; fbf2f8a counts modulo 2^16. The slice tests `back_many_falls` (17 falls with their ops held behind the first: 4,732 records made with the link up before the last op, none sent) and `back_merged_many` (six falls under one op, after which records flow again) pass in both images and fail on a 4-bit count or on a drop that any op ends; the bench now tracks the covering op with unbounded counts.

Their outages last 150 clocks, the held ops wait in the bench's queue rather than behind a sweep, the IUs of the outages reach the slice ahead of the held first op, which the engine's order would not allow, and `back_many_falls` needs at least one of about three exchanges to complete between its last return and its final outage, which depends on the random sequence.

The top-level test `back_twice_held` reaches the case in both images, with outages of about 9,000 engine clocks. The front far end holds XOFF from its return, so each slice's front-up sweep waits on its statuses and both loss ops wait behind it. The first passes W 3,955 to 4,339 clocks after the second return, and the second, taken after the second fall, 2,565 to 2,568 clocks after the first. The test passes at 226475a, with three records per slice made between the two ops and dropped. On a scratch slice whose drop ends on any loss op it fails with 12 records at the pins, and on one that drops only while the level is down with 693 (top-level testbench notes, "Back-end falls behind a held sweep").

Only first CCWs are dispatched between the two ops (no data header, credit, retry or recovery there), no record is in flight at either fall, the sweeps stall at the same slots on every seed, and the reference model takes an exchange as ended when the loss op enters the slice's op FIFO rather than when it passes W, so the test's own pin-level check covers that gap.

The slice tests still compress each outage to 150 clocks against at least 5,175 engine clocks for a real one. The slice bench's back-end tests now drop the level just after an edge and count the loss as pending a clock later, since the engine's record link may still take one record at the first edge after a fall, they count the return from the clock in which the return op clears `back_down` (1,030 clocks after the op port took it in `back_twice`, which had blinded the early link-error check), and any second status of an exchange fails unless it is the `ST_LINK_ERROR` resend of a status left unacknowledged at a front loss (`make slice-test` at fa30060, each check seen to fail on a scratch slice).

`ctx_backrace` lets the link return before the loss op reaches W but makes no record and holds no exchange in between, and in `backloss`, `back_sweep` and `ctx_backloss` the return comes long after the op has passed W, so none of them fails on a slice whose drop ends with the level's return. The slice tests `back_return_first` and `ctx_return_first` close that gap. The level falls and returns before the loss op reaches W, with traffic throughout, and in the second test a context recovery holds the op in the op port behind 16 first commands. Records are made with the link down, with it up before the op is taken and while the op is in the pipeline (118, 126 and 5 in `back_return_first`), and every one must be dropped. Each exchange open across that time must end with one status, a held `ST_LINK_ERROR` unless it was made before the op reached W, and a first command between the loss and return ops must be ended by its own operation. On a scratch slice whose drop ends at the level's return both tests fail in both images through the late-record check (102 records sent in `back_return_first`), while `backloss`, `back_sweep`, `ctx_backloss` and `ctx_backrace` pass on it.

The bench also acknowledged a status made before a front loss, which the channel would not do, so a resend was allowed but never required. The slice test `front_resend` acknowledges an exchange marked at a front loss only after a status made once the front-up op has been taken, with the loss in the clock after an `ST_GOOD` is made, and the 19 statuses left unacknowledged must each come again as `ST_LINK_ERROR`. It fails on a scratch slice without the resend, which `frontloss` passes (`make slice-test` at 35153a0, 72 passed, each new test under 0.6 s).

Weaknesses that remain: the quiet of a marked exchange until the front-up sweep is checked only through the second status it would cause; the bench's front loss marks every exchange without a status as ended with an acknowledgement time of 0, so outside `front_resend` it may acknowledge such an exchange as soon as the front-up op is taken, before its `ST_LINK_ERROR` is made (`frontloss` passes, probably because its sweep ends within the bench's acknowledgement delay); the new back-end tests check event 11 as the slice's drop output rather than the engine counter, and only 3 to 8 records fall between the loss op's take and W, so a change of slice timing could leave that part empty and fail them as not reached; and one monitor condition that guarded an object access with `slot_owner[..] >= 0 &&` made Verilator 5.046 abort with a null dereference until it was split into nested ifs (cause not found), while other monitors still use that pattern.

Every engine start now runs a return sweep, because the slices take the back-end as down from reset. In the slice bench a first command offered in the clock after that `OP_BACK_UP` is dispatched 21 clocks (280 ns) after its offer, as on the idle slice, and the slowest of 16 commands offered while the sweep runs (1,546 clocks with no other traffic) takes 22, in both images (slice test `start_sweep`, `make slice-test` at 38d93d9). Its effect at the top level and under load was not measured, and the first command after reset always meets the same phase of the sweep's every-other-clock turn.

In that test a monitor block that read unregistered slice signals never set its flag under Verilator 5.046 until a `$display` was added (cause not found), so the test takes the sweep's times from `sweep_active` instead; other monitors that read such signals may be exposed to the same behaviour. With the delivery tap the reference model allows, but does not require, a link error for first commands that arrive before the first `OP_BACK_UP`. The op port's closure bound in the slice bench and the top-level `ecc` test is the sum of its three times, and its record term counts every clock a record waits even when the sweep is not held by it, so it is loose by about 170 clocks in the `ready` rows.

## Latency checks

`path_trace` checks 820, 836 and 844 ns pins to pins and 40, 42 and 42 engine clocks, 10 ns above the most seen on seeds 1 to 3; other seeds were not run and could fail on the link clocks' phase alone, and the limits have not been seen to fail. The rated-load median of the specification's "Latency" (0.97 us at 5276664) was not measured again. The context-error test's `park` rows keep other traffic off their slice rather than locate the target in the park store by its contents, and the planted FIFO fault of `tape:hotspot/plant=fifo` is caught by the admission-order check instead of the delivery-order check (listed).

## Unit timing after the merges

The slice's window search on the carry chain (8e96a73) took the slice out of context from 92.42 to 102.35 MHz (48fdcd5) to 111.22 to 117.59 MHz on seeds 1 to 4 of both images, and with the lost data-header rule merged as well `make slice-ooc` gives 107.46 and 113.64 MHz (disk) and 111.27 and 117.01 (tape) at def330b. Its arbitration into `go_op` and the sweep state now leads, four of eight runs starting at `window_free`, whose carry chain takes 2.7 ns. Release 1.0 (9b6cfd5) placed and routed the full images with both changes (known issue 1) and gave the same slice figures out of context.

## Router stall

In release 1.0 router1 stalled on tape seed 3: its unrouted arcs stayed between 139,000 and 142,000 for 76 minutes, while the other seven runs finished in 3,594 to 6,840 s, and it was stopped after 2 h 34 min. Tape seed 4 of the release candidate run stalled in the same way near 100,000 arcs. The cause was not found: router1 prints no net names at this log level, and no run was repeated with debug output. Because make's `identity` depends on every run, a stalled run keeps `identity` and `flow-full` from running; in release 1.0 the identity check was run by hand on the seven routed runs (runs/release-1.0-9b6cfd5.md). Since 0a7941f the flow stops a run after a set time (`PNR_LIMIT`) and reports it as not routed, so `identity` runs on the routed ones. In the full run of 0a7941f the three-hour limit stopped disk seeds 3 and 4 with 5,748 and 2,983 arcs left, still converging at 6 to 500 s per 1,000 arcs on a machine loaded with the rate runs, so the committed disk seed did not route, the disk bitstream was not packed and `flow-full` failed for disk (runs/full-0a7941f.md). The limit is now four hours (2c0b5e0), and in the full run of 45cf4de all eight runs routed within it, the slowest (disk seed 4) in 4,898 s of router beside the rate runs (runs/full-45cf4de.md). The stalls of release 1.0 were not seen again, and their cause is still unknown.

## Tape chain replay

The replay of the specification's "Tape chain replay" is designed, not built, so the tape image of this release still sends `IU_RETRY` for every `CS_RETRY` (known issue 4). Its first design sent answers through the park manager's side links, and a review of it worked a case in which a slice in a context recovery, with a request at the scheduler head and an answer in its side link, stops every slice for good; the replay path model shows that deadlock, also under back-end XOFF with no context error, and that answers on a link of their own, taken by the slice ahead of its other operations and without record room, remove it.

By Yosys runs of sketches outside the repository the retry manager grows by 228 LUT4 (12.6% of its 1,816 out of context, against the tenth the requirements allow), 125 FF and no block RAM, with about 820 LUT4 and 1,060 FF more in the slices, scheduler and links, so the size target is expected to be missed; the sketches vary by about 40 LUT4 with mapping, and only the RTL can settle it. The models leave out the answer's pipeline hazards in the slice, a back-end that returns a wrong tag, more than one slice in the message model, and all timing; the loop and store-depth figures are estimates from the specification's path figures. The reference model has no replay rule and the latency probe skips replayed records.

In checking the design, the message model's back-end was found to take an abort record only with room for all its aborted completions at once, which can never happen with three records, so a tape retry followed by an abort failed liveness in a configuration no run had used; the model now completes them one at a time. The same work found that a slice waiting for record room takes no completion and that one slice's full completion FIFO stops `be_cpl` for all four slices, so the engine relies on the back-end to go on executing while its completions wait (specification, "Tape chain replay"), as in release 1.0.
