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

## Rates

We ran `tb/top/run_suite.sh rate` at 6a3ab26 (both images, seed 1, 200 us windows), and the same four disk runs on a scratch copy of that tree with the classifier of 1900f08, which has none of this round's timing or size changes. The rates are the same, and the classifier's added clocks show as about one engine clock of latency at 6 M CCWs/s.

| Disk run | Rate, 1900f08 | Rate, d137e7e | p99, 1900f08 | p99, d137e7e | Max, 1900f08 | Max, d137e7e |
|---|---|---|---|---|---|---|
| uniform, full load | 9.230 | 9.235 | 7,169.6 | 7,328.0 | 7,335.9 | 7,536.8 |
| hot spot, full load | 7.275 | 7.280 | 11,929.3 | 12,062.5 | 12,312.5 | 12,377.4 |
| uniform, 6 M/s | 6.000 | 6.000 | 979.8 | 993.1 | 999.7 | 1,002.1 |
| hot spot, 6 M/s | 6.000 | 6.000 | 988.1 | 1,001.4 | 1,149.8 | 1,166.5 |

Rates are in M CCWs/s and latencies in ns. The tape runs at 6a3ab26 gave the same rates and latencies within 160 ns. Both full-load runs fail the 2 us bound with either classifier, as in runs/rate-full-load.md. The hot-spot rate at full load is 7.28 M CCWs/s against 8.07 there, at 32 windows, with either classifier.

## Failed or unchecked

- `make classifier-ooc` was seen to fail on a bad input: with `CLASSIFIER_TOP` set to the classifier of 1900f08 (run 17), disk only, seed 1, it reported `71.39 ... MISSES 100 MHz` and make stopped with an error.
- At 6a3ab26, which has the classifier of d137e7e with the slice and testbench changes for 16 windows, `make engine-test` passes 65 of 65 and `make tb-test` passes 62 of 65. The three failures are the planted-fault runs smoke/plant=tap, retry/plant=hold and smoke/plant=skew. Each plant is caught (`credit ahead of its dispatch`, `executed while`, `lanes change inside the transmit valid window`), but tb/top/run_suite.sh has no expected message for these plants and marks them failed. Every test without a plant passes in both images.
- Before those changes were in, engine-test failed on the slice's exchange table (bit 128 undriven) and on 3-bit window fields in the engine testbenches, and tb-test failed credit_edge and credit_over with the classifier of 1900f08 as well as of d137e7e.
- The rate runs used one seed. The comparison with the classifier of 1900f08 covers the disk image only.
- The full images were not placed and routed with this classifier.
- Seeds 3 and 4 were not run.

# Third round: 64 windows towards 100 MHz, a smaller classifier and two ordering fixes

`make classifier-ooc` at acd4497 gave the figures of run 20 again to the last digit (84.67, 84.75, 83.37 and 83.63 MHz). We then read every register group above 10 ns from nextpnr's detailed report with `flow/top_paths.py`. The working runs below used the Yosys and nextpnr commands of `make classifier-ooc` with `--detailed-timing-report` from a scratch script, on the disk image, and the last row is `make classifier-ooc` itself, which now lists the ten worst groups of each run before its check.

## Worst paths at acd4497

In the disk image 22 groups were above 10 ns on seed 1, and 16 in the tape image. The first of each:

```
 1.    11.81   -1.81  drain_k_hot_TRELLIS_FF_Q_4.CE
 2.    11.67   -1.67  drain_k_TRELLIS_FF_Q_14.CE
 3.    11.26   -1.26  lookup_hot_TRELLIS_FF_Q_8.DI
 4.    11.25   -1.25  act_k_ahead_TRELLIS_FF_Q_6.DI
 5.    11.07   -1.07  g_free[3].u_free.stored_TRELLIS_FF_Q_10.DI
 7.    10.88   -0.88  g_op[2].u_op.push_TRELLIS_FF_Q.DI
 8.    10.86   -0.86  bus_op_held_TRELLIS_FF_Q_56.DI
 9.    10.83   -0.83  act_rob_row_TRELLIS_FF_Q_15.DI

 1.    11.99   -1.99  act_k_ahead_TRELLIS_FF_Q_13.DI        (tape)
 3.    11.57   -1.57  lookup_hot_TRELLIS_FF_Q_45.DI
```

They fell into these groups, each with its cause and what we did:

- The drain position's enables (`drain_k_hot`, `drain_k`, `drain_dh`, `drain_first`, `drain_hot`). `drain_go` drove about 60 loads, among them the reorder buffer's read enable, and the CCW registers took their enable through the DH flag that `drain_go` had just selected. The buffer RAM now reads the drain position in every clock (only a drained entry's ECC flags count), and the CCW, CCW one-hot and kind of the position follow one clock late from the done registers, forwarded until then. Only the entry one-hot stays on `drain_go`.
- The window search (`lookup_hot`, `lookup_pick`, 10 levels). Sixteen 10-bit slot compares behind a slice select and a lowest-hit pick. The window each slot holds is now kept in block RAM, one 1,024-word RAM per slice written at every window event and read with the slot table, so the search is gone and so are the 640 slot flip-flops and `win_on`. Events on the IU's slice are collected from the clock of the map read, and an event on the IU's own slot in that clock counts as not found, because the block RAM may return a wrong word then. A read stage between lookup and action reads the window state through the registered window.
- The next expected CCW (`act_k_ahead`, `act_next_zero`, `act_next_low`, 14 to 22 levels), a LUT RAM read, a flag select and a 16-bit subtraction in series. Each source now has its own subtraction, the drain update is matched by a binary compare, and the RAM word meets only the last select into the action registers.
- The free-slot lists (`g_free`, 17 levels), whose count and fetch logic sat behind the admission and resume pops. Each list (`classifier_free_list`) now refills a two-slot buffer from registers. Its `count` includes the buffer, which the top-level free-slot check reads.
- The op bus (`g_op[].push`, `bus_op_held`). The drained word went from the ECC decoder straight into the bus select, and the direct-op release (token pop, direct FIFO pop, bus select, about 350 loads) was combinational. The decoded word is now registered, so the drain waits for seven free op FIFO entries instead of six, and the direct-op release is a flop decided a clock ahead, never in the clock of a release, so direct ops leave at most every other clock.
- The action stage's rows kept current (`act_rob_row`, `act_dh_row`) through a compare of the execute and action windows, which is now registered as the IUs move.
- Window events on the action and execute IUs (`act_stale`, `exe_window_event`), a 64-way select by the binary window, now matched per slice before the slice select.

Two changes were tried and taken back. A pick stage between lookup and read, which registered the decoded map word, made `admission_fill_slice`, `park_order_same_device` and `held_iu_window_release` of tb_classifier fail, because those tests wait a fixed number of clocks for delivery and the extra stage and the every-other-clock direct ops together came a few clocks too late. It was not committed. Reading the window map without its output register (55163f1) put the block RAM output into the held map word at 12.07 ns (82.85 MHz), and e3698f8 undid it.

## Runs at 64 windows

| Run | RTL | Change | LUT4 | FF | DPR16X4 | DP16KD | Seed 1 MHz | Seed 2 MHz | Groups above 10 ns |
|---|---|---|---|---|---|---|---|---|---|
| 21 | acd4497 | as found, `make classifier-ooc` | 9,625 | 5,192 | 333 | 22 | 84.67 | 84.75 | 22, not counted |
| 22 | working | free-list buffers, drained word registered, buffer read every clock, events matched per slice | 9,526 | 5,405 | 333 | 22 | 80.81 | 88.85 | 18, 9 |
| 23 | 14a9b26 | window map in block RAM, read stage | 8,779 | 5,035 | 345 | 26 | 92.11 | 96.59 | 6, 5 |
| 24 | 093a012 | direct ops from a register, drain start and read stage from registered copies | 8,939 | 5,101 | 345 | 26 | 88.35 | 89.46 | 3, 4 |
| 25 | working | map read without its output register (55163f1) | 9,053 | 5,105 | 345 | 26 | 82.85 | not run | 3 |
| 26 | e3698f8 | run 24 with the drain's CCW and kind one clock late (29b1caa), the ordering fixes below, the read stage's flags and window matches from registers, and the next expected CCW read in the read stage | 9,027 | 5,125 | 345 | 26 | 99.03 | 97.96 | 1, 1 |
| 27 | 23ef08e | RAM word in the last select into the action registers, map window passed unmasked; `make classifier-ooc` | 8,963 | 5,125 | 345 | 26 | 100.39 | 101.03 | 0, 0 |
| 27 | 23ef08e | the same, tape image | 8,993 | 5,125 | 345 | 26 | 102.24 | 102.67 | 0, 0 |

LUT4, FF, DPR16X4 and DP16KD are the Yosys counts of the disk image. Run 22 has the changes of 14a9b26 other than the window map. The seed spread is still about 5 MHz, as runs 23 and 24 show, so a single run does not rank two neighbouring changes.

Run 27 is `make classifier-ooc` at 23ef08e, and every run meets 100 MHz:

```
report                                    fmax MHz  LUT4+RAM     FF  DP16KD
build/classifier/ooc/disk_seed1.json        100.39     11609   5125      26  meets 100 MHz
build/classifier/ooc/disk_seed2.json        101.03     11609   5125      26  meets 100 MHz
build/classifier/ooc/tape_seed1.json        102.24     11641   5125      26  meets 100 MHz
build/classifier/ooc/tape_seed2.json        102.67     11641   5125      26  meets 100 MHz
```

Its worst groups are the same few in all four runs, with slack from 0.04 to 0.26 ns: the action stage's distance from the next expected CCW, the action stage's row kept current, the read stage's one-hot window decoded from the map word, and the head token's registered next expected CCW.

```
disk seed 1
 1.     9.96    0.04  act_k_ahead_TRELLIS_FF_Q_12.DI
 2.     9.71    0.29  act_rob_row_TRELLIS_FF_Q_13.DI
 3.     9.50    0.50  read_hot_TRELLIS_FF_Q_42.DI
disk seed 2
 1.     9.90    0.10  act_rob_row_TRELLIS_FF_Q_5.DI
 2.     9.46    0.54  act_k_ahead_TRELLIS_FF_Q_10.DI
 3.     9.36    0.64  token_k_TRELLIS_FF_Q_3.DI
tape seed 1
 1.     9.78    0.22  act_k_ahead_TRELLIS_FF_Q_14.DI
 2.     9.51    0.49  token_k_TRELLIS_FF_Q_15.DI
tape seed 2
 1.     9.74    0.26  act_k_ahead_TRELLIS_FF_Q_4.DI
 2.     9.28    0.72  passed_TRELLIS_FF_Q_15.DI
```

## Size

| Image | RTL | LUT4 | FF | DPR16X4 | DP16KD | nextpnr LUT4+RAM |
|---|---|---|---|---|---|---|
| disk | acd4497 | 9,625 | 5,192 | 333 | 22 | 12,119 |
| disk | 23ef08e | 8,963 | 5,125 | 345 | 26 | 11,609 |
| tape | acd4497 | 9,658 | 5,192 | 333 | 22 | 12,154 |
| tape | 23ef08e | 8,993 | 5,125 | 345 | 26 | 11,641 |

These are the Yosys counts of `make classifier-ooc` and nextpnr's TRELLIS_COMB figure, which counts each DPR16X4 as several LUT4 sites. The classifier is 7% smaller in LUT4 and 4% in the packed figure, with 67 flip-flops fewer, 12 more DPR16X4 and four more DP16KD. It remains far above the estimate of 3,500 LUTs and 6 block RAMs. The reorder buffer's entry-valid bits (1,024 flip-flops, written by the execute stage, cleared by the drain and cleared a row at a time by window events, and read a row at a time by the read stage and the drain) are the largest part we left alone. In LUT RAM each writer needs its own RAM and each reader its own copy, and a DPR16X4 writes its four bits together, which would take several times the area it saves.

The four window-map RAMs add four DP16KD. The slot flip-flops they replace and the search logic would have cost about 1,100 LUT4, but the new read stage (138 field bits), the drained-word register (129), the free-list buffers and the registered copies give part of that back.

## Acknowledgement release

The tags of acknowledged final statuses waited in the park until a clock in which the classifier held no IU at all, with its token queue empty. Under steady full-load traffic that clock came every few hundred microseconds or not at all, so the tags, and with them the slots, piled up. A slice that runs out of slots parks every first IU and then answers busy.

The engine now releases tags by count. The classifier counts each IU once it has passed: when it is dropped, parked or held in the reorder buffer, or when its own op is on the op bus (a direct op, or the drain's first entry), and also when a window event cleared an in-order IU before its drain reached it. It gives the running count on the new `passed` port. Each release flag makes the park mark the tags it holds and notes the count presented two clocks before, and the next flag, raised once the passed count reaches that note, releases the marked tags. The specification's "Ending an exchange" paragraph and its list of stale copies say this now.

A monitor bound into the park manager (a scratch file, not committed) recorded the tags waiting per slice and each tag's wait from its push to its pop, in `rate_uniform` at full load, 10 us round trip, 2 ms of traffic, disk image, seed 1:

| RTL | Rate, M CCWs/s | Most tags waiting per slice | Longest wait |
|---|---|---|---|
| acd4497 | 9.231 | 744, 753, 778, 768 | 1,512.28 us |
| 23ef08e | 9.231 | 3, 3, 3, 2 | 0.37 us |

The 2 ms run ended 4,354 exchanges with the old rule and 4,430 with the new one, and latency p99 and maximum stayed at 50.2 and 72.3 us before, 48.8 and 73.2 us after (the saturated uniform mix, above the rated load).

## Resume order

A resume waited only while a direct op was at the head of the token queue. A first IU admitted to the last free slot could wait in the direct FIFO behind window tokens while a later first IU of the same slice, parked for want of a slot, resumed onto the op bus when the next slot freed, and so reached the slice first. Each slice now counts its direct ops from the execute stage to the op bus, and its parked head waits while that count is not zero (cf313db). This was found by reading, and no test reproduced it at this commit. The specification's "Admission" section states the order.

## Four-state run

The zero-delay loop of the four-state run is gone at acd4497. We built `tb/icarus/tb_icarus.sv` with the front far end acknowledging (`ACKS(1)`) in a scratch copy and counted acknowledgements at the engine port and `OP_ACKED` ops at the classifier's outputs. Both images passed, 12 acknowledgements gave 12 `OP_ACKED`, in 104 and 98 s of wall time. At c01a2c3, where the testbench comment was written, the same change stalled the disk run after its first exchange until the 400 s limit.

The loop at c01a2c3 ran through the side-op handshake, which then joined the two units directly. The classifier's always_comb cleared `side_ready` and then set one bit, and the park manager's set every `side_valid` bit and then cleared most of them, and set `ack_pop` to zero and then to `side_ready`. Icarus wakes a block on every intermediate change, not on the settled value, so while an acknowledgement waited each block woke the other at zero delay without end. Since then the side ops are planned a clock ahead and `side_ready` is written once (3888caa), and the link between the units passes a register slice (b42fba0). The classifier's change alone is enough: a scratch Icarus testbench that joins the classifier and the park manager of acd4497 directly, without the register slice, turned one acknowledgement into `OP_ACKED` and ran on. We did not run the register slice alone with the old classifier. At 23ef08e the scratch run of the four-state testbench with acknowledgements passes in both images again, 12 acknowledgements giving 12 `OP_ACKED`, in 88 and 75 s of wall time. `tb/icarus/tb_icarus.sv` still runs with `ACKS(0)`, so CI does not cover the acknowledgement path until that testbench is changed.

## Rates

We ran `tb/top/run_suite.sh rate` (seed 1, 200 us windows) on a copy of c6ae5f2 in both images, and the same four disk runs on a copy of acd4497.

| Disk run | Rate, acd4497 | Rate, c6ae5f2 | p99, acd4497 | p99, c6ae5f2 | Max, acd4497 | Max, c6ae5f2 |
|---|---|---|---|---|---|---|
| uniform, full load | 9.235 | 9.230 | 7,328.0 | 6,411.6 | 7,536.8 | 6,543.2 |
| hot spot, full load | 7.280 | 7.285 | 12,062.5 | 12,132.9 | 12,377.4 | 12,410.8 |
| uniform, 6 M/s | 6.000 | 6.000 | 993.1 | 1,032.7 | 1,002.1 | 1,050.2 |
| hot spot, 6 M/s | 6.000 | 6.000 | 1,001.4 | 1,043.9 | 1,166.5 | 1,191.5 |

Rates are in M CCWs/s and latencies in ns. At c6ae5f2 the tape image gave the same rates, with the uniform run at full load at 7,024.9 and 7,126.6 ns and the others within 10 ns of the disk figures. The rates hold. The classifier's added clocks show as 25 to 48 ns more latency at 6 M CCWs/s, still about half the 2 us bound. Both full-load runs miss 2 us, as before, and fail their test for it (the suite reports 4 passed and 4 failed). The testbench at c6ae5f2 also has the delivery tap that came with its merge, so the two columns differ in more than the classifier.

## Tests

| RTL | make engine-test | make tb-test | Other |
|---|---|---|---|
| 14a9b26 | 65 of 65 | 74 of 74 | |
| 093a012, 29b1caa | 65 of 65 | not run | |
| d9147b2, cf313db | 65 of 65 | 74 of 74 (cf313db) | |
| 55163f1, e3698f8, 23ef08e | 65 of 65 | not run | `make engine-plant` 7 of 7 caught, `make tb-icarus` passes, four-state run with acknowledgements passes (23ef08e) |
| c6ae5f2 (23ef08e merged with the testbench's delivery tap and two new tests) | 65 of 65 | 82 of 82, with `admit_order` and `slot_release` passing in both images | |

The tb-test runs were made on copies of each commit's tree with the suite at one job or three (`tb/top/run_suite.sh ci`), with the testbench built as `make tb-build` builds it.

## Failed or unchecked

- Both images meet 100 MHz on seeds 1 and 2 with 0.04 to 0.26 ns to spare on their worst group, so another seed can still miss by a little. Seeds 3 and 4 were not run, and the full images were not placed and routed with this classifier.
- The classifier is smaller by 7% in LUT4 only, with four DP16KD more, and it stays far above its estimate. The entry-valid bits of the reorder buffer were left in flip-flops for the reason given under "Size".
- The added clocks: one for every IU (the read stage), one on drained ops (the decoded word), two between window tokens when the token queue runs empty, and direct ops at most every other clock. The rate runs above are the only check that these cost nothing at the rated load.
- The release rule counts on the classifier counting every IU exactly once. The cases are argued above, and the suites pass, but no assertion checks that the passed count equals the accepted count at a quiet clock. A case that is never counted would hold every later tag of every slice.
- The release latency was measured in one 2 ms run of one mix, disk image, seed 1, with a monitor that is not part of the tree. The epoch length has no bound other than the time an IU can wait in the classifier, which a full op FIFO of another slice can stretch.
- The resume fix was found by reading. The top-level test `admit_order`, written to fail on the design before it, passes at the tip.
- A pick stage that registered the decoded map word was tried and not committed (three tb_classifier cases wait a fixed number of clocks, see above). The unregistered map read of 55163f1 lost 16 MHz on seed 1 and was undone in e3698f8, and run 25 was not run on seed 2.
- The four-state run keeps `ACKS(0)` in CI, and the register slice alone (with the old classifier) was not run.

# Seeds 1 to 4 at d96bb58

The classifier's RTL has not changed since c6ae5f2 (23ef08e with the merges of the testbench's delivery tap and of the slice branch's tag check bits), but the engine FIFO it uses for its op, direct and token queues took registered zero, one and full flags in d96bb58. We ran `make classifier-ooc CLASSIFIER_SEEDS="1 2 3 4"` at d96bb58, which places each image on the four seeds side by side with the target's options. No classifier RTL was changed in this round.

## Runs

| Image | FIFO | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Mean |
|---|---|---|---|---|---|---|---|---|
| disk | 23ef08e, `make classifier-ooc` | 8,963 | 5,125 | 100.39 | 101.03 | not run | not run | |
| tape | 23ef08e, `make classifier-ooc` | 8,993 | 5,125 | 102.24 | 102.67 | not run | not run | |
| disk | d96bb58 | 9,082 | 5,155 | 91.28 | 100.90 | 100.47 | 100.43 | 98.27 |
| tape | d96bb58 | 9,089 | 5,155 | 103.69 | 106.01 | 106.75 | 97.84 | 103.57 |
| disk | 844535d, classifier of d96bb58 | 8,967 | 5,125 | 101.84 | 99.38 | 93.65 | 101.24 | 99.03 |
| tape | 844535d, classifier of d96bb58 | 9,058 | 5,125 | 93.08 | 102.16 | 102.53 | 104.09 | 100.47 |

LUT4 and FF are the Yosys counts, and every run used 26 DP16KD and 345 DPR16X4. The last two rows were made from a scratch script with the same Yosys and nextpnr commands, with `eng_fifo.sv` taken from 844535d, the commit before d96bb58, so that they differ from the d96bb58 rows in the FIFO alone.

The check fails at d96bb58:

```
build/classifier/ooc/disk_seed1.json         91.28     11728   5155      26  MISSES 100 MHz
build/classifier/ooc/disk_seed2.json        100.90     11728   5155      26  meets 100 MHz
build/classifier/ooc/disk_seed3.json        100.47     11728   5155      26  meets 100 MHz
build/classifier/ooc/disk_seed4.json        100.43     11728   5155      26  meets 100 MHz
build/classifier/ooc/tape_seed1.json        103.69     11737   5155      26  meets 100 MHz
build/classifier/ooc/tape_seed2.json        106.01     11737   5155      26  meets 100 MHz
build/classifier/ooc/tape_seed3.json        106.75     11737   5155      26  meets 100 MHz
build/classifier/ooc/tape_seed4.json         97.84     11737   5155      26  MISSES 100 MHz
make: *** [mk/classifier.mk:21: classifier-ooc] Error 1
```

## Worst paths

The two misses end in the action stage's distance from the next expected CCW, the group that had 0.04 ns to spare at 23ef08e:

```
disk seed 1
 1.    10.95   -0.95  act_k_ahead_TRELLIS_FF_Q_1.DI
 2.    10.19   -0.19  act_next_low_TRELLIS_FF_Q_2.DI
 3.    10.15   -0.15  drain_bus_op_TRELLIS_FF_Q_100.DI
tape seed 4
 1.    10.22   -0.22  act_k_ahead_TRELLIS_FF_Q_9.DI
 2.     9.84    0.16  read_ox_match_TRELLIS_FF_Q.DI
 3.     9.77    0.23  cur_valid_TRELLIS_FF_Q_5.DI
```

On disk seed 1 the path starts at the read stage's one-hot window, runs through five LUTs of the window-flag reductions (`read_hot & next_k_set`, `read_hot & next_k_one`) and the select that uses them, and then crosses 3.01 ns of routing to the final select:

```
Info:   clk-to-q  0.46  0.46 Source read_hot_TRELLIS_FF_Q_15.Q
Info:    routing  3.01  8.12 Net done_zero_LUT4_A_D_LUT4_Z_C[0] (96,37) -> (67,57)
Info:      setup  0.00 10.95 Source act_k_ahead_TRELLIS_FF_Q_1.DI
Info: 2.33 ns logic, 8.62 ns routing
```

In the six runs that meet, the worst group is `act_k_ahead`, `act_rob_row`, `passed` or `exe_is_next`, with 0.04 to 0.63 ns of slack.

## What the runs show

The classifier meets 100 MHz on six of eight runs with either FIFO (two misses with the FIFO of d96bb58, three with the FIFO before it), and its seeds spread by 8 to 11 MHz. The misses at d96bb58 do not run through a FIFO, and the old FIFO misses on other seeds by as much, so we read the change of seeds 1 and 2 since 23ef08e as placement spread rather than an effect of d96bb58. The d96bb58 FIFO adds 115 LUT4 and 30 FF to the disk classifier. The margin that seeds 1 and 2 showed at 23ef08e does not hold across seeds, and the next step is the path above: the flag reductions and the forwarding test of the read stage could be registered in the lookup stage, so that the final select into `act_k_ahead` starts from flip-flops.

## Failed or unchecked

- `make classifier-ooc` fails at d96bb58 on disk seed 1 and tape seed 4. The target's own list is seeds 1 and 2, and with that list it fails on disk seed 1 alone.
- The classifier was not changed, and no fix was tried in this round.
- The runs with the older FIFO come from a scratch script, not from the target, and their worst paths were not listed.

# Flag copies and the action-stage split, 2026-12-22

We ran `make classifier-ooc` at 99b84b4 and found the misses of the last round again: disk 88.90 and 101.49 MHz, tape 98.44 and 98.69. Three of the four runs end in `act_k_ahead`, and on disk seed 1 the path leaves `read_hot`, passes four LUTs of the flag reduction, crosses the die and passes four more LUTs of selects:

```
Info:   clk-to-q  0.46  0.46 Source read_hot_TRELLIS_FF_Q_20.Q
Info:    routing  1.63  2.09 Net read_hot[21] (48,47) -> (38,42)
Info:    routing  2.56  7.08 Net done_zero_LUT4_A_C_LUT4_Z_C_LUT4_Z_D[1] (38,42) -> (63,62)
Info:      setup  0.00 11.25 Source act_k_ahead_TRELLIS_FF_Q_13.DI
Info: 2.33 ns logic, 8.92 ns routing
```

The second-worst groups were `act_next_low` and `act_next_zero` (the same cone), the lookup stage's `read_hot` and `read_local_hot`, and `token_k`, where the head token reads the same flags through `token_hot`.

## Cause and fix

The 64 `next_k_set` and `next_k_one` flags sit with their windows all over the die, and the read stage picked its window's flag by a 64-way and-or and then decided between the drain, the flag and the RAM word in a chain of selects. Synthesis maps the whole cone for depth alone, so the late `act_move` and the carry chains set its depth and the reduction is folded into a long chain.

The flag cannot be registered as one bit in the lookup stage. The IU's window is known there only after the window map's check decode, about seven levels, and `read_hot` and `read_local_hot` already end within 0.1 to 0.4 ns of the period. We did this instead:

- The flags of the read slice's 16 windows are copied into 32 registers every clock, as they will stand in the next clock, so the read stage takes its flag from a 16-way and-or of registers that are placed next to it. The copy is selected for both the lookup and the read slice and `read_move` picks one at the last gate. The head token has its own copy for `token_k`.
- The action stage keeps the flag value of the distance (`act_k_flag`, `act_flag_set`) apart from the drain or RAM value in `act_k_ahead`, and chooses between them with one gate. A drain that advances the action window clears `act_flag_set`, as it cleared the flag before.
- The entry bits of the read window are gathered in two kept halves, and the forwarded write, the drain's clear and the action-stage hold are kept apart, so `act_rob_row` is one gate of these four.
- `passed` adds one 3-bit step.

Registering the drain-window compare of the read stage (`done_here`) in the lookup stage was tried in run 1 and taken out again in run 2. It adds load to the map decode of the lookup stage, which had no margin, and the compare from the read stage's own registers is two levels.

Every copy is exact, so the classifier's behaviour, latency and throughput are unchanged, and the three clock-counting tests kept their counts. A scratch check, not committed, compared the flag copies, the action-stage distance and rows and the token's next expected CCW with the old logic in every clock.

## Runs

| Run | RTL | Change | LUT4 | FF | Disk seed 1 | Disk seed 2 | Tape seed 1 | Tape seed 2 |
|---|---|---|---|---|---|---|---|---|
| 0 | 99b84b4 | as found | 9,088 | 5,197 | 88.90 | 101.49 | 98.44 | 98.69 |
| 1 | working | flag copies for the read stage, drain compare registered in the lookup stage | 9,287 | 5,232 | 96.60 | 94.54 | 99.70 | 101.93 |
| 2 | 443d5d3 | action-stage split, `read_move` at the last gate, token copies, drain compare back in the read stage | 9,433 | 5,294 | 99.10 | 96.14 | 101.85 | 104.43 |
| 3 | working | `act_rob_row` from kept halves, one adder for `passed` | 9,475 | 5,294 | 102.44 | 104.28 | 97.47 | 96.17 |
| 4 | b64d997 | run 3 with the kept nets renamed | 9,454 | 5,294 | 96.96 | 104.80 | 98.96 | 104.16 |

LUT4 and FF are the Yosys counts of the disk image, and every run used 26 DP16KD and 369 DPR16X4. Runs 0 and 1 and the final run are `make classifier-ooc`. Runs 2 and 3 used the same Yosys and nextpnr commands from a scratch script that places all four side by side.

The check at b64d997:

```
report                                    fmax MHz  LUT4+RAM     FF  DP16KD
build/classifier/ooc/disk_seed1.json         96.96     12244   5294      26  MISSES 100 MHz
build/classifier/ooc/disk_seed2.json        104.80     12244   5294      26  meets 100 MHz
build/classifier/ooc/tape_seed1.json         98.96     12202   5294      26  MISSES 100 MHz
build/classifier/ooc/tape_seed2.json        104.16     12202   5294      26  meets 100 MHz
make: *** [mk/classifier.mk:21: classifier-ooc] Error 1
```

| Run | Before, 99b84b4 | Worst group | After, b64d997 | Worst group |
|---|---|---|---|---|
| disk seed 1 | 88.90 MHz | `act_k_ahead` | 96.96 MHz | `done_clear` |
| disk seed 2 | 101.49 MHz | `act_k_ahead` | 104.80 MHz | `read_local_hot` |
| tape seed 1 | 98.44 MHz | `act_k_ahead` | 98.96 MHz | `drain_hot` |
| tape seed 2 | 98.69 MHz | `act_k_ahead` | 104.16 MHz | `read_local_hot` |

None of the groups named at d96bb58 limits any more. `act_k_ahead` ends at 8.33 to 8.69 ns in the four runs (9.85 to 11.25 ns before), `act_rob_row` at 8.12 to 8.68 ns, and the worst of the named groups is now `passed` at 9.27 ns. The two misses end in the drain's own position update:

```
disk seed 1
 1.    10.31   -0.31  done_clear_TRELLIS_FF_Q_8.DI
 2.     9.27    0.73  passed_TRELLIS_FF_Q_15.DI
 3.     9.16    0.84  read_hot_TRELLIS_FF_Q_6.DI
tape seed 1
 1.    10.10   -0.10  drain_hot_TRELLIS_FF_Q_11.DI
 2.    10.03   -0.03  done_clear_TRELLIS_FF_Q_2.DI
 3.     9.54    0.46  read_local_hot_TRELLIS_FF_Q_15.M
```

Both paths start at `done_valid` or `done_advance`, which forward the drain position one clock early (`drain_k_hot`), pick the command's DH flag with it (`drain_has_dh`) and then decode `clear_mask` or rotate `drain_hot`, eight or nine LUT levels with 8.0 ns of routing. The next step would be to build the clear mask from the one-hot `drain_hot` instead of decoding `drain_k`, so that the DH flag is the last input of the gate. We did not try it, because it would have been a fourth attempt.

## Tests

Every check ran at b64d997 and passed as at 99b84b4:

| Check | Result |
|---|---|
| `make -j3 engine-test` | 89 passed, 0 failed |
| `make engine-plant` | 13 caught, 0 missed |
| `make -j3 tb-test` | 84 passed, 0 failed, 0 known |
| `make lint` | clean, both images |
| mutation table | 6 caught, 1 listed as equivalent, M006 (the classifier's row, untouched) caught by engine-test |

The testbench was built with one job per image and the suite ran three jobs (`TB_BUILD_JOBS=1`, `TB_JOBS=3`), and the mutation table ran through `flow/mutate.py run` with two jobs instead of the three of `make mutation`, to keep within the cores we had.

## Failed or unchecked

- `make classifier-ooc` still fails at b64d997, on seed 1 of both images (96.96 and 98.96 MHz). No state met 100 MHz on all four runs. Run 3 met it on both disk seeds and missed it on both tape seeds, and the same logic with only the kept nets renamed moved disk seed 1 from 102.44 to 96.96 MHz. Single runs spread by about 6 MHz, more than most single steps gain, so the steps are not ranked by these figures.
- The lookup stage's map decode (`read_local_hot`, `read_hot`) is unchanged and ended at 9.0 to 10.4 ns across these runs. It is the next group to limit once the drain is fixed.
- Seeds 3 and 4 were not run, and neither image was placed and routed in full with this classifier, so the `act_k_ahead` path that was second on disk seed 4 of the full image has not been checked there.
- The scratch equivalence check is not part of the tree. On a copy of b64d997 with the check added it saw no difference in tb_classifier, tb_engine (disk) and the 84 tb-test runs of both images (127,658 read, 128,688 action and 229,294 token clocks, 84 passed). The tape engine bench and the rate group did not run with it.
- The two kept nets rely on Yosys keeping `keep` wires out of the LUT mapping. If it stops doing so, the logic stays correct and only the depth returns.
- The change costs 366 LUT4 and 97 FF on the disk image (9,088 to 9,454 LUT4, 5,197 to 5,294 FF).
- The target places two runs at a time (disk, then tape), not four.

## Context errors

The context containment of the specification's "Context errors" adds to the classifier the conversion of an IU into `OP_CONTEXT` (lookup and action stages), the first-command DH flags per window, the reorder-buffer override at the drain and a second copy of each slot free list, and to the park manager the ending of a bad head. We synthesized the disk image of each unit and placed and routed it on seed 1 only, with the options of `make classifier-ooc` and `make engine-ooc`, once with the sources of 9c1c0c5 and once with those of f1ce57b, the commit before the work, side by side on the same machine:

| Unit | Commit | LUT4 | DP16KD | Seed 1 MHz |
|---|---|---|---|---|
| classifier | f1ce57b | 9,454 | 26 | 96.96 |
| classifier | 9c1c0c5 | 10,097 | 30 | 102.81 |
| park manager | f1ce57b | 1,729 | 8 | 102.65 |
| park manager | 9c1c0c5 | 1,741 | 8 | 106.54 |

The worst classifier path at 9c1c0c5 is the slot table's decode into `ox_match`, which this work did not change. The rise from 96.96 to 102.81 MHz is within the spread of single runs noted above and is not a gain of the change. The four new DP16KD are the free-list copies. Seed 2, the tape image and the scheduler and status builder were not run.

# Drain position, pick stage and the in-order path

At b64d997 the classifier missed 100 MHz on seed 1 of both images, in the drain's position update (`done_clear`, `drain_hot`), and the lookup stage's `read_hot` and `read_local_hot` ended within 0.2 to 0.8 ns of the period on every seed. This round took both off the top and cut two clocks from a credited IU that arrives in order. The classifier was then placed with 32 credit windows per slice of W = 4, the size the package is changing to, and the paths that came up there were worked on too. Seeds 3 and 4 of b64d997 were run for the first time (at f1ce57b, whose classifier is that of b64d997).

Every run below used the Yosys and nextpnr commands of `make classifier-ooc`, from a scratch script that archives a commit, synthesizes both images and places three runs at a time (`--seed 1` to `4`). The runs marked W = 4 had `WINDOW = 4`, `WINDOWS = 32` and `WIN_W = 5` set in the archived package only. `flow/top_paths.py` listed the worst groups of each run.

## Cause and fix

The drain misses ran from `done_valid` and `done_advance` through the forwarded `drain_k_hot`, the DH flag reduction of the drain's CCW and then either the decode of `drain_k` into `clear_mask` or the rotation of `drain_hot`, eight LUT levels with 8.0 ns of routing. The clear mask is now taken from the one-hot `drain_hot`, and the DH flag is registered for the held CCW and for the one after it, so the forwarded advance only picks between two flip-flops and the flag is the last input of each gate. This change is cycle-exact: a scratch run of tb_classifier with the b64d997 classifier beside it saw no output differ in any clock.

The lookup stage decoded the slot table's and the window map's check bits and, in the same clock, compared OX_ID and device and decoded the window into the 64 `read_hot` and 16 `read_local_hot` flip-flops, which sit with the window state all over the die. A pick stage now registers the decoded words, and the compares and the one-hot decode start from it. This is the pick stage that was tried and taken back in the third round. It adds a clock to every IU, which the cuts below give back.

The in-order path then had these clocks that its function does not need:

- A token that finds the token queue empty still passed through it, two clocks. It now goes straight to the head register. The queue's output first waits in a register of its own, so that no pop of the queue depends on the drain start, and the bypass reads a registered emptiness flag kept from the queue count.
- The drain's first entry was read from the reorder buffer only after the drain started. Until a drain starts, the buffer RAM now reads the entry where the head token's drain will start, and an entry taken while the RAM has read its position since the clock before skips the RAM's read stage.

A drain that started from the token's own entry, without the clock at the head, was tried in 1be233f and 5eff8f5 and taken back in bb7c3c4. The owner check of the arriving token then had to be formed in the clock of its arrival, and `token_lost` ended at 10.9 to 11.5 ns with 16 windows and 12.1 to 12.5 ns with 32.

With 32 windows of W = 4 the window rows are read by 128-way selects, and these paths came up:

- `act_k_ahead` and `act_next_zero` (10.2 to 10.9 ns) read the next expected CCW from its 128-word LUT RAM in the read stage. The RAM is now read in the pick stage and the value kept current in the read stage with the drain's updates, as the RAM would show it.
- Yosys then put `next_k_ram` into a DP16KD and merged the pick stage's window register into its address register, which put the map decode on the address pins (9.95 ns). The RAM is marked for LUT RAM.
- `check_touched` (10.59 ns) ended behind the execute stall, which now reads registered class flags. `passed` adds IUs that are registered a clock before, so the count follows them one clock late.
- `drain_preread`, which at first came from `drain_go` (12.57 ns on disk seed 2 of ca950a1, 10.9 ns of routing), is formed from registers. A binary compare of the window events in `drain_hold`, tried in ca950a1, ended at 11.10 ns and was taken back.

## Clocks through the classifier

The new case `delivery_clocks` of tb_classifier sends each kind of IU into an idle classifier and counts the clocks from the one in which `fr_iu` takes it to the one in which its op is on the op output. It checks the bounds of the specification's "Latency" section, and it fails on the classifier of b64d997.

| IU | b64d997 | ef412a7 |
|---|---|---|
| first command (admitted) | 13 | 13 |
| credited command, in order (k equals the next expected) | 17 | 15 |
| late command that completes the in-order run | 17 | 15 |
| held command released by it, counted from the late command | 18 | 17 |
| data header, in order | 17 | 15 |
| retried command | 13 | 13 |
| data header of a windowless exchange | 13 | 13 |

Ordering, admission and the park-link rules are unchanged: tokens still leave the queue in arrival order, a bypass happens only with the queue, its output register and the head empty, and the first, retried and windowless IUs still take the direct queue. Three cases of tb_classifier waited a fixed number of clocks after their last IU and failed with the pick stage. `admission_fill_slice` now waits for the classifier to go quiet: its last op leaves one clock later than at b64d997 (clock 3,152 against 3,151), but the deeper pipeline accepts the last IU five clocks earlier, so the fixed wait after it came six clocks short. `held_iu_window_release` waits for the held command to reach the execute stage, and leaves 12 clocks instead of 8 between its in-order fillers, so that each filler's token is counted before the next is sent. `park_order_same_device` failed only because the case before it left three ops late. The specification states none of these waits.

## Runs

Sixteen windows of W = 8 per slice, the package as committed:

| RTL | Disk 1 | Disk 2 | Disk 3 | Disk 4 | Tape 1 | Tape 2 | Tape 3 | Tape 4 |
|---|---|---|---|---|---|---|---|---|
| b64d997 | 96.96 | 104.80 | 103.53 | 101.69 | 98.96 | 104.16 | 107.67 | 104.56 |
| bb33fcc | 91.69 | 91.50 | 90.14 | 86.81 | not run | not run | not run | not run |
| 5eff8f5 | 89.79 | 89.66 | stopped | stopped | stopped | stopped | stopped | stopped |

Seeds 1 and 2 of b64d997 are those of `make classifier-ooc` at b64d997 and in `make full` at 71e7608. Seeds 3 and 4 are `make BUILD=... classifier-ooc CLASSIFIER_SEEDS="3 4"` on an archive of f1ce57b, the first time they were run; their worst groups were `done_clear` (disk seed 3, 9.66 ns) and `read_local_hot` (the other three, 9.29 to 9.83 ns). The runs of bb33fcc and 5eff8f5 all ended in `token_lost` (10.9 to 11.5 ns), and the others were stopped once that was clear.

Thirty-two windows of W = 4 per slice:

| RTL | Disk 1 | Disk 2 | Disk 3 | Disk 4 | Tape 1 | Tape 2 | Tape 3 | Tape 4 |
|---|---|---|---|---|---|---|---|---|
| 5eff8f5 | 80.03 | 82.43 | 81.61 | stopped | stopped | stopped | stopped | stopped |
| bb7c3c4 | 101.21 | 94.46 | 102.68 | 100.31 | 95.30 | 100.54 | 103.32 | 99.07 |
| ca950a1 | 93.90 | 79.57 | 93.54 | stopped | stopped | stopped | stopped | stopped |
| bf58df3 | 100.96 | 99.78 | 93.17 | stopped | stopped | stopped | stopped | stopped |
| a02ef24 | 93.08 | 94.07 | 95.37 | 95.00 | 90.87 | 90.79 | 96.17 | stopped |
| ef412a7 | 98.16 | 99.91 | 96.40 | 101.98 | 95.84 | 102.23 | 95.47 | 96.69 |

The classifier of b64d997 was not run with 32 windows. A run was stopped when its first results showed the path that the next commit changed. At ef412a7 the Yosys counts are 11,368 LUT4, 6,121 FF, 425 DPR16X4 and 26 DP16KD (disk) and 11,341 LUT4 (tape). With 16 windows, b64d997 had 9,454 LUT4, 5,294 FF, 369 DPR16X4 and 26 DP16KD.

The check at ef412a7, 32 windows of W = 4:

```
report                                    fmax MHz  LUT4+RAM     FF  DP16KD
build/ooc_w32f/disk_seed1.json               98.16     14498   6121      26  MISSES 100 MHz
build/ooc_w32f/disk_seed2.json               99.91     14498   6121      26  MISSES 100 MHz
build/ooc_w32f/disk_seed3.json               96.40     14498   6121      26  MISSES 100 MHz
build/ooc_w32f/disk_seed4.json              101.98     14498   6121      26  meets 100 MHz
build/ooc_w32f/tape_seed1.json               95.84     14473   6121      26  MISSES 100 MHz
build/ooc_w32f/tape_seed2.json              102.23     14473   6121      26  meets 100 MHz
build/ooc_w32f/tape_seed3.json               95.47     14473   6121      26  MISSES 100 MHz
build/ooc_w32f/tape_seed4.json               96.69     14473   6121      26  MISSES 100 MHz
```

| Run | Worst group | Arrival, ns | Path |
|---|---|---|---|
| disk 1 | `read_one_row` | 10.19 | first-command DH decode, flag rows of the slice, `read_move` select |
| disk 2 | `read_one_row` | 10.01 | the same |
| disk 3 | `read_one_row` | 10.37 | `fifo_full`, the execute stall, `read_move`, flag rows |
| disk 4 | `read_one_row` | 9.81 | as disk 1 |
| tape 1 | `dh_after` | 10.43 | head token's window into the DH flag RAM's read address, 128 words, and the position select |
| tape 2 | `rob_valid` | 9.78 | the window state's entry bits |
| tape 3 | `g_free[2].u_free.spare_slot` | 10.47 | free-list valid, park head, resume choice into the free list's enable |
| tape 4 | `read_one_row` | 10.34 | as disk 1 |

The second and third groups are `cur_valid` (the drain window's entry bits, a 128-way and-or, 9.69 to 10.34 ns), `check_touched` (9.62 to 9.86 ns), `drain_lost` and `act_next_zero`. None of the groups named at b64d997 is among them, and no run ends in the token queue any more.

## What the runs show

The drain and lookup misses of b64d997 are gone, and so are the paths that this round's own cuts put on top. With 128 windows the classifier misses 100 MHz on six of eight runs by 0.1 to 4.7%, and the leading paths are the 128-way selects of the window state (the flag rows of the read and head slices, the drain window's entry bits, the DH flag RAM of 128 words) and the execute stall that reaches every stage's move. Between neighbouring commits the same seed moved by up to 15 MHz (disk seed 2: 94.46, 79.57, 99.78) while the logic of the leading path was unchanged, so single runs do not rank the changes. The next steps would be a register on the decoded first-command DH bit, which reaches every window's flag through `one_next` (read through a non-pipelined block RAM, the decode fits in the clock before the window event), and row selects that take the stage moves only at their last gate.

## Tests

| Check | Result at ef412a7 |
|---|---|
| `make engine-test` | 92 passed, 0 failed |
| `make TB_JOBS=3 TB_BUILD_JOBS=3 tb-test` | 86 passed, 0 failed, 0 known |
| `make lint` | clean, both images |
| tb_classifier `delivery_clocks` | first 13, in order 15, late 15, held 17, data header 15, retried 13, windowless data header 13 clocks |

The new case was seen to fail on the classifier of b64d997 (in order 17 and held 18 clocks against bounds of 15 and 17). The drain change of e7cbcc7 was compared clock by clock with b64d997 in a scratch copy of tb_classifier that ran both classifiers side by side, and so were a02ef24 with bf58df3, with no output differing. Before the head wait was restored, a scratch check in the RTL confirmed at every drain start that the head token's own entry was the window's next expected one, over 86 drain starts in tb_classifier and 35,804 in the 39 disk runs of the ci group of `tb/top/run_suite.sh` at 1be233f. One start differed, in the `error` test, for a released window whose drain then delivered nothing.

## Failed or unchecked

- 100 MHz is not met at ef412a7 with 32 windows of W = 4: six of eight runs miss, the worst at 95.47 MHz (tape seed 3). With 16 windows of W = 8 the final RTL was not run. The only runs at that size with this round's changes (bb33fcc, 5eff8f5) missed on `token_lost`, which bb7c3c4 took out.
- The figures come from a scratch script with the target's commands, three runs at a time. `make classifier-ooc CLASSIFIER_SEEDS="1 2 3 4"` places all four seeds of an image at once, which the three cores of this round did not allow.
- `flow/top_paths.py` rejected two passing runs of bb7c3c4 (disk seed 4, tape seed 2), whose critical path ended at a DP16KD address pin: it adds no setup time for block RAM pins, so its worst endpoint (9.79 ns) differed from nextpnr's (9.97 ns) by more than its 1% tolerance, and `make classifier-ooc` would stop there although the run met 100 MHz.
- `passed` now follows its IUs one clock late. The top-level testbench's check waits for two quiet clocks, which covers it, but the monitor was not run with a planted count at this commit.
- A token that arrives in the clock in which the head is popped now goes through the token queue, three clocks instead of none. The clock counts above are for an idle classifier, and the rate runs were not repeated, so the effect at the rated load is not measured.
- The scratch checks (the side-by-side comparison, the own-entry check and the bounded waits added to find the three cases' cause) are not part of the tree.
- The rate group, `make tb-icarus`, the netlist smoke test, `make engine-plant` and the mutation table were not run, and neither image was placed and routed in full with this classifier.
