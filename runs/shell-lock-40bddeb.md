# Shell lock of revision 1, taken at 40bddeb

The shell's revision 1 changes the SRAM controller (output enable a clock ahead of the first write data, three idle command clocks after a read and one after a write), the LINK_LOSS_LIMIT floor of 5, and the transmit PLL unlock, which now stops the producer 4 register clocks ahead of the endpoint reset. Its netlist differs from the one locked at 317f07b, so every locked run refused it, and the lock was taken again once, from a new reference run.

`make FREEZE_SHELL=0 lock` ran from a clean clone of 40bddeb into an empty build folder, with an empty HOME, beside the unit and top-level simulations of the engine work (load average 10 to 13). The engine in that clone is that of 45cf4de. Disk seed 1 was placed freely (the shell units in their floorplan regions) and routed, and `flow/extract_shell_placement.py` wrote 15,513 shell cells to constraints/shell_placement.txt with the shell netlist's digest (d96298b8...). The lock of 317f07b held 15,461 cells.

## Reference run

| Figure | Disk seed 1 at 40bddeb |
|---|---|
| Placement (SA) | 710 s |
| Router1 | 1,782 s |
| Engine clock | 81.61 MHz against 75 (1.08 ns by `flow/top_paths.py`) |
| Link clocks | front RX 146.71, front TX 163.56, back-end RX 145.52, back-end TX 164.88 MHz against 120 |
| SRAM, register clocks | 159.26 against 125, 130.11 against 50 MHz |
| Hold | no violation reported |
| Crossings | 365 crossing nets over 20 clock pairs within their bounds; 8 DCCA outputs on the clock network |
| LUT4, FF, DP16KD | 66,233, 53,818, 164 |

The engine clock's first paths end at the shell counters' prescaler (a locked shell cell), the classifier's `cur_valid`, a slice's event link ready and the engine's event register, as at 45cf4de:

```
 1.    12.25    1.08  u_shell.counters.prescale_TRELLIS_FF_Q_3.DI
 2.    12.24    1.09  u_engine.u_classifier.cur_valid_TRELLIS_FF_Q_5.DI
 3.    12.19    1.14  u_engine.g_slice[2].u_ev_link.out_ready_TRELLIS_FF_Q.DI
 4.    12.02    1.31  u_engine.events_held_TRELLIS_FF_Q_17.DI
```

## SRAM output enable

`flow/check_sram_oe.py` on the reference run: the enable flip-flop reaches the T inputs of the 36 data pads in 1.98 to 4.30 ns (t_oe 3.98 to 8.80 ns with the assumed 2.0 to 4.5 ns of clock network and pad), and the margins are 5.00 ns (first write setup), 5.59 ns (read to write), 7.90 ns (write to read) and 0.88 ns (last write hold), all above the 0.5 ns rule. Without the idle clock after a write, the write-to-read gap would have been -0.10 ns.

The picture shell-lock-40bddeb.png shows the placement of the reference run, one pixel per BEL.

Not run here: the other seeds, the tape image and the identity check; they run locked in the next full run.
