# Status builder with a registered grant, disk image at d990460

In the routed images before this change the engine clock's worst paths ran from the outbound port's `ready_q` through the status builder's `load` and round-robin grant into `ev_ready` and `park_ready`, and from there into the last stage of each event link (`drain`, `spare_next`, `ready_q` and the clock enables of about 100 data bits). The four slices sit across the die, so that combinational ready crossed long wires before it fanned out into the link registers. Disk seed 1 reached 71.81 MHz:

```
disk 1   1.    13.93   -0.59  u_engine.g_slice[1].u_ev_link.g_stage[1].spare_data ... CE   11 LUT levels, 6 in u_status, 4 in u_ev_link
         2.                -0.23  u_engine.g_slice[3].u_ev_link ... ready_q DI                 12 LUT levels
disk 4   1.    13.30    0.03  u_engine.u_park_status_link.g_stage[0].ready_q DI              12 LUT levels from u_status
tape 1   1.                 0.49  u_engine.g_slice[1].u_ev_link ... ready_q
```

These figures come from the routed runs of the tree before d990460. Their logs are not kept here.

## Fix

At d990460 the status builder registers its grant and pops the granted source in the next clock, so `ev_ready` and `park_ready` are flip-flops. A source being popped is left out of that clock's pick, because its valid still shows the word it gives up. The popped event is written into a four-word queue (LUT RAM), and the IU is formatted from the queue head into the output register. The queue's room counts the word being popped and no word leaving, so the grant does not depend on `ft_iu_ready`. The outbound port's ready now reaches only the queue's read pointer, its count and the output register's enable.

The cost is two clocks of latency and the queue. One source gives at most one event every other clock and the five together one a clock, while the rated load needs at most two IUs per CCW, 12 M a second.

## Results

`make FREEZE_SHELL=1 pnr-disk SEED=1` at d990460 (shell lock of the committed `constraints/shell_placement.txt`), Yosys with read_slang and nextpnr-ecp5 with the flow's options. SA placement took 674 s and router1 2,260 s.

| Run | Engine MHz | Worst engine-clock slack (ns) | Worst endpoint in an event link (ns) | Other clocks | Hold |
|---|---:|---:|---:|---|---|
| disk 1, before | **71.81** | -0.59 | 13.93 | not known | not known |
| disk 1, d990460 | 79.09 | 0.69 | 8.20 | met | none |

Every clock is met: front TX 154.04, front RX 165.37, back-end TX 156.57, back-end RX 164.47, SRAM 162.28 and registers 105.56 MHz. The crossing check passes (363 crossing nets over 20 clock pairs, 217 synchronizer hops, worst 1.63 ns against 3.00) and so does the clock-route check.

`flow/top_paths.py --clock eng_clk --period 13.333` on disk seed 1:

```
 1.    12.64    0.69  u_shell.counters.prescale_TRELLIS_FF_Q_6.DI
     cone of 11 LUT levels at most, launched from u_shell.counters 14
 2.    12.18    1.15  u_engine.u_park.head_op_TRELLIS_FF_Q_323.M
     cone of 9 LUT levels at most, launched from u_engine.u_park 136
 3.    12.07    1.26  u_engine.g_slice[2].u_slice.w_dev_TRELLIS_FF_Q_135.DI
     cone of 11 LUT levels at most, launched from u_engine.g_slice[2].u_slice 50
 4.    12.00    1.33  u_engine.u_classifier.act_rob_row_TRELLIS_FF_Q_12.DI
     cone of 8 LUT levels at most, launched from u_engine.u_classifier 170, u_engine 1
 5.    11.89    1.45  u_engine.g_slice[2].u_slice.x_live_pre_TRELLIS_FF_Q.DI
     cone of 8 LUT levels at most, launched from u_engine.g_slice[2].u_slice 103
```

The path that leads now is inside the shell, whose cells are all locked. It runs from the counters' prescaler at (29,23) to a carry chain at (104,48) among the trace FIFO's cells and back, with 1.52 ns of logic and 11.13 ns of routing. The same endpoint was third on tape seed 1 at cf17214 (12.40 ns). The first engine endpoint is the park manager's `head_op`. The status builder's worst path is its grant into the park's pop flip-flop (`status_ready`, 10.77 ns, slack 2.56, 29th endpoint group). Into the event links the worst is 8.20 ns (`g_stage[0].spare_data` CE of slice 1's link, slack 5.13), and into the park status link 5.07 ns (`spare_data` CE, slack 8.27).

Out of context (`make engine-ooc ENGINE_OOC_TOP=status_builder`, 100 MHz, seeds 1 and 2), against the status builder of 99b84b4 run the same way by hand:

| Commit | LUT4 | LUT RAM cells | FF | Seed 1 MHz | Seed 2 MHz |
|---|---:|---:|---:|---:|---:|
| 99b84b4 | 479 | 0 | 113 | 131.20 | 124.92 |
| d990460 | 365 | 26 DPR16X4 | 128 | 141.82 | 151.22 |

In the routed disk image the status builder takes 499 LUT4, 104 LUTs of LUT RAM and 123 FF (`flow/unit_resources.py`).

## Checks

At d990460: `make -j3 engine-test` 91 passed, 0 failed (89 before, plus `ready_from_flops` and `stall_exactly_once` in tb_status), `make engine-plant` 14 caught, 0 missed (with the new plant `stale_grant`), `make tb-test` 84 passed, 0 failed in both images, `make lint` and `make mutation` (6 caught, 1 listed as equivalent) pass. `ready_from_flops` failed on the previous status builder, where a ready changed within the clock 77 times, and `stall_exactly_once` failed with the stale-valid mask removed (301 IUs for 300 events).

## Not checked

- One seed of one image. The other disk seeds and the tape image were not routed at d990460, and the shell identity check was not run.
- The before figures were not reproduced here.
- `make engine-formal` and `make queue-formal` were not run, since neither eng_skid nor eng_fifo changed.
- The rate runs were not repeated. The two clocks added between an event and the front link are small against the 2 us dispatch bound, but the link-loss mix was not run to show it.
