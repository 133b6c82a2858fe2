# Rated mixes after the latency round, the back-end loss rule and the context containment (RTL of b439bd2)

The out-of-order mix missed 2 us at the rated load (1,135 and 1,098 of 75,000 CCWs at 71e7608). This round made three changes aimed at it, after the oldest-first dispatch of 158214f:

- 32 credit windows of W = 4 instead of 16 of W = 8, so a late IU releases at most 4 CCWs of one device (runs/windows-8fde82b.md);
- the fixed path: one op-link stage instead of two and a lone record chosen as it arrives (719b370), the shell's receive FIFO, commit and transmit ring cut through (179e807, runs/shell-latency-paths.md), and in-order credited IUs 15 clocks through the classifier instead of 17 (ef412a7);
- with them, one CCW on an idle engine takes 808.2 ns from the front pins to the back-end pins and 40 engine clocks from `fr_iu` to `bd_rec` (`path_trace` in the ci run below), against 958.2 ns at f1ce57b.

The same tree also carries the back-end loss rule (runs/back-loss-rule.md) and the context-error containment (specification, "Context errors").

## Runs

The testbench binaries were built from b439bd2 (`make tb-build`). Later commits up to the one that adds this record change the RTL only by two rewrites for Icarus that do not change function (ee47890), testbench expectations and documents. Rows were run with `tb/top/run_suite.sh rate-mix` at seed 1, every rate-mix row of tb/top/tests.txt for disk and the rated rows for tape, on a machine loaded with other work. `make rate-rt` was not run on this tree (it ran at 8fde82b, 60 of 60).

| Mix, rated load | Disk rate (M/s) | Disk max (ns) | Disk over 2 us | Tape rate (M/s) | Tape max (ns) | Tape over 2 us |
|---|---:|---:|---:|---:|---:|---:|
| uniform | 6.000 | 878.6 | 0 | 6.000 | 881.4 | 0 |
| hot device shared | 6.000 | 893.4 | 0 | 6.000 | 891.2 | 0 |
| all-write | 6.000 | 885.4 | 0 | 6.000 | 876.4 | 0 |
| out-of-order | 5.999 | 2,379.3 | 5 | 6.000 | 5,696.5 | 8 |
| retry | 6.207 | 1,075.2 | 0 | 6.207 | 1,186.2 | 0 |
| retry with back-end XOFF (latency not judged) | 6.204 | 2,470.4 | 72 | 6.205 | 2,619.3 | 80 |
| link loss, clear of link-down time | 5.971 over link-up time | 1,521.0 | 0 | 2.657 overall | 7,585.6 | 1 |
| hot spot | 6.000 | 895.4 | 0 | 6.000 | 895.4 | 0 |
| tape hot spot with retries | | | | 2.119 | 1,368.7 | 0 |

Every run reported 0 mismatched counters. At 71e7608 the out-of-order rows had 1,135 and 1,098 CCWs over 2 us (max 3.42 and 3.80 us), and at 8fde82b, with the windows alone, 14 and 18 (max 2.21 and 2.46 us). The disk full-load rows were run too and miss 2 us as before (uniform 9.23 M CCWs/s with up to 163 us, hot spot 7.28 M with up to 8.2 us); the tape full-load rows were not run.

## What is left

The out-of-order mix still misses on 5 (disk) and 8 (tape) of 75,000 CCWs. On disk 4 of the 5 waited behind earlier CCWs of their own device. On tape 6 of the 8 waited behind a later IU of another exchange, which on tape is the device's strict order, and the worst waited 5.70 us. Two exchanges of one device released together still give 8 CCWs popped 10 clocks apart, and any 11 records with one start reach the back-end pins after 2 us, so no window size or path cut removes these cases (specification, "Latency"). This is the third attempt and the figure stands as the best one.

The tape link-loss row has one CCW over 2 us (7.59 us), a first command that arrived 11.6 us after a front return, as at the back-end loss rule's own run; its cause is not traced.

The ci group on the same binaries gave 100 passed, 5 failed and 2 known: three context-error rows that passed on their own branch (first-command DH bit, park, wait) and `path_trace`, whose ring probe missed the first record after the cut-through ring. All five are listed misses with what they saw.
