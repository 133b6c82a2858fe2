# Design review: the findings in full

The design review keeps a sentence or two in each cell of its table. The rows below had longer cells, and this record keeps them as they stood at 641dc0b, with the failing case, the fix and the covering tests and runs in full. Each figure is that of the run or commit named beside it, and nothing was run again for this record. The sections and their order are those of the design review.

## Plan review

### Held records counted toward the back-end's XOFF

A back-end that counts records held behind a ``CS_RETRY`` toward its XOFF level asserts XOFF once 16 are held, and the re-sent CCW that would release them cannot cross the link. The exchange (tape: the device) stalls for good. Seen in the rate runs with 3.5% retries and a back-end XOFF level of 16 records, both images. Severity: high.

Fix: An interface rule for the back-end: held records do not count toward XOFF, and room is kept for one record per held exchange or device. The testbench back-end follows it.

Covered by: specification "Retry"; ``make rate-mix``, retry with back-end XOFF: stalled at 4d904b7 (XOFF 99% of the window), passes at 5276664 (6.21 M CCWs/s, XOFF 19.6%)

### One-sided reset of a crossing

A one-sided reset breaks a crossing. After a front receive reset the write pointer was 0 and the read pointer 5, so the engine popped 11 stale IUs. After an engine reset the tables kept old contents. Severity: high.

Fix: Each crossing resets as a unit with a release handshake, and a port reports ready only after the tables behind it are initialized.

Covered by: tb reset_front_rx, reset_front_tx, reset_back_rx, reset_back_tx, reset_engine, reset_sram, reset_register

### SRAM on the bottom edge

The SRAM cannot sit on the bottom edge. It needs 62 pins and the bottom edge of the CABGA554 bonds 27 (bank 4 with 14, configuration bank 8 with 13). Severity: medium.

Fix: Bank 4 and the lower right bank 3 are used. The conflict stays in the pin plan and the known issues. The requirement is not met.

Covered by: pin-plan check against the Trellis database

## Model findings

### Chain-end CCW with DH

The chain-end CCW has DH. Its credit window is released when the command is delivered, so its data-header IU arrives under a free or reassigned window and is dropped or given to another exchange. The chain end then waits for ever. Severity: high.

Fix: A window is kept until the first dispatch of its chain-end CCW.

Covered by: model fault-window; model_chain_end_dh.scn; tb stall (DH on the chain end)

### Lost link headers

The receiver answers only the first discard since the last accepted frame. If the header acknowledging the last frames is lost, the transmitter replays for ever. If the header clearing XOFF is lost, the transmitter never sends again. Severity: high.

Fix: The receiver sends a header at least every 256 beats (an ACK frame if no IU frame is due).

Covered by: model fault-link-ack, fault-link-xoff; link testbench lost-header case (planned)

## Specification work

### Hot spot at full offered load

At full offered load the channel can send 10 M hot-spot command frames a second against 8.33 M dispatches of one device, so device 0's queue fills to the credit bound (32 credited CCWs and a first command per open exchange), over 3.8 us. With 16 windows of W = 8 the bound is 128 credited CCWs, over 15 us. Severity: high.

Fix: None in the engine, since the wait is queueing that the offered load causes. The latency against 2 us is taken from runs offered at 6 M CCWs/s, and the saturated runs report the rate.

Covered by: specification "Latency"; ``make rate-mix``, hot spot and uniform at the rated and full load, both images. At the rated load both meet 2 us at 5276664 (maxima 1.03 and 1.25 us). At full load the hot spot waits up to 3.7 us at 5276664, and the uniform mixes waited up to 20 us for the back-end link at 4d904b7, with no front XOFF raised (open).

### Link-loss sweep and the op port

A link-loss sweep stops the op port for 1,024 clocks (13.7 us), three times per loss pair in the link-loss mix, so CCWs arriving then miss 2 us. Severity: medium.

Fix: The sweep after the front link returns shares the op port with traffic (free clocks, and every other clock when both wait), and an exchange marked at the loss sends no event until the sweep reaches it. The sweep issues a step only while 8 event words stay free for traffic (SWEEP_RESERVE), so its endings wait in the sweep and not in the event FIFO ahead of the op port.

Covered by: specification "Slice operations"; tb loss_latency; tb front_return (first commands after a front return within 2 us: worst 1,065 ns disk and 1,040 ns tape at b2de979, up to 4.9 us before the reserve); ``make rate-mix``, link loss, both images (at 4d904b7, before the fix, CCWs clear of link-down time waited up to 31 us, and the runs also failed on chain order and repeated statuses after a loss)

### Window change: short chains

Review of the window change. A window is held for a round trip whatever its chain length, so a hot spot of 2-CCW chains at T = 10 us turns 16 windows over 1.45 M times a second and carries 2.9 M CCWs/s (3-CCW chains 4.4 M). Severity: high.

Fix: Open. The rated mixes of 1 to 8 CCWs and long chains meet 6 M CCWs/s. 64 windows of W = 2 would cover every chain length up to T = 20 us with the same 128 credits and buffer, but need a 6-bit window number (data-header k modulo 1,024) and four times the classifier's window state, which has not closed timing at 64 windows yet. With 32 windows of W = 4 (8fde82b) 2-CCW chains carry about 5.8 M CCWs/s by the same arithmetic, still 3% short of 6 M, and 3-CCW chains reach the device's 7.5 M. Still open.

Covered by: specification "Windows and the channel round trip"; known issues

### Device order at full load

Device order at full load. Acknowledgement tags reach the slices only at a clock in which the classifier holds no IU, so under full offered load hundreds of ended exchanges per slice keep their slots (up to 773 per slice at 1.7 ms in the uniform mix). A slice can run out of slots, and its FIRST commands park. A parked CCW 0 is then dispatched after credited CCWs of its device whose commands reached the pins after its FIRST command (device 302, a FIRST at 2006.62 us dispatched 74 us later, behind CCWs 1 to 5 of an older exchange). The reference model ordered CCW 0 by arrival, because it allowed for at most 64 such exchanges, and refused the legal dispatches. Severity: medium.

Fix: The specification's "Reordering" says when each kind of CCW is delivered and that device order is delivered order. The testbench taps every slice's op input, and the model checks the admission order per slice, the chain order per exchange and each device queue in delivered order. With tags released by the passed count, slots close at the rate their statuses are acknowledged, and tb slot_release, which showed the shortage with at most 256 exchanges open on one slice, passes since a9f1235.

Covered by: delivery_parked_first.scn, bad_arrival_order_parked.scn, bad_delivery_*.scn; refmodel random runs with the delivery tap; tb park_order (slice 0 shown without a free slot), hotspot/plant=fifo, admission/plant=admit; the ``rate-order`` group and the runs of runs/rate-mixes.md, "Device order at full load"

### Parked exchange ahead of a direct first IU

A parked exchange resumes straight onto the op bus, while an admitted first IU can wait in the direct FIFO behind window tokens whose drain waits for room in another slice's op FIFO. If a slot frees in that time, a FIRST command parked after it reaches the slice first, out of arrival order, and on one device its CCW 0 goes ahead. Found by reading the classifier, then seen with slice 1's op FIFO shown full and slice 0 without a free slot (disk, 016E delivered 7.5 us ahead of 0169, which arrived 2.4 us before it). Severity: medium.

Fix: A parked exchange resumes only while no direct op of its slice is queued (cf313db), so first commands reach their slice in arrival order (specification "Admission").

Covered by: tb admit_order (failed before the fix, passes since a9f1235), refused by the model's admission check at the delivery tap

### Out-of-order mix at the rated load

Out-of-order mix at the rated load. A late IU releases up to 8 CCWs of one device, which the slice dispatches 10 clocks apart, and releases of several exchanges coincide. The back-end link is then full for microseconds, and the records wait in the transmit ring, which is served in order of dispatch, so the tail of a release waits behind newer records of other releases (1,532 of 75,002 CCWs over 2 us, max 4.41 us, disk). Severity: high.

Fix: The scheduler gives every record a start estimate that a run of one device's records shares, serves the slice with the oldest estimate, and paces records to a model of the back-end link so that the backlog waits where that order acts (specification "Dispatch"). This does not reach 2 us. With the fixed path, a release of 8 CCWs leaves about one record time on the link, and 11 records with one start miss in any order (specification "Latency"). Open.

Covered by: tb/engine scheduler cases oldest_first, device_run, device_run_second, run_length, abort_estimate, no_oldest, link_pacing; ``make rate-mix``, out-of-order at the rated load, both images (runs/rate-mixes.md, "Oldest-first dispatch at the rated load")

### Registered status grant

Review of the registered status grant. With the grant registered, a source popped in this clock still shows the word it gives up, so a pick in the same clock would take that word twice (301 IUs for 300 events with the mask removed). The pops also follow the front link a clock late, so in the clock in which it returns every source is still popped. Severity: high.

Fix: A source being popped is left out of that clock's pick. The words taken in the clock of a front return are discarded and counted like those taken while the link was down, which loses nothing, because the slices learn of the return only through the park manager and the classifier, a clock or more later (specification, links between the units).

Covered by: tb/engine status cases ready_from_flops (failed on the old builder), stall_exactly_once (failed with the mask removed); planted fault stale_grant; tb-test. The discard in the clock of a front return has no test of its own.

### Trace merge source queues

The trace merge's source queues held 8 words. The sweep at a back-end loss holds every slice's op port for 1,024 clocks, and when the sweeps end the four slices take their op backlog one a clock together, so the queues overflowed and trace words were lost (counter 19, 4 to 15 a run in the link-loss mix). Severity: medium.

Fix: 32-word queues, sized from the op FIFO and op link of a slice (specification, "Queue and reorder sizes").

Covered by: tb rate_uniform/mix=linkloss/us=1100 in the rate group of ``make full`` (failed on 8 words); ``make rate-mix``, link loss, both images

### Out-of-order mix with 16 windows of W = 8

Out-of-order mix at the rated load with 16 windows of W = 8. A late IU releases up to 8 CCWs of one device, the last leaves the slice 70 clocks after the first and reaches the back-end pins 1.88 to 1.90 us after the release, so two releases that meet on the back-end link miss 2 us whatever the order (1,135 and 1,098 of about 75,000 CCWs over 2 us, max 3.42 and 3.80 us, at 71e7608). Severity: high.

Fix: 32 windows of W = 4 per slice, so a release is at most 4 CCWs and its last leaves 30 clocks after the first. Credits, credited queue entries and reorder-buffer entries keep their numbers. The window takes command bits 4..0 and data-header bits 27..23, whose RX_ID moves to 22..11 and whose k is taken modulo 2,048 in 10..0 (specification "Information units", "Credits and windows", "Windows and the channel round trip", "Latency").

Covered by: refmodel default-size and raw data-header tests; model disk-dh-ahead, tape-dh-ahead, fault-dh-modulo; engine-test, slice-test, tb-test; ``make rate-rt`` at 8fde82b, 60 of 60, hot spot of chains of 1 to 8 at 10 us 7.27 M CCWs/s (6.68 M before); rated out-of-order 14 and 18 CCWs over 2 us (max 2.21 and 2.46 us), rated hot spot max 1.08 us, both images (runs/windows-8fde82b.md)

### 32-window change: releases that meet on the link

Review of the 32-window change. Two exchanges of one device released together still give 8 CCWs, and three releases of 4 that meet on the back-end link give 12 records with one start, the eleventh at 0.95 + 10 x 0.108 = 2.03 us. The experiment behind the change ran 16 windows of W = 4 (64 credits a slice) for 2 ms on the disk image only. Severity: high.

Fix: None in the RTL, because no window size removes these cases. The known issue stays open, and the change is judged by the full-length rated out-of-order rows of both images with 32 windows of W = 4.

Covered by: rated out-of-order rows at 8fde82b, both images: 14 and 18 of 75,000 over 2 us, each disk miss behind earlier CCWs of its own device (runs/windows-8fde82b.md); known issue 3 (open)

### 32-window change: classifier size and timing

Review of the 32-window change. The classifier's one-hot window decodes, its three flags per window, its per-slice row copies and the depth of its LUT-RAM reads double, on the unit with the least timing margin (disk seed 1 has 0.43 ns of engine slack at 71e7608, worst path in ``read_hot``). The proposal's cost line named the reorder buffer's valid bits, which keep their number. Severity: medium.

Fix: The cost line of the specification is corrected. Out of context the classifier grew from 12,244 to 13,523 LUT4 and LUT RAM, 5,294 to 5,884 FF and 26 to 28 DP16KD, and the disk image went from 96.96 to 92.25 MHz on seed 1, with the window map's read into ``read_hot`` now the worst path, and from 104.80 to 97.86 MHz on seed 2 (``make classifier-ooc`` at 8fde82b against b64d997, runs/windows-8fde82b.md). The full images were not placed and routed with 128 windows, so closing the classifier's timing stays open.

Covered by: ``make classifier-ooc`` (disk, seeds 1 and 2); known issues 1 and 5

### Context recovery with a back-end loss

Review of the context-error containment. The back-end link drops while a slice recovers and about 14 or more of its open exchanges need an abort record. The context sweep stops for record room that cannot drain into a dead link, ``OP_BACK_LOSS`` waits behind the closed op port, the classifier's op FIFO fills and every slice stops taking IUs, so the front link stays in XOFF until the back-end returns, or for good. Severity: high.

Fix: The slice takes the synchronized back-end level. From its fall until the loss op has passed W, the slice keeps its record FIFO empty and drops every record it makes, counted as port drops (event 11), so the sweep never waits for record room and the loss op reaches the slice after the sweep, with the link still down (specification "Link loss").

Covered by: slice tb ctx_backloss, both images: a back-end loss 2 clocks after detection with about 100 exchanges needing abort records (before the fix the loss op reached W only after the return, 20,928 clocks after detection on disk)

### Context recovery with a back-end return before the loss op

Review of the context-error containment. The same race with the back-end returning before ``OP_BACK_LOSS`` reaches the slice: records held since the loss go to the reset back-end, the loss op then clears every back-end count, and a slot can be freed while its CCW is at the back-end, so a late completion is counted against the next exchange of that slot. Severity: medium.

Fix: The records are dropped from the fall of the level until the loss op has passed W, also after the link has returned, so a returned back-end gets none of them.

Covered by: slice tb ctx_backrace, both images: a back-end loss 2 clocks after detection and a return 300 clocks later, before the sweep ends; the testbench fails a record that reaches the back-end between the loss and the loss op (before the fix, the held records went to the returned back-end)

### Context error clearing win_held

Review of the context-error containment. An uncorrectable EXCH word whose flipped bits clear ``win_held``: the sweep step sends no window release, the slice frees the window at the end of the sweep, and the classifier's window map still gives it to the old slot, so a new owner can lose a CCW and never end until the next front loss. Severity: medium.

Fix: Not fixed in this round. The proposed fix releases every window still busy at the end of the sweep through the window event port. Until then ``win_held`` belongs with the EXCH bits that are not contained.

Covered by: none yet; known issue 25 (open)

### Op port closure in a context recovery

Review of the context-error containment. The op port's closure is given as 1,024 clocks plus completions, but the sweep also waits for event room (3.75 clocks a status at the front link) and record room (about 6.7 clocks an abort record), so with 1,024 open exchanges it takes about 3,800 clocks (51 us). Severity: low.

Fix: The specification's "Slice recovery" now gives the closure as the longest of the three times when one of them paces the whole sweep, and at most 1,024 clocks plus one per completion taken and per clock in which the event or record FIFO waits for its link. The slice bench and the top-level test ``ecc`` check that sum, with the waits counted as stalls at the slice's event and record ports. A full record FIFO at detection alone adds 130 clocks (16 records at 8.125 clocks), about what the ready rows missed by.

Covered by: slice tb ctx_records, both images (85% record stalls; failed the old bound, 1,100 clocks against 1,071 on disk); a slice whose sweep steps every other clock fails the new bound (2,065 against 1,062 in ctx_dev); tb ``ecc/store=ready``, both images, passes since (1,251 and 1,266 clocks against bounds of 1,421 and 1,444, RTL of 50086b2)

### Back-end loss early in a front-up sweep

Review of the back-end loss rule. The back-end is lost early in a front-up sweep while the slice has marked exchanges that need abort records (retry holds). ``OP_BACK_LOSS`` waits behind the sweep, pops and the sweep's abort records fill the record FIFO to 15 words, and the room check stops every source, so the slice freezes until the back-end returns, or for good. Seen in a scratch slice bench with 40% retries (sweep stopped at slot 133 for 40,000 clocks); not at 3.5 to 6% retries. Severity: medium.

Fix: The fix of the first row above: the record FIFO is kept empty and its pushes dropped (event 11) from the fall of the back-end level until the loss op has passed W.

Covered by: slice tb back_sweep, both images: 200 open exchanges, 40% retries, front loss, back-end lost 4 clocks into the front-up sweep (before the fix the loss op reached W 21,143 clocks after the loss on disk, after the return, and the held records went to the returned back-end; 1,632 clocks after it since)

### Front loss and return during a back-end outage

Review of the back-end loss rule. Back-end lost, then the front link drops and returns while the back-end is still down: the front-up sweep sends the held ``ST_LINK_ERROR`` statuses at once, before the back-end is back, where the specification and the message model say they wait for its return (scratch slice bench: 33 statuses before ``OP_BACK_UP``). Severity: low.

Fix: The RTL is kept. The early status does no harm and the CCWs are still never dispatched, and the case is now written into "Link loss". The message model needs no change, because its front-up sweep rule already clears the back-end mark whether or not the back-end is up.

Covered by: specification "Link loss"; models/murphi/messages.m, rule "link-loss sweep reaches a marked slot" (read, not run again); no slice or top-level test

### Lost data headers at a front loss

Front-loss rule. An exchange open at a front loss has CCW 1 with DH at the head of its device, queued just behind the loss op, and its data header never comes. The device stays unlisted until the front-up sweep reaches the slot, which waits while its statuses wait for the front link, so a first command of a new exchange for that device waits behind it. Seen in the tape link-loss mix at the rated load (7.59 us, sweep at the slot 18.6 us after the return, seed 1, RTL of 317f07b). Severity: medium.

Fix: A pop that finds the pending data-header entry of a marked exchange at the head ends the exchange quietly and frees the entry. The front-loss sweep and a credited command with DH of a marked exchange kick the device, so that a pop reaches a head left unlisted before the loss or queued after it (specification "Link loss"). A data header that the engine took before the loss and that reaches the slice after that pop is dropped.

Covered by: slice tb dh_hold, both images: first commands after the return dispatched 21 and 20 clocks after the slice took them, against 21 (1,539 and 1,441 clocks before the fix); model fault-lost-dh; front_loss_lost_dh.scn

### Two back-end losses in the slice

Slice test of two back-end losses. The first loss op has passed the slice before the back-end level falls a second time, and that fall gets its own loss op. The first op clears the slice's one drop flag, so once the link returns, the records made before the second op passes W go to the back-end instead of being dropped. Severity: medium.

Fix: The park manager and each slice count the falls of the one registered level in the same clock, modulo 2^16. ``OP_BACK_LOSS`` carries the park manager's count when its side link takes it, and a slice ends its drop only on a loss op with its own count, so a merged op covers its falls and an older op leaves the drop on (specification "Link loss").

Covered by: slice tb back_twice_ops, both images: 282 records made with the link up before the second loss op reached W, none sent (312 sent before the fix); slice tb back_twice, two falls under one merged op: passes; model back-drop and its faults fault-drop-flag, fault-drop-merge, fault-drop-alias, fault-drop-stuck; planted fault M014

### Fall count width

Review of the fall count. A loss op taken before a front-up sweep ends waits in the slice's op port for the whole sweep, which the front link's XOFF can hold without bound. With the count modulo 16, sixteen further back-end outages while it waits bring the slice's count back to the op's, and the stale op ends the drop while later falls are uncovered (scratch slice bench: a 1.23 ms status stall and 17 falls, records sent for 43,537 clocks with the link up before the last op passed W). Severity: low.

Fix: The count is the loss op's whole 16-bit CCW index, so an alias needs 65,536 outages, at least 4.5 s. The specification states the wait and the point where the count is taken (the park manager's side link, not the classifier).

Covered by: slice tb back_many_falls and back_merged_many, both images (back_many_falls fails with a 4-bit count); model fault-drop-wrap

## Tape chain replay

### Refused replay sent straight to the status builder

A refused replay handed by the retry manager straight to the status builder. Exchange 0's CCW 0 gets ``CS_RETRY`` after exchange 1's dispatch has overwritten its store entry, the channel aborts exchange 0 and receives ``ST_ABORTED``, and the ``IU_RETRY`` of the refusal then reaches it for an exchange it no longer holds. After a front loss the same ``IU_RETRY`` breaks the quiet of a marked exchange. Severity: high.

Fix: The refusal goes back to the slice as an answer, and the slice makes the retry event in order with its own events, dropped when the exchange has ended or is marked (specification "Tape chain replay").

Covered by: model fault-replay-direct; model tape-replay-abort, tape-replay-front-loss

### One request register in the retry manager

One request register in the retry manager, with the answer held there until its side link takes it. Slice 1 starts a context recovery and closes its op port for up to 51 us, its answer waits in the retry manager, slice 0's next request cannot be taken, and the scheduler, which offers its oldest head, holds every slice's records behind that request. Severity: medium.

Fix: The retry manager takes a request for a slice only while it holds none and the slice has taken every earlier answer, and the scheduler passes over a request that the retry manager cannot take. The first fix, which reserved the park manager's side link for the answer, did not hold (the first two rows below).

Covered by: model replay-path, with the first fix undone in fault-path-park-op and fault-path-side-link

## Review of the replay design

### Replay deadlock in a context recovery

Deadlock in a context recovery with a replay request waiting. In the tape image 48 exchanges of slice 1 are open on devices 1 and 5, each with CCW 0 at a slow back-end, when slice 1 reads an uncorrectable DEV word. Its op port closes, the classifier's op FIFO for slice 1 fills, the classifier stalls and the front link goes to XOFF. Device 1 gets ``CS_RETRY``, and its answer waits in slice 1's side link for the op port. Device 5 gets ``CS_RETRY``, and its request reaches the scheduler head, where the retry manager cannot take it. About 18 abort records of the sweep fill the record link and FIFO behind it, and the sweep stops for record room. Nothing moves until a back-end loss or an engine reset, and the back-end holds devices 1 and 5 until then. An acknowledgement or link op in the side link does the same as the answer. Severity: high.

Fix: Answers have a link of their own to each slice, written only by the retry manager and cleared while the back-end link is down. The slice issues an answer through the fence and every sweep whenever its event FIFO has room, since an answer makes no record and no kick, and the retry manager's ready for a slice needs only an empty request register and every earlier answer taken. From detection to the reopening the slice makes no request, and an answer only clears the retry state. The same cycle without a context error (a slice waiting for record room under back-end XOFF with a request at its head) was worked too. The first design deadlocked there as well, once abort records or further requests had used up the room that pops leave. With the fix it has no cycle inside the engine, but it depends on the back-end to go on executing while its completions wait, which is older than the replay and stated in the specification.

Covered by: model replay-path, replay-path-asking, replay-path-xoff; the first design in fault-path-side-link and fault-path-xoff, an answer that needs record room in fault-path-room. Engine test of the worked case (planned)

### Park op in place of an answer

A park op takes the place of an answer in the side link. At clock c the ready of slice 1 is formed with its side link empty. In c + 1 and c + 2 the park manager sends two ``OP_ACKED`` to slice 1, whose op FIFO is full, and they fill the link's two registers. The request arrives at c + 3 and its answer has nowhere to go, so the request register stays full and the requests of every slice, with the records behind them, wait for slice 1's op port, up to 51 us in a recovery. Severity: medium.

Fix: The answer link carries nothing but answers, so no other unit can take the answer's place, and the retry manager takes a request for a slice only when the slice has taken every earlier answer. The ready reaches the scheduler two clocks late and the scheduler sends no request in the three clocks after one, so a late ready only delays the next request.

Covered by: model replay-path; the first design in fault-path-park-op. Engine test with a slice's op port held closed and park ops to that slice (planned)

### Replay size estimate

The size estimate left out the per-slice selects and the side links' widening. The answer shares the slot and k fields of ``OP_ACKED`` and ``OP_BACK_LOSS``, so each slice's side op needs a select, 104 LUT4 by the estimate's own rule against the 30 counted. The four side links would carry 81 more live bits, about 324 LUT4 and 648 FF by a sketch of the link, against about 290 LUT4 and 145 FF counted for all of the replay outside the unit. The estimate also took its tenth from the routed image's 1,861 LUT4 while naming the out-of-context run as the judge. Severity: medium.

Fix: The answers no longer use the side links, so the selects and the widening are gone. The size is recounted on one basis, Yosys's out-of-context synthesis of the unit, from sketches: 228 LUT4 (12.6% of 1,816) and 125 FF in a copy of the unit, above the tenth of 181 LUT4, and about 820 LUT4 and 1,060 FF outside it, most of it the answer path in the slices. The specification states that the LUT growth misses the tenth by this estimate.

Covered by: specification "Replay store and retry manager size" (sketches); the RTL's out-of-context run (planned)

### DH flag of the replayed record

The DH flag of the replayed record was given two ways. The specification queued k with DH clear, while the interface gave the replayed record the CCW word of the record that got ``CS_RETRY``, which keeps DH set for a CCW with a data header. A testbench written from either document fails the other. Severity: low.

Fix: The store keeps the CCW word with DH cleared, and each document states the replayed record's word 2 once: word 2 of the first record with bit 18 clear.

Covered by: not yet covered; a replay rule in the reference model (planned)

### Retry loop figures

The retry loop's figures. H left out the back-end's own transmit path before the completion (about 100 ns). The bound counted CCWs where the back-end's retries count executions, so 6 M CCWs/s needs H of at most 4.60 us rather than 4.76 us. The allowance under load left out the replayed record's second pass through the record FIFO. Severity: low.

Fix: The figures are corrected. With the shorter answer path H is 1.39 to 1.89 us idle, a bound of 14.6 to 19.8 M CCWs/s at p = 3.5%, and about 12 M CCWs/s with the record FIFO waits of the tape retry mix. Both waits at a saturated link (3.47 us) would exceed the 2.71 us left, and the specification says that the mix does not saturate it.

Covered by: not yet covered (no RTL); tape retry rate run (planned)

## Review of the front-loss count rule

### Old acknowledgement after two falls

An old acknowledgement is credited to another exchange after two falls. Exchange 0 ends in slot 0 and its ``ST_GOOD`` is acknowledged, and the acknowledgement is taken with count 0 and stays inside the engine. After the first loss and return the sweep sends ``ST_LINK_ERROR`` for slot 0 again, and its acknowledgement is taken with count 1. At the second loss exchange 2's first command, count 0, is parked. The first acknowledgement is older and the slot is marked, so it frees slot 0, and exchange 2 resumes there marked. The second one is older too and frees the slot of the open exchange 2, whose status is then unacknowledged when its slot is freed, so that status's acknowledgement frees the next occupant early. Severity: high.

Fix: The slot's count is replaced by the slice's count whenever the slice makes an ending status, so it is the count of its latest status. An acknowledgement is taken only for an ended slot with that count and dropped otherwise, a free slot included. A first command with an older count is no longer admitted (the parked exchanges row below).

Covered by: model disk-loss-count-twice, tape-loss-count-twice (three one-CCW exchanges, 1 slot, 1 park place, 3 places inside), disk-loss-count-twice-admitted (the acknowledgement rule alone, with first commands of an older count admitted and marked); the rule as it was in fault-loss-ack-reuse

### Count stamped after the loss

An IU or acknowledgement from before the loss takes the new count. The endpoint is reset 4 register clocks after the producer stops, the IU crossing and the engine's registered level have synchronizers of their own, and the ``fr_iu`` port register is never cleared, while the rule did not say whether the count is taken as the IU enters the port register or as the classifier takes it. A first command stamped late opens its slot unmarked and sends a credit after the return, and an acknowledgement stamped late is taken as that of the resend. Severity: high.

Fix: The count is taken in the clock in which ``fr_iu`` transfers the IU into the port register, and for an acknowledgement in the clock of ``ft_ack_valid``. While the park manager's level is low both take the count from before the fall. The shell must raise the level before it presents the first IU of a return.

Covered by: model disk-loss-count-twice-late (IUs on the link at a loss can enter the engine until the return); with the new count, fault-loss-late-stamp. The shell's order at the rise is not yet covered.

### Sweep across a second fall

The sweep across a second fall was not defined. ``OP_FRONT_UP`` of the first return could pass the classifier after the second fall, since it may pass in any order. The sweep then ran in the outage, its ``ST_LINK_ERROR`` was discarded and the slot counted as reached, so after the second return the slot got no status and was never freed. With the sweep position kept as "reached" over a fall, an exchange opened behind the position after the first return is not marked at the second fall and can send a credit after the second return, before its up op arrives. Severity: high.

Fix: At each fall the slice abandons any return sweep and takes every slot as not reached. ``OP_FRONT_UP`` carries the count, and the front-up sweep starts only on an up op with the slice's own count while its level is up. Marking depends on the slot's count alone, and the sweep replaces the count of every slot that it reaches.

Covered by: model disk-loss-count-twice-pair, disk-loss-count-twice-short; the rule as it was in fault-loss-up-late (liveness). The one-pass sweep and the sweep position are not yet covered, since the model's sweep takes the slots in any order.

### Count width and wrap

The count's width, its wrap and the "older" test were not given. An alias needs an item to outlive 2^w falls, and park entries and slots held by the back-end have no bound in the engine. Severity: low.

Fix: Every count is kept modulo 2^16, like the back-end count, and a count is older than another when they differ, since no item carries a count ahead of the one it is compared with. An alias needs 65,536 falls, at least 4.5 s of outages of 69 us. The park keeps 6 bits, because entries with an older count are at its head and leave within 32 entries after a fall.

Covered by: not yet covered (the model's count does not wrap)

### Parked exchanges under the count rule

Parked exchanges were described two ways. "Front link lost" ended them with RX_ID 16'hFFFF, while the count rule marked them when they opened a slot. A count cannot tell an entry parked before the fall from one parked after it, and if one resumes, CCW 0 of a long-ended exchange can be dispatched an unbounded time after the return. Severity: low.

Fix: A first command with an older count is not admitted. The classifier answers it with ``ST_LINK_ERROR`` and RX_ID 16'hFFFF, and the park manager ends a parked one in the same way at the head of the park without waiting for a slot. One admitted before the fall opens its slot marked.

Covered by: model disk-loss-count-twice, disk-loss-count-admission, disk-loss-count-twice-admission; fault-loss-count-first with both checks removed. No cover requires a parked first command with an older count.

### Device kick at a fall

Nothing kicks the devices at a fall any more. "Link loss" relied on the front-loss sweep to list devices again for the rule on lost data headers, and "Slice operations" budgets that sweep. Without the kick the 7.59 us wait of the ``dh_hold`` case returns, which breaks the 2 us bound. Severity: low.

Fix: The slice still runs the front-loss sweep at each fall of its level, while the link is down, and it lists the device of every open exchange again. Its budget in "Slice operations" is unchanged.

Covered by: not yet covered (the message model has no clock; slice test ``dh_hold`` covers the RTL's present sweep)
