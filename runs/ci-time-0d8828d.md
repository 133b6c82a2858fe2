# CI time: the top-level testbench build, 317f07b to 0d8828d

`bash .ci/run` ran on a clean clone with an empty HOME, on this machine while two other branches built and simulated beside it (load average 8 to 20 on 15 cores). The times are wall clock from the start of `.ci/run`, taken from `make --trace` with a time stamp on every line.

## Before

At 317f07b (`make -j6 test`) the run passed in 50.0 min (3,001 s). The top-level testbench was the long pole: its two builds started 11 and 15 min in, behind the other groups, and each took about 19 min, so the `ci` group of tb/top started at 36.9 min and ran 13 min with four jobs. The planted faults ended at 23.5 min, each engine row rebuilding all nine engine benches.

```
   674.2 update target 'build/tb/disk/Vtb_top'
   879.5 update target 'build/tb/tape/Vtb_top'
  2215.8 tb/top/run_suite.sh ci build/tb 4
  3001.2 92 passed, 0 failed, 1 known
- Verilator: Walltime 1223.208 s (elab=2.303, cvt=74.057, bld=1143.586); cpu 77.111 s on 4 threads
```

Of the 1,144 s of C++ build, one file took about 15 min: `Vtb_top_tb_top__0.cpp`, 18.9 MB, almost all of it the coroutine of the testbench's main process. Verilator inlines every task a process calls, so the one `initial` block that dispatched all 46 tests became a single function of about 207,000 lines, which gcc compiles on one core whatever `--build-jobs` says. `--output-split-cfuncs` does not split a coroutine, and `no_inline_task` is refused for tasks that use module variables, which all of them do.

## Fix

- The tests are dispatched from six processes, each waiting for the boot and running its own share of the test names (09c484d). The largest coroutine is now the context-error group, about 107,000 lines, and the disk build took 4.3 min on the loaded machine instead of 19. A test name that no group knows still fails the run (`+test=nonesuch` gives `ERROR: unknown test nonesuch`).
- `make test` starts tb-test and the planted faults first, and `.ci/run` uses `make -j12` with eight simulation jobs and six build jobs for the testbench.
- A planted-fault copy builds and runs only the engine benches that compile its file (`ENGINE_FOR`): four or five of nine. A file that no bench compiles runs all of them, so a wrong path cannot count as a catch.

## After

At 09c484d the run took 18.9 min (1,133 s) and failed: the scheduler's specification bench ran past the 120 s limit of `engine-test` and printed no summary. Unoptimized it takes 77 s of CPU for 41 us of simulated time, 4 s at -O1, so on the loaded machine it timed out. It is now built at -O1 in `engine-test` and `engine-plant` (0d8828d), and `make engine-test` passes (119 passed, the listed miss). The whole `.ci/run` was not repeated at 0d8828d. Since make stopped starting new targets after the failure at 10.4 min, groups that had not started by then did not run in that attempt.

| | 317f07b | 09c484d |
|---|---:|---:|
| disk testbench built at | about 30 min | about 7 min |
| tape testbench built at | about 36 min | about 8 min |
| planted faults done at | 23.5 min | 10.1 min |
| `ci` group done at | 50.0 min | 18.2 min |
| whole run | 50.0 min, passed | 18.9 min, failed on the bench time-out |

## Later runs

- def330b, with eight place-and-route runs and up to fifteen simulations beside it (load average 20 to 36): failed after 25 min on planted row M013, whose slice-test copy ran past the 900 s row limit because every test of the broken slice ran to its own time limit. A copy's slice-test now stops at its first failed test (`FAIL_FAST`, d073c19), and M013 and M005 were then caught in 3.9 min together. The `ci` group of tb/top in that run gave 92 passed, 0 failed, 1 known.
- d073c19, beside the same load: passed in 28.3 min (1,700 s). Planted faults 12 caught and 1 listed as equivalent, engine-test 119 passed with its listed miss, slice-test 56 passed, the `ci` group 92 passed, 0 failed, 1 known. No run of `.ci/run` on an idle machine was made at this commit.
- 9b6cfd5, the landing CI run of release 1.0: passed in 872 s (14.5 min).
- 15d749e, clean clone with an empty HOME and nothing else heavy on the machine: passed in 18.7 min.
- 2c25ac6, clean clone with an empty HOME on a newly installed machine, beside four rate runs of a `make full` and a `make model`: passed in 13.5 min.
- 77d9c98, clean clone beside a `make model`: passed in 10.9 min.
- d025bc5, clean clone with an empty HOME beside two locked place-and-route trials: passed in 7.6 min (458 s).
- c370615, clean clone with an empty HOME beside a netlist build and simulation and three branch builds: passed in 23.4 min (1,403 s).
- 7ec6093, clean clone with an empty HOME beside four place-and-route runs: passed in 17.0 min (1,018 s). The `ci` group of tb/top gave 105 passed, 0 failed, 3 known, with `far_reset_mid_beat` in both images; `tb-icarus` now runs the planted unknown of `tb-icarus-bad` too.
- eaefd48, clean clone with an empty HOME and nothing else heavy on the machine: passed in 23.2 min (1,394 s), with the same counts.
- 3b57fed, clean clone with an empty HOME beside eight place-and-route runs and testbench work: failed after about 50 min, because four mutation rows (M010, M012, M013 and M014) ran past their slice-test time limit on the loaded machine. Every other group passed, the `ci` group with 106 passed, 0 failed, 2 known, and `tape:hotspot/plant=fifo` now caught by its own check.
- e1eb2e2, clean clone with an empty HOME on an idle machine: passed in 20.0 min (1,199 s). Planted faults 14 caught and 1 listed as equivalent, engine-test 140 passed with its listed miss, slice-test 96 passed, the `ci` group 106 passed, 0 failed, 2 known.

## Groups of make test at 641dc0b

`.ci/run` calls `make test`, which runs these groups:

| Group | What it checks |
|---|---|
| lint | Verilator `-Wall` and read_slang, both images |
| refmodel-test | reference model unit tests, random legal runs and every scenario in tests/cases |
| slice-test, engine-test, link-test, shell-test, shell-test-bad | unit testbenches with their planted faults |
| engine-formal | SymbiYosys proof of the engine's register slices (exactly once, in order, under any ready), with a planted fault |
| queue-formal | k-induction of eng_fifo (direct, buffered, ECC; depths 4 and 16) and slice_queue (depth 16; depth 32 in `make full`): every word leaves once and in order, count and room flags match; one planted fault in each must give a bounded counterexample |
| rate-parser-test | the rate-run parser on bad reports, each of which must fail it |
| tb-test | the top-level testbench at the pins against the reference model, both images, with its planted faults |
| tb-icarus | four-state run of the top level with both links trained and traffic through them: no unknown pin or control output after reset |
| pincheck, pincheck-bad | the LPF against the device database, and a bad plan that must be rejected |
| crossings-bad, clock-routes-bad | the crossing and clock-route checks on a good report and on a planted far-apart synchronizer pair, a renamed synchronizer or a link clock on fabric wires |
| lock-bad | the shell lock's netlist digest against a shell netlist with one LUT changed, which must be refused |
| synth-pack | the shell synthesized once, both engines, joined, `nextpnr-ecp5 --pack-only` |
| mutation | every row of tests/cases/mutations.tsv planted in a copy of the tree must be caught |
