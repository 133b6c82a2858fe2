# Release 1.1: make full from a clean clone of 2494f9c

`make -k -j12 FREEZE_SHELL=1 RATE_JOBS=3 TB_JOBS=3 full` ran from a fresh `git clone` of 2494f9c into an empty build folder on a newly installed machine, with an empty HOME and TMPDIR=/tmp, starting at 09:27 UTC and ending at 13:28 UTC (4 h 01 min) with make's exit code 2. From 10:45 UTC up to four branches of later work built and simulated beside it at the lowest priority (load average 10 to 18 on 15 cores). 2494f9c carries the RTL, testbenches, models and flow of the release: shell revision 1 with the lock of 92d3cfe, the front-loss count rule, the park manager's status hold and the context-error containments. The commits after it add this record, documents and a testbench fix for the netlist smoke test, below, with no change to the RTL.

## Results by target

| Target | Result |
|---|---|
| `engine-formal-full`, `queue-formal-full` | every proof and cover passed, each planted fault caught |
| `model` | failed: 2 runs, `disk-loss-count-twice-short` and `disk-loss-count-twice-admission`, were stopped by the checker's 300 s limit while the eight place-and-route runs and the testbenches shared the machine; every other run gave its expected result, each planted fault caught, `reset-loses-park-status` its expected error. The two runs were not repeated on an idle machine |
| `engine-plant` | 21 caught, 0 missed |
| `engine-ooc` | park and retry manager 108.39 and 115.33 MHz, scheduler 123.27 and 125.99, status builder 141.40 and 143.62 (seeds 1 and 2), against 100 MHz |
| `slice-ooc` | 108.90 and 103.91 MHz (disk), 107.15 and 103.32 (tape), against 100 MHz |
| `link-ooc` | front endpoint TX 157.60, RX 156.81 MHz; back-end endpoint TX 165.54, RX 160.00 MHz, against 120 MHz |
| `classifier-ooc` | failed: 93.32 and 97.48 MHz (disk seeds 1 and 2), 99.47 and 90.19 (tape), against 100 MHz (README known issue 5) |
| `tb-ecc` | 34 passed, 0 failed |
| `rate` | 6 passed, 4 failed: the four full-load rows exceed 2 us (6.26 us tape uniform, 17.37 us hot spot), the latency above the rated load of README known issue 2 |
| `rate-rt` | 60 of 60 rows meet |
| `rate-mix` | 19 meet, 15 miss, see "Rated mixes" |
| `netlist-smoke` | failed to build: the top-level testbench connected the SRAM model's turnaround check to `u_dut.u_shell.dq_oe`, a net that the synthesized netlist does not have. The testbench now leaves that check to the RTL runs in a netlist build; see "Netlist smoke test" |
| `tb-coverage` | lines 3,531 of 3,549 (99.5%), every unit at 90% of lines or more; toggles 61.0% |
| place and route | all eight runs routed and meet every clock with no hold violation |
| `identity` | every routed run's 15,513 shell cells on the same BELs as disk seed 1 |
| bitstreams | both packed from the committed seeds (disk seed 4, tape seed 1) |

## Place and route

The eight runs (both images, seeds 1 to 4, `--placer static --router router1 --threads 2`) each locked the 15,513 shell cells of the lock of 92d3cfe after the digest check. MHz after routing, from `check_timing`, against engine 75, link clocks 120, SRAM 125 and registers 50:

| Run | Engine | Front TX | Front RX | Back-end TX | Back-end RX | SRAM | Register | Hold violations | SRAM t_oe (ns) | Router1 (s) |
|---|---:|---:|---:|---:|---:|---:|---:|---|---|---:|
| disk 1 | 79.8 | 162.4 | 146.7 | 162.5 | 143.8 | 156.1 | 125.3 | none | 3.95 to 9.34 | 7,739 |
| disk 2 | 77.5 | 162.4 | 147.2 | 164.9 | 145.5 | 161.7 | 128.6 | none | 3.89 to 9.87 | 6,550 |
| disk 3 | 78.5 | 161.5 | 146.6 | 164.4 | 143.6 | 158.1 | 122.9 | none | 3.95 to 10.24 | 5,004 |
| disk 4 (committed) | 79.1 | 162.4 | 146.6 | 163.3 | 145.5 | 161.7 | 128.2 | none | 3.94 to 9.53 | 9,320 |
| tape 1 (committed) | 80.3 | 162.4 | 147.2 | 164.9 | 145.4 | 161.8 | 128.8 | none | 3.98 to 9.67 | 6,991 |
| tape 2 | 80.6 | 162.1 | 147.6 | 164.9 | 145.4 | 158.8 | 130.6 | none | 4.19 to 10.55 | 6,904 |
| tape 3 | 78.2 | 162.4 | 146.6 | 164.9 | 143.9 | 162.3 | 134.8 | none | 4.03 to 9.73 | 5,987 |
| tape 4 | 80.5 | 162.4 | 147.6 | 164.9 | 143.8 | 158.0 | 129.8 | none | 3.94 to 9.15 | 6,632 |

Every run passes `check_crossings` (365 crossing nets over 20 clock pairs within their bounds, worst synchronizer hop 1.34 ns against 3 ns), `check_clock_routes` (8 DCCA outputs on the clock network, none forwarded to a pin) and `check_sram_oe` (every margin of the SRAM's first write at least 0.5 ns), for example:

```
check_timing: tape seed 1: PASS, 7 clocks met, no hold violation reported (eng_clk 80.3/75.0, u_shell.back_link.rx_sclk 145.4/120.0, u_shell.back_link.tx_sclk 164.9/120.0, u_shell.front_link.rx_sclk 147.2/120.0, u_shell.front_link.tx_sclk 162.4/120.0, u_shell.reg_clk 128.8/50.0, u_shell.sram_core_clk 161.8/125.0)
check_sram_oe: tape seed 1: PASS, every margin at least 0.5 ns (t_oe 3.98 to 9.67 ns)
tape seed 3: check_shell_identity: PASS, 15513 shell cells on the same BELs in both images
```

### Top paths

`flow/top_paths.py`, first engine-clock endpoint of each run (arrival and slack in ns, period 13.333 ns):

```
disk 1   12.54  0.80  u_engine.g_slice[3].u_slice.w_dev_TRELLIS_FF_Q_53.DI
disk 2   12.90  0.44  u_engine.u_scheduler.g_cpl[2].u_cpl.stored_TRELLIS_FF_Q_3.DI
disk 3   12.73  0.60  u_engine.u_status.pop_TRELLIS_FF_Q.LSR
disk 4   12.65  0.69  u_engine.u_scheduler.g_cpl[2].u_cpl.stored_TRELLIS_FF_Q_3.DI
tape 1   12.46  0.88  u_shell.counters.prescale_TRELLIS_FF_Q_1.DI
tape 2   12.40  0.93  u_engine.u_scheduler.g_cpl[3].u_cpl.stored_TRELLIS_FF_Q_3.DI
tape 3   12.79  0.55  u_engine.u_classifier.dh_here_TRELLIS_FF_Q.DI
tape 4   12.42  0.91  u_shell.counters.prescale_TRELLIS_FF_Q_3.DI
```

The least engine slack is 0.44 ns (disk seed 2) on the scheduler's completion store. The other clocks keep at least 20% over their targets in every run (table above). Their first endpoints were not listed for this record.

### Resources

From the routed netlists (`flow/unit_resources.py`), disk seed 4 and tape seed 1:

| Unit | Disk LUT4 | Disk LUT RAM | Disk FF | Disk DP16KD | Tape LUT4 | Tape LUT RAM | Tape FF | Tape DP16KD |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| slice 0 | 8,042 | 540 | 6,992 | 29 | 8,122 | 532 | 6,945 | 29 |
| slice 1 | 8,001 | 540 | 6,992 | 29 | 8,077 | 532 | 6,945 | 29 |
| slice 2 | 8,049 | 540 | 6,992 | 29 | 8,109 | 532 | 6,945 | 29 |
| slice 3 | 8,024 | 540 | 6,992 | 29 | 8,071 | 532 | 6,945 | 29 |
| classifier | 13,767 | 1,796 | 6,855 | 30 | 13,905 | 1,796 | 6,855 | 30 |
| dispatch scheduler | 1,259 | 320 | 904 | 0 | 1,257 | 320 | 904 | 0 |
| status builder | 503 | 104 | 125 | 0 | 504 | 104 | 125 | 0 |
| park and retry manager | 2,135 | 68 | 2,296 | 12 | 2,138 | 68 | 2,296 | 12 |
| engine links, trace and top | 7,256 | 840 | 10,274 | 0 | 7,127 | 840 | 10,274 | 0 |
| front link endpoint | 2,530 | 184 | 2,074 | 6 | 2,530 | 184 | 2,074 | 6 |
| back-end link endpoint | 1,990 | 56 | 1,719 | 4 | 1,990 | 56 | 1,719 | 4 |
| SRAM controller | 451 | 0 | 777 | 0 | 451 | 0 | 777 | 0 |
| host port, clocks, resets, monitors | 2,522 | 0 | 2,308 | 4 | 2,522 | 0 | 2,308 | 4 |
| pins and other | 1,971 | 0 | 0 | 0 | 1,991 | 0 | 0 | 0 |
| total | 66,500 | 5,528 | 55,300 | 172 | 66,794 | 5,496 | 55,112 | 172 |

LUT4 counts include the packer's feed-through LUTs. `runs/release-1.1-2494f9c.png` is the placement of disk seed 4, drawn by `flow/plot_placement.py`.

## Rated mixes

`make rate-mix` (34 rows, seed 1): every run passed its functional checks against the reference model with 0 mismatched counters. At the rated load:

| Mix | Image | Rate (M/s) | p50 (ns) | p99 (ns) | Max (ns) | Over 2 us | Result |
|---|---|---:|---:|---:|---:|---|---|
| uniform | disk, tape | 6.000, 6.000 | 830, 830 | 855, 856 | 879, 876 | 0 of 75,000 each | meets |
| all-write | disk, tape | 6.000, 6.000 | 831, 831 | 857, 857 | 883, 884 | 0 of 75,000 each | meets |
| hot device shared | disk, tape | 6.000, 6.000 | 831, 831 | 858, 858 | 887, 892 | 0 of 150,000 each | meets |
| out-of-order | disk | 6.001 | 895 | 1,442 | 1,975 | 0 of 75,008 | meets |
| out-of-order | tape | 5.999 | 896 | 1,437 | 3,654 | 4 of 74,993 | misses 2 us (known issue 3) |
| retry | disk, tape | 6.201, 6.212 | 831, 831 | 882, 887 | 1,107, 1,186 | 0 | meets |
| retry with back-end XOFF | disk, tape | 6.208, 6.210 | 840, 840 | 1,617, 1,538 | 2,426, 2,070 | 93, 7 | meets, latency not judged under XOFF |
| link loss | disk | 5.972 with both links up | 825 | 856 | 1,124 | 0 of 33,066 clear of link-down time | meets |
| link loss | tape | 5.967 with both links up | 825 | 856 | 1,491 | 0 of 33,048 clear of link-down time | meets |
| hot spot | disk, tape | 6.000, 6.000 | 833, 833 | 863, 863 | 890, 890 | 0 of 36,000 each | meets |
| hot spot, 3.40% retries | tape | 2.119 | 844 | 1,230 | 1,369 | 0 of 12,712 | misses 6 M (known issue 4) |

The full-load rows (above the rated load) miss 2 us as in release 1.0 (uniform 162.7 and 190.8 us, out-of-order 151.5 and 183.0 us, link loss 5.43 and 4.56 us, hot spot 7.90 us); `rate-rt` meets all 60 rows.

## Coverage

`make tb-coverage`, lines and toggles per unit:

| Unit | Lines | Toggles |
|---|---|---|
| link endpoint | 770 of 784, 98.2% | 75.3% |
| SRAM controller | 159 of 159, 100% | 55.5% |
| shell | 420 of 420, 100% | 48.2% |
| classifier | 692 of 692, 100% | 59.0% |
| slice | 931 of 934, 99.7% | 58.0% |
| scheduler | 91 of 91, 100% | 78.4% |
| status builder | 62 of 62, 100% | 65.7% |
| park and retry manager | 170 of 170, 100% | 37.0% |
| engine cells (ECC, FIFO, RAM, skid, trace) | 123 of 124, 99.2% | 69.9% |
| top | 113 of 113, 100% | 65.6% |
| total | 3,531 of 3,549, 99.5% | 61.0% |

## Netlist smoke test

The SRAM model's turnaround check of shell revision 1 follows the controller's `dq_oe`, which the testbench reached by a hierarchical name that exists only in the RTL. Both netlist builds stopped on it, so no netlist ran at this release. The testbench now ties that input to Z in a netlist build (the RTL runs keep the check) and the rerun result is given in the README. After the release run the disk netlist of 2494f9c, built again with that testbench, passed `+test=smoke` (252.6 us of simulated time, 0 errors); its `retry` test and the tape netlist's tests were still running at the time of this record.
