# Full run at 0a7941f, back-end fall count

`make -k -j13 FREEZE_SHELL=1 RATE_JOBS=4 TB_JOBS=3 full` ran from a fresh `git clone` of 0a7941f into an empty build folder, with an empty HOME, from 15:33 UTC. 0a7941f is release 1.0 with the loss op's fall count (4 bits) in the park manager and the slices, the back-end drop model, and a three-hour limit on each place-and-route run. The machine was loaded throughout (load average 18 to 26 until about 18:30, with a `make test` and the slice and park manager runs of later commits beside it).

fbf2f8a, after this run, widened the fall count to 16 bits. For that RTL `make test` passed (slice-test 66 passed, 0 known misses) and the slice and park manager were run out of context, see "Later RTL" below. The full images were not placed and routed with it to the end.

## Results by target

| Target | Result |
|---|---|
| `model` | every run gave its expected result: 55 runs, the back-end drop model and its four planted faults included |
| `engine-formal-full`, `queue-formal-full` | every proof and cover passed, slice_queue at depth 32 included; each planted fault caught |
| `engine-plant` | 21 caught, 0 missed |
| `engine-ooc` | park and retry manager 105.56 and 101.22 MHz, scheduler 123.27 and 125.99, status builder 150.72 and 147.56 (seeds 1 and 2), against 100 MHz |
| `slice-ooc` | 113.52 and 109.64 MHz (disk), 109.58 and 116.09 (tape), against 100 MHz |
| `link-ooc` | front endpoint TX 157.60, RX 156.81 MHz, the same figures as release 1.0 (link RTL unchanged) |
| `classifier-ooc` | failed: 93.48 and 97.64 MHz (disk), 99.67 and 93.39 (tape), as in release 1.0 (classifier unchanged, known issue 5) |
| `tb-ecc` | 34 passed, 0 failed |
| `rate` | 6 passed, 4 failed: the four full-load rows exceed 2 us, as in release 1.0 (known issue 2) |
| `rate-rt` | 60 of 60 rows meet |
| `rate-mix` | 34 rows, every functional check passed with 0 mismatched counters; the parser's verdict is 19 meet and 15 miss, the same rows as in release 1.0, see below |
| `netlist-smoke` | smoke and retry pass on both images' netlists |
| `tb-coverage` | lines 3,363 of 3,381 (99.5%), every unit at 90% of lines or more; toggles 60.9% |
| place and route | six of eight runs routed; five meet every clock, disk seed 1 misses the engine clock by 0.09 ns; disk seeds 3 and 4 were stopped by the three-hour limit |
| `identity` | failed: 15,461 shell cells on the same BELs in the six routed runs, disk seeds 3 and 4 not routed, so not checked |
| bitstreams | tape packed from its committed seed 1; disk not packed, because its committed seed 4 did not route |

## Place and route

| Run | Engine | Front TX | Front RX | Back-end TX | Back-end RX | SRAM | Register | Worst hop (ns) | Placer, router (s) |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---|
| disk 1 | 74.52 (miss) | 148.68 | 166.22 | 160.08 | 159.24 | 161.79 | 132.21 | 1.63 | 1,528, 4,467 |
| disk 2 | 81.81 | 148.68 | 163.53 | 160.49 | 158.70 | 157.48 | 132.26 | 1.75 | 1,221, 3,867 |
| disk 3 | stopped at 10,800 s with 5,748 arcs left | | | | | | | | |
| disk 4 (committed) | stopped at 10,800 s with 2,983 arcs left | | | | | | | | |
| tape 1 (committed) | 81.83 | 156.27 | 163.40 | 154.46 | 164.28 | 155.67 | 126.34 | 2.22 | 1,176, 3,984 |
| tape 2 | 82.56 | 150.63 | 166.20 | 158.86 | 162.87 | 160.46 | 123.06 | 1.76 | 1,104, 4,431 |
| tape 3 | 80.24 | 149.28 | 163.96 | 159.24 | 163.56 | 158.76 | 120.80 | 1.74 | 1,171, 4,013 |
| tape 4 | 83.28 | 149.28 | 163.75 | 154.23 | 156.15 | 160.93 | 125.77 | 1.85 | 1,199, 5,582 |

Every routed run passes `check_crossings` (365 crossing nets over 20 clock pairs within their bounds, 219 of 219 marked synchronizers, worst hop 2.22 ns against 3 ns) and `check_clock_routes`; `check_timing` reports no hold violation in the five that pass. Disk seed 1 misses by 0.09 ns on slice 3's free-slot queue (`flow/top_paths.py`), a cone of 14 LUT levels from `stored_any` through `w_free_push` and the queue's count carry chain into `stored`, logic that this change did not touch:

```
disk/seed1  1.    13.42   -0.09  u_engine.g_slice[3].u_slice.free_queue.stored_TRELLIS_FF_Q_10.DI
disk/seed2  1.    12.22    1.11  u_engine.g_slice[2].u_slice.w_dev_TRELLIS_FF_Q_68.DI
tape/seed1  1.    12.22    1.11  u_engine.u_trace.trace_data_TRELLIS_FF_Q_7.DI
tape/seed2  1.    12.11    1.22  u_engine.g_slice[0].u_slice.m_entry_read_TRELLIS_FF_Q.DI
tape/seed3  1.    12.46    0.87  u_engine.u_scheduler.g_cpl[1].u_cpl.stored_TRELLIS_FF_Q_3.DI
tape/seed4  1.    12.01    1.33  u_shell.counters.prescale_TRELLIS_FF_Q_5.DI
```

The park manager's `end_candidate`, which led disk seed 3 of release 1.0 with 0.03 ns, is not the first endpoint of any routed run here.

Disk seeds 3 and 4 were still in router1 when `timeout` stopped them at three hours (router 8,330 and 8,020 s), with 5,748 and 2,983 arcs left and steps of 6 to 500 s per 1,000 arcs. On this loaded machine the routed runs took 3,867 to 5,582 s of router, against 3,594 to 6,840 s in release 1.0, so the limit was too close. 2c0b5e0 raises it to four hours. Because the committed disk seed did not route, `flow-full` fails for the disk image at 0a7941f, and the disk bitstream was not packed. The limit did what it was added for: `identity` ran on the six routed runs instead of waiting on a stalled one.

`tape/seed1` placement (committed tape seed), drawn by `flow/plot_placement.py`: runs/full-0a7941f.png.

Resources of tape seed 1 from `flow/unit_resources.py`: 62,422 LUT4, 5,400 LUT RAM, 53,252 FF and 164 DP16KD, against 62,340, 5,400, 53,200 and 164 in release 1.0. The park and retry manager has 1,861 LUT4 and 1,800 FF (1,729 and 1,796 in release 1.0).

## Rated mixes

`make rate-mix` (34 rows, seed 1, `tb/top/rate_table.py`). Every rated and full-load figure equals release 1.0's to the last digit, which is expected: the fall count changes the slices only between a back-end fall and its loss op, and the link-loss rows lose one link at a time. At the rated load:

| Mix | Image | Rate (M/s) | p99 (ns) | Max (ns) | Over 2 us | Result |
|---|---|---:|---:|---:|---|---|
| uniform | disk, tape | 6.000, 6.000 | 855, 856 | 879, 876 | 0, 0 | meets |
| all-write | disk, tape | 6.000, 6.000 | 857, 857 | 883, 884 | 0, 0 | meets |
| hot device shared | disk, tape | 6.000, 6.000 | 858, 858 | 887, 892 | 0, 0 | meets |
| out-of-order | disk, tape | 6.001, 5.999 | 1,442, 1,437 | 1,975, 3,654 | 0 of 75,008, 4 of 74,993 | tape misses 2 us (known issue 3) |
| retry | disk, tape | 6.201, 6.212 | 882, 887 | 1,107, 1,186 | 0, 0 | meets |
| retry with back-end XOFF | disk, tape | 6.208, 6.210 | 1,617, 1,538 | 2,426, 2,070 | 93, 7 | meets, latency not judged under XOFF |
| link loss | disk, tape | 5.971, 5.971 with both links up | 857, 856 | 1,262, 1,408 | 0, 0 clear of link-down time | meets |
| hot spot | disk, tape | 6.000, 6.000 | 863, 863 | 890, 890 | 0, 0 | meets |
| hot spot, 3.40% retries | tape | 2.119 | 1,230 | 1,369 | 0 of 12,712 | misses 6 M (known issue 4); the channel offered 2.046 M, held back by its credits |

The full-load rows wait above 2 us as before (known issue 2), up to 162.7 us (disk) and 190.8 us (tape) in the uniform row; all-write stays within 0.92 us.

## Later RTL

fbf2f8a widened the fall count from 4 to 16 bits (the loss op's whole CCW index), after a review of the rule showed that a taken loss op held behind a front-up sweep could be overtaken by 16 further falls. With it:

| Unit | Seeds 1 and 2 at 0a7941f (MHz) | Seeds 1 and 2 at fbf2f8a (MHz) |
|---|---|---|
| slice, disk | 113.52, 109.64 | 120.32, 114.44 |
| slice, tape | 109.58, 116.09 | 113.43, 114.88 |
| park and retry manager | 105.56, 101.22 | 98.76, 97.98 (misses 100 MHz) |

The park manager grows from 2,507 to 2,560 LUTs out of context. Its critical path on both seeds at fbf2f8a is the cone of README known issue 1, from the park RAM's read word through its check-bit decode and `read_done` into `end_candidate` (2.75 ns of logic and 7.38 ns of routing on seed 1), not the new counter. Place and route of the committed seeds (disk 4, tape 1) with the 16-bit count was started from the netlists of `make test` and stopped while still placing and routing, so the full images with it have no timing figures. The full images' engine paths at 0a7941f lead elsewhere (see above), and the same cone decides the park manager's margin there.
