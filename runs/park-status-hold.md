# Park statuses held through a front outage

Before this change the status builder popped every source while its front level was low and discarded the words, the park's status link included. A refusal for an older count, an `ST_BUSY` or the ending of a parked head made during an outage was therefore never sent, although the channel owes a status to every exchange whose FIRST command crossed `fr_iu`. The top-level test front_first saw it as probes without status.

The park manager now offers its status FIFO only while its front level is up, and the status builder pops the park's link only while its own level, registered in the same clock, is up. The slices' links are still drained while the level is low. A park grant made in the clock before a fall takes nothing, because the park's ready is the grant flop gated by the level. The classifier already held a first command at its execute stage while the FIFO's registered room flag was low, so the FIFO fills to at most 15 of its 16 words during an outage and nothing is pushed into it full. A simulation check stops on such a write.

## Out of context

`make engine-ooc` at 100 MHz, seeds 1 and 2. The "before" runs are the same units of 6815885, synthesized and placed with the same commands.

| Unit | Run | LUT4 | FF | DP16KD | Fmax MHz |
|---|---|---|---|---|---|
| park manager | before | 2,194 | 2,280 | 12 | 118.76, 111.77 |
| park manager | after | 2,201 | 2,280 | 12 | 108.26, 109.87 |
| status builder | before | 370 | 129 | 0 | 150.72, 147.56 |
| status builder | after | 372 | 129 | 0 | 141.40, 143.62 |

The park manager's worst path after the change is the one it had before, from `head_loaded` through the park's fetch choice into the park RAM's write address register, so the lower figure is placement spread and not the new gate.

```
build/engine/ooc/park_retry_manager_seed1.report.json    108.26      2947   2280      12  meets 100 MHz
build/engine/ooc/park_retry_manager_seed2.report.json    109.87      2947   2280      12  meets 100 MHz
build/engine/ooc/status_builder_seed1.report.json    141.40       540    129       0  meets 100 MHz
build/engine/ooc/status_builder_seed2.report.json    143.62       540    129       0  meets 100 MHz
```

## Link-loss rate row

The rated-load link-loss row (`rate_uniform/mix=linkloss/rt=10/chains=short/load=rated/us=12600`, seed 1) was run alone in both images with `TESTS=<file> tb/top/run_suite.sh lrate build/tb 2` and judged by `tb/top/rate_table.py`.

| Image | Rate with both links up (M/s) | Max latency clear of link-down time (ns) | Over 2 us | p99 (ns) |
|---|---|---|---|---|
| disk | 5.972 | 1,124 | 0 of 33,066 | 856 |
| tape | 5.967 | 1,491 | 0 of 33,048 | 856 |

## front_first

The top-level test front_first stays a known miss. Each probe now gets its `ST_LINK_ERROR` after the return, but the test counts on a FIRST command of before the loss to reach its slice or the park after it. The classifier's execute stage is 7 engine clocks behind `fr_iu` and sees the count of a fall 2 clocks after the park manager, so only a command at least 5 clocks ahead of the fall is admitted with the old count. The test's search of IDLE beats tries 0, 8, 9 and 10 beats, which put the command 3 and 4 clocks ahead. A copy of the test with ten attempts instead of four reached every probe at 12 beats and passed (disk, seed 1):

```
chain of 3 with CC set, 12 IDLE beats: OX_ID 0109, engine clocks fr_iu 69007, loss taken by the park 69012, slice 1 took the loss 69012, the FIRST command 69022 and OP_FRONT_UP 78200: in the classifier at the loss, status 3
parked single CCW, 12 IDLE beats: OX_ID 010b, engine clocks fr_iu 91327, loss taken by the park 91332, stored in the park 91335, slice 3 took OP_FRONT_UP 100524 and the FIRST command -1: in the classifier at the loss, status 3
TEST front_first disk seed 1: PASS (0 errors, 1428.3 us)
```

The other seeds, the tape image of that copy, the full-load link-loss row and the full images were not run.
