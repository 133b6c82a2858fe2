# Engine slice out of context

`engine_slice` was synthesized alone with `synth_ecp5 -nowidelut` (read_slang) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --placer static --threads 1`, seeds 1 and 2 side by side. The target is 100 MHz, a third above the 75 MHz engine clock. The estimate was 7,000 LUTs and 28 DP16KD. `--timing-allow-fail` was given so that a miss still reports its figures, and `tb/slice/ooc_check.py` then fails the run below 100 MHz. The final figures come from `make slice-ooc`, which also runs the tape image on seed 1.

## Runs

The disk image was placed and routed after each change. LUT4 and FF are the Yosys counts, and every run used 28 DP16KD and 131 to 134 TRELLIS_DPR16X4.

| Run | Change | LUT4 | FF | Seed 1 MHz | Seed 2 MHz | Worst path |
|---|---|---|---|---|---|---|
| 1 | first pipeline, all forwarding merged in X | 6,387 | 5,395 | 48.64 | 51.99 | write history, merge, decisions, new EXCH word (about 20 LUTs) |
| 2 | merge split between S5 and X, flat decisions | 6,227 | 5,219 | 66.07 | 70.65 | FREE and WAIT block RAM output straight into the decoder |
| 3 | queue RAM output registered before decoding | 6,322 | 5,278 | 73.52 | 76.25 | X: W word, merge, decisions, event k and slot free |
| 4 | both candidates compared, events and records formed in W, slot freed by its open bit | 6,345 | 5,323 | 76.43 | 77.56 | issue room check; EXCH decode and merge in S5 |
| 5 | merge stage M added (nine stages), room check registered | 6,764 | 6,259 | 80.18 | 78.46 | EXCH decode into the ECC flag; X OX_ID match into slot free |
| 6 | ECC flags from a registered syndrome, kinds decoded in M, free check without the write enable | 6,441 | 6,323 | 84.82 | 89.64 | DEV W forward, data-header head match, dispatch, back-end count adder |
| 7 | head match and count increments per candidate | 6,566 | 6,365 | 82.72 | 88.04 | OX_ID match on the W word; head match into slot free |
| 8 | write-back by kind, shallow free check, W-word OX_ID and device matches prepared in M | 6,533 | 6,373 | 88.50 | 88.10 | credit-limit compare on the W word; 7-way DEV merge in M |
| 9 | one-hot merge selects from S5, credit-limit compare per candidate | 6,290 | 6,372 | 96.26 | 103.12 | W-word head compare, replay, dispatch, credit event |
| 10 | W-word head match per candidate | 6,331 | 6,379 | 102.43 | 99.80 | W word, OX_ID choice, credited command, new EXCH word |
| 11 | exclusive credit limit, window kept to the chain-end dispatch, device kick (final) | 6,343 | 6,397 | 97.35 | 100.58 | issue arbitration into the S1 registers and the DEV read address |
| 12 | initialization folded into the registered room check (reverted) | 6,377 | 6,397 | 98.65 | 88.28 | X: W-word data-header head match, pop, EXCH clock enable |

Final `make slice-ooc` summary:

```
report                                    fmax MHz  LUT4+RAM     FF  DP16KD
build/slice/ooc/disk_seed1.json              97.35      7635   6397      28  MISSES 100 MHz
build/slice/ooc/disk_seed2.json             100.58      7635   6397      28  meets 100 MHz
build/slice/ooc/tape_seed1.json              91.42      7693   6356      28  MISSES 100 MHz
```

The tape image synthesizes to 6,379 LUT4, 6,356 FF and 28 DP16KD. Its DEV table has fewer words but the same width, so it takes the same block RAMs.

## Cause and fix

The first version merged up to eight forwarding sources and took every decision in X. Yosys built a priority chain of about twenty LUTs from the history registers to the new EXCH word. We split the merge: the history is merged in a stage ahead, and X chooses only between that result and the word of the operation one ahead. Later the merge got a stage of its own (M), and its DEV and EXCH sources are picked by one-hot selects registered in S5. This is possible because DEV and EXCH are now written back by every operation of a kind that may change them, so their write enables no longer wait for the decisions.

Block RAM clock-to-out is about 5 ns on this part (`clk-to-q 5.05 5.05 Source free_queue.memory.0.0.DOB9`), so no decoder may sit directly behind a block RAM. The tables already had a raw register, and the prefetched queues got one in run 3. The ECC error flags were then taken from a syndrome registered one clock later.

The X-to-X loop was shortened by comparing each field that the operation one ahead may change against every value it can take, in M, and choosing the result in X with selects that operation registered. This covers the OX_ID, the device, the credit limit and the DEV head. The slot-free check reads the old word and a few decisions, and events, records and pulses are formed in W from registered decisions.

The spec changes of run 11 (the exclusive limit and the window kept until the chain-end dispatch) and the device kick added a FIFO and a priority level to the arbitration. The worst disk path moved into S0:

```
Info:   clk-to-q  0.46  0.46 Source init_busy_TRELLIS_FF_Q.Q
Info:      logic  0.21  2.00 Source room_LUT4_D_1.F
Info:      logic  0.21  3.73 Source kick_fifo.taken_LUT4_Z.F
Info:      logic  0.21  8.29 Source cpl_fifo.storage.0.17_DO_1_LUT4_Z_D_LUT4_D_Z_LUT4_D.F
Info:      setup  0.36  10.27 Source s1_TRELLIS_FF_Q_51.LSR
Info: 2.06 ns logic, 8.21 ns routing
```

The tape image's worst path is still in X (W-word forward, head match, dispatch, credit event, 10.94 ns). On every path routing is about 80% of the delay.

Run 12 took the arbitration path out by folding the end of initialization into the registered room check. The worst path went back into X, and seed 2 lost 12 MHz while seed 1 gained 1 MHz. At eight to nine LUT levels the seeds differ by more than such a change gains, so we reverted it and kept run 11 as the recorded result.

## Failed or unchecked

- 100 MHz is met on disk seed 2 only (100.58 MHz). Disk seed 1 reaches 97.35 MHz and tape seed 1 91.42 MHz, so `make slice-ooc` fails its check. All three are above the 75 MHz engine clock. The next step would be an issue register ahead of S0, which costs one clock in the pop loop (8.3 to 7.5 M CCWs/s on one device, still above 7.2).
- Only the static placer was run. The heap placer and seeds 3 and 4 were not tried.
- Out of context, with no pin, clock-source or floorplan constraints. Hold was not looked at, and placement inside the full design will differ.
