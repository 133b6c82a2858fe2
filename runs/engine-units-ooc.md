# Park manager, scheduler and status builder out of context

`make engine-ooc` synthesizes `park_retry_manager`, `dispatch_scheduler` and `status_builder` alone with `synth_ecp5 -nowidelut` (read_slang) and places and routes each with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --placer static --threads 1 --timing-allow-fail`, seeds 1 and 2 side by side. The target is 100 MHz, a third above the 75 MHz engine clock, and `tb/slice/ooc_check.py 100` fails the target on any report below it or any report it cannot read. The classifier has a target of its own and is no longer in this list.

The "before" runs used the same commands on commit cf9b2d0, where the target still ran at 75 MHz with one seed. The "after" runs are `make engine-ooc` at commit 8564d86. The RTL of these three units did not change after that commit apart from comments and the width of the credit IU's window field.

## Results

LUT4 and FF are the Yosys counts. LUT4+RAM is the nextpnr TRELLIS_COMB figure, which includes the LUT RAM.

| Unit | Commit | LUT4 | LUT4+RAM | FF | DP16KD | Seed 1 MHz | Seed 2 MHz |
|---|---|---|---|---|---|---|---|
| park_retry_manager | cf9b2d0 | 1,239 | 1,997 | 1,259 | 4 | 75.13 | 83.84 |
| park_retry_manager | 8564d86 | 1,621 | 2,171 | 1,634 | 8 | 104.72 | 102.22 |
| dispatch_scheduler | cf9b2d0 | 874 | 1,355 | 615 | 0 | 150.49 | 149.03 |
| dispatch_scheduler | 8564d86 | 874 | 1,355 | 615 | 0 | 150.49 | 149.03 |
| status_builder | cf9b2d0 | 574 | 576 | 109 | 0 | 88.53 | 87.45 |
| status_builder | 8564d86 | 366 | 378 | 111 | 0 | 126.14 | 123.33 |

```
report                                    fmax MHz  LUT4+RAM     FF  DP16KD
build/engine/ooc/park_retry_manager_seed1.report.json    104.72      2171   1634       8  meets 100 MHz
build/engine/ooc/park_retry_manager_seed2.report.json    102.22      2171   1634       8  meets 100 MHz
build/engine/ooc/dispatch_scheduler_seed1.report.json    150.49      1355    615       0  meets 100 MHz
build/engine/ooc/dispatch_scheduler_seed2.report.json    149.03      1355    615       0  meets 100 MHz
build/engine/ooc/status_builder_seed1.report.json    126.14       378    111       0  meets 100 MHz
build/engine/ooc/status_builder_seed2.report.json    123.33       378    111       0  meets 100 MHz
```

## Cause and fix

In the park manager the ending of a marked head tested `marked != 0` for all four slices, picked a slice, and pushed the status through the FIFO's write enable into its count adder. That was 13.3 ns on seed 1:

```
Info:   clk-to-q  0.46  0.46 Source marked_TRELLIS_FF_Q_17.Q
Info:      setup  0.00 13.31 Source u_status.stored_TRELLIS_FF_Q_3.DI
Info: 4.22 ns logic, 9.09 ns routing
```

We keep `marked != 0` as a flop (`marked_any`) next to the count. The worst path is now the same decision ending in that flop, 9.6 to 9.8 ns. The acknowledgement tags moved from 64-entry LUT RAM FIFOs to 1,024-entry block-RAM FIFOs with ECC, one per slice, which costs 4 DP16KD and about 380 LUT4 for the wider counts and the check bits.

The status builder found its round-robin source by adding an offset to the last source modulo 5, which became a chain of about ten LUTs before the format mux. It now keeps the sources after the last one served as a mask and takes the lowest set bit of the masked requests, or of all requests if none is left. The order of service is the same. The worst path runs from that mask to the clock enable of the output register in 7.9 to 8.1 ns.

The scheduler was not changed and gives the same figures.

## Check on a bad input

The check was run once on the park manager's seed 1 report from cf9b2d0 and once on a report without its clock section. Both fail:

```
build/base-ooc/park_retry_manager_seed1.json     75.13      1997   1259       4  MISSES 100 MHz
rc=1
/tmp/eb_bad_report.json: unreadable report ('clk')
rc=1
```

## Rate with the boundary registers

The unit links inside `engine.sv` now pass one or two register stages each, and a dispatch crosses six more registers than before (IU port, two op stages, two record stages, record port). We ran `make rate` (tb/top/run_suite.sh rate, seed 1) at cc92c59 and, for comparison, at cf9b2d0 from a clean export of that commit.

| Image | Mix | Offered | cf9b2d0 M CCWs/s | cc92c59 M CCWs/s | cf9b2d0 p50 / p99 / max ns | cc92c59 p50 / p99 / max ns |
|---|---|---|---|---|---|---|
| disk | uniform | full | 9.230 | 9.230 | 4,925 / 6,154 / 6,221 | 5,510 / 6,430 / 6,464 |
| tape | uniform | full | 9.230 | 9.230 | 5,244 / 6,435 / 6,489 | 5,310 / 7,272 / 7,314 |
| disk | hot spot | full | 8.065 | 8.085 | 2,675 / 6,339 / 6,955 | 2,705 / 6,464 / 7,038 |
| tape | hot spot | full | 8.065 | 8.085 | 2,675 / 6,339 / 6,955 | 2,705 / 6,464 / 7,038 |
| disk | uniform | 6.0 M/s | 6.000 | 5.995 | 832 / 856 / 871 | 910 / 936 / 945 |
| tape | uniform | 6.0 M/s | 6.000 | 5.995 | 832 / 858 / 869 | 911 / 935 / 955 |
| disk | hot spot | 6.0 M/s | 6.000 | 5.995 | 833 / 859 / 941 | 911 / 940 / 1,016 |
| tape | hot spot | 6.0 M/s | 6.000 | 5.995 | 833 / 859 / 941 | 911 / 940 / 1,016 |

The median moved by 78 ns, six clocks. Every CCW at 6 M CCWs/s offered reaches dispatch within 1.02 us, against 2 us.

A first run at 8564d86 showed a tail in the paced hot-spot mix, with 4 CCWs over 2 us and a maximum of 2,131 ns. The acknowledgement release then waited for a clock with the IU port, its register stage and the classifier all empty. From 400 us on such a clock never came, 138 tags built up in slice 0, and when they were released together their `OP_ACKED` ops held the slice's dispatch pops back. The release now counts IUs where they are presented and where they enter the classifier, and needs only a quiet classifier whose entries cover the count presented two clocks earlier. The tail is gone.

All four paced runs now fail the rate check by one CCW. They dispatched 1,199 CCWs in the 200 us window against 1,200 at cf9b2d0 (`dispatches in window 1199, in run 2326`, `rate 5.995 M CCWs/s (target 6.000)`). In an instrumented run of the disk uniform mix the channel also presented only 1,199 command frames in that window, so the engine kept up with what was offered. The pacing offers exactly 6.0 M a second, so a count over a fixed window of 200 us is 1,200 or 1,199 depending on where the stream falls in it, and six clocks of added latency are enough to move it. We did not count the offered frames at cf9b2d0. The full-load runs fail the 2 us bound as before, because the surplus over the back-end link or the device waits inside the engine.

## Cost of the boundary registers

`make synth-pack` packs the disk image of 7346c4f into 54,246 LUT4, 48,800 FF and 151 DP16KD, against 49,245 LUT4, 37,966 FF and 147 DP16KD for cf9b2d0 (the same target on a clean export). The register slices take most of the 10,834 FF and 5,001 LUT4, since each stage holds two words and a LUT chooses between them. The wide links (records of 256 bits, ops of 129, inbound IUs of 326) account for about two thirds of the flip-flops. The four DP16KD are the acknowledgement FIFOs.

## Full disk image routed

We placed and routed the disk image of 7346c4f, the last commit before the window change was merged, from the netlist of `make synth-pack` with the options of the routed baseline at cf9b2d0 (`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --no-promote-globals --pre-place flow/lock_shell.py --detailed-timing-report --placer static --router router2 --seed 1`, FICON_FLOORPLAN=0, shell placed freely) but with one thread. Placement took 701 s of SA refinement and routing 436 s. No `--timing-allow-fail` was given, so nextpnr ended with its timing error after writing the routed design.

| Clock | Target (MHz) | cf9b2d0 (MHz) | 7346c4f (MHz) |
|---|---|---|---|
| Engine | 75 | 42.78 | 56.90 |
| Register | 50 | 110.72 | 101.03 |
| SRAM | 125 | 135.54 | 126.09 |
| Front TX | 120 | 126.73 | 132.94 |
| Front RX | 120 | 127.73 | 130.38 |
| Back-end TX | 120 | 140.61 | 137.97 |
| Back-end RX | 120 | 131.84 | 127.50 |

`flow/top_paths.py --period 13.333` lists the worst endpoints. None of the first twelve has a cone that reaches into the shell or into another unit's logic, since each starts at the unit's own registers or at the link registers in front of it. The first two are inside slice 3, where the DEV table's block RAM was placed 87 columns from the issue logic that drives its address:

```
 1.    17.50   -4.17  u_engine.g_slice[3].u_slice.dev_table.memory.0.1_DOB16_TRELLIS_FF_Q.DI
     cone of 7 LUT levels at most, launched from u_engine.g_slice[3].u_slice 47
 2.    17.39   -4.05  u_engine.g_slice[3].u_slice.dev_table.memory.0.2.ADB12
 3.    16.81   -3.47  u_engine.u_classifier.bus_op_held_TRELLIS_FF_Q_111.DI
 7.    16.19   -2.85  u_engine.u_trace.trace_data_TRELLIS_FF_Q_4.DI
11.    15.83   -2.49  u_engine.u_scheduler.bd_rec_data_TRELLIS_FF_Q_18.DI
```

The rest of the first twelve are in the slices, the classifier (its op bus and slot table, fed by the side links and the park head registers), the trace merge, and the scheduler's record mux behind the four record links. The trace merge still finds its next source with a modulo count, like the status builder did. The shell lock was not taken and the identity check was not run, and the other seeds and the tape image were not routed.

## Not checked

- Out of context the ports are not timed, so these figures say nothing about the paths between the units. Those are timed only in the full image, routed once at 7346c4f as above.
- The park manager meets 100 MHz by 2.2 MHz on seed 2. Its worst path could be shortened further by taking the ending decision from registered room and head flags.
- Two seeds only.
- The rate runs are one seed each, and the paced runs fail as described above. The all-write, out-of-order, retry and link-loss mixes were not run at rate.

# Every engine unit at d96bb58

We ran `make engine-ooc ENGINE_OOC_SEEDS="1 2 3 4"` at d96bb58 and again at a1858eb, which holds the two fixes below. The target's own list is seeds 1 and 2, and the command line adds 3 and 4 with the same Yosys and nextpnr options. The trace merge (`eng_trace`) is not in the target's list, so it was synthesized and placed by hand with the same commands, with the parameters that `engine.sv` gives it (`read_slang -G SOURCES=7 -G DEPTH=8`) and `--detailed-timing-report`. None of these units depends on `VARIANT`, so one netlist serves both images.

## Results

LUT4 and FF are the Yosys counts.

| Unit | Commit | LUT4 | FF | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz | Seed 4 MHz | Worst path |
|---|---|---|---|---|---|---|---|---|
| park_retry_manager | d96bb58 | 1,688 | 1,721 | 94.67 | 93.10 | 94.75 | 89.20 | ending decision into the status FIFO's count, 10.55 to 11.21 ns |
| park_retry_manager | a1858eb | 1,704 | 1,725 | 107.35 | 105.31 | 101.96 | 110.17 | park RAM decoder into `head_op` (seeds 2 to 4), tag release into the tag FIFO's count (seed 1), 9.08 to 9.81 ns |
| dispatch_scheduler | d96bb58, a1858eb | 892 | 627 | 137.12 | 139.80 | 148.08 | 146.78 | `last_slice` into the record register, 6.75 to 7.29 ns |
| status_builder | d96bb58, a1858eb | 479 | 113 | 131.20 | 124.92 | 125.08 | 140.29 | round-robin mask into the output register's enable, 7.13 to 8.01 ns |
| eng_trace | d96bb58 | 567 | 614 | 93.75 | 88.00 | 93.18 | 83.29 | modulo pick into the trace queues' counts, 10.67 to 12.01 ns |
| eng_trace | a1858eb | 569 | 617 | 125.61 | 126.09 | 124.50 | 121.40 | pick into the output word, 7.93 to 8.24 ns |

The scheduler and the status builder did not change and gave the same figures at both commits. The park manager also uses 8 DP16KD and 9 DPR16X4, the scheduler 80 DPR16X4 and the trace merge 112.

At d96bb58 the check failed as it should:

```
build/engine/ooc/park_retry_manager_seed1.report.json     94.67      2366   1721       8  MISSES 100 MHz
build/engine/ooc/park_retry_manager_seed4.report.json     89.20      2366   1721       8  MISSES 100 MHz
make: *** [mk/engine.mk:150: engine-ooc] Error 1
```

At a1858eb every report meets 100 MHz:

```
build/engine/ooc/park_retry_manager_seed1.report.json    107.35      2372   1725       8  meets 100 MHz
build/engine/ooc/park_retry_manager_seed2.report.json    105.31      2372   1725       8  meets 100 MHz
build/engine/ooc/park_retry_manager_seed3.report.json    101.96      2372   1725       8  meets 100 MHz
build/engine/ooc/park_retry_manager_seed4.report.json    110.17      2372   1725       8  meets 100 MHz
```

## Park manager

We placed the park manager of acd4497 again on seed 1 with the same commands and got 95.73 MHz, on the path of all four misses at d96bb58. In the tape image of cf17214 on its committed seed the worst engine endpoint was the same FIFO count (`u_engine.u_park.u_status.stored`, 0.62 ns of slack at 75 MHz, runs/full-images-cf17214.md). The ending of a marked head tested `front_up`, `head_loaded`, `marked_any`, `pop`, `busy_pending` and `end_room` for each slice inside a priority loop. Yosys mapped that loop as a serial chain of ten mostly two-input LUTs, which then drove the status FIFO's write into its count adder:

```
Info:   clk-to-q  0.46  0.46 Source head_loaded_TRELLIS_FF_Q_2.Q
Info:      logic  0.21  7.72 Source ev_link_error_LUT4_Z.F
Info:      logic  0.21  8.38 Source u_status.write_LUT4_Z.F
Info:      setup  0.00 11.21 Source u_status.stored_TRELLIS_FF_Q_3.DI
Info: 3.81 ns logic, 7.41 ns routing
```

The fix (cf82130) keeps the decision's inputs in registers and writes the choice out flat:

* `end_candidate` is a flag per slice for `head_loaded && marked_any`, registered from the next values of both.
* `end_enable` is a single flag for room in the status FIFO and no busy status pending. It replaces `end_room`.
* The slice is the lowest of `end_candidate & ~pop`, written as four and-terms. The decision is now three LUTs deep.
* At a front loss, `marked_any` took the new count through its adder and a zero compare. It now compares the old count with the value that each step would bring to zero, so the compare runs beside the adder.

The worst paths at a1858eb are the ECC decoder of the park RAM, from its output register into `head_op` (0.19 to 0.92 ns of slack), and the tag release (`ack_released != 0` into the tag FIFO's pop and count, 0.69 ns on seed 1). Neither was changed. The decoder sits inside `eng_ram`, and the tag release line is the target of the planted fault `ack_not_held` in tb/engine/plants.txt, so a registered flag there needs that row moved with it.

## Trace merge

The trace merge found its next source by counting from the last source modulo seven, and the pick fed every queue's pop and from there its count adder and flags, nine to ten LUTs. It now keeps the sources after the last one served as a registered mask and takes the lowest waiting source of the mask, or of all sources when the mask has none, which is the same order. The output word is an and-or of the queues by the one-hot pick (a1858eb). With no source waiting, the output register still loads the first queue's word, as before. The trace merge's output word was also the fourth worst engine endpoint of the tape image of cf17214 on its committed seed (`u_engine.u_trace.trace_data`, 0.94 ns of slack).

## Checks of the changes

Both changes were meant to give the same outputs in every clock. We checked this with SymbiYosys (smtbmc, yices) on scratch copies of the two files, which keep the old expressions beside the new ones under `FORMAL`. The assertions state that each new flag equals the old expression it stands for and that the new decision, slice, pop and output word equal the old ones. Both proofs pass by k-induction at depth 4 with every input free. Each was seen to fail once on a planted fault: a trace mask reset to all ones failed the base case, and a park ending that ignored slice 1 failed induction. The scratch copies are not in the repository.

| Check | d96bb58 | cf82130 | a1858eb |
|---|---|---|---|
| `make engine-test` | 78 passed (commit message of d96bb58) | 78 passed | 78 passed |
| k-induction against the old form | | pass | pass |
| four-state run (`make tb-icarus` commands, scratch copy) | does not compile | | disk and tape PASS |

## Failed or unchecked

* `make tb-icarus` does not compile at d96bb58, in `status_builder.sv` line 82 (a part-select write on an element of an unpacked array by a loop index, from f1a43ac). We ran the four-state run of both images from the same commands in a scratch copy with the status builder of f1a43ac's parent, and both passed.
* `make tb-test` was not run on these commits. The changes are cycle-equivalent by the proofs above.
* A bounded side-by-side comparison of the whole old and new park manager, with the engine's pop contract assumed, was stopped after 8 clocks of depth because the four 1,024-word tag FIFOs made it slow.
* The ports are not timed out of context. The register slices (`eng_skid`) were not placed alone.
* The park manager's margin on seed 3 is 0.19 ns, on the RAM decoder path that this work did not touch.
