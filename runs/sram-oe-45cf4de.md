# SRAM output enable of the routed runs at 45cf4de

`flow/check_sram_oe.py` ran on the eight routed runs of `make full` at 45cf4de (run record "Full run at 45cf4de, park head load registered"), read from that run's build folder and left unchanged. Each run was checked twice, once with the controller of 45cf4de and once with the enable one clock ahead of the first write data and three idle clocks after a read:

```
python3 flow/check_sram_oe.py <run>/routed.json --lpf constraints/ficon.lpf --lead 0 --read-gap 2 --label "disk seed 1"
python3 flow/check_sram_oe.py <run>/routed.json --lpf constraints/ficon.lpf --lead 1 --read-gap 3 --label "disk seed 1"
```

Each check took one to one and a half minutes with three at a time, nearly all of it nextpnr loading the routed JSON and writing its SDF (about 128 MB, in a temporary folder). Both settings give the same routed figures, and every check ran to its margins.

## Figures

The shell lock places `dq_oe` at X124/Y87 and the 36 inverters in column 124 beside their pads in every run, so the runs differ only in routing. Delays are nextpnr's, from the flip-flop's clock pin to the pad's T input, the fastest pad at the minimum delays and the slowest at the maximum. t_oe adds the assumed 2.0 to 4.5 ns for the clock network and the pad. Margins are in ns.

| Run | Flip-flop to T | Fastest pad | Slowest pad | t_oe | First write setup, 45cf4de | First write setup, enable a clock ahead | Read to write | Write to read | Last write hold |
|---|---:|---|---|---:|---:|---:|---:|---:|---:|
| disk 1 | 1.96 to 5.30 | `sram_dq[33]` | `sram_dq[3]` | 3.96 to 9.80 | -4.00 | 4.00 | 5.56 | -1.10 | 0.86 |
| disk 2 | 1.80 to 4.36 | `sram_dq[34]` | `sram_dq[2]` | 3.80 to 8.86 | -3.06 | 4.94 | 5.40 | -0.16 | 0.70 |
| disk 3 | 1.74 to 4.99 | `sram_dq[33]` | `sram_dq[4]` | 3.74 to 9.49 | -3.69 | 4.31 | 5.34 | -0.79 | 0.64 |
| disk 4 | 1.66 to 5.01 | `sram_dq[33]` | `sram_dq[10]` | 3.66 to 9.51 | -3.71 | 4.29 | 5.26 | -0.81 | 0.56 |
| tape 1 | 1.80 to 5.14 | `sram_dq[34]` | `sram_dq[2]` | 3.80 to 9.64 | -3.84 | 4.16 | 5.40 | -0.94 | 0.70 |
| tape 2 | 1.77 to 5.01 | `sram_dq[28]` | `sram_dq[2]` | 3.77 to 9.51 | -3.71 | 4.29 | 5.38 | -0.81 | 0.68 |
| tape 3 | 1.70 to 5.22 | `sram_dq[33]` | `sram_dq[10]` | 3.70 to 9.72 | -3.92 | 4.07 | 5.30 | -1.03 | 0.60 |
| tape 4 | 1.92 to 5.93 | `sram_dq[32]` | `sram_dq[10]` | 3.92 to 10.43 | -4.63 | 3.37 | 5.52 | -1.73 | 0.82 |

The read-to-write, write-to-read and hold margins are the same with both settings. The slowest path of disk seed 1, to `sram_dq[3]` at X126/Y47, is 0.46 ns of clock-to-out, 3.63 ns of route to its inverter at X124/Y48, 0.21 ns through it and 1.00 ns to the pad.

```
check_sram_oe: tape seed 4: flop to T 1.92 ns (sram_dq[32]) to 5.93 ns (sram_dq[10]), t_oe 3.92 to 10.43 ns with 2.0 to 4.5 ns assumed for the clock network and the pad
check_sram_oe: tape seed 4: enable rises 1 clock ahead of the first write data, 3 clocks idle from a read to a write
check_sram_oe: tape seed 4: first write setup 13.8 - t_oe(max)               3.37 ns
check_sram_oe: tape seed 4: read to write     40.0 + t_oe(min) - 38.4        5.52 ns
check_sram_oe: tape seed 4: write to read     8.7 - t_oe(max)               -1.73 ns
check_sram_oe: tape seed 4: last write hold   t_oe(min) - 3.1                0.82 ns
check_sram_oe: tape seed 4: FAIL, write to read -1.73 ns below the 0.5 ns rule
```

## Result

Every run fails. With the controller of 45cf4de the first write setup is 3.56 to 5.13 ns short of the rule and the write-to-read gap 0.66 to 2.23 ns short. With the enable a clock ahead the first write setup passes with 3.37 ns or more, and the write-to-read gap fails as before, because the enable still falls at the edge after the last data. The gap needs no more than 3.7 ns from the flip-flop to its slowest pad, and the runs take 4.36 to 5.93 ns. The last write hold passes with 0.06 ns to spare in disk seed 4.

Nothing was changed to fix it. The pin and bank plan's bus turnaround gives the two ways out that were seen: the flip-flop locked level with the middle of the pad column, or an idle command clock between a write and a read.

## Not checked

The 2.0 to 4.5 ns for the clock network and the pad is assumed, and the margins move with it one for one. nextpnr's delays for the flip-flop, the inverter and the routes have not been compared with any other timer.
