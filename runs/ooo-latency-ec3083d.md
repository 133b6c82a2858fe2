# Out-of-order latency at the rated load, ec3083d

Until this run the disk out-of-order row at the rated load was reported within 2 us, from one run of 12.6 ms on seed 1 (release 1.1, 1.98 us). Misses are rare events in this mix, so one long run says little about them. We ran the row on seeds 1 to 14 for 2 ms each (`rate_uniform/mix=ooo/rt=10/chains=short/load=rated/us=2100/seed=N`, about 12,000 CCWs judged per run), both images, on the RTL of 33efa04. Five disk and five tape seeds missed 2 us. Seeds 2 to 14 of this row are now in the `rate-mix` group (f08062a).

## Causes

The testbench classifies every CCW over 2 us by what it waited for, and gives the wait from the last IU that it needed and the time its record spent between the slice and the pins beyond the least. Two causes appear.

- Behind another exchange's data header (4 disk and 10 tape CCWs, and the largest misses, 2.71 us on disk and 4.03 us on tape). A credited command with DH joined its device queue when the reorder buffer delivered it and headed that queue until its data header came. In this mix a data header can come many IUs after its command, so the CCWs of other exchanges on that device waited behind it. Disk seed 2: OX_ID 08A5 k 1 on device 606 took 2,708.5 ns by the rule but only 1,167.0 ns from the last IU it needed, with its record 166.7 ns over the least from the slice to the pins.
- Bursts on the back-end link (2 disk and 5 tape CCWs). A run of late IUs releases the CCWs queued behind them faster than the 9.23 M records a second of the link, and the records of the last release wait there. Disk seed 11: OX_ID 027F k 4, 3 CCWs of its device ahead, 2,146.3 ns, its record 886.7 ns over the least. This is the arithmetic of the specification's "Latency" (any 13 records with one start miss).

## Mend of the first cause

A credited command with DH is now held in the reorder buffer until its data header has arrived, and the two leave together (ec3083d). A data header that frees its held command leaves its token on the command, where the drain starts, so an earlier drain stops there and the data header's own drain does not stop at the data header. The drain takes a command with DH only with its data header present. A first command with DH still joins its device queue at once, and the mixes have none.

The classifier bench case `data_header_frees_command` sends the IUs of four CCWs in 60 random orders with random DH flags and gaps, and checks chain order and that each command with DH leaves at least 15 clocks after its data header was taken. It fails 20 checks on the classifier of 33efa04 and passes on ec3083d. `delivery_clocks` and `context_lost_window_release` were changed for the rule.

The cost is on the data header path: the freed command leaves first, so a data header that completes its CCW takes 44 engine clocks from `fr_iu` to `bd_rec` instead of 42, and 856 to 859 ns from pins to pins over seeds 1 to 3 (`path_trace`, both images) instead of 831.

## Figures

Seeds 1 to 14, 2 ms each, same testbench, RTL of 33efa04 (before) and of ec3083d (after):

| Image | RTL | CCWs judged | Seeds over 2 us | CCWs over 2 us | Behind another exchange | Device ahead | Neither | Max (ns) | p99 (ns) |
|---|---|---:|---:|---:|---:|---:|---:|---:|---|
| disk | 33efa04 | 168,056 | 5 | 6 | 4 | 2 | 0 | 2,708.5 | 1,415 to 1,444 |
| disk | ec3083d | 168,020 | 4 | 16 | 0 | 12 | 4 | 2,425.8 | 1,418 to 1,483 |
| tape | 33efa04 | 168,015 | 5 | 15 | 10 | 5 | 0 | 4,031.6 | 1,421 to 1,487 |
| tape | ec3083d | 167,998 | 3 | 8 | 0 | 7 | 1 | 2,127.3 | 1,413 to 1,480 |

Per seed, disk (max in ns, CCWs over 2 us in brackets):

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 33efa04 | 1,774 | 2,709 (1) | 1,741 | 1,834 | 1,820 | 1,823 | 1,746 | 1,953 | 2,093 (1) | 1,998 | 2,146 (1) | 2,614 (2) | 1,929 | 2,166 (1) |
| ec3083d | 1,875 | 1,843 | 2,351 (9) | 2,053 (1) | 1,890 | 1,791 | 1,935 | 1,758 | 1,940 | 1,916 | 2,068 (1) | 1,905 | 2,426 (5) | 1,753 |

Tape:

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 33efa04 | 1,918 | 1,810 | 1,964 | 2,472 (4) | 1,970 | 1,977 | 3,950 (1) | 3,557 (5) | 1,966 | 1,925 | 1,757 | 3,011 (2) | 4,032 (3) | 1,902 |
| ec3083d | 2,127 (5) | 1,789 | 1,936 | 1,924 | 1,927 | 1,662 | 1,913 | 1,870 | 1,942 | 2,033 (2) | 1,965 | 1,636 | 1,966 | 2,010 (1) |

No CCW waits behind another exchange's data header after the mend. The median (about 895 ns) and the 99th percentile did not move. The link bursts remain, and the engine's changed timing moves the channel's credits and so its IU order, which is why other seeds now meet them: disk seeds 3 and 13 each had one burst that put 9 and 5 CCWs over, with their records 1.09 to 1.22 us over the least between the slice and the pins.

```
worst: OX_ID 0921 k 4 device 1272, own 9017.7 ns, rule 2350.7 ns, needed 2350.7 ns, 3 dispatches of the device ahead, gap 325.0 ns, 10 clocks, record to pins 1128.3 ns over the least
worst: OX_ID 0965 k 4 device 1929, own 6101.2 ns, rule 2425.8 ns, needed 2425.8 ns, 3 dispatches of the device ahead, gap 325.0 ns, 10 clocks, record to pins 1200.0 ns over the least
```

## The link bursts

Three earlier attempts were aimed at this wait: oldest-first dispatch (158214f), 32 windows of W = 4 (8fde82b) and the fixed-path cuts of the shell, classifier, op link and scheduler (719b370, ef412a7, 179e807), which took the idle path from 958 to 808 ns. The wait is a queue on the back-end link, so a cut of the fixed path moves every record of a burst by the same amount. The worst burst of these runs would need a cut of about 430 ns, 32 of the 40 engine clocks from `fr_iu` to `bd_rec`, and a longer run will find a longer burst. Dispatching a ready CCW of an idle device from its command's own pass would take about 10 clocks off one part of the path, which is not enough for either. Only a faster back-end link or an engine that holds the channel back by its own backlog would bound the wait, and neither is in the design, so the 2 us target stays missed in the out-of-order mix of both images (README known issue 3).

## Not run or not checked

- The rows on seeds 2 to 14 were run from a scratch list with the same specifications as the committed rows, and seed 1 with them. The full `rate-mix` group was not run on ec3083d. Five of its rows were run alone on ec3083d, both images, and every check but the tape out-of-order latency passes:

| Row | Disk rate (M/s) | Disk p50 / max (ns) | Tape rate (M/s) | Tape p50 / max (ns) |
|---|---:|---|---:|---|
| uniform, rated, 12.6 ms | 6.000 | 834 / 899 | 6.000 | 834 / 905 |
| all-write, rated, 12.6 ms | 6.000 | 860 / 902 | 6.000 | 860 / 902 |
| out-of-order, rated, 12.6 ms | 6.000 | 896 / 1,875 | 6.000 | 894 / 2,178 (8 of 75,002 over) |
| hot spot, rated, 6.1 ms | 6.000 | 840 / 930 | 6.000 | 840 / 930 |
| all-write, full load, 10.1 ms | 7.942 | 867 / 1,024 | 7.939 | 867 / 1,021 |

- The message model holds the command too since 31dcb91 (`HOLD_DH`), and its 27 runs made again with the rule pass, with a new invariant that a fault delivering the command alone trips (models' run record). The other replay, ordered and two-loss runs were not made again.
- `tb-ecc` failed 7 of its 34 runs on ec3083d: the EXCH rows found no exchange waiting in the slice for its data header, and the LINK and ENTRY rows no entry queued behind one, because a credited command with DH now waits in the classifier. Those rows now block their device with a first command whose data header is held back, which the channel model sends once it knows the RX_ID, and `tb-ecc` passes 34 of 34 at 476851a. The top-level channel sends no other first command with DH.
- The ci group of the top-level testbench passed at ec3083d (104 of 108, `front_first` listed in both images and `path_trace` over its old data-header limit), and `path_trace` passed with the new limit on seeds 1 to 3 of both images. `make engine-test` passes 140 cases with its one listed miss.
- The classifier out of context at ec3083d reaches 94.70 and 97.63 MHz (disk seeds 1 and 2) and 89.87 and 94.26 (tape) against 100 (`make classifier-ooc`), where 2555c14 gave 82.29, 100.51, 98.92 and 93.91. The drain's own enables now lead two tape runs (`active` and `drain_hot`, 11.13 and 10.61 ns), because the new condition sits in `drain_go`.
