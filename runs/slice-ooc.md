# Engine slice out of context

`engine_slice` was synthesized alone with `synth_ecp5 -nowidelut` (read_slang) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --placer static --threads 1`, seeds 1 and 2 side by side. The target is 100 MHz, a third above the 75 MHz engine clock. The estimate was 7,000 LUTs and 28 DP16KD. `--timing-allow-fail` was given so that a miss still reports its figures, and `tb/slice/ooc_check.py` then fails the run below 100 MHz. The figures up to run 12 come from `make slice-ooc` as it then stood, which placed the tape image on seed 1 only. Later runs are in "Both images on two seeds".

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

## Both images on two seeds

The runs above closed the disk image on seed 2 only and placed the tape image on seed 1 alone. `make slice-ooc` now synthesizes both images side by side and places each on seeds 1 and 2, two runs at a time, with the same options as before. It fails if any of the four reports is below 100 MHz or missing. At cf9b2d0 we also placed tape on seed 2 (101.04 MHz), so the starting point was disk 97.35 and 100.58 MHz, tape 91.42 and 101.04 MHz.

### Cause

Three kinds of path set those figures.

* Arbitration. The fixed-priority choice in S0 drove the whole issue word into the S1 register and the DEV read address (the disk seed 1 path quoted above).
* Counts behind the dispatch decision. Yosys had shared the adders of the back-end count (one up for a dispatch, one down for a completion) and steered their operand from the dispatch decision, so a carry chain followed it. This was the tape seed 2 path at cf9b2d0, ending on bit 3 of the back-end count:

```
Info:      logic  0.21  6.14 Source dispatch_LUT4_Z.F
Info:    routing  1.82  7.96 Net dispatch (54,52) -> (49,68)
Info:                          Sink w_exch_TRELLIS_FF_Q_54_CE_LUT4_Z_D_LUT4_C_D_LUT4_Z_1_C_CCU2C_S0_CIN_CCU2C_COUT_S0_LUT4_Z.D
Info: 2.33 ns logic, 7.57 ns routing
```

* Compares on the W word inside X. A pop's data-header test compared the W word's pending entry with the DEV head (11 bits), and the zero and one tests of the queued and back-end counts compared the W word's counts, each two or three LUTs before the decisions. The W-side choices also waited for the select of the operation ahead and for the write enable of the W word.

### Fix

* A new stage P registers the arbitration's one-hot choice and every candidate unconditionally. S0 forms the issue word from those registers. The pop loop of one device grows from 9 to 10 clocks, and `make slice-test` now measures 7.48 M CCWs/s on one device (8.31 before), above the 7.2 M that one slice must carry.
* A pop can only dispatch the head it read, so its data-header test compares the pending entry with that raw head. The compare is prepared in M like the others.
* The step of each count is chosen by the operation kind, so no adder follows a decision.
* The zero and one flags of the W word are registered with it, computed from the flags of the operation ahead and its step.
* The W-side selects are registered in M together with the write enable of the operation ahead, and each has a copy for the wide words so that the copy feeding the decisions drives fewer loads. The W-side comparisons are made in M against the merged word of the operation ahead, so X no longer waits for that operation's select.
* The count of operations in flight is a register, which takes an adder tree out of the room check.

Each of these was checked in simulation against the direct compare it replaces (an assertion in a scratch copy of the RTL, every slice test in both images, no mismatch). The assertions are not part of the repository.

### Runs

LUT4+RAM and FF are nextpnr's counts, and every run used 28 DP16KD.

| Run | Change | LUT4+RAM | FF | Disk 1 | Disk 2 | Tape 1 | Tape 2 |
|---|---|---|---|---|---|---|---|
| 11 | recorded above, f976d50 (tape 2 at cf9b2d0) | 7,635 | 6,397 | 97.35 | 100.58 | 91.42 | 101.04 |
| 13 | stage P, count steps by kind, front-up sweep beside traffic | 7,616 | 6,643 | 95.88 | 102.02 | 95.76 | 99.33 |
| 14 | pop's data-header test against the raw head | 7,637 | 6,647 | 101.13 | 93.82 | 98.66 | 91.02 |
| 15 | W-side select with the write enable, in-flight register (84bdd8b) | 7,682 | 6,651 | 108.12 | 110.04 | 102.60 | 108.78 |
| 16 | 16 windows of W = 8 merged, DH flag left out of the stored CCW word (f8c81aa) | 7,714 | 6,668 | 109.24 | 103.79 | 99.75 | 103.89 |
| 17 | W flags of the counts registered, select copies for the wide words | 7,709 | 6,678 | 109.46 | 114.22 | 98.74 | 106.39 |
| 18 | W-side compares against the merged word of the operation ahead (2069c8c) | 7,594 | 6,670 | 117.83 | 119.96 | 112.79 | 121.74 |
| 19 | sweep kind of a loss op by a case statement for Icarus, same logic (aad4a85) | 7,595 | 6,670 | 110.64 | 123.67 | 119.03 | 112.91 |
| 20 | 32-word record FIFO with a pop reserve of 12 (8c219ee) | 8,120 | 6,675 | 99.32 | 117.79 | 116.36 | 116.18 |
| 21 | 16-word record FIFO with a pop reserve of 4 (f371dfe, slice RTL of 4a6b3f2) | 7,604 | 6,671 | 117.05 | 117.50 | 113.12 | 99.80 |

The figures of runs 13, 14 and 17 were taken from the working tree between commits. Runs 13 and 14 moved by 5 to 8 MHz between seeds with the same netlist, so a single run says little about a change of one LUT level. Tape seed 1 stayed the weakest run throughout.

Runs 20 and 21 fix a hold-up at a back-end loss: pops filled the record FIFO while the back-end link was down, and the loss op that empties it then waited for room behind commands until the link returned. Pops now keep the last record words free. The 32-word FIFO of run 20 cost about 520 LUTs of distributed RAM, so run 21 went back to 16 words with a reserve of 4.

The last summary with every run above 100 MHz, at aad4a85:

```
report                                    fmax MHz  LUT4+RAM     FF  DP16KD
build/slice/ooc/disk_seed1.json             110.64      7595   6670      28  meets 100 MHz
build/slice/ooc/disk_seed2.json             123.67      7595   6670      28  meets 100 MHz
build/slice/ooc/tape_seed1.json             119.03      7625   6625      28  meets 100 MHz
build/slice/ooc/tape_seed2.json             112.91      7625   6625      28  meets 100 MHz
```

Run 19 changed no logic, yet single runs moved by up to 7 MHz against run 18. Yosys counts 6,325 LUT4 and 6,670 FF for disk and 6,333 LUT4 and 6,625 FF for tape, against 6,343 and 6,379 at run 11. The worst paths now run from the DEV select through a pop's data-header test, the dispatch decision and the completion checks into the registered count flags or the new EXCH word, for example disk seed 1 of run 18:

```
Info:   clk-to-q  0.46  0.46 Source x_dev_sel_w_TRELLIS_FF_Q.Q
Info:      logic  0.21  4.71 Source pop_take_LUT4_Z.F
Info:      logic  0.21  6.11 Source dispatch_LUT4_Z.F
Info:      setup  0.12  8.49 Source w_backend_one_TRELLIS_FF_Q.DI
Info: 1.92 ns logic, 6.57 ns routing
```

### Failed or unchecked

* Only seeds 1 and 2 and the static placer were run. Seeds 3 and 4 and the heap placer were not tried.
* Out of context, with no pin, clock-source or floorplan constraints. Hold was not looked at, and placement inside the full design will differ.
* At the final slice RTL (run 21) tape seed 2 reaches 99.80 MHz and misses 100 MHz, with 1.71 ns of logic and 8.31 ns of routing in six LUT levels (DEV select, data-header test, dispatch, completion checks, clock enable of the new EXCH word). `make slice-ooc` therefore fails at that commit. Tape seed 2 reached 112.91 MHz at aad4a85, before the pop reserve, and runs 16, 17 and 20 each missed on one seed, so single runs vary by up to 15 MHz for changes of a few LUTs.

## Tape seed 2 above 100 MHz

`make slice-ooc` at acd4497, whose slice RTL is that of run 21, gave the same four figures as run 21: disk 117.05 and 117.50 MHz, tape 113.12 and 99.80 MHz. The runs below are `make slice-ooc` with the same options, each on the RTL committed at the commit named (run 23 was taken from the working tree between the two commits).

### Cause

Two families of paths set the figures.

* The pop decision in X. Tape seed 2 ran from the DEV select through the head and data-header tests, the pop decision and the dispatch into the clock enable of the new EXCH word, six LUT levels. The W-side terms (busy, head compare, usable, pending data header) each waited for the select of their table before they met:

```
Info:   clk-to-q  0.46  0.46 Source x_dev_sel_w_TRELLIS_FF_Q.Q
Info:      logic  0.21  5.11 Source pop_take_LUT4_Z.F
Info:      logic  0.21  6.94 Source dispatch_LUT4_Z.F
Info:      logic  0.21  9.12 Source w_exch_TRELLIS_FF_Q_105_CE_LUT4_Z_D_LUT4_C.F
Info:      setup  0.00  10.02 Source w_exch_TRELLIS_FF_Q_70.CE
Info: 1.71 ns logic, 8.31 ns routing
```

* The LINK and ENTRY merge in M (disk seed 2 and tape seed 1). Each history source was found by an 11-bit address compare against the pop's head in M, followed by a priority chain and the data mux, seven LUT levels from `m_head` to `x_entry_pre`. DEV and EXCH had their selects prepared in S5 since run 9, but LINK and ENTRY had not, because the write enable of the operation in X is a decision.

Disk seed 1 was limited by a credited command (slot open, OX_ID, device and k checks, the enqueue, the new DEV word), also six levels.

### Fix

* A pop's outcome is prepared per candidate. On the history side three flags are registered in M (head still the device head, exchange usable and not waiting for the head's data header, exchange waiting for it). On the W side the flags are formed from the bits of the W word and the compares already made in M. The word ahead of a pop was never written by a pop of the same device, because a device has one pop in flight at most, so the head compare against the successor of a dispatched head was dropped. `usable` is formed per candidate the same way (run 22, b91f510).
* LINK and ENTRY take one-hot history selects from S5. The address that the operation in X may write is compared against the heads in S5 and M, each candidate address on its own, and the match waits only for that operation's write enable, which is a register one clock later (run 22).
* A credited command's history-side checks (slot usable, OX_ID and device, no data header pending, chain end not delivered, window held) are one flag registered in M, and on the W side OX_ID and device are one compare per candidate. The window candidate of the k test takes the first-dispatch bit in M (runs 23 and 24, fd675e1). In run 23 the k compare was inside that flag, and its carry chain behind the EXCH merge became the worst path of disk seed 2, so run 24 keeps it as a register of its own.

Each change was checked in simulation against the logic it replaced: a scratch copy of the slice kept the old expressions beside the new ones and compared `pop_live`, `pop_take`, `dispatch`, `usable`, `credited_go`, `retry_go` and the merged LINK and ENTRY words on every valid operation. Every slice test of both images ran with no difference, and the same copy reported differences after a fault was planted in it. The copy is not part of the repository. The pipeline length did not change, so `make slice-test` still measures 7.48 M CCWs/s on one device.

### Runs

LUT4+RAM and FF are nextpnr's counts, and every run used 28 DP16KD.

| Run | Change | LUT4+RAM disk, tape | FF disk, tape | Disk 1 | Disk 2 | Tape 1 | Tape 2 |
|---|---|---|---|---|---|---|---|
| 21 | at acd4497 (slice RTL of run 21) | 7,604, 7,640 | 6,671, 6,626 | 117.05 | 117.50 | 113.12 | 99.80 |
| 22 | pop outcome per candidate, LINK and ENTRY selects from S5 (b91f510) | 7,723, 7,781 | 6,646, 6,601 | 119.30 | 109.00 | 112.41 | 106.41 |
| 23 | credited checks as one flag in M, k compare inside it | 7,700, 7,736 | 6,648, 6,603 | 122.46 | 110.56 | 115.37 | 114.77 |
| 24 | k compare kept apart (fd675e1) | 7,657, 7,751 | 6,649, 6,604 | 117.81 | 119.82 | 113.53 | 119.10 |

Final `make slice-ooc` summary, at fd675e1:

```
report                                    fmax MHz  LUT4+RAM     FF  DP16KD
build/slice/ooc/disk_seed1.json             117.81      7657   6649      28  meets 100 MHz
build/slice/ooc/disk_seed2.json             119.82      7657   6649      28  meets 100 MHz
build/slice/ooc/tape_seed1.json             113.53      7751   6604      28  meets 100 MHz
build/slice/ooc/tape_seed2.json             119.10      7751   6604      28  meets 100 MHz
```

Yosys counts 6,395 LUT4 and 6,649 FF for disk and 6,467 LUT4 and 6,604 FF for tape. In run 24 the four worst paths are of four different kinds, each of seven LUT levels with 6.1 to 7.1 ns of routing:

| Run | Worst path | Delay |
|---|---|---|
| disk seed 1 | EXCH raw word, SECDED syndrome and correction, into the E2 register (not in a loop) | 8.49 ns |
| disk seed 2 | k test on the W side, credited decision, enqueue, new DEV word | 8.35 ns |
| tape seed 1 | OX_ID and device on the W side, credited decision, clock enable of the new EXCH word | 8.81 ns |
| tape seed 2 | W head select, dispatch, first dispatch, window release into the new EXCH word | 8.40 ns |

### Seeds 3 and 4

`make slice-ooc` places seeds 1 and 2 only. To see whether the gain is more than placement luck, both netlists of acd4497 and of fd675e1 were also placed on seeds 3 and 4 by hand, with the same nextpnr options.

| Commit | Disk 1 | Disk 2 | Disk 3 | Disk 4 | Tape 1 | Tape 2 | Tape 3 | Tape 4 | Lowest | Mean |
|---|---|---|---|---|---|---|---|---|---|---|
| acd4497 | 117.05 | 117.50 | 114.61 | 118.13 | 113.12 | 99.80 | 121.77 | 120.47 | 99.80 | 115.31 |
| fd675e1 | 117.81 | 119.82 | 119.82 | 116.00 | 113.53 | 119.10 | 121.80 | 113.62 | 113.53 | 117.69 |

The lowest run rose by 13.7 MHz and the mean of the eight by 2.4 MHz. Single runs still move by up to 8 MHz between seeds, so the change mostly removed the deep paths that a poor placement could stretch below 100 MHz.

### Failed or unchecked

* Only the static placer was run. The heap placer was not tried.
* Out of context, with no pin, clock-source or floorplan constraints. Hold was not looked at, and placement inside the full design will differ.
* The equivalence probe ran on the slice tests only, not on the top-level testbench. Dropping the successor head compare relies on a device having one pop in flight (a device is in READY once and is listed again only in W). That rule is argued in the slice pipeline notes, and no testbench or model asserts it.

## At d96bb58, seeds 1 to 4

The slice RTL last changed in d96bb58, where the free-slot queue's zero, one and full compares became registered flags. We ran `make slice-ooc` at a1858eb, whose slice RTL is that of d96bb58, and placed the same two netlists on seeds 3 and 4 by hand with the target's nextpnr options. Every run meets 100 MHz.

| Commit | Disk 1 | Disk 2 | Disk 3 | Disk 4 | Tape 1 | Tape 2 | Tape 3 | Tape 4 | Lowest |
|---|---|---|---|---|---|---|---|---|---|
| fd675e1 | 117.81 | 119.82 | 119.82 | 116.00 | 113.53 | 119.10 | 121.80 | 113.62 | 113.53 |
| d96bb58 | 121.09 | 122.26 | 121.65 | 115.51 | 126.71 | 113.80 | 118.65 | 120.00 | 113.80 |

Yosys counts 6,443 LUT4, 6,655 FF, 134 DPR16X4 and 28 DP16KD for disk, and 6,481, 6,610, 132 and 28 for tape.

```
report                                    fmax MHz  LUT4+RAM     FF  DP16KD
build/slice/ooc/disk_seed1.json             121.09      7705   6655      28  meets 100 MHz
build/slice/ooc/disk_seed2.json             122.26      7705   6655      28  meets 100 MHz
build/slice/ooc/tape_seed1.json             126.71      7765   6610      28  meets 100 MHz
build/slice/ooc/tape_seed2.json             113.80      7765   6610      28  meets 100 MHz
```

Seven of the eight worst paths have seven LUT levels with 6.3 to 6.9 ns of routing, and four of them end in the clock enable of the new EXCH word:

| Run | Worst path | Delay |
|---|---|---|
| disk seed 1 | `m_exch_pick` into `x_id_pre` | 8.26 ns |
| disk seed 2 | S3 register into the EXCH table's output register | 8.18 ns |
| disk seed 3 | `window_busy` into the in-flight count | 8.22 ns |
| disk seed 4 | W DEV word into the clock enable of the new EXCH word | 8.66 ns |
| tape seed 1 | `m_exch_pick` into `x_k_pre`, five LUT levels | 7.89 ns |
| tape seed 2 | `x_id_first` into the clock enable of the new EXCH word | 8.79 ns |
| tape seed 3 | `x_id_first` into the clock enable of the new EXCH word | 8.43 ns |
| tape seed 4 | W EXCH word into the clock enable of the new EXCH word | 8.33 ns |

Not checked: the heap placer, hold, and the slice inside the full image. `make slice-ooc` itself places seeds 1 and 2 only.

## Context recovery

The context recovery of the specification's "Context errors" adds the fence to the arbitration, a fourth sweep kind with a DEV write, the slot-free hold of a bad EXCH word and a count of records at the back-end. We synthesized the disk image and placed and routed it on seed 1 only, with the options of `make slice-ooc`, once with the slice sources of 9c1c0c5 and once with those of f1ce57b, the commit before the work, side by side on the same machine:

| Commit | LUT4 | FF | DP16KD | Disk seed 1 MHz |
|---|---|---|---|---|
| f1ce57b | 6,446 | 6,660 | 28 | 124.73 |
| 9c1c0c5 | 6,568 | 6,725 | 28 | 117.95 |

```
report                                    fmax MHz  LUT4+RAM     FF  DP16KD
build/slice/ooc1/disk_seed1.json            117.95      7860   6725      28  meets 100 MHz
/tmp/base/disk_seed1.json                   124.73      7718   6660      28  meets 100 MHz
```

The worst path at 9c1c0c5 runs from the op FIFO head through the loss-kind decode, `sweep_turn` and `go_op` into the clock enables of `sweep_active` and `sweep_kind`, which the start of the context sweep now shares (8.48 ns). Seed 2, the tape image and the other seeds were not run.

## Credit window search at 32 windows

With 32 windows of W = 4 the slice fell below 100 MHz. `make slice-ooc` at 48fdcd5 gave disk 102.35 and 96.88 MHz and tape 92.42 and 92.91 MHz, against 124.73, 119.40, 117.08 and 120.28 MHz at 71e7608. We ran the target again on the same RTL before the change and got the same four figures. The runs below are `make slice-ooc` with its options unchanged.

### Cause

Two kinds of path set the figures.

* The first-free search over the credit windows. It was a priority loop over `window_busy`, and Yosys built it as a chain of about ten LUTs, followed by the decode of the binary `window_pick` back into the busy bit that it sets. The chain doubled in length with the 32 windows. Both tape seeds ran from `window_busy` through it into `window_busy`. Tape seed 1 (92.42 MHz):

```
Info:   clk-to-q  0.46  0.46 Source window_busy_TRELLIS_FF_Q_30.Q
Info:      logic  0.21  1.48 Source window_pick_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.21  8.21 Source window_pick_LUT4_Z_1.F
Info:      logic  0.21  9.44 Source window_pick_LUT4_Z_D_LUT4_D.F
Info:      logic  0.21  10.70 Source room_LUT4_B_Z_LUT4_D_Z_LUT4_Z_1.F
Info:      setup  0.00  10.82 Source window_busy_TRELLIS_FF_Q_9.DI
Info: 2.75 ns logic, 8.07 ns routing
```

* The DEV forwarding select in S5. Disk seed 2 (96.88 MHz) ran from the kind flags of the operation in X through the OR of the kinds that write DEV, the address compare and a chain of six LUTs that Yosys made from the priority loop of `dev_pick`, into the reset inputs of `m_dev_pick` (10.32 ns, 3.10 ns of logic).

Disk seed 1, the one run that met 100 MHz, ran from `ecc_uncorrectable` through the fence and the fixed-priority arbitration into the sweep registers (9.77 ns).

### Fix

* The lowest free window is taken on the carry chain as `~window_busy & (window_busy + 1)`, and the carry out of the same adder gives `window_free`. The one-hot grant sets its busy bit directly, and the binary window number is encoded only for the `picked_window` register. The window is still reserved in the clock of the arbitration, so no timing seen at the ports changes.
* The kinds that write DEV are one flag (`x_dev_writes`) registered from M beside the other kind flags, and each bit of `dev_pick` is formed from the hits at once.

A scratch copy of the slice kept the old search, busy update, write-kind OR and pick beside the new ones and compared them every clock. Every slice test of both images ran with no difference, and the same copy reported differences after two faults were planted in the new logic (window 0 skipped, one hit left out of the pick mask). The copy is not part of the repository. `make slice-test` passes 54 of 54 and still measures 7.48 M CCWs/s on one device.

### Runs

LUT4+RAM and FF are nextpnr's counts, and every run used 28 DP16KD. Seeds 3 and 4 were placed by hand with the target's nextpnr options, on the netlists of the two `make slice-ooc` runs.

| Commit | LUT4+RAM disk, tape | FF disk, tape | Disk 1 | Disk 2 | Tape 1 | Tape 2 | Disk 3 | Disk 4 | Tape 3 | Tape 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| 48fdcd5 | 8,053, 8,111 | 6,764, 6,717 | 102.35 | 96.88 | 92.42 | 92.91 | 92.06 | 93.48 | 99.83 | 104.65 |
| 8e96a73 | 8,054, 8,085 | 6,765, 6,718 | 111.86 | 113.05 | 115.10 | 111.99 | 115.21 | 111.22 | 113.08 | 117.59 |

Yosys counts 6,720 LUT4, 193 CCU2C and 6,765 FF for disk and 6,729, 208 and 6,718 for tape, against 6,757, 176 and 6,764 and 6,791, 192 and 6,717 before.

Final `make slice-ooc` summary, at 8e96a73:

```
report                                    fmax MHz  LUT4+RAM     FF  DP16KD
build/slice/ooc/disk_seed1.json             111.86      8054   6765      28  meets 100 MHz
build/slice/ooc/disk_seed2.json             113.05      8054   6765      28  meets 100 MHz
build/slice/ooc/tape_seed1.json             115.10      8085   6718      28  meets 100 MHz
build/slice/ooc/tape_seed2.json             111.99      8085   6718      28  meets 100 MHz
```

The carry chain reaches `window_free` in 2.7 ns. In six of the eight runs the worst path now runs through the fixed-priority arbitration into the sweep registers or a count, four of them from `window_free`, for example disk seed 1:

```
Info:   clk-to-q  0.46  0.46 Source window_busy_TRELLIS_FF_Q_12.Q
Info:      logic  0.38  3.18 Source window_grant_LUT4_Z_3_D_CCU2C_S0_S1_LUT4_Z_1_D_CCU2C_S1_S0_LUT4_D_Z_LUT4_Z_1_D_CCU2C_S0_COUT_CCU2C_CIN_C...
Info:      logic  0.21  4.43 Source room_pop_LUT4_A_Z_LUT4_Z.F
Info:      logic  0.21  6.00 Source go_op_LUT4_Z.F
Info:      logic  0.21  7.22 Source front_down_LUT4_A.F
Info:      setup  0.36  8.94 Source sweep_index_TRELLIS_FF_Q.LSR
Info: 3.59 ns logic, 5.35 ns routing
```

| Run | Worst path | Delay |
|---|---|---|
| disk seed 1 | `window_free`, arbitration, `go_op` into the reset of `sweep_index` | 8.94 ns |
| disk seed 2 | `window_free`, completion take into the adder of `outstanding` | 8.85 ns |
| tape seed 1 | `m_exch_pick`, EXCH merge, `x_go_pre` into `x_waits_pre` | 8.69 ns |
| tape seed 2 | `init_busy`, room, `go_op` into the reset of `sweep_index` | 8.93 ns |
| disk seed 3 | S3 register into the EXCH table's output register | 8.68 ns |
| disk seed 4 | `window_free`, arbitration into the reset of `sweep_index` | 8.99 ns |
| tape seed 3 | `window_free`, arbitration into the reset of `sweep_index` | 8.84 ns |
| tape seed 4 | `ecc_uncorrectable`, fence, arbitration into `in_flight` | 8.50 ns |

### Failed or unchecked

* Only the static placer was run. Hold was not looked at, and the slice was not placed inside the full images.
* The equivalence probe ran on the slice tests only. `make engine-test` passed 119 cases and failed only its one listed miss, and the top-level testbench was not run.
* On seed 4 of 48fdcd5 both images were limited by a credited command (`x_k_window` through the credit raise and the enqueue into the new DEV word, ten LUT levels, 10.70 ns on disk). That logic was not changed and is below the top on all eight runs of 8e96a73, but its depth there was not measured.
* The arbitration is now the leading path. A `window_free` registered from the next busy bits, or a flatter `go_op`, would be the next step, not tried.

## EXCH state copy

The EXCH state copy (specification, "Slot state") adds the copy written at the table port, a per-code-word flag registered in E2, the choice of state bits and the replaced count in M, and the followed slot's abort record. Both images were placed on seeds 1 and 2 with `make slice-ooc`, before at 6815885 and after.

### Cause and fix

The first placement after the change missed on two runs, disk seed 2 at 99.56 MHz and tape seed 1 at 99.68 MHz. Both worst paths were the X-to-X loop from `w_dh_set` through `x_holds_pre`, `x_waits_pre` and `early_end` into the reset input of one `w_exch` flip-flop (10.04 ns). The followed slot's abort record had been added to `abort_record`, which also clears the hold flag of the new word, so Yosys merged its terms into the LUT ahead of that reset. The fix keeps the followed record out of `abort_record` (`followed_abort` feeds only the record and its pulse), because the clear step zeroes the hold flag of that slot later. All four runs then met the target.

### Runs

| Run | Image | LUT4 | CCU2C | FF | DP16KD | Seed 1 MHz | Seed 2 MHz |
|---|---|---|---|---|---|---|---|
| before | disk | 7,190 | 233 | 7,009 | 29 | 109.39 | 109.19 |
| before | tape | 7,201 | 248 | 6,962 | 29 | 112.28 | 113.31 |
| first | disk | 7,317 | | 6,994 | 29 | 110.98 | 99.56 |
| first | tape | 7,298 | | 6,947 | 29 | 99.68 | 110.30 |
| after | disk | 7,251 | 244 | 6,994 | 29 | 110.74 | 102.64 |
| after | tape | 7,284 | 259 | 6,947 | 29 | 106.60 | 108.74 |

The change costs 61 LUT4 (disk) and 83 (tape) and 11 CCU2C, the compares of the slot with the front-up sweep's position. The flip-flop count fell by 15 in both images. DPR16X4 stayed at 135 (disk) and 133 (tape). The worst paths after the fix were the credit window search into the arbitration on both seed 1 runs, and the X-to-X loop into the `w_exch` resets on both seed 2 runs (disk 9.74 ns from `x_head_new`, tape 9.20 ns from `x_backend_zero_pre` through the completion's ending).

### Failed or unchecked

* The disk seed 2 run keeps 2.6% above the target, against 9% before the change. Seeds 3 and 4 were not run.
* The M stage, where the state bits and the count are now chosen, was not among the worst paths of any run, but its depth was not measured.
