# Full images at 8ee30c5: router1, a new shell lock, both images on four seeds

The engine and shell RTL of 8ee30c5 are those of 6341938 (16 credit windows of W = 8, every engine link registered). Only the flow changed: router1 instead of router2, the shell lock taken again, and a pre-place fix for the two flip-flops that stopped every locked run at 6341938. All runs used Yosys 0.69 with read_slang and nextpnr-ecp5 0.11.1 with `--no-promote-globals --placer static --router router1 --threads 2 --pre-place flow/lock_shell.py --pre-route flow/pair_synchronizers.py --detailed-timing-report`, `FICON_FLOORPLAN=0`.

## Router

Router2 diverged on all eight runs at 6341938 (runs/full-images-6341938.md). Its congestion map of disk seed 1 at iteration 10 (`--router2-heatmap`) put most of the overuse in the bottom half of the die between columns 40 and 70. We then placed the same netlist with the same static placer and seed and routed it with router1. It routed in 1,529 s with every clock met:

```
Info: Routing complete.
Info: Router1 time 1529.02s
Info: Max frequency for clock 'u_shell.front_link.rx_sclk': 121.17 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock                    'eng_clk': 77.18 MHz (PASS at 75.00 MHz)
check_timing: free disk 1 router1: PASS, 7 clocks met, no hold violation reported
check_crossings: free disk 1 router1: PASS, 363 crossing nets over 20 clock pairs within their bounds
check_clock_routes: PASS, 8 DCCA outputs on the clock network, 0 of them also forwarded to a pin
```

The heap placer was tried on the same netlist with router2. Its run had 22,248 overused wires at router2's tenth iteration, where the static placement had 4,965, and 24,777 at the thirteenth, when it was stopped. A second heap run with `--placer-heap-beta 0.75` reported the same placer figures as the first up to its twentieth iteration and was stopped there. `mk/flow.mk` now routes with router1.

## Shell lock

The run above is the flow's reference run (disk seed 1, shell placed freely), so the lock was taken from it (`flow/extract_shell_placement.py`, 15,138 shell cells) and committed at adc96c1. All eight runs below were then placed with the shell locked (`make FREEZE_SHELL=1`).

The locked runs at 6341938 had stopped because two engine flip-flops were left without a BEL. Each took its D input on DI from a locked LUT (`u_engine.ack_valid` from the shell's `ft_ack_valid` gate, `u_engine.u_classifier.drain_first` from the packer's constant LUT), and the packer's tie between the two survives a move of the input to M. `flow/lock_shell.py` now moves such a flip-flop to M and pins it on the nearest slice that no locked cell uses:

```
lock_shell: u_engine.ack_valid_TRELLIS_FF_Q takes its D input on M, its LUT is locked (u_shell.ft_ack_valid_LUT4_Z), so it is placed on X47/Y71/SLICEB.FF0
lock_shell: u_engine.u_classifier.drain_first_TRELLIS_FF_Q takes its D input on M, its LUT is locked ($PACKER_VCC), so it is placed on X42/Y67/SLICEB.FF0
```

## Clocks

MHz after routing, from each run's log (`make FREEZE_SHELL=1` on the eight `status` targets, side by side). Targets: engine 75, link clocks 120, SRAM 125, registers 50. Misses are in bold. Times are SA placement and router1 seconds with eight runs and other work sharing 15 cores.

| Run | Engine | Front TX | Front RX | Back-end TX | Back-end RX | SRAM | Register | Hold violations | Placer, router (s) |
|---|---:|---:|---:|---:|---:|---:|---:|---|---|
| disk 1 | 78.45 | 149.41 | 120.64 | 157.33 | 156.59 | 158.48 | 115.09 | none | 731, 2194 |
| disk 2 | 76.80 | 152.79 | 120.08 | 157.95 | 161.45 | 162.60 | 114.76 | none | 543, 2249 |
| disk 3 | 75.39 | 153.99 | 120.38 | 156.91 | 161.73 | 158.70 | 114.52 | none | 561, 2501 |
| disk 4 | 76.66 | 156.74 | **119.62** | 157.33 | 150.13 | 160.03 | 113.28 | none | 588, 2556 |
| tape 1 | 77.60 | 155.40 | **117.07** | 157.98 | 153.96 | 161.37 | 117.51 | none | 699, 2486 |
| tape 2 | 77.27 | 154.32 | **119.70** | 157.33 | 150.44 | 162.10 | 115.69 | none | 705, 2193 |
| tape 3 | **74.31** | 148.06 | **116.33** | 157.98 | 156.59 | 160.05 | 112.68 | none | 552, 2660 |
| tape 4 | **74.12** | 152.49 | 120.64 | 156.54 | 145.79 | 160.05 | 115.34 | none | 813, 2124 |

The disk image meets every clock on seeds 1, 2 and 3. The tape image misses on every seed, by the front RX clock on three and by the engine clock on two. No run has a hold violation, every run passes the crossing check (217 synchronizer hops, worst 1.60 to 1.89 ns against 3.00) and the clock-route check, and `make identity` finds the 15,138 shell cells on the same BELs in all eight runs. `make identity-bad` rejects a moved cell. `make bitstreams` packed both seed 1 images (not committed).

## Worst paths

`flow/top_paths.py`, one endpoint per register group. Engine, disk seed 1 and tape seed 3 (period 13.333 ns):

```
disk 1   1.    12.75    0.59  u_engine.u_scheduler.g_cpl[0].u_cpl.stored_TRELLIS_FF_Q_3.DI
         2.    12.34    0.99  u_engine.u_park.u_status.stored_TRELLIS_FF_Q_4.DI
         3.    12.29    1.04  u_engine.g_slice[0].u_slice.m_dev_pick_TRELLIS_FF_Q_1.LSR
         4.    12.14    1.19  u_engine.u_classifier.act_k_ahead_TRELLIS_FF_Q_11.DI
tape 3   1.    13.46   -0.13  u_engine.u_classifier.lookup_pick_TRELLIS_FF_Q_12.DI
         2.    13.20    0.13  u_engine.u_classifier.lookup_hot_TRELLIS_FF_Q_61.DI
         3.    13.18    0.15  u_engine.u_park.u_status.stored_TRELLIS_FF_Q_4.DI
         4.    12.73    0.60  u_engine.g_slice[3].u_slice.m_dev_pick_TRELLIS_FF_Q_5.LSR
```

Front RX, tape seed 1 (period 8.333 ns). The CRC update of the frame receiver is five LUTs deep, and 7.05 ns of its 8.54 ns are routing:

```
         1.     8.54   -0.21  u_shell.front_link.u_rx_frame.crc_TRELLIS_FF_Q_19.M
         2.     7.88    0.45  u_shell.front_link.u_rx_train.align_ok_..._TRELLIS_FF_Q.CE
```

The other clocks of disk seed 1 have their worst endpoints at `u_shell.sram.reply_double` (slack 1.69 ns), `u_shell.back_link.u_rx_frame.expected` (1.95), `u_shell.front_link.u_tx.crc` (1.64), `u_shell.back_link.u_tx.b_odd_word` (1.98) and in the register port's clock synchronizer logic (11.31).

The front RX misses come from the lock. In the reference run the static placer pulled the frame receiver towards the engine: its 515 cells span columns 2 to 77, against 13 to 37 in the lock of 40f2fc6, whose reference run reached 138.05 MHz on the same clock. With the shell locked, only the routing of these paths changes from run to run, and it leaves 116.33 to 120.64 MHz.

## Resources per unit

From the routed netlists of seed 1 (`flow/unit_resources.py`). A CCU2C counts as two LUT4 and a TRELLIS_DPR16X4 as four LUTs of LUT RAM. "Pins and other" are the packer's feed-through LUTs and the I/O cells.

| Unit | Disk LUT4 | Disk LUT RAM | Disk FF | Disk DP16KD | Tape LUT4 | Tape LUT RAM | Tape FF | Tape DP16KD |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| slice 0 | 6,875 | 536 | 6,604 | 28 | 6,950 | 528 | 6,559 | 28 |
| slice 1 | 6,905 | 536 | 6,604 | 28 | 6,945 | 528 | 6,559 | 28 |
| slice 2 | 6,901 | 536 | 6,604 | 28 | 6,973 | 528 | 6,559 | 28 |
| slice 3 | 6,899 | 536 | 6,604 | 28 | 6,987 | 528 | 6,559 | 28 |
| classifier | 10,105 | 1,332 | 5,073 | 22 | 10,223 | 1,332 | 5,073 | 22 |
| dispatch scheduler | 792 | 320 | 543 | 0 | 792 | 320 | 543 | 0 |
| status builder | 429 | 0 | 112 | 0 | 418 | 0 | 112 | 0 |
| park and retry manager | 1,990 | 36 | 1,658 | 8 | 1,729 | 36 | 1,658 | 8 |
| engine links, trace and top | 5,703 | 420 | 11,006 | 0 | 5,848 | 420 | 11,006 | 0 |
| front link endpoint | 2,571 | 168 | 2,157 | 4 | 2,571 | 168 | 2,157 | 4 |
| back-end link endpoint | 2,010 | 56 | 1,731 | 4 | 2,010 | 56 | 1,731 | 4 |
| SRAM controller | 444 | 0 | 704 | 0 | 444 | 0 | 704 | 0 |
| host port, clocks, resets, monitors | 2,275 | 0 | 2,142 | 4 | 2,275 | 0 | 2,142 | 4 |
| pins and other | 1,447 | 0 | 0 | 0 | 1,463 | 0 | 0 | 0 |
| total | 55,346 | 4,476 | 51,542 | 154 | 55,628 | 4,444 | 51,362 | 154 |

`runs/full-images-8ee30c5.png` is the placement of disk seed 1, drawn by `flow/plot_placement.py`, with each engine unit in its own colour.

## Not done

* The lock reference run was made with the command above outside make (same options as `mk/flow.mk`), so `build/flow/disk/seed1` holds the locked rerun of that seed, not the reference run itself.
* The front RX clock of the tape image is not met on any seed with this lock. The next lock is to be taken from a reference run that keeps the front link compact.
