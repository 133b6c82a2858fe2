# Release 1.0: make full from a clean clone of 9b6cfd5

`make -k -j12 FREEZE_SHELL=1 RATE_JOBS=3 TB_JOBS=3 full` ran from a fresh `git clone` of 9b6cfd5 into an empty build folder, with an empty HOME, starting at 09:10 UTC and ending after 218 min 45 s with make's exit code 2 (the failed targets are listed below). Nothing else heavy ran on the machine (15 cores, load average 12 to 18 while the eight place-and-route runs were up); from 12:25 UTC slice testbench builds and runs of up to 8 cores in all ran beside the last rate rows. 9b6cfd5 carries the RTL, testbenches, models and flow of the release. The commits after it add this record, documents and three slice tests, with no change to the RTL.

## Results by target

| Target | Result |
|---|---|
| `engine-formal-full`, `queue-formal-full` | 15 proofs and covers passed, slice_queue at depth 32 included; the planted faults of the register slices, eng_fifo and slice_queue each caught |
| `model` | every run gave its expected result: 50 runs, the message, link replay and slice pipeline configurations with their planted faults, the lost data-header rule and its fault included |
| `engine-plant` | 21 caught, 0 missed |
| `engine-ooc` | park and retry manager 105.69 and 100.23 MHz, scheduler 123.27 and 125.99, status builder 150.72 and 147.56 (seeds 1 and 2), against 100 MHz |
| `slice-ooc` | 107.46 and 113.64 MHz (disk), 111.27 and 117.01 (tape), against 100 MHz |
| `link-ooc` | front endpoint TX 157.60, RX 156.81 MHz; back-end endpoint TX 165.54, RX 160.00 MHz, against 120 MHz |
| `classifier-ooc` | failed: 93.48 and 97.64 MHz (disk seeds 1 and 2), 99.67 and 93.39 (tape), against 100 MHz (README known issue 5). After make, `make classifier-ooc CLASSIFIER_SEEDS="3 4"` in its own build folder of the same clone gave 106.07 and 94.92 MHz (disk seeds 3 and 4) and 94.81 and 101.72 (tape), so 6 of 8 runs miss |
| `tb-ecc` | 34 passed, 0 failed: every context store in both images |
| `rate` | 6 passed, 4 failed: the four full-load rows `rate_uniform` and `rate_hotspot` exceed 2 us (6.93 and 6.26 us uniform, 17.37 us hot spot), the latency above the rated load of README known issue 2 |
| `rate-rt` | 60 of 60 rows meet, 0 mismatched counters |
| `rate-mix` | see "Rated mixes" below |
| `netlist-smoke` | smoke passes on both images' synthesized netlists against the reference model |
| `tb-coverage` | lines 3,355 of 3,373 (99.5%), every unit at 90% of lines or more; toggles 60.9% |
| place and route | seven of eight runs routed and meet every clock with no hold violation; tape seed 3 stalled in the router and was stopped by hand, see below |
| `identity`, `flow-full` | not run by make, because tape seed 3's target failed when it was stopped; the identity check was run by hand on the seven routed runs, see below |
| bitstreams | both packed from the committed seeds (disk seed 4, tape seed 1) |

## Place and route

The eight runs (both images, seeds 1 to 4, `--placer static --router router1 --threads 2`) each locked the 15,461 shell cells of the lock committed at 317f07b after the digest check, and every placement passed nextpnr's validity check:

```
lock_shell: shell netlist build/flow/shell.json matches constraints/shell_placement.txt (a380037b640a4021)
lock_shell: 15461 shell cells locked from constraints/shell_placement.txt, 1176 cells outside the engine left free
```

MHz after routing, from each run's log, against the targets of engine 75, link clocks 120, SRAM 125 and registers 50; the worst hop is the longest first-to-second flip-flop hop of the 219 marked synchronizers, against 3 ns:

| Run | Engine | Front TX | Front RX | Back-end TX | Back-end RX | SRAM | Register | Hold violations | Worst hop (ns) | Placer, router (s) |
|---|---:|---:|---:|---:|---:|---:|---:|---|---:|---|
| disk 1 | 81.33 | 149.28 | 156.40 | 158.13 | 162.89 | 161.68 | 132.22 | none | 1.83 | 1,249, 6,840 |
| disk 2 | 80.50 | 157.06 | 158.73 | 158.58 | 164.15 | 159.90 | 124.83 | none | 1.63 | 1,041, 4,204 |
| disk 3 | 75.14 | 148.68 | 165.43 | 160.08 | 157.73 | 162.42 | 123.53 | none | 1.53 | 1,281, 4,249 |
| disk 4 (committed) | 80.05 | 153.70 | 167.36 | 160.49 | 157.01 | 162.42 | 124.36 | none | 2.00 | 1,316, 3,594 |
| tape 1 (committed) | 79.61 | 153.37 | 161.26 | 157.33 | 156.59 | 158.98 | 126.23 | none | 1.87 | 1,042, 4,642 |
| tape 2 | 79.22 | 156.27 | 164.66 | 153.87 | 158.65 | 164.77 | 122.52 | none | 1.61 | 1,029, 4,090 |
| tape 3 | not routed | | | | | | | | | 1,557, stopped |
| tape 4 | 83.01 | 153.37 | 162.89 | 149.23 | 162.89 | 160.46 | 129.89 | none | 1.72 | 1,030, 4,236 |

Every routed run passes `check_timing`, `check_crossings` (365 crossing nets over 20 clock pairs within their bounds, 219 of 219 marked synchronizers found) and `check_clock_routes` (8 DCCA outputs on the clock network, none forwarded to a pin), for example:

```
check_timing: disk seed 4: PASS, 7 clocks met, no hold violation reported (eng_clk 80.0/75.0, u_shell.back_link.rx_sclk 157.0/120.0, u_shell.back_link.tx_sclk 160.5/120.0, u_shell.front_link.rx_sclk 167.4/120.0, u_shell.front_link.tx_sclk 153.7/120.0, u_shell.reg_clk 124.4/50.0, u_shell.sram_core_clk 162.4/125.0)
check_crossings: disk seed 4: synchronizer hops: 219 from 219 of 219 marked first flops, worst 2.00 ns, bound 3.00 ns, and 164 capture registers left to setup timing
check_clock_routes: PASS, 8 DCCA outputs on the clock network, 0 of them also forwarded to a pin
```

Tape seed 3 placed in 1,557 s. Its unrouted arcs then stayed between 139,000 and 142,000 from 2,100 s to 6,659 s of router1 (76 minutes), with single steps of over 200 s per 1,000 arcs, while the other runs finished with 0 left. It was stopped by hand at 12:15 UTC, 2 h 34 min after it started. Tape seed 4 of the release candidate run stalled in the same way near 100,000 arcs. Because its make target then failed, make did not run `identity` or `flow-full`. `flow/check_shell_identity.py` was run by hand on the routed runs against disk seed 1, as `identity` does:

```
disk/seed2: check_shell_identity: PASS, 15461 shell cells on the same BELs in both images
disk/seed3: check_shell_identity: PASS, 15461 shell cells on the same BELs in both images
disk/seed4: check_shell_identity: PASS, 15461 shell cells on the same BELs in both images
tape/seed1: check_shell_identity: PASS, 15461 shell cells on the same BELs in both images
tape/seed2: check_shell_identity: PASS, 15461 shell cells on the same BELs in both images
tape/seed4: check_shell_identity: PASS, 15461 shell cells on the same BELs in both images
```

`identity-bad` ran in make and rejected a moved shell cell as expected. By the rule of `flow-full`, each image meets timing on its committed seed and on at least one other (disk on all four seeds, tape on three), with crossings and clock routes passing on every routed seed; the rule's script itself did not run.

### Top paths

`flow/top_paths.py`, first endpoint of each clock, least slack over the seven routed runs:

| Clock (period) | Slack (ns) | Run | Endpoint |
|---|---:|---|---|
| engine (13.333 ns) | 0.03 | disk 3 | `u_engine.u_park.end_candidate_TRELLIS_FF_Q_1.DI` |
| front TX (8.333 ns) | 1.61 | disk 3 | `u_shell.front_link.u_tx.b_even_TRELLIS_FF_Q_19.M` |
| front RX (8.333 ns) | 1.94 | disk 1 | `u_shell.front_link.u_rx_frame.crc_TRELLIS_FF_Q_20.M` |
| back-end TX (8.333 ns) | 1.63 | tape 4 | `u_shell.back_link.u_tx.crc_TRELLIS_FF_Q_20.DI` |
| back-end RX (8.333 ns) | 1.95 | tape 1 | `u_shell.back_link.u_rx_frame.is_iu_LUT4_C_Z_TRELLIS_FF_Q.CE` |
| SRAM (8 ns) | 1.71 | tape 1 | `u_shell.sram.second_half_..._TRELLIS_FF_Q_1.M` |
| register (20 ns) | 11.84 | tape 2 | a QSPI output-enable register |

The engine clock's first endpoint in each run:

```
disk 1   1.    12.30    1.04  u_engine.u_classifier.g_win_map[0].u_map.memory.0.0_DOB0_TRELLIS_FF_Q.CE
disk 2   1.    12.42    0.91  u_engine.u_classifier.check_touched_TRELLIS_FF_Q_11.DI
disk 3   1.    13.31    0.03  u_engine.u_park.end_candidate_TRELLIS_FF_Q_1.DI
disk 4   1.    12.49    0.84  u_engine.u_trace.g_source[4].u_queue.stored_TRELLIS_FF_Q_5.DI
tape 1   1.    12.56    0.77  u_engine.events_held_TRELLIS_FF_Q_15.DI
tape 2   1.    12.62    0.71  u_shell.counters.prescale_TRELLIS_FF_Q_5.DI
tape 4   1.    12.05    1.29  u_engine.u_scheduler.g_cpl[0].u_cpl.stored_TRELLIS_FF_Q_3.DI
```

Disk seed 3 meets the engine clock by 0.03 ns on the park manager's `end_candidate`, the path on which the same seed missed by 0.01 MHz in the release candidate run (README known issue 1). The engine's other leading paths are spread over the classifier, the trace unit, the engine's event register, the scheduler's completion store and the shell counters' prescaler.

### Resources

From the routed netlists (`flow/unit_resources.py`), disk seed 4 and tape seed 1:

| Unit | Disk LUT4 | Disk LUT RAM | Disk FF | Disk DP16KD | Tape LUT4 | Tape LUT RAM | Tape FF | Tape DP16KD |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| slice 0 | 7,397 | 540 | 6,763 | 28 | 7,444 | 532 | 6,716 | 28 |
| slice 1 | 7,423 | 540 | 6,763 | 28 | 7,446 | 532 | 6,716 | 28 |
| slice 2 | 7,424 | 540 | 6,763 | 28 | 7,458 | 532 | 6,716 | 28 |
| slice 3 | 7,394 | 540 | 6,763 | 28 | 7,446 | 532 | 6,716 | 28 |
| classifier | 12,941 | 1,700 | 6,572 | 30 | 12,919 | 1,700 | 6,572 | 30 |
| dispatch scheduler | 1,271 | 320 | 904 | 0 | 1,273 | 320 | 904 | 0 |
| status builder | 501 | 104 | 124 | 0 | 504 | 104 | 124 | 0 |
| park and retry manager | 1,880 | 68 | 1,796 | 8 | 1,729 | 68 | 1,796 | 8 |
| engine links, trace and top | 6,720 | 840 | 10,066 | 0 | 6,881 | 840 | 10,066 | 0 |
| front link endpoint | 2,519 | 184 | 2,077 | 6 | 2,519 | 184 | 2,077 | 6 |
| back-end link endpoint | 2,213 | 56 | 1,730 | 4 | 2,213 | 56 | 1,730 | 4 |
| SRAM controller | 443 | 0 | 773 | 0 | 443 | 0 | 773 | 0 |
| host port, clocks, resets, monitors | 2,274 | 0 | 2,294 | 4 | 2,274 | 0 | 2,294 | 4 |
| pins and other | 1,775 | 0 | 0 | 0 | 1,791 | 0 | 0 | 0 |
| total | 62,175 | 5,432 | 53,388 | 164 | 62,340 | 5,400 | 53,200 | 164 |

LUT4 counts include the feed-through LUTs that the packer adds. `runs/release-1.0-9b6cfd5.png` is the placement of disk seed 4, drawn by `flow/plot_placement.py`, with each engine unit in its own colour.

## Round trip

`make rate-rt`: 60 rows, seed 1, full offered load, every functional and counter check passed (0 mismatched counters). At the design point of a 10 us channel round trip both images carry:

| Mix, chains | Rate at T = 10 us, disk and tape (M CCWs/s) | T = 20 us | T = 50 us |
|---|---|---|---|
| hot spot, 1 to 8 | 7.275, 7.275 | 5.410, 5.410 | 2.053, 2.053 |
| hot spot, up to 256 | 7.430, 7.430 | 6.093, 6.093 | 2.403, 2.403 |
| uniform, 1 to 8 | 9.230, 9.230 | 9.230, 9.230 | 8.870, 8.858 |
| uniform, up to 256 | 9.230, 9.230 | 9.230, 9.230 | 9.230, 9.230 |

These rows offer more than the rated load, so their latency is that of README known issue 2 and is not the 2 us target, which the rated mixes carry.

## Rated mixes

`make rate-mix` (34 rows, seed 1, `tb/top/rate_table.py`): every run passed its functional checks against the reference model with 0 mismatched counters. The parser's verdict is 19 meet and 15 miss; the misses are the tape out-of-order row, the tape hot spot with retries, and the full-load rows, whose offered load is above the rated 6 M CCWs/s.

At the rated load:

| Mix | Image | Rate (M/s) | p50 (ns) | p99 (ns) | Max (ns) | Over 2 us | Result |
|---|---|---:|---:|---:|---:|---|---|
| uniform | disk | 6.000 | 830 | 855 | 879 | 0 of 75,000 | meets |
| uniform | tape | 6.000 | 830 | 856 | 876 | 0 of 75,000 | meets |
| all-write | disk | 6.000 | 831 | 857 | 883 | 0 of 75,000 | meets |
| all-write | tape | 6.000 | 831 | 857 | 884 | 0 of 75,000 | meets |
| hot device shared | disk | 6.000 | 831 | 858 | 887 | 0 of 150,000 | meets |
| hot device shared | tape | 6.000 | 831 | 858 | 892 | 0 of 150,000 | meets |
| out-of-order | disk | 6.001 | 895 | 1,442 | 1,975 | 0 of 75,008 | meets |
| out-of-order | tape | 5.999 | 896 | 1,437 | 3,654 | 4 of 74,993 | misses 2 us (known issue 3) |
| retry, 3.2 to 3.4% | disk | 6.201 | 831 | 882 | 1,107 | 0 of 77,512 | meets |
| retry, 3.2 to 3.4% | tape | 6.212 | 831 | 887 | 1,186 | 0 of 77,645 | meets |
| retry with back-end XOFF | disk | 6.208 | 840 | 1,617 | 2,426 | 93 of 77,601 | meets, latency not judged under XOFF |
| retry with back-end XOFF | tape | 6.210 | 840 | 1,538 | 2,070 | 7 of 77,628 | meets, latency not judged under XOFF |
| link loss | disk | 5.971 with both links up | 825 | 857 | 1,262 | 0 of 33,068 clear of link-down time | meets |
| link loss | tape | 5.971 with both links up | 825 | 856 | 1,408 | 0 of 33,059 clear of link-down time | meets |
| hot spot | disk | 6.000 | 833 | 863 | 890 | 0 of 36,000 | meets |
| hot spot | tape | 6.000 | 833 | 863 | 890 | 0 of 36,000 | meets |
| hot spot, 3.4% retries | tape | 2.119 | 844 | 1,230 | 1,369 | 0 of 12,712 | misses 6 M (known issue 4) |

The link-loss rows end every exchange open at a loss, and every first command that reaches its slice during a back-end outage, with `ST_LINK_ERROR`, so 2.66 M CCWs/s are dispatched over the whole run, and their rate and latency are judged on the commands clear of link-down time (README known issue 23). Every rated figure equals the release candidate's except link loss, which the candidate did not run; with the lost data-header rule of 6ddc2aa the tape link-loss row now has no command over 2 us (1 at 7.59 us at b439bd2).

At full offered load (above the rated load, README known issue 2); the uniform row runs 34.1 ms, hot device shared 25.1 ms, the hot spot rows 6.1 ms and the others 10.1 ms:

| Mix | Disk rate (M/s), max (us) | Tape rate (M/s), max (us) | Result |
|---|---|---|---|
| uniform, 34.1 ms | 9.231, 162.7 | 9.231, 190.8 | misses 2 us |
| hot device shared, 25.1 ms | 9.231, 26.4 | 9.231, 26.5 | misses 2 us |
| all-write | 7.940, 0.91 | 7.939, 0.92 | meets |
| out-of-order | 9.231, 151.5 | 9.231, 183.0 | misses 2 us |
| retry | 9.213, 160.9 | 9.211, 200.6 | misses 2 us |
| retry with back-end XOFF | 7.214, 219.5 | 7.250, 290.8 | meets, latency not judged under XOFF |
| link loss | 9.261 with both links up, 4.72 | 9.251 with both links up, 4.54 | misses 2 us |
| hot spot, 6.1 ms | 7.279, 7.90 | 7.279, 7.90 | misses 2 us |
| hot spot, 3.4% retries | | 2.203, 3.94 | misses 6 M and 2 us |

```
rate-mix: 19 meet, 15 missed or without figures
```

## Coverage

`make tb-coverage` (ci and rate groups of the top-level testbench and the unit testbenches, both images, seed 1), lines and toggles per unit:

| Unit | Lines | Toggles |
|---|---|---|
| link endpoint | 770 of 784, 98.2% | 75.3% |
| SRAM controller | 155 of 155, 100% | 55.5% |
| shell | 419 of 419, 100% | 47.8% |
| classifier | 636 of 636, 100% | 58.5% |
| slice | 829 of 832, 99.6% | 57.8% |
| scheduler | 91 of 91, 100% | 78.4% |
| status builder | 62 of 62, 100% | 65.6% |
| park and retry manager | 160 of 160, 100% | 35.8% |
| engine cells (ECC, FIFO, RAM, skid, trace) | 123 of 124, 99.2% | 70.2% |
| top | 110 of 110, 100% | 65.2% |
| total | 3,355 of 3,373, 99.5% | 60.9% |

```
coverage total: lines 3355 of 3373, 99.5%; toggles 390048 of 640346, 60.9%; every unit at 90% of lines
```

## Failed, stopped or not run

* Tape seed 3 did not route (stopped by hand after 2 h 34 min, 139,332 arcs left), so make's `identity` and `flow-full` did not run; the identity check was run by hand on the other seven runs.
* `classifier-ooc` failed: the classifier misses 100 MHz out of context on all four runs (known issue 5).
* `rate` failed on its four full-load rows (known issue 2).
* `engine-ooc` and `slice-ooc` place seeds 1 and 2 only, and `classifier-ooc` as well; its seeds 3 and 4 ran after make, as above.
* `make test` (the CI groups) is not part of `make full`; CI ran it on 9b6cfd5 when it landed (passed in 872 s).
