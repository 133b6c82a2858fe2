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
