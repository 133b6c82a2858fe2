# 32 credit windows of W = 4

## Cause

At 71e7608 the out-of-order mix at the rated load had 1,135 (disk) and 1,098 (tape) of about 75,000 CCWs over 2 us. A late IU released up to W = 8 CCWs of one device from the reorder buffer. The slice pops one device at most every 10 engine clocks, so the last of a release left the slice 70 clocks (0.93 us) after the first and reached the back-end pins 1.88 to 1.90 us after the release on an idle link. Two releases that met on the back-end link then missed 2 us whatever the order of dispatch.

## Change

We went to 32 windows of W = 4 per slice (8fde82b), which keeps 128 credited CCWs, 1,152 queue entries and 1,024 reorder-buffer entries. The window takes 5 bits: command and control IUs carry it in word 0 bits 4..0, and the data header in bits 27..23, with RX_ID in 22..11 and k modulo 2,048 in 10..0. The slice's queued count is sized from W (3 bits), so its exchange word stays at 128 bits. The scheduler keeps its run limit of 8, as the review asked, so two releases of one device still share one start estimate. The reference model, the message model and the specification were changed first (787a080, 4b51694).

## Runs

All runs are seed 1 on the RTL and top-level testbench of 8fde82b. The rated out-of-order and hot-spot rows ran with `TESTS=<those rows> tb/top/run_suite.sh window build/tb 1` and were read by `tb/top/rate_table.py`, and the full-load hot spot, the tape hot spot with retries and the rated uniform, all-write and retry rows the same way with two jobs. The 71e7608 figures are those of `make full` at 71e7608 (runs/rate-mixes.md).

| Row | Image | 71e7608, 16 x 8 | 8fde82b, 32 x 4 |
|---|---|---|---|
| out-of-order, rated, 12.6 ms | disk | 5.999 M, 1,135 of 74,987 over 2 us, p99 2,075 ns, max 3,417 ns | 6.000 M, 14 of 74,995, p99 1,610 ns, max 2,210 ns |
| out-of-order, rated, 12.6 ms | tape | 5.999 M, 1,098 of 74,993, p99 2,061 ns, max 3,795 ns | 6.000 M, 18 of 74,999, p99 1,616 ns, max 2,457 ns |
| hot spot, rated, 6.1 ms | disk and tape | 5.993 M, 0 of 35,957, p99 1,107 ns, max 1,286 ns | 6.000 M, 0 of 35,999, p99 1,052 ns, max 1,082 ns |
| hot spot, full load, 6.1 ms | disk and tape | 6.755 M, 6,104 over 2 us, max 4,001 ns | 7.278 M, all 43,666 over 2 us, max 8,445 ns |
| tape hot spot with retries, rated | tape | 2.105 M, max 1,534 ns | 2.315 M (3.0% retries), max 1,524 ns |
| uniform, rated, 12.6 ms | disk, tape | 6.000 M, max 1,073 and 1,070 ns | 6.000 M, max 1,066 and 1,080 ns |
| all-write, rated, 12.6 ms | disk, tape | 6.000 M, max 1,076 and 1,064 ns | 6.000 M, max 1,064 and 1,069 ns |
| retry, rated, 12.6 ms | disk, tape | 6.209 and 6.214 M, max 1,232 and 1,369 ns | 6.206 and 6.212 M, max 1,186 and 1,365 ns |

Every row passed its functional checks with 0 mismatched counters. The rated out-of-order rows still miss 2 us:

```
MISS   disk:ooo-short-rated-rt10-us12600: latency max 2210 ns over 2000
MISS   tape:ooo-short-rated-rt10-us12600: latency max 2457 ns over 2000
over 2 us: behind a later IU of another exchange 0, behind earlier CCWs of the device 14, neither 0     (disk)
over 2 us: behind a later IU of another exchange 2, behind earlier CCWs of the device 11, neither 5     (tape)
```

The disk misses all waited behind earlier CCWs of their own device (worst: OX_ID 2B36 k 4 on device 789, three dispatches of the device ahead). That is the case the review predicted: two exchanges of one device released together still give 8 CCWs, and any 11 records with one start reach the pins after 2 us.

`make rate-rt RATE_JOBS=2`: all 60 runs meet, 0 mismatched counters. In M CCWs/s at full offered load, disk (tape gives the same hot-spot figures and uniform within 0.3%):

| Round trip | Hot spot 1 to 8, 71e7608 | 8fde82b | Hot spot 1 to 256, 71e7608 | 8fde82b | Uniform 1 to 8, 71e7608 | 8fde82b |
|---|---|---|---|---|---|---|
| 10 us | 6.680 | 7.273 | 7.433 | 7.430 | 9.230 | 9.230 |
| 20 us | 3.688 | 5.323 | 5.930 | 6.070 | 9.230 | 9.230 |
| 50 us | 1.433 | 2.083 | 2.365 | 2.380 | 6.205 | 8.808 |

At 10 us the hot spot of chains of 1 to 8 now reaches the device's own dispatch rate, and its measured table is in the specification's "Windows and the channel round trip". Above the rated load the hot spot's surplus now waits in the device queue rather than for windows, so its latency at full load doubled (README known issue 2).

Other checks at these commits: `make refmodel-test` 96 unit tests and 95 scenarios pass; `make model MODEL_THREADS=2` gives every expected result, the new planted modulus included (787a080); lint passes; `make engine-test` 91 passed at 8fde82b and tb_classifier 24 passed with the new case of 5851eeb; `make slice-test` 24 passed with its 2 known misses; `make tb-test TB_JOBS=2` 86 passed, 0 failed.

## Classifier out of context

`make classifier-ooc CLASSIFIER_VARIANTS=disk CLASSIFIER_SEEDS=1`, then the same with seed 2, at 8fde82b, against the runs at b64d997 (runs/classifier-ooc.md):

```
report                                    fmax MHz  LUT4+RAM     FF  DP16KD
build/classifier/ooc/disk_seed1.json         96.96     12244   5294      26  MISSES 100 MHz   (b64d997, 64 windows)
build/classifier/ooc/disk_seed1.json         92.25     13523   5884      28  MISSES 100 MHz   (8fde82b, 128 windows)
build/classifier/ooc/disk_seed2.json         97.86     13523   5884      28  MISSES 100 MHz   (8fde82b; 104.80 at b64d997)
 1.    10.84   -0.84  read_hot_TRELLIS_FF_Q_46.DI
     cone of 7 LUT levels at most, launched from g_win_map[0] 11, g_win_map[2] 11, g_win_map[3] 11, g_win_map[1] 11, ...
```

The classifier lost 4.7 MHz on seed 1 and 6.9 MHz on seed 2, where it met 100 MHz before. The worst path of seed 1 is now the window map's read into the one-hot `read_hot`, which has doubled, and that of seed 2 the drain's `done_zero` (10.22 ns). Single runs spread by about 6 MHz in this flow (README known issue 15), but both seeds fell, by 5% to 7%, on the unit that already limits the engine clock.

## Planted fault

M008 (`flow/mutate.py draw --seed 166 rtl/engine/iu_classifier.sv`, seed 166 being the first from 1 whose draw fell on this change's data-header logic) turns the data header's distance check `dh_ahead < W` into `<=`. It survived `make engine-test` (91 passed), because no case sent a data header beyond the credit. The case `data_header_limit_exclusive` of 5851eeb sends the data header of k = next + W ahead of the legal one. On M008 the header is held and its buffer is delivered for k = 1, and engine-test fails (91 passed, 1 failed).

## Not run

- The full images were not synthesized, placed or routed with 128 windows, so engine clock, resources and shell identity are those of 71e7608.
- The tape image of the classifier out of context, and `make slice-ooc` with the 32-entry window search.
- The rated hot device shared, retry with XOFF and link-loss rows and the other full-load rows of `make rate-mix`, `make netlist-smoke`, coverage and the whole `make mutation` table. `make tb-icarus` passes in both images, and `make engine-plant` catches all 14 of its plants at 5851eeb.
- A hot spot of 2-CCW chains (5.8 M CCWs/s by the arithmetic) and a single long chain per device, for which no row exists.
