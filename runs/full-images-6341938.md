# Full images at 6341938: new shell lock, locked runs, four seeds each

We took the shell lock again from the current shell and then placed both images of 6341938 on four seeds each. That commit has every engine link registered, the shell boundary registered, 16 credit windows of W = 8 per slice, the classifier of d137e7e and the slice of f371dfe. All runs used Yosys 0.69 with read_slang and nextpnr-ecp5 0.11.1 with the flow's options: `--no-promote-globals --placer static --router router2 --threads 2 --pre-place flow/lock_shell.py --pre-route flow/pair_synchronizers.py --detailed-timing-report`, `FICON_FLOORPLAN=0`. No run routed the final netlists, so this record has no routed figure at 6341938.

## Shell lock

The reference run joined the shell netlist of the current shell with the engine netlist of cf9b2d0, which is smaller and routes quickly, because only the shell's cells go into the lock. It placed and routed in 24 minutes on seed 1 (router2 407 s) with every shell clock met and no hold violation:

| Clock | Target (MHz) | Reached (MHz) |
|---|---|---|
| Front TX | 120 | 135.91 |
| Front RX | 120 | 138.05 |
| Back-end TX | 120 | 138.72 |
| Back-end RX | 120 | 138.45 |
| SRAM | 125 | 146.56 |
| Register | 50 | 98.38 |
| Engine (cf9b2d0 engine) | 75 | 50.09 |

```
check_crossings: lockref: synchronizer hops: 217 from 217 first flops, worst 1.30 ns, bound 3.00 ns, and 164 capture registers left to setup timing
check_crossings: lockref: PASS, 363 crossing nets over 20 clock pairs within their bounds
check_clock_routes: PASS, 8 DCCA outputs on the clock network, 0 of them also forwarded to a pin
extract_shell_placement: 15138 shell cells to constraints/shell_placement.txt.part
```

The lock was committed at 40f2fc6. `runs/shell-lock-40f2fc6.png`, drawn by `flow/plot_placement.py` from this run, shows each unit in its own colour. Its engine is the cf9b2d0 engine, not the final one.

## Locked runs

All eight runs with the shell locked (`make FREEZE_SHELL=1`) placed and then stopped before routing:

```
pair_synchronizers: 194 pairs already in one tile, 0 moved together, 23 fixed within 2 tiles, 0 left apart
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: bel != BelId() (/.in/nextpnr/ecp5/arch.cc:282)
```

A pre-route script that lists every cell without a BEL, run on disk seed 1, found two engine flip-flops that the static placer had left unplaced:

```
lockdebug: 2 cells without a bel
lockdebug: unplaced TRELLIS_FF u_engine.u_classifier.drain_first_TRELLIS_FF_Q
lockdebug: unplaced TRELLIS_FF u_engine.ack_valid_TRELLIS_FF_Q
```

`u_engine.ack_valid` registers `ft_ack_valid`, which the shell forms in a LUT (`front_ack_valid && port_open && front_up`). The packer puts that LUT and the engine flip-flop on its DI into one cluster, and with the LUT locked the flip-flop can only go into the locked LUT's slice position, which a locked shell flip-flop already holds. We expect the same kind of cluster behind `drain_first` but did not trace it. The placer did not report either cell. The fix is either a LUT of the engine's own between each shell output and its first engine register, or a pre-place step that moves a free flip-flop clustered with a locked LUT onto its M input, as `flow/lock_shell.py` already does for locked flip-flops. Neither was made, so no locked run and no identity check exist for the current shell.

## Free runs

The eight runs were then made with the shell placed freely. Placement took 13 to 14 minutes of SA refinement. Router2 did not converge in any of them: its overused wires fell to a minimum of 1,200 to 2,000 around its twentieth iteration and then grew again, for example on disk seed 4:

```
Info:     iter=10 wires=1302957 overused=3913 overuse=3941 archfail=NA
Info:     iter=20 wires=1314468 overused=1271 overuse=1271 archfail=NA
Info:     iter=30 wires=1320672 overused=1227 overuse=1234 archfail=NA
Info:     iter=40 wires=1325759 overused=1732 overuse=1740 archfail=NA
```

After about 35 minutes of routing the eight runs stood at 4,300 to 8,400 overused wires and still rising, and they were stopped unfinished. The placer's estimates, which are not timing after routing, were:

| Run | Engine | Front TX | Front RX | Back-end TX | Back-end RX | SRAM | Register |
|---|---|---|---|---|---|---|---|
| disk 1 | 60.88 | 114.61 | 75.77 | 141.74 | 125.88 | 146.61 | 108.77 |
| disk 2 | 54.31 | 143.00 | 87.54 | 169.55 | 113.69 | 133.89 | 88.87 |
| disk 3 | 59.34 | 124.77 | 82.42 | 157.60 | 136.89 | 147.95 | 80.26 |
| disk 4 | 53.18 | 105.99 | 82.90 | 103.51 | 134.28 | 151.33 | 101.70 |
| tape 1 | 53.28 | 138.24 | 82.90 | 148.06 | 110.13 | 139.18 | 91.76 |
| tape 2 | 43.69 | 160.26 | 82.90 | 117.01 | 117.32 | 154.66 | 86.68 |
| tape 3 | 61.26 | 134.28 | 80.53 | 125.68 | 124.77 | 119.16 | 87.76 |
| tape 4 | 57.88 | 116.51 | 79.62 | 139.35 | 140.57 | 113.40 | 82.61 |

At cf9b2d0 the same placer estimated the engine at 34.79 MHz and routing gave 42.78, and it estimated the front RX clock at 88.64 and routing gave 127.73, so these estimates are pessimistic by a quarter or more. The image is now 71% of the device's LUT sites:

```
Info: 	        TRELLIS_COMB:   59822/  83640    71%
Info: 	          TRELLIS_FF:   51542/  83640    61%
Info: 	        TRELLIS_RAMW:    1119/  10455    10%
Info: 	              DP16KD:     154/    208    74%
```

The routed figures closest to the final design are those of the earlier commits:

| Commit | Engine | Shell | Routed engine (MHz) | Shell clocks | Hold violations |
|---|---|---|---|---|---|
| cf9b2d0 | as found, 8 windows | as found | 42.78 | all met | 0 |
| 7346c4f | every unit link registered, 8 windows | registered boundary not yet in | 56.90 | met | not read |
| 6879e76 | cf9b2d0 engine | registered boundary, final shell RTL | 60.34 | all met | 0 |

The first is runs/full-baseline-cf9b2d0.md and the second runs/engine-units-ooc.md. The third was placed with the heap placer and routed with router1 on seed 1 from a tree with the final shell RTL and the cf9b2d0 engine, with the shell placed freely and no synchronizer pair placement; one synchronizer hop was 3.58 ns against 3.00. Its logs were not kept in the repository.

## Resources per unit

From the joined netlists of 6341938 before packing (`flow/unit_resources.py build/flow/<image>/joined.json`). A CCU2C counts as two LUT4 and a TRELLIS_DPR16X4 as four LUTs of LUT RAM. The engine links are the register slices between the units and at the shell boundary.

| Unit | Disk LUT4 | Disk LUT RAM | Disk FF | Disk DP16KD | Tape LUT4 | Tape LUT RAM | Tape FF | Tape DP16KD |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| slice 0 | 6,607 | 536 | 6,604 | 28 | 6,686 | 528 | 6,559 | 28 |
| slice 1 | 6,637 | 536 | 6,604 | 28 | 6,681 | 528 | 6,559 | 28 |
| slice 2 | 6,633 | 536 | 6,604 | 28 | 6,709 | 528 | 6,559 | 28 |
| slice 3 | 6,631 | 536 | 6,604 | 28 | 6,723 | 528 | 6,559 | 28 |
| classifier | 9,439 | 1,332 | 5,073 | 22 | 9,557 | 1,332 | 5,073 | 22 |
| dispatch scheduler | 632 | 320 | 543 | 0 | 632 | 320 | 543 | 0 |
| status builder | 429 | 0 | 112 | 0 | 418 | 0 | 112 | 0 |
| park and retry manager | 1,972 | 36 | 1,658 | 8 | 1,711 | 36 | 1,658 | 8 |
| engine links, trace and top | 5,493 | 420 | 11,006 | 0 | 5,638 | 420 | 11,006 | 0 |
| front link endpoint | 2,487 | 168 | 2,157 | 4 | 2,487 | 168 | 2,157 | 4 |
| back-end link endpoint | 1,982 | 56 | 1,731 | 4 | 1,982 | 56 | 1,731 | 4 |
| SRAM controller | 444 | 0 | 800 | 0 | 444 | 0 | 800 | 0 |
| host port, clocks, resets, monitors | 2,275 | 0 | 2,142 | 4 | 2,275 | 0 | 2,142 | 4 |
| total | 51,661 | 4,476 | 51,638 | 154 | 51,943 | 4,444 | 51,458 | 154 |

## Not done

* No routed figure, hold figure, crossing check, clock-route check or top-path list of the final netlists, and no bitstream.
* No locked run and no identity check on the current shell. The committed lock is from the reference run above.
* Router2 diverged on all eight runs; router1 and the heap placer were not tried on these netlists, and neither were the floorplan regions, which would keep each slice next to its block RAMs.
