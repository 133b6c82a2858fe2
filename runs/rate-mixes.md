# Rate runs with the channel round trip, every mix

The channel model used to answer a credit IU at once. A real channel sees it only after the FC controller, a switch and its own processing, so the model now applies a round trip RT to every credit and retry IU, from the first beat of the IU at the front pins to the first beat of a command it grants. Each run is one profile of the rate test (mix, chains, load, round trip, window), and `tb/top/rate_table.py` reads the reports, fails on a missing or unparsed figure and judges the targets of the specification's "Latency and traffic mixes". The runs were made in Verilator 5.046, seed 1, with the channel keeping 256 exchanges open and the window opening 120 us into the traffic.

## Retry with XOFF judged, 0430771 and 19f1828 (2026-12-25)

Until 0430771 the parser returned "not judged" for every run with back-end XOFF, so no CCW of the retry-with-XOFF mix was judged, including those that arrived and were dispatched while XOFF was off. The specification's definition excludes only the XOFF wait. The back-end agent now records each XOFF span, from its decision to raise XOFF to the end of the first intact frame without it at the engine's pins, and a CCW whose wait overlaps a span is left out, as the link-loss mix leaves out link-down time. A report with XOFF lists the spans and every CCW over 2 us, and `rate_table.py` draws the judged CCWs over 2 us again from them. We chose this rule over subtracting the XOFF time, because the spans tell exactly whether a CCW could have waited on XOFF but not how much of its wait XOFF caused. The latency less the XOFF time is reported beside it and not judged.

We ran the four retry-with-XOFF rows of the rate-mix group with the testbench of 0430771 (RTL of 46e49bc), Verilator 5.046, seed 1, two at a time, and read the reports again with the parser of 19f1828:

```
grep mix=retry_xoff tb/top/tests.txt > build/xoff/tests.txt
TESTS=build/xoff/tests.txt nice -n 19 tb/top/run_suite.sh rate-mix build/tb 2
tb/top/rate_table.py --tests build/xoff/tests.txt --group rate-mix --dir build/tb --out build/xoff/rate-mix.md
```

The rated rows took 22 minutes each and pass their functional checks with 0 mismatched counters. From the disk report:

```
latency max 2425.9 ns
latency over 2 us 93
back-end XOFF 1625.8 us (13.01%)
clear of back-end XOFF and link-down time: samples 38004, max 1809.0 ns, over 2 us 0
less back-end XOFF time: samples 77601, max 1809.0 ns, over 2 us 0
back-end XOFF spans 8043, CCWs listed 93
```

| Row | Rate (M/s) | Every CCW: max (ns), over 2 us | Judged CCWs | Judged max (ns) | Judged over 2 us | Less XOFF time, max (ns) | Result |
|---|---|---|---|---|---|---|---|
| disk, rated, release 1.1 (2494f9c) | 6.208 | 2,426, 93 | none | | | | not judged |
| disk, rated | 6.208 | 2,426, 93 of 77,601 | 38,004 | 1,809 | 0 | 1,809 | meets |
| tape, rated, release 1.1 (2494f9c) | 6.210 | 2,070, 7 | none | | | | not judged |
| tape, rated | 6.210 | 2,070, 7 of 77,628 | 38,491 | 1,412 | 0 | 1,412 | meets |
| disk, full load | 7.214 | 219,504, 72,144 of 72,144 | 0 | | | 154,768 | misses, not judged |
| tape, full load | 7.250 | 290,818, 72,503 of 72,503 | 0 | | | 201,486 | misses, not judged |

Over every CCW the rated rows give the same figures as release 1.1. Every one of the 93 (disk) and 7 (tape) CCWs over 2 us waited at least 0.91 and 1.03 us while XOFF was on, and less that time none is over 1.29 and 1.01 us. The rule leaves out about half the CCWs of the rated mix, because XOFF at 16 queued records comes and goes about 8,000 times in the 12.5 ms window and a CCW waits about 0.84 us (median). Less their XOFF time, every CCW of the rated mix stays within 1.81 us (disk) and 1.41 us (tape).

The full-load rows took 21 minutes each and pass their functional checks with 0 mismatched counters. At full load every CCW waits longer than the gaps between XOFF spans (median 42.6 us on disk, back-end XOFF 22.9% of the window, 10,755 spans), so the rule leaves out every CCW. The parser of 0430771 then reported both rows as meeting, on no judged CCW at all. The parser of 19f1828 fails a row in which no CCW is judged, and the specification's pass rule says so. Less their XOFF time these CCWs still wait up to 155 us (disk) and 201 us (tape), the backlog above the rated load that every full-load row shows. Release 1.1 did not judge these rows on latency either.

To see the recount fail on a real report, we removed from a copy of the disk report the one span that the worst CCW (2,426 ns) overlaps. The parser then judged 8 CCWs over 2 us against the report's 0 and failed the row:

```
ERROR  disk:retry_xoff-short-rated-rt10-us12600: ...: the XOFF spans leave 8 judged CCWs over 2 us, the report says 0
```

Not run or not checked:

- One seed. The other rate-mix rows were not run at 0430771.
- A span opens when the agent decides on XOFF, one frame or less ahead of the XOFF bit at the pins, so it is longer than the time the engine is held by at most that much. The engine's own reaction time to XOFF and XON is not measured.

## make full at 71e7608

`make full` ran from a clean clone of 71e7608 into an empty build folder (`make -k -j12 FREEZE_SHELL=1 RATE_JOBS=4 TB_JOBS=3 full`), with the registered status grant, the classifier's flag copies and the 32-word trace queues.

`make rate-rt`: all 60 runs meet, with 0 mismatched counters. At the design round trip of 10 us the hot spot carries 6.68 M CCWs/s with chains of 1 to 8 and 7.43 M with chains up to 256, and the uniform mix 9.23 M, in both images. At 20 us the hot spot of short chains carries 3.69 M and of long chains 5.93 M, as the specification's "Windows and the channel round trip" expects.

`make netlist-smoke`: smoke and retry pass on the synthesized netlists of both images.

```
PASS netlist disk:smoke 294s  TEST smoke disk seed 1: PASS (0 errors, 253.1 us)
PASS netlist disk:retry 392s  TEST retry disk seed 1: PASS (0 errors, 306.6 us)
PASS netlist tape:smoke 309s  TEST smoke tape seed 1: PASS (0 errors, 253.1 us)
PASS netlist tape:retry 386s  TEST retry tape seed 1: PASS (0 errors, 305.6 us)
```

The rate group (`make rate`) gives 4 passed and 4 failed, the four failures being the runs at full offered load on latency (6.8 to 12.4 us against 2 us), as before.

`make rate-mix`: all 34 runs pass their functional checks, and every counter comparison is equal or within its allowance (0 mismatched), the link-loss rows included, which failed on lost trace words at 99b84b4. The target fails on its judged misses, the same set as at 99b84b4 (16 meet, 18 miss):

| Row | Disk at 71e7608 | Tape at 71e7608 | At 99b84b4 (disk, tape) |
|---|---|---|---|
| uniform, hot device shared, all-write, retry, hot spot, rated | meet, max 1.07 to 1.29 us | meet, max 1.06 to 1.37 us | meet |
| out-of-order, rated | 1,135 of 74,987 over 2 us, max 3,417 ns | 1,098 of 74,993, max 3,795 ns | 995 and 1,217, max 3,061 and 3,210 ns |
| link loss, rated, CCWs clear of link-down time | 11,532 of 31,382 over 2 us, max 51.9 us | 11,371 of 31,238, max 63.8 us | 11,394 and 11,530, max 53.3 and 56.4 us |
| tape hot spot with retries, rated | | 2.105 M CCWs/s | 2.108 M |
| all-write, full load | meets, max 1,194 ns | meets, max 1,179 ns | meets |
| hot spot, full load | 6.755 M, max 4.0 us | 6.755 M, max 4.0 us | 6.721 M, max 3.8 us |
| uniform, full load (34 ms, trace ring wrapped, 24 words read back) | max 92.8 us | max 101.2 us | max 97.0 and 100.5 us |

The out-of-order rows moved by about 10% in the count over 2 us, down on tape and up on disk, and their maxima rose by 0.36 and 0.59 us. The status builder's two extra clocks delay credit IUs, which changes the channel's timing of late IUs, but the cause was not traced.

## Every mix at e54e9ae

`make RATE_JOBS=5 rate-mix` at 99b84b4, whose RTL is that of e54e9ae (registered unit boundaries, window tokens with their slot, oldest-first dispatch paced to the back-end link). Verilator 5.046, seed 1, all 34 runs, about 85 minutes on 5 cores. The reports now also compare the engine's event counters and the trace ring with what the agents saw (column "Counters and trace"). `make rate-rt` was not run again.

| Mix | Load | Disk rate (M/s) | Disk p50 / p99 / max (ns) | Disk over 2 us | Tape rate (M/s) | Tape p50 / p99 / max (ns) | Tape over 2 us | Counters |
|---|---|---|---|---|---|---|---|---|
| uniform | rated | 6.000 | 1,017 / 1,046 / 1,069 | 0 of 75,000 | 6.000 | 1,017 / 1,046 / 1,070 | 0 of 74,999 | equal or within |
| hot device shared | rated | 6.000 | 1,018 / 1,048 / 1,077 | 0 of 150,001 | 6.000 | 1,018 / 1,048 / 1,073 | 0 of 150,000 | equal or within |
| all-write | rated | 6.000 | 1,014 / 1,045 / 1,071 | 0 of 74,999 | 6.000 | 1,014 / 1,045 / 1,069 | 0 of 75,000 | equal or within |
| out-of-order | rated | 6.000 | 1,146 / 2,037 / 3,061 | 995 of 75,002 | 6.000 | 1,147 / 2,087 / 3,210 | 1,217 of 74,998 | equal or within |
| retry (3.4%) | rated | 6.210 | 1,018 / 1,061 / 1,194 | 0 of 77,620 | 6.212 | 1,018 / 1,062 / 1,363 | 0 of 77,647 | equal or within |
| retry with back-end XOFF | rated | 6.212 | not judged, max 3,285 | | 6.206 | not judged, max 3,028 | | equal or within |
| link loss | rated | 3.242 | 2,435 / 141,067 / 165,701 | 20,465 of 40,526 | 3.250 | 2,832 / 140,997 / 163,452 | 20,696 of 40,624 | 1 mismatched |
| hot spot | rated | 5.990 | 1,021 / 1,122 / 1,286 | 0 of 35,941 | 5.990 | 1,021 / 1,122 / 1,286 | 0 of 35,941 | equal or within |
| tape hot spot with retries | rated | | | | 2.108 | 1,033 / 1,421 / 1,526 | 0 of 12,647 | equal or within |
| uniform | full | 9.231 | max 96,975 | all | 9.231 | max 100,534 | all | equal or within |
| hot device shared | full | 9.231 | max 17,404 | 230,551 of 230,769 | 9.231 | max 16,938 | 230,477 of 230,769 | equal or within |
| all-write | full | 7.939 | 1,030 / 1,064 / 1,192 | 0 of 79,390 | 7.940 | 1,031 / 1,065 / 1,181 | 0 of 79,403 | equal or within |
| out-of-order | full | 9.231 | max 90,781 | all but 3 | 9.231 | max 96,182 | all | equal or within |
| retry | full | 9.213 | max 87,411 | all | 9.212 | max 99,089 | all | equal or within |
| retry with back-end XOFF | full | 7.286 | not judged | | 7.346 | not judged | | equal or within |
| link loss | full | 4.374 | max 172,709 | 40,731 of 43,735 | 4.392 | max 179,127 | 40,918 of 43,915 | 1 mismatched |
| hot spot | full | 6.721 | 1,398 / 2,889 / 3,847 | 6,128 of 40,325 | 6.721 | 1,398 / 2,889 / 3,847 | 6,128 of 40,325 | equal or within |
| tape hot spot with retries | full | | | | 2.318 | 1,316 / 3,022 / 3,810 | 2,183 of 13,905 | equal or within |

"Equal or within" means that every compared counter was equal to the agents' count or within its stated allowance, the trace pointer matched and the trace words read back were right; the counters that cannot be seen at the pins are listed by the report with their reason. The 34 ms uniform run at full load wrapped the trace ring in both images, and the 24 words it read back from the registers across the wrap were right.

Against acd4497, the rated out-of-order rows went from 1,209 and 1,363 CCWs over 2 us (max 4.29 and 4.91 us) to 995 and 1,217 (max 3.06 and 3.21 us), which is the oldest-first dispatch. The all-write run at full load, which failed on device order at acd4497, passes in both images with no CCW over 2 us. The median at the rated load went from 966 to about 1,017 ns, the cost of the boundary registers. The rated uniform, hot device shared, all-write, retry and hot-spot rows meet 6 M CCWs/s and 2 us in both images.

Four runs fail their functional checks, the link-loss rows of both images at both loads:

```
[ 13010119.7 ns] ERROR: rate counters: trace word lost inside the engine reads 11, expected 0
TEST rate_uniform disk seed 1: FAIL (1 errors, 13010.1 us)
```

The counter comparison found this. Counter 19 counts a trace word that the engine's trace merge could not queue. A 1.1 ms run of the same mix lost 4 words, and a probe on the merge's queues (not committed) showed the four losses 16 us after a back-end loss, in slices 1 and 2 at once:

```
[  979184.1 ns] back link down: far-end reset
[995353333] PROBE trace overflow record 0000010 full 0000110 front_up 1 back_up 0
[995366667] PROBE trace overflow record 0000110 full 0000100 front_up 1 back_up 0
```

That is the end of the sweep, which holds every slice's op port for 1,024 clocks while the front link keeps delivering. When the sweeps end, all four slices take their backlog of about 20 ops one a clock together, and the merge's 8-word queues overflow. The fix gives each queue 32 words (specification, "Queue and reorder sizes"), and the 1.1 ms link-loss row joins the ci group of the top-level testbench, where it fails on the old depth.

The link-loss rows also miss 2 us on CCWs clear of link-down time (11,394 of 31,306 over 2 us disk, max 53.3 us). The link is down about half the time in this mix, a back-end outage lasts about 122 us, and the CCWs that queue during it (about 700) drain at the back-end link's 11.25 M/s less the 6 M/s still arriving, so a CCW that arrives after the return waits behind them. Holding the inbound port while the back-end link is down would move that wait to the channel's side; it has not been designed.

## Every mix at acd4497

`make rate-mix RATE_JOBS=3`, then `make rate-rt RATE_JOBS=3`, at 97660c6, which is main at acd4497 with the wait analysis added to the rate reports (no RTL change). Verilator 5.046, seed 1, every row of both groups and both images, 116 minutes on 3 cores. Of the 34 rate-mix runs, 33 pass their functional checks and one fails (all-write at full load, disk). All 60 rate-rt runs pass and meet 6 M CCWs/s up to the design round trip, with the same figures as at 5276664.

The reports now split every judged CCW over 2 us by where it waited. "Max after last IU needed" is the latency from the latest frame that the CCW depended on, its own, those of the CCWs before it in its chain and those of the CCWs queued ahead of it on its device. It is reported and not judged.

Disk image:

| Mix | Load | Rate (M/s) | p50 (ns) | p99 (ns) | Max (ns) | Over 2 us | Max after last IU needed (ns) | Back-end XOFF (us) | Result |
|---|---|---|---|---|---|---|---|---|---|
| uniform | full | 9.231 | 21,813 | 53,279 | 88,218 | 313846 of 313846 | 88,218 | 0.0 | latency max 88218 ns over 2000 |
| hot device shared | rated | 6.000 | 966 | 994 | 1,030 | 0 of 150000 | 1,030 | 0.0 | meets |
| hot device shared | full | 9.231 | 8,280 | 12,994 | 16,934 | 230769 of 230769 | 16,934 | 0.0 | latency max 16934 ns over 2000 |
| uniform | rated | 6.000 | 966 | 993 | 1,029 | 0 of 75000 | 1,029 | 0.0 | meets |
| all-write | rated | 6.000 | 964 | 994 | 1,008 | 0 of 75000 | 1,008 | 0.0 | meets |
| out-of-order | rated | 6.001 | 1,092 | 2,114 | 4,294 | 1209 of 75007 | 3,870 | 0.0 | latency max 4294 ns over 2000 |
| retry | rated | 6.211 | 966 | 1,010 | 1,334 | 0 of 77642 | 1,334 | 0.0 | 3.40% retried, 0 retries during back-end XOFF |
| retry with XOFF | rated | 6.212 | 1,033 | 2,140 | 2,995 | 1516 of 77645 | 2,995 | 2,452.4 | not judged on latency (back-end XOFF); 3.41% retried, 113 retries during back-end XOFF |
| link loss | rated | 3.285 | 4,082 | 139,324 | 163,613 | 21673 of 41064 | 48,594 | 0.0 | latency max 48594 ns over 2000; 7.384 M/s over 5,561 us with both links up, max 48,594 ns and 12462 over 2 us of 31713 clear of link-down time |
| all-write | full | 7.939 | 977 | 1,927 | 28,660 | 715 of 79388 | 28,660 | 0.0 | test failed; latency max 28660 ns over 2000 |
| out-of-order | full | 9.231 | 20,231 | 49,211 | 76,839 | 92307 of 92307 | 76,839 | 0.0 | latency max 76839 ns over 2000 |
| retry | full | 9.213 | 20,820 | 54,594 | 102,136 | 92130 of 92130 | 102,136 | 0.0 | latency max 102136 ns over 2000; 3.36% retried, 0 retries during back-end XOFF |
| retry with XOFF | full | 7.309 | 32,079 | 81,121 | 143,088 | 73091 of 73091 | 143,088 | 2,191.8 | not judged on latency (back-end XOFF); 3.38% retried, 250 retries during back-end XOFF |
| link loss | full | 4.535 | 18,160 | 145,315 | 176,521 | 43175 of 45349 | 67,534 | 0.0 | latency max 67534 ns over 2000; 10.161 M/s over 4,463 us with both links up, max 67,534 ns and 30183 over 2 us of 32357 clear of link-down time |
| hot spot | rated | 5.989 | 968 | 1,078 | 1,250 | 0 of 35936 | 1,250 | 0.0 | meets |
| hot spot | full | 6.780 | 1,371 | 2,812 | 3,747 | 5827 of 40677 | 3,747 | 0.0 | latency max 3747 ns over 2000 |

Tape image:

| Mix | Load | Rate (M/s) | p50 (ns) | p99 (ns) | Max (ns) | Over 2 us | Max after last IU needed (ns) | Back-end XOFF (us) | Result |
|---|---|---|---|---|---|---|---|---|---|
| uniform | full | 9.231 | 21,123 | 53,324 | 105,360 | 313846 of 313846 | 105,360 | 0.0 | latency max 105360 ns over 2000 |
| hot device shared | rated | 6.000 | 966 | 994 | 1,025 | 0 of 150000 | 1,025 | 0.0 | meets |
| hot device shared | full | 9.231 | 8,090 | 13,250 | 18,155 | 230769 of 230769 | 18,155 | 0.0 | latency max 18155 ns over 2000 |
| uniform | rated | 6.000 | 966 | 992 | 1,022 | 0 of 75000 | 1,022 | 0.0 | meets |
| all-write | rated | 6.000 | 963 | 993 | 1,006 | 0 of 75000 | 1,006 | 0.0 | meets |
| out-of-order | rated | 6.001 | 1,092 | 2,136 | 4,912 | 1363 of 75007 | 3,959 | 0.0 | latency max 4912 ns over 2000 |
| retry | rated | 6.211 | 966 | 1,011 | 1,329 | 0 of 77634 | 1,329 | 0.0 | 3.39% retried, 0 retries during back-end XOFF |
| retry with XOFF | rated | 6.206 | 1,036 | 2,210 | 3,328 | 1643 of 77580 | 3,328 | 2,458.9 | not judged on latency (back-end XOFF); 3.32% retried, 91 retries during back-end XOFF |
| link loss | rated | 3.276 | 3,579 | 139,948 | 158,504 | 21335 of 40952 | 46,808 | 0.0 | latency max 46808 ns over 2000; 7.364 M/s over 5,561 us with both links up, max 46,808 ns and 12231 over 2 us of 31710 clear of link-down time |
| all-write | full | 7.942 | 977 | 1,439 | 17,152 | 550 of 79422 | 17,152 | 0.0 | latency max 17152 ns over 2000 |
| out-of-order | full | 9.231 | 20,383 | 50,657 | 86,966 | 92307 of 92307 | 86,966 | 0.0 | latency max 86966 ns over 2000 |
| retry | full | 9.216 | 21,696 | 57,445 | 96,770 | 92159 of 92159 | 96,770 | 0.0 | latency max 96770 ns over 2000; 3.30% retried, 0 retries during back-end XOFF |
| retry with XOFF | full | 7.370 | 32,320 | 85,336 | 143,314 | 73704 of 73704 | 143,314 | 2,126.5 | not judged on latency (back-end XOFF); 3.37% retried, 267 retries during back-end XOFF |
| link loss | full | 4.541 | 18,260 | 145,366 | 177,070 | 43253 of 45409 | 69,137 | 0.0 | latency max 69137 ns over 2000; 10.175 M/s over 4,463 us with both links up, max 69,137 ns and 30007 over 2 us of 32163 clear of link-down time |
| hot spot | rated | 5.989 | 968 | 1,078 | 1,250 | 0 of 35936 | 1,250 | 0.0 | meets |
| tape retry | rated | 2.246 | 981 | 1,378 | 1,469 | 0 of 13478 | 1,469 | 0.0 | offered 2.176 below 5.970 (credits held the channel back); 3.15% retried, 0 retries during back-end XOFF |
| hot spot | full | 6.780 | 1,371 | 2,812 | 3,747 | 5827 of 40677 | 3,747 | 0.0 | latency max 3747 ns over 2000 |
| tape retry | full | 2.179 | 1,229 | 2,854 | 3,650 | 1616 of 13072 | 3,650 | 0.0 | rate 2.179 below 6.000; latency max 3650 ns over 2000; 3.27% retried, 0 retries during back-end XOFF |

At the rated load the uniform, hot device shared, all-write, retry and hot-spot mixes meet both targets in both images, with maxima of 1.01 to 1.33 us. Retry with XOFF carries 6.21 M CCWs/s and its latency is not judged. The hot device shared mix now carries its 6 M CCWs/s (4.13 M with 8 windows of W = 4 at 4d904b7). Three rated rows miss:

- out-of-order, both images, on latency (next section);
- link loss, both images, on latency of CCWs clear of link-down time (the section after);
- tape hot spot with retries, on rate, 2.25 M CCWs/s, for the reason given at 5276664 below.

Every full-load row misses 2 us, which is known. The back-end link carries 9.23 M CCWs/s and the surplus waits in the engine. With 128 credited CCWs a slice the wait is longer than with the 32 of W = 4: the 34 ms uniform run has a median of 21.8 us and a maximum of 88 us (disk) and 105 us (tape), against 10 and 18 to 19 us at 4d904b7. The records of those runs spend up to 13.5 us between leaving the slice and reaching the pins, so about 125 records sit in the record FIFOs, the scheduler and the back-end transmitter when the link is full.

The all-write run at full load fails on the disk image, as at 4d904b7:

```
[  6623863.4 ns] ERROR: reference model refused a back-end record: dispatch ox=0x2c22 rx=0xb4c k=1: passes an earlier CCW of device 1590 (ox=0x2dc2 k=0)
TEST rate_uniform disk seed 1: FAIL (183 errors, 10430.1 us)
```

This is the device-order failure of the section "Device order at full load", and the run is kept as a miss.

The 34 ms uniform run at full load is the one that wraps the trace ring. At 9.23 M CCWs/s and about 3.5 trace words a CCW it writes about 1.1 M trace words in the window, past the ring's 1,048,576. Both images pass their functional checks through it. The rate test reads no register, so the wrap itself, TRACE_DROPPED and TRACE_FAILED were not observed in this run.

The rate tests do not yet compare the engine's event counters with what the agents saw. The testbench skips that check for every test named rate_*, and the change belongs to the testbench's main block, so the figures above rest on the reference model's checks alone.

## Rated out-of-order and link-loss rows on the merged RTL

After main took the classifier, slice and park-manager changes (cf17214, merged here as a4c15d7), we ran the rated out-of-order and link-loss rows again on the disk image, with `TESTS=` a list of those rows and `tb/top/run_suite.sh rate-mix build/tb 2`, then the rated hot-spot and uniform rows of the disk image and the rated out-of-order, link-loss and uniform rows of the tape image. All pass their functional checks. No other row was made on the merged RTL.

| Row (disk unless named) | Commit | Rate (M/s) | p50 (ns) | Max (ns) | Over 2 us | Max after last IU needed (ns) |
|---|---|---|---|---|---|---|
| out-of-order, rated | 97660c6 (acd4497) | 6.001 | 1,092 | 4,294 | 1,209 of 75,007 | 3,870 |
| out-of-order, rated | a4c15d7 (cf17214) | 6.000 | 1,133 | 4,412 | 1,532 of 75,002 | 4,412 |
| uniform, rated | 97660c6 (acd4497) | 6.000 | 966 | 1,029 | 0 of 75,000 | 1,029 |
| uniform, rated | a4c15d7 (cf17214) | 6.000 | 1,007 | 1,054 | 0 of 75,000 | 1,054 |
| hot spot, rated | 97660c6 (acd4497) | 5.989 | 968 | 1,250 | 0 of 35,936 | 1,250 |
| hot spot, rated | a4c15d7 (cf17214) | 5.989 | 1,008 | 1,297 | 0 of 35,932 | 1,297 |
| out-of-order, rated, tape | 97660c6 (acd4497) | 6.001 | 1,092 | 4,912 | 1,363 of 75,007 | 3,959 |
| out-of-order, rated, tape | a4c15d7 (cf17214) | 6.000 | 1,133 | 3,736 | 1,535 of 75,004 | 3,736 |
| link loss, rated, clear of link-down time | 97660c6 (acd4497) | 7.384 with both links up | | 48,594 | 12,462 of 31,713 | 48,594 |
| link loss, rated, clear of link-down time | a4c15d7 (cf17214) | 7.397 with both links up | | 49,065 | 12,604 of 31,657 | 49,065 |
| uniform, rated, tape | 97660c6 (acd4497) | 6.000 | 966 | 1,022 | 0 of 75,000 | 1,022 |
| uniform, rated, tape | a4c15d7 (cf17214) | 6.000 | 1,007 | 1,053 | 0 of 75,000 | 1,053 |
| link loss, rated, clear of link-down time, tape | 97660c6 (acd4497) | 7.364 with both links up | | 46,808 | 12,231 of 31,710 | 46,808 |
| link loss, rated, clear of link-down time, tape | a4c15d7 (cf17214) | 7.388 with both links up | | 49,338 | 12,577 of 31,820 | 49,338 |

The classifier changes add about 40 ns to the median of every mix. Uniform and hot spot still meet both targets, and the out-of-order misses grow from 1,209 to 1,532 (disk) and from 1,363 to 1,535 (tape), while the tape maximum falls from 4.91 to 3.74 us. Every one of the 1,532 is still over 2 us from the last IU it needed (1,460 behind earlier CCWs of their device, 72 with none ahead), and the worst (OX_ID 28D5 k 7 on device 1080, 4.41 us) had 6 CCWs of its chain ahead of it and spent 2.62 us more than the least time between the slice and the pins. The link-loss picture is unchanged: 12,383 misses after a back-end return with a mean backlog of 346 CCWs that took 82 us on average to fall below 32, and 221 after a front return, up to 4.28 us.

## Out-of-order latency at the rated load

The judged latency of a CCW starts at the later of its own frames and the start of the CCW before it in its chain, which the probe and the parser both apply. From its own frames alone, 28,155 of the 75,007 CCWs (disk) wait more than 2 us, up to 84.6 us, because the channel sends an earlier IU of the chain late and the reorder buffer holds the CCW for it. That wait is not counted. Under the rule, 1,209 CCWs (disk) and 1,363 (tape) are still over 2 us, up to 4.29 and 4.91 us:

| Image | Over 2 us, own frames | Over 2 us, rule | Max, rule (ns) | Over 2 us, from last IU needed | Max, from last IU needed (ns) |
|---|---|---|---|---|---|
| disk | 28,155 | 1,209 | 4,294 | 1,208 | 3,870 |
| tape | 28,089 | 1,363 | 4,912 | 1,361 | 3,959 |

Only the worst CCW of each image waited mainly for another exchange. OX_ID 3987 k 2 (disk) queued on device 1850 behind a CCW of another exchange whose own IU reached the pins 3.08 us after its own, and it was dispatched 1.21 us after that IU. The other CCWs over 2 us had every IU they needed and still waited more than 2 us in the engine: 1,147 (disk) and 1,259 (tape) behind earlier CCWs of their device, 61 and 102 with none ahead. The split comes from the reports:

```
over 2 us: behind a later IU of another exchange 1, behind earlier CCWs of the device 1147, neither 61
over 2 us: engine clocks since the device's record before, mean 1411.5, least 10; record to pins over the least, mean 746.5 max 2281.7 ns
```

We traced one of them in a 1 ms run of the same profile on the disk image (window 286 to 1,286 us), whose worst CCW is OX_ID 032C k 6 on device 1365 at 2.80 us. `+rate_wait_log` prints every CCW over 2 us with its figures, and `+trace` every record:

```
build/tb/disk/Vtb_top +test=rate_uniform +seed=1 +rate_name=ooo-short-rated-rt10-us1100 +rate_mix=ooo +rate_rt_us=10 \
  +rate_chains=short +rate_load=rated +rate_us=1100 +timeout_us=7100 +rate_wait_log +trace
[   600005.1 ns] wait: OX_ID 032C k 6 device 1365, own 11130.7 rule 2796.5 needed 2796.5 ns, 7 ahead, gap 216.7 ns, 10 clocks, record to pins 1170.0 ns over the least so far
```
 The channel had held back the frames of its CCW 1, and when they arrived CCWs 1 to 6 left the reorder buffer together. The slice dispatched them 10 engine clocks apart, which is the device's pop limit (word 7 of the records: AE37, AE41, AE4B, AE55, AE5F, AE69). The records then reached the pins 216 to 325 ns apart, because the back-end link was full: from 596.11 to 602.39 us it carried 59 records back to back, one every 108.3 ns, most of them from reorder releases of several exchanges within a few microseconds of each other (in the 3 us around OX_ID 032C, runs of three to six CCWs of exchanges on devices 1365, 1424, 2046 and 347). The 2.80 us is the fixed path (0.97 us), five earlier CCWs of its own chain at the device's pop limit (0.67 us) and the queue for the back-end link (1.17 us over the least record-to-pins time).

So the engine adds wait of its own in this mix, after the last IU a CCW needed, for two reasons:

- a late IU releases up to W = 8 CCWs of one exchange at once, all on one device, and one device gets one pop every 10 clocks, so the last of them leaves the slice 0.93 us after the first;
- releases of several exchanges coincide, and although the back-end link is 47% busy on average, it is full for microseconds at a time, with records waiting up to 2.3 us (mean 0.75 us over the CCWs above 2 us) longer than the least time from slice to pins.

Both waits count under the specification's rule, and neither is a defect of a unit in the sense of breaking a stated rate. The device's pop rate is the slice's stated 7.5 M/s, and the back-end link's 9.23 M records/s is its capacity. The rule and the rated load stay as they are, and the out-of-order mix misses 2 us at the rated load.

## Link-loss latency at the rated load

CCWs whose wait overlaps a link's down or training time are left out of the judged figure. Of the rest, 12,462 of 31,713 (disk) exceed 2 us, up to 48.6 us (28.7 us at 5276664). Nearly all of them arrived after a back-end link had returned:

| Image | After a back-end return | Max (ns) | Arrived after the return (us) | After a front return | Max (ns) | Arrived after the return (us) |
|---|---|---|---|---|---|---|
| disk | 12,288 | 48,594 | 1.5 to 92.4 | 174 | 4,208 | 3.6 to 20.1 |
| tape | 12,086 | 46,808 | 1.5 to 89.9 | 145 | 4,545 | 3.8 to 19.3 |

While the back-end link is down, the channel keeps sending on the credits it holds, so when the link returns 341 CCWs (mean of 27 returns, disk, 378 at most) are queued in the engine. They drain at the link's rate of 9.23 M records a second while new commands keep arriving at up to 6 M a second, a net 3.2 M a second, so 341 CCWs take about 106 us to clear and 96 us to fall below 32. The reports measure 81 us on average (89 us at most) to fall below 32, a little faster because the channel offers less than 6 M/s while its credits refill. Every CCW that arrives in that time queues behind the backlog: its slice serves its device only after one pop for each of the other listed devices, and its record then waits in the full output path, which the reports measure at up to 13.5 us from slice to pins. The worst CCW (OX_ID 3560 k 0, disk) arrived after the return, had 7 records of its device ahead of it and waited 48.6 us. This is backlog, not a stall: the link is full for the whole drain, and the rate over the time both links are up is 7.38 M CCWs/s.

The CCWs after a front return are different. In the 700 us run with `+rate_wait_log` (disk), the FIRST commands of the exchanges that the channel opened after the front link came back at 463.7 us were dispatched 2.1 to 4.1 us after their own frames, between 470.5 and 475.8 us, with no CCW of their device ahead and their records reaching the pins within 0.26 us of the least time. So they waited inside the engine before the slice dispatched them, while the slices ran the front-up sweep and sent the ending statuses of the old exchanges. The specification says a command after a front return waits at most one clock for the sweep, and this is longer. The cause was not traced inside the engine.

Neither wait is excluded by the rule, since these CCWs arrive with both links up. Bounding the first would take an engine that holds the channel back by its own backlog of queued CCWs, the same change that "Latency above the rated load" asks for, or an order that serves newly arrived CCWs ahead of the backlog. The second needs a trace of the slices and the status builder after a front return.

## Netlist smoke test on the merged RTL

`make netlist-smoke` does not build at a4c15d7, and did not at acd4497 either. The Verilator build of the netlist testbench stops with 48 errors, because tb/top/tb_top.sv names hierarchy that a synthesized netlist does not have, outside its `NETLIST_VARIANT` guards: the endpoint monitors (the shell's domain resets and holds, `ft_ack_valid`), the register and SRAM reset tests (`u_shell.host_rst`, `sram_rst`, `reg_clk`), the classifier's free-slot counts in ack_xoff, the training state in train_faults, the park RAM in park_ecc, and `ficon_pkg::WINDOW`, since the package is not compiled with the netlist.

```
%Error: tb/top/tb_top.sv:1217:42: Can't find definition of 'u_rx_train' in dotted scope/variable: 'u_dut.u_rx_train'
%Error: Exiting due to 48 error(s)
make: *** [mk/netlist.mk:28: build/netlist/disk/Vtb_top] Error 1
```

To get a result on the merged RTL we built the netlist testbench once from a scratch copy of tb_top.sv in the build folder, with each of those expressions replaced by a constant (the endpoint monitors therefore check nothing), and ran the target with it and with unoptimized C++ to halve the build:

```
make synth-disk synth-tape
make netlist-smoke TB_SV="tb/top/link_agent.sv tb/top/sram_model.sv build/netlist/scratch/tb_top.sv" \
  NETLIST_VERILATOR='verilator ... -CFLAGS "-O0 -std=c++17 -I$PWD/model" --build-jobs 1'
```

Synthesis of both images took 17 minutes beside other builds, each netlist testbench build about 14 minutes on one core, and the four runs 13 minutes.

| Image | Test | Result | Simulated | Wall time |
|---|---|---|---|---|
| disk | smoke | pass | 253.1 us | 172 s |
| disk | retry | pass, 850 dispatches with 49 retries | 306.1 us | 216 s |
| tape | smoke | pass | 253.1 us | 178 s |
| tape | retry | pass, 909 dispatches with 55 retries | 311.6 us | 220 s |

Both images' netlists of the merged RTL pass the smoke and retry tests against the reference model, with credits checked at the end of each test only. The result stands for the scratch testbench, not for the committed one, which does not build against a netlist until those references are guarded. The netlist test was not run at acd4497.

Since then tb/top/tb_top.sv keeps every such reference under its netlist guard, with the credit window given as a constant for the netlist build, and `make netlist-smoke` builds from the repository. We ran it on the netlists of cf17214 with the testbench of a9f1235 and the C++ unoptimized (the flags that `mk/netlist.mk` now uses, one build job per image), both images built side by side in about 19 minutes:

```
PASS netlist disk:smoke 216s  TEST smoke disk seed 1: PASS (0 errors, 253.1 us)
PASS netlist disk:retry 250s  TEST retry disk seed 1: PASS (0 errors, 306.1 us)
PASS netlist tape:smoke 159s  TEST smoke tape seed 1: PASS (0 errors, 253.1 us)
PASS netlist tape:retry 207s  TEST retry tape seed 1: PASS (0 errors, 311.6 us)
```

The retry runs made 850 dispatches with 49 retries (disk) and 909 with 55 (tape), as with the scratch testbench. The endpoint monitors and the classifier's passed-count monitor do not run in the netlist build.

## Round trip, 8 windows of W = 4

`make rate-rt` at 4d904b7, full offered load, 400 us windows. Rates in M CCWs/s, disk image. The tape image gives the same hot-spot figures and uniform figures within 1.5%.

| RT (us) | Hot spot, 1 to 8 | Hot spot, 1 to 256 | Uniform, 1 to 8 | Uniform, 1 to 256 |
|---|---|---|---|---|
| 0 | 8.07 | 8.24 | 9.23 | 9.23 |
| 2 | 7.84 | 8.25 | 9.23 | 9.23 |
| 3 | 6.68 | 7.99 | | |
| 4 | 5.55 | 6.47 | | |
| 5 | 4.67 | 5.39 | 9.23 | 9.23 |
| 10 | 2.56 | 2.93 | 9.23 | 9.23 |
| 15 | | | 7.07 | 7.99 |
| 20 | 1.35 | 1.52 | 5.44 | 6.10 |
| 50 | 0.56 | 0.64 | 2.13 | 2.46 |

With long chains on one slice the rate is 8 W / (RT + 0.94 us) to within 2% from 4 to 50 us, so every window carries its W CCWs per round trip and nothing else limits it. 6 M CCWs/s held on one device only up to RT = 3 us (short chains) and 4 us (long chains), and at the 10 us design point the hot-spot mix reached 2.56 M CCWs/s. We reported this at once, and the windows were changed to 16 of W = 8 per slice.

From the hot-spot report at 10 us:

```
window 286.2 us to 686.1 us
exchanges opened 230 (slices 230 0 0 0)
dispatches 1022
rate 2.555 M CCWs/s
latency p99 1003.1 ns
latency max 1110.6 ns
front link in busy 29.05%
```

The first sweep (7f9afdf) opened its window 20 us into the traffic, while the 256 FIRST commands of the exchanges that all open at once were still queued on device 0. Every hot-spot run then showed a maximum of 6.1 to 7.0 us, and at 50 us it counted 0.97 M CCWs/s where 8 windows allow 0.64 M. The window now opens 100 us later.

## Round trip, 16 windows of W = 8

`make rate-rt` at 5276664 (main with every branch merged, bbabc20), same rows. All 60 runs pass functionally and every judged rate meets 6 M CCWs/s. Disk image, M CCWs/s:

| RT (us) | Hot spot, 1 to 8 | Hot spot, 1 to 256 | Uniform, 1 to 8 | Uniform, 1 to 256 |
|---|---|---|---|---|
| 0 | 7.26 | 7.43 | 9.23 | 9.23 |
| 2 | 7.27 | 7.43 | 9.23 | 9.23 |
| 3 | 7.27 | 7.43 | | |
| 4 | 7.27 | 7.43 | | |
| 5 | 7.27 | 7.44 | 9.23 | 9.23 |
| 10 | 6.79 | 7.43 | 9.23 | 9.23 |
| 15 | | | 9.23 | 9.23 |
| 20 | 3.63 | 5.95 | 9.23 | 9.23 |
| 50 | 1.46 | 2.36 | 6.08 | 9.23 |

The tape image gives the same hot-spot figures and uniform figures within 1%. Before and after at the 10 us design point:

| Windows per slice | Hot spot, 1 to 8 | Hot spot, 1 to 256 | Uniform, 1 to 8 |
|---|---|---|---|
| 8 of W = 4 (4d904b7) | 2.56 | 2.93 | 9.23 |
| 16 of W = 8 (5276664) | 6.79 | 7.43 | 9.23 |

One device now tops out at 7.26 to 7.44 M CCWs/s, against 8.07 to 8.25 M before, because the merged slice issues a pop to one device less often. With 128 credited CCWs per slice the saturated hot-spot latency grows too: at RT = 0 the long-chain run has a median of 16.8 us and a maximum of 17.4 us, and at 10 us the short-chain run has a maximum of 2.63 us (330 of 2,715 CCWs over 2 us).

## Mixes at 10 us, 16 windows of W = 8

Rows of the `rate-mix` group run at 5276664 with `TESTS=` lists of the rows below, because the whole group takes about 90 minutes on four cores and main had every branch only from bbabc20 on. The other rows (hot device shared, retry and link loss at both loads, and every full-load row but hot spot) were not run at this commit.

Disk image:

| Mix | Load | Rate (M/s) | p50 (ns) | p99 (ns) | Max (ns) | Over 2 us | Front XOFF (us) | Back-end XOFF (us) | Exchanges per slice | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| uniform | rated | 6.000 | 966 | 993 | 1,029 | 0 of 75000 | 0.0 | 0.0 | 4066/4234/4128/4185 | meets |
| hot spot | rated | 5.989 | 968 | 1,078 | 1,250 | 0 of 35936 | 0.0 | 0.0 | 7981/0/0/0 | meets |
| hot spot | full | 6.780 | 1,371 | 2,812 | 3,747 | 5827 of 40677 | 0.0 | 0.0 | 8995/0/0/0 | latency max 3747 ns over 2000 |
| all-write | rated | 6.000 | 964 | 994 | 1,008 | 0 of 75000 | 0.0 | 0.0 | 4232/4311/4184/4025 | meets |
| retry with XOFF | rated | 6.212 | 1,033 | 2,140 | 2,995 | 1516 of 77645 | 0.0 | 2,452.4 | 4158/4197/4311/4068 | meets |

Tape image:

| Mix | Load | Rate (M/s) | p50 (ns) | p99 (ns) | Max (ns) | Over 2 us | Front XOFF (us) | Back-end XOFF (us) | Exchanges per slice | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| uniform | rated | 6.000 | 966 | 992 | 1,022 | 0 of 75000 | 0.0 | 0.0 | 4169/4277/4045/4218 | meets |
| hot spot | rated | 5.989 | 968 | 1,078 | 1,250 | 0 of 35936 | 0.0 | 0.0 | 7981/0/0/0 | meets |
| hot spot | full | 6.780 | 1,371 | 2,812 | 3,747 | 5827 of 40677 | 0.0 | 0.0 | 8995/0/0/0 | latency max 3747 ns over 2000 |
| all-write | rated | 6.000 | 963 | 993 | 1,006 | 0 of 75000 | 0.0 | 0.0 | 4267/4099/4168/4151 | meets |
| retry with XOFF | rated | 6.206 | 1,036 | 2,210 | 3,328 | 1643 of 77580 | 0.0 | 2,458.9 | 4112/4123/4124/4290 | meets |
| tape retry | rated | 2.246 | 981 | 1,378 | 1,469 | 0 of 13478 | 0.0 | 0.0 | 2807/0/0/0 | offered 2.176 below 5.970 (credits held the channel back) |

Every rated run but the tape hot spot with retries meets both targets, with maxima of 1.01 to 1.25 us. The hot-spot mix is offered 5.99 M commands a second and dispatches 5.989 M, inside the 99.5% rule. With the back-end XOFF rule the retry-with-XOFF mix runs at 6.21 M CCWs/s with back-end XOFF 19.6% of the time and 113 retries asked for during XOFF (disk), and every record stayed behind its hold. Its latency (maximum 3.0 us) includes the back-end's own XOFF and is not judged. In the all-write mix IU frames take 75.5% of the front link's beats at 6 M CCWs/s, as the budget's 75% says.

The tape hot spot with retries reaches only 2.25 M CCWs/s. In the tape image a `CS_RETRY` holds the whole device until the re-sent CCW arrives, which takes at least one channel round trip, and with 3.15% of dispatches retried on one device that hold alone takes most of the time. This limit comes from strict device order and the round trip, not from the windows, and no window count removes it.

A second list at 5276664 ran the out-of-order and link-loss mixes at the rated load:

Disk image:

| Mix | Load | Rate (M/s) | p50 (ns) | p99 (ns) | Max (ns) | Over 2 us | Front XOFF (us) | Back-end XOFF (us) | Exchanges per slice | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| out-of-order | rated | 6.001 | 1,092 | 2,114 | 4,294 | 1209 of 75007 | 0.0 | 0.0 | 4235/4074/4157/4124 | latency max 4294 ns over 2000 |
| link loss | rated | 3.050 | 972 | 121,248 | 127,145 | 13340 of 38121 | 2,492.7 | 0.0 | 3867/3804/3783/3727 | latency max 28717 ns over 2000 |

Tape image:

| Mix | Load | Rate (M/s) | p50 (ns) | p99 (ns) | Max (ns) | Over 2 us | Front XOFF (us) | Back-end XOFF (us) | Exchanges per slice | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| out-of-order | rated | 6.001 | 1,092 | 2,136 | 4,912 | 1363 of 75007 | 0.0 | 0.0 | 4183/4125/4265/4154 | latency max 4912 ns over 2000 |
| link loss | rated | 3.072 | 974 | 120,945 | 126,932 | 14156 of 38405 | 2,445.8 | 0.0 | 3802/3792/3799/3873 | latency max 28700 ns over 2000 |

Both pass functionally, so the chain-order and repeated-status failures of the link-loss mix at 4d904b7 did not recur in the rated run. Its rate over the time both links are up is 6.86 M CCWs/s (disk), but CCWs clear of link-down time still wait up to 28.7 us (8,394 of 33,038 over 2 us), and the engine holds front XOFF for 2.5 ms of the 12.5 ms window. The out-of-order mix misses 2 us by chain order alone: 1,209 of 75,007 CCWs (disk) wait longer than 2 us after the CCW before them, up to 4.3 us, while the median is 1.09 us.

## Every mix at 10 us, 8 windows of W = 4

`make rate-mix` at 4d904b7 (tables by the parser of that commit). RT = 10 us. The rated load paces command IUs to 6 M/s, and full load sends as fast as credits and the link allow.

Disk image:

| Mix | Load | Rate (M/s) | p50 (ns) | p99 (ns) | Max (ns) | Over 2 us | Front XOFF (us) | Back-end XOFF (us) | Exchanges per slice | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| uniform | rated | 6.000 | 831 | 855 | 875 | 0 of 75000 | 0.0 | 0.0 | 4114/4204/4131/4191 | meets |
| uniform | full | 9.231 | 9,539 | 15,193 | 18,147 | 92307 of 92307 | 0.0 | 0.0 | 5072/5090/5180/5109 | latency max 18147 ns over 2000 |
| hot spot | rated | 2.603 | 842 | 948 | 1,010 | 0 of 15618 | 0.0 | 0.0 | 3496/0/0/0 | rate 2.603 below 5.970 |
| hot spot | full | 2.585 | 842 | 956 | 1,111 | 0 of 15511 | 0.0 | 0.0 | 3400/0/0/0 | rate 2.585 below 6.000 |
| hot device shared | rated | 4.132 | 841 | 929 | 1,107 | 0 of 103311 | 0.0 | 0.0 | 14388/2752/2840/2926 | rate 4.132 below 5.970 |
| hot device shared | full | 4.124 | 850 | 996 | 3,406 | 81 of 103098 | 0.0 | 0.0 | 14360/2835/2815/2810 | rate 4.124 below 6.000; latency max 3406 ns over 2000 |
| all-write | rated | 6.000 | 837 | 860 | 888 | 0 of 75000 | 0.0 | 0.0 | 4058/4212/4243/4233 | meets |
| all-write | full | 7.941 | 837 | 936 | 20,286 | 74 of 79409 | 0.0 | 0.0 | 4504/4380/4480/4334 | test failed; latency max 20286 ns over 2000 |
| out-of-order | rated | 5.999 | 888 | 21,538 | 56,230 | 20496 of 74993 | 0.0 | 0.0 | 4187/4161/4150/4197 | latency max 56230 ns over 2000 |
| out-of-order | full | 9.017 | 1,919 | 6,867 | 19,437 | 41299 of 90171 | 0.0 | 0.0 | 4992/5113/4985/4998 | latency max 19437 ns over 2000 |
| retry | rated | 6.202 | 832 | 870 | 1,170 | 0 of 77526 | 0.0 | 0.0 | 4257/4272/4145/4223 | meets |
| retry | full | 9.213 | 10,367 | 16,291 | 19,485 | 92127 of 92127 | 0.0 | 0.0 | 5061/5144/4936/4840 | latency max 19485 ns over 2000 |
| retry with XOFF | rated | 0.082 | 25,466 | 57,967 | 61,548 | 1028 of 1028 | 0.0 | 12,389.4 | 45/59/63/54 | test failed; rate 0.082 below 5.970 |
| retry with XOFF | full | 0.024 | 59,875 | 72,113 | 72,980 | 240 of 240 | 0.0 | 9,973.4 | 12/13/13/19 | test failed; rate 0.024 below 6.000 |
| link loss | rated | 2.794 | 843 | 121,670 | 126,262 | 14380 of 34928 | 236.0 | 0.0 | 3575/3515/3478/3588 | test failed; latency max 30853 ns over 2000 |
| link loss | full | 3.494 | 8,948 | 125,255 | 139,718 | 34943 of 34943 | 1,673.9 | 0.0 | 3308/3319/3325/3213 | test failed; latency max 53071 ns over 2000 |

Tape image:

| Mix | Load | Rate (M/s) | p50 (ns) | p99 (ns) | Max (ns) | Over 2 us | Front XOFF (us) | Back-end XOFF (us) | Exchanges per slice | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| uniform | rated | 6.000 | 831 | 855 | 888 | 0 of 75000 | 0.0 | 0.0 | 4178/4151/4036/4269 | meets |
| uniform | full | 9.231 | 10,306 | 15,468 | 19,175 | 92307 of 92307 | 0.0 | 0.0 | 5145/5143/5112/5091 | latency max 19175 ns over 2000 |
| hot spot | rated | 2.603 | 842 | 948 | 1,010 | 0 of 15618 | 0.0 | 0.0 | 3496/0/0/0 | rate 2.603 below 5.970 |
| hot spot | full | 2.585 | 842 | 956 | 1,111 | 0 of 15511 | 0.0 | 0.0 | 3400/0/0/0 | rate 2.585 below 6.000 |
| hot device shared | rated | 4.125 | 841 | 930 | 1,104 | 0 of 103123 | 0.0 | 0.0 | 14295/2819/2929/2820 | rate 4.125 below 5.970 |
| hot device shared | full | 4.174 | 850 | 998 | 4,963 | 347 of 104355 | 0.0 | 0.0 | 14482/3006/2874/2906 | rate 4.174 below 6.000; latency max 4963 ns over 2000 |
| all-write | rated | 6.000 | 837 | 860 | 877 | 0 of 75000 | 0.0 | 0.0 | 4143/4207/4254/4145 | meets |
| all-write | full | 7.941 | 837 | 880 | 2,058 | 1 of 79411 | 0.0 | 0.0 | 4480/4391/4409/4389 | latency max 2058 ns over 2000 |
| out-of-order | rated | 5.999 | 888 | 21,496 | 57,309 | 20315 of 74992 | 0.0 | 0.0 | 4165/4141/4190/4244 | latency max 57309 ns over 2000 |
| out-of-order | full | 9.040 | 1,934 | 6,780 | 15,438 | 42159 of 90399 | 0.0 | 0.0 | 5130/4995/4987/4931 | latency max 15438 ns over 2000 |
| retry | rated | 6.201 | 832 | 870 | 1,188 | 0 of 77516 | 0.0 | 0.0 | 4212/4105/4289/4094 | meets |
| retry | full | 9.213 | 11,560 | 16,601 | 19,954 | 92132 of 92132 | 0.0 | 0.0 | 4877/5026/4973/5038 | latency max 19954 ns over 2000 |
| retry with XOFF | rated | 0.026 | 16,771 | 49,635 | 53,544 | 331 of 331 | 0.0 | 12,463.4 | 23/16/26/21 | test failed; rate 0.026 below 5.970 |
| retry with XOFF | full | 0.025 | 49,949 | 64,371 | 67,680 | 245 of 245 | 0.0 | 9,972.9 | 14/20/13/14 | test failed; rate 0.025 below 6.000 |
| link loss | rated | 2.767 | 842 | 121,616 | 125,114 | 13922 of 34590 | 295.9 | 0.0 | 3491/3549/3519/3535 | test failed; latency max 30591 ns over 2000 |
| link loss | full | 3.677 | 9,122 | 123,490 | 136,274 | 36767 of 36767 | 1,489.7 | 0.0 | 3380/3387/3373/3413 | test failed; latency max 33641 ns over 2000 |
| tape retry | rated | 2.367 | 842 | 1,075 | 1,237 | 0 of 14199 | 0.0 | 0.0 | 2884/0/0/0 | rate 2.367 below 5.970 |
| tape retry | full | 2.360 | 848 | 1,226 | 1,597 | 0 of 14162 | 0.0 | 0.0 | 2863/0/0/0 | rate 2.360 below 6.000 |

At the rated load the uniform, all-write and retry mixes meet both targets in both images, with maxima of 0.88 to 1.19 us. The hot-spot mix reaches 2.60 M CCWs/s and the tape hot spot with retries 2.37 M, for the reason of the round-trip section. The hot device shared mix reaches 4.13 M CCWs/s, since half of its exchanges wait for device 0's slice. At full load the uniform-type mixes wait 15 to 20 us for the back-end link, as the next section explains. The all-write mix tops out at 7.94 M CCWs/s, which is the front link's 480 MB/s over 60.5 bytes a CCW.

Four runs failed functionally, and we keep them as misses:

- Link loss, both images and loads. Right after a back-end link returns, a first dispatch passes earlier CCWs of its exchange (`[686346.0 ns] reference model refused a back-end record: dispatch ox=0x3d6 rx=0x8b2 k=4: first dispatch out of chain order (CCW 1 not yet dispatched)`, full load). After the next front loss and return the engine sends `ST_LINK_ERROR` again for exchanges that had already ended with it at the back-end loss (`[915471.0 ns] reference model refused an outbound IU: status link_error ox=0x2a9 rx=0x87d: second status for the exchange`, rated load).
- All-write at full load, disk, once in 81,424 dispatches: `[9682212.7 ns] reference model refused a back-end record: dispatch ox=0x41bf rx=0xbfd k=1: passes an earlier CCW of device 326 (ox=0x439d k=0)`. No link event happened in that run.
- Retry with XOFF, both images and loads: the stall of "Retries under back-end XOFF" below.

The CCWs of the link-loss mix that waited while a link was down or training are left out of its judged maximum, and the rest still reach 31 us (rated) because a link-loss sweep stops the slice's op port for 13.7 us.

## Device order at full load

At full offered load the reference model refused dispatches on device order: once in 81,424 in the all-write mix at 4d904b7, and in both images after about 2 ms of the uniform mix on a merge of the rate, classifier, slice, boundary and defect branches. On the disk image the FIRST command of OX_ID 1088 reached the pins at 2006.62 us and its CCW 0 the back-end at 2080.78 us, while CCWs 1 to 5 of the older exchange 0F79 on the same device 302, sent at 2030.52 us, were dispatched from 2048.71 us on. The model refused 0F79 k=1 because it "passes an earlier CCW of device 302 (ox=0x1088 k=0)".

The cause is a FIRST command parked for want of a slot, which the specification's "Admission" asks for, and a model that did not allow for it. Acknowledged status tags reach the slices only at a clock in which the classifier holds no IU, and a slot is freed only after its tag. We bound a monitor into the engine of the Verilator testbench (not committed) and read `u_park.ack_count`, `u_park.ack_released`, `inbound_quiet`, the classifier's free-slot flags and the park's pushes and pops. In the uniform mix at full load (acd4497, disk, seed 1) no quiet clock came for the first 1.68 ms, and the waiting tags grew to 740/747/764/751 per slice at 1.66 ms, 773 at most, before one quiet clock released them all. That leaves a slice about 200 slots short of running dry. The merge was not rerun, but its trace fits a slice that ran dry: nothing else in the classifier holds a first IU for tens of microseconds, and 1088 waited 74 us. The model took a CCW 0 as possibly parked only when the exchanges without a status plus 64 reached 1,024, so it ordered 1088's CCW 0 by its arrival.

On main no slice ran dry in our runs, so we made one dry by hand. A probe forces slice 2's free-slot flag (`u_classifier.free_out_valid[2]`) low for 30 us in every 100 us from 300 us on, which is what the classifier sees when the tags pile up. In the uniform mix at full load (2 ms window, disk, seed 1) the engine parked and resumed 306 exchanges of slice 2, none refused busy. On device 758:

| Time (us) | Where | Event |
|---|---|---|
| 1,445.91 | classifier | FIRST of 0C3E admitted to slot 2C9, at the slice 0.12 us later |
| 1,507.66 | front pins | FIRST of 0CC3 |
| 1,507.95 | classifier | 0CC3 parked, `free_out_valid` 1011, `park_nonempty` 0100 |
| 1,525.56 | front pins | 0C3E k=1, then k=2 to 6 |
| 1,526.02 to 1,526.51 | slice 2 input | 0C3E k=1 to 6 delivered from the reorder buffer |
| 1,530.14 | park | 0CC3 popped as the probe lets go, delivered to slot 2E2 at 1,530.21 |
| 1,542.71 | back-end pins | 0C3E k=1 |
| 1,576.07 | back-end pins | 0CC3 k=0 |

The engine keeps delivered order, and only arrival order differs. The model of acd4497 refused the run at the same event as on the merge (`[1542705.1 ns] reference model refused a back-end record: dispatch ox=0xc3e rx=0xac9 k=1: passes an earlier CCW of device 758 (ox=0xcc3 k=0)`). So the RTL needs no change, and the model now checks what the specification says. A tap at every slice's op input passes each command and data-header op to the model, which checks the admission order of FIRST commands per slice, the chain order of each exchange and every device's dispatches against delivered order (model/README.md, "Delivery order"). The specification's "Reordering" now says when each kind of CCW is delivered. The test park_order does what the probe does, on slice 0 in CI (tb/top/README.md).

| Run (disk, uniform, full load, RT = 10 us, seed 1 unless named) | Model | Result |
|---|---|---|
| 2 ms window, slice 2 dry by the probe | acd4497, arrival order | refused at 1,542.7 us, 167 errors |
| 2 ms window, slice 2 dry by the probe | 46533c8, delivery tap | pass, 306 parked and resumed, 0 busy |
| 2 ms window (the merge's failing command) | acd4497 | pass, no park |
| 2 ms window, seed 2 | acd4497 | pass |
| 4 ms window, seeds 1 and 3 to 8 | acd4497 | pass, and no park in seed 1 (the only one monitored) |
| 34.1 ms window (the rate-mix row) | 46533c8, delivery tap | pass, 313,846 CCWs in the window, 9.231 M CCWs/s, max 88.2 us, no park, tags at most 773 per slice (1.68 ms) and 335 after 2 ms |

The 34.1 ms run was made on a build with the monitor bound in, which only reads signals. The same build gave the probe's passing run. The `rate-order` group of tb/top/tests.txt runs the uniform and all-write mixes at full load for 2 ms with the delivery tap. At 46533c8 (`tb/top/run_suite.sh rate-order build/tb 1`, then `tb/top/rate_table.py --group rate-order --dir build/tb`) all four runs pass every check of the models:

| Image | Mix | Rate (M/s) | p50 (ns) | p99 (ns) | Max (ns) | Over 2 us | Dispatches | Exchanges per slice | Parser |
|---|---|---|---|---|---|---|---|---|---|
| disk | uniform | 9.231 | 17,536 | 50,204 | 72,290 | 17538 of 17538 | 19,641 | 951/931/1058/940 | latency max 72290 ns over 2000 |
| disk | all-write | 7.942 | 977 | 1,011 | 1,136 | 0 of 15089 | 17,143 | 810/852/844/854 | meets |
| tape | uniform | 9.231 | 17,797 | 51,629 | 81,114 | 17538 of 17538 | 19,716 | 998/985/965/1019 | latency max 81114 ns over 2000 |
| tape | all-write | 7.945 | 977 | 1,012 | 1,129 | 0 of 15095 | 17,153 | 851/842/859/831 | meets |

The uniform latency is the queueing above the rated load of "Latency above the rated load", not an order failure.

What was not run or not checked:

- The merge's failure itself was not rerun, and no slice ran dry on main without the probe. The all-write mix at full load was run for 2 ms only, not for the 10 ms window in which it failed at 4d904b7.
- One seed per run, and the tags were monitored on the disk image only.
- Not seen in these runs, but found by reading the classifier and then made to happen in the test admit_order: a parked exchange resumes straight onto the op bus, while an admitted first IU can wait in the direct FIFO behind window tokens, so a FIRST command parked after it reaches the slice first. The admission check at the tap refuses it, and the test is a known miss.
- The slot shortage is open. Under full load a slice can run out of slots long before 1,024 exchanges are open, and then parks and refuses FIRST commands busy. The test slot_release (a known miss) parks 3 FIRST commands with at most 256 exchanges open on slice 0 (disk, seed 1).

## Latency above the rated load

The uniform mix at full load reaches 9.23 M CCWs/s at every round trip up to 10 us, which is the back-end link's limit of one 13-beat record per 13 beats, and also the front link's, 480 MB/s over 52 bytes a CCW. The front link is 99 to 100% busy, the engine never asserts front XOFF, and the surplus waits inside the engine for the back-end link: maxima of 3.8 us (long chains) to 16 us in the 400 us windows and 18 to 20 us in the 10 ms windows. In the hot-spot mix at RT = 0 it waits in device 0's queue, up to 4.0 us.

We tried the inbound FIFO's XOFF at 7 used entries instead of 49 (XOFF_FREE of 58 instead of 16 in link_rx_fifo.sv) on the hot-spot run at RT = 0 and the uniform run at 10 us, 150 us windows:

| Run | XOFF at | Rate (M CCWs/s) | p50 (ns) | Max (ns) | Front XOFF |
|---|---|---|---|---|---|
| hot spot, RT = 0 | 49 used | 8.067 | 3,088 | 6,955 | 0 |
| hot spot, RT = 0 | 7 used | 8.067 | 3,088 | 6,955 | 0 |
| uniform, RT = 10 us | 49 used | 9.227 | 3,558 | 5,094 | 0 |
| uniform, RT = 10 us | 7 used | 9.227 | 3,558 | 5,094 | 0 |

Every figure is the same to the last digit, so the FIFO never holds more than 6 IUs and its threshold cannot move the surplus to the channel's side. The change was not committed. Bounding the wait needs the engine to hold the channel back by its own backlog of CCWs waiting for dispatch, about 11 CCWs at the back-end link's rate, counting only CCWs that are ready, because a head that waits for a data header behind an XOFF would never drain.

## Retries under back-end XOFF

The retry-with-XOFF mix deadlocks in both images. The testbench back-end counts the records it holds behind a `CS_RETRY` toward its XOFF level, so once 16 held records are queued it asserts XOFF, and the re-sent CCW that would release them cannot cross the link. From the disk log:

```
[ 13786648.1 ns] ERROR: traffic did not drain in 1000 us: 256 exchanges pending, 16 at the back-end
back-end XOFF 12389.4 us (99.12%)
retries 41 (3.98% of dispatches), errors 1
retries during back-end XOFF 16
```

The reference model refused nothing up to the stall, so no record escaped its hold. The interface now says that records held behind a `CS_RETRY` or `CS_ERROR` do not count toward a back-end's XOFF level, and the testbench back-end follows it (6b85538). We checked the change on the 8 x 4 RTL of dcd6b4f, with the testbench of 6b85538 set back to W = 4, in one 1 ms rated run on the disk image:

| Back-end XOFF counts | Rate (M CCWs/s) | Back-end XOFF | Retries during XOFF | Max (ns) | Result |
|---|---|---|---|---|---|
| every queued record | 0.082 | 99.1% | 16 | 61,548 | stalls, drain fails |
| records not held | 6.238 | 13.1% | 4 | 1,880 | passes |

The full mix has not been rerun with the new rule.

## Latency from the CCW's own frames

In the out-of-order mix at 6 M CCWs/s, 28% of CCWs were dispatched more than 2 us after their own command frame, up to 56 us, while the median stayed at 0.89 us. These CCWs waited in the reorder buffer for an earlier CCW of their chain that the channel had not yet sent. The probe now starts a first dispatch no earlier than the CCW before it in the chain, as the specification's latency rule says, and keeps the own-frame figure in the report. On a 1 ms run (disk, 8 x 4 windows, with 4ebef45's probe) that gives:

| Measured from | p99 (ns) | Max (ns) | Over 2 us |
|---|---|---|---|
| own frames | | 54,313 | 1,678 of 5,992 |
| chain order | 1,591 | 2,067 | 2 of 5,992 |

## Paced runs

Pacing offers exactly 6 M command IUs a second, so a window can hold one command less than 6 M/s allows, and a paced run then read 5.995 M CCWs/s against a bare 6.000 check. The reports now carry the commands the channel offered in the window. A paced run must be offered at least 99.5% of the paced count and dispatch at least 99.5% of what it was offered (rate_uniform_6m on the 8 x 4 RTL: 1,200 dispatches against 1,200 commands). The tables above were judged with the old floor of 5.97 M CCWs/s.

## Parser

`make rate-parser-test` feeds `rate_table.py` a good report and eight bad ones, and each bad one fails it. The eighth, added with the wait analysis at 97660c6, has causes that do not add up to the judged CCWs over 2 us. The parser also failed for real twice: on the 48 reports of 7f9afdf after the count of retries under XOFF was added (`missing retries_in_xoff`), and on the 34 reports of the mix runs after the IU-frame figure was added (`unparsed line: front link in busy 29.92%`). The tables above come from the parser of the commit that made the reports.

## Not run or not checked

- One seed per run.
- At acd4497 every row of rate-mix and rate-rt was run, in both images. The rate runs still compare no register counters, so TRACE_FAILED, TRACE_DROPPED, ECC and drop counts are not checked at rate, and the trace ring's wrap in the 34 ms run was not observed at the registers.
- On the merged RTL (a4c15d7) only the rated out-of-order, link-loss and uniform rows of both images and the rated hot-spot row of the disk image were run. Every other row stands at acd4497.
- `make netlist-smoke` as committed does not build. Its result above comes from a scratch copy of the testbench with the endpoint monitors off.
- The cause of the 2.1 to 4.5 us waits of CCWs that arrive in the first 20 us after a front link returns was not traced inside the engine.
- The wait analysis of the reports was written with this record and has been checked only against the traces quoted above. Its "engine clocks since the device's record before" is a mean over the CCWs above 2 us, and a few CCWs whose device was idle for milliseconds dominate it.
- Fewer than 4,096 exchanges passed through a slice in the tape hot spot with retries (2,807 at acd4497), because its rate is low.
- Latency above the rated load is still unbounded. Front XOFF on the inbound FIFO cannot carry the surplus, and no engine change for it was made.
