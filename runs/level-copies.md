# Front level copies in every slice

A trial place and route of the tape image with the RTL of 6815885 and the committed shell lock missed the engine clock at 70.66 MHz against 75. Its critical path started at `x_old_now` of slice 3 and crossed the die into slice 0:

```
u_engine.g_slice[3].u_slice.x_old_now (X50/Y29) -> 5.06 ns routing -> slice 0 (X84/Y87)
x_old_ahead -> exch_pending_w -> x_holds_pre -> x_single_pre -> x_waits_pre -> end_context -> early_end
-> abort_record -> w_exch LSR: 10 LUT levels, 2.69 ns logic, 11.47 ns routing, -0.82 ns
```

The next paths ended in slice 0's `w_make_record`, `w_kick`, `w_event_due` and `wd`, all launched in part from one cell of slice 3.

## Cause and fix

Every slice registers the same synchronized front level in the same clock, and `x_old_now` is that level's fall registered once more. Yosys' `opt_merge` found the four slices' registers identical and kept one of each, so one flip-flop drove the X-stage decisions of all four slices. The park manager registers the same front and back-end levels, and its registers absorbed the slices' `front_level` and `back_was_up` too. The 16-bit fall counters were not merged, because each feeds back on itself.

The level, the fall flag and the back-end level of every slice, and the park manager's two levels, are now registered in processes of their own that carry `keep`, which `opt_merge` honours for the cells of the process. An attribute on the variable alone goes to the wire and does not stop the merge. The slice out of context did not show `x_old_now` on its worst path in any of the four runs, so the cone into the `w_exch` reset was not changed.

## Netlist

The engine of the tape image was synthesized with `flow/synth_block.tcl` before (c5e993b) and after the change, and the registers were counted by the nets they drive. `make synth-tape` joined the new engine with the shell, and the joined netlist holds the same four `x_old_now` cells.

| Register | Before | After |
|---|---|---|
| `x_old_now` | 1 (in slice 3) | 4 |
| slice `front_level` | 1 (the park manager's level) | 4, and the park manager's own |
| slice and park `back_was_up` | 1 (the park manager's) | 5 |
| slice `front_falls` | 4 x 16 | 4 x 16 |
| engine LUT4 | 50,685 | 50,729 |
| engine FF | 48,223 | 48,234 |

The joined tape image has 56,830 LUT4 and 55,208 FF.

## Out of context

`make slice-ooc` and `make engine-ooc` for the park manager, at 100 MHz on seeds 1 and 2. The "before" figures are those of the last records of each unit (the EXCH state copy for the slice, the park status hold for the park manager).

| Unit | Run | LUT4 | FF | DP16KD | Fmax MHz |
|---|---|---|---|---|---|
| slice, disk | before | 7,251 | 6,994 | 29 | 110.74, 102.64 |
| slice, disk | after | 7,245 | 6,994 | 29 | 114.27, 110.77 |
| slice, tape | before | 7,284 | 6,947 | 29 | 106.60, 108.74 |
| slice, tape | after | 7,370 | 6,947 | 29 | 104.98, 115.09 |
| park manager | before | 2,201 | 2,280 | 12 | 108.26, 109.87 |
| park manager | after | 2,199 | 2,280 | 12 | 108.39, 115.33 |

The worst paths after the change were `w_first` into a `w_exch` enable (disk seed 1, 8.75 ns), `x_k_ahead_up` into the new DEV word (disk seed 2, 9.03 ns), a `w_exch` bit into a `w_dev` enable (tape seed 1) and `window_busy` into the reset of `sweep_index` (tape seed 2).

### Failed or unchecked

* The image was not placed and routed again, so the effect on the 75 MHz engine clock is not measured.
* The slice runs report only their worst path, so whether `x_old_now` is among the next paths out of context was not checked.
* The tape slice's LUT4 count rose by 86 while the disk slice's fell by 6, from the same change, which is mapping spread rather than logic added.
