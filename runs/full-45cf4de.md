# Full run at 45cf4de, park head load registered

`make -k -j13 FREEZE_SHELL=1 RATE_JOBS=4 TB_JOBS=3 full` ran from a fresh `git clone` of 45cf4de into an empty build folder, with an empty HOME, from 20:36 UTC on a newly installed machine. 45cf4de is release 1.0 with the 16-bit back-end fall count of the park manager and the slices (f022255, fbf2f8a) and one more change in the park manager: the decoded park word and its uncorrectable flag are registered before they load a head, so the check-bit decoder no longer feeds `end_candidate` in the same clock. A `make test` of the same commit ran beside it for the first 20 minutes, and other slice and top-level simulations and Murphi runs took 3 to 6 cores throughout (load average 13 to 28).

## Park manager out of context

Before the change the park manager missed 100 MHz out of context on both seeds, on the cone from the park RAM's registered code word through the SECDED decoder's uncorrectable flag into `end_candidate` (11 LUT levels, known issue 1):

```
seed 1  98.76 MHz  u_park.read_code[39] -> read_done ... -> end_candidate_TRELLIS_FF_Q_2.DI  10.13 ns
seed 2  97.98 MHz
```

With the flag and word registered first, a fetched head loads one clock later, which only parked exchanges see. The first path now starts at the park counts (`count` to `marked`, 9.01 and 8.79 ns).

| Park and retry manager, out of context | Seed 1 | Seed 2 | LUT4 + LUT RAM | FF | DP16KD |
|---|---:|---:|---:|---:|---:|
| fbf2f8a (16-bit fall count) | 98.76 | 97.98 | | | 8 |
| 45cf4de (`make engine-ooc`) | 111.04 | 113.78 | 2,552 | 1,918 | 8 |

## Results by target

| Target | Result |
|---|---|
| `model` | 56 runs, every one with its expected result (the model set of 45cf4de) |
| `engine-formal-full`, `queue-formal-full` | every proof and cover passed, slice_queue at depth 32 included; each planted fault caught |
| `engine-plant` | 21 caught, 0 missed |
| `engine-ooc` | park and retry manager 111.04 and 113.78 MHz, scheduler 123.27 and 125.99, status builder 150.72 and 147.56 (seeds 1 and 2), against 100 MHz |
| `slice-ooc` | 120.32 and 114.44 MHz (disk), 113.43 and 114.88 (tape), against 100 MHz, the figures of fbf2f8a (slice unchanged) |
| `link-ooc` | front endpoint TX 157.60, RX 156.81 MHz; back-end endpoint TX 165.54, RX 160.00 MHz, as in release 1.0 (link RTL unchanged) |
| `classifier-ooc` | failed: 93.48 and 97.64 MHz (disk), 99.67 and 93.39 (tape), as in release 1.0 (classifier unchanged, known issue 5) |
| `tb-ecc` | 34 passed, 0 failed |
| `rate` | 6 passed, 4 failed: the four full-load rows exceed 2 us, as in release 1.0 (known issue 2) |
| `rate-rt` | 60 of 60 rows meet |
| `rate-mix` | 34 rows, every functional check passed with 0 mismatched counters; the parser's verdict is 19 meet and 15 miss, the same rows as in release 1.0, see below |
| `netlist-smoke` | smoke and retry pass on both images' netlists |
| `tb-coverage` | lines 3,368 of 3,386 (99.5%), every unit at 90% of lines or more, the park manager 170 of 170; toggles 60.9% |
| place and route | eight of eight runs routed and meet every clock with no hold violation |
| `identity` | 15,461 shell cells on the same BELs in all eight routed runs |
| bitstreams | both packed from their committed seeds, disk seed 4 and tape seed 1 |
| `flow-full` | passed |

## Place and route

| Run | Engine | Front TX | Front RX | Back-end TX | Back-end RX | SRAM | Register | Worst hop (ns) | Placer, router (s) |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---|
| disk 1 | 77.8 | 148.7 | 166.7 | 158.8 | 158.6 | 160.1 | 125.8 | 1.63 | 779, 2,233 |
| disk 2 | 80.5 | 153.1 | 159.2 | 153.9 | 163.1 | 163.4 | 131.1 | 1.53 | 826, 3,839 |
| disk 3 | 80.8 | 153.4 | 167.9 | 160.1 | 159.3 | 158.9 | 130.8 | 1.76 | 657, 2,871 |
| disk 4 (committed) | 83.7 | 149.3 | 170.0 | 160.3 | 155.3 | 161.3 | 124.4 | 1.86 | 736, 4,898 |
| tape 1 (committed) | 82.8 | 149.3 | 163.9 | 158.3 | 163.7 | 164.7 | 131.2 | 1.86 | 673, 3,152 |
| tape 2 | 81.6 | 148.7 | 170.9 | 160.5 | 157.3 | 161.6 | 130.2 | 1.63 | 672, 2,148 |
| tape 3 | 79.2 | 149.3 | 170.3 | 155.9 | 162.0 | 163.9 | 125.0 | 1.75 | 641, 2,445 |
| tape 4 | 83.2 | 153.4 | 166.9 | 158.5 | 159.2 | 161.7 | 129.7 | 1.51 | 845, 2,504 |

Figures are `check_timing`'s, in MHz, against 75 (engine), 120 (links), 125 (SRAM) and 50 (register). Every run passes `check_crossings` (365 crossing nets over 20 clock pairs within their bounds, 219 of 219 marked synchronizers, worst hop 1.86 ns against 3 ns) and `check_clock_routes` (8 DCCA outputs on the clock network). The placer times are the annealer's refinement; the router ran with the other seven runs and the simulations beside it.

The first engine endpoint of each run, from `flow/top_paths.py` (path and slack in ns at 13.333 ns; the tool adds no block RAM setup time, so disk seed 1's slack is larger than nextpnr's):

```
disk/seed1  1.    12.56    0.77  u_engine.u_classifier.u_slot_table.memory.0.6.CEB
disk/seed2  1.    12.43    0.91  u_engine.events_held_TRELLIS_FF_Q_17.DI
disk/seed3  1.    12.38    0.95  u_engine.u_classifier.cur_valid_TRELLIS_FF_Q_7.DI
disk/seed4  1.    11.95    1.38  u_engine.events_held_TRELLIS_FF_Q_18.DI
tape/seed1  1.    12.07    1.26  u_shell.counters.prescale_TRELLIS_FF_Q_4.DI
tape/seed2  1.    12.26    1.07  u_engine.u_trace.trace_data_TRELLIS_FF_Q_32.DI
tape/seed3  1.    12.63    0.70  u_engine.u_scheduler.g_cpl[0].u_cpl.stored_TRELLIS_FF_Q_3.DI
tape/seed4  1.    12.02    1.31  u_shell.counters.prescale_TRELLIS_FF_Q_3.DI
```

The park manager's `end_candidate` leads no run, and slice 3's free-slot queue, which made disk seed 1 miss by 0.09 ns at 0a7941f, leads none either. Disk seed 1 is the slowest run at 77.8 MHz, led by the classifier's slot table enable. Disk seed 4 took 4,898 s of router, within the four-hour limit that stopped it at three hours in the run of 0a7941f.

`disk/seed4` placement (committed disk seed), drawn by `flow/plot_placement.py`: runs/full-45cf4de.png.

Resources from `flow/unit_resources.py`: disk seed 4 has 62,552 LUT4, 5,432 LUT RAM, 53,718 FF and 164 DP16KD, tape seed 1 62,706, 5,400, 53,530 and 164, against 62,175, 5,432, 53,388 and 164 (disk seed 4) in release 1.0. The park and retry manager has 1,905 LUT4 and 1,934 FF in disk seed 4 (1,894 and 1,934 in tape seed 1), against 1,861 and 1,800 at 0a7941f, the growth of the 16-bit count and of the head-load stage.

## Rated mixes

`make rate-mix` (34 rows, seed 1, `tb/top/rate_table.py`). Every rated-load figure below equals that of release 1.0 and of 0a7941f to the last digit, and so do the full-load maxima of release 1.0 (run record "Known issues: history and bench notes", section "Latency above the rated load"). The park head's extra clock changes only when a parked exchange resumes, and no rated row showed it.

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

At full offered load every mix but all-write waits above 2 us, up to 162.7 us (disk) and 190.8 us (tape) in the uniform row (known issue 2); all-write carries 7.94 M CCWs/s within 0.92 us.

```
rate-mix: 19 meet, 15 missed or without figures
make: *** [mk/tb.mk:35: rate] Error 1
make: *** [mk/classifier.mk:21: classifier-ooc] Error 1
make: *** [mk/rate.mk:10: rate-mix] Error 1
```

These three failures are the known misses of known issues 2, 3, 4 and 5; every other target of `make full` passed.

## Not run

The Murphi models changed after 45cf4de (the tape chain replay's runs, the replay path model and the message model's back-end abort fix). `make model` with the models of ad70289 ran beside this run: 78 runs, every one with its expected result, the longest 205 s. The top-level and slice tests added after 45cf4de ran in `make test` and CI, not in this run's coverage.
