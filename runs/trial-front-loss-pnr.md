# Trial place and route of the front-loss count rule

Two locked runs checked the closure of the front-loss count rule before the next full run. Each ran from a scratch clone of main at 92d3cfe (shell revision 1 and its lock) merged with the engine branch of the time, with `make -j4 FREEZE_SHELL=1` on the committed seeds, disk seed 4 and tape seed 1, beside the unit and top-level simulations of the same work (load average 9 to 13). They are trials, not release runs: neither is a clean checkout of a commit on main.

## First trial: engine of 6815885

The RTL of the count rule, with the classifier's free-list recovery and window-map check, before the park manager's status hold.

| Run | Engine clock | Other clocks | SRAM enable check | Crossings | Router1 |
|---|---|---|---|---|---|
| disk seed 4 | 77.9 MHz, met | all met, no hold violation | pass, t_oe 3.98 to 9.96 ns | 365 nets within bounds | 3,025 s |
| tape seed 1 | 70.66 MHz, missed | all met, no hold violation | pass, t_oe 4.05 to 9.49 ns | 365 nets within bounds | 2,825 s |

The tape run missed on a path that started at `x_old_now` of slice 3 and ended in slice 0:

```
clk-to-q 0.46  0.46 Source u_engine.g_slice[3].u_slice.x_old_now_TRELLIS_FF_Q.Q
routing  5.06  5.52 Net u_engine.g_slice[0].u_slice.x_old_now (50,29) -> (84,87)
...                 x_old_ahead, exch_pending_w, x_holds_pre, x_single_pre, x_waits_pre, end_context, early_end, abort_record
setup    0.36 14.15 Source u_engine.g_slice[0].u_slice.w_exch_TRELLIS_FF_Q_11.LSR
2.69 ns logic, 11.47 ns routing
```

Every slice registers the same front level and count in the same clock, so Yosys merged the four slices' identical registers into one cell, which then drove all four slices across the die. The next four paths of the run (`w_make_record`, `w_kick`, `w_event_due`, `wd` of slice 0) were launched partly from the same cell. The disk run met with 0.50 ns on the same kind of path inside slice 3 (`w_exch` reset), then slice 0's `w_make_record`.

The fix keeps each slice's front level, fall flag and back-end level, and the park manager's two levels, as flip-flops of their own (41f8d34, run record "Front level copies"): the synthesized tape engine has 4 `x_old_now` registers instead of 1, for 44 LUT4 and 11 FF.

## Second trial: engine of 41f8d34

The count rule with the status hold, the EXCH state copy and the register copies.

| Run | Engine clock | Other clocks | SRAM enable check | Crossings | Router1 |
|---|---|---|---|---|---|
| disk seed 4 | 79.1 MHz, met | all met, no hold violation | pass, t_oe 3.94 to 9.53 ns | 365 nets within bounds | 4,025 s |
| tape seed 1 | 80.3 MHz, met | all met, no hold violation | pass, t_oe 3.98 to 9.67 ns | 365 nets within bounds | 2,860 s |

Both runs placed the 15,513 shell cells of the lock at the same BELs as the lock's reference run (identity check passed), and the clock network used 8 DCCA in each. The tape image had 70,299 LUT4 (84%), 55,208 FF and 172 DP16KD.

The three worst engine paths, slack in brackets:

| Run | First | Second | Third |
|---|---|---|---|
| disk seed 4 | scheduler `g_cpl[2]` stored (0.69 ns) | slice 0 `dev_table` DOB9 (0.83 ns) | shell prescaler (1.03 ns) |
| tape seed 1 | shell prescaler (0.88 ns) | classifier `dh_here` (1.06 ns) | classifier free list `restore_slot` CE (1.29 ns) |

No path of the tape run now starts at a level register shared by several slices. These two runs are one seed of each image; the other six runs of the release are in its own record.
