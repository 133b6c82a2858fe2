# Tape link-loss row after the ending of a lost exchange at its waiting head (RTL of 6ddc2aa)

At b439bd2 the tape link-loss row at the rated load had one CCW over 2 us. It was a first command (OX_ID 3FEC, device 115) that arrived 11.6 us after a front return and waited 7.59 us. Its device queue was headed by CCW 1 of OX_ID 3EB5, which has DH and reached slice 3 just behind the front-loss op. The channel had ended that exchange at the loss, so its data header never came. The pop had left the device unlisted, and only the front-up sweep could end the exchange and kick the device. The sweep reached slot 0x271 18.6 us after the return, because it waits while its link-error statuses wait for the front link.

The slice now ends a marked exchange when a pop finds its pending data-header entry at the head, and frees the entry without dispatch. The front-loss sweep and a credited command with DH of a marked exchange kick the device, so that a pop also reaches a head left before the loss or queued after it (specification, "Link loss"). The slice test `dh_hold` failed on the RTL of 48fdcd5 (1,539 and 1,441 clocks against 21) and passes since in both variants (21 and 20 clocks).

## Runs

Binaries built from the RTL of 6ddc2aa (`make tb-build TB_BUILD_JOBS=2`), the row run with `TESTS=<file> tb/top/run_suite.sh dhrate build/tb 2` on a file holding `rate_uniform/mix=linkloss/rt=10/chains=short/load=rated/us=12600 disk tape dhrate`, seed 1, on a loaded machine.

```
rate linkloss-short-rated-rt10-us12600: 2.656 M CCWs/s over 12500.0 us, latency p99 856.0 ns, max 1408.1 ns, 33198 samples
TEST rate_uniform tape seed 1: PASS (0 errors, 12901.1 us)
rate linkloss-short-rated-rt10-us12600: 2.657 M CCWs/s over 12500.0 us, latency p99 857.0 ns, max 1262.1 ns, 33208 samples
TEST rate_uniform disk seed 1: PASS (0 errors, 12902.1 us)
```

| Link-loss row, rated load | Tape max (ns) | Tape over 2 us | Disk max (ns) | Disk over 2 us |
|---|---:|---:|---:|---:|
| b439bd2 | 7,585.6 | 1 | 1,521.0 | 0 |
| 6ddc2aa | 1,408.1 | 0 | 1,262.1 | 0 |

On the same binaries the rows smoke, front_loss, back_loss, park_loss, loss_latency and front_return passed in both images (12 of 12). The rest of the ci group, the other rate-mix rows, the full-load link-loss row, other seeds and the full images were not run. The disk maximum also moved between the two trees for reasons not traced here, since the RTL changed in other places between b439bd2 and 6ddc2aa.
