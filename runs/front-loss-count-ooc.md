# Front-loss count rule out of context

The slice, the park manager and the classifier were synthesized and placed out of context at 100 MHz with the committed targets (`make slice-ooc`, `make engine-ooc`, `make classifier-ooc`), seeds 1 and 2 each, before the count rule at 641dc0b and after it. LUT4, DPR16X4 and FF are the Yosys counts, LUT4+RAM the nextpnr TRELLIS_COMB figure of `tb/slice/ooc_check.py`. The Yosys counts of the intermediate slice and classifier runs were overwritten by the next run and are not kept, and their FF are nextpnr's.

## Runs

| Run | Unit | LUT4 | DPR16X4 | LUT4+RAM | FF | DP16KD | Seed 1 MHz | Seed 2 MHz |
|---|---|---|---|---|---|---|---|---|
| 641dc0b | slice, disk | 6,762 | 135 | 8,118 | 6,782 | 28 | 120.32 | 114.44 |
| 641dc0b | slice, tape | 6,802 | 133 | 8,180 | 6,735 | 28 | 113.43 | 114.88 |
| 641dc0b | park manager | 1,816 | 17 | 2,552 | 1,918 | 8 | 111.04 | 113.78 |
| 641dc0b | classifier, disk | 12,003 | 425 | 15,307 | 6,734 | 30 | 93.48 | 97.64 |
| 641dc0b | classifier, tape | 12,028 | 425 | 15,334 | 6,734 | 30 | 99.67 | 93.39 |
| 6203df7 | slice, disk | not kept | not kept | 8,673 | 7,004 | 29 | 109.61 | 105.25 |
| 6203df7 | slice, tape | not kept | not kept | 8,656 | 6,957 | 29 | 95.40 | 103.44 |
| 6203df7 | park manager | 2,194 | 17 | 2,940 | 2,280 | 12 | 118.76 | 111.77 |
| 6203df7 | classifier, disk | not kept | not kept | 15,346 | 6,755 | 30 | 95.16 | 92.92 |
| 6203df7 | classifier, tape | not kept | not kept | 15,342 | 6,755 | 30 | 83.54 | 97.65 |
| 1689a81 | slice, disk | 7,256 | 135 | 8,696 | 7,009 | 29 | 105.05 | 109.84 |
| 1689a81 | slice, tape | 7,241 | 133 | 8,703 | 6,962 | 29 | 108.94 | 100.51 |
| 999c5db | classifier, disk | 12,047 | 425 | 15,351 | 6,756 | 30 | 98.71 | 93.66 |
| 999c5db | classifier, tape | 12,064 | 425 | 15,370 | 6,756 | 30 | 98.17 | 95.27 |
| ee894b4 | slice, disk | 7,190 | 135 | 8,628 | 7,009 | 29 | 109.39 | 109.19 |
| ee894b4 | slice, tape | 7,201 | 133 | 8,661 | 6,962 | 29 | 112.28 | 113.31 |

The park manager did not change after 6203df7, and the scheduler and the status builder did not change at all (123.27 and 125.99, 150.72 and 147.56 MHz in both runs).

## Cause and fix

The first form of the slice compared an up op's count with the slice's count in P, straight from the op FIFO's LUT RAM, and the result started the sweep. The tape image missed 100 MHz on seed 1 by that path:

```
Info:      logic  0.21  2.90 Source op_fifo.storage.0.16$DPRAM_COMB3.F
Info:      logic  0.21  3.65 Source front_up_LUT4_B_Z_LUT4_Z_2.F
Info:      logic  0.21  5.76 Source front_down_LUT4_C_Z_LUT4_Z.F
Info:      setup  0.36 10.48 Source sweep_index_TRELLIS_FF_Q.LSR
```

The compare is now registered in the clock before the op is taken, and an up op waits a clock at the head of the op FIFO for it (1689a81). The same commit registers a first command's outcome (open, refused, ended at once, quiet) in M, with `back_down` as the operation ahead leaves it, so X only adds the slot's open bit. The tape image then met the target on both seeds, but seed 2 by 0.5% on an X-to-W path from the merged EXCH word through `early_end` into the count's select and its CCU2C chain. Every operation that is not quiet now writes the slice's count into its slot, which equals the rule wherever the count is used again and keeps the ending decisions out of the select (ee894b4). That gave 109 to 113 MHz.

In the classifier, the flag of a first command with an older count joined the free-list pop, which went to 9 LUT levels and 83.54 MHz on tape seed 1:

```
 1.    11.97   -1.97  g_free[0].u_free.spare_slot_TRELLIS_FF_Q_3.CE
     cone of 9 LUT levels at most, launched from g_free[0] 2, plan_resume_TRELLIS_FF_Q_3 1, exe_slice_hot_TRELLIS_FF_Q_1 1, drain_bus_valid_TRELLIS_FF_Q 1, fifo_full_TRELLIS_FF_Q 1, exe_old_TRELLIS_FF_Q 1
```

A first command with the current count is now one flop (`exe_first_new`) in place of the first-command flag and the age flag (999c5db). The classifier still misses 100 MHz on every seed, as it did before, and its worst seed went from 93.39 to 93.66 MHz.

## Not checked

Only seeds 1 and 2 were run for each unit. The full images were not placed and routed with the change.
