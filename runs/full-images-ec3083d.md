# Full images at ec3083d: the classifier's hold for data headers

The classifier now holds a credited command with DH in its reorder buffer until the command's data header arrives (ec3083d, run record "Out-of-order latency at the rated load, ec3083d"). That changes placed RTL, so both images were laid out again on four seeds with the shell lock of 99847b8, which is unchanged. No other RTL or constraint file changed since the layout of 99847b8, and the flow only in its committed tape seed (a8978b2). No ECO or metal-change script exists in the tree, so none had to be kept.

## Place and route

The eight runs (both images, seeds 1 to 4, `make -k -j9 FREEZE_SHELL=1 flow-full`, `--placer static --router router1 --threads 2`) started at 11:46 UTC from the RTL of ec3083d. Each locked the 15,549 cells of `constraints/shell_placement.txt` after checking the shell netlist's digest. Testbench runs, a classifier out-of-context run and a clean-clone CI run shared the machine (load average 12 to 20 on 15 cores). MHz after routing, from `check_timing`, against engine 75, link clocks 120, SRAM 125 and registers 50:

| Run | Engine | Front TX | Front RX | Back-end TX | Back-end RX | SRAM | Register | Hold violations | SRAM t_oe (ns) | Annealing (s) | Router1 (s) |
|---|---:|---:|---:|---:|---:|---:|---:|---|---|---:|---:|
| disk 1 | 82.5 | 149.7 | 154.5 | 154.3 | 144.9 | 155.7 | 125.1 | none | 3.97 to 9.64 | 834 | 5,831 |
| disk 2 | 81.5 | 153.0 | 151.2 | 158.7 | 144.6 | 157.0 | 127.1 | none | 4.00 to 9.81 | 909 | 4,962 |
| disk 3 | 77.4 | 153.0 | 146.6 | 150.8 | 140.9 | 155.8 | 121.7 | none | 3.88 to 9.87 | 917 | 4,371 |
| disk 4 (committed) | 78.5 | 152.1 | 153.6 | 152.4 | 140.4 | 162.4 | 127.7 | none | 3.96 to 10.47 | 872 | 5,458 |
| tape 1 | 82.3 | 153.0 | 148.0 | 153.2 | 143.0 | 156.0 | 122.9 | none | 3.94 to 9.56 | 880 | 4,669 |
| tape 2 (committed) | 80.4 | 146.7 | 152.0 | 153.6 | 140.9 | 155.4 | 125.8 | none | 4.21 to 10.30 | 915 | 8,192 |
| tape 3 | 79.0 | 153.0 | 154.0 | 153.5 | 145.9 | 159.2 | 126.7 | none | 3.94 to 9.95 | 863 | 6,470 |
| tape 4 | 80.5 | 153.0 | 155.1 | 155.1 | 144.5 | 155.8 | 127.2 | none | 4.12 to 9.42 | 873 | 4,244 |

Every run meets every clock with no hold violation, the engine at 77.4 to 82.5 MHz. The committed seeds meet by 0.59 ns (disk seed 4, 78.5 MHz) and 0.89 ns (tape seed 2, 80.4 MHz), and the least slack of the eight is 0.41 ns (disk seed 3), against 0.11 ns in the layout of 99847b8, where tape seeds 1 and 3 missed.

```
check_timing: disk seed 4: PASS, 7 clocks met, no hold violation reported (eng_clk 78.5/75.0, u_shell.back_link.rx_sclk 140.4/120.0, u_shell.back_link.tx_sclk 152.4/120.0, u_shell.front_link.rx_sclk 153.6/120.0, u_shell.front_link.tx_sclk 152.1/120.0, u_shell.reg_clk 127.7/50.0, u_shell.sram_core_clk 162.4/125.0)
check_timing: tape seed 2: PASS, 7 clocks met, no hold violation reported (eng_clk 80.4/75.0, u_shell.back_link.rx_sclk 140.9/120.0, u_shell.back_link.tx_sclk 153.6/120.0, u_shell.front_link.rx_sclk 152.0/120.0, u_shell.front_link.tx_sclk 146.7/120.0, u_shell.reg_clk 125.8/50.0, u_shell.sram_core_clk 155.4/125.0)
check_crossings: tape seed 2: PASS, 365 crossing nets over 20 clock pairs within their bounds
check_sram_oe: tape seed 2: PASS, every margin at least 0.5 ns (t_oe 4.21 to 10.30 ns)
```

The `ctx_sweeping` reset that failed tape seeds 1 and 3 in the layout of 99847b8 is not on top in any run. Its RTL did not change, so another placement can bring that path back (README known issue 1). The classifier's drain, into whose `drain_go` the hold adds one condition, ends the first path of tape seed 3 (`drain_bus_op` reset, 0.67 ns to spare) and of no other run.

### Top paths

`flow/top_paths.py`, first engine-clock endpoint of each run (arrival and slack in ns, period 13.333 ns):

```
disk 1   12.13   1.20  u_engine.u_status.pop_TRELLIS_FF_Q.LSR
disk 2   12.25   1.08  u_engine.u_park.landed_data_TRELLIS_FF_Q_50.DI
disk 3   12.92   0.41  u_engine.g_slice[2].u_slice.w_make_record_TRELLIS_FF_Q.DI
disk 4   12.74   0.59  u_engine.g_slice[2].u_slice.w_dev_TRELLIS_FF_Q_88.CE
tape 1   12.14   1.19  u_shell.counters.prescale_TRELLIS_FF_Q_3.DI
tape 2   12.44   0.89  u_engine.events_held_TRELLIS_FF_Q_15.DI
tape 3   12.67   0.67  u_engine.u_classifier.drain_bus_op_TRELLIS_FF_Q_108.LSR
tape 4   12.43   0.90  u_engine.u_classifier.g_win_map[0].u_map.memory.0.0_DOB5_TRELLIS_FF_Q.CE
```

### Checks of every routed run

| Check | Result |
|---|---|
| `check_crossings` | pass in all eight runs, 365 crossing nets over 20 clock pairs within their bounds, worst synchronizer hop 1.67 to 2.02 ns against 3 ns |
| `check_clock_routes` | pass in all eight runs, 8 DCCA outputs on the clock network, none forwarded to a pin |
| `check_sram_oe` | pass in all eight runs, every margin at least 0.5 ns (t_oe 3.88 to 10.47 ns) |
| `check_shell_identity` against disk seed 1 | pass in all eight runs, 15,549 shell cells on the same BELs |
| moved cell (`identity-bad`) | rejected, 1 of 15,549 shell cells differ |

```
lock_shell: 15549 shell cells locked from constraints/shell_placement.txt, 1372 cells outside the engine left free
check_shell_identity: DIFFERENT u_shell.back_link.link_up_TRELLIS_FF_DI: TRELLIS_FF at X104/Y26/SLICEA.FF0 and TRELLIS_FF at X104/Y26/SLICEA.FF1
identity-bad: the identity check rejected the moved cell as expected
tape seed 2: check_shell_identity: PASS, 15549 shell cells on the same BELs in both images
```

### Resources

From the routed netlists (`flow/unit_resources.py`), disk seed 4 and tape seed 2:

| Unit | Disk LUT4 | Disk LUT RAM | Disk FF | Disk DP16KD | Tape LUT4 | Tape LUT RAM | Tape FF | Tape DP16KD |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| slice 0 | 8,023 | 540 | 6,992 | 29 | 8,092 | 532 | 6,945 | 29 |
| slice 1 | 8,036 | 540 | 6,992 | 29 | 8,071 | 532 | 6,945 | 29 |
| slice 2 | 8,038 | 540 | 6,992 | 29 | 8,082 | 532 | 6,945 | 29 |
| slice 3 | 8,034 | 540 | 6,992 | 29 | 8,093 | 532 | 6,945 | 29 |
| classifier | 13,955 | 1,796 | 6,869 | 30 | 14,108 | 1,796 | 6,869 | 30 |
| dispatch scheduler | 1,267 | 320 | 904 | 0 | 1,270 | 320 | 904 | 0 |
| status builder | 503 | 104 | 125 | 0 | 502 | 104 | 125 | 0 |
| park and retry manager | 2,118 | 68 | 2,296 | 12 | 1,985 | 68 | 2,296 | 12 |
| engine links, trace and top | 7,120 | 840 | 10,272 | 0 | 7,119 | 840 | 10,272 | 0 |
| front link endpoint | 2,516 | 184 | 2,068 | 6 | 2,516 | 184 | 2,068 | 6 |
| back-end link endpoint | 2,105 | 56 | 1,719 | 4 | 2,105 | 56 | 1,719 | 4 |
| SRAM controller | 452 | 0 | 778 | 0 | 452 | 0 | 778 | 0 |
| host port, clocks, resets, monitors | 2,456 | 0 | 2,313 | 4 | 2,456 | 0 | 2,313 | 4 |
| pins and other | 1,975 | 0 | 0 | 0 | 1,991 | 0 | 0 | 0 |
| total | 66,598 | 5,528 | 55,312 | 172 | 66,842 | 5,496 | 55,124 | 172 |

LUT4 counts include the packer's feed-through LUTs. `runs/full-images-ec3083d.png` is the placement of disk seed 4, drawn by `flow/plot_placement.py`.

## Units out of context

| Target | RTL | Result |
|---|---|---|
| `classifier-ooc` | ec3083d | failed: 94.70 and 97.63 MHz (disk seeds 1 and 2), 89.87 and 94.26 (tape), against 100 MHz; the first paths end in `cur_valid` (disk) and in the drain's own enables, `active` and `drain_hot` (tape, 11.13 and 10.61 ns) |

The other units did not change and were not placed out of context again.

## Not run

`make full` was not run on this RTL. The models, the rest of the rate tables, coverage, the netlist smoke test and the unit runs other than the classifier's wait for the next release run. `make flow-full` packed both bitstreams from the committed seeds (disk seed 4, tape seed 2). The board's link timing was not characterized for shell revision 2.
