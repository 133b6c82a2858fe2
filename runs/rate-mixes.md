# Rate runs with the channel round trip, every mix

The channel model used to answer a credit IU at once. A real channel sees it only after the FC controller, a switch and its own processing, so the model now applies a round trip RT to every credit and retry IU, from the first beat of the IU at the front pins to the first beat of a command it grants. Each run is one profile of the rate test (mix, chains, load, round trip, window), and `tb/top/rate_table.py` reads the reports, fails on a missing or unparsed figure and judges the targets of the specification's "Latency and traffic mixes". The runs were made in Verilator 5.046, seed 1, with the channel keeping 256 exchanges open and the window opening 120 us into the traffic.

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

With long chains on one slice the rate is 8 W / (RT + 0.94 us) to within 1%, so every window carries its W CCWs per round trip and nothing else limits it. 6 M CCWs/s held on one device only up to RT = 3 us (short chains) and 4 us (long chains), and at the 10 us design point the hot-spot mix reached 2.56 M CCWs/s. This was reported at once, and the windows were changed to 16 of W = 8 per slice.

From the hot-spot report at 10 us:

```
window 286.2 us to 686.1 us
exchanges opened 1022 (slices 1022 0 0 0)
rate 2.555 M CCWs/s
latency p99 1003.2 ns
latency max 1110.6 ns
front link in busy 29.05%
```

The first sweep (7f9afdf) opened its window 20 us into the traffic, while the 256 FIRST commands of the exchanges that all open at once were still queued on device 0. Every hot-spot run then showed a maximum of 6.1 to 7.0 us, and at 50 us it counted 0.97 M CCWs/s where 8 windows allow 0.64 M. The window now opens 100 us later.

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

The reference model refused nothing up to the stall, so no record escaped its hold. The rule that avoids the stall (held records not counted toward XOFF, or room kept for the re-sent record) is not in the specification.

## Latency from the CCW's own frames

In the out-of-order mix at 6 M CCWs/s, 28% of CCWs were dispatched more than 2 us after their own command frame, up to 56 us, while the median stayed at 0.89 us. These CCWs waited in the reorder buffer for an earlier CCW of their chain that the channel had not yet sent. The probe now starts a first dispatch no earlier than the CCW before it in the chain, as the specification's latency rule says, and keeps the own-frame figure in the report. On a 1 ms run (disk, 8 x 4 windows, with 4ebef45's probe) that gives:

| Measured from | p99 (ns) | Max (ns) | Over 2 us |
|---|---|---|---|
| own frames | | 54,313 | 1,678 of 5,992 |
| chain order | 1,591 | 2,067 | 2 of 5,992 |

## Parser

`make rate-parser-test` feeds `rate_table.py` a good report and seven bad ones, and each bad one fails it. The parser also failed for real twice: on the 48 reports of 7f9afdf after the count of retries under XOFF was added (`missing retries_in_xoff`), and on the 34 reports of the mix runs after the IU-frame figure was added (`unparsed line: front link in busy 29.92%`). The tables above come from the parser of the commit that made the reports.

## Not run or not checked

- One seed per run.
- The rate runs do not compare the register counters, so TRACE_FAILED, ECC and drop counts are not checked at rate.
- The trace ring (1,048,576 words) wraps only in the 34 ms uniform run at full load. The other windows write 0.2 to 0.9 M trace words.
- The hot device shared mix leaves the three quiet slices under 4,096 exchanges each in its 25 ms window.
