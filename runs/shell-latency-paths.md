# Shell latency and the shell's paths near their clock

These changes are the last the shell takes before the retry manager grows in the tape image. They shorten the shell's part of the dispatch latency, register the shell paths that ended within about 2 ns of their clock in the eight runs of `make full` at 71e7608, find synchronizers by a mark instead of a name, and tie the shell lock to the content of the shell netlist. The lock itself was not taken again.

## Latency of one CCW

The new top-level test `shell_latency` sends one exchange of one CCW to an idle engine and records the clock edge at which each step of the command frame and of its dispatch record is first seen. Both images give the same figures. Before is f1ce57b, after is the branch head, both `Vtb_top +test=shell_latency +seed=1`.

| Part | Clock | Before | After |
|---|---|---:|---:|
| pins to receiver word (IDDRX2F, deskew) | front RX | 52.6 ns, 6.3 | 52.6 ns, 6.3 |
| framing | front RX | 8.3 ns, 1 | 8.3 ns, 1 |
| CRC and header check | front RX | 8.3 ns, 1 | 8.3 ns, 1 |
| acceptance, FIFO commit | front RX | 8.3 ns, 1 | 0 |
| crossing into the engine clock | engine | 51.0 ns, 3.8 | 46.0 ns, 3.4 |
| FIFO read to `fr_iu` valid | engine | 80.0 ns, 6 | 40.0 ns, 3 |
| engine, `fr_iu` valid to `bd_rec` taken | engine | 560.0 ns, 42 | 560.0 ns, 42 |
| register slice to ring write | engine | 13.3 ns, 1 | 13.3 ns, 1 |
| ring write to slot published | engine | 80.0 ns, 6 | 13.3 ns, 1 |
| crossing into the transmit clock | back-end TX | 26.7 ns, 3.2 | 21.7 ns, 2.6 |
| frame plan to header issued | back-end TX | 33.3 ns, 4 | 33.3 ns, 4 |
| ring read, framer, CRC to SOF | back-end TX | 33.3 ns, 4 | 33.3 ns, 4 |
| serializer to first bit at the pins | back-end TX | 2.8 ns | 2.8 ns |
| shell inbound | | 208.6 ns | 155.3 ns |
| shell outbound | | 189.5 ns | 117.8 ns |
| shell together | | 398.1 ns, 29.9 engine clocks | 273.1 ns, 20.5 engine clocks |
| pins to pins | | 958.1 ns | 833.1 ns |

Clock counts are the time over the period of the part's clock. The crossings are not whole clocks, because the link clocks are not related to the engine clock. What was cut:

* The transmit ring publishes a slot with its first row and writes the other rows after it (cut-through). The back-end record goes from six engine clocks in the ring to one. The CRC already went out at the end of the frame as the transmitter computes it, so the record was never held for its CRC. The clock and reset plan derives why row r is written at least 71.7 + 3.3r ns before it is read.
* The receive FIFO commits in the clock of the acceptance, one receive clock earlier.
* The receive FIFO's write pointer is compared in Gray code on the engine side, and the ring's written count is taken straight from its synchronizer. Each drops the register after the synchronizer, one engine clock and one transmit clock. Both synchronizers keep two flops.
* The receive FIFO keeps the front link's IU words in four banks and reads the first row while idle, so a command IU is loaded in three engine clocks instead of six.

A received frame is still delivered only after its CRC check. The classifier acts on an IU in the clock it takes it (it may admit, park or release CCWs), and it has no way to drop one afterwards. Delivering before the check would need such a path into the classifier, which is engine work.

The register slices in front of the rings now keep an IU offered until its last row is written, even while the link is down, and start no new IU while the link is down. Before this, a flush in the middle of a record left the ring's row count where it was. The endpoint resets at every loss, so that was not seen.

`make link-test` lost its replay-timeout case on the back-end link, seed 2, once frames left the ring sooner: the drain's 2 us drop began with 49 frames still to send, and frames sent after it drew a NAK. The drop now starts when at most two frames are left and lasts 6 us, longer than the 512-beat timeout.

## Shell paths near their clock

Every endpoint of every clock with under 2 ns of slack in the eight routed runs at 71e7608 whose endpoint or launching register is in the shell, from each run's report.json and routed.json (the arrival times of `flow/top_paths.py`). Slack is the worst of the eight runs.

| Clock | Endpoint | Slack (run) | LUT levels | Change |
|---|---|---:|---:|---|
| engine | `u_shell.counters.prescale` | 0.65 (disk 2) to 0.93 | 10, 11 | events registered on arrival, sweep position kept one-hot |
| engine | front receive FIFO reader, from `fr_iu_ready` and `read_ptr` | 1.24 (disk 1) | 8, 9 | reader rewritten; next Gray code in a register; word count and last row stored with the length |
| engine | front ring ready into the register slice's enable (`ft_iu_valid_*.CE`) | 1.81 (disk 2) | 15 | room flag registered (63 slots), ready from a byte compare on the first row and a registered row count after it |
| SRAM | `sram.reply_double`, `reply_single` | 1.53 (tape 2) | 6 | the OR over the flip mask registered in a stage of its own |
| back-end TX | `u_tx.crc` | 1.72 (disk 1, disk 4) | 6 | tried and taken back, see below |
| front TX | `u_tx.crc` | 1.84 (tape 4) | 7 | as back-end TX |
| front TX, back-end TX | `u_tx.b_even`, `b_odd_word` from the ring's block RAM | 1.77 (tape 1) to 1.99 | 0 | none |
| SRAM | `sram.second_half` from the trace FIFO's LUT RAM | 1.59 (disk 2) | 0 | none |
| front RX | `u_rx_train.align_ok` | 1.83 (tape 4) | 6 | none |
| engine | slice and classifier resets (`m_dev_pick`, `sweep_index`, `drain_first` LSR) | 0.87 (disk 4) | 5 to 10 | none, engine logic behind the shell's `eng_rst` flip-flop |

No clock was added on the IU or record path. The counters see each event one engine clock later, which `tb_counters` and the top-level counter checks allow. A trace fetch replies one SRAM clock later. The paths left alone are a block RAM or LUT RAM read into its first fabric flip-flop, which only the RAM's output register would lift, at one link clock on the record path, the training decision `align_ok`, and engine logic.

## Reference runs of the shell

Both runs are the reference run of `mk/flow.mk`: `make build/flow/disk/seed1/status` with `FREEZE_SHELL=0`, the disk image on seed 1, the four shell regions and no lock, with the engine of f1ce57b. The first ran the shell of 70004ad (steps up to the lock digest, without IRQ_STATUS bit 4), the second that of 02604e6.

| Clock (MHz) | 71e7608 disk 1 | 70004ad | 02604e6 |
|---|---:|---:|---:|
| engine (75) | 79.66 | 76.69 | 80.91 |
| front TX (120) | 154.39 | 138.99 | 153.37 |
| front RX (120) | 163.37 | 153.82 | 160.82 |
| back-end TX (120) | 151.19 | 126.18 | 160.49 |
| back-end RX (120) | 168.86 | 160.10 | 164.23 |
| SRAM (125) | 160.67 | 144.72 | 160.95 |
| register (50) | 105.67 | 114.47 | 123.50 |
| hold violations | none | none | none |
| marked synchronizers, worst hop (ns) | 217 by name, 1.84 | 217 of 217, 1.80 | 219 of 219, 1.67 |

The first run met every clock, but three of the retimes were worse than the paths they replaced. Computing the data's part of the CRC step in stage C left that stage at 0.41 ns on the back-end TX clock and 1.14 ns on the front TX clock, six and seven LUT levels behind the word multiplexer, so the CRC is back in one stage. The syndrome table for the SRAM's data-column test ended at 1.09 ns (seven levels), so the OR over the flip mask has its own register stage instead. The receive FIFO reader ended at 0.88 to 1.18 ns on the engine clock, from the length table through the word count and last row, so those are now stored with the length. The prescaler rose from 0.65 to 1.21 ns and the ring's ready left the list.

The second run met every clock with no hold violation and leads the eight runs at 71e7608 on the engine clock. Its shell paths under 2 ns of slack are those listed above as left alone, and the prescaler:

```
check_timing: disk seed 1: PASS, 7 clocks met, no hold violation reported (eng_clk 80.9/75.0, ...)
check_crossings: disk seed 1: synchronizer hops: 219 from 219 of 219 marked first flops, worst 1.67 ns, bound 3.00 ns, and 164 capture registers left to setup timing
check_crossings: disk seed 1: PASS, 365 crossing nets over 20 clock pairs within their bounds
check_clock_routes: PASS, 8 DCCA outputs on the clock network, 0 of them also forwarded to a pin
pair_synchronizers: 129 pairs already in one tile, 90 moved together, 0 fixed within 2 tiles, 0 left apart
```

| Clock | Endpoint | Slack | LUT levels |
|---|---|---:|---:|
| engine | `u_shell.counters.prescale` | 1.03 | 10 |
| engine | `u_engine.g_slice[0].u_slice.m_dev_pick` LSR, behind `eng_rst` | 1.04 | 10 |
| front TX | `u_tx.b_even` from the ring's block RAM | 1.81 | 0 |
| front TX | `u_tx.crc` | 1.99 | 6 |
| SRAM | `sram.second_half` from the trace FIFO's LUT RAM | 1.79 | 0 |

The pre-place script gave the front link 2,847 of 5,200 LUT sites (54%) and 6 of 15 block RAMs. The synthesized shell has 6,073 LUT4, 6,970 flip-flops, 628 CCU2C and 14 DP16KD, against 5,954, 6,830, 617 and 12 at 71e7608. Each run took about 30 minutes to place and 35 to route on the shared machine.

## Checks

`check_crossings` now takes the synchronizers from the `ficon_sync` mark, which synthesis put on 217 first-stage flip-flops of the shell netlist at 70004ad, the number the name search found at 71e7608, and on 219 at 02604e6, whose IRQ_STATUS bit 4 crossing adds two. `make crossings-bad` rejects `tests/cases/crossings_renamed.json`, in which one synchronizer's nets carry another name. The check as it stood at f1ce57b passes that input, with two synchronizers found instead of three. `make lock-bad` rejects a shell netlist with one LUT changed against a lock taken from the unchanged one. Inside nextpnr, `lock_shell.py` stopped a placement of the disk image at 70004ad against a copy of the committed lock with a wrong digest ("differs from the one ... was taken from", exit 1), and `flow/shell_digest.py --lock` refuses the committed lock itself, which records no digest.

At 02604e6 `make tb-test` (TB_JOBS=2) gives 87 passed, 0 failed, 1 known, `shell_latency` 273.1 ns in both images; `make link-test` 126 passed, `shell-test` 233 passed, `shell-test-bad` 10 passed, `tb-icarus` passes both images, and `lint`, `crossings-bad` and `lock-bad` pass. The known miss is the planted FIFO fault of the tape hot spot, which the model now catches with its admission-order check instead of the delivery-order check the suite expects.

## Not done or not checked

* The lock was not taken again, so `constraints/shell_placement.txt` is that of 2267758, which records no netlist digest. Every locked run now stops before placement until `make lock` is run on the final shell.
* The rate runs (`make rate-mix`) were not run on these changes, so the out-of-order mix's figures against 2 us are those of 71e7608, and the specification's fixed path of about 0.97 us was not measured again.
* `shell_latency` measures one CCW on an idle engine. Its bound, 300 ns, was set from this run.
* The tape image was not placed with the new shell, and no seed other than disk seed 1 was run. `make mutation` and `make synth-pack` (tape) were not run.
* Paths still under 2 ns of slack in the shell are listed above. The engine resets behind `eng_rst` need the engine's own reset registers.
