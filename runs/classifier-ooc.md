# IU classifier out of context

`iu_classifier` was synthesized alone with `synth_ecp5 -nowidelut` (read_slang, with `eng_ecc`, `eng_ram` and `eng_fifo`) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --placer static --threads 1`, seeds 1 and 2 side by side. The target is 100 MHz, a third above the 75 MHz engine clock. The estimate was 3,500 LUTs and 6 DP16KD. `--timing-allow-fail` was given so that a miss still reports its figures, and `tb/slice/ooc_check.py 100` read both reports.

## Runs

LUT4 and FF are the Yosys counts. LUT4+RAM is the nextpnr TRELLIS_COMB figure, which includes the 173 TRELLIS_DPR16X4 of the op, direct and token FIFOs. Every run used 19 DP16KD.

| Run | Change | LUT4 | LUT4+RAM | FF | Seed 1 MHz | Seed 2 MHz | Worst path |
|---|---|---|---|---|---|---|---|
| 0 | as found, 512-entry reorder buffer | 9,304 | 10,794 | 4,908 | 63.06 | 60.50 | drain window, drain check, `drain_go` into the window state |
| 1 | exclusive credit limit, 256 entries by k mod 4 | 7,376 | 8,848 | 4,246 | 69.73 | 73.93 | execute window, in-order test into `rob_tokened` and the token push |
| 2 | in-order test moved to the action stage, drain event and room flags registered | 7,118 | 8,590 | 4,217 | 69.96 | 73.87 | op FIFO room, bus arbitration, bus mux into the op FIFO RAM |
| 3 | op bus registered before the op FIFOs | 7,052 | 8,524 | 4,350 | 68.73 | 66.56 | execute stall, `rob_write`, `written` into the drain's `active` enable |
| 4 | window events of the execute stage sampled a clock ahead | 7,063 | 8,535 | 4,321 | 67.66 | 64.73 | op FIFO count adders, bus arbitration into the bus register |
| 5 | op FIFO room flags registered | 7,197 | 8,701 | 4,325 | 82.10 | 77.18 | token FIFO count into `rob_write` and the drain's `active` enable |
| 6 | token and direct FIFO full flags registered (final) | 7,256 | 8,752 | 4,327 | 78.54 | 82.27 | drain check into the window state enables; execute stall into the action registers |

Final summary:

```
report                                    fmax MHz  LUT4+RAM     FF  DP16KD
build/classifier/ooc/step7/report1.json      78.54      8752   4327      19  MISSES 100 MHz
build/classifier/ooc/step7/report2.json      82.27      8752   4327      19  MISSES 100 MHz
```

## Cause and fix

The reorder buffer had been sized for the old inclusive credit rule, which let k reach next + W and needed k mod 8. With the exclusive limit an IU is held only for k in (next, next + W), so the classifier now drops an IU whose distance from the window's next expected CCW is W or more, and the buffer went back to 4 x 8 x 4 x 2 = 256 entries. Each window's entry, token and DH bits halved, which took out 1,900 LUT4 and 660 FF and moved the worst path off the drain.

The in-order test (whether every IU between the next expected one and this one is held) read the window state through a 32-way mux from the execute registers and fed the token flags of all 32 windows. We now make that test in the action stage and register the result. Only a write can change its outcome between the two stages, because a drain only moves the next expected CCW over IUs that are held, so the write of the IU one ahead is forwarded into the test. The drain check took its window-event flag and its op FIFO room flag through muxes on `drain_window`. Both are now registered for the window that will be drained in the next clock, so the check starts from registers.

The rest of the gain came from the op bus. Arbitration between the drain output, direct IUs, parked exchanges and side ops ended in a 129-bit mux straight into the LUT RAM of four op FIFOs, and began at FIFO count adders. The bus is now registered, and the room, full and drain flags are registered from the counts with their margins raised to cover the extra clocks. A FIFO gains at most one op a clock, so a flag one clock old is safe with one more entry of margin. The drain now starts only with six entries free in its op FIFO, the others with three, and the token and direct FIFOs report full two entries early.

The worst paths after run 6 are near 12.2 to 12.7 ns, with routing 80% of each:

```
Info:   clk-to-q  0.46  0.46 Source drain_k_TRELLIS_FF_Q.Q
Info:      logic  0.21  6.62 Source drain_go_LUT4_Z.F
Info:      setup  0.00 12.73 Source win_next_k_TRELLIS_FF_Q_159.CE
Info: 2.12 ns logic, 10.61 ns routing

Info:   clk-to-q  0.46  0.46 Source exe_slice_TRELLIS_FF_Q.Q
Info:      logic  0.21  7.15 Source act_move_LUT4_Z.F
Info:      setup  0.00 12.15 Source act_next_k_TRELLIS_FF_Q_5.DI
Info: 2.54 ns logic, 9.61 ns routing
```

`drain_go` still fans out to the enables of every window's next expected CCW and entry bits. The execute stall (admission needs the park and free-slot state of the IU's slice) reaches the action registers through `act_move`.

## Behaviour at the ports

The only intended change is the exclusive limit. Delivery order, bypass of first and retried commands, admission and parking, header checks, acknowledgement order and stale-IU drops are unchanged. Ops reach the slices one clock later because of the bus register. The IU port is held up only where it was before, when the pipeline is stalled by a full op, token or direct FIFO or a full park, and these now assert one or two entries earlier.

## Failed or unchecked

- 100 MHz is not met. The best seed reaches 82.27 MHz and the other 78.54 MHz, both above the 75 MHz engine clock by 5% to 10%, not the third asked for. Runs 5 and 6 differ by about 5 MHz per seed in opposite directions, which is the seed spread at this depth. The next steps would be a one-hot `drain_go` per window registered with the drain position, and an admission decision taken in the action stage so that the execute stall no longer depends on the slot and park state.
- LUTs and block RAMs stay well above the estimate (8,752 LUT4 with LUT RAM against 3,500, and 19 DP16KD against 6). The slot table alone takes 8 DP16KD (4,096 words of 25 bits and 6 check bits), the four free-slot lists 4 and the four first-command DH tables 4, although the latter hold 1,024 bits each. The reorder buffer takes 3. We did not attempt to share or move these tables.
- Seeds 3 and 4 were not run, nor was the tape image, which synthesizes the same classifier.
- The engine images were not placed and routed with the changed classifier.

# Second round: the held-IU race, 100 MHz, and 64 windows

We ran the same flow again, now through `make classifier-ooc`, which synthesizes both images (the device bound in the header check differs between them) and places seeds 1 and 2 of each side by side. The working-state runs in the tables below used the same Yosys and nextpnr commands from a scratch script, on the disk image only. Rows name a commit where the RTL of the run is exactly that commit's. The others were working states between the commits named, and their changes are all in the next commit.

## Held IU and a released window

The execute stage dropped a reorder-buffer write whose window had an event after the action stage looked at it, but it only sampled the window events of the two clocks around the IU's arrival. An IU that stalled longer (the token queue full) forgot the release, was written into the window after its next owner took it, and was delivered to that owner. The execute stage now keeps a sticky flag from the clock the IU enters until it leaves, fed one clock ahead by the event pipeline, so an event in the clock of the write counts too. The test `held_iu_window_release` in tb_classifier fails on cf9b2d0 (the stale command is delivered as slot 12 k 3 and the owner's own command 3 is dropped) and passes from 8369067 on. The specification's "Reordering" section now states the rule.

## Runs at 8 windows of W = 4

| Run | RTL | Change | LUT4 | LUT4+RAM | FF | Seed 1 MHz | Seed 2 MHz |
|---|---|---|---|---|---|---|---|
| 7 | cf9b2d0 | as found | 7,234 | 8,748 | 4,327 | 78.68 | 76.26 |
| 8 | working | drain write-back to the window state one clock late, execute stall from registered flags, window search in the check stage | 7,287 | 8,795 | 4,353 | 80.00 | 79.69 |
| 9 | working | parked exchanges no longer wait on the admission decision | 7,350 | 8,858 | 4,353 | 82.67 | 82.60 |
| 10 | working | bus data by and-or, window staleness tracked as events instead of a second compare | 7,091 | 8,599 | 4,362 | 89.35 | 86.51 |
| 11 | working | action-stage rows by one-hot and-or, k mod W taken from the IU | 6,895 | 8,421 | 4,398 | 95.27 | 92.34 |
| 12 | working | parked and side ops planned a clock ahead | 6,967 | 8,475 | 4,406 | 90.20 | 90.33 |
| 13 | working | admission writes registered, free-list pops from one-hot flags | 6,953 | 8,479 | 4,450 | 92.96 | 90.10 |
| 14 | working | drain position one-hot | 6,960 | 8,486 | 4,462 | 100.41 | not run |
| 15 | working | distance from the next expected CCW registered | 6,991 | 8,521 | 4,463 | 95.74 | 95.25 |
| 16 | 3888caa | lowest window hit taken in the check stage | 7,045 | 8,563 | 4,463 | 98.32 | 101.74 |

Every run used 19 DP16KD. The spread between seeds and between neighbouring runs is about 5 MHz, so single steps are not ranked by these figures. The credit windows then changed to 16 per slice with W = 8, before this size had closed on both seeds.

## Runs at 16 windows of W = 8

| Run | RTL | Change | LUT4 | LUT4+RAM | FF | DP16KD | Seed 1 MHz | Seed 2 MHz |
|---|---|---|---|---|---|---|---|---|
| 17 | 1900f08 | run 16 with every size taken from the package | 14,770 | 16,284 | 7,391 | 22 | 71.39 | 78.96 |
| 18 | working | lookup and drain rows read through registered one-hot windows, token head in a register | 13,882 | 15,396 | 7,655 | 22 | 81.81 | 79.78 |
| 19 | working | action rows copied in the lookup stage and kept current there, token flags in LUT RAM | 11,989 | 13,907 | 6,594 | 22 | 86.87 | not run |
| 20 | d137e7e | lowest hit taken in parallel, next expected CCW and DH flags in LUT RAM (disk) | 9,625 | 12,119 | 5,192 | 22 | 84.67 | 84.75 |
| 20 | d137e7e | the same, tape | 9,658 | 12,154 | 5,192 | 22 | 83.37 | 83.63 |

A run between 18 and 19 with `--router router2` had not converged after 25 minutes and was stopped. `make classifier-ooc` at 86f4d3f was stopped during placement to free the cores for the size work. Run 20 is `make classifier-ooc` at d137e7e:

```
report                                    fmax MHz  LUT4+RAM     FF  DP16KD
build/classifier/ooc/disk_seed1.json         84.67     12119   5192      22  MISSES 100 MHz
build/classifier/ooc/disk_seed2.json         84.75     12119   5192      22  MISSES 100 MHz
build/classifier/ooc/tape_seed1.json         83.37     12154   5192      22  MISSES 100 MHz
build/classifier/ooc/tape_seed2.json         83.63     12154   5192      22  MISSES 100 MHz
make: *** [mk/classifier.mk:19: classifier-ooc] Error 1
```

## Cause and fix

At 32 windows the paths were long because of the logic depth between registers, not one big net. The drain decision fanned out to the enables of every window, the execute stall reached the action registers through the admission decision, and the op bus waited on a chain of requests from the drain, the direct queue, the park and the side ops. We broke each into parts that start from registers:

- The drain updates the window state one clock after it reads the entry, from registered copies, and the lookup stage forwards that update.
- The execute stage stalls on registered FIFO and park flags for every first IU, whether it will be admitted or parked.
- Parked exchanges and side ops are chosen a clock ahead and confirmed in the clock of the transfer, and their data are selected by and-or.
- The window search moved to the check stage. Any event on a candidate window from then on makes the IU treat its window as not found.
- The action stage reads its window's rows and its distance from the next expected CCW from registers kept current like the window state.

At 64 windows every 64-to-1 mux on a window row became the problem, with routing above 80% of each path and congestion in the router. We now keep a registered one-hot copy of the window wherever the window state is read (lookup stage, drain, token head) and read the rows by and-or, and the action stage works from its own copy of its window's rows. The token flag of each reorder-buffer entry moved into LUT RAM, one bit of every window per RAM, because only the drain reads it. Together with the action-stage copies this took 1,061 flip-flops and 1,893 LUT4 out (runs 18 to 19).

The added latency is one clock on window tokens when the token queue runs empty, one clock for parked exchanges and side ops, and one clock on the admission writes to the slot table and first-DH table, which the exchange's own later IUs and window assignment cannot overtake. Delivery order, drops and admission are unchanged. A first IU may now wait a few clocks while the park or the FIFOs are full although it would not use them, and a parked exchange waits while a direct op is next in line, even when that op waits for room in its slice.

## Worst paths

At d137e7e the worst paths are 11.8 to 12.0 ns, with routing 75 to 84% of each. In the disk image it is the drain's own decision, from the copied row through the entry check to `drain_go` and on to the enables of the drain position. In the tape image it is the lookup stage's read of the next expected CCW, from the per-window flag through the RAM output select and the 16-bit subtraction into `act_k_ahead`:

```
Info:   clk-to-q  0.46  0.46 Source cur_valid_TRELLIS_FF_Q_5.Q
Info:      logic  0.21  7.27 Source drain_go_LUT4_Z.F
Info:      setup  0.00 11.81 Source drain_k_hot_TRELLIS_FF_Q_4.CE
Info: 1.92 ns logic, 9.89 ns routing

Info:   clk-to-q  0.46  0.46 Source next_k_set_TRELLIS_FF_Q_45.Q
Info:      setup  0.00 11.99 Source act_k_ahead_TRELLIS_FF_Q_13.DI
Info: 3.04 ns logic, 8.96 ns routing
```

Both are short in logic and long in wire. The drain decision drives about 60 enables and data inputs, and its row copies are loaded from all 64 windows. The next steps would be a second copy of the drain decision for the drain position alone, and a subtraction from the RAM word and from the flag value side by side with the flag only selecting the result.

## Size

The size work at 64 windows moved the window fields that are read at one index at a time into LUT RAM, each RAM with a single writer.

- The token flag of every reorder-buffer entry, written only by the execute stage and read only by the drain (86f4d3f).
- The next expected CCW, written only by the drain. A window event sets a flag per window that stands for k = 0 or 1 until the next advance, so it needs no RAM write (d137e7e).
- The DH flag of every stored command, written only by the execute stage, one CCW position per RAM, with a second copy for the drain's read (d137e7e).

| RTL | LUT4 | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|
| 1900f08, converted to 64 windows | 14,770 | 7,391 | 173 | 22 |
| 86f4d3f | 12,002 | 6,594 | 237 | 22 |
| d137e7e | 9,625 | 5,192 | 333 | 22 |

These are the Yosys counts of the disk image. Each DPR16X4 takes about 8.75 LUT4 sites in the nextpnr TRELLIS_COMB figure.

At d137e7e the classifier is still far above the estimate of 3,500 LUTs and 6 DP16KD, for three reasons.

- The window state that must stay in flip-flops. That is 64 windows of a 10-bit slot (searched 16 at a time), 16 entry-valid bits (cleared a row at a time by window events, set and cleared by two writers) and four flags, 1,920 flip-flops with their update and read logic.
- The op FIFOs, the direct FIFO, the token queue and the window fields above in LUT RAM, 333 DPR16X4.
- The block RAM of the slot table (8, 4,096 words of 31 bits), the four free-slot lists (4), the four first-DH tables (4, 1,024 one-bit words with check bits each) and the reorder buffer (6, 1,024 words of 104 bits).

The first-DH bit would fit in the slot table's word at no cost in block RAM, but up to four window assignments read it in one clock, while the slot table's only read port serves the IUs. The entry-valid bits could go to RAM only with a generation count per window in place of the row clear and a second copy for the drain's clears, which we did not attempt.

## Failed or unchecked

- `make classifier-ooc` was seen to fail on a bad input: with `CLASSIFIER_TOP` set to the classifier of 1900f08 (run 17), disk only, seed 1, it reported `71.39 ... MISSES 100 MHz` and make stopped with an error.
- At 6a3ab26, which has the classifier of d137e7e with the slice and testbench changes for 16 windows, `make engine-test` passes 65 of 65 and `make tb-test` passes 62 of 65. The three failures are the planted-fault runs smoke/plant=tap, retry/plant=hold and smoke/plant=skew. Each plant is caught (`credit ahead of its dispatch`, `executed while`, `lanes change inside the transmit valid window`), but tb/top/run_suite.sh has no expected message for these plants and marks them failed. Every test without a plant passes in both images.
- Before those changes were in, engine-test failed on the slice's exchange table (bit 128 undriven) and on 3-bit window fields in the engine testbenches, and tb-test failed credit_edge and credit_over with the classifier of 1900f08 as well as of d137e7e.
- The top-level rate runs (`tb/top/run_suite.sh rate`) were not run, so the slice and engine rates after these changes are not measured against runs/rate-full-load.md.
- The full images were not placed and routed with this classifier.
- Seeds 3 and 4 were not run.
