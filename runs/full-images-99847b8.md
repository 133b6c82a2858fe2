# Full images at 99847b8: shell revision 2, its lock and the context-count mends

Three defects found at the pins changed RTL that had been placed and routed, so both images were laid out again for all of them at once.

- Link endpoint, receiver. A far end that resets with its forwarded clock stopped mid-beat for less than LINK_LOSS_LIMIT restarts its serializer on a beat boundary of its own. The receiver stayed in DATA on its old boundary, read the TS1 stream as undefined codes and stray SOFs, and declared no loss, so the link stayed down. In DATA the receiver now also takes TS1 or TS2 whole on the frame lane at any bit offset, from the 20-bit history that the alignment search already keeps. The sequence holds six ones in a row, which no string of DATA codes does (46e49bc).
- Link endpoint, transmitter. The first header came 259 beats after the first DATA beat, because the first IDLE beat leaves the output register 3 clocks ahead of a word that passes the framer. The header repeat count now starts at 3 on entry to DATA, which gives 256 (46e49bc).
- Classifier. The slot-table and window-map checks were counted (events 17 and 18) for every IU taken, first commands and IUs whose RX_ID names no slot included, and all four slices' map words with them. The counts are now gated like the context ending: only an IU that owns the read, only its own slice's map word (46e49bc).

Reading every other source of the two events found three more causes of the same kind, mended in 2555c14: the check flags pulse two clocks after the read, so an IU that waited in the check stage lost its context ending for an uncorrectable word and, once 46e49bc gated the counts, its count too; a read that met a write of its own word counted, although it ends nothing; and a tape completion whose device is not of its slice counted and wrote back a DEV word that it does not use. Each of the six has a test that fails on the RTL before its mend and passes after it (commit messages of 3bb2962, 3a7a120, 6054883, a7ff6df, ca23c83 and a170a87).

The two link mends change the shell netlist, so the shell is revision 2 (VERSION bits 23..16) and the lock was taken once more.

## Shell lock

The reference run placed disk seed 1 with the shell regions (`FICON_FLOORPLAN=shell`), the static placer and no lock (`FREEZE_SHELL=0`), on the shell of 7d5bad3, whose netlist is that of every later commit. Annealing took 981 s. After `flow/pair_synchronizers.py` had paired the synchronizers (116 pairs already in one tile, 101 moved together, 2 left apart), the same script wrote the BEL of every shell cell with the shell netlist's digest (`FICON_EARLY_PLACEMENT`), and the run was stopped before routing, so that the eight runs did not wait for it to route. Routing moves no cell, and the check below compares the lock with the cells of a routed image. The lock holds 15,549 shell cells (digest 9df86862...) and was committed at 99847b8. The lock of revision 1 held 15,513.

```
pair_synchronizers: 116 pairs already in one tile, 101 moved together, 0 fixed within 2 tiles, 2 left apart
pair_synchronizers: left apart u_shell.front_link.u_tx_ring.u_written.u_sync.meta[6] (X3/Y45/SLICEB.FF1 to X3/Y48/SLICEB.FF1)
pair_synchronizers: left apart u_shell.front_link.u_tx_ring.u_written.u_sync.meta[7] (X3/Y45/SLICEB.FF0 to X3/Y48/SLICEA.FF1)
pair_synchronizers: 15549 shell cells written to build/flow/disk/seed1/early_shell.txt
```

The two pairs left apart are 3 rows from each other, across the block RAM and edge clock row 46, and the lock carries them into every run.

## Place and route

The eight runs (both images, seeds 1 to 4, all routed, `--placer static --router router1 --threads 2`, `make -k -j8 FREEZE_SHELL=1` on the eight `sram_oe.txt` targets) started at 05:41 UTC from the RTL of 2555c14 and the lock above, which every one checked against the shell netlist's digest before locking its 15,549 cells. Up to four branches of testbench work and a clean-clone CI run shared the machine (load average 5 to 21 on 15 cores). MHz after routing, from `check_timing`, against engine 75, link clocks 120, SRAM 125 and registers 50:

| Run | Engine | Front TX | Front RX | Back-end TX | Back-end RX | SRAM | Register | Hold violations | SRAM t_oe (ns) | Annealing (s) | Router1 (s) |
|---|---:|---:|---:|---:|---:|---:|---:|---|---|---:|---:|
| disk 1 | 75.6 | 148.2 | 151.2 | 148.9 | 143.1 | 157.3 | 126.2 | none | 3.78 to 9.60 | 824 | 4,997 |
| disk 2 | 82.5 | 143.2 | 150.7 | 146.9 | 143.3 | 159.1 | 123.0 | none | 3.94 to 10.05 | 694 | 4,944 |
| disk 3 | 81.5 | 153.1 | 147.5 | 156.7 | 141.3 | 160.1 | 121.0 | none | 3.94 to 9.36 | 781 | 4,705 |
| disk 4 (committed) | 75.8 | 151.2 | 154.8 | 155.0 | 139.9 | 157.1 | 119.8 | none | 3.77 to 10.34 | 879 | 4,533 |
| tape 1 | **73.7** | 153.0 | 148.0 | 153.3 | 143.8 | 158.6 | 126.3 | none | 4.18 to 9.82 | 1,139 | 5,215 |
| tape 2 (committed) | 78.6 | 153.0 | 151.0 | 154.3 | 144.0 | 150.8 | 128.0 | none | 3.92 to 10.10 | 671 | 4,697 |
| tape 3 | **65.7** | 153.0 | 154.8 | 157.8 | 144.3 | 161.4 | 123.9 | none | 3.93 to 9.53 | 1,147 | 8,305 |
| tape 4 | 79.3 | 153.1 | 147.2 | 156.2 | 143.4 | 148.8 | 126.1 | none | 4.02 to 10.56 | 838 | 9,899 |

Tape seeds 1 and 3 miss the engine clock, at 73.70 and 65.73 MHz, on one endpoint: the synchronous reset (LSR) of slice 3's `ctx_sweeping` flag, 0.24 and 1.88 ns late. Yosys folds the flag's clear at the end of a context recovery (`ctx_done`, the flag itself with the sweep's idle and in-flight terms) into the flip-flop's LSR with the engine reset, three LUTs deep. In seed 3 the flag's output reaches the first LUT over 5.93 ns of routing and the last LUT reaches the LSR over 5.97 ns, so the flip-flop sits far from its own clear logic. The next endpoints of seed 3 are the classifier's `dh_after` and `dh_here` (-0.19 and -0.12 ns), which also lead in seed 1 with 0.27 and 0.36 ns to spare. Registering `ctx_done` a clock ahead, or a copy of the flag for the clear, would take the feedback off the LSR; it changes RTL that is placed, so it waits for the next layout (README known issue 1). The tape image is released from seed 2 (`COMMITTED_SEED_tape`, a8978b2), as the disk image moved to seed 4 at cf17214, and tape seed 4 also meets, so each image meets every clock on its committed seed and on at least one other. The engine margin is smaller than at release 1.1 (0.44 ns least slack): disk seeds 1 and 4 meet by 0.11 and 0.14 ns.

```
check_timing: disk seed 4: PASS, 7 clocks met, no hold violation reported (eng_clk 75.8/75.0, u_shell.back_link.rx_sclk 139.9/120.0, u_shell.back_link.tx_sclk 155.0/120.0, u_shell.front_link.rx_sclk 154.8/120.0, u_shell.front_link.tx_sclk 151.2/120.0, u_shell.reg_clk 119.8/50.0, u_shell.sram_core_clk 157.1/125.0)
check_timing: tape seed 1: ERROR clock eng_clk reaches 73.70 MHz against 75.00 MHz
check_timing: tape seed 2: PASS, 7 clocks met, no hold violation reported (eng_clk 78.6/75.0, u_shell.back_link.rx_sclk 144.0/120.0, u_shell.back_link.tx_sclk 154.3/120.0, u_shell.front_link.rx_sclk 151.0/120.0, u_shell.front_link.tx_sclk 153.0/120.0, u_shell.reg_clk 128.0/50.0, u_shell.sram_core_clk 150.8/125.0)
check_crossings: disk seed 4: synchronizer hops: 219 from 219 of 219 marked first flops, worst 1.98 ns, bound 3.00 ns, and 164 capture registers left to setup timing
check_crossings: disk seed 4: PASS, 365 crossing nets over 20 clock pairs within their bounds
check_sram_oe: disk seed 4: PASS, every margin at least 0.5 ns (t_oe 3.77 to 10.34 ns)
check_shell_identity: PASS, 15549 shell cells on the same BELs in both images
```

### Checks of every routed run

| Check | Result |
|---|---|
| `check_crossings` | pass in all eight runs, 365 crossing nets over 20 clock pairs within their bounds, worst synchronizer hop 1.62 to 2.03 ns against 3 ns |
| `check_clock_routes` | pass in all eight runs, 8 DCCA outputs on the clock network, none forwarded to a pin |
| `check_sram_oe` | pass in all eight runs, enable flip-flop at X123/Y90, every margin at least 0.5 ns (t_oe 3.77 to 10.56 ns) |
| `check_shell_identity` against disk seed 1 | pass in all eight runs, 15,549 shell cells on the same BELs |
| moved cell (`flow/move_shell_cell.py` on disk seed 1) | rejected, 1 of 15,549 shell cells differ |
| lock against `flow/extract_shell_placement.py` on routed disk seed 1 | equal below the header line |

### Top paths

`flow/top_paths.py`, first engine-clock endpoint of each run (arrival and slack in ns, period 13.333 ns):

```
disk 1   13.22   0.11  u_engine.u_park.g_ack[3].u_ack.stored_TRELLIS_FF_Q_10.DI
disk 2   12.12   1.22  u_shell.counters.prescale_TRELLIS_FF_Q_3.DI
disk 3   12.27   1.06  u_engine.g_slice[0].u_slice.w_exch_TRELLIS_FF_Q_60.CE
disk 4   13.19   0.14  u_engine.u_scheduler.g_cpl[0].u_cpl.stored_TRELLIS_FF_Q_3.DI
tape 1   13.57  -0.24  u_engine.g_slice[3].u_slice.ctx_sweeping_TRELLIS_FF_Q.LSR
tape 2   12.72   0.61  u_engine.u_classifier.g_win_map[2].u_map.memory.0.0_DOB7_TRELLIS_FF_Q.CE
tape 3   15.21  -1.88  u_engine.g_slice[3].u_slice.ctx_sweeping_TRELLIS_FF_Q.LSR
tape 4   12.61   0.72  u_engine.u_classifier.u_slot_table.memory.0.5.CEB (nextpnr's own path, see below)
```

On tape seed 4 `flow/top_paths.py` stopped, because its worst endpoint (12.43 ns) differs from nextpnr's (12.61 ns): the path ends at a block RAM's clock enable, whose 0.3 ns setup the script does not add (README known issue 5). The line above is nextpnr's critical path from the report, the classifier's pipeline advance into the slot table's read enable.

The link clocks keep 16% to 31% over 120 MHz, lower than the 35% to 37% of release 1.1 on the transmit side (143.2 to 156.7 MHz against 161.5 to 164.9), because the new lock places the endpoints' transmit paths differently. Their first endpoints were not listed for this record.

### Resources

From the routed netlists (`flow/unit_resources.py`), disk seed 4 and tape seed 2:

| Unit | Disk LUT4 | Disk LUT RAM | Disk FF | Disk DP16KD | Tape LUT4 | Tape LUT RAM | Tape FF | Tape DP16KD |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| slice 0 | 8,042 | 540 | 6,992 | 29 | 8,081 | 532 | 6,945 | 29 |
| slice 1 | 8,012 | 540 | 6,992 | 29 | 8,080 | 532 | 6,945 | 29 |
| slice 2 | 8,031 | 540 | 6,992 | 29 | 8,096 | 532 | 6,945 | 29 |
| slice 3 | 8,043 | 540 | 6,992 | 29 | 8,110 | 532 | 6,945 | 29 |
| classifier | 13,914 | 1,796 | 6,867 | 30 | 13,894 | 1,796 | 6,867 | 30 |
| dispatch scheduler | 1,265 | 320 | 904 | 0 | 1,260 | 320 | 904 | 0 |
| status builder | 502 | 104 | 125 | 0 | 501 | 104 | 125 | 0 |
| park and retry manager | 1,994 | 68 | 2,296 | 12 | 2,173 | 68 | 2,296 | 12 |
| engine links, trace and top | 7,219 | 840 | 10,272 | 0 | 7,126 | 840 | 10,272 | 0 |
| front link endpoint | 2,516 | 184 | 2,068 | 6 | 2,516 | 184 | 2,068 | 6 |
| back-end link endpoint | 2,105 | 56 | 1,719 | 4 | 2,105 | 56 | 1,719 | 4 |
| SRAM controller | 452 | 0 | 778 | 0 | 452 | 0 | 778 | 0 |
| host port, clocks, resets, monitors | 2,456 | 0 | 2,313 | 4 | 2,456 | 0 | 2,313 | 4 |
| pins and other | 1,971 | 0 | 0 | 0 | 1,991 | 0 | 0 | 0 |
| total | 66,522 | 5,528 | 55,310 | 172 | 66,841 | 5,496 | 55,122 | 172 |

LUT4 counts include the packer's feed-through LUTs. `runs/full-images-99847b8.png` is the placement of disk seed 4, drawn by `flow/plot_placement.py`.

## Units out of context

| Target | RTL | Result |
|---|---|---|
| `link-ooc` | 46e49bc | front endpoint TX 151.33, RX 159.59 MHz; back-end endpoint TX 157.88, RX 174.31 MHz, against 120 MHz (release 1.1: 157.60, 156.81, 165.54, 160.00) |
| `classifier-ooc` | 46e49bc | failed: 96.68 and 100.63 MHz (disk seeds 1 and 2), 97.58 and 98.85 (tape), against 100 MHz |
| `classifier-ooc` | 2555c14 | failed: 82.29 and 100.51 MHz (disk), 98.92 and 93.91 (tape); the worst path of disk seed 1 ends at the free list's spare slot enable (`g_free[0].u_free.spare_slot`, -2.15 ns, 9 LUT levels), which the mends do not touch |
| `slice-ooc` | 2555c14 | 106.92 and 106.72 MHz (disk), 107.24 and 105.41 (tape), against 100 MHz |

The scheduler, status builder and park manager were not placed out of context again, since their RTL did not change.

## Not run

`make tb-ecc` ran at e3bebbf, with the RTL of 2555c14: 34 passed, 0 failed. `make full` was not run on this RTL: the models, rate tables, coverage, the netlist smoke test and the unit runs other than those above wait for the next release run. Both bitstreams were packed from the committed seeds (disk seed 4, tape seed 2) with the bitstream rule's `ecppack --compress` command, by hand. The board's link timing was not characterized for revision 2.
