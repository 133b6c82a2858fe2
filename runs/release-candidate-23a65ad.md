# Release candidate: make full at 48fdcd5 and the rerun at 23a65ad

The release run was started as `make -k -j12 FREEZE_SHELL=1 RATE_JOBS=4 TB_JOBS=3 full` from a clean clone of 48fdcd5 into an empty build folder, with the shell lock of 317f07b. It was stopped after 60 minutes, because every locked place-and-route run had failed nextpnr's post-placement validity check and the long rate rows could no longer finish within their limit. The fault was in the lock script and is fixed at 23a65ad, which differs from 48fdcd5 in `flow/lock_shell.py`, `tb/top/run_suite.sh`, `mk/rate.mk`, `tb/engine/plants.txt` and documents only, so the RTL, the testbench and the models are those of 48fdcd5. The place-and-route runs and the rate runs were then run again at 23a65ad in the same build folder. This is therefore not the release run from a clean checkout that a release needs: it has to be repeated as one `make full` on the release commit.

## First attempt at 48fdcd5

| Target | Result |
|---|---|
| `engine-formal-full`, `queue-formal-full` | every proof and cover passed, slice_queue at depth 32 included; each planted fault caught |
| `model` | 49 runs, every one with its expected result: 23 message and pipeline configurations and 26 planted faults, the merged back-end loss and context-error rules included |
| `tb-ecc` | 34 passed, 0 failed: every context store in both images, the two `ready` rows included |
| `engine-ooc` | park and retry manager 105.69 and 100.23 MHz, scheduler 123.27 and 125.99, status builder 150.72 and 147.56 (seeds 1 and 2), all above 100 MHz |
| `link-ooc` | front endpoint TX 157.60, RX 156.81 MHz; back-end endpoint TX 165.54, RX 160.00 MHz, against 120 MHz |
| `slice-ooc` | failed: 102.35 and 96.88 MHz (disk), 92.42 and 92.91 (tape) against 100. The window search had doubled in length with 32 windows; the carry-chain search of the merged slice branch gives 111.86, 113.05, 115.10 and 111.99 (runs/slice-ooc.md) |
| `engine-plant` | failed: two plants (`dh_without_device`, `no_round_robin_fallback`) no longer applied to their rewritten lines. Both follow the new lines at 475028e, and `make engine-plant` there caught 21 of 21 |
| `rate` | 6 passed, 4 failed: the four full-load rows `rate_uniform` and `rate_hotspot` exceed 2 us (6.93 and 6.26 us uniform, 17.37 us hot spot), the latency above the rated load of README known issue 2; they failed at 71e7608 too |
| place and route | stopped, see below |
| `classifier-ooc`, `netlist-smoke`, `tb-coverage`, `rate-rt`, `rate-mix` | stopped before they finished |

Every locked run stopped with the same error once placement was done:

```
ERROR: post-placement validity check failed for Bel 'X10/Y41/SLICEA.K0' (cell 'u_shell.ft_iu_final_LUT4_B_Z_LUT4_Z_97')
lock_shell: u_engine.g_slice[3].u_slice.back_down_TRELLIS_FF_Q takes its D input on M, its LUT is locked ($PACKER_GND), so it is placed on X10/Y41/SLICEB.FF0
```

The slice's back-end-down flag is new at 48fdcd5 and starts at 1, so its register is fed by the packer's constant LUT, which is locked with the shell. The lock script moves such a flip-flop to the nearest slice that no locked cell uses, but it took a slice whose neighbour in the tile holds locked shell cells. The slices of a tile share clock and set/reset signals and their modes, so the engine flip-flop made the shell's slice invalid. `check_timing` fails a run on such an error, so the flow would have stopped at these runs. At 23a65ad the script takes the nearest tile with no locked cell, and the three moved flip-flops went to X11/Y36, X9/Y39 and X15/Y60, none of which holds a locked cell.

The rate rows ran under `nice` beside eight place-and-route runs with two threads each. The 34.1 ms and 25.1 ms rows had received about 11 minutes of CPU in their first 52 minutes and could not finish within their wall-clock limit. At 23a65ad the rate rows run without `nice`, and the limit allows 4 us of simulated time a second instead of 10.

## Round trip at 23a65ad

`make rate-rt` (60 rows, seed 1, full offered load, RTL of 48fdcd5) passed every functional and counter check: 60 meet, 0 mismatched counters. At the design point of a 10 us channel round trip both images carry the same figures as at 8fde82b, when the 32 windows of W = 4 came in.

| Mix, chains | Rate at T = 10 us, disk and tape (M CCWs/s) | Rate at T = 20 us | Rate at T = 50 us |
|---|---|---|---|
| hot spot, 1 to 8 | 7.275, 7.275 | 5.410, 5.410 | 2.053, 2.053 |
| hot spot, up to 256 | 7.430, 7.430 | 6.093, 6.093 | 2.403, 2.403 |
| uniform, 1 to 8 | 9.230, 9.230 | 9.230, 9.230 | 8.870, 8.858 |
| uniform, up to 256 | 9.230, 9.230 | 9.230, 9.230 | 9.230, 9.230 |

```
 1944.7 rate-rt: 60 meet, 0 missed or without figures
```

These rows offer more than the rated load, so their latency is that of known issue 2 (the short-chain hot spot waits 4.9 to 6.5 us at T = 10 us) and is not the 2 us target, which the rated mixes below carry.

## Place and route at 23a65ad

`make -k -j9 FREEZE_SHELL=1 flow-full` placed the eight runs (both images, seeds 1 to 4) with the lock of 317f07b and the options of the flow (`--placer static --router router1 --threads 2`), beside the rate runs and a CI run, at a load average of 16 to 36 on 15 cores. Every run locked 15,461 shell cells after the digest check, and every placement passed nextpnr's validity check this time:

```
lock_shell: shell netlist build/flow/shell.json matches constraints/shell_placement.txt (a380037b640a4021)
lock_shell: 15461 shell cells locked from constraints/shell_placement.txt, 1176 cells outside the engine left free
lock_shell: u_engine.g_slice[3].u_slice.back_down_TRELLIS_FF_Q takes its D input on M, its LUT is locked ($PACKER_GND), so it is placed on X9/Y39/SLICEA.FF0
```

| Run | SA placement (s) |
|---|---:|
| disk 1 | 1,343 |
| disk 2 | 1,268 |
| disk 3 | 1,357 |
| disk 4 | 1,390 |
| tape 1 | 846 |
| tape 2 | 1,194 |
| tape 3 | 1,220 |
| tape 4 | 908 |

## Rated mixes at 23a65ad

Rows of `make rate-mix` at the rated load, seed 1, RTL of 48fdcd5 (`tb/top/rate_table.py`). The hot-spot rows ran through `tb/top/run_suite.sh` with a list of their own after the suite's runner had been stopped, so they carry the same profiles under another group name. Every run passed its functional checks with 0 mismatched counters.

| Mix | Image | Rate (M/s) | p50 (ns) | p99 (ns) | Max (ns) | Over 2 us | Result |
|---|---|---:|---:|---:|---:|---|---|
| uniform | disk | 6.000 | 830 | 855 | 879 | 0 of 75,000 | meets |
| uniform | tape | 6.000 | 830 | 856 | 876 | 0 of 75,000 | meets |
| all-write | disk | 6.000 | 831 | 857 | 883 | 0 of 75,000 | meets |
| all-write | tape | 6.000 | 831 | 857 | 884 | 0 of 75,000 | meets |
| hot device shared | disk | 6.000 | 831 | 858 | 887 | 0 of 150,000 | meets |
| hot device shared | tape | 6.000 | 831 | 858 | 892 | 0 of 150,000 | meets |
| out-of-order | disk | 6.001 | 895 | 1,442 | 1,975 | 0 of 75,008 | meets |
| out-of-order | tape | 5.999 | 896 | 1,437 | 3,654 | 4 of 74,993 | misses 2 us |
| retry, 3.2 to 3.4% | disk | 6.201 | 831 | 882 | 1,107 | 0 of 77,512 | meets |
| retry, 3.2 to 3.4% | tape | 6.212 | 831 | 887 | 1,186 | 0 of 77,645 | meets |
| retry with back-end XOFF | disk | 6.208 | 840 | 1,617 | 2,426 | 93 of 77,601 | meets, latency not judged under XOFF |
| retry with back-end XOFF | tape | 6.210 | 840 | 1,538 | 2,070 | 7 of 77,628 | meets, latency not judged under XOFF |
| hot spot | disk | 6.000 | 833 | 863 | 890 | 0 of 36,000 | meets |
| hot spot | tape | 6.000 | 833 | 863 | 890 | 0 of 36,000 | meets |
| hot spot, 3.4% retries | tape | 2.119 | 844 | 1,230 | 1,369 | 0 of 12,712 | misses 6 M (known issue 4) |

The link-loss rows were not run at 23a65ad. On the tree of 6ddc2aa, with the lost data-header rule, they gave 0 CCWs over 2 us in both images (runs/lost-dh-hold-6ddc2aa.md). The full-load rows gave, where they finished: uniform 9.231 M CCWs/s with waits up to 162.7 us (disk) and 190.8 us (tape) over 34.1 ms, and the hot device shared 9.231 M with waits up to 26.4 and 26.5 us, the latency above the rated load of README known issue 2. The other full-load rows (all-write, out-of-order, retry, retry with XOFF, link loss and hot spot at 10.1 or 6.1 ms) were not run.

### Routed runs

When this record was written, router1 had finished disk seeds 3 and 4 and tape seeds 1 to 3 after 5,589 to 6,472 s, about 2.5 times its time at 71e7608 because of the load. Disk seeds 1 and 2 had about 24,000 arcs left to route, and tape seed 4 had stayed near 100,000 for over an hour. MHz after routing, from each run's log, against the targets of engine 75, link clocks 120, SRAM 125 and registers 50:

| Run | Engine | Front TX | Front RX | Back-end TX | Back-end RX | SRAM | Register | Hold violations | Worst hop (ns) |
|---|---:|---:|---:|---:|---:|---:|---:|---|---:|
| disk 3 | 74.99 | 153.52 | 162.79 | 160.00 | 154.82 | 160.57 | 128.40 | none | 1.79 |
| disk 4 (committed) | 82.91 | 153.37 | 167.39 | 158.81 | 162.73 | 164.77 | 129.77 | none | 2.01 |
| tape 1 (committed) | 79.60 | 153.37 | 164.26 | 154.80 | 158.63 | 164.74 | 123.90 | none | 1.94 |
| tape 2 | 80.35 | 156.52 | 163.03 | 152.95 | 160.64 | 158.88 | 128.22 | none | 1.85 |
| tape 3 | 82.52 | 148.68 | 164.64 | 153.70 | 155.74 | 158.76 | 133.48 | none | 1.80 |

The engine clock on the committed disk seed has 1.27 ns of slack, against 0.43 ns at 71e7608. Disk seed 3 misses it by 0.01 MHz, on the park manager's `end_candidate` (10 LUT levels, 183 of its launching cells in the park manager), which out of context reached 105.69 and 100.23 MHz at 48fdcd5:

```
check_timing: disk seed 3: ERROR clock eng_clk reaches 74.99 MHz against 75.00 MHz
disk 3   1.    13.34   -0.00  u_engine.u_park.end_candidate_TRELLIS_FF_Q_2.DI        10 LUT levels
```

The other clocks of disk seed 3 are met with no hold violation, and its crossings and clock routes pass. Crossings and clock routes pass in all five, and the shell is identical between the images:

```
check_crossings: disk seed 4: PASS, 365 crossing nets over 20 clock pairs within their bounds
check_crossings: disk seed 4: synchronizer hops: 219 from 219 of 219 marked first flops, worst 2.01 ns, bound 3.00 ns, and 164 capture registers left to setup timing
check_clock_routes: PASS, 8 DCCA outputs on the clock network, 0 of them also forwarded to a pin
check_shell_identity: PASS, 15461 shell cells on the same BELs in both images      (disk seed 4 against tape seeds 1, 2 and 3)
```

`flow/top_paths.py`, engine clock (13.333 ns):

```
disk 4   1.    12.06    1.27  u_shell.counters.prescale_TRELLIS_FF_Q_3.DI              9 LUT levels, u_shell.counters
         2.    11.95    1.38  u_engine.g_slice[3].u_slice.m_dev_pick_TRELLIS_FF_Q_4.LSR  10 LUT levels
         3.    11.94    1.39  u_engine.u_classifier.check_touched_TRELLIS_FF_Q_24.DI     10 LUT levels
tape 2   1.    12.44    0.89  u_engine.g_slice[2].u_slice.sweep_active_TRELLIS_FF_Q.CE   9 LUT levels
         2.    12.35    0.98  u_engine.u_scheduler.g_cpl[0].u_cpl.stored_TRELLIS_FF_Q_3.DI 8 LUT levels
         3.    12.28    1.05  u_engine.g_slice[2].u_slice.sweep_index_TRELLIS_FF_Q_3.LSR  10 LUT levels
```

The slice's `m_dev_pick` chain is the one that the registered DEV-write kind of 8e96a73 removes, after this candidate.

Resources from the routed netlists (`flow/unit_resources.py`), disk seed 4; the tape image (seed 2) totals 62,177 LUT4, 5,400 LUT RAM, 53,192 FF and 164 DP16KD:

| Unit | LUT4 | LUT RAM | FF | DP16KD |
|---|---:|---:|---:|---:|
| slice 0 | 7,386 | 540 | 6,761 | 28 |
| slice 1 | 7,343 | 540 | 6,761 | 28 |
| slice 2 | 7,363 | 540 | 6,761 | 28 |
| slice 3 | 7,373 | 540 | 6,761 | 28 |
| classifier | 12,916 | 1,700 | 6,572 | 30 |
| dispatch scheduler | 1,274 | 320 | 904 | 0 |
| status builder | 505 | 104 | 124 | 0 |
| park and retry manager | 1,824 | 68 | 1,796 | 8 |
| engine links, trace and top | 6,765 | 840 | 10,066 | 0 |
| front link endpoint | 2,519 | 184 | 2,077 | 6 |
| back-end link endpoint | 2,213 | 56 | 1,730 | 4 |
| SRAM controller | 443 | 0 | 773 | 0 |
| host port, clocks, resets, monitors | 2,274 | 0 | 2,294 | 4 |
| pins and other | 1,759 | 0 | 0 | 0 |
| total | 61,957 | 5,432 | 53,380 | 164 |

Against 71e7608 the classifier grew by 2,888 LUT4 and 1,439 FF with the 32 windows of W = 4, and the images by about 4,000 LUT4 and 6 DP16KD.

`runs/release-candidate-23a65ad.png` is the placement of disk seed 4, drawn by `flow/plot_placement.py`, with each engine unit in its own colour.

## Failed, stopped or not run

* This is not a release run: the first attempt stopped, and the rerun covered only place and route and rate, in the used build folder.
* Three of the eight routings had not finished when this was written, so `identity` (which compares every run with disk seed 1), `flow-full` and the bitstreams did not complete; the identity figure above compares tape seeds 1 to 3 with disk seed 4 only.
* Not run at 23a65ad or 48fdcd5: `classifier-ooc` (stopped), `netlist-smoke` (stopped while building), `tb-coverage` (stopped), the rate rows listed above.
* The RTL of the candidate lacks the lost data-header rule (6ddc2aa) and the slice's window search (8e96a73), which the head carries.
