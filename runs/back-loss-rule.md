# Back-end link loss: every exchange of the outage ended

At 71e7608 the link-loss mix missed 2 us on CCWs clear of link-down time (11,532 of 31,382 over 2 us, max 51.9 us, disk, rated, 12.6 ms; runs/rate-mixes.md). A back-end loss ended only the exchanges with CCWs at the back-end or a retry pending, and every command that arrived while the link was down or training was queued, about 700 in an outage of 122 us. After the return they drained at the back-end link's rate less the 6 M/s still arriving, and the CCWs that arrived after the return waited behind them.

The requirement asks that every exchange open at a far-end reset be ended with error status once the link returns, for the back-end as for the front. The specification's "Link loss" now says so, and the commands of the outage end at once instead of queueing:

- the slice's sweep at the loss ends and marks every open exchange that has not ended, with its `ST_LINK_ERROR` held;
- `OP_BACK_UP`, new from the park manager, starts a return sweep that sends the held statuses beside new traffic, as the front-up sweep does (the front-up sweep sends them if the front link is down at the back-end return);
- a first command that reaches its slice between the two ops opens its slot already ended and gets `ST_LINK_ERROR` at once, with its own RX_ID and k 0.

Holding the inbound port was the other choice. It was not taken because a back-end that never returned would stop the front link for good. Its cost is that the exchanges open at the loss get their status only on the return.

## Checks

- `make model MODEL_THREADS=2`: every run gives its expected result. The message model ends every open exchange at the loss and refuses first commands of the outage. The old rule failed its new ghost check in five rules (fault-back-all: a first command admitted, the link lost and back, CCW 0 dispatched), and so did the new rule without the refusal (fault-back-refuse). New both-losses runs, 597,672 states in 19 s each.
- `make refmodel-test`: 93 unit tests and 99 scenarios pass. The model seals exactly the exchanges that a slice ends, from the back-end ops that the delivery tap now reports. The three new bad scenarios are accepted by the model of f1ce57b.
- `make slice-test`: 24 passed, 2 known misses (ecc_listed). The test backloss keeps the channel running through the outage (34 exchanges held, 91 first commands refused, disk). It fails on the slice of f1ce57b, with link errors before the return and dispatches during the outage.
- `make engine-test`: 92 passed. The classifier case back_return_ops fails on the park manager of f1ce57b.
- Top-level tests of the loss rules, both images, seed 1: back_loss, back_stays_down (new, a back-end held down for 400 us), loss_latency (now with traffic through the back-end outage), reset_back_rx, reset_back_tx, front_loss and the 1.1 ms link-loss row pass. In back_stays_down 358 exchanges opened in 200 us of outage and got 358 link errors (disk). loss_latency measured 87 CCWs after the back-end return, worst 1,032 ns, 0 over 2 us (disk).

The top-level tests were also built on the slice and park manager of f1ce57b, with this testbench and model (disk, seed 1), and all three fail there:

```
back_stays_down: back-end down: 0 exchanges opened and 0 link errors in 200 us
back_stays_down: reference model refused a back-end record: dispatch ox=0x145 rx=0x409 k=0: dispatch after a back-end link loss ended the exchange
loss_latency: back-end link back: 81 CCWs measured, 36 within 14 us of the return, worst 12241 ns (command at 470.0 us), 47 over 2 us
back_loss: reference model refused a back-end record: dispatch ox=0x151 rx=0x15 k=0: dispatch after a back-end link loss ended the exchange
```

## Link-loss mix at the rated load

The 12.6 ms row of the `rate-mix` group ran on both images with `TESTS=` a list of that row and `tb/top/run_suite.sh mix build/tb 2`, and the 1.1 ms row of the ci group in `make tb-test`. Seed 1, Verilator 5.046.

```
rate linkloss-short-rated-rt10-us12600 (disk): clear of link-down time: samples 31114, max 1313.7 ns, over 2 us 0
exchanges ended by a link loss: commands 33289, dispatches 11453; the others offered 19815, dispatched 19819
rate linkloss-short-rated-rt10-us12600 (tape): clear of link-down time: samples 31550, max 8438.8 ns, over 2 us 1
worst: OX_ID 10F7 k 0 device 179, own 8438.8 ns, rule 8438.8 ns, needed 8438.8 ns, 0 dispatches of the device ahead
over 2 us after a front return 1, max 8438.8 ns, arrived 10.1 to 10.1 us after it
```

| Row, rated, CCWs clear of link-down time | 71e7608 | This change |
|---|---|---|
| 12.6 ms, disk | 11,532 of 31,382 over 2 us, max 51.9 us | 0 of 31,114, max 1,314 ns |
| 12.6 ms, tape | 11,371 of 31,238, max 63.8 us | 1 of 31,550, max 8,439 ns |
| 1.1 ms, disk (ci) | not recorded | 0 of 2,432, max 1,065 ns |
| rate with both links up, disk | 7.38 M/s (97660c6) | 5.62 M/s |

Every CCW of the disk run that arrived after both links were up met 2 us. The tape run has one miss, a first command that arrived 10.1 us after a front return and waited 8.4 us with no CCW of its device ahead. Front-return misses of up to 4.28 us were seen before, at a4c15d7, among the back-end ones, and this one was not traced. The first disk run of the row failed on the testbench's own check of first-dispatch order, which took an exchange ended at the back-end loss, whose status waits for the return sweep, as one that could still dispatch; the check now skips such exchanges, and the rerun passes.

Judging changed in two places, both because the rule changed:

- In the link-loss mix at the rated load, rate_table.py no longer compares the rate over the time both links are up with 6 M. That rate counted the outage's backlog, which is now never dispatched, and the exchanges that a loss ends hold about 62% of the commands offered (33,289 of 53,104, disk). It now requires the engine to dispatch at least 99.5% of the commands offered outside link-loss endings, which the testbench reports. The full-load row keeps its rate rule.
- The testbench fails that row itself when a CCW clear of link-down time is over 2 us, so the ci row checks the latency rule on every landing.

Not run after the change: `make rate-mix` as a whole (the full-load link-loss row included), `make rate-rt`, the full images and unit timing out of context, coverage and the netlist smoke test.

## Planted fault

`flow/mutate.py draw --seed 20261222 --changed-since f1ce57b rtl/engine/engine_slice.sv` drew M008 among the lines of this change: `ne.marked` never set (true-to-false on the marking line). `flow/mutate.py run --work build/mutation --jobs 1 --only M008` plants it in a copy, where `make slice-test` fails frontloss and backloss in both images (20 passed, 4 failed). The other rows of the table were not run again.
