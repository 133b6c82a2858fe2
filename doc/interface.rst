Interface
=========

The engine is seen at four interfaces of ``ficon_top``: the front link to the Fibre Channel controller, the back-end link, the trace SRAM and the QSPI register port. Inside the chip the shell meets the engine at a set of 75 MHz valid and ready ports. This note says what a testbench sees at each of them, in normal operation first and then wherever two requests meet on one address or resource. Formats, codes and rules are those of the specification and are not repeated here. Both images have the same pins, registers and boundary, and differ only in VERSION and in the tape image's per-device order.

Board pins
----------

===============================  ===  ======================  ==================================================
Signals                          Dir  Standard                Seen at the pin
===============================  ===  ======================  ==================================================
ref_clk                          in   LVCMOS33                25 MHz reference for all three PLLs
board_rst_n                      in   LVCMOS33                low resets every domain, asynchronous
fr_rx_clk, fr_rx_frame,          in   LVDS, 100-ohm on chip   front link from the far end: 240 MHz forwarded
fr_rx_data[7:0]                                               clock, frame lane and 8 lanes at 480 Mb/s
fr_tx_clk, fr_tx_frame,          out  LVDS                    front link to the far end, same format
fr_tx_data[7:0]
be_rx_clk, be_rx_frame,          in   LVDS, 100-ohm on chip   back-end link, 6 data lanes
be_rx_data[5:0]
be_tx_clk, be_tx_frame,          out  LVDS                    back-end link, 6 data lanes
be_tx_data[5:0]
sram_clk, sram_ce_n, sram_we_n,  out  LVCMOS25                125 MHz pipelined SRAM, one command per clock
sram_adv_ld_n, sram_oe_n,
sram_addr[20:0]
sram_dq[35:0]                    io   LVCMOS25                data, two clocks after its address
qspi_sck, qspi_cs_n              in   LVCMOS33, pull-up       register port, SCK at most 12.5 MHz (SCK pulled down)
qspi_io[3:0]                     io   LVCMOS33, pull-up       4 bits per SCK, driven by the port only in a read (see Register port)
irq_n                            out  LVCMOS33, open drain    low while any enabled IRQ_STATUS bit is set
===============================  ===  ======================  ==================================================

Pin numbers and banks are in the pin and bank plan.

Links
-----

Each transmitter sends its 240 MHz clock at all times, through its own reset too, so the far end never loses our clock because of a reset on our side. While its endpoint is held in reset it sends IDLE beats (frame lane 4'h0, data lanes zero) and no header, so the 256-beat header repeat does not hold then. From the release it sends TS1, then TS2 once its receiver is aligned, and DATA as the specification's "Training" describes. The far end therefore sees a reset on our side as training in DATA only from the release, when TS1 starts.

In DATA the far end sees only the frame codes, frame sizes and header fields of "Framing" and "Replay", with these figures to check:

==========================================  =========================================================
Figure                                      Value
==========================================  =========================================================
Unacknowledged IU frames                    at most 64
Replay after no ACK progress                512 beats
Header repeat on an idle link               at least every 256 beats
XOFF                                        set while the 64-entry IU crossing FIFO has fewer than 16 free entries, header on every change
Last IU frame start after far-end XOFF      SOF at our transmit pins at most 21.3 beats (177 ns) after the start of the last beat, at our receive pins, of the far-end frame whose header sets XOFF. A frame in progress is finished
Payloads                                    front 8 or 16 bytes out, back-end 32 bytes out
Credit windows in credit IUs                0 to 31 per slice, W = 4 (L at most 4 above the CCWs first dispatched)
==========================================  =========================================================

The XOFF bound adds up the stages below, in beats of 8.33 ns. The header's XOFF bit is taken once the deframer has checked the frame's CRC, and the frame plan registers it twice, so one frame can still start in the clock after it reaches the transmit clock. The gearbox latencies and the 25 ps tap are those of our simulation models and are assumed.

=======================================================  ===============================================
Stage                                                    Beats
=======================================================  ===============================================
Start of the last beat to the sampling of its last bit   0.88 to 1.26 (input delay of 0 to 127 taps of 25 ps)
Input gearbox, history register and bit alignment        3 to 3.75
Three alignment registers and three deframer stages      6
Two-flop synchronizer into the transmit clock            1 to 3 (sampling phase, one clock for a late resolution)
Frame plan to the last frame start                       1
Framer registers to the output beat                      5
Output gearbox to the SOF at the pin                     1.25
Total                                                    at most 21.26
=======================================================  ===============================================

A link is declared lost when its forwarded clock shows no edge for LINK_LOSS_LIMIT register clocks (100, 2 us, by default), or when its receiver sees training in DATA. The monitor sees the forwarded clock through a toggle that the receive logic turns every 8 of its clocks (66.7 ns) and a two-flop synchronizer, so a stopped clock is declared lost between LINK_LOSS_LIMIT and LINK_LOSS_LIMIT + 5 register clocks after its last edge. On a running link the toggle is seen every 3 to 5 register clocks, which is why LINK_LOSS_LIMIT never holds less than 5. STATUS bit 4 or 5 and IRQ_STATUS bit 0 or 1 are set one register clock after that, and IRQ# falls one register clock after the IRQ_STATUS bit. The producer into the endpoint stops at once and the whole endpoint is held in reset 4 register clocks later. The endpoint leaves reset when the clock has run for 50 register clocks (1 us) without a gap, and then trains from TS1. A gap is 16 register clocks without a toggle, and it restarts the 50-clock count. An IU or record that was in the endpoint at the loss is gone, and what the engine then sends is given in the specification's "Link loss".

The back-end sees records of one slice in the slice's order, so the records of one exchange arrive in the order in which its CCWs were dispatched, with an abort record after the last of them.

The tape image's chain replay (specification, "Tape chain replay") is specified but not yet in the RTL. Until it is, both images keep word 6 zero and answer every ``CS_RETRY`` with ``IU_RETRY``, and the rows below that name the replay do not apply. With the replay, in the tape image word 6 of every dispatch record is its replay tag. The first dispatch record after an engine reset carries 0, and each later one carries one more, modulo 2^32, whatever its slice, exchange or device, a retried record included. Abort records carry zero there, and the disk image keeps word 6 zero. The back-end must return the tag of a record unchanged in word 2 of that record's ``CS_RETRY`` completion. A retry that the engine replays reaches the back-end as a dispatch record with the RETRY flag and a new tag. Its word 2 is word 2 of the record that got ``CS_RETRY`` with the DH flag (bit 18) clear, and its word 3 is that record's word 3. No ``IU_RETRY`` and no re-sent command cross the front link for it. A retry that the store no longer holds goes through the channel as in the disk image.

Register port
-------------

A transaction starts with CS# falling and counts rising SCK edges. IO[3:0] carries the most significant nibble first. The port samples on the rising edge and changes its read data after the falling edge.

========  ===========================  ====================================================
Edges     Write (8'h02)                Read (8'h0B)
========  ===========================  ====================================================
1, 2      command byte                 command byte
3 to 6    byte address 15..0           byte address 15..0, the read starts after edge 6
7 to 10   write data 31..16            turnaround, the port drives IO from edge 10 until CS# rises
11 to 14  write data 15..0, written    read data 31..16, sampled by the host
          after edge 14
15 to 18                               read data 15..0
========  ===========================  ====================================================

A write takes effect only if CS# stays low through edge 14. A read whose value is not back within the turnaround (16 register clocks at 12.5 MHz SCK) returns zero. CS# rising at any edge ends the transaction. IO is released 40 to 60 ns after CS# rises, because CS# passes the two-flop synchronizer and the output enable is a register. With the pad and board figures of the QSPI budget in the pin and bank plan that is 44 to 69 ns at the host, which must not drive IO sooner after a read. Writes to read-only or unused addresses are ignored, and unused addresses read as zero. An address with bits 1..0 set is unused. Any command byte other than 8'h02 and 8'h0B is ignored and leaves IO released. Edges after 14 in a write and after 18 in a read are ignored, and in a read IO stays driven with bits 3..0 until CS# rises. The CS# setup, hold and high times are given in the QSPI budget of the pin and bank plan.

Registers
~~~~~~~~~

============  =================  ====  ============  ================================================================
Address       Name               Mode  Reset         Contents
============  =================  ====  ============  ================================================================
16'h0000      ID                 RO    32'h46494330  constant
16'h0004      VERSION            RO    variant       bits 31..24 variant, bits 23..16 shell revision (2), bits 15..0 devices: 32'h0002_0800 (disk, 2,048) or 32'h0102_0200 (tape, 512)
16'h0008      CONTROL            RW    32'h00000001  bit 0 engine enable, bits 8 and 9 (either) hold the front link endpoint in reset, bits 10 and 11 (either) the back-end endpoint, bits 12 and 13 the engine and SRAM domains, bit 14 written as 1 resets the register domain alone (see below). Bit 14 and every other bit read as zero
16'h000C      STATUS             RO    live          bit 0 PLLs locked, 1 engine ready, 2 front up, 3 back up, 4 front lost, 5 back lost
16'h0010      IRQ_STATUS         W1C   0             bit 0 front lost, 1 back lost, 2 uncorrectable trace word, 3 trace word dropped, 4 uncorrectable context word (engine event 18)
16'h0014      IRQ_ENABLE         RW    0             as IRQ_STATUS
16'h0018      LINK_LOSS_LIMIT    RW    100           bits 15..0, register clocks without a forwarded clock edge. A value below 5 is stored as 5
16'h0100+4i   engine counters    RO    0             event i of the engine, i = 0 to 31 (table below)
16'h0180+4i   link counters      RO    0             i = 0 to 3 front, 4 to 7 back-end: CRC error, framing error, replay started, NAK sent
16'h01A0      FRONT_LOSSES       RO    0             front link losses declared
16'h01A4      BACK_LOSSES        RO    0             back-end link losses declared
16'h01A8      TRACE_CORRECTED    RO    0             trace words fetched with one bit corrected
16'h01AC      TRACE_FAILED       RO    0             trace words fetched with an uncorrectable error
16'h01B0      TRACE_DROPPED      RO    0             trace words dropped on the way to the SRAM
16'h0200      TRACE_WRITE        RO    0             index of the next trace word to be written (20 bits), read from the SRAM controller like TRACE_DATA_LOW
16'h0204      TRACE_ADDRESS      RW    0             index of the trace word to fetch (20 bits)
16'h0208      TRACE_DATA_LOW     RO    0             fetches the word at TRACE_ADDRESS and returns bits 31..0
16'h020C      TRACE_DATA_HIGH    RO    0             bits 63..32 of the last word fetched, no fetch
============  =================  ====  ============  ================================================================

Bits not listed read as zero and ignore writes. IRQ_STATUS bit 3 is set by the words that TRACE_DROPPED counts, at the SRAM FIFO or while the SRAM domain is in reset. A word lost inside the engine (counter 19) sets no bit.

CONTROL bit 0 low closes the engine's inbound IU port once the change has crossed into the engine clock, within one register clock and six engine clocks (100 ns) of the write. IUs then wait in the receive crossing FIFO, whose XOFF stops the channel. Completions, acknowledgements and outbound IUs are handled as usual. Bit 0 high opens the port again in the same way.

Every counter is 32 bits, wraps, is cleared only by a register domain reset and keeps counting through an engine reset. A counter read returns the count of some clock between the end of the address and the end of the turnaround. STATUS bits 4 and 5 are set from the producer stop of a declared loss, or while the endpoint is held in reset by a CONTROL link bit, a transmit PLL unlock or an engine reset, and clear when the endpoint is released. They are also set from a board reset until the endpoint is first released, which is after the link's forwarded clock has run for 1 us. That is no declared loss, so no loss counter rises and no IRQ_STATUS bit is set.

Register domain reset
~~~~~~~~~~~~~~~~~~~~~

A CONTROL write with bit 14 set resets the host port alone and changes no other CONTROL bit. The reset is asserted 4 to 6 register clocks after the last rising SCK edge of that write and is held for 16 register clocks, so it is over 6 + 16 = 22 register clocks after that edge at the latest. The port must then still see CS# high through its two-flop synchronizer, which takes 2 more, so the whole sequence is over 24 register clocks (480 ns) after that edge. The engine, the SRAM controller, both links, the reset sequencer and the link-loss monitors run on through it.

=====================================  ===================================================================
Register or pin                        After a register domain reset
=====================================  ===================================================================
CONTROL, LINK_LOSS_LIMIT               keep their values, so no domain reset or enable changes
STATUS                                 live, unchanged
IRQ_STATUS, IRQ_ENABLE                 zero, so IRQ# is released from the start of the reset. No event sets a bit while the reset is held
TRACE_ADDRESS, TRACE_DATA_HIGH         zero
Every counter (16'h0100 to 16'h01B0)   zero. Events while the reset is held are not counted
IO[3:0]                                released from the start of the reset
=====================================  ===================================================================

A transaction in progress when the reset starts is lost, and a write in it takes no effect. A transaction whose CS# falls while the reset is held is ignored as a whole, even if its SCK edges come after the release, because the port waits to see CS# high. A transaction whose CS# falls after the release is served, from the first register clock on. A host that cannot see the release waits 480 ns after the last rising SCK edge of the write before it lowers CS# again. A link loss declared during the reset keeps its STATUS bit but sets no IRQ_STATUS bit and is not counted.

A board reset (board_rst_n low or the core PLL unlocked) resets the register domain with the sequencer, so every register returns to its reset value and every other domain is held in reset until the host port is out of it.

Engine counters:

====  ========================================  ====  ========================================
i     Event                                     i     Event
====  ========================================  ====  ========================================
0     inbound IU accepted by the classifier     16    acknowledgement lost (tag FIFO full)
1     exchange admitted                         17    context word corrected (any unit)
2     exchange parked                           18    context word uncorrectable (any unit)
3     busy status                               19    trace word lost inside the engine
4     first command ended by a front loss       20    command queued (any slice)
5     IU dropped by a header check              21    data header accepted
6     IU dropped as out of order or range       22    dispatch record sent
7     IU held in the reorder buffer             23    retried dispatch (also in 22)
8     dispatch record to the back-end           24    completion accepted
9     abort record to the back-end              25    status event
10    completion taken                          26    credit event
11    completion or record dropped              27    retry event
12    status IU sent                            28    abort record formed
13    credit IU sent                            29    slot freed
14    retry IU sent                             30    IU dropped by a slice check
15    outbound IU discarded, front link down    31    dispatch pop replayed
====  ========================================  ====  ========================================

In the tape image a ``CS_RETRY`` makes a replay request instead of a retry event, so counters 27 and 14 count only the retries that go to the channel after a refusal, while counter 23 counts every retried dispatch. The engine has no counter for replays, because the counters belong to the shell, which both images share unchanged. The trace gives every replay and refusal with its RX_ID and k (codes 6 and 7).

Each engine counter adds one for every engine clock in which its event occurred anywhere in the engine, however many units or slices raised it in that clock. Events 15, 17, 18 and 20 to 31 can have several sources in one clock, so a model must count clocks for them. Event 0 counts every IU that the classifier takes, those it then drops as events 5 and 6 included. Event 16 counts an acknowledgement that finds its slice's tag FIFO full. That FIFO has 1,024 entries, one for each of the slice's slots, and fills only when tags wait through repeated front losses behind an IU that the classifier holds ("Ending an exchange" of the specification gives the bound). The count stays zero otherwise.

Event 7 counts a credited IU that arrives ahead of its turn, a credited command with DH that arrives ahead of its data header, and also an IU that arrives in order while the IU before it in its window is still in the classifier's pipeline. A data header that comes after its held command is ahead of its turn too, so a CCW with DH whose command comes first counts twice, and once when its data header comes first. With the classifier running without a stall, that is an in-order IU that crosses ``fr_iu`` at most 6 engine clocks after the IU before it. A later one can be held too when back-pressure or the delivery of other windows holds up the IU before it. Such an IU still leaves in its own arrival place, so the delivery order does not change.

The link counters count in DATA only:

* CRC error: one per received frame whose header is good and whose CRC fails.
* Framing error: one per received frame with a bad header (reserved bits set or unknown type), one per frame of fewer words than an ACK frame or of more words than the longest frame received on that link (12 front, 7 back-end), one per beat with an undefined frame code, one per SOF inside a frame and one per MID or EOF beat outside a frame. A frame of any length in between counts by its header and CRC.
* Replay started: one per go-back-N restart that sends at least one frame again, after a NAK or a timeout.
* NAK sent: one per frame sent with NAK set in its header.

Trace
~~~~~

The trace is a ring of 1,048,576 64-bit words in the SRAM. The engine writes one word for each command and data header delivered to a slice, each replay answer that the retry manager sends (tape image), each dispatch record (a retried dispatch included), each completion taken and each status IU sent, ``ST_CONTEXT`` included. Abort records, credit and retry IUs and statuses discarded while the front link is down write no word.

======  ==========================================================================
Bits    Field
======  ==========================================================================
63..60  event code: 1 command delivered, 2 data header delivered, 3 dispatch, 4 completion, 5 status, 6 replay served, 7 replay refused
59..48  RX_ID bits 11..0 ({slice, slot}), 12'hFFF for a busy status
47..32  k of the IU, record or completion. A data header gives the full k of its CCW when its window delivers it, and the k modulo 2,048 that it carries when it reaches the slice without a window. A first command gives the front-loss count that its op carries in place of k, 0 until the first front link loss after an engine reset
31..0   engine cycle count, cleared by an engine reset
======  ==========================================================================

The cycle count is taken when the event happens, not when the word is written. The words of the seven sources (the four slices, dispatch, completion and status), and in the tape image of the retry manager's answers as an eighth, are merged one a clock in round robin, so the ring keeps the order of each source but not cycle-count order across sources.

Word i is stored at SRAM address 2i as {check bits 3..0, bits 31..0} and at 2i + 1 as {check bits 7..4, bits 63..32}, with the check bits on sram_dq[35:32] and the SECDED code of ``secded72``. A fetch checks the word's check bits and corrects a single-bit error. An uncorrectable word sets IRQ_STATUS bit 2. TRACE_WRITE and TRACE_DATA_LOW are read from the SRAM controller through the fetch crossing, so a read of either during an SRAM domain reset returns zero. TRACE_DATA_HIGH takes bits 63..32 of every fetch that returns, even one whose TRACE_DATA_LOW read had already returned zero.

An SRAM domain reset restarts the ring at word 0. TRACE_WRITE reads 0 after it, and the first word written after the release goes to index 0. Words written before the reset stay in the SRAM until the ring reaches them again.

Engine boundary
---------------

The shell-to-engine ports are those of the specification's "Module boundaries". A transfer happens in a clock in which valid and ready are both high. The engine holds ``fr_iu_ready`` and ``be_cpl_ready`` low, and sends nothing, while ``eng_rst`` is high or ``eng_ready`` is low, and ``eng_ready`` rises once every table is initialized. It rose 2,049 engine clocks after ``eng_rst`` fell in the top-level test reset_engine (disk image, seed 1, RTL of 9d04322), and that test fails above 2,304. ``trace_valid`` and ``events`` are never held back. A valid output keeps its data until it is taken.

Every valid and ready that the shell gives the engine is a flip-flop or an AND of flip-flops, and none depends on an engine output in the same clock. An outbound IU or record is taken into a two-entry register slice, one engine clock ahead of the endpoint. The slice takes nothing while its link is down and drops what it holds when the link goes down, as the engine drops its own output then, so such an IU or record is lost like one already in the endpoint.

``ft_ack_valid`` has no ready. The shell must assert it for a tag only after every IU that the front receiver accepted before the frame carrying that acknowledgement has been presented on ``fr_iu``. The engine frees the slot only after every IU presented on ``fr_iu`` before the tag has passed its classifier.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A completion and a control abort for one exchange in the same clock
     - The order is free, since they reach the slice by different paths. If the completion is taken first and ends the chain with ``CS_OK``, the status is ``ST_GOOD`` and the abort is dropped. Otherwise the status is ``ST_ABORTED`` and the completion only lowers the count. An abort record follows only if CCWs of the exchange are still at the back-end or held there.
   * - A completion and an acknowledgement for one slot
     - The order is free. The slot is freed when both have been taken, never before the last completion.
   * - An acknowledgement and an IU that the channel sent before it saw the status
     - The IU is handled first. It is dropped and counted (event 30) because its exchange has ended.
   * - Two IUs for one reorder-buffer entry
     - Only a duplicate or a channel that exceeds its credit can cause it. The second IU is dropped and counted (event 6), the first is kept.
   * - A data header whose k differs by a multiple of 2,048 from a CCW within the credit
     - The header carries k modulo 2,048 only, so it is taken as that CCW's data header. A channel that keeps to its credit never sends one.
   * - A data header and the dispatch pop of its CCW
     - The CCW is dispatched exactly once, with the data header's buffer, either by that pop or by the next one, which the data header lists.
   * - A retried command and a dispatch pop of the same device within seven clocks
     - The pop is replayed (event 31) and the retried CCW is dispatched first. A replayed command from the store (tape image) is handled the same way.
   * - A ``CS_RETRY`` for a record that the replay store still holds (tape image)
     - The retried CCW reaches the back-end as the replayed dispatch record of "Links". No ``IU_RETRY`` is sent and no re-sent command is expected.
   * - A ``CS_RETRY`` for a record that has left the replay store, whose store write was lost to a park write, or whose entry is uncorrectable (tape image)
     - The channel gets ``IU_RETRY`` naming k, as in the disk image, and the command it re-sends is dispatched with RETRY set.
   * - A replay and a control abort for one exchange (tape image)
     - The order is free. Taken first, the abort ends the exchange with ``ST_ABORTED`` and the replay dispatches nothing. Taken second, it frees the replayed CCW if that is still queued. An abort record follows either way, since the back-end holds the device for the exchange, and no record of the exchange follows the abort record.
   * - A replay and a back-end link loss (tape image)
     - The replay is lost with the records, and the exchange ends with ``ST_LINK_ERROR`` after the return like every exchange open at the loss. No ``IU_RETRY`` is sent for it.
   * - A replay and a front link loss (tape image)
     - The replay goes on, and the replayed CCW may reach the back-end while the front link is down. If the store refuses it, no ``IU_RETRY`` is sent for the marked exchange, and the back-end holds the device until the front-up sweep's abort record.
   * - A retried command from the channel for an exchange whose retry is being or was replayed (tape image)
     - The exchange ends with ``ST_PROTOCOL`` and the command's k, and the command is not queued. The channel gets no ``IU_RETRY`` for a replay, so only a channel that breaks the protocol sends one.
   * - A second ``CS_RETRY`` of the same CCW (tape image)
     - Once the replayed record has been dispatched, it is replayed again from its own entry. R counts both retries.
   * - A replay answer and an acknowledgement for one slot (tape image)
     - The order is free. The slot is freed when both have been taken, never before the answer.
   * - A replay requested in a slice that starts a context recovery (tape image)
     - The exchange, unless it has ended before, ends with ``ST_CONTEXT`` at its step of the sweep, gets no ``IU_RETRY`` and dispatches nothing more, and its abort record releases the back-end. The slice still takes answers and completions during the recovery, so no request, answer or record of another slice waits for it.
   * - A first IU arriving when a slot frees while an exchange of the slice is parked
     - The parked exchange takes the slot and the new IU is parked behind it, or gets ``ST_BUSY`` if the park is full.
   * - A window released and a window wanted in the same clock
     - Which window number is given is free. The channel must echo the number of its credit IUs.
   * - A channel abort and the exchange's ending status on the link
     - The abort is dropped. The channel sees one ending status, the one already sent.
   * - A front link loss with a final status sent but not acknowledged
     - After the link returns the status is sent again as ``ST_LINK_ERROR``, so the far end may see two endings for one exchange.
   * - A front link loss with CCWs of open exchanges queued
     - The exchanges are marked. Their queued CCWs may still be dispatched while the link is down, and they end with ``ST_LINK_ERROR`` once it is up. A CCW with DH of such an exchange that reaches the head of its device before its data header is freed without dispatch, and the exchange dispatches nothing more. A data header of it taken before the loss that reaches the slice later is dropped (event 30). Commands of other exchanges queued behind that CCW are dispatched without waiting for the front-up sweep.
   * - A first command that the engine took before a front loss and that reaches the classifier after it
     - It is not admitted. The channel gets ``ST_LINK_ERROR`` with RX_ID 16'hFFFF (event 4), from the classifier at once or, if it was parked, from the head of the park once the link is up. A status of the park made while the link is down waits in the park manager's status FIFO and is sent after the return. While that FIFO has no room the classifier holds the first command and every IU behind it until it has room again, which during an outage is after the return. One admitted before the classifier saw the fall opens its slot quiet and gets one ``ST_LINK_ERROR`` with its own RX_ID from the front-up sweep, or at once if that sweep has passed its slot.
   * - An acknowledgement that the engine took before a front loss and that reaches its slice after it
     - It frees the slot only while the slot's latest status is the one it acknowledges. Once the front-up sweep has made the status again it is dropped (event 30), and the acknowledgement of the new status frees the slot.
   * - A back-end link loss with exchanges open in their slots
     - Each ends with ``ST_LINK_ERROR`` and its own RX_ID once the back-end link is up again, unless its ending status was made before the loss reached its slice. None of its CCWs is dispatched after that, and it gets no credit or retry IU. Parked exchanges stay parked.
   * - A first command while the back-end link is down
     - It ends at once with ``ST_LINK_ERROR``, its own RX_ID and CCW index 0, and gets no credit. Its slot is freed by the acknowledgement of that status. The same holds for a parked exchange that leaves the park during the outage.
   * - A front link loss and return while the back-end link is down
     - The exchanges held for the back-end loss get their ``ST_LINK_ERROR`` from the front-up sweep, before the back-end link is up again, and nothing more after its return.
   * - A first command after an engine reset, before the back-end link is first up
     - It ends at once with ``ST_LINK_ERROR`` as in an outage, since the slices take the back-end as down from reset until the park manager passes its first link-up.
   * - A first command and the return of the back-end link
     - The order is free. One that reaches its slice before the slice learns of the return ends as in the outage, and one that reaches it after runs. A far end must accept either for a first command sent shortly after the back-end link is up.
   * - A back-end link loss with an abort record not yet sent
     - The record is dropped with every other record waiting for the link. The back-end has lost its holds, so none is needed.
   * - A back-end link loss while a slice sweeps after a front return
     - The slice drops the sweep's abort records from the loss until the loss operation reaches it (event 11), so the sweep runs to its end and the loss operation follows while the link is down. Exchanges that the sweep ended keep their ``ST_LINK_ERROR`` of the front loss, and the others end with ``ST_LINK_ERROR`` after the back-end returns.
   * - A trace word while the trace FIFO is full or the SRAM domain is in reset
     - The word is dropped, TRACE_DROPPED counts it and IRQ_STATUS bit 3 is set.
   * - A trace fetch of the word being written
     - The fetch returns a whole word, either the one before the write or the new one, never half of each.
   * - A read of TRACE_WRITE or TRACE_DATA_LOW while a fetch or a write-index read is in flight, or a read of an engine counter, a link counter or TRACE_DROPPED while a counter read is in flight
     - The read returns zero and starts nothing. Counter reads and trace reads are independent.
   * - TRACE_ADDRESS written during a fetch
     - The fetch in progress uses the address it started with.
   * - A write to IRQ_STATUS and a new event on the same bit in one clock
     - The event wins and the bit stays set.
   * - LINK_LOSS_LIMIT written while a link is quiet
     - The new limit applies from the next register clock, and a link that has already been quiet for that long is declared lost in that clock.
   * - A register write during a reset
     - During a board or register domain reset the port ignores every transaction, and a read returns all ones from the pull-ups. During any other domain's reset every register can be read and written. Counters of the engine keep their values, and STATUS bit 1 is low until the engine's tables are initialized.
   * - An uncorrectable context word and a completion for one exchange of the slice
     - The order is free. Completions are taken through the recovery, so an exchange whose chain end completes with ``CS_OK`` before the context sweep reaches its slot ends ``ST_GOOD``, and otherwise ``ST_CONTEXT``. It never gets both.
   * - A link loss while a slice recovers from a context word
     - The loss operation waits in the slice's op port until the context sweep has ended, and then runs its sweep as usual. A link-loss sweep already running when the word is found runs to its end first. A ``ST_CONTEXT`` made while the front link is down is discarded (event 15), and the slot gets ``ST_LINK_ERROR`` after the link returns, as any status not acknowledged at a loss.
   * - A back-end link loss while a slice recovers from a context word
     - The slice drops every record from the loss until the loss operation has reached it (event 11), those made before the loss and still in its record FIFO included, so the context sweep never waits for record room. The loss operation waits in the op port until the sweep has ended and then runs its sweep as usual. If the link returns first, the back-end still gets none of those records, and the exchanges end with ``ST_LINK_ERROR`` after the return unless the context sweep ended them first.
   * - A second uncorrectable word during a recovery
     - It is counted (counter 18) and used as read, and starts no second recovery. A word still bad after the recovery starts a new one when it is read.
   * - CONTROL written to set and clear a reset bit
     - The domain is released 16 register clocks (320 ns) after the bit is cleared however short the write pulse, and leaves reset with its crossings as one unit. A link domain bit takes the whole endpoint down, 4 register clocks after the producer into it has been stopped, and its release comes 4 register clocks later too. If the link was up, this is a declared loss: the loss counter of that link goes up by one, its IRQ_STATUS bit is set and its STATUS lost bit is set until the endpoint is released. A transmit PLL that loses lock also stops the producer at once and takes the endpoint down 4 register clocks later. The endpoint is held while the lock is lost and is released as for a link domain bit, counted from the return of the lock, and if the link was up this too is a declared loss. An engine reset takes both endpoints down and sets STATUS bits 4 and 5 while they are held, but it is not a declared loss: no loss counter rises and no IRQ_STATUS bit is set.

Context errors
--------------

The rules are those of the specification's "Context errors". This table gives what a testbench sees at the ports and registers after one planted error in one word, with the engine counters as deltas. "Used" is the operation that first reads the word after it was planted, and an error in a word that is never read again is never seen. A single-bit error in any store is corrected: the traffic is exactly as without it, counter 17 rises by at least 1 and counter 18 does not change. Every uncorrectable error (in the slot free list, of both copies) raises counter 18 by at least 1. Every uncorrectable context word also sets IRQ_STATUS bit 4, in the register clock after its event 18 has crossed. This includes an acknowledgement tag, a slot free-list word whose two copies are both bad and a lower EXCH code word that starts no recovery.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Store (sense)
     - Uncorrectable error, seen at the ports
   * - DEV, EXCH, LINK, ENTRY, FREE, READY, WAIT of slice n (32'hECC0_0001 to 32'hECC0_0007, the first store found). For EXCH, an upper code word, or a lower one of an exchange that is open, not ended and waits for its data header
     - No dispatch record of slice n leaves between the clock after detection and the end of the context sweep, except those already in its record FIFO. Every exchange of slice n that is open and not ended when the sweep reaches its slot gets one ``ST_CONTEXT`` status with that sense and the k of its last CCW completed with ``CS_OK``. Its CCWs at the back-end are followed by one abort record, and no credit or retry IU follows the status. Exchanges that ended before keep their status, and no exchange gets two. Slice n takes no IU from the classifier for the sweep, 1,024 engine clocks plus one per completion taken and one per clock in which its event or record port waits for its link, plus any link-loss sweep in progress (specification, "Slice recovery"). Then every slot of slice n is freed once its status is acknowledged and nothing of it is at the back-end, the slot of an EXCH error only once slice n has no CCW at the back-end. New exchanges on slice n run normally, and each device's word 5 continues from its old sequence number. Other slices are held only through the classifier's op FIFO. For an EXCH word whose upper code word (bits 73 to 145) is in error, the outcome above follows the slot's true state, read from the copy in bits 31 to 33 of its lower code word: an exchange gets ``ST_CONTEXT`` only if it was open and not ended, and a free slot gets nothing. If the slot was open, one abort record naming it follows its records, whatever its hold and back-end count read. The status carries OX_ID and device as read, which a flip among them changes (specification, "Slot state"). IUs of an exchange of slice n that the sweep ended, arriving after its window has been given to another exchange, are dropped (counter 6 for commands, 30 for data headers), and the new owner's IUs are delivered as usual.
   * - EXCH lower code word (bits 0 to 72) of slice n, for a slot that is free, ended or waits for no data header
     - No recovery and no ``ST_CONTEXT``. The slot's count is replaced as the specification's "Slot state" gives it. While the front link is up and the slot has been reached by the front-up sweep of the slice's count (always so without a front link loss), traffic is as without the error. Otherwise the exchange is taken as marked at a front link loss: it gets ``ST_LINK_ERROR`` from the front-up sweep, or its ending status is sent again as ``ST_LINK_ERROR`` and its first acknowledgement is dropped. The k of the exchange's ``ST_ABORTED``, ``ST_CONTEXT`` or ``ST_LINK_ERROR``, if it ends so before its next ``CS_OK`` completion, can differ from the true one in bits 0 to 11 by the flipped bits.
   * - EXCH upper and lower code words of one slot of slice n (32'hECC0_0002)
     - Slice n recovers as in the first row, and the step of that slot sends one abort record naming it and no status. A slot that was free is admitted to as before. A slot that held an exchange is never admitted to again until the engine is reset, and that exchange gets no status from the engine.
   * - Slot table (32'hECC0_0008), window map (32'hECC0_0009)
     - The IU that reads the word (any IU but a first command) is not delivered. The exchange of its RX_ID gets ``ST_CONTEXT`` with that sense before any later IU of that RX_ID is handled, with the abort record rule above. A bad word of a free slot ends nothing, and the next admission to the slot rewrites it.
   * - Reorder buffer (32'hECC0_000A)
     - The held IU read with the error is not delivered. Its exchange gets ``ST_CONTEXT`` with that sense, in the place of that IU, and the IUs held behind it are dropped (event 30).
   * - First-command DH bit (32'hECC0_000B)
     - The exchange gets its window and first credit IU as usual. The next IU of the exchange that reaches that window is not delivered, and the exchange gets ``ST_CONTEXT`` with that sense in its place.
   * - Slot free list of slice n
     - A double error in one copy of a word is corrected from the other copy: counter 17 rises, counter 18 does not, and traffic is as without it. With both copies uncorrectable the slot is left out of the list and counter 18 rises by 1, with no status. The slot is admitted to again once every slot number that was in the list at the loss has been taken by an admission to slice n, at most 1,023, and the list is one slot short until then. A second such loss on slice n while those numbers are still being taken leaves both slots out of use until the engine is reset.
   * - Park (32'hECC0_000C)
     - The parked first command is not admitted. It gets ``ST_CONTEXT`` with that sense and RX_ID 16'hFFFF, OX_ID and device as read, in its turn at the head of its slice's park, before any exchange parked behind it is admitted or ended.
   * - Acknowledgement tag
     - The tag is dropped (event 18). Its slot stays open until the next front link loss, after whose return its status is sent again as ``ST_LINK_ERROR``.
   * - Replay store entry (tape image)
     - A replay that reads the entry is refused, the channel gets ``IU_RETRY`` naming k and its re-sent command is dispatched. No exchange gets ``ST_CONTEXT``. The entry is rewritten by the record 256 tags later.
   * - Window and credit state, FIFOs between units, trace queues (no check bits)
     - No counter rises and nothing is contained (specification, "State without check bits"). A flip can take one credit window of a slice out of use until the next recovery or engine reset, drop, hold or reorder the credited IUs of the exchange that holds a window, stall that exchange until the channel aborts it or the next front link loss, or change one op, record, completion, event or trace word in flight.
   * - Trace word in the SRAM
     - A fetch returns the word as read, TRACE_FAILED rises by 1 and IRQ_STATUS bit 2 is set. Traffic is not affected.

The context sweep starts within 3 engine clocks of detection, or when a link-loss sweep in progress ends. The status for slot s is made at its step s, at least s + 1 engine clocks after the start and later by one clock for each completion taken meanwhile and each clock that the event or the record FIFO lacks room. The statuses then leave at the front link's rate. For an exact status after a planted double error, a test flips bits that the specification lists as rebuilt or unused, both in one code word: DEV bits 0 to 50, EXCH bits 0 to 30 of an exchange that waits for its data header, or two check bits of the upper EXCH code word.

Access in the first cycle after a reset
---------------------------------------

=================  ==========================================================================================
Reset ending       First access and what is seen
=================  ==========================================================================================
Register           a transaction whose CS# falls after the release is served. After a board reset the host port leaves reset one register clock after the register domain, and the engine and SRAM domains are released together 16 register clocks after the register domain. Each link is released once its monitor has also seen 1 us of forwarded clock. After a reset through CONTROL bit 14 nothing else was held
Engine             ``fr_iu_ready`` and ``be_cpl_ready`` stay low until ``eng_ready`` rises. Both links retrain, so no IU or completion is offered sooner in practice. The engine also stays in reset until the SRAM domain is out of reset, so that its first trace word is taken, and both links stay down meanwhile. An SRAM reset on its own does not hold the engine
SRAM               the first trace word after release is written. A fetch started during the reset returns zero
Front or back RX   the whole endpoint is released together. Nothing is accepted on the link before training ends
Front or back TX   the whole endpoint is released together. TS1 is sent from the first beat, and no IU frame is sent before the link is up
=================  ==========================================================================================
