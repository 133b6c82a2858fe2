# Full images at e54e9ae: event-link boundaries, token slots, oldest-first dispatch, four seeds each

e54e9ae carries the registered unit boundaries of the engine (`eng_skid` on every slice link, the park links and the ports), the park manager's ending flags, the classifier's window tokens with their slot (5ce607d), and the dispatch scheduler's oldest-first order paced to the back-end link (158214f). The shell lock is the one committed at 2267758. All runs used Yosys 0.69 with read_slang and nextpnr-ecp5 0.11.1 with the flow's options: `--no-promote-globals --placer static --router router1 --threads 2 --pre-place flow/lock_shell.py --pre-route flow/pair_synchronizers.py --detailed-timing-report`, with `make -j8 FREEZE_SHELL=1` on the eight `status` targets and then `make FREEZE_SHELL=1 flow-full`, which passed.

## Clocks

MHz after routing, from each run's log. Targets: engine 75, link clocks 120, SRAM 125, registers 50. The miss is in bold. Worst hop is the worst synchronizer hop of `check_crossings` against 3.00 ns. Times are SA placement and router1 seconds, eight runs side by side.

| Run | Engine | Front TX | Front RX | Back-end TX | Back-end RX | SRAM | Register | Hold violations | Worst hop (ns) | Placer, router (s) |
|---|---:|---:|---:|---:|---:|---:|---:|---|---:|---|
| disk 1 | **71.81** | 154.37 | 165.15 | 156.01 | 165.21 | 162.28 | 106.07 | none | 1.87 | 835, 2154 |
| disk 2 | 75.82 | 154.39 | 168.35 | 151.19 | 158.70 | 164.28 | 108.35 | none | 1.67 | 593, 1850 |
| disk 3 | 77.51 | 154.39 | 165.15 | 156.57 | 165.07 | 159.21 | 109.16 | none | 1.87 | 571, 1467 |
| disk 4 (committed) | 75.17 | 155.30 | 161.84 | 151.15 | 153.68 | 161.37 | 109.97 | none | 1.87 | 1000, 1946 |
| tape 1 (committed) | 77.85 | 152.37 | 164.50 | 151.35 | 165.10 | 163.80 | 108.74 | none | 1.60 | 683, 1771 |
| tape 2 | 75.32 | 152.49 | 168.44 | 156.57 | 158.70 | 159.31 | 109.11 | none | 1.77 | 766, 1689 |
| tape 3 | 76.68 | 154.39 | 158.68 | 151.40 | 159.29 | 159.16 | 110.61 | none | 2.15 | 721, 1588 |
| tape 4 | 78.54 | 154.39 | 163.21 | 143.74 | 152.23 | 162.47 | 106.16 | none | 1.80 | 642, 1657 |

Seven of the eight runs meet every clock. The tape image meets on all four seeds, against three at cf17214, and its seed 3 went from 65.02 to 76.68 MHz. The disk image meets on seeds 2, 3 and 4 and misses the engine clock on seed 1 by 0.59 ns. No run has a hold violation, every run passes the crossing check (363 crossing nets over 20 clock pairs, 217 synchronizer hops within 3 ns) and the clock-route check (eight DCCA outputs on clock routing), and `make identity` finds the 15,138 shell cells on the same BELs in all eight runs. `make identity-bad` rejects the lock with one moved cell (`u_shell.back_activity`, FF0 to FF1), and both bitstreams were packed from the committed seeds (not committed).

## Worst paths

`flow/top_paths.py`, engine clock (13.333 ns):

```
disk 1   1.    13.93   -0.59  u_engine.g_slice[1].u_ev_link.g_stage[1].spare_data  CE
              cone of 11 LUT levels, launched from u_engine.u_status 6, u_engine.g_slice[1].u_ev_link 4, u_engine.u_outbound_port
         2.            -0.23  u_engine.g_slice[3].u_ev_link.g_stage[1].ready_q  DI, 12 LUT levels
disk 4   1.    13.30    0.03  u_engine.u_park_status_link.g_stage[0].ready_q  DI, 12 LUT levels from u_engine.u_status
         2.             0.27  u_engine.u_classifier.act_k_ahead  DI, 15 LUT levels
         3.             0.37  u_engine.g_slice[3].u_ev_link.g_stage[1].spare_data  CE
tape 1   1.    12.85    0.49  u_engine.g_slice[1].u_ev_link.g_stage[1].ready_q  DI
         2.             0.61  u_engine.g_slice[1].u_ev_link.g_stage[1].spare_data  CE
         3.             0.89  u_shell.counters.prescale  DI
```

The boundary registers moved the engine's worst paths off the slices and the free-slot queue, where cf17214 missed on tape seed 3. Every leading path now starts at the outbound port's registered ready and runs through the status builder's round-robin over its five sources (`load`, `grant_onehot`) into `ev_ready` and the last stage of an event link, where it sets the stage's `ready_q` and the clock enables of its event word. The links of the four slices lie across the die, so that ready is both deep and long. The fix is to take the builder's pop of each source from a register, so that no ready into a link is combinational.

Worst endpoint of the other clocks on the committed seeds (slack in ns, disk 4 and tape 1): front RX `crc` 2.15 and `align_ok` 2.25, front TX `b_odd_word` 1.89 and 1.77, back-end RX `align_ok` 1.83 and 2.28, back-end TX `crc` 1.72 and 1.73, SRAM `command` 1.80 and `second_half` 1.89, registers in the register port's `sck_sync` logic 10.91 and 10.80.

## Resources per unit

From the routed netlists of the committed seeds (`flow/unit_resources.py`). A CCU2C counts as two LUT4 and a TRELLIS_DPR16X4 as four LUTs of LUT RAM. nextpnr packs the disk image into 61,218 of 83,640 TRELLIS_COMB (73%).

| Unit | Disk LUT4 | Disk LUT RAM | Disk FF | Disk DP16KD | Tape LUT4 | Tape LUT RAM | Tape FF | Tape DP16KD |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| slice 0 | 7,005 | 536 | 6,601 | 28 | 7,050 | 528 | 6,556 | 28 |
| slice 1 | 7,001 | 536 | 6,601 | 28 | 7,050 | 528 | 6,556 | 28 |
| slice 2 | 6,982 | 536 | 6,601 | 28 | 7,062 | 528 | 6,556 | 28 |
| slice 3 | 6,989 | 536 | 6,601 | 28 | 7,042 | 528 | 6,556 | 28 |
| classifier | 9,507 | 1,476 | 5,036 | 26 | 9,617 | 1,476 | 5,036 | 26 |
| dispatch scheduler | 1,253 | 320 | 904 | 0 | 1,266 | 320 | 904 | 0 |
| status builder | 420 | 0 | 113 | 0 | 422 | 0 | 113 | 0 |
| park and retry manager | 1,737 | 36 | 1,689 | 8 | 1,607 | 36 | 1,689 | 8 |
| engine links, trace and top | 6,805 | 420 | 11,031 | 0 | 6,828 | 420 | 11,031 | 0 |
| front link endpoint | 2,571 | 168 | 2,157 | 4 | 2,571 | 168 | 2,157 | 4 |
| back-end link endpoint | 2,010 | 56 | 1,731 | 4 | 2,010 | 56 | 1,731 | 4 |
| SRAM controller | 444 | 0 | 704 | 0 | 444 | 0 | 704 | 0 |
| host port, clocks, resets, monitors | 2,275 | 0 | 2,142 | 4 | 2,275 | 0 | 2,142 | 4 |
| pins and other | 1,599 | 0 | 0 | 0 | 1,619 | 0 | 0 | 0 |
| total | 56,598 | 4,620 | 51,911 | 158 | 56,863 | 4,588 | 51,731 | 158 |

Against cf17214 the scheduler grew by 460 LUT4 and 361 FF (the start estimates and the pacing of the oldest-first order), and the engine links by about 600 LUT4.

`runs/full-images-e54e9ae.png` is the placement of disk seed 4, drawn by `flow/plot_placement.py`, with each engine unit in its own colour.

## Failed or unchecked

* Disk seed 1 misses the engine clock by 0.59 ns. The committed seeds have 0.03 ns (disk 4) and 0.49 ns (tape 1) of slack, so the engine clock has almost no margin on the disk image.
* The figures above were taken from the run logs and `top_paths` output at the time. The logs themselves were not kept, so the excerpts are shorter than in earlier records. `make FREEZE_SHELL=1 flow-full` at e54e9ae makes the runs again; whether it gives the same figures was not checked.
* The SRAM and link clocks were not examined beyond their worst endpoints.
