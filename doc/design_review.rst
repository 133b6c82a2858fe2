Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone, by working concrete cases through it and recomputing its budgets. A second reading of the plan and the Murphi models of the specification's chain, credit, ordering and link-loss rules found further faults. Every fault below has a failing case, and every fix is now in the specification. No target was eased.

In the last column, runs of ``make model`` are named as ``model <run>``, top-level testbench tests as ``tb <test>`` and scenario files by their name in tests/cases. Entries marked (planned) do not exist yet. The longer accounts of many rows, with their figures, are in the run record "Design review: the findings in full".

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Admission deadlock. With the free queue entries taken by credits, or the slots and the park full, a first IU cannot be placed, stalls the single IU FIFO and blocks the credited IUs that would free entries.
     - high
     - Admission never holds up the IU path. Each free slot reserves one queue entry and one reorder-buffer entry, credits are granted only against the rest, a first IU with no slot is parked, and with the park full it gets ``ST_BUSY``.
     - model disk-admission, tape-admission; busy_full.scn, busy_small.scn; tb admission
   * - Retry count above N + R. The back-end discarded later CCWs and the channel re-sent from k, so a 10-CCW chain retried at CCW 4 with 5 and 6 dispatched gave 13 dispatches against 11.
     - high
     - The back-end holds later CCWs, the channel re-sends k alone with RETRY set, and it is dispatched at the head of its device queue.
     - model disk-retry, tape-retry, fault-retry-twice; retry_n_plus_r.scn, review_retry_held.scn; tb retry
   * - Records in flight escape a retry. Records on the back-end link and IUs in the classifier passed the discard and ran out of order (1 to 7, 9, 10, 4).
     - high
     - Nothing is discarded. The back-end holds every later record of the exchange whenever it arrives, and an exchange that ends first gets an abort record.
     - model disk-retry, tape-retry (two records in flight on each link); ``make rate-mix``, retry and retry with back-end XOFF, both images. No record passed its hold at 4d904b7 or at 5276664, where 113 (disk) and 91 (tape) retries were asked for during back-end XOFF.
   * - A back-end that counts records held behind a ``CS_RETRY`` toward its XOFF level asserts XOFF once 16 are held, and the re-sent CCW that would release them cannot cross the link, so the exchange (tape: the device) stalls for good. Seen in the rate runs with 3.5% retries and an XOFF level of 16 records, both images.
     - high
     - An interface rule for the back-end: held records do not count toward XOFF, and room is kept for one record per held exchange or device. The testbench back-end follows it.
     - specification "Retry"; ``make rate-mix``, retry with back-end XOFF: stalled at 4d904b7 (XOFF 99% of the window), passes at 5276664 (6.21 M CCWs/s, XOFF 19.6%)
   * - Tape chain ownership misses the rate and the latency. Handing a device to one exchange until its chain ended idled it 0.44 us per handover, 5.2 M CCWs/s with 8-CCW chains.
     - high
     - One strict FIFO per tape device in resequenced arrival order across exchanges. No CCW passes an earlier one of its device, retries included.
     - model tape-retry, fault-tape-hold; tape_order.scn, bad_device_order.scn; tb tape_order, tb rate_hotspot
   * - Link loss resets only the receiver. A record left in the back-end replay buffer was dispatched after its exchange ended, a CCW handed to a live transmitter was lost, and an unacknowledged final status was lost.
     - high
     - The producer into the endpoint stops, the whole endpoint is held in reset until it trains, every open exchange ends with ``ST_LINK_ERROR``, and a slot closes only when its ending status has been acknowledged.
     - model disk-front-loss, disk-back-loss and the tape runs; front_loss.scn, back_loss.scn; tb front_loss, tb back_loss
   * - Parked exchanges survive a link loss. The sweep marked only slots, so a parked tape exchange resumed after the loss and waited for IUs that never came.
     - high
     - The sweep marks parked exchanges too, and they are ended with RX_ID 16'hFFFF, not resumed.
     - model disk-admission, tape-admission (front loss with an exchange parked); tb tape_park
   * - A one-sided reset breaks a crossing. After a front receive reset the write pointer was 0 and the read pointer 5, so the engine popped 11 stale IUs, and after an engine reset the tables kept old contents.
     - high
     - Each crossing resets as a unit with a release handshake, and a port reports ready only after the tables behind it are initialized.
     - tb reset_front_rx, reset_front_tx, reset_back_rx, reset_back_tx, reset_engine, reset_sram, reset_register
   * - The shell lock cannot match cells by name. Two Yosys runs number generated cells from a global counter, so most of the shell's 9,200 LUTs get different names, and global promotion can move shell clock buffers.
     - high
     - The shell is synthesized once with stable names, each engine with the shell as a black box, clock buffers are instantiated, nextpnr runs with ``--no-promote-globals`` and every shell cell is locked.
     - shell identity check on both routed images, seen to fail on a moved cell (planned, full run)
   * - The SRAM cannot sit on the bottom edge. It needs 62 pins and the bottom edge of the CABGA554 bonds 27 (bank 4 with 14, configuration bank 8 with 13).
     - medium
     - Bank 4 and the lower right bank 3 are used, so the requirement is not met. The conflict stays in the pin plan and the known issues.
     - pin-plan check against the Trellis database
   * - Data headers are missing from the front-link budget. All-write traffic with a 24-byte data-header frame per CCW loads the link to 90%, and 32 bytes to 100%.
     - medium
     - Data-header frames of 16 bytes and acknowledgements in frame headers, 384 MB/s (80%).
     - specification "Link load"; ``make rate-mix``, all-write at 6 M CCWs/s, both images: IU frames take 75.5% of the front link's beats at 5276664 (78.3% with the far end's ACK frames), and full load topped out at 7.94 M CCWs/s at 4d904b7

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A front link loss ends exchange A while its CCWs are still at the back-end, which stays up. A's link-error status is acknowledged, its slot goes to a new exchange B, and A's late completion is taken as B's.
     - high
     - A slot is freed only when its ending status is acknowledged and none of its CCWs is queued or at the back-end. A back-end loss clears the count.
     - model fault-slot-free; review_late_completion.scn; tb late_completion
   * - A tape exchange is parked. When a slot frees, a new first IU for the same device takes it before the parked exchange, so the device sees the newer exchange first.
     - high
     - A first IU is parked whenever any exchange of its slice is parked, and a freed slot goes to the head of the park before any new first IU.
     - model fault-park; tb tape_park
   * - Aborting one tape exchange with CCWs held behind a retry also aborts the held CCWs of the other exchanges of the device.
     - high
     - The abort record names the slot. The back-end completes only that exchange's unexecuted CCWs with ``CS_ABORTED`` and releases the others in their order.
     - model tape-abort; review_tape_abort.scn; tb abort (tape)
   * - A retry hangs because the re-sent command needs a credit the channel does not have, or a queue entry that credited commands have taken.
     - high
     - Retried commands are credit-exempt and use the slot's reserved entry, which is kept until the slot closes.
     - model disk-retry, tape-retry, disk-back-loss; review_retry_held.scn; tb retry
   * - The reorder buffer needs over 4,096 entries if it is indexed by slot and k, against six block RAMs.
     - medium
     - First and retried commands bypass it, credits are limited to 8 windows of 4 CCWs per slice, and its 256 entries are indexed directly by {slice, window, k mod 4, kind}.
     - model disk-retry (a second reorder entry would be an error); tb ooo

Model findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The acknowledgement of a final status reaches the engine on its own path (``ft_ack``) and overtakes a credited IU that the channel sent before it saw the status. The slot is freed and reused, and the stale IU is taken as the new exchange's CCW.
     - high
     - The acknowledgement of a final status is passed to the slice behind every IU that the front receiver accepted before the header that carried it.
     - model fault-ack-path; model_stale_iu.scn; tb front_loss with out-of-order traffic (planned)
   * - CCW 0 completes with ``CS_ERROR`` (or ``CS_RETRY`` and the exchange is then aborted) while no other CCW of the exchange is at the back-end. No abort record is sent, so the back-end holds the slot (tape: the device) for ever.
     - high
     - An exchange that ends early sends an abort record when any of its CCWs is at the back-end or the back-end may be holding for it (its last completion was ``CS_RETRY`` or ``CS_ERROR``).
     - model fault-hold-disk, fault-hold-tape; model_hold_abort.scn, model_hold_no_abort.scn; tb error
   * - The chain-end CCW has DH, and its window, released when the command is delivered, is free or reassigned when the data-header IU arrives. The IU is dropped or given to another exchange, and the chain end waits for ever.
     - high
     - A window is kept until the first dispatch of its chain-end CCW.
     - model fault-window; model_chain_end_dh.scn; tb stall (DH on the chain end)
   * - Windows released at delivery can be reassigned while the old owner's credited CCWs are still queued, so credited entries are bounded by slots, not windows (up to 4 per slot, 4,096 against a pool of 1,024). The pool can run dry and a command is then dropped.
     - high
     - Same fix as above. A window then covers only undispatched CCWs of one exchange, so credited entries per slice are at most 8 x 4 = 32.
     - model disk-retry (queue sized 2 + 1 x 2, an overflow is an error); specification "Queue and reorder sizes"
   * - A back-end loss while a retry is pending and nothing of the exchange is at the back-end. The hold is lost, and later CCWs run before the re-sent one.
     - high
     - A back-end loss also ends, with ``ST_LINK_ERROR``, every open exchange whose back-end hold may be set.
     - model fault-back-loss; model_back_loss_retry.scn; tb back_loss with retries (planned)
   * - A final status reaches the channel, its acknowledgement is lost in a front link loss, and the engine sends ``ST_LINK_ERROR`` for the same exchange again.
     - medium
     - The far end acknowledges and drops an ending status for an exchange it no longer holds. OX_IDs are not reused across a loss before that status has arrived (not modelled).
     - model disk-front-loss; front_loss.scn
   * - A first IU lost in the link reset leaves an exchange that the engine never saw and that never gets a status.
     - medium
     - The far end ends on its own every exchange open at a front link loss. The engine still ends every exchange it holds, so that its slots close.
     - model disk-front-loss, disk-admission
   * - The receiver answers only the first discard since the last accepted frame. If the header acknowledging the last frames is lost the transmitter replays for ever, and if the header clearing XOFF is lost it never sends again.
     - high
     - The receiver sends a header at least every 256 beats (an ACK frame if no IU frame is due).
     - model fault-link-ack, fault-link-xoff; link testbench lost-header case (planned)
   * - A FIRST command with DH needs a data-header IU, which can only be routed by RX_ID, and the channel learns RX_ID only from a later credit, retry or status IU (never for a one-CCW exchange).
     - medium
     - A FIRST command never has DH. The channel sends it once CCW 0's data is in cache, with the buffer index in word 4.
     - review_first_dh.scn (planned, needs a protocol check in the reference model)
   * - The channel aborts an exchange whose ending status is already on the link. The abort arrives for an ended exchange.
     - low
     - The abort is dropped. The channel takes the status it receives as the exchange's end.
     - model disk-abort, tape-abort; model_abort_crossing.scn

Specification work
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - At full offered load the channel sends 10 M hot-spot command frames a second against 8.33 M dispatches of one device, so device 0's queue fills to the credit bound, over 3.8 us (over 15 us with 16 windows of W = 8).
     - high
     - None in the engine, since the wait is queueing that the offered load causes. The latency against 2 us is taken from runs offered at 6 M CCWs/s, and the saturated runs report the rate.
     - specification "Latency"; ``make rate-mix``, hot spot and uniform at the rated and full load, both images (the rated rows within 2 us at 5276664, the full-load wait open)
   * - A link-loss sweep stops the op port for 1,024 clocks (13.7 us), three times per loss pair in the link-loss mix, so CCWs arriving then miss 2 us.
     - medium
     - The sweep after the front link returns shares the op port with traffic, and an exchange marked at the loss sends no event until the sweep reaches it. The sweep steps only while 8 event words stay free for traffic (SWEEP_RESERVE).
     - specification "Slice operations"; tb loss_latency; tb front_return (worst 1,065 ns disk and 1,040 ns tape at b2de979); ``make rate-mix``, link loss, both images
   * - The acknowledgement tags wait in a 64-entry FIFO per slice until the inbound port has been empty once. If the slices hold the IU path for long (back-end XOFF), more than 64 tags arrive, the next is lost (counter 16) and its slot is never freed.
     - medium
     - A tag is released once the classifier's passed count shows that every IU accepted before it has been taken (specification "Ending an exchange"), so the FIFO holds only the tags of one such epoch. At full uniform load at most 3 tags waited per slice (runs/classifier-ooc.md).
     - tb ack_xoff (failed before d9147b2, passes since); the testbench's passed-count monitor
   * - The uniform mix has 25% of CCWs with data headers, which the front-link budget of the plan left out (288 MB/s given, 312 MB/s with them).
     - low
     - Budget corrected. The load is 65%.
     - specification "Link load"
   * - The channel sees a credit IU only after the FC controller chip, a switch and its own processing. At a 10 us round trip a window is held about 11 us, so 8 windows of W = 4 per slice carry 3.25 M hot-spot CCWs/s at the pins against 6 M (3.42 M with chains up to 256).
     - high
     - 16 windows of W = 8 per slice, the window number in 4 header bits that were reserved, and a reorder buffer of 1,024 entries. The rule is unchanged, so the Murphi models keep their sizes.
     - specification "Windows and the channel round trip"; refmodel default-size tests; ``make rate-rt`` at 5276664: hot spot 6.79 M CCWs/s (chains of 1 to 8) and 7.43 M (1 to 256) at a 10 us round trip, both images
   * - Review of the window change. A window is held for a round trip whatever its chain length, so a hot spot of 2-CCW chains at T = 10 us turns 16 windows over 1.45 M times a second and carries 2.9 M CCWs/s (3-CCW chains 4.4 M).
     - high
     - Open. With 32 windows of W = 4 (8fde82b) 2-CCW chains carry about 5.8 M CCWs/s by the same arithmetic, 3% short of 6 M, while 3-CCW chains and the rated mixes meet it.
     - specification "Windows and the channel round trip"; known issues
   * - Device order at full load. Tags released only in clocks with no IU in the classifier leave ended exchanges holding their slots (up to 773 per slice), so FIRST commands park and a parked CCW 0 is dispatched after later-arriving CCWs of its device, which the reference model, ordering CCW 0 by arrival, refused.
     - medium
     - Device order is delivered order (specification "Reordering"), which the model checks at a tap on every slice's op input. Tags are released by the passed count, so slots close as their statuses are acknowledged (tb slot_release passes since a9f1235).
     - delivery_parked_first.scn, bad_arrival_order_parked.scn, bad_delivery_*.scn; tb park_order, hotspot/plant=fifo, admission/plant=admit; the ``rate-order`` group (runs/rate-mixes.md, "Device order at full load")
   * - A parked exchange resumes straight onto the op bus, while an admitted first IU can wait in the direct FIFO behind window tokens, so a FIRST command parked after it can reach the slice first and take CCW 0 ahead on one device. Seen with slice 1's op FIFO shown full and slice 0 without a free slot (disk, 016E delivered 7.5 us ahead of 0169).
     - medium
     - A parked exchange resumes only while no direct op of its slice is queued (cf313db), so first commands reach their slice in arrival order (specification "Admission").
     - tb admit_order (failed before the fix, passes since a9f1235), refused by the model's admission check at the delivery tap
   * - Review of the window change. The RTL did not follow at first: the classifier read 3-bit windows and indexed its buffer by k mod 4, and the slice's exchange word grew to 129 bits against a 128-bit table.
     - high
     - The classifier takes every size from the package, and the slice keeps the pending data-header CCW word without its DH flag, so the exchange word stays at 128 bits.
     - lint; engine-test; slice-test; tb-test

   * - Out-of-order mix at the rated load. A late IU releases up to 8 CCWs of one device, releases of several exchanges coincide, and the tail of a release waits in the transmit ring behind newer records (1,532 of 75,002 CCWs over 2 us, max 4.41 us, disk).
     - high
     - The scheduler serves the slice with the oldest start estimate and paces records to a model of the back-end link (specification "Dispatch"). This does not reach 2 us, because 11 records with one start miss in any order (specification "Latency"), so the case stays open.
     - tb/engine scheduler cases oldest_first, device_run, device_run_second, run_length, abort_estimate, no_oldest, link_pacing; ``make rate-mix``, out-of-order at the rated load, both images (runs/rate-mixes.md, "Oldest-first dispatch at the rated load")
   * - Review of the registered status grant. A source popped in this clock still shows the word it gives up, so a pick in the same clock would take it twice (301 IUs for 300 events without the mask), and in the clock of a front return every source is still popped.
     - high
     - A source being popped is left out of that clock's pick. Words taken in the clock of a front return are discarded and counted as if the link were down, which loses nothing because the slices learn of the return a clock or more later (specification, links between the units).
     - tb/engine status cases ready_from_flops (failed on the old builder), stall_exactly_once (failed with the mask removed); planted fault stale_grant; tb-test. The discard in the clock of a front return has no test of its own.
   * - The trace merge's 8-word source queues overflowed when the four slices took their op backlog together after the sweeps of a back-end loss, so trace words were lost (counter 19, 4 to 15 a run in the link-loss mix).
     - medium
     - 32-word queues, sized from the op FIFO and op link of a slice (specification, "Queue and reorder sizes").
     - tb rate_uniform/mix=linkloss/us=1100 in the rate group of ``make full`` (failed on 8 words); ``make rate-mix``, link loss, both images
   * - Out-of-order mix at the rated load with 16 windows of W = 8. A release of 8 CCWs reaches the back-end pins 1.88 to 1.90 us after it starts, so two releases that meet on the link miss 2 us in any order (1,135 and 1,098 of about 75,000 CCWs over 2 us at 71e7608).
     - high
     - 32 windows of W = 4 per slice, so a release is at most 4 CCWs, with the numbers of credits, queue entries and reorder-buffer entries kept. The window takes command bits 4..0 and data-header bits 27..23 (specification "Information units", "Credits and windows").
     - refmodel data-header tests; model disk-dh-ahead, tape-dh-ahead, fault-dh-modulo; engine-test, slice-test, tb-test; ``make rate-rt`` and the rated out-of-order rows at 8fde82b (runs/windows-8fde82b.md)
   * - Review of the 32-window change. Two exchanges of one device released together still give 8 CCWs, three releases of 4 that meet on the link give 12 records with one start, the eleventh at 2.03 us, and the experiment behind the change ran 2 ms on the disk image only.
     - high
     - None in the RTL, because no window size removes these cases. The known issue stays open, and the change is judged by the full-length rated out-of-order rows of both images with 32 windows of W = 4.
     - rated out-of-order rows at 8fde82b, both images: 14 and 18 of 75,000 over 2 us, each disk miss behind earlier CCWs of its own device (runs/windows-8fde82b.md); README known issue 3 (open)
   * - Review of the 32-window change. With a 5-bit window the slice's exchange word grows to 129 bits, and the two-part EXCH table stores bits 127..0 only, so the top bit (``open``) would read as zero and every exchange as closed.
     - medium
     - The queued count is sized from W (3 bits for at most W credited CCWs and one first or retried command), which keeps the word at 128 bits. The table now stops elaboration when its width does not split into its parts (seen to stop both Verilator lint and read_slang with the 4-bit count).
     - lint; slice-test; engine-test; tb-test
   * - Review of the 32-window change. The classifier's window decodes, flags, row copies and LUT-RAM read depth double on the unit with the least margin (0.43 ns on disk seed 1 at 71e7608), and the proposal's cost line named bits that keep their number.
     - medium
     - The specification's cost line is corrected. Out of context the classifier fell to 92.25 and 97.86 MHz on disk seeds 1 and 2 (runs/windows-8fde82b.md), and its timing stays open.
     - ``make classifier-ooc`` (disk, seeds 1 and 2); README known issues 1 and 5
   * - Review of the 32-window change. A run limit of W = 4 in the scheduler would give records 5 to 8 of a device a start estimate 40 clocks late, although two releases on one device, or a data header that unblocks a queue holding other exchanges' CCWs, still give 8 records with one start.
     - low
     - The scheduler keeps its run limit of 8 as a value of its own rather than W, and its run_length case stays as it was.
     - tb/engine scheduler run_length; specification "Dispatch"
   * - Review of the 32-window change. One exchange streams at most W / (T + 1 us), 0.36 M CCWs/s at T = 10 us against 0.73 M with W = 8, so 6 M CCWs/s of long chains on one slice needs 17 open exchanges instead of 9.
     - low
     - Stated in the specification's "Windows and the channel round trip". The rated mixes keep 256 exchanges open and are not affected.
     - specification "Windows and the channel round trip"; ``make rate-rt``, long chains
   * - Review of the context-error containment. If the back-end link drops while a slice recovers with about 14 or more exchanges needing abort records, the sweep stops for record room behind which ``OP_BACK_LOSS`` waits, and every slice stops taking IUs until the back-end returns, or for good.
     - high
     - From the fall of the synchronized back-end level until the loss op has passed W, the slice keeps its record FIFO empty and drops every record it makes (event 11), so the sweep never waits for record room (specification "Link loss").
     - slice tb ctx_backloss, both images: a back-end loss 2 clocks after detection with about 100 exchanges needing abort records (before the fix the loss op reached W only after the return, 20,928 clocks after detection on disk)
   * - Review of the context-error containment. The same race with the back-end returning before ``OP_BACK_LOSS`` reaches the slice sends held records to the reset back-end and can free a slot while its CCW is at the back-end.
     - medium
     - The records are dropped from the fall of the level until the loss op has passed W, also after the link has returned, so a returned back-end gets none of them.
     - slice tb ctx_backrace, both images: a back-end loss 2 clocks after detection and a return 300 clocks later, before the sweep ends; the testbench fails a record that reaches the back-end between the loss and the loss op (before the fix, the held records went to the returned back-end)
   * - Review of the context-error containment. An uncorrectable EXCH word whose flipped bits clear ``win_held`` leaves the classifier's window map giving the window to the old slot, so a new owner can lose a CCW and not end until the next front loss.
     - medium
     - The classifier takes a map word only if the window's last event named the IU's own slot, and clears a slot's map word when the slice frees the slot (specification "Classifier and park"). The fix first proposed, a release of every window still busy at the end of the sweep, could not name the old slot, because the slice keeps no slot per window, so the old map word would have stayed (next section).
     - tb/engine classifier case context_lost_window_release
   * - Review of the context-error containment. Two bad EXCH words in different slots before the slice's back-end count has reached zero: only the first slot is held, so the second can be freed with CCWs still at the back-end.
     - low
     - Not fixed in this round. The proposed fix keeps a small set of held slots and holds every slot when it overflows.
     - none yet; README known issue 25 (open)
   * - Review of the context-error containment. The op port's closure was given as 1,024 clocks plus completions, but the sweep also waits for event and record room, about 3,800 clocks (51 us) with 1,024 open exchanges.
     - low
     - The specification's "Slice recovery" gives the closure as at most 1,024 clocks plus one per completion and per clock in which the event or record FIFO waits for its link. The slice bench and the top-level test ``ecc`` check that sum.
     - slice tb ctx_records, both images (failed the old bound); tb ``ecc/store=ready``, both images (1,251 and 1,266 clocks against 1,421 and 1,444, RTL of 50086b2)
   * - Review of the back-end loss rule. A back-end loss early in a front-up sweep with retry holds lets the sweep's abort records fill the record FIFO while ``OP_BACK_LOSS`` waits, so the slice freezes until the back-end returns (scratch slice bench, 40% retries, not seen at 3.5 to 6%).
     - medium
     - The fix of the first row above: the record FIFO is kept empty and its pushes dropped (event 11) from the fall of the back-end level until the loss op has passed W.
     - slice tb back_sweep, both images: 200 open exchanges, 40% retries, front loss, back-end lost 4 clocks into the front-up sweep (before the fix the loss op reached W 21,143 clocks after the loss on disk, after the return, and the held records went to the returned back-end; 1,632 clocks after it since)
   * - Review of the back-end loss rule. The same stall at the start of a context recovery: the context sweep's abort records fill the record FIFO while the fence is up, so the op port stays closed until the back-end returns (scratch slice bench, 64 to 200 open exchanges).
     - medium
     - Covered by the same fix.
     - slice tb ctx_backloss, ctx_backrace
   * - Review of the back-end loss rule. If the front link drops and returns during a back-end outage, the front-up sweep sends the held ``ST_LINK_ERROR`` statuses before the back-end is back (33 statuses in a scratch slice bench).
     - low
     - The RTL is kept, because the early status does no harm and the CCWs are still never dispatched, and "Link loss" now states the case. The message model's front-up sweep already clears the back-end mark either way.
     - specification "Link loss"; models/murphi/messages.m, rule "link-loss sweep reaches a marked slot" (read, not run again); no slice or top-level test
   * - Review of the back-end loss rule. After an engine reset the first back-end link-up is not passed to the slices, whose back-end-down flag starts at 0, so if the front link trains first, first commands are queued instead of ended and never get a status if the back-end never comes up.
     - low
     - The flag starts at 1 and the park manager passes the first back-end link-up as ``OP_BACK_UP`` (specification "Link loss"). The first front link-up is still not passed.
     - slice tb back_reset, both images: first commands from reset until the first return op end with ``ST_LINK_ERROR`` (before the fix they were queued and never ended); tb/engine classifier case first_link_up
   * - Front-loss rule. CCW 1 with DH of an exchange open at a front loss waits at the head of its device for a data header that never comes, so a new first command waits behind it until the front-up sweep reaches the slot (7.59 us in the tape link-loss mix at the rated load, RTL of 317f07b).
     - medium
     - A pop that finds a marked exchange's pending data-header entry at the head ends the exchange quietly, and the front-loss sweep and a credited command with DH of a marked exchange kick the device (specification "Link loss"). A data header taken before the loss that reaches the slice after that pop is dropped.
     - slice tb dh_hold, both images: first commands after the return dispatched 21 and 20 clocks after the slice took them, against 21 (1,539 and 1,441 clocks before the fix); model fault-lost-dh; front_loss_lost_dh.scn
   * - Slice test of two back-end losses. When a second fall comes after the first loss op has passed, that op has already cleared the slice's one drop flag, so after the return the records made before the second op passes W go to the back-end.
     - medium
     - The park manager and each slice count the falls of the registered level modulo 2^16, ``OP_BACK_LOSS`` carries the park manager's count, and a slice ends its drop only on a loss op with its own count (specification "Link loss").
     - slice tb back_twice_ops (312 records sent before the fix, none since) and back_twice, both images; model back-drop and its four faults; planted fault M014
   * - Review of the fall count. A loss op taken before a front-up sweep ends can wait in the op port as long as the front link's XOFF holds the sweep, so with a 4-bit count sixteen further outages alias it and later falls go uncovered (scratch slice bench, 17 falls, records sent for 43,537 clocks).
     - low
     - The count is the loss op's whole 16-bit CCW index, so an alias needs 65,536 outages, at least 4.5 s. The specification states the wait and the point where the count is taken (the park manager's side link, not the classifier).
     - slice tb back_many_falls and back_merged_many, both images (back_many_falls fails with a 4-bit count); model fault-drop-wrap

Tape chain replay
-----------------

The replay's first form was worked through case by case and in the message model before any RTL, which found these faults.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A refused replay handed by the retry manager straight to the status builder can reach the channel as ``IU_RETRY`` for an exchange that it has already aborted, or break the quiet of an exchange marked at a front loss.
     - high
     - The refusal goes back to the slice as an answer, and the slice makes the retry event in order with its own events, dropped when the exchange has ended or is marked (specification "Tape chain replay").
     - model fault-replay-direct; model tape-replay-abort, tape-replay-front-loss
   * - A slot freed with its replay still requested. The ``CS_RETRY`` completion takes the exchange's last back-end count, the channel aborts it, the abort status is acknowledged and the slot goes to the parked exchange, and the answer then reaches the new exchange in that slot.
     - high
     - No slot is freed while its replay is requested, and the sweep at a back-end loss clears the requests lost with the records.
     - model fault-replay-free, fault-replay-orphan; model tape-replay-admission, tape-replay-back-loss
   * - A store of its own, 512 entries of 72 bits in two DP16KD, grows the retry manager from 8 to 10 DP16KD, and its check-bit encoder, decoder and age test add about 350 LUT4 to 1,861, against a growth of a tenth at most.
     - medium
     - The store takes 256 of the 384 unused rows of the park RAM, in the park's own word and code, so no block RAM is added and the park's encoder and decoder serve it. The LUT growth is still above the tenth (the size row below).
     - specification "Replay store and retry manager size" (sketches); the RTL's out-of-context run (planned)
   * - One request register in the retry manager, with the answer held there until its side link takes it. While slice 1's op port is closed in a recovery (up to 51 us) its answer blocks the register, and the scheduler holds every slice's records behind slice 0's next request.
     - medium
     - The retry manager takes a request for a slice only while it holds none and the slice has taken every earlier answer, and the scheduler passes over a request it cannot take. The first fix, a reserved side link, did not hold (the first two rows below).
     - model replay-path, with the first fix undone in fault-path-park-op and fault-path-side-link

Review of the replay design
---------------------------

A review of the replay design worked cases through the form above and recomputed its budgets. It found these faults, which are fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Deadlock in a context recovery with a replay request waiting. In the tape image slice 1's op port closes, the front link goes to XOFF, one device's answer waits in the side link, another's request waits at the scheduler head and the sweep's abort records fill the record link, so nothing moves until a back-end loss or an engine reset.
     - high
     - Answers have a link of their own to each slice, issued through the fence and every sweep without record room, and the retry manager's ready needs only an empty request register and every earlier answer taken. This also removes the cycle under back-end XOFF, which still relies on the back-end executing while completions wait (specification).
     - model replay-path, replay-path-asking, replay-path-xoff; the first design in fault-path-side-link and fault-path-xoff, an answer that needs record room in fault-path-room. Engine test of the worked case (planned)
   * - A park op takes the place of an answer in the side link. Two ``OP_ACKED`` to slice 1, whose op FIFO is full, fill the link's registers after its ready was formed, so the answer has nowhere to go and every slice's requests wait for slice 1's op port, up to 51 us in a recovery.
     - medium
     - The answer link carries only answers, and the retry manager takes a request for a slice only when the slice has taken every earlier answer. A ready that reaches the scheduler two clocks late only delays the next request, since the scheduler sends none in the three clocks after one.
     - model replay-path; the first design in fault-path-park-op. Engine test with a slice's op port held closed and park ops to that slice (planned)
   * - The size estimate left out the per-slice selects (104 LUT4 against 30 counted) and the side links' widening (about 324 LUT4 and 648 FF), and it took its tenth from the routed image while naming the out-of-context run as the judge.
     - medium
     - The answers no longer use the side links. Recounted from sketches by Yosys out of context, the unit grows by 228 LUT4 (12.6% of 1,816) and 125 FF, above the tenth of 181 LUT4, with about 820 LUT4 and 1,060 FF outside it, and the specification states the miss.
     - specification "Replay store and retry manager size" (sketches); the RTL's out-of-context run (planned)
   * - The answer carries no OX_ID, but the slice was to take a served answer as it takes the channel's re-sent command, whose path checks OX_ID. Read that way, every served answer is dropped, the state stays replay requested, and the device and slot are stuck.
     - low
     - The slice matches an answer on its slot alone and takes k from it. The exchange in the slot is the one that asked, because no slot is freed while its replay is requested.
     - model tape-replay-admission and fault-replay-free, whose answers are matched on the slot and checked against the exchange that asked
   * - The DH flag of the replayed record was given two ways, clear in the specification and as in the original CCW word in the interface, so a testbench written from either document fails the other.
     - low
     - The store keeps the CCW word with DH cleared, and each document states the replayed record's word 2 once: word 2 of the first record with bit 18 clear.
     - not yet covered; a replay rule in the reference model (planned)
   * - The retry loop's figures. H left out the back-end's transmit path before the completion (about 100 ns), the bound counted CCWs where the back-end counts executions (4.60 us rather than 4.76 us for 6 M), and the allowance under load left out the replayed record's second pass through the record FIFO.
     - low
     - The figures are corrected, with H 1.39 to 1.89 us idle, a bound of 14.6 to 19.8 M CCWs/s at p = 3.5% and about 12 M with the record FIFO waits of the tape retry mix. The specification says that the mix does not saturate the link, where both waits (3.47 us) would exceed the 2.71 us left.
     - not yet covered (no RTL); tape retry rate run (planned)

Review of the front-loss count rule
-----------------------------------

A review of the front-loss count rule worked cases through it with two front losses, ran scratch copies of the message model and read the RTL for the cost. It found these faults, which are fixed in the specification's "Link loss" and in the RTL. A later reading of the rule as built, from the specification alone and with the park manager's status hold, found the last four, whose fixes are proposed and not yet in the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An old acknowledgement is credited to another exchange after two falls. Two acknowledgements of slot 0, taken with counts 0 and 1, are both older than the slot at a second loss, so the first frees the slot for the parked exchange 2 and the second frees it again while exchange 2 is open.
     - high
     - The slot's count is replaced by the slice's count whenever the slice makes an ending status, and an acknowledgement is taken only for an ended slot with that count. A first command with an older count is not admitted (the parked exchanges row below).
     - model disk-loss-count-twice, tape-loss-count-twice (three one-CCW exchanges, 1 slot, 1 park place, 3 places inside), disk-loss-count-twice-admitted (the acknowledgement rule alone, with first commands of an older count admitted and marked); the rule as it was in fault-loss-ack-reuse
   * - An IU or acknowledgement from before the loss takes the new count. The rule did not say whether the count is taken at the ``fr_iu`` port register or at the classifier, and a first command stamped late opens its slot unmarked, while a late acknowledgement is taken as that of the resend.
     - high
     - The count is taken in the clock in which ``fr_iu`` transfers the IU, or of ``ft_ack_valid``, as the count from before the fall while the park manager's level is low. The shell must raise the level before it presents the first IU of a return.
     - model disk-loss-count-twice-late (IUs on the link at a loss can enter the engine until the return); with the new count, fault-loss-late-stamp; slice and top-level tests ``front_first``. The shell's order at the rise is not yet covered.
   * - The sweep across a second fall was not defined. An ``OP_FRONT_UP`` of the first return passing after the second fall ran the sweep in the outage and left a slot never freed, and a sweep position kept over a fall left exchanges opened behind it unmarked.
     - high
     - At each fall the slice abandons any return sweep, and the front-up sweep starts only on an up op with the slice's count while its level is up. Marking depends on the slot's count alone, and the sweep replaces the count of every slot it reaches.
     - model disk-loss-count-twice-pair, disk-loss-count-twice-short; the rule as it was in fault-loss-up-late (liveness). The one-pass sweep and the sweep position are not yet covered, since the model's sweep takes the slots in any order.
   * - The slice pipeline note still says that "the next front-loss sweep marks them again", which depends on a front-loss sweep that the count rule no longer uses for marking.
     - low
     - The specification now states that the slots are marked by their count, so a slot ended into a lost link is marked at the next fall without a sweep. The note describes the count rule of the RTL.
     - doc/slice_pipeline.rst
   * - The count's width, its wrap and the "older" test were not given. An alias needs an item to outlive 2^w falls, and park entries and slots held by the back-end have no bound in the engine.
     - low
     - Every count is kept modulo 2^16, and a count is older than another when they differ, so an alias needs 65,536 falls, at least 4.5 s of outages. The park keeps 6 bits, because entries with an older count leave its head within 32 entries after a fall.
     - not yet covered (the model's count does not wrap)
   * - Parked exchanges were described two ways, ended with RX_ID 16'hFFFF by "Front link lost" and marked at their slot by the count rule. A count cannot tell an entry parked before the fall from one parked after it, so CCW 0 of a long-ended exchange could be dispatched long after the return.
     - low
     - A first command with an older count is not admitted and gets ``ST_LINK_ERROR`` with RX_ID 16'hFFFF, from the classifier or at the head of the park. One admitted before the fall opens its slot marked.
     - model disk-loss-count-twice, disk-loss-count-admission, disk-loss-count-twice-admission; fault-loss-count-first with both checks removed. No cover requires a parked first command with an older count.
   * - Nothing kicks the devices at a fall any more, although "Link loss" relies on the front-loss sweep to list devices again. Without the kick the 7.59 us wait of the ``dh_hold`` case returns and breaks the 2 us bound.
     - low
     - The slice still runs the front-loss sweep at each fall of its level, while the link is down, and it lists the device of every open exchange again. Its budget in "Slice operations" is unchanged.
     - not yet covered (the message model has no clock; slice test ``dh_hold`` covers the RTL's present sweep)
   * - The reset values of the registered level and of the count were not stated. If the park manager and the slices reset them differently, the counts differ by one for good, because the first front link-up after reset is not passed to the slices, and every first command is then marked and none is ended.
     - low
     - The park manager and every slice take the level as low and the count as 0 from reset, so the first rise counts no fall.
     - every slice and top-level test, whose first commands after reset would otherwise be marked
   * - An ending decided in M in the clock before a front fall and written in W after it. The chain-end completion of exchange A (slot 5, count 3) passes M with the slice's count at 3, so A is not marked and the op makes ``ST_GOOD``. If W gives the slot the slice's count of its own clock, as "replaced by the slice's count whenever the slice makes an ending status" reads, slot 5 takes 4 while the status builder discards the status. A is then neither marked nor acknowledged, the front-up sweep passes it, A gets no status and slot 5 stays out of use until the next front loss. A late first command ended at once in that clock fails the same way.
     - medium
     - Not a fault of the RTL. X forms the new word with the slice's count of its own clock, which is the count that M compared the slot with, because M takes a fall in its own clock as one more, and W only stores that word. An ending decided in or before the clock of a fall leaves its slot with the count from before the fall, so the exchange is marked and the front-up sweep makes its status again. "Link loss" now states which count is written.
     - slice tb end_at_fall, both images, with the fall 0 to 11 clocks after a chain-end completion or a late first command enters S1. A copy of the slice that writes the count of W's own clock fails it at 4 clocks in both cases.
   * - A park status in the link register at a fall. The park manager offers an ``ST_BUSY`` in the clock before its level falls, and the word waits in the one-stage link to the status builder, whose level falls with the park manager's. "Links between the units" still pops every source while the link is down and in the clock of the return, and counts the park's endings among the words made before the return, so the word is discarded (event 15) and never made again. The exchange whose first command crossed ``fr_iu`` before the loss gets no status.
     - low
     - Not a fault of the RTL since the park manager's status hold. The park's status link is never cleared, the status builder leaves it out of the outage discard and pops it only with its own level up, and a grant in the clock before a fall pops nothing, so the word waits in the link register for the return. "Links between the units" says so. A park status that the builder has taken before a fall can still be lost in the endpoint's reset, as any outbound IU can.
     - engine tb status: front_down_discard, front_return_discard and front_return_five_sources hold park words through the outage. No test places a word in the engine's link register at a fall.
   * - Two tags of one slot in the acknowledgement FIFO. Back-end XOFF stops slice 1's op port and an IU for slice 1 waits in the classifier, so no tag is released. Slice 0 has 64 idle exchanges open at a front loss, and after each return its up op, which may pass the IUs, starts the sweep, which sends the 64 statuses again because no acknowledgement has reached the slice. After 16 losses 1,024 tags wait and the next 64 find no room (``ft_ack`` has no ready), so those slots stay ended until the next loss, although "Ending an exchange" holds that the FIFO cannot fill.
     - low
     - Left open. One tag per slot needs a waiting bit and a count for each of the 4,096 slots (four DP16KD more) and a read of that table at the pop. "Ending an exchange" gives the case and its bound: the FIFO fills only while one hold of the classifier lasts through about 1,024/n front losses, with n slots of the slice ended and unacknowledged at each. The acknowledgement that finds no room is dropped (event 16), and its slot stays ended until a later loss, so nothing is freed early and no status is lost.
     - not yet covered (a known issue)
   * - A replaced count loses the back-end loss sweep's mark. After the front-up sweep of count 5 has ended, the back-end loss sweep ends exchange A in slot 9 and gives it count 4. A data header of A then reads slot 9 with its count code word uncorrectable, and "Slot state" replaces the count with 5, because the level is up and the sweep of count 5 has reached the slot. A is ended, unacknowledged and no longer marked, so the back-end return sweep sends nothing, A gets no status and slot 9 stays out of use until the next front loss.
     - low
     - Left open. The EXCH state copy takes the three spare bits, and the upper code word has none, so no bit outside the count's code word can keep the mark. "Slot state" states the case among its open faults, and no longer says that every slot in use carries the slice's count after the front-up sweep.
     - not yet covered (a known issue)

Containment of the remaining context errors
-------------------------------------------

Working the three context errors that were still not contained (flipped state bits of an EXCH word, a free slot number lost in both copies, a lost ``win_held``) through the RTL found these faults. Their fixes are in the specification's "Slice recovery", "Slot state" and "Classifier and park". The slice's part was written for a third EXCH code word that the count rule did not build, and was fitted to the two code words as built (see the last table).

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An uncorrectable EXCH word reads its open bit set for a free slot. The context sweep ends an exchange that does not exist with ``ST_CONTEXT`` and the OX_ID of the slot's last exchange, the far end acknowledges it, and the slice frees the slot, whose number is already in the classifier's free list. Two first commands are then admitted into one slot, and the slice drops the second, which gets no status.
     - high
     - The open, ended and acknowledged bits are kept a second time in the count code word, and a reading operation takes them from the clean copy. With both copies bad the slot is taken as free and never freed, so its number cannot enter the list twice.
     - slice tb ctx_state and ctx_lost, both images
   * - An uncorrectable second EXCH code word reads the hold flag clear and the back-end count zero for an exchange that the back-end holds for after ``CS_RETRY``. The sweep ends it without an abort record, so in the tape image the back-end holds the device for good. With CCWs of the exchange held at the back-end, their completions never come, the slice's count of CCWs at the back-end never reaches zero and the followed slot is never freed.
     - medium
     - The sweep step of the followed slot makes an abort record whenever the slot is open, whatever the hold flag and back-end count read. An abort record for a slot that the back-end holds nothing for completes nothing.
     - slice tb ctx_state and ctx_lost, both images, which expect exactly one abort record for the slot
   * - After a lost ``win_held`` the old slot's map word still names the window. Once the slot has been freed and admitted to again, a data header for CCW 0 of the new exchange that arrives before the new exchange's window assignment (or a single-CCW chain, which never gets one) is checked against the old window's next expected CCW and dropped, so that CCW waits at the head of its device queue for good and every exchange of the device behind it.
     - medium
     - The classifier clears a slot's map word when the slice frees the slot, and takes a map word only if the window's last event named the IU's slot.
     - classifier bench (planned)
   * - The count rule's third EXCH code word had no rule for an uncorrectable count. Used as read, a wrong count can match an old acknowledgement and free a slot whose status the channel has not received, or make an exchange of before a front loss look unmarked, so it sends a credit after the return for an exchange that the channel has ended.
     - low
     - The count is replaced by the slice's count once the front-up sweep of that count has reached the slot, and by the slice's count less one before that or while the level is low. A count code word alone in error starts no recovery.
     - slice tb ctx_count, both images, without a front loss; the replacement after a front loss is not covered

A second reading of that design, from the specification and the interface alone, worked the three containments through concrete cases and found the faults below. The first two are fixed in the specification and the RTL, and the last two are stated there as open.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A free slot number is lost in both copies while the number found by an earlier search still waits for its push, because the slice frees a slot in every clock. The specification copies the whole sum at the loss, and that sum still holds the waiting number, which then enters the list behind the noted words and never leaves during the search. The search returns the XOR of the two numbers with a parity that agrees, a slot in use, and a second exchange is admitted into it. The rule that a search ending while a number waits returns nothing does not apply, because the waiting number is pushed long before this search ends.
     - low
     - The specification takes a number that waits for its push, or is pushed in the clock of the loss, out of the copy, as the RTL already did.
     - tb/engine classifier case context_free_list_loss_while_restore_waits (passes; with the whole sum copied it admitted slot 21, the XOR of the lost 705 and 724, which was in use)
   * - The count of noted words still to leave has no check bits, and the parity follows the copy pop by pop, so it cannot see a wrong count. A flip in that count during a turnover, which lasts as long as the slice takes to admit up to 1,023 exchanges, ends the search a pop early or late. The copy then holds the lost number XOR one or more other numbers, the parity agrees, and a slot in use is pushed. In a scratch run a flip of bit 0 (6 to 7) made the search take the next freed number (300) and admit slot 481, the XOR of 205 and 300, into a second exchange.
     - low
     - The count is kept twice, the search ends when either copy reaches its last word, and it returns nothing when the two differ.
     - tb/engine classifier cases context_free_list_left_late and context_free_list_left_early (a flip in the count and one in its copy; both admitted a slot in use with one count)
   * - An uncorrectable second EXCH code word with the count code word clean, one flipped bit in a state bit and one in OX_ID. "Slot state" ends the open exchange with ``ST_CONTEXT`` at its step, with OX_ID and device as read, although its last row notes that OX_ID is in the second code word. The status names no exchange of the channel, the far end acknowledges and drops it, and the slot is freed while the channel still holds the exchange under that RX_ID, which gets no status. After the slot is admitted to again, a data header of the old exchange, which carries no OX_ID, can match the new exchange's window and k and give one of its CCWs the old buffer index.
     - medium
     - Open. The built word has no third code word and 3 spare bits, which hold the state copy, and a copy of the 25 bits would need eleven DP16KD per slice instead of nine. Taking the row to no status and a slot never freed would lose the status of every exchange whose flips miss OX_ID and device. Stated in the specification's "Slot state".
     - none
   * - A count code word in error for an exchange opened after a front link return, in a slot that the front-up sweep has not reached. Its ``ST_GOOD`` is sent and reaches the channel, which may give the OX_ID to a new exchange at once, because the far end's rule protects only exchanges open at a loss. The acknowledgement reads the count as the slice's count less one and is dropped, and the sweep then sends ``ST_LINK_ERROR`` with the same OX_ID, which the far end can take as the end of the new exchange while it has no RX_ID for it.
     - low
     - Open. A replaced count cannot tell an exchange opened before the fall from one opened after the return, and the word has no bit left to keep it. The far-end rule proposed (an OX_ID whose exchange ends while a front-up sweep may still run waits for a second status or the far end's own timeout) is stated in the specification's "Slot state" and not yet in the interface.
     - none

Containment on the EXCH layout as built
---------------------------------------

The count rule built the EXCH word as two code words of 73/81, with the count in the lower one beside the CCW word and entry of a pending data header and bits 0 to 11 of the last completed k, and 3 spare bits there. The containment above was fitted to it: the state copy takes the spare bits, and each outcome is stated per code word in "Slot state". Working that fit through the RTL found these faults.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A lower code word in error for an open exchange that waits for its data header, taken like the old count code word alone, with no recovery. The entry and CCW word of the data header are lost. The pop of the true entry finds a different pending entry and dispatches the CCW without its data header, with the buffer index of the command, and the data header then writes its ENTRY word at the entry read, which can be a queued CCW of another exchange.
     - high
     - A lower code word in error starts the recovery when the exchange is open, has not ended and waits for its data header, read from the clean upper code word. Otherwise the entry and CCW word are not used again before a command rewrites them.
     - top-level context test of EXCH (the exchange waits for its withheld data header) and slice tb ctx_count (no data header pending), both images
   * - A lower code word in error always starting the recovery, as the first code word of the old layout did. Every flip of a slot's count would then end every open exchange of the slice with ``ST_CONTEXT``, where the old design lost nothing.
     - low
     - As above, the recovery only for a pending data header. Bits 0 to 11 of the last completed k are lost with the lower code word, which changes at most the k of one exchange's early ending (stated in "Slot state").
     - slice tb ctx_count

Holding a credited command for its data header
----------------------------------------------

Rate runs of the out-of-order mix on seeds 1 to 14 showed CCWs waiting behind another exchange's command whose data header came late (specification, "Latency"). The classifier now holds a credited command with DH until its data header arrives (ec3083d). The change was reviewed as above, by working IU orders through the reorder buffer's tokens and drain, and with a scratch bench, not kept in the tree, of random orders, random DH flags, back-pressure, k wrapping modulo 4 and 2,048, and exchanges ended with IUs still held.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A credited command with DH heads its device queue until its data header comes, and in the out-of-order mix the channel sends that data header many IUs later, so CCWs of other exchanges on the device wait behind it (2.71 us on disk and 4.03 us on tape over seeds 1 to 14 at the rated load, RTL of 33efa04).
     - high
     - The command is held in the reorder buffer until its data header is, and a data header that frees it puts its token on the command, where its drain starts. A first command with DH is not held, and can still hold its device.
     - classifier case ``data_header_frees_command`` (fails on 33efa04); out-of-order rate rows on seeds 1 to 14, both images, no CCW over 2 us behind another exchange
   * - A data header that frees its command while an earlier drain of the window is on its way to that command. With the token on the data header the earlier drain would deliver the command and stop there, and the data header's own drain would start at the command too.
     - high
     - The token flag goes on the command, so the earlier drain stops at the command and the data header's drain delivers both.
     - ``data_header_frees_command`` (60 random orders with gaps); the scratch bench hit the race about 200 times
   * - Event 7 counts a CCW with DH twice when its command comes first, once for the held command and once for the data header, which comes while the command is held, and once when the data header comes first.
     - low
     - None. The interface ("Engine counters") states both cases, and the testbench bounds the counter by the IUs taken.
     - none
   * - A data header that the channel sends for a command without DH, against the protocol, can reach the buffer in the clock in which the drain clears its entry and stay there. A later command with DH at the same position is then taken as complete and leaves with the stray data header's buffer index before its own data header comes. The same stray entry was delivered as a data header before the change.
     - low
     - Open. Dropping a buffer write whose entry the drain cleared in the clock it left the action stage mends it, at a 7-bit compare in the classifier. It was not made, because the RTL had been placed and routed (README known issue 3).
     - none in the tree
   * - The message model delivered a credited command with DH as soon as it was in order, so the new rule was not model-checked.
     - medium
     - The model holds the command too (``HOLD_DH``), and an invariant requires that no credited CCW waits in the device queue for its data header. The model leaves out the drain's timing and the token on the held command.
     - ``make model`` runs with the hold and fault-dh-alone (specification, "Protocol models")
   * - A data header that goes to the slice directly because its window was lost to a context error leaves its held command in the buffer, and that command is never delivered.
     - low
     - None needed. The exchange is ended by the same context error, and the window's release clears the buffer row.
     - scratch bench only

