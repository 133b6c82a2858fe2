# Line and toggle coverage

`make tb-coverage` builds both images of the top-level testbench with Verilator `--coverage-line --coverage-toggle`, runs the `ci` and `rate` groups of tb/top/tests.txt on them with one coverage data file a run, and merges the files of both images into one set of points, since the two images are built from the same source lines. Since 27eb2ec it also builds every unit testbench again with coverage (`make tb-coverage-units`: the SECDED and slice testbenches, the engine unit testbenches, both link endpoints and the shell testbenches) and runs each as its own target runs it, with one data file a run, and those files join the merge. `TB_COV_UNITS=no` leaves them out, and `TB_COV_GROUPS` can add the `rate-rt` or `rate-mix` group. tb/top/coverage_summary.py then takes the highest count of each RTL line over all inputs, sums the lines per file and per unit, and fails if any unit is below 90% of its lines. Toggle coverage is reported without a bar.

A line counts as covered when any line or branch point that Verilator places on it was hit in either image. A toggle point is one bit of one signal in one instance, in one direction. Memory arrays are wider than Verilator's `--coverage-max-width` and carry no toggle points, and signals whose names begin with an underscore are left out, as Verilator does by default.

| Unit | Files |
|---|---|
| link endpoint | rtl/link/*.sv |
| SRAM controller | shell_sram.sv |
| shell | every other file in rtl/shell |
| classifier | iu_classifier.sv, classifier_free_list.sv |
| slice | engine_slice.sv, slice_fifo.sv, slice_queue.sv, slice_table.sv, secded72.sv |
| scheduler | dispatch_scheduler.sv |
| status builder | status_builder.sv |
| park and retry manager | park_retry_manager.sv |
| engine cells | eng_ecc.sv, eng_fifo.sv, eng_ram.sv, eng_skid.sv, eng_trace.sv |
| top | ficon_top.sv, engine.sv, ficon_pkg.sv |

A file in rtl/ that belongs to no unit fails the summary, and so do a missing or empty input, a line it cannot parse and a unit with no points. A run that leaves no coverage data file (a crash, a time-out or a missing binary) fails the target. Test verdicts stay with `make tb-test` and `make rate`, so a failing test still adds its coverage here. `make tb-coverage-bad` (CI) feeds the summary one complete input from tests/cases, which must pass, and four bad ones, which must each be rejected for their own reason: a unit below the bar (the scheduler at 60% of its lines), a line that does not parse, a file of no unit and a file that does not exist.

## Whole target at 71e7608

`make tb-coverage` ran as part of `make full` from a clean clone of 71e7608 (TB_JOBS=3, seed 1, groups ci and rate, and the unit testbenches). The ci group made 86 runs with 86 data files and the rate group 8 runs with 8 data files; the four rate runs at full offered load fail on latency, as they do without coverage, and still count here.

```
coverage total: lines 3081 of 3095, 99.5%; toggles 369130 of 618028, 59.7%; every unit at 90% of lines
uncovered rtl/link/link_crc.sv: 10-13, 16-21, 23
uncovered rtl/link/link_rx_train.sv: 410
uncovered rtl/link/link_tx.sv: 225-226
```

Every engine unit reaches 100% of its lines. The ECC hold lines of eng_fifo's direct variant, unreached at f23f824, are now reached (37 of 37). The lines left are those of the table below. The toggle figure is not comparable with the 77.3% of f23f824, because the toggle points of the unit testbenches now merge with those of the top level; it has no bar and its gaps were not studied.

## Unit testbenches at a4c15d7

After main took the classifier, slice and park-manager changes (cf17214, merged here as a4c15d7), we ran `make -j1 TB_BUILD_JOBS=1 tb-coverage-units`, the unit half of the target, on 1 core: 18 minutes, 42 runs and 42 data files, every run with exit code 0. The info files and the summary were then made from those files alone with the target's own commands (`verilator_coverage --write`, `--filter-type line|branch|toggle --write-info`, `coverage_summary.py --bar 90 --uncovered`). The top-level groups were not run on the merged RTL, so there is no merged figure for a4c15d7, and the result of f23f824 below is still the last one for the whole target.

| Unit | Lines hit | Line coverage | Toggle points hit | Toggle coverage |
|---|---|---|---|---|
| link endpoint | 752 of 768 | 97.9% | 28,090 of 39,884 | 70.4% |
| SRAM controller | 140 of 140 | 100.0% | 3,931 of 7,554 | 52.0% |
| shell | 412 of 414 | 99.5% | 7,608 of 26,302 | 28.9% |
| classifier | 538 of 538 | 100.0% | 14,134 of 36,444 | 38.8% |
| slice | 691 of 691 | 100.0% | 76,417 of 179,970 | 42.5% |
| scheduler | 32 of 32 | 100.0% | 978 of 1,916 | 51.0% |
| status builder | 45 of 45 | 100.0% | 1,214 of 2,180 | 55.7% |
| park and retry manager | 132 of 132 | 100.0% | 957 of 4,228 | 22.6% |
| engine cells | 89 of 89 | 100.0% | 27,741 of 50,432 | 55.0% |
| top | 104 of 104 | 100.0% | 6,410 of 12,896 | 49.7% |
| total | 2,935 of 2,953 | 99.4% | 167,480 of 361,806 | 46.3% |

```
coverage total: lines 2935 of 2953, 99.4%; toggles 167480 of 361806, 46.3%; every unit at 90% of lines
```

The unit testbenches alone reach every unit at 97.9% of its lines or more. The "top" unit has only engine.sv here, since no unit testbench holds ficon_top.sv or the package. Toggle points count per instance, so the unit testbenches' own hierarchies add points of their own, and their toggle figures cannot be compared with those of the top-level run. The lines they do not reach are the CRC constant functions and the training default arm known from f23f824, two more lines of link_rx_train.sv (365 and 395), the transmitter's return from the TS2 tail, and two lines of shell_skid.sv (32 and 33). The eng_fifo flag hold of f23f824 has gone from the RTL.

## Result

Commit f23f824 (main at bbabc20 merged), `make tb-coverage TB_JOBS=3`, seed 1, about 32 minutes with both builds. The ci group made 74 runs with 74 data files, and all 74 passed. The rate group made 8 runs with 8 data files, and 4 of them failed on latency at full offered load (the saturation issue already known, 7.4 to 12.4 us against 2 us).

| Unit | Lines hit | Line coverage | Toggle points hit | Toggle coverage |
|---|---|---|---|---|
| link endpoint | 754 of 768 | 98.2% | 14,126 of 16,316 | 86.6% |
| SRAM controller | 140 of 140 | 100.0% | 1,628 of 2,518 | 64.7% |
| shell | 414 of 414 | 100.0% | 11,332 of 14,632 | 77.4% |
| classifier | 451 of 451 | 100.0% | 17,109 of 19,788 | 86.5% |
| slice | 659 of 659 | 100.0% | 100,248 of 133,994 | 74.8% |
| scheduler | 32 of 32 | 100.0% | 806 of 958 | 84.1% |
| status builder | 45 of 45 | 100.0% | 790 of 1,090 | 72.5% |
| park and retry manager | 125 of 125 | 100.0% | 1,011 of 1,876 | 53.9% |
| engine cells | 94 of 96 | 97.9% | 24,459 of 30,100 | 81.3% |
| top | 104 of 104 | 100.0% | 11,840 of 15,776 | 75.1% |
| total | 2,818 of 2,834 | 99.4% | 183,349 of 237,048 | 77.3% |

```
coverage total: lines 2818 of 2834, 99.4%; toggles 183349 of 237048, 77.3%; every unit at 90% of lines
```

We then ran the rate-rt group (60 runs of 500 us at full offered load, both images) into the same folder by hand, at the same commit, and merged its data with that of the run above. It took 17.5 minutes on 3 cores, and all 60 runs left a data file. The result is what `make tb-coverage TB_COV_GROUPS="ci rate rate-rt"` would give, although that command was not run as one.

```
COVERAGE=1 tb/top/run_suite.sh rate-rt build/tb/cov 3
verilator_coverage --write build/tb/cov/merged-rt.dat build/tb/cov/logs-{ci,rate,rate-rt}/*.dat
```

The info files and the summary were then made from merged-rt.dat with the target's own commands. It reaches no further line. Toggle coverage rises from 77.3% to 79.2% (187,640 of 237,048), most in the slice (77.1%) and the classifier (89.4%).

## Gaps found and the tests that closed them

The first run was made at 207104b, on the RTL of 4a6ea7c with only the coverage target changed. Every unit was already above 90%, and 35 lines were never reached. We wrote five short tests from the specification and the interface document for the blocks that a test at the pins can reach:

| Test | Images | Blocks reached | Checks |
|---|---|---|---|
| registers | both | TRACE_DROPPED and TRACE_CORRECTED reads, trace fetch with a corrected and an uncorrectable word | writes to ID and an unused address do not land, CONTROL and LINK_LOSS_LIMIT field widths, TRACE_ADDRESS 20 bits, one bit flipped in trace word 0 and two in word 1 in the SRAM model give the same word back, TRACE_CORRECTED and TRACE_FAILED up by one, IRQ_STATUS bit 2 with irq_n low until the write-one-to-clear |
| link_retrain | both | LINK_LOSS_LIMIT write, training seen in DATA, the transmitter falling back from DATA | LINK_LOSS_LIMIT at 400, each far end stops its clock for 3 us in mid-traffic and trains again, each loss counter rises by exactly one, exchanges end with ST_LINK_ERROR |
| train_faults | disk | every failure path of receiver training | our frame lane held low toward the agent so that it sends TS1 only, its frame lane held low while we are aligned, a dead data lane, a data lane 6 UI from the frame lane, each held until the front receiver's training state shows its reaction, then the link must come up |
| retry_twice | both | ST_PROTOCOL ending in the slice | one-CCW chains with 30% CS_RETRY and the first three retried commands sent twice, 3 ST_PROTOCOL statuses, the model agrees |
| park_ecc | both | single-bit correction in the engine's SECDED decoder | slice 0 full, 8 exchanges parked, one bit flipped in each of the 7 park RAM entries behind the head, event 17 counts exactly 7 |

train_faults reads the training state of the front receiver (`front_link.u_rx_train.state`) and park_ecc writes into the park RAM (`u_park.u_park.memory`) by hierarchical name, so both follow those names. Each new test took 14 to 44 s in the coverage build. All passed at their first run, so none of them found a defect. On the plain build at the same tree, `make tb-test TB_JOBS=3` gave 74 passed, 0 failed, 0 known.

| Commit | RTL | Lines | Line coverage | Toggle coverage | Lowest unit |
|---|---|---|---|---|---|
| 207104b | 4a6ea7c, new tests absent | 2,539 of 2,574 | 98.6% | 75.0% | engine cells 95.1% |
| 6f8c849 | main at 1209b56 merged, four new tests | 2,594 of 2,612 | 99.3% | 76.5% | engine cells 95.1% |
| f23f824 | main at bbabc20 merged, five new tests | 2,818 of 2,834 | 99.4% | 77.3% | link endpoint 98.2% |

The line counts change between rows because the RTL changed with each merge of main. At 6f8c849 the tape binary had been built from the tree before train_skew became train_faults. Only the disk image runs that test, so the tape runs are the same, but that binary was not rebuilt at the commit.

## Lines not reached

| File | Lines at f23f824 | Block | Why it is not reached |
|---|---|---|---|
| link_crc.sv | 10-13, 16-21, 23 | functions `serial` and `row` | They build the constant XOR rows at elaboration and never run in simulation. |
| eng_fifo.sv | 67-68 | ECC flag hold in the direct (unpipelined) variant | Every unpipelined instance has ECC off, so its flags are tied low. This is a parameter-only path of the shared cell. |
| link_rx_train.sv | 410 | `default` arm of the training state case | The state register only ever holds one of the 13 defined states. |
| link_tx.sv | 225-226 | return from the TS2 tail to training when the receiver loses alignment | The tail lasts 8 sequences (32 beats), and the receiver needs 16 broken sequences (64 beats) to drop alignment. Otherwise it drops only if the far end enters DATA and sends training again within those 270 ns, and a reset on our side takes the transmitter down with the receiver. No test reaches it. |

## Not run or not measured

- The rate-mix group has never been run with coverage. It simulates up to 34 ms a test and one pass takes about 5.3 core-hours (116 minutes on 3 cores at acd4497, runs/rate-mixes.md), so it stays outside the default `TB_COV_GROUPS`, and rate-rt was merged by hand at f23f824 as described below. `TB_COV_GROUPS` can add either group.
- Only seed 1 was run. Toggle coverage has no bar, and its gaps were not studied.
- At a4c15d7 only the unit testbenches were run with coverage. The ci and rate groups were not run on the merged RTL for want of time, so the whole target has not been run there and no merged figure exists for it.
- The ECC correction line in eng_ecc.sv is reached only through the park RAM. The same decoder in the classifier's slot table, reorder buffer, first-command DH table and free lists, and in the park manager's acknowledgement FIFOs, sees no planted error. Double-bit errors in the engine's RAMs are not planted at all.
- The new tests were each seen to pass only. A planted fault that each of them must catch was not run.
