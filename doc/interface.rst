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
qspi_io[3:0]                     io   LVCMOS33, pull-up       4 bits per SCK, driven only in a read's data phase
irq_n                            out  LVCMOS33, open drain    low while any enabled IRQ_STATUS bit is set
===============================  ===  ======================  ==================================================

Pin numbers and banks are in the pin and bank plan.

Links
-----

Each transmitter sends its 240 MHz clock at all times, through its own reset too, so the far end never loses our clock because of a reset on our side. It sends TS1 after reset, TS2 once its receiver is aligned, and DATA as the specification's "Training" describes. A reset on our side is therefore seen by the far end as training in DATA.

In DATA the far end sees only the frame codes, frame sizes and header fields of "Framing" and "Replay", with these figures to check:

==========================================  =========================================================
Figure                                      Value
==========================================  =========================================================
Unacknowledged IU frames                    at most 64
Replay after no ACK progress                512 beats
Header repeat on an idle link               at least every 256 beats
XOFF                                        set below 16 free crossing entries, header on every change
IU frame after our XOFF is seen             none started once the frame in progress has ended
Payloads                                    front 8 or 16 bytes out, back-end 32 bytes out
==========================================  =========================================================

A link is declared lost when its forwarded clock shows no edge for LINK_LOSS_LIMIT register clocks (100, 2 us, by default), or when its receiver sees training in DATA. The producer into the endpoint stops at once and the whole endpoint is held in reset 4 register clocks later. The endpoint leaves reset when the clock has run for 50 register clocks (1 us) without a gap of 16, and then trains from TS1. An IU or record that was in the endpoint at the loss is gone, and what the engine then sends is given in the specification's "Link loss".

The back-end sees records of one slice in the slice's order, so the records of one exchange arrive in the order in which its CCWs were dispatched, with an abort record after the last of them.

Register port
-------------

A transaction starts with CS# falling and counts rising SCK edges. IO[3:0] carries the most significant nibble first. The port samples on the rising edge and changes its read data after the falling edge.

========  ===========================  ====================================================
Edges     Write (8'h02)                Read (8'h0B)
========  ===========================  ====================================================
1, 2      command byte                 command byte
3 to 6    byte address 15..0           byte address 15..0, the read starts after edge 6
7 to 10   write data 31..16            turnaround, the port drives from edge 10
11 to 14  write data 15..0, written    read data 31..16, sampled by the host
          after edge 14
15 to 18                               read data 15..0
========  ===========================  ====================================================

A write takes effect only if CS# stays low through edge 14. A read whose value is not back within the turnaround (16 register clocks at 12.5 MHz SCK) returns zero. CS# rising at any edge ends the transaction and releases IO. Writes to read-only or unused addresses are ignored, and unused addresses read as zero.

Registers
~~~~~~~~~

============  =================  ====  ============  ================================================================
Address       Name               Mode  Reset         Contents
============  =================  ====  ============  ================================================================
16'h0000      ID                 RO    32'h46494330  constant
16'h0004      VERSION            RO    variant       bits 31..24 variant (0 disk, 1 tape), bits 15..0 devices (2,048 or 512)
16'h0008      CONTROL            RW    32'h00000001  bit 0 engine enable, bits 8 to 13 hold the front RX, front TX, back RX, back TX, engine and SRAM domains in reset, bit 14 written as 1 resets the register domain alone (see below). Other bits read as zero
16'h000C      STATUS             RO    0             bit 0 PLLs locked, 1 engine ready, 2 front up, 3 back up, 4 front lost, 5 back lost
16'h0010      IRQ_STATUS         W1C   0             bit 0 front lost, 1 back lost, 2 uncorrectable trace word, 3 trace word dropped, 4 uncorrectable context word (engine event 18)
16'h0014      IRQ_ENABLE         RW    0             as IRQ_STATUS
16'h0018      LINK_LOSS_LIMIT    RW    100           bits 15..0, register clocks without a forwarded clock edge
16'h0100+4i   engine counters    RO    0             event i of the engine, i = 0 to 31 (table below)
16'h0180+4i   link counters      RO    0             i = 0 to 3 front, 4 to 7 back-end: CRC error, framing error, replay started, NAK sent
16'h01A0      FRONT_LOSSES       RO    0             front link losses declared
16'h01A4      BACK_LOSSES        RO    0             back-end link losses declared
16'h01A8      TRACE_CORRECTED    RO    0             trace words fetched with one bit corrected
16'h01AC      TRACE_FAILED       RO    0             trace words fetched with an uncorrectable error
16'h01B0      TRACE_DROPPED      RO    0             trace words dropped on the way to the SRAM
16'h0200      TRACE_WRITE        RO    0             index of the next trace word to be written (20 bits)
16'h0204      TRACE_ADDRESS      RW    0             index of the trace word to fetch (20 bits)
16'h0208      TRACE_DATA_LOW     RO    0             fetches the word at TRACE_ADDRESS and returns bits 31..0
16'h020C      TRACE_DATA_HIGH    RO    0             bits 63..32 of the last word fetched, no fetch
============  =================  ====  ============  ================================================================

Every counter is 32 bits, wraps, is cleared only by a register domain reset and keeps counting through an engine reset. A counter read returns the count of some clock between the end of the address and the end of the turnaround. STATUS bits 4 and 5 are set from the producer stop of a declared loss, or while the endpoint is held in reset by a CONTROL link bit or an engine reset, and clear when the endpoint is released.

Register domain reset
~~~~~~~~~~~~~~~~~~~~~

A CONTROL write with bit 14 set resets the host port alone and changes no other CONTROL bit. The reset is asserted 4 to 6 register clocks after the last rising SCK edge of that write and is held for 16 register clocks, so it is over 24 register clocks (480 ns) after that edge at the latest. The engine, the SRAM controller, both links, the reset sequencer and the link-loss monitors run on through it.

=====================================  ===================================================================
Register or pin                        After a register domain reset
=====================================  ===================================================================
CONTROL, LINK_LOSS_LIMIT               keep their values, so no domain reset or enable changes
STATUS                                 live, unchanged
IRQ_STATUS, IRQ_ENABLE                 zero, so IRQ# is released from the start of the reset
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
1     exchange admitted                         17    ECC error corrected (classifier, park)
2     exchange parked                           18    ECC error uncorrectable (classifier, park)
3     busy status                               19    trace word lost inside the engine
4     parked exchange ended by a link loss      20    command queued (any slice)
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

Events 20 to 31 are ORed over the four slices, so two slices with the same event in one clock count once.

Trace
~~~~~

The trace is a ring of 1,048,576 64-bit words in the SRAM, each held as two SRAM words with its check bits. A word is {event code, RX_ID bits 11..0, k, engine cycle count} with codes 1 command delivered, 2 data header delivered, 3 dispatch, 4 completion and 5 status. The cycle count is taken when the event happens, not when the word is written. A fetch checks the word's check bits and corrects a single-bit error. An uncorrectable word sets IRQ_STATUS bit 2.

Engine boundary
---------------

The shell-to-engine ports are those of the specification's "Module boundaries". A transfer happens in a clock in which valid and ready are both high. The engine holds ``fr_iu_ready`` and ``be_cpl_ready`` low, and sends nothing, while ``eng_rst`` is high or ``eng_ready`` is low, and ``eng_ready`` rises about 2,048 clocks after reset once every table is initialized. ``trace_valid`` and ``events`` are never held back. A valid output keeps its data until it is taken.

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
   * - A data header and the dispatch pop of its CCW
     - The CCW is dispatched exactly once, with the data header's buffer, either by that pop or by the next one, which the data header lists.
   * - A retried command and a dispatch pop of the same device within seven clocks
     - The pop is replayed (event 31) and the retried CCW is dispatched first.
   * - A first IU arriving when a slot frees while an exchange of the slice is parked
     - The parked exchange takes the slot and the new IU is parked behind it, or gets ``ST_BUSY`` if the park is full.
   * - A window released and a window wanted in the same clock
     - Which window number is given is free. The channel must echo the number of its credit IUs.
   * - A channel abort and the exchange's ending status on the link
     - The abort is dropped. The channel sees one ending status, the one already sent.
   * - A front link loss with a final status sent but not acknowledged
     - After the link returns the status is sent again as ``ST_LINK_ERROR``, so the far end may see two endings for one exchange.
   * - A front link loss with CCWs of open exchanges queued
     - The exchanges are marked. Their queued CCWs may still be dispatched while the link is down, and they end with ``ST_LINK_ERROR`` once it is up.
   * - A back-end link loss with an abort record not yet sent
     - The record is dropped with every other record waiting for the link. The back-end has lost its holds, so none is needed.
   * - A trace word while the trace FIFO is full or the SRAM domain is in reset
     - The word is dropped, TRACE_DROPPED counts it and IRQ_STATUS bit 3 is set.
   * - A trace fetch of the word being written
     - The fetch returns a whole word, either the one before the write or the new one, never half of each.
   * - A read of TRACE_DATA_LOW or an engine counter while the previous such read has not returned
     - The read returns zero and starts nothing.
   * - TRACE_ADDRESS written during a fetch
     - The fetch in progress uses the address it started with.
   * - A write to IRQ_STATUS and a new event on the same bit in one clock
     - The event wins and the bit stays set.
   * - LINK_LOSS_LIMIT written while a link is quiet
     - The new limit applies from the next register clock. A limit of 0 declares a loss at once and keeps the link down.
   * - A register write during a reset
     - During a board or register domain reset the port ignores every transaction, and a read returns all ones from the pull-ups. During any other domain's reset every register can be read and written. Counters of the engine keep their values, and STATUS bit 1 is low until the engine's tables are initialized.
   * - CONTROL written to set and clear a reset bit
     - The domain stays in reset for at least 16 of its clocks however short the write pulse, and leaves it with its crossings as one unit. A link domain bit takes the whole endpoint down, 4 register clocks after the producer into it has been stopped. If the link was up, this is a declared loss: the loss counter of that link goes up by one, its IRQ_STATUS bit is set and its STATUS lost bit is set until the endpoint is released.

Access in the first cycle after a reset
---------------------------------------

=================  ==========================================================================================
Reset ending       First access and what is seen
=================  ==========================================================================================
Register           a transaction whose CS# falls after the release is served. After a board reset the other domains are released after it, in sequence. After a reset through CONTROL bit 14 nothing else was held
Engine             ``fr_iu_ready`` and ``be_cpl_ready`` stay low until ``eng_ready`` rises. Both links retrain, so no IU or completion is offered sooner in practice
SRAM               the first trace word after release is written. A fetch started during the reset returns zero
Front or back RX   the whole endpoint is released together. Nothing is accepted on the link before training ends
Front or back TX   the whole endpoint is released together. TS1 is sent from the first beat, and no IU frame is sent before the link is up
=================  ==========================================================================================
