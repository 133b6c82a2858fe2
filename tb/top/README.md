# Top-level testbench

The testbench drives `ficon_top` at its pins. Two far-end agents talk the specification's link format bit by bit on the LVDS pins, a channel model sits behind the front agent and a back-end model behind the back agent, an SRAM model hangs on the SRAM pins and a QSPI master reaches the registers. Every inbound IU, record, completion and outbound IU, and every link loss and return, goes to the reference model (`fm_*` in model/ficon_model_dpi.h) in the order it happens at the pins. So does every execution of the back-end model, and every record that a slice forms, taken by a tap that model/ficon_model_tap.sv binds into each engine slice. A second tap there passes every command and data-header op that a slice takes from the classifier, so the model orders each device queue by delivery and checks the admission and chain order at the slice input. A third, bound into the engine, passes every IU that `fr_iu` transfers, every change of the engine's front level, every `ft_ack` tag and every status that the status builder takes from the park manager, with the builder's own discard decision. With it the model owes one status to every exchange whose FIRST command crossed `fr_iu` and checks the shell's order of level and IU (model/README.md, "Front tap"). A refused event or a failed end-of-test check fails the test.

The pin timing is in SystemVerilog (link_agent.sv) and everything above it is in C++ (tb_env.cpp), called once per beat of the agent's own clock and once per received bit. Tests are SystemVerilog tasks in tb_top.sv that set knobs of the C++ models and sequence resets, losses and register accesses.

## Far-end agents

Each agent has its own 480 Mb/s bit clock. Its rate is off by a random amount within 150 ppm and wanders by a further 30 ppm over a 20 to 60 us period. The forwarded clock is edge-aligned with the data (0101 per beat, like our own transmitter). The frame lane is delayed by up to 3/4 UI, and each data lane by up to a further 3 UI, in quarter-UI steps. The skews and offsets are printed at the start of every log and depend on the seed.

The agent's receiver samples every lane of our transmitter twice after each edge of our forwarded clock, at the start (325 ps) and at the end (1,758 ps) of the transmit valid window that the pin and bank plan derives, and fails the test when the two samples differ. The sampler (`link_window` in link_agent.sv) has no C++ part, so the four-state run uses it as well. The agent aligns on the training pattern of the frame lane and takes the data lanes at the same offset.

| Agent behaviour | As implemented |
|---|---|
| Training | TS1 until its receiver is aligned, TS2 after, DATA after 8 TS2 sequences seen and 8 more sent |
| Link up | its transmitter and receiver both in DATA |
| Link lost | D then F on the frame lane in DATA, 8 TS1 sequences while its own transmitter is in DATA, or no clock edge from us for 600 ns |
| Replay | go-back-N, 64 frames, NAK on the first discard since the last accepted frame, 512-beat timeout |
| XOFF | sent while the model behind it is over its level, header sent on every change |
| Far-end reset | forwarded clock stopped for a set time, optionally in the middle of an IU frame or after the first UIs of a beat, then trained from TS1 at UI 0 of a new beat |
| Fall-back after a FIRST command | with knob `retrain_after_first` set, the next FIRST command frame is followed by that many IDLE beats and then TS1, with the clock running |

Faults can be injected into the agent's own frames: a flipped bit, a dropped frame, an illegal frame-lane code, a truncated frame, IDLE beats inside a frame and idle gaps between frames. The agents also check every frame from the engine, and each of these fails the test:

- a CRC or framing error, a runt frame, a nonzero reserved header bit or pad byte;
- an ACK of a sequence number never sent, or a NAK when none of our frames was damaged;
- an IU frame started more than 64 beats after our XOFF frame has ended, while XOFF is still set;
- a payload other than 8 or 16 bytes (front) or 32 bytes (back-end);
- TS2 within 2 us of the engine falling back to training, which a receiver that was really reset cannot align in;
- in idle_header only, a header (SOF) more than 256 beats after the one before, counted in our beats.

Every test also notes how many beats after its first DATA beat (the first one after the last TS2 sequence) the first header of each link came, and idle_header requires at most 256 for the links' first rise at boot.

A bad frame is reported only if no training pattern follows within 16 beats, because a frame cut short by the engine's own fall-back to training is legal. Training is recognized at any bit offset, since the codes of DATA never hold six ones in a row.

## Channel model

The channel keeps a set number of exchanges open and opens new ones as old ones end. Chains are 1 to 8 CCWs with random command, count, buffers and CD, SLI, SKIP and PCI flags. DH is set at the configured rate on every CCW but the first. An exchange sends its FIRST command, learns its RX_ID and window from the first credit or retry IU, and then sends the command and data-header IUs of every k below the credit limit L, with the window echoed. A data-header IU carries a buffer index different from the command's. Out-of-order tests pick the next IU at random from the first 48 waiting, across all exchanges, so a data header can also precede its command.

In edge order (credit_edge, credit_over) the IUs are permuted in the same way, but the lowest CCW k not yet sent is held back until every other CCW below L has been sent and L has reached k + W. The classifier then holds W - 1 CCWs of the window when k arrives, so all W reorder-buffer positions are in use at once. At that point the engine's L cannot move, because every CCW below k has been dispatched and k has not been sent. credit_over uses that moment to send one command for k = L, which is over the credit. Its command code and buffer differ from those of the legal copy, so a record made from it fails the model's checks of words 2 and 3. The channel sends CCW L again, legally, once a credit covers it.

A credit or retry IU takes effect a set round trip after its first beat reached the front pins (knob `round_trip`, in ns, 0 by default), which stands for the FC controller chip, a switch and the channel's own processing. Knob `hot_share` puts that share of new exchanges on device 0 and spreads the rest.

On `IU_RETRY` the channel re-sends k alone with RETRY set, window 0, DH clear and the data-header buffer in word 4 when the CCW had DH. An abort is a control IU with `CTL_ABORT`, the exchange's window and the highest k sent, and nothing more is sent for that exchange afterwards. A front loss ends the sending of every open exchange, and the channel then waits for their ending status. Whether each one is owed a status is the model's answer (`fm_status_owed`): it is owed when the FIRST command crossed `fr_iu`, unless its only status came from the park and was discarded or lost with the link.

The channel checks that every outbound IU names an open exchange (or, once after a front loss, is a link-error status for one of the last 64 exchanges that ended before it), that RX_ID and window never change within an exchange, that a status names the exchange's device and that a busy status carries RX_ID 16'hFFFF. It also checks that the first CCWs of one device are dispatched in the arrival order of their FIRST commands, skipping only exchanges that can no longer dispatch.

## Back-end model

Records are queued per device and executed in arrival order after a random service time, at most one every `service_gap` per device. The hold rules are those of the specification.

- `CS_RETRY` for k holds every later CCW of the exchange (tape: of the device) until the record of k with RETRY arrives, which then runs first.
- `CS_ERROR` holds the exchange's later CCWs (tape: the device's) until its abort record.
- An abort record completes every unexecuted CCW of its exchange with `CS_ABORTED` and releases the rest.
- A back-end loss drops every queued record and every unsent completion.
- XOFF is set while `xoff_level` or more records are queued, and 16 more are accepted.

## Registers, SRAM and boundary monitors

Boot releases the board reset, polls STATUS for PLL lock, checks ID, VERSION and the LINK_LOSS_LIMIT default, enables the loss interrupts, sets CONTROL bit 0 and waits for both links. The loss tests check IRQ_STATUS and that irq_n returns high after the write-one-to-clear.

The SRAM model is a pipelined synchronous SRAM, 2M x 36. Read and write data use the same bus slot, two clock edges after the address edge, so a read can follow a write with no idle clock. Because our pins switch with no delay in simulation, read data comes back after the board figures of the SRAM budget in the pin and bank plan (clock to pad 3.25 ns, trace 0.6 ns each way, clock to output 1.0 to 3.0 ns), and the bus carries junk between the old word's hold and the new word's valid time. A write sampled while the SRAM drives the bus fails the test.

Monitors inside `ficon_top` fail the test in these cases:

- any engine port transfers, `fr_iu_ready` or `be_cpl_ready` is high, or `ft_iu_valid` or `bd_rec_valid` is offered while `eng_rst` is high or `eng_ready` is low;
- `fr_iu`, `ft_iu` or `ft_ack` transfers while either front link domain or the engine side of a front crossing is in reset, and likewise `be_cpl` or `bd_rec` for the back-end endpoint;
- either forwarded clock from the engine shows no rising edge for 10 ns after boot, through every reset but the board's;
- a slice frees a slot (`free_valid`) before `ft_ack` has carried the slot's latest status, taken after that status left on `ft_iu` and not made again since at the slice's event port.

The slot release check holds each slot's status as made, sent or acknowledged. An acknowledgement that waited inside the engine while the front-up sweep made the status again belongs to the older status and does not count. It was seen to fail in ack_behind_loss on this RTL, and it passes in every other test of the ci group.
The ready and offer checks of the first item, the endpoint monitor and the clock monitor were each seen to fail once at 240e0c9 on a fault forced in a scratch copy of the testbench: an inbound IU offered during a front reset (reset_front_rx), the front forwarded clock held low for 100 ns (reset_front_tx) and `be_cpl_ready` forced high during an engine reset (reset_engine). These faults are not planted in CI.

Counters are read after boot and again after the drain, and every test but the rate runs and reset_register checks the differences against what the agents saw (the rate runs compare every counter in their own way, see "Counters and the trace ring in rate runs"):

| Counter | Must equal |
|---|---|
| busy status | busy statuses received |
| IU dropped by a header check, ECC error uncorrectable, TRACE_FAILED | 0 |
| IU dropped as out of order or range | commands sent over the credit (1 in credit_over, 0 elsewhere) |
| dispatch record, abort record, completion taken | records and completions at the back-end, when the back-end link stayed up |
| status, credit and retry IU sent | those received, when the front link stayed up |
| CRC and framing errors of a link | 0 when nothing was injected on it, CRC errors at least the frames with only a flipped bit |
| NAK sent on a link | NAKs received, when the link stayed up |
| FRONT_LOSSES, BACK_LOSSES | 0 when the link stayed up, at least 1 after a loss |

## Tests

| Test | Traffic and events | Reached when |
|---|---|---|
| smoke | 24 exchanges, 4 open | |
| idle_header | 20 us of idle links, then smoke, with a header from the engine required at least every 256 beats, and the first one at most 256 beats after the first DATA beat | |
| trace | smoke, then trace word 0 read back through TRACE_ADDRESS and TRACE_DATA | slot of the first exchange and k 0 in the high word, no uncorrectable ECC error |
| stall | one to three CCWs, DH on every CCW after the first, gaps between frames, back-end XOFF at 4 records, front XOFF windows | back-end XOFF asserted |
| idle_in_frame | IDLE beats inside 15% of words | |
| crc | 2% flipped bits, 1% dropped, 1% illegal codes, 1% truncated, both links, then 700 beats of lost frames on each link | 10 faults injected, a NAK from the engine |
| ooo | chains of 4 to 8, 64 open, permuted | |
| hotspot | every exchange on device 0, permuted | |
| retry | 6% `CS_RETRY`, 32 open, service 0.5 to 2 us so that later records are in flight and queued when a retry is asked for | 3 retries requested and re-sent |
| error | 5% `CS_ERROR` | 3 `ST_UNIT_CHECK` |
| abort | 25% of exchanges aborted, service 1 to 3 us | 3 `ST_ABORTED`, an abort record |
| front_loss | statuses held unacknowledged behind our XOFF, then the front far end resets in the middle of an IU frame for 5 us | a status discarded, a mid-frame reset, a `ST_LINK_ERROR` |
| back_loss | service 3 to 6 us, back-end far end resets in the middle of a completion | a mid-frame reset, a `ST_LINK_ERROR` |
| reset_front_rx, reset_front_tx, reset_back_rx, reset_back_tx, reset_engine | the CONTROL bit held for about 10 us in mid-traffic, registers read and written while it is held and read in the first transaction after the release | the link retrains (engine: both), STATUS lost bit set while held, loss counter up by exactly one and IRQ_STATUS set (links), counter 0 kept and ready at most 2,304 engine clocks after the release (engine), no replay afterwards |
| reset_sram | the CONTROL bit held for about 5 us in mid-traffic | a fetch during the reset reads zero, the first fetch after the domain reset falls reads the last word written before it, TRACE_DROPPED and IRQ_STATUS bit 3 set, an SRAM write after the release and no word dropped after it |
| reset_register | CONTROL bit 14 written twice in mid-traffic, with LINK_LOSS_LIMIT, TRACE_ADDRESS and IRQ_ENABLE set, irq_n low after an SRAM reset and the front link quiet | a read whose CS# falls during the reset reads all ones, CONTROL and LINK_LOSS_LIMIT kept, IRQ_ENABLE, IRQ_STATUS, TRACE_ADDRESS, TRACE_DATA_HIGH and counter 0 zero, irq_n released, STATUS live, no link drop and no engine or SRAM reset, ID read by a transaction whose CS# falls in the first register clock after the release |
| admission | 1,072 exchanges on slice 0 that send only their FIRST command until released | 16 busy |
| credit_edge | every credit used up to k = L - 1 in edge order, chains of 6 to 8 | 100 windows with W CCWs in flight and the lowest sent last |
| credit_over | as credit_edge, 60 exchanges, one command sent at k = L | the command over the credit sent |
| park_loss | 1,024 held exchanges fill slice 0 and 8 more park, then the front far end resets for 5 us | 1,032 `ST_LINK_ERROR` |
| park_order | 400 exchanges, half on device 0, while slice 0's free-slot flag in the classifier is forced low for 10 us in every 25 us, as when the slice has run out of slots | at least one CCW 0 delivered behind a CCW of its device whose command arrived after its FIRST command (60 at seed 1) |
| admit_order | 800 exchanges of 1 to 4 CCWs, while slice 1's op FIFO is shown full to the classifier for 12 us in every 30 us and slice 0 is shown without a free slot in 1 us of every 2 meanwhile | FIRST commands of slice 0 reach the slice in their arrival order (the model's admission check) |
| slot_release | 2,000 exchanges on slice 0 at full offered load, at most 256 open | no FIRST command parked (engine counter 2) or refused busy |
| tape_order | three devices, permuted, 3% retries (tape) | |
| tape_park | 1,024 held exchanges fill slice 0, then exchanges on device 0 park and more arrive as slots free (tape) | |
| late_completion | one CCW held 200 us at the back-end across a front loss, then 1,500 exchanges on slice 0 | the aborted completion after the link is back |
| ack_xoff | 96 one-CCW exchanges on slice 1 complete while back-end XOFF is held and 160 exchanges on slice 0 back up behind it, then 1,055 held exchanges on slice 1 | 96 statuses acknowledged during the XOFF; no tag lost (counter 16), 1,024 free slots in every slice, no busy status |
| loss_latency | commands paced to 3 M/s through a front far-end reset, then traffic offered from the return of a back-end far-end reset | 20 CCWs within 14 us of each return; every CCW sent after a return dispatched within 2 us |
| front_return | 800 exchanges held open on all four slices (about 200 marked slots each), the front far end resets for 5 us, then new exchanges paced to 6 M/s from the return | 800 `ST_LINK_ERROR`, 20 CCWs within 14 us of the return; every CCW sent after the return dispatched within 2 us |
| back_twice_held | 800 one-CCW exchanges held at the back-end, the front far end resets and holds XOFF from its return, two back-end far-end resets during the held front-up sweeps with three exchanges per slice opened between them, then XOFF released and 40 exchanges paced to 3 M/s | in every slice, loss op 1 in W after the back-end level rose again, loss op 2 taken after the second fall with a count one higher, and records made with the level up between the two ops (see "Back-end falls behind a held sweep") |
| ack_behind_loss | a one-CCW exchange on slice 0 ends while a credited command of slice 1 waits at the head of the classifier (slice 1's op FIFO shown full), so its acknowledgement is taken before the front far end resets for 5 us and waits inside the engine. The far end holds XOFF from its return, so slice 0's front-up sweep makes the status again and it stays unsent. A FIRST command of slice 0 sent after the return queues behind the held command, then the classifier is released | the acknowledgement taken at `ft_ack` before the loss, the status made again before the release, and the status sent again once XOFF clears; the slot release check and the model do the judging |
| first_after_sweep | four held exchanges, then a credited command of slice 1 held at the head of the classifier's ordered delivery (slice 1's op FIFO shown full) and a FIRST command of slice 2 admitted behind it, through a 5 us front far-end reset and 20 us beyond the return. Slice 2's `OP_FRONT_UP` is no ordered op and passes the held command | the command taken by slice 2 more than 120 clocks after `OP_FRONT_UP`, and its only status `ST_LINK_ERROR` |
| two_falls | twice: four held chains, one per slice, a credited command of slice 1 held at the head of the classifier with a FIRST command of slice 1 behind it, and a 5 us front far-end reset, the classifier released after the return | at least one IU inside the engine (crossed `fr_iu`, not yet passed the classifier) at each fall of the engine's front level; the model owes every exchange whose FIRST command crossed `fr_iu` exactly one status |
| front_first | four held exchanges, then three times a FIRST command followed by the front far end's fall-back to training: a chain of 3 with CC set (slice 1), a single CCW (slice 2) and a single CCW that parks, because slice 3's free slots are hidden from the classifier until the link is back. The IDLE beats before the fall-back start at 0 and each miss sets them from the engine clocks it measured. The log gives the engine clock at which the command crossed `fr_iu`, the park manager took the loss, and the slice took the loss from its level, the command and `OP_FRONT_UP` (or the park stored the command) | each command crossed `fr_iu` at least 2 engine clocks before the park manager took the loss and its op reached the slice after the slice took the loss (parked: stored after the loss); every command that crossed `fr_iu` has its `ST_LINK_ERROR` when its own front-up sweeps have ended |
| front_first_late | front_first with ten attempts for each probe instead of four, so that the search reaches a FIRST command at `fr_iu` 5 or more engine clocks ahead of the loss, which the count rule admits with the old count | as front_first |
| path_trace | one exchange at a time on an idle engine: a single FIRST command, a credited command (chain of 2), and a data header that completes CCW 1 (chain of 2, DH), with a 3 us channel round trip so the traced CCW meets no other on its way. The time of every boundary of the path is printed, from the frame's last bit at the front pins to the record's first bit at the back-end pins | each trace within its limit of engine clocks from `fr_iu` to `bd_rec` and of nanoseconds from pins to pins |
| registers | writes to ID and an unused address, CONTROL and LINK_LOSS_LIMIT field widths, TRACE_ADDRESS 20 bits, then smoke with one bit planted in trace word 0 and two in word 1 in the SRAM model | TRACE_CORRECTED and TRACE_FAILED up by one, IRQ_STATUS bit 2 and irq_n low, released by the write-one-to-clear |
| link_retrain | LINK_LOSS_LIMIT 400, then each far end stops its clock for 3 us and trains again, in mid-traffic | each loss counter up by exactly one, a ST_LINK_ERROR |
| far_reset_mid_beat | LINK_LOSS_LIMIT at its default, then the front and later the back-end far end stops its clock in mid-traffic after UI 2 or UI 1 of a beat, for 0.4 or 1.4 us (disk: front after UI 2 for 0.4 us, back-end after UI 1 for 1.4 us; tape the other way round), and trains again from UI 0 of a new beat | the loss declared within 10 us of the stop, with the STATUS lost bit read in the transaction that starts at its rise, the IRQ_STATUS bit and the loss counter up by exactly one, the link up again, and every exchange owed a status at the stop ended with `ST_LINK_ERROR` |
| train_faults (disk) | front far end reset, then our frame lane held low toward the agent, the agent's frame lane held low while we are aligned, a dead data lane, a data lane 6 UI off the frame lane | each reaction seen in the front receiver's training state, the link up after the faults are removed |
| retry_twice | one-CCW chains, 30% CS_RETRY, the first three retried commands sent twice | 3 ST_PROTOCOL |
| park_ecc | slice 0 full and 8 parked, one bit flipped in each of the 7 park RAM entries behind the head | event 17 up by exactly 7 |
| ecc (row `ecc/store=S`) | one store of "Context errors" below, a single-bit and then an uncorrectable error on slice 1, with 12 exchanges open on every slice | counter 17 up after the single-bit error, the outcome of the store's row of the interface table after the uncorrectable one |
| rate_uniform, rate_hotspot | 256 open at full offered load for 200 us | 6 M CCWs/s, every latency within 2 us, counters and trace ring as in "Counters and the trace ring in rate runs" |
| rate_uniform_6m, rate_hotspot_6m | as above, command IUs paced to 6.0 M/s | as above |

The admission and tape_park tests run at full size, 1,024 slots and 32 park places, because the slots cannot be filled with fewer exchanges. Every test ends with a drain and the model's end-of-test checks. Eleven runs carry a planted fault and pass only if the test fails with the matching message:

| Run | Planted fault | Caught by |
|---|---|---|
| smoke/plant=record | device sequence bit flipped in the 12th record | reference model |
| smoke/plant=outbound | sense bit set in the first status | reference model |
| smoke/plant=crc | payload bit flipped in a frame from the engine | front agent CRC check |
| hotspot/plant=order | FIRST arrivals recorded in reverse | first-dispatch order check |
| stall/plant=xoff | back-end XOFF cleared on the wire | XOFF check |
| smoke/plant=counter | one busy status more expected than seen | counter cross-check |
| smoke/plant=tap (disk) | every record hidden from the model at the dispatch tap | the credit check, at the first credit (167 us) |
| retry/plant=hold (disk) | every hold lifted until one held record has run | the model's back-end order check, at the execution |
| smoke/plant=skew (disk) | our data lane 0 reaches the agent 400 ps late | the transmit window check |
| hotspot/plant=fifo (tape) | a FIRST command shown to the model after the next credited command of its device, as a device queue that is not a FIFO would take them | the model's delivered-order check, at the dispatch of its CCW 0 |
| admission/plant=admit (disk) | two FIRST commands of one slice shown to the model in the reverse of their admission | the model's admission-order check, at the delivery tap |
| front_loss/plant=level_late (disk) | the engine's front level held low after the return until an IU sent after it has crossed `fr_iu` | the model's check of the shell's order of level and first IU |
| ecc/store=slot/plant=sense (disk, group ecc) | one sense bit flipped in the first `ST_CONTEXT` status the channel receives | the testbench's sense check |
| ecc/store=park/plant=code (tape, group ecc) | the first `ST_CONTEXT` status received as `ST_ABORTED` with no sense | the check that only an exchange the channel aborted gets `ST_ABORTED` |
| ecc/store=park/plant=k (disk, group ecc) | k bit 0 flipped in the first `ST_CONTEXT` status | the exact-k check of an exchange that waits on the test |
| ecc/store=exch/plant=early (tape, group ecc) | every `ST_CONTEXT` of the sweep dated at detection | the check that slot s is reached no sooner than s + 1 clocks after detection |

These planted runs were made by hand and are not in tests.txt:

| Run | Planted fault | Caught by |
|---|---|---|
| stall/plant=tap (disk) | every record hidden from the model at the dispatch tap | the credit check, at the first credit (167 us) |
| tape_order/plant=hold (tape) | every hold lifted until one held record has run | the model's back-end order check, at the execution |
| smoke with a copy of sim/ecp5/oddrx2f.v whose front data lane 0 instance delays Q by 400 ps (disk, built with `SIM_PRIM` and `TB_DIR` overridden) | a skew between our data lane and our forwarded clock inside a primitive model | the transmit window check, at 4.16 us |

## Back-end falls behind a held sweep

A taken back-end loss op waits in a slice's op port behind a front-up sweep, and that sweep lasts as long as the front link's XOFF holds its statuses (specification, "Link loss"). The test `back_twice_held` uses this to let the first loss op reach the slices after the back-end has returned, and the second fall's op after that.

The front far end resets while 800 one-CCW exchanges wait at the back-end (`slow_service` of 1 ms), and it sends XOFF from its return (`front_freeze`). Every slice's front-up sweep then stops about 30 slots in, with its statuses waiting for the front link. Meanwhile 32 more exchanges open and reach the back-end. The back-end far end resets twice for 5 us, each outage about 9,000 engine clocks with the training. Between the outages three one-CCW exchanges open on each slice (`slice_only`), and their ops queue behind the first loss op. XOFF is released 5 us after the second return. Once every exchange so far has its status, 40 exchanges of the usual mix are paced to 3 M commands a second.

Two knobs serve the test:

| Knob | Effect |
|---|---|
| `falls_watch` | turns on the record matching and the status tallies below |
| `normal_from_ns` | exchanges whose FIRST command leaves the pins from this time on are traffic with both links up |

A monitor in tb_top.sv counts the falls of the back-end level without bound, at the park manager and at each slice. It keeps the park manager's count for each loss op that the side link takes, and it pairs the n-th loss op in W of a slice with the n-th one taken for that slice. Each record at a slice's dispatch tap is marked dead when the slice's level is down or the slice has seen more falls than its last loss op in W covers. The records at the back-end pins keep each slice's order, so each is matched with the oldest record of its slice that has the same kind, slot, OX_ID, k and RETRY flag. Records skipped by a match were lost with the link or dropped. The test fails when:

- a dead record reaches the back-end pins, or a record there matches none that its slice made;
- a dispatch record reaches the pins for an exchange whose FIRST command left the pins before a back-end loss at which it had no status;
- an exchange whose FIRST command had left the pins at a front or back-end loss, and which had no status then, gets other than exactly one status;
- an exchange opened with both links up ends with other than `ST_GOOD`, or fewer than 40 do;
- a slice drops a different number of records (event 11 at `rec_dropped`) than the monitor marked dead;
- in any slice, loss op 1 was not taken before the second fall or did not pass W after the level rose again, loss op 2 was not taken after the second fall with a count one higher, or no record was made with the level up between the two ops in W.

The reference model, the channel's own checks and the latency watch of loss_latency run as in every test. With the delivery tap the model seals the exchanges of a slice when its loss op enters the slice's op FIFO, a few clocks after the fall in this test, so it refuses a dispatch or an abort record after that. It does not know when the op passes W.

At 226475a, seed 1:

| Image | Result | Simulated | Wall |
|---|---|---|---|
| disk | pass | 877.7 us | 46 s |
| tape | pass | 875.2 us | 45 s |

Clocks are engine clocks from time 0 (disk, seed 1). The four slices see the same falls and rises and take the ops in the same clock.

| Slice | Falls | Level up again | Op 1 taken, count | Op 1 in W | Op 2 taken, count | Op 2 in W | Front-up sweep ends |
|---|---|---|---|---|---|---|---|
| 0 | 30,601, 40,618 | 39,589, 49,606 | 30,602, 1 | 53,761 | 40,619, 2 | 56,327 | 53,752 |
| 1 | same | same | same | 53,867 | same | 56,433 | 53,858 |
| 2 | same | same | same | 53,609 | same | 56,175 | 53,600 |
| 3 | same | same | same | 53,941 | same | 56,507 | 53,932 |

Each slice drops the front-up sweep's abort records for marked exchanges whose CCWs the back-end lost (162, 174, 151 and 194 in disk slices 0 to 3), all made with the level up before op 1 passed W, and the three CCW 0 dispatches of the exchanges opened between the outages, made between the two ops. None reached the pins. All 844 exchanges open at a loss got one `ST_LINK_ERROR`, and the 40 later ones `ST_GOOD`. The tape run has the same falls, rises and taken ops, its op 1 passes W 3,955 to 4,339 clocks after the second return, and it drops records of the same two kinds. Both images also pass on seeds 2 and 3.

Each check was seen to fail once (disk, seed 1). The two scratch slices were built outside the repository, with the testbench's print limit of 25 errors raised:

| Run | Fault | Caught by |
|---|---|---|
| scratch slice whose drop ends on any loss op | the records of the exchanges opened between the outages sent after op 1 | 12 dead records at the pins, 12 dispatches of exchanges open at the second loss, the reference model, the drop count of every slice (80 errors) |
| scratch slice that drops only while the level is down | the sweep's abort records and the dispatches above sent once the link is back | 681 dead abort records and 12 dead dispatch records at the pins, the reference model's abort record check, the drop counts (1,439 errors) |
| `+plant=falls_tally` | one status counted twice | the one-status tally |
| `+plant=falls_match` | the first record of slice 0 kept under another OX_ID | the match at the pins |
| `+plant=falls_normal` | the exchanges opened between the outages taken for traffic with both links up | 12 `ST_LINK_ERROR` statuses of such exchanges |
| `TB_OVERRIDE=front_freeze=0` | no XOFF from the front far end | the case not reached in any slice (op 1 in W 17 clocks after the fall) |

The planted runs are not in tests.txt. The test has these limits:

- The monitor's dead mark uses the slice's own level and its op in W, clock by clock as the slice drops, so a slice and a specification that disagree by a clock at a fall or at W would not be seen.
- Between the two ops only three CCW 0 dispatches per slice are made, and no data header, credit, retry or context recovery is exercised in that window.
- No record is on its way at either fall, so a record taken by the record link in the first clock after a fall is not exercised here.
- The one-status tally and the dispatch check follow OX_IDs, which the channel never reuses within the test, and the test keeps every slice below 1,024 open exchanges, because a parked exchange may run after a back-end loss it was open at.

## Planting context errors

Every store with check bits has a function `plant_error(where, first_bit, second_bit = -1)` outside synthesis (`ifndef SYNTHESIS`), which flips bits of one stored word in zero time and returns 1, or returns 0 and flips nothing when the word or a bit does not exist. One bit gives a corrected error, two bits in one code word an uncorrectable one. Data bits are numbered as in the word the RTL writes (the packed struct, LSB first), not as in the code word, so a test needs no knowledge of the code. The check bits follow the data bits (in a DEV or EXCH word, the 8 of the low code word and then the 8 of the high one). `where` is the RAM address for `eng_ram` and `slice_table`, and for the FIFOs (`eng_fifo`, `slice_queue`) the place behind the oldest word still in the RAM (0 may be fetched in the clock of the call, so use 1 or later, or stop the list first). Words already fetched into a FIFO's output buffer cannot be reached. The call is made from the testbench like any function, for example `void'(u_dut.u_engine.g_slice[2].u_slice.dev_table.plant_error(5, 27, 28))`. Nothing is planted in the netlist build (`NETLIST_VARIANT`).

The specification's "Context errors" gives what each error must do. Paths below start at `u_dut.u_engine`, and `s` is a slice:

| Store | Call | Word | Example |
|---|---|---|---|
| DEV | `g_slice[s].u_slice.dev_table.plant_error(index, a, b)` | device number / 4, 128 bits, two code words of 64 (bits 0 to 63 and 64 to 127); queue fields 0 to 50 (27 listed, 28 busy), sequence number 51 to 82 | `(0, 27, 28)`: listed and busy of device s, uncorrectable, as the slice test ecc_listed |
| EXCH | `g_slice[s].u_slice.exch_table.plant_error(slot, a, b)` | 128 bits, two code words of 64; 0 to 30 stored CCW word of a pending data header, 87 to 102 OX_ID, 125 acknowledged, 126 ended, 127 open | `(slot, 3, 17)`: exact ST_CONTEXT for that slot's exchange |
| LINK | `g_slice[s].u_slice.link_table.plant_error(entry, a, b)` | 38 bits: 0 retry, 1 to 16 k, 17 to 26 slot, 27 to 37 next entry | `(entry, 1, 2)` |
| ENTRY | `g_slice[s].u_slice.entry_table.plant_error(entry, a, b)` | 64 bits: 0 to 31 buffer index, 32 to 63 CCW word | `(slot, 0, 1)`: the reserved entry of a slot (pool entries are 1,024 to 2,047) |
| FREE | `g_slice[s].u_slice.free_queue.plant_error(place, a, b)` | 10 bits, pool entry less 1,024 | `(1, 0, 1)` |
| READY | `g_slice[s].u_slice.ready_queue.plant_error(place, a, b)` | device index, 9 bits (tape 7) | `(1, 0, 3)`, with pops held so that READY holds words |
| WAIT | `g_slice[s].u_slice.wait_queue.plant_error(place, a, b)` | slot, 10 bits | `(1, 0, 9)` |
| slot table | `u_classifier.u_slot_table.plant_error({s, slot}, a, b)` | 25 bits: 0 to 8 device bits 10..2, 9 to 24 OX_ID | `({2'(s), 10'(slot)}, 0, 20)` |
| window map | `u_classifier.g_win_map[s].u_map.plant_error(slot, a, b)` | 5 bits: 0 to 3 window, 4 held | `(slot, 0, 4)` |
| reorder buffer | `u_classifier.u_rob.plant_error({s, window, k % 8, is_data_header}, a, b)` | 96 bits: 0 to 31 buffer, 32 to 47 count, 48 to 55 flags, 56 to 63 command, 64 to 79 device, 80 to 95 OX_ID | `({2'(s), 4'(w), 3'(k), 1'b0}, 0, 1)` |
| first-command DH bit | `u_classifier.g_first_dh[s].u_first_dh.plant_error(slot, a, b)` | 1 data bit, then 3 check bits (1 to 3) | `(slot, 0, 1)`: data and one check bit, uncorrectable |
| slot free list | `u_classifier.g_free[s].u_free.u_list.plant_error(place, a, b)`, and `u_copy` for the second copy | slot, 10 bits | `(2, 0, 5)` in `u_list` alone is corrected from the copy; the same place in both loses the slot |
| park | `u_park.u_park.plant_error({s, place}, a, b)` | `slice_op_t`, 129 bits; 0 to 31 buffer, 64 to 79 k, 80 to 95 device, 96 to 111 OX_ID | `({2'(s), 5'(place)}, 0, 1)`, for a place behind the head |
| acknowledgement tag | `u_park.g_ack[s].u_ack.plant_error(place, a, b)` | the tag's own code word, 15 bits, flipped as stored: bit 0 overall parity, 1, 2, 4 and 8 check bits, the others the slot | `(1, 3, 5)` |
| trace word | `u_sram.plant_error(index, a, b)` (from `tb_top`, not `u_dut`) | 64 data bits, then 64 to 71 the check bits | `(0, 0, 1)`, as the registers test does by hand |

The reference model must be told of every uncorrectable word planted (`fm_context_error` for a slice store, `fm_context_exchange` for a classifier store or the park, `fm_context_done` once the recovery has ended, see model/README.md), or it refuses the `ST_CONTEXT` statuses that follow. An error planted while traffic runs can be overwritten by a write of the same word before anything reads it. Stop the traffic that writes the word, or plant in a word that the test knows to be idle.

## Context errors

`make tb-ecc` (in `make full`) runs the `ecc` group: one row per store and image, each a run of the test `ecc` with `+ecc_store=S`. The ci group keeps three of them (DEV on disk, reorder buffer and acknowledgement tags on tape), to hold CI near 20 minutes. Every run has 12 exchanges open across the four slices and a few of its own on slice 1 that wait on the test (CCW 0 done, CCW 1 held back). It plants a single-bit error in a word that the next step of its traffic reads and starts that step, and requires counter 17 to rise, counter 18 to stay, no `ST_CONTEXT` and no IRQ_STATUS bit 2 or 4. It then plants an uncorrectable error in one code word the same way, in mid-traffic, and checks the store's row of the interface table. Afterwards 13 new exchanges on slice 1, on the planted devices and on others, must each end `ST_GOOD`, the drain must finish and every slot of every slice must be back on the classifier's free list.

| Store | Word planted and the step that reads it |
|---|---|
| dev | DEV of device 29 (index 7, bit 60), then DEV of device 45 (bits 3 and 17); a FIRST command on that device reads it |
| exch | EXCH of an exchange waiting for the data header of CCW 1 (bit 40, then bits 3 and 17); the data header, released by the test |
| link, entry | the entry of a one-CCW exchange queued behind a CCW whose data header is held back, found by its CCW word and buffer in the ENTRY table; the dispatch pop once the data header is released |
| free | FREE place 10; six 8-CCW exchanges on slice 1 |
| ready | READY place 1, while back-end XOFF holds the records of 32 exchanges on 32 devices of slice 1; the pops after XOFF clears |
| wait | WAIT place 1, while 32 held exchanges hold every window of slice 1 and 14 more wait for one; the window released by one held exchange |
| slot, winmap | the slot table or window map word of a held exchange; its CCW 1, released by the test |
| rob | reorder-buffer entry of CCW 2 of an exchange whose CCW 1 is held back; CCW 1, released by the test |
| firstdh | first-command DH bit of an exchange admitted while every window of slice 1 is held; the window released by one held exchange |
| freelist | slot free list place 10, bit 3, then bits 0 and 5 of one copy (corrected from the other), then the same bits of both copies; 30 one-CCW exchanges each time |
| park | park place of the third of four FIRST commands parked while slice 1's free-slot flag is forced low, with other traffic kept off slice 1 so that only the test's own commands park; the release of the flag |
| ack | acknowledgement tag FIFO place 1, while an IU of slice 1 is held at the head of the classifier and ten one-CCW exchanges of slice 1 complete; the release of the classifier |
| trace | the newest trace word in the SRAM model (bit 5, then bits 1 and 40); a fetch through TRACE_ADDRESS |

The reference model is told of each uncorrectable word through `fm_context_error` when the slice finds it, `fm_context_exchange` when a classifier or park word is planted and `fm_context_done` when the slice's op port has reopened. Its allowance is wide, so the testbench holds every `ST_CONTEXT` to a narrower set of its own:

- only an exchange admitted to slice 1 (its FIRST command seen at the delivery tap) and still open at detection, or the one exchange of a classifier or park word, may get `ST_CONTEXT`, with the store's sense, and no exchange gets it twice;
- every exchange that waits on the test must get it, with the exact k of its last `CS_OK` completion when nothing of it is at the back-end, and RX_ID 16'hFFFF exactly for the park;
- slot s gets its status no sooner at the pins than s + 1 engine clocks after detection, and at the slice's event port no sooner than s clocks after it;
- an exchange that the error may end never gets `ST_ABORTED` unless the channel aborted it.

Detection is the first event 18 pulse at the engine boundary after the plant. For a slice store the test also watches the slice's ports: no op may be taken from the classifier in the 1,019 clocks after detection, no dispatch record may be formed at the dispatch tap from 4 clocks after detection until the op port reopens, and a FIRST command offered at detection must be taken within 1,024 clocks plus one per completion taken and one per clock with the event or the record port stalled, plus 32 clocks for the pipeline. Where no event 18 comes, the first `ST_CONTEXT` at the event port, for slot s, dates detection s + 2 clocks before it, and the op-port window is shortened by 64 clocks.

The ack run then drains, requires 1,023 free slots on slice 1, resets the front far end and requires the dropped tag's status to come again as `ST_LINK_ERROR`, after which every slot must be back. The freelist run requires 1,023 free slots on slice 1 after the word lost in both copies.

The model's allowance after `fm_context_error` is closed by `fm_context_done` in the same clock, and other traffic keeps off slice 1 from the uncorrectable step on. The model ignores the delivered ops of every exchange it holds to a recovery, so an exchange whose FIRST command was on its way at detection, and which the slice rightly admits after the sweep, would have its first dispatch refused as ahead of its command.

At 5cbee84 (`tb/top/run_suite.sh ecc build/tb 2`, seed 1, 3 min 26 s on two cores) 18 of the 32 runs pass, the two planted rows among them, each run 10 to 17 s wall and 288 to 452 us simulated. Every slice store fails in both images on the op port alone, and is listed in known_misses.txt: the statuses, senses, k, records, new exchanges and slots are as specified.

| Store | Disk | Tape |
|---|---|---|
| dev, exch, link, entry | FIRST command taken 53 to 68 clocks after detection, port reopened after 1,543 or 1,544 clocks | the same at 44 to 81 and 1,545 or 1,546 clocks |
| free | credited command taken 6 clocks after detection, reopened after 1,550 clocks (bound 1,065) | 5 and 1,546 clocks |
| ready | FIRST command at 48 clocks, reopened after 1,702 clocks with 82 completions (bound 1,150) | 48 and 1,696 clocks |
| wait | `OP_ACKED` at 34 clocks, reopened after 1,549 clocks (bound 1,071) | the same |
| slot, winmap, rob, firstdh, freelist, park, ack, trace | pass | pass |

The planted rows k and early were added afterwards and run with the two others and the park and exch rows from a `TESTS=` list on the same binaries with only tb_env.cpp rebuilt: each planted run failed with its message, park passed in both images and tape exch failed as listed. In the disk DEV run with `+trace` at the same commit, the first `ST_CONTEXT` (slot 4) reached the channel 443 ns after detection, so the sweep starts at once, and the extra 520 clocks or so come after it, in both images alike. The `ci` group, with one ecc row per store, ran at 5cbee84 in 13 min 55 s on two cores: 94 passed, 0 failed, 7 known.

At 4645b43 the slice closes its op port with the registered uncorrectable flag and keeps it closed until the sweep ends, and the context sweep no longer waits on the return sweeps' event reserve, which had let six steps into a pipeline of about ten. The ecc group then passes 32 of 34 runs (`tb/top/run_suite.sh ecc build/tb 3`, seed 1, 2 min 41 s on three cores), and no run takes an op inside the sweep.

| Store | Before (disk, tape) | At 4645b43 (disk, tape) | Bound (disk) |
|---|---|---|---|
| dev | 1,543, 1,545 | 1,033, 1,033 | 1,058 |
| exch | 1,544, 1,546 | 1,033, 1,033 | 1,058 |
| link, entry | 1,543, 1,545 | 1,034, 1,034 | 1,059 |
| free | 1,550, 1,546 | 1,042, 1,042 | 1,068 |
| wait | 1,549, 1,549 | 1,036, 1,036 | 1,077 |
| ready | 1,702, 1,696 | 1,267, 1,258 | 1,142 |

The figures are clocks from detection to the reopened op port. The ready rows still failed and stayed listed. In their `+trace` run the back-end receives one record every 108 ns through the start of the sweep, so the sweep most likely waits on the record FIFO's room check behind the records made before detection and its own abort records, which the bound did not count.

The bound now counts the clocks in which the slice's record port waits too (`TESTS=<list> tb/top/run_suite.sh <group> build/tb 4`, seed 1, RTL of 50086b2 with this bound). The ready rows pass and are no longer listed:

| Row | Reopened after | Completions, event stalls, record stalls | Bound |
|---|---|---|---|
| disk ecc/store=ready | 1,251 | 79, 14, 272 | 1,421 |
| tape ecc/store=ready | 1,266 | 82, 14, 292 | 1,444 |
| disk ecc/store=dev | 1,033 | 0, 2, 0 | 1,058 |
| tape ecc/store=dev | 1,033 | 0, 2, 0 | 1,058 |

A record stall is counted in every clock in which a record waits at the port, also when the sweep is not held by it, so the ready bound leaves about 170 clocks more than the sweep took.

On the merged tree (RTL of 317f07b) the firstdh, park and wait rows failed on disk, although they had passed on their own branch. The window and first-command rows held 16 exchanges, which with 32 windows of W = 4 left half the windows free, so no exchange waited for a window. In the park rows a FIRST command of the other traffic on slice 1 parked ahead of the test's own and moved the planted place onto another exchange. The rows now hold every window of the slice and keep other traffic off it in the park rows too, and the first-command row also fails when its exchange has ended before the plant. With these changes the ecc group passes 32 of 34 runs in both images, the two ready rows still listed with 1,251 and 1,266 clocks against 1,149 and 1,152 (`tb/top/run_suite.sh ecc build/tb 1`, seed 1, 15 min on one core). A scratch build with the old hold of 16 fails the firstdh row on its scenario check at 194.6 us.

Decisions where the documents leave a choice:

- The engine counters count trace words in neither event 17 nor 18. The interface says that a single-bit error "in any store" raises counter 17, but the specification calls the trace words no contexts and counts them in TRACE_CORRECTED and TRACE_FAILED, so the trace run requires counter 17 to stay and TRACE_CORRECTED to rise.
- The op-port bound adds one clock for each clock in which the slice's event or record port is stalled, which is the upper bound of the specification's "Slice recovery" with the link times taken as seen at the slice's ports. The bound had no record term before, and the ready rows missed it by about the time the back-end link takes for a full record FIFO (16 records at 8.125 clocks, 130 clocks).
- The ordering of the park's `ST_CONTEXT` against the admission of the exchanges parked behind it is not checked, because the status and the admission leave the engine by different paths.

## Rate runs

`make rate` runs the rate tests on both images and writes build/tb/rate-*.txt. The channel keeps 256 exchanges open, so it offers as much as the credits and the link allow. The rate is the number of dispatch records in a window of offered load (200 us by default, `+rate_us=`), starting 20 us after the traffic, so an engine that stalls shows a low rate. Latency runs from the end of the last beat of the command frame (or of its data-header frame, if later) at the front pins to the start of the first beat of its record at the back-end pins. A retried CCW is measured from its re-sent command. A run fails below 6 M CCWs/s, with any latency above 2 us, or with any back-end XOFF, because a far-end wait would then be inside the figures.

The runs named `_6m` pace the command IUs to 6.0 M a second and are judged against what the channel offered in the same window, since a paced channel offers whole commands only.

`make rate-rt` and `make rate-mix` run the rows of the `rate-rt` and `rate-mix` groups. A row names its profile as `rate_uniform/mix=M/rt=R/chains=C/load=L/us=W`, and run_suite.sh passes it as `+rate_name`, `+rate_mix`, `+rate_rt_us`, `+rate_chains`, `+rate_load` and `+rate_us`. The testbench applies it on top of the test's own knobs when the traffic starts. The window opens 100 us after the test's own 20 us, so the burst of FIRST commands from 256 exchanges opened at once is over. After the window the round trip is dropped and long chains are aborted, so the drain is short. Each run writes build/tb/rate-<image>-<mix>-<chains>-<load>-rt<R>.txt, and tb/top/rate_table.py reads every report of the group, fails on a missing report, a missing or unparsed line or a failed test, judges the specification's targets and writes build/tb/rate-<group>.md. `make rate-parser-test` (CI) shows the parser failing on 33 bad reports, each for its own reason, which the self-test checks in the parser's message, and passing four good ones.

A run with back-end XOFF also lists every XOFF span of the back-end agent and every CCW over 2 us that is clear of link-down time, with its start and dispatch. A span opens when the agent decides on XOFF and closes at the end of the first intact frame without it. The parser leaves out the listed CCWs whose wait overlaps a span, fails the row on any other or when every CCW is left out, and fails the report when its own count or maximum differs from the report's line `clear of back-end XOFF and link-down time`. The wait analysis of the report covers the same judged CCWs.

### Counters and the trace ring in rate runs

Every rate run compares the register counters and the trace ring with the testbench's own counts. Before its traffic starts, the run writes CONTROL bit 14, so the register domain reset zeroes every counter while both links are idle, and reads TRACE_WRITE. After the drain it reads TRACE_WRITE again, fetches a few trace words and reads the 45 counters from 16'h0100 to 16'h01B0. These accesses run SCK at 12.5 MHz, the port's maximum, and a rate run skips the counter snapshot of boot, so a 500 us row simulates about 54 us more than it did without the checks (916 against 862 us for the disk hot spot row at rated load, 6% more, and 47.4 against 45.3 s wall in runs one after the other, so well under 1% of a rate-mix row of 6.1 ms or more).

Each counter is compared with the testbench's count of the same events since the reset. A counter cannot wrap within a run (2^32 events at 75 MHz take 57 s), so an equality is taken modulo 2^32 and a bound as a plain number.

| Counter | Compared with |
|---|---|
| 0 IU accepted, 1 exchange admitted, 3 busy status | IUs given to the model, exchanges opened less busy statuses, busy statuses received. After a front loss only bounded by them |
| 8 dispatch record, 9 abort record, 10 completion taken | records and completions of the back-end agent. After a back-end loss bounded by those and by the records at the dispatch tap |
| 12 status, 13 credit, 14 retry IU sent | IUs received by the channel. After a front loss at least those |
| 5 header drop, 6 order drop, 30 slice drop | 0, and for 6 the commands sent over the credit, unless an exchange ended early or the front link was lost |
| 4 parked exchange ended by a loss, 11 completion or record dropped, 15 outbound IU discarded | 0 while the link concerned stayed up |
| 7 IU held in the reorder buffer | at most the credited IUs. An IU that follows its predecessor within a few clocks is held as well, so in-order traffic holds most of them (4,522 of 5,640 in the disk uniform run at full load at aaaeeff) |
| 16 to 19 | 0 |
| 20 to 25 and 27 to 29, ORed over the slices | the same events at the delivery tap, the back-end agent or the channel. Equal when every exchange of the run sat in one slice, otherwise between a quarter of that count and the count |
| CRC and framing errors of a link | 0 when nothing was injected and the link stayed up |
| replay started | 0 when the agent discarded no frame of ours, otherwise between 1 and the frames it discarded, while the link stayed up |
| NAK sent | NAKs received by the agent, while the link stayed up |
| FRONT_LOSSES, BACK_LOSSES | link downs seen by the agents |
| TRACE_CORRECTED, TRACE_FAILED, TRACE_DROPPED | 0 |

Counter 2 (exchange parked) and 26 (credit event, since one credit IU can carry several) are never compared, 31 (dispatch pop replayed) only in runs without retries, and the counters marked above not once their link has been lost. Each is still read and reported with its reason.

Every command and data-header op at the delivery tap, every dispatch, completion and status writes one trace word, so TRACE_WRITE must have moved by the tap's ops plus counters 8, 10 and 12, modulo 2^20. This is checked only when counter 19 is 0, because words lost in one clock by two sources count once. The testbench keeps every such event in the order in which it sees it, keyed like the high half of a trace word. The run fetches the newest word and the oldest still in the ring, or eight of each and the first eight places of the run once the ring has wrapped. Each word must match an event with the same code, RX_ID bits 11..0 and k within 1,024 places of its own, and the cycle stamps of the matched words must agree with the times at which the testbench saw their events within 5 us plus 0.1% of the span. Dispatches and statuses are timed at the pins, which is why the margin is in microseconds.

At 6 M CCWs/s the uniform mix writes about 3.4 trace words a CCW (19,804 words for 5,781 CCWs in the disk run at full load), 20.6 M words/s, so the ring of 1,048,576 words wraps after about 51 ms. At full load (9.23 M CCWs/s) it wraps after about 33 ms, so of the rate rows only the 34.1 ms uniform row wraps it.

The report gets one line per counter, a summary, the trace pointer, one line per fetched word and the ring's summary, as here for the disk hot spot row at rated load:

```
counter 0120 dispatch record to the back-end: register 4162, expected 4162, equal
counter 011C IU held in the reorder buffer: register 819, expected 0 to 4019, within
counter 0108 exchange parked: register 0, not compared, whether an exchange waited in the park is not seen at the pins
counters: 45 read, 40 equal, 3 within bounds, 2 not compared, 0 mismatched
trace pointer: start 0, end 14179, words 14179 (commands 4162, data headers 775, dispatches 4162, completions 4162, statuses 918), dropped 0, seen 14179, wraps 0, equal
trace word 03762: 539500070000F188, sequence 14178, code 5 RX_ID 395 k 7 cycle 61832, matches position 14178
trace ring: 2 words read, 2 match, cycle stamps agree by 184 ns, wrapped no
```

A mismatch fails the run. rate_table.py fails a row on a mismatched counter, a trace pointer mismatch, an unmatched word or stamps that disagree, and also when the counter section is missing or reads `counters: not read`, when the counter lines do not cover the register map once in address order, when a verdict contradicts its own numbers or when a summary disagrees with its lines. Its table gets a column with the counter and trace verdict of each row, and a second table lists the counters not compared, with their reasons and rows.

The parser's self-test also reads tests/cases/rate_report_uniform.txt, a report written by the testbench (disk, uniform at full load, round trip 10 us, 500 us, seed 1, at aaaeeff), once as it is and once with one counter turned into a mismatch, so that the parser is held to the format that the testbench really writes.

Two planted faults, run by hand and not in tests.txt, make the comparison fail: `+plant=counter` expects one busy status more than the channel received and `+plant=ring` changes the key of the newest word fetched.

We ran a few short profiles and the 34.1 ms uniform row by hand on both images at aaaeeff (seed 1, four trace words fetched in the short runs), with `Vtb_top +test=rate_uniform` and the profile's plusargs as run_suite.sh passes them. Every counter and trace check passed:

| Profile | Image | Equal, within, not compared, mismatched | Trace |
|---|---|---|---|
| uniform, full load, round trip 10 us, 500 us | disk, tape | 31, 12, 2, 0 | pointer equal, 4 of 4 words |
| hot spot, rated, 500 us | disk, tape | 40, 3, 2, 0 | pointer equal, 4 of 4 words |
| retry, rated, 500 us | disk, tape | 27, 12, 6, 0 | pointer equal, 4 of 4 words |
| link loss, rated, 700 us (2 front and 1 back-end loss) | disk, tape | 10, 19, 16, 0 | pointer equal, 4 of 4 words, stamps within 3.0 us |
| hot spot with retries, rated, 500 us | tape | 39, 3, 3, 0 | pointer equal, 4 of 4 words |
| uniform, full load, 34.1 ms | disk | 31, 12, 2, 0 | 1,079,449 words, TRACE_WRITE from 0 to 30,873, one wrap, 24 of 24 words, stamps within 7.0 us |
| uniform, full load, 34.1 ms | tape | 31, 12, 2, 0 | 1,079,226 words, TRACE_WRITE from 0 to 30,650, one wrap, 24 of 24 words, stamps within 7.0 us |

After the wrap, ring place 0 holds the word of sequence 1,048,576, stamped at engine cycle 2,502,410 (disk), about 33.4 ms into the run. The 7 us spread of the stamps over 34 ms fits a simulated engine clock about 200 ppm off 75 MHz, which was not checked further. The rates moved by no more than the shorter boot explains (9.230 against 9.233 M CCWs/s in the 500 us uniform run, and the same 313,846 CCWs in the 34.1 ms window as in the rate record), and the rows' own judgement still misses the latency target at full load and in the out-of-order and link-loss mixes, and the rate in the tape hot spot with retries, as the known issues say.

At ddcf4c6 we ran twelve more 500 us rows through run_suite.sh and rate_table.py with a `TESTS=` list, to cover the rules that the rows above leave alone: hot spot with long chains at full load (round trip 10 us on both images, 2 us on disk), uniform with long chains (disk), out-of-order and retry with back-end XOFF at rated load (both images), hot device shared (disk), all-write and hot spot with retries at full load (tape), and hot spot at full load (disk). All twelve runs passed with 0 mismatched counters and both trace words matched. The long chains end with aborts at the end of the window, so those rows compare 33 (hot spot) and 28 (uniform) counters exactly.

The `rate-order` group holds the uniform and all-write mixes at full load for 2 ms, for the device order checked at the delivery tap. It has no make target: `tb/top/run_suite.sh rate-order build/tb N` runs it and `tb/top/rate_table.py --group rate-order --dir build/tb` makes its table.

## Four-state run

`make tb-icarus` runs tb/icarus/tb_icarus.sv in Icarus on both images. Icarus has no DPI to the C++ models, so the run has its own far ends in SystemVerilog. They train from TS1 like the agents above, frame and check IUs with the CRC, accept frames in sequence and sample our lanes with `link_window`. The back-end far end completes every dispatch record with `CS_OK`. The front far end opens 12 exchanges one after another, chains of 1 to 3 CCWs on different devices, waits for the credit of each chain and sends its later commands with the window echoed.

From the release of the board reset to the end, every change of our output pins (SRAM data while we drive it), the engine boundary's valid, ready, up and reset signals (`be_cpl_ready` among them), the shell's domain resets, producer enables and `dq_oe`, and an X on irq_n is checked. A value is judged 1 ps after it changes. The run fails on any unknown, on a window miss, on a bad frame, and unless every CCW gives one record and every exchange `ST_GOOD`.

| Image | Result | Simulated | Changes checked |
|---|---|---|---|
| disk | pass, 24 CCWs, 24 records, 16 credits, 12 `ST_GOOD` | 155.7 us, links up at 122 us | 127,833 |
| tape | pass, the same counts | 155.7 us | 127,833 |

These figures come from `make tb-icarus` on the RTL of 46e49bc with this testbench (3 min 30 s for both images and the planted run below, one after the other, beside other jobs). The target then runs `make tb-icarus-bad`, the disk image with `+plant=cpl_ready`, which makes `be_cpl_ready` unknown for 5 ns 1 us after the engine reset ends (at 4.1 us) and ends the run 1 us later. It must fail on the unknown:

```
TEST icarus disk: FAIL (6 of 3093 changes with an unknown pin or control output)
tb-icarus-bad: the planted unknown be_cpl_ready failed the run
```

Two more planted runs were made by hand on the disk image at c01a2c3 and failed as they should: `+plant=unknown`, which makes `bd_rec_ready` unknown for 5 ns at 140 us (4 unknowns), and `+plant=skew` (window misses on both links). With the window change merged but the classifier not yet converted to it (3c4aa0a), the disk run failed with no status for OX_ID 0200 after the links came up.

The run has these limits:

- The front far end sends no acknowledgement, so the engine replays its front frames every 512 beats and the acknowledgement path (`OP_ACKED`) is not exercised. While an acknowledgement waits, the classifier's and the park manager's always_comb blocks wake each other at zero delay in Icarus, about a thousand times an engine clock, which makes the run too slow for CI.
- No retry, error, abort, link loss or reset is exercised, and the SRAM pins see no memory, so trace reads are not exercised.

## Netlist smoke test

`make netlist-smoke` (in `make full`) writes each image's joined netlist (build/flow/<image>/joined.json, from `make synth-disk synth-tape`) as Verilog with Yosys and runs the smoke and retry tests on it against the reference model. tb/netlist/ficon_top_netlist.sv wraps the netlist under the name and parameter that tb_top expects and passes out the engine boundary nets for the boundary monitor. The LUT, flip-flop, carry, LUT RAM and tristate cells take the models that Yosys ships (ecp5/common_sim.vh, ecp5/ccu2c_sim.vh and simcells.v under `yosys-config --datdir`). Yosys ships DP16KD as a black box only, so tb/netlist/dp16kd.v models it for the configurations the netlists use (equal port widths of 4 to 36 bits, no output register, no initial contents) and stops the run on any other. The ECP5 I/O primitives take the project's models in sim/ecp5. The netlist has no slices to bind the dispatch tap to, so credits are checked against dispatches at the end of the test only.

| Image | Test | Result | Simulated | Wall time |
|---|---|---|---|---|
| disk | smoke | pass | 250.6 us | 33 s |
| disk | retry | pass, 842 dispatches with 51 retries | 302.6 us | 46 s |
| tape | smoke | pass | 250.1 us | 34 s |
| tape | retry | pass, 894 dispatches with 57 retries | 308.6 us | 55 s |

These figures come from `make netlist-smoke` at d84bb3f (synthesis at that RTL), 45 minutes in all on two cores. Most of it is the two testbench builds, 21 and 20 minutes (Verilator, about 3.5 GB each). The netlists were synthesized before the window change of 16 windows of W = 8 was merged, and have not been run since.

## Running

| Command | Does |
|---|---|
| `make tb-test` | builds both images and runs the `ci` group of tests.txt, 4 at a time |
| `make tb-icarus` | four-state run of both images in Icarus, then `make tb-icarus-bad` |
| `make rate` | the `rate` group |
| `make tb-ecc` | the `ecc` group, every store in both images (in `make full`) |
| `build/tb/disk/Vtb_top +test=NAME +seed=N` | one test, with `+trace` for every IU and record, `+plant=...` for a planted fault |

`SEED=N` changes the seed of a suite run. `TB_OVERRIDE="knob=value,..."` replaces a test's own setting of a knob, for experiments by hand. A failing test listed in known_misses.txt, one line each as `variant:test reason`, is counted as known and does not fail the target. A line without a reason fails the target, and a listed test that passes is flagged in the results.

## Decisions where the specification is silent

- The channel never sets DH on the first CCW. A one-CCW exchange gets no credit IU, so the data header could not carry the RX_ID.
- A record with a long service time is completed as aborted only when that time is up, so late completions are possible.
- A control abort carries the exchange's window and the highest k sent.
- An inbound IU is given to the model when its first intact copy has left the pins, in sequence order, and a completion likewise. A dispatch record and an outbound IU are given when the agent accepts the frame.
- When the testbench resets an endpoint through CONTROL, the model is told of the loss as soon as the write has been sampled, because the engine acts on it before the far end can see anything. The agent sends no IU frame on that link until it has seen the link drop and return.
- After an engine reset, events go to the old model handle until both links have dropped. A new handle then takes over and the old one's end-of-test checks lapse.
- Before a reset or far-end loss of a link, the testbench waits until all its frames on that link are acknowledged, so the model never has to guess whether an IU or completion reached the engine.

## Limits

- The simulation models of our output cells have no delay, so the window check sees only skew that the RTL or a primitive model makes. The board and the real output cells are covered by the budget alone.
- The counter cross-checks are skipped in reset_register, because the reset clears the counters. The test checks them itself.
- After a link or engine reset the first IU or completion reaches the engine only once the link has retrained, so the first cycle after the reset sees pin activity only (training or IDLE beats) on the reset link. The agents then offer their first frame on the first beat of DATA. The other link keeps its traffic through the reset. The engine reset test prints when the first IU crossed after it.
- The register accesses in the first transaction after a releasing CONTROL write start 250 ns after that write. Only the SRAM test waits for the domain reset itself to fall and starts its fetch in the next register clock.
- ack_xoff reads the classifier's free-slot counts through the hierarchy, and the endpoint monitors use the shell's domain resets and the endpoints' engine-side holds.
- far_reset_mid_beat times the declared loss from the shell's STATUS lost flip-flops (`front_held`, `back_held`), because the bit stays set for only about 1.1 us after a loss that training declares, less than one register read. The STATUS read that checks the bit starts at that rise, at 12.5 MHz SCK.
- The front tap reads the status builder's `keep` flag to tell a kept park status from a discarded one, and the slot release check reads the slices' event and free ports, so neither has a netlist form.
- first_after_sweep reaches its case because the classifier passes a side op while a direct op waits behind a held window drain. A FIRST command held in the classifier's op FIFO cannot reach it, because `OP_FRONT_UP` queues behind it there. The count's wrap (65,536 falls) is covered by the slice test count_wrap alone, because each front outage at the top level lasts about 69 us.
- front_first judges each command's status when its own front-up sweeps have ended, because the reference model has no clock and accepts the `ST_LINK_ERROR` that a later front loss gives an exchange left open. The model itself refuses the `ST_GOOD` of the parked command. The test reads the engine's hierarchy and has no netlist form.
- loss_latency does not offer traffic during the back-end loss, because CCWs queued behind the lost link delay the first ones after its return. That delay is not checked in CI. The same test with paced traffic running through the back-end loss, built once from a scratch copy at 98ab85f (disk, seed 1), had 43 of 89 CCWs over 2 us in the 30 us after the return, the worst at 11.5 us.
- Outside the rate runs only trace word 0 is read back and compared, and only its slot and k fields.
- The rate runs compare counters only at the end of the run, after the drain, not over the measured window.
