# Full images at 71e7608: registered status grant, classifier flag copies, 32-word trace queues, four seeds each

71e7608 adds to e54e9ae the status builder's registered grant and four-word queue (d990460), the classifier's next-expected flag copies and action-stage split (443d5d3, b64d997) and the trace merge's 32-word source queues (d2f51b0). These runs are the place-and-route part of `make full`, run from a clean clone of 71e7608 into an empty build folder with `make -k -j12 FREEZE_SHELL=1 RATE_JOBS=4 TB_JOBS=3 full`, so the eight runs shared the machine with the rate, coverage, netlist and out-of-context runs. Yosys 0.69 with read_slang, nextpnr-ecp5 with the flow's options (`--no-promote-globals --placer static --router router1 --threads 2 --pre-place flow/lock_shell.py --pre-route flow/pair_synchronizers.py --detailed-timing-report`), and the shell lock committed at 2267758.

## Clocks

MHz after routing, from each run's log. Targets: engine 75, link clocks 120, SRAM 125, registers 50. Worst hop is the worst synchronizer hop of `check_crossings` against 3.00 ns. Times are SA placement and router1 seconds on a loaded machine.

| Run | Engine | Front TX | Front RX | Back-end TX | Back-end RX | SRAM | Register | Hold violations | Worst hop (ns) | Placer, router (s) |
|---|---:|---:|---:|---:|---:|---:|---:|---|---:|---|
| disk 1 | 79.66 | 154.39 | 163.37 | 151.19 | 168.86 | 160.67 | 105.67 | none | 1.84 | 1211, 2205 |
| disk 2 | 78.43 | 154.56 | 157.88 | 157.55 | 166.89 | 155.91 | 102.90 | none | 1.63 | 974, 2093 |
| disk 3 | 79.07 | 154.39 | 160.88 | 154.32 | 163.40 | 162.28 | 107.64 | none | 1.66 | 891, 1751 |
| disk 4 (committed) | 77.52 | 154.39 | 162.47 | 151.13 | 163.99 | 163.56 | 105.83 | none | 1.97 | 785, 2016 |
| tape 1 (committed) | 79.86 | 152.32 | 165.15 | 157.60 | 168.12 | 158.91 | 103.22 | none | 1.86 | 1081, 2272 |
| tape 2 | 79.62 | 152.72 | 160.82 | 156.05 | 159.01 | 154.46 | 102.85 | none | 2.12 | 864, 2048 |
| tape 3 | 80.20 | 154.39 | 161.37 | 151.38 | 163.53 | 158.63 | 108.93 | none | 1.83 | 1133, 1477 |
| tape 4 | 75.69 | 154.06 | 153.70 | 151.45 | 165.37 | 159.44 | 106.76 | none | 2.14 | 807, 2235 |

All eight runs meet every clock with no hold violation, against seven of eight at e54e9ae. The engine clock went from 71.81 to 79.66 MHz on disk seed 1 and from 75.17 to 77.52 MHz on the committed disk seed. The lowest engine figure is now tape seed 4 at 75.69 MHz.

```
check_timing: disk seed 4: PASS, 7 clocks met, no hold violation reported (eng_clk 77.5/75.0, ...)
check_crossings: disk seed 1: synchronizer hops: 217 from 217 first flops, worst 1.84 ns, bound 3.00 ns, and 164 capture registers left to setup timing
check_crossings: disk seed 1: PASS, 363 crossing nets over 20 clock pairs within their bounds
check_clock_routes: PASS, 8 DCCA outputs on the clock network, 0 of them also forwarded to a pin
tape seed 4: check_shell_identity: PASS, 15138 shell cells on the same BELs in both images
identity-bad: the identity check rejected the moved cell as expected
ecppack --compress --input build/flow/tape/seed1/image.config --bit build/flow/tape/image.bit
```

Every run passes the crossing check and the clock-route check, `make identity` finds the 15,138 shell cells on the same BELs in all eight, `identity-bad` rejects the lock with `u_shell.back_activity` moved from FF0 to FF1, and both bitstreams were packed from the committed seeds (not committed).

## Worst paths

`flow/top_paths.py`, engine clock (13.333 ns):

```
disk 1   1.    12.55    0.78  u_shell.counters.prescale_TRELLIS_FF_Q_5.DI          10 LUT levels, u_shell.counters
         2.    12.37    0.97  u_engine.u_classifier.read_hot_TRELLIS_FF_Q_47.DI     9 LUT levels
         3.    12.09    1.24  u_shell ... fr_iu_ready ... TRELLIS_FF_Q.DI           9 LUT levels, u_shell.front_link
disk 4   1.    12.90    0.43  u_engine.u_classifier.read_hot_TRELLIS_FF_Q_12.DI     9 LUT levels
         2.    12.46    0.87  u_engine.g_slice[2].u_slice.sweep_index_TRELLIS_FF_Q_4.LSR
         3.    12.41    0.92  u_shell.counters.prescale_TRELLIS_FF_Q_6.DI
tape 1   1.    12.52    0.81  u_shell.counters.prescale_TRELLIS_FF_Q_6.DI
         2.    12.28    1.06  u_engine.u_park.head_op_TRELLIS_FF_Q_290.M
         3.    11.99    1.35  u_engine.u_classifier.read_hot_TRELLIS_FF_Q_50.DI
```

No event-link or status builder path is among the leaders any more. What leads now is the classifier's lookup stage (`read_hot`, the window map's check decode, which out of context also ends within 0.1 to 0.4 ns of 10 ns) and the shell counters' prescaler, whose cells are locked and whose path crosses the die to the trace FIFO's carry chain.

Worst endpoint of the other clocks on the committed seeds (slack in ns, disk 4 and tape 1): front TX `u_tx.b_even` 1.86 and 1.77, front RX `align_ok` 2.18 and 2.28, back-end TX `u_tx.crc` 1.72 and `u_tx.b_even` 1.99, back-end RX `u_rx_frame.crc` 2.23 and `align_ok` 2.39, SRAM `second_half` 1.89 and `reply_double` 1.71, registers in the register port's `sck_sync` logic 10.55 and 10.31.

## Resources per unit

From the routed netlists of the committed seeds (`flow/unit_resources.py`), counted as in runs/full-images-e54e9ae.md. nextpnr packs the disk image into 63,068 and the tape image into 63,209 of 83,640 TRELLIS_COMB (75%).

| Unit | Disk LUT4 | Disk LUT RAM | Disk FF | Disk DP16KD | Tape LUT4 | Tape LUT RAM | Tape FF | Tape DP16KD |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| slice 0 | 7,024 | 536 | 6,601 | 28 | 7,059 | 528 | 6,556 | 28 |
| slice 1 | 6,993 | 536 | 6,601 | 28 | 7,033 | 528 | 6,556 | 28 |
| slice 2 | 7,001 | 536 | 6,601 | 28 | 7,046 | 528 | 6,556 | 28 |
| slice 3 | 7,024 | 536 | 6,601 | 28 | 7,047 | 528 | 6,556 | 28 |
| classifier | 10,028 | 1,476 | 5,133 | 26 | 9,950 | 1,476 | 5,133 | 26 |
| dispatch scheduler | 1,263 | 320 | 904 | 0 | 1,267 | 320 | 904 | 0 |
| status builder | 496 | 104 | 123 | 0 | 497 | 104 | 123 | 0 |
| park and retry manager | 1,799 | 36 | 1,689 | 8 | 1,626 | 36 | 1,689 | 8 |
| engine links, trace and top | 7,309 | 840 | 11,076 | 0 | 7,569 | 840 | 11,076 | 0 |
| front link endpoint | 2,571 | 168 | 2,157 | 4 | 2,571 | 168 | 2,157 | 4 |
| back-end link endpoint | 2,010 | 56 | 1,731 | 4 | 2,010 | 56 | 1,731 | 4 |
| SRAM controller | 444 | 0 | 704 | 0 | 444 | 0 | 704 | 0 |
| host port, clocks, resets, monitors | 2,275 | 0 | 2,142 | 4 | 2,275 | 0 | 2,142 | 4 |
| pins and other | 1,687 | 0 | 0 | 0 | 1,703 | 0 | 0 | 0 |
| total | 57,924 | 5,144 | 52,063 | 158 | 58,097 | 5,112 | 51,883 | 158 |

Against e54e9ae the classifier grew by about 500 LUT4 and 97 FF (the flag copies), the trace queues added 420 LUTs of LUT RAM to the engine links and top, and the status builder 104 LUTs of LUT RAM for its queue.

`runs/full-images-71e7608.png` is the placement of disk seed 4, drawn by `flow/plot_placement.py`, with each engine unit in its own colour.

## Failed or unchecked

* The engine clock's slack on the committed seeds is 0.43 ns (disk 4) and 0.81 ns (tape 1). The classifier's lookup stage leads on the disk image, and out of context the classifier still misses 100 MHz on seed 1 of both images (runs/classifier-ooc.md).
* The shell counters' prescaler path cannot be changed without a new shell lock.
