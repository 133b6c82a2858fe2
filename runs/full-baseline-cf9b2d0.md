# Full disk image at cf9b2d0: routed baseline before the engine boundary work

We routed the disk image of cf9b2d0 (seed 1, no floorplan regions, shell placed freely by the pre-place script) to get the engine clock's worst paths before registering the unit boundaries, so each later change can be measured against it. Three runs were started side by side from the same joined netlist, Yosys 0.69 with read_slang and nextpnr-ecp5 0.11.1, `--no-promote-globals --pre-place flow/lock_shell.py --detailed-timing-report --seed 1`:

| Run | Placer, router | Threads | Result |
|---|---|---|---|
| A | static, router2 | 4 | placed in 16 minutes (SA refinement 566 s), routed in 8 (router2 475 s), 24 minutes in all |
| B | heap, router1 (the flow default of cf9b2d0) | 2 | stopped after 30 minutes in routing with about two thirds of the arcs left |
| C | heap, router2 | 4 | stopped in router2's first iterations when A had finished |

Run A is the baseline. The static placer without regions legalised without trouble, and its wire length after refinement was 318k against 467k for the heap placer, so the regions rather than the static placer were behind the stalls recorded in runs/placer-c86951b.md. The flow should run the static placer and router2.

## Clocks after routing (run A)

| Clock | Target (MHz) | Reached (MHz) |
|---|---|---|
| Engine | 75 | 42.78 |
| Register | 50 | 110.72 |
| SRAM | 125 | 135.54 |
| Front TX | 120 | 126.73 |
| Front RX | 120 | 127.73 |
| Back-end TX | 120 | 140.61 |
| Back-end RX | 120 | 131.84 |

nextpnr reported no hold violation on any clock, where the runs at 97b06ec had 28 to 51 on the link clocks. The DCCAs added behind each CLKDIVF since then are the likely cause. `flow/check_crossings.py` passed with 359 crossing nets over 20 clock pairs, the synchronizer second stages at 2.90 ns worst against their 3.00 ns bound, which is too close to rely on.

```
Info: 	          TRELLIS_FF:   37870/  83640    45%
Info: 	        TRELLIS_COMB:   50648/  83640    60%
Info: 	        TRELLIS_RAMW:    1007/  10455     9%
Info: 	              DP16KD:     147/    208    70%
```

## Worst engine paths

nextpnr prints one critical path per clock:

```
Info:   clk-to-q  0.46  0.46 Source u_engine.g_slice[2].u_slice.init_busy_TRELLIS_FF_Q.Q
Info:    routing  4.67  5.13 Net u_engine.g_slice[2].u_slice.init_busy (20,23) -> (57,57)
Info:    routing  2.50  8.58 Net eng_ready (57,57) -> (79,72)
Info:    routing  2.97 11.75 Net u_shell.bd_rec_valid_LUT4_A_Z[0] (79,72) -> (22,72)
Info:    routing  2.29 14.50 Net ft_iu_ready (22,72) -> (54,71)
Info:    routing  3.08 18.39 Net u_engine.u_status.iu_bytes_LUT4_Z_1_C[1] (54,65) -> (54,61)
Info:      setup  0.00 23.38 Source u_engine.u_park.u_status.u_ram.stored_code_TRELLIS_FF_Q_4.CE
Info: 2.33 ns logic, 21.05 ns routing
```

The path leaves a slice, forms `eng_ready` in the engine, gates the shell's port logic, passes the front TX ring's write logic into `ft_iu_ready`, and comes back into the status builder and the park's status FIFO. It crosses the die three times in one clock with 11 LUT levels.

To see more than one path we wrote `flow/top_paths.py`. nextpnr's report gives the arrival time at every register input for each launching clock, so the script ranks every engine-clock endpoint, keeps the worst of each register group, and walks each endpoint's input cone back to its launching registers. It fails unless its worst endpoint equals the frequency in the log within 1%, and it did fail when given a log edited to 52.78 MHz. Its ten worst groups for run A:

| # | Arrival (ns) | Endpoint | Units launching into the cone |
|---|---|---|---|
| 1 | 23.38 | park status FIFO `stored_code` CE | shell front link, park, status builder, shell, slices 0 and 2 |
| 2 | 23.14 | park status FIFO `stored` DI | park, shell front link, status builder, slices |
| 3 | 23.14 | park status FIFO `read_pointer` CE | as 1 |
| 4 | 22.34 | park status FIFO `valid` CE | as 1 |
| 5 | 22.14 | slice 2 record FIFO `count` | shell back link, shell, all four slices |
| 6 | 21.29 | slice 3 event FIFO `count` | shell front link, slice 3, status builder, slices 0 and 2 |
| 7 | 20.97 | scheduler `bd_rec_data` CE | shell back link, shell, all four slices |
| 8 | 20.62 | back link RX event counter CE (shell) | trace, back link, classifier, scheduler, front link |
| 9 | 20.53 | status builder `ft_iu_tag` LSR | shell front link, status builder, slices |
| 10 | 20.21 | status builder `ft_iu_data` LSR | shell front link, all four slices, status builder |

Every cone reaches into the shell's engine-clock logic and across several units. The ready of the front TX path (`ft_iu_ready`) sets the status builder's load, which sets `ev_ready` to the slices and the park. The ready of the back-end path (`bd_rec_ready`) and the scheduler's round robin over four `rec_valid` set each slice's record FIFO. The engine's event lines reach the shell's counters without a register. The fix is to register every interface between units and at the shell boundary, in both directions, which is the next step.

## Not done

* Runs B and C were stopped, so the heap placer's routed figure at this commit is unknown.
* No tape run, no locked run and no identity check were made at this commit. The committed shell lock is still the one taken at 97b06ec.
* The crossing check passed, but nothing keeps the synchronizer pairs together, so the next placement can break it.
