FICON command-chain engine: specification
=========================================

The engine sits behind the Fibre Channel controller of a storage array's front end. The controller terminates FC-SB and forwards command, data-header and control information units (IUs) to us over the front link. We track exchanges, restore per-exchange IU order, queue each CCW on its device and send it to the back-end as a 32-byte dispatch record over the back-end link. The back-end executes each device's CCWs in dispatch order and returns completions. We return credits, command-retry requests and ending status to the channel on the front link.

One SystemVerilog source gives two images on the LFE5U-85F-7BG554. The package parameter ``VARIANT`` selects the disk image (2,048 devices) or the tape image (512 devices, wider device context, strict per-device order). Everything else is common. Identifiers below (``IU_CMD``, ``CCWF_CC`` and so on) are those of ``ficon_pkg``.

We use these numbers throughout:

======================================  ===========================
Quantity                                Value
======================================  ===========================
Slices                                  4, device number modulo 4
Exchange slots per slice                1,024
Queue entries per slice                 2,048
Credit window W                         4 CCWs
Credit windows per slice                32
Reorder-buffer entries                  4 x 32 x 4 x 2 = 1,024
Park depth per slice                    32 exchanges
Engine clock                            75 MHz
Link logic clock                        120 MHz, 4 bits per lane
Register clock                          50 MHz
SRAM clock                              125 MHz
======================================  ===========================

Link format
-----------

Both links use the same format. Each direction has a clock pair, a frame pair and data lanes (front 8, back-end 6), all LVDS at 480 Mb/s. The forwarded clock is 240 MHz and edge-aligned with the data. The receiver centres every lane, frame lane included, with its own DELAYF. One beat of the 120 MHz link clock carries one nibble per lane, bit 0 first on the wire. Lane ``i`` carries bits ``4i+3..4i`` of the link word, so a front word is 32 bits and a back-end word 24 bits. The frame lane carries one code per beat.

Training
~~~~~~~~

A transmitter that is not in the DATA state sends the training sequence on every lane, four beats repeated: ``TS_BEAT0`` (4'hD), ``TS_BEAT1`` (4'hF), ``TS_BEAT2`` (4'h0), then 4'h0. On the frame lane the fourth beat is ``TS2_BEAT3`` (4'h8) instead of 4'h0 when the local receiver is aligned. We call these TS1 and TS2. The 16-bit sequence has one rotation only, so a receiver finds its bit offset from any 16 consecutive bits.

The receiver trains as follows:

1. For each lane it steps DELAYF from 0 to 127 and, at each tap, checks that 64 beats of the lane repeat the training sequence at one bit offset. The lane's tap is set to the centre of the longest passing run. A lane with no passing tap fails training, which restarts after 4,096 beats.
2. The frame lane's bit offset sets the beat boundary. Each data lane's offset relative to the frame lane must be within 3 bits (the board skew budget after DELAYF), and is removed by a per-lane shift over an 8-bit window.
3. The receiver is aligned. Its transmitter now sends TS2.
4. When the receiver is aligned and has seen TS2 on the frame lane for 8 consecutive sequences, the transmitter sends 8 more TS2 sequences and enters DATA. The receiver enters DATA at the first frame-lane code that is not a training beat.

The link is up at one end when its transmitter and receiver are both in DATA. A receiver in DATA that sees a training sequence on the frame lane treats the link as lost. It takes 4'hD then 4'hF on its beat boundary, and TS1 or TS2 whole at any bit offset, because a far end that resets starts its beats at its own boundary.

Framing
~~~~~~~

In DATA each beat's frame-lane code says what the data lanes carry:

=======  ======  ==========================================
Code     Name    Beat
=======  ======  ==========================================
4'h0     IDLE    no frame word (data lanes send zero)
4'h3     SOF     first word of a frame
4'h5     MID     a middle word
4'h6     EOF     last word of a frame
=======  ======  ==========================================

Any other code in DATA is a framing error. A transmitter may stretch a frame with IDLE beats between SOF and EOF, and the receiver skips them. A frame is a byte string packed little-endian into link words (byte 0 in bits 7..0 of the first word). It contains:

* the link header, one link word, with the 24 header bits in its low bits and zero above them on the front link;
* the payload (one IU, or one back-end record or completion);
* zero pad bytes, so that the frame is a whole number of words;
* a CRC-32 in the last four bytes.

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF, the same as zlib's ``crc32``) over every byte before it, header and pad included, stored least significant byte first.

Link header bits:

=========  ======================================================
Bits       Field
=========  ======================================================
3..0       frame type: ``LH_IU`` (4'h1) or ``LH_ACK`` (4'h2)
4          NAK: replay from ACK + 1
5          XOFF: the receiver has no room, send no new IU frame
7..6       zero
15..8      sequence number (``LH_IU`` frames; zero in ``LH_ACK``)
23..16     ACK: sequence number of the last IU frame accepted
=========  ======================================================

Frame sizes that follow from the rule:

==============================  ============  ============
Frame                           Front bytes   Back bytes
==============================  ============  ============
Command IU (40-byte payload)    48            n/a
Data-header IU (8)              16            n/a
Control IU (8)                  16            n/a
Status IU (16)                  24            n/a
Credit or retry IU (8)          16            n/a
Dispatch or abort record (32)   n/a           39 (13 words)
Completion (12)                 n/a           21 (7 words)
ACK only                        8             9 (3 words)
==============================  ============  ============

Replay
~~~~~~

Each direction runs go-back-N. After the link comes up both sequence numbers start at 0 and the ACK field reads 8'hFF. The receiver accepts an IU frame when its framing and CRC are good, its sequence number is the next expected and the IU crossing FIFO has room. Every other IU frame is discarded, and the first discard since the last accepted frame sets NAK in the next header sent. ACK frames are never acknowledged and never replayed.

The transmitter keeps every IU frame in its replay buffer until a header acknowledges it (ACK is cumulative, modulo 256). At most 64 frames are unacknowledged. On a NAK, or after 512 beats with unacknowledged frames and no ACK progress, it resends from the oldest unacknowledged frame. A transmitter with an acknowledgement to give and no IU frame to start sends an ACK frame. XOFF is set while the receiver's crossing FIFO has fewer than 16 free IU entries, and a header (an ACK frame if need be) is sent whenever XOFF changes. A transmitter that sees XOFF finishes the frame in progress and then starts no IU frame until XOFF clears. Every transmitter in DATA also sends a header at least every 256 beats, as an ACK frame when no IU frame is due. Without it a lost header can stop the link for good: the receiver answers only the first discard with a NAK, so a transmitter whose last acknowledgement was lost replays for ever, and one that missed the header clearing XOFF never sends again. The front transmitter reports to the engine the tag of every acknowledged frame that carried a final status.

Information units
-----------------

All IU fields are little-endian 32-bit words, word 0 first. Reserved fields are sent as zero and ignored on receipt.

Inbound IUs
~~~~~~~~~~~

Every inbound IU starts with the same three words:

======  =========  ======================================================
Word    Bits       Field
======  =========  ======================================================
0       31..28     IU type: ``IU_CMD``, ``IU_DATAHDR`` or ``IU_CONTROL``
0       27..24     flags (command: bit 24 FIRST, bit 25 RETRY), or control code
0       23..8      CCW index k within the exchange, counted from 0
0       7..5       reserved
0       4..0       credit window, echoed from the credit IU that granted k (zero in FIRST and RETRY commands)
1       31..16     OX_ID, the channel's exchange identifier
1       15..0      RX_ID, the engine's slot {slice, slot}, 16'hFFFF in a FIRST command
2       31..16     device number
2       15..0      reserved
======  =========  ======================================================

A command IU (40 bytes) adds the CCW:

======  =========  ======================================================
Word    Bits       Field
======  =========  ======================================================
3       31..24     command code
3       23..16     CCW flags: CD 23, CC 22, SLI 21, SKIP 20, PCI 19, DH 18
3       15..0      byte count
4       31..0      cache buffer index
5..9               reserved
======  =========  ======================================================

A data-header IU (8 bytes) says that the data of CCW k is in cache. To fit 8 bytes it packs its fields differently:

======  =========  ======================================================
Word    Bits       Field
======  =========  ======================================================
0       31..28     ``IU_DATAHDR``
0       27..23     credit window, as in the command IU of k
0       22..11     RX_ID bits 11..0
0       10..0      CCW index k modulo 2,048
1       31..0      cache buffer index
======  =========  ======================================================

Since at most W CCWs of an exchange are outstanding, k modulo 2,048 names the CCW exactly. The slice takes the full k from its command.

A control IU (8 bytes) is words 0 and 1 of the common header. k and the window are reserved in a control IU: sent as zero and ignored. Control code ``CTL_ABORT`` ends the exchange named by RX_ID.

Outbound IUs
~~~~~~~~~~~~

======  =========  ======================================================
Word    Bits       Field
======  =========  ======================================================
0       31..28     ``IU_STATUS``, ``IU_CREDIT`` or ``IU_RETRY``
0       27..24     status code (status), zero otherwise
0       23..8      status: CCW index of the last CCW completed or the failing CCW; credit: limit L; retry: CCW index k
0       7..0       credit: window (0 to 31); zero otherwise
1       31..16     OX_ID
1       15..0      RX_ID (16'hFFFF in a busy status)
2       31..0      status: sense bytes from the failing completion, zero otherwise
3       31..16     status: device number
3       15..0      reserved
======  =========  ======================================================

A status IU is 16 bytes, a credit or retry IU 8 bytes.

Ending status codes: ``ST_GOOD`` (chain completed), ``ST_UNIT_CHECK`` (a CCW completed with error, sense given), ``ST_BUSY`` (no slot and the park full), ``ST_LINK_ERROR`` (ended by a link loss), ``ST_ABORTED`` (ended by a control IU), ``ST_PROTOCOL`` (an IU broke the rules below), ``ST_CONTEXT`` (a context word of the exchange or of its slice was uncorrectable, see "Context errors").

Back-end records and completions
--------------------------------

A back-end record is 32 bytes, eight words:

======  =========  ======================================================
Word    Bits       Field
======  =========  ======================================================
0       31..28     ``REC_DISPATCH`` or ``REC_ABORT``
0       27..24     flags: bit 24 RETRY (a re-sent CCW)
0       23..12     reserved
0       11..0      RX_ID bits 11..0 (global slot)
1       31..16     device number
1       15..0      CCW index k
2       31..0      CCW word (command, flags, count) as in command word 3
3       31..0      cache buffer index
4       31..16     OX_ID
4       15..0      reserved
5       31..0      device sequence number: the number of earlier dispatch records of this device since the engine reset (0 for the first), those lost at a back-end link loss included
6       31..0      replay tag (tape image), reserved in the disk image
7       31..0      engine cycle count at dispatch (latency probes)
======  =========  ======================================================

An abort record fills words 0, 1 (device) and 4, and zero elsewhere. In the tape image the replay tag of a dispatch record is the number of dispatch records that left the engine before it since the engine reset, modulo 2^32 ("Tape chain replay").

A completion is 12 bytes, four 24-bit words packed into the byte stream as three 32-bit words:

======  =========  ======================================================
Word    Bits       Field
======  =========  ======================================================
0       31..28     ``CPL_TYPE``
0       27..24     completion status: ``CS_OK``, ``CS_ERROR``, ``CS_RETRY``, ``CS_ABORTED``
0       23..12     reserved
0       11..0      RX_ID bits 11..0
1       31..16     device number
1       15..0      CCW index k
2       31..0      sense bytes (``CS_ERROR``), the record's replay tag (``CS_RETRY``, tape image), zero otherwise
======  =========  ======================================================

The tape back-end returns word 6 of the record unchanged in word 2 of its ``CS_RETRY`` completion. It needs no other change, since the replayed record is an ordinary retried dispatch record.

Chain, credit and ordering rules
--------------------------------

An exchange is one channel program for one device. Its CCWs are numbered k = 0, 1, ... in chain order. Every CCW but the last has CC set. A CCW with DH set waits for its data-header IU, which the channel sends after the command IU under the same credit.

Admission
~~~~~~~~~

The first command IU of an exchange (FIRST set, k = 0, RX_ID 16'hFFFF) needs no credit. The classifier admits it to a free slot of the slice that owns its device and the exchange's RX_ID becomes {slice, slot}. If the slice has no free slot, or any exchange is already parked for that slice, the IU is parked at the tail of the slice's park FIFO. A freed slot goes to the head of the park FIFO before any new first IU. First commands reach their slice in arrival order, so a parked exchange resumes only once every first command admitted ahead of it has been delivered. If the park FIFO is full the classifier answers ``ST_BUSY`` with RX_ID 16'hFFFF and the exchange is over. Admission never holds up the IU FIFO while the front link is up (see "Link loss" for an outage).

A FIRST command never has DH set. The channel sends it once the data of CCW 0 is in cache, with the buffer index in word 4, because a data-header IU is routed by RX_ID alone and the channel learns RX_ID only from the engine's first IU for the exchange (never, for a one-CCW exchange). The engine does not check this. A FIRST command with DH waits for a data header like any other CCW, until an abort or a link loss ends the exchange.

Credits and windows
~~~~~~~~~~~~~~~~~~~

Credits are counted in CCWs. Credit limit L allows the channel to send the command IU, and the data-header IU if DH is set, of every CCW k with k < L, so L counts the CCWs the channel may have sent. An exchange whose first CCW has CC set is given one of its slice's 32 credit windows, in arrival order, as soon as one is free. On assignment it receives a credit IU with L = D + W, where D is the number of its CCWs already dispatched at least once. Each later first dispatch of one of its CCWs raises the target to D + W and sends one credit IU with the new L, until the chain-end CCW (CC clear) has been delivered. No credit IU follows that, and any unused credit lapses. The window itself is kept until the first dispatch of the chain-end CCW, or until the exchange ends, and is then released. Released at delivery, it could be reassigned while the chain end still waits for its data header, which carries the old window number, and while its credited CCWs still hold queue entries. Credit IUs for an exchange carry strictly increasing L, and L never exceeds D + W.

The channel echoes the window of the credit IU that granted k in every command IU for k. Since L - (CCWs delivered) never exceeds W, at most W CCWs are outstanding and the reorder-buffer entry ``{slice, window, k mod 4, IU kind}`` is unique and needs no search. Each slot keeps one queue entry reserved for its first command, and for a retried command later (only one retry is pending per exchange). Because a window stays with its exchange until every CCW of the exchange has been dispatched once, credited entries number at most 32 x 4 per slice, so the queue never runs out (see "Queue and reorder sizes").

Reordering
~~~~~~~~~~

IUs of one exchange may arrive in any order within the granted credit. The classifier delivers them to the slice in the order command k, data header k (if DH), command k+1, and so on, holding early ones in the reorder buffer. A credited command with DH is also held until its data header has arrived, and the two leave together, so a credited CCW never heads its device queue waiting for its data header while CCWs of other exchanges queue behind it. First commands and retried commands bypass the reorder buffer, so a first command with DH can still wait there. Every device queue is a FIFO of CCWs in delivered order, across all exchanges.

A CCW is delivered when its command op enters the slice. That is after admission for a first command, and for a parked exchange after the freed slot that takes it from the park. A credited command is delivered when the reorder buffer releases it, which for a command with DH is after its data header has arrived, and a retried command when it leaves the classifier. Device order is therefore the order of delivery, not of arrival at the pins. First commands of one slice are delivered in the arrival order of their FIRST commands, parked ones included, because an exchange that arrives while another of its slice is parked is parked behind it. One refused busy is never delivered. A parked exchange's CCW 0 is queued behind every CCW of its device delivered while it waited, including credited CCWs whose command IUs arrived after its FIRST command.

A credited IU is held only in the window that the classifier found for its slot. If that window is released or given to another exchange before the IU is written to the reorder buffer, the IU is not written, however long it has waited inside the classifier. A command is then dropped and counted as out of order. A data header whose window changed before its range check goes to the slice as if its slot had no window, and one whose window changed after it is dropped and counted.

A credited IU that completes the in-order run of its window is delivered, with the IUs held behind it, in its own arrival place among the IUs of its slice. If the window is released before they have all been delivered, the rest are cleared, also when the window has since been given to another exchange. The new owner's IUs are delivered only in the places of its own IUs. The old owner cannot hold the window again before its place is reached, because an exchange is given at most one window and its slot is freed only after its final status has been acknowledged, which waits for every IU presented before the acknowledgement to pass the classifier.

Dispatch
~~~~~~~~

Dispatch is pipelined. The head CCW of a device queue is dispatched as soon as it is ready (its data header has arrived if DH is set), without waiting for the completion of its predecessor. Ready devices are served round-robin within a slice. A queue entry is freed when its CCW is dispatched. Each exchange counts its CCWs queued and dispatched-but-not-completed.

The scheduler serves the four slices oldest first. Each slice has a queue of two records in the scheduler, and a record gets a start estimate as it enters that queue:

* A dispatch record starts a run, and its estimate is its own dispatch stamp (record word 7, bits 15..0).
* It continues a run instead when one of the last two devices of its slice is its own device, that device's previous record was stamped 0 to 16 clocks before it, and the run holds fewer than 8 records. It then takes the estimate of the run.
* An abort record takes the estimate of the slice's last dispatch record.

A late IU releases up to W CCWs of one device, which the slice dispatches 10 clocks apart, so the whole release keeps the stamp of its first CCW. The run limit of 8 is two releases of W, so that two releases on one device, or a data header that unblocks a device queue holding CCWs of other exchanges, also keep the stamp of their first CCW. Estimates are compared modulo 2^16. The slice whose head has the oldest estimate is served, and equal estimates are served round-robin. When the four estimates admit no oldest (they span more than 2^15 clocks), the round robin alone decides. The choice is registered, so no record leaves in the clock after one has. A record that arrives alone while no head waits has nothing to be compared with, so it is chosen as it arrives and leaves in the next clock. Records of one slice leave in the slice's order, which keeps the order of every device and every exchange.

Records leave the scheduler at most 2 ahead of a model of the back-end link that sends one record every 8 engine clocks. The link takes 13 beats, 8.125 engine clocks, for a record, so the model never holds the link idle, and a backlog waits in the slices' record queues, where the age order acts, rather than in the transmit ring, which is served in order. When the link is slower than the model (back-end XOFF, replays, ACK frames), records collect in the ring as before. The model restarts empty whenever the back-end link comes up.

Retry
~~~~~

A completion with ``CS_RETRY`` for CCW k makes the back-end hold every later CCW of that exchange (in the tape image, of that device), including records still on the link, until the retried k arrives. The engine then sends k once more as a retried command. It places k at the head of its device queue on the slot's reserved entry and dispatches it with the record's RETRY flag, and the back-end executes it before the held CCWs. An exchange of N CCWs with R retries therefore sees exactly N + R dispatches, first dispatches in chain order.

The disk image takes the retried command from the channel. The engine sends ``IU_RETRY`` naming k, and the channel re-sends k alone with RETRY set, without a credit and outside the reorder buffer, and with word 4 holding the cache buffer index (DH clear). The tape image takes it from the engine's own copy of the command ("Tape chain replay" below), and asks the channel in the same way only when that copy is no longer held.

A completion with ``CS_ERROR`` holds the exchange's (tape: the device's) later CCWs in the same way, and the engine ends the exchange with ``ST_UNIT_CHECK``.

Records that the back-end holds behind a ``CS_RETRY`` or ``CS_ERROR`` completion must not count toward its XOFF level. The retried CCW or the abort record that releases them has to cross the back-end link, and a back-end that raised XOFF on held records would stop it for good. A back-end therefore keeps room for one more record for each exchange (tape: each device) that it holds for.

Tape chain replay
^^^^^^^^^^^^^^^^^

The replay is designed here but not yet built. The RTL of this release has none of it: its tape image takes every retried command from the channel as the disk image does, keeps record word 6 at zero and makes no replay request, answer or trace code 6 or 7. Everything below that names the replay describes the design that the RTL is to follow.

In the tape image a retry stops its whole device for the retry loop H, from the back-end's ``CS_RETRY`` for k until the retried k reaches it. The back-end executes the device in order, and a fraction p of its executions end with ``CS_RETRY``. A retried CCW is executed again, so a CCW takes 1 + p executions and p(1 + p) retries on average, and one device carries at most 1 / (p(1 + p) x H) CCWs a second however fast the engine dispatches. With the channel in the loop, H holds its round trip T. In the tape retry mix (p = 3.5%, every exchange on device 0) that allows at most 2.8 M CCWs/s even if H were T = 10 us alone, and the rate run of release 1.0 gave 2.12 M CCWs/s with 3.4% of its dispatches retried, an H of about 13.4 us. The mix's 6 M CCWs/s needs H of at most 4.60 us, which no loop through the channel can give.

We therefore keep the engine's own copy of every recent tape dispatch record in the retry manager and replay k from it:

1. As a tape dispatch record leaves the scheduler for the back-end, the scheduler writes the next replay tag into its word 6 and passes the tag, word 2 (the CCW word) and word 3 (the cache buffer index) to the retry manager. The retry manager writes them into the store entry of that tag, tag modulo 256, with the DH flag of the CCW word (bit 18) cleared. The retried CCW waits for no data header, and its record then has the word 2 of a CCW that the channel re-sends.
2. The back-end returns the tag in word 2 of the ``CS_RETRY`` completion of that record.
3. The slice takes the completion as before (back-end count, hold bit), but instead of a retry event it sends a replay request with the slot, the exchange's device, k and the tag. The request is a record of its own type that never leaves the engine. It follows the slice's records through the record FIFO and the record link, and the scheduler hands it to the retry manager rather than to the back-end link, without waiting for the link model of "Dispatch".
4. The retry manager reads the entry of the tag. It serves the request if the entry still holds that tag and was read without an uncorrectable error, and refuses it otherwise.
5. It sends the answer on the slice's own answer link, which carries nothing else. A served answer carries the stored CCW word and buffer index. A refusal carries neither.
6. The slice matches the answer on its slot alone and takes k from it. The answer carries no OX_ID, and needs none, because no slot is freed while its replay is requested, so the exchange in the slot is the one that asked. A served answer is handled as the channel's re-sent command is in the disk image: k goes to the head of its device queue on the slot's reserved entry with the stored words, and is dispatched with RETRY. A refusal makes the retry event, as a ``CS_RETRY`` does in the disk image, and the engine sends ``IU_RETRY``.

Either way the slice sees exactly one retried command for k, so the N + R rule holds. A served replay sends nothing over the front link in either direction. The back-end sees an ordinary retried dispatch record, with its own new replay tag.

The store is a ring of the last 256 tape dispatch records, whatever their exchange. Any CCW of a chain that is still at the back-end can therefore be replayed, and a chain with several retries replays each CCW from its own record. That is what replaying whole chains means here. Only k is sent again, since the back-end's hold keeps the CCWs after k, which it has already received, and none of them is sent twice. Re-sending k and every CCW after it would break the N + R rule, as the case "Retry count above N + R" of the design review shows.

The store takes rows 256 to 511 of the park RAM, whose four DP16KD of 512 x 36 hold the 128 park words in rows 0 to 127 and left the other rows unused. An entry is one row in the park's own word and check bits: the code 4'hA (``OP_REPLAY``) in the op kind field as a mark, which no park word has, tag bits 31..8, the CCW word and the buffer index. The row number gives tag bits 7..0. The other bits of the row are written with whatever the park's write port holds, so that only the store's live bits need a select in front of the park's encoder. The park keeps the write port. A store write in a clock with a park write is dropped, and the entry then keeps its older tag, so a request for that record is refused. A store read waits for a clock without a store write, which is at most one clock because no record leaves the scheduler in the clock after one has, and a park fetch waits for the store read. A fetch only loads a park head ahead of its use. After an engine reset the retry manager writes every store row with a word that has no mark, one row a clock, within the slices' table initialization, so that no entry from before the reset can match a tag of after it. The sizes are derived in "Budgets".

The slice keeps the state of a retry in the exchange's ``retry_asked`` and ``retry_pending`` bits. The tape image uses the fourth combination of the two:

================  ===========  =====================================================  ===============================
State             Bits         Meaning                                                Left by
================  ===========  =====================================================  ===============================
none              0, 0         no retry in progress                                   a ``CS_RETRY`` of the open exchange
replay requested  1, 1         request sent, answer not yet taken (tape only)         the answer
channel asked     1, 0         retry event made, the channel's command not yet taken  the re-sent command
retry queued      0, 1         retried k queued, not yet dispatched                   its dispatch
================  ===========  =====================================================  ===============================

A request and its answer must never wait for the state of another slice, and an answer must never wait for its own slice's op port, record room or sweeps, since a slice in recovery keeps its op port closed until its sweep has found record room. The path is therefore built as follows:

* The retry manager holds one request at a time, for at most 6 clocks from its arrival until the answer enters the answer link (the store read, its wait for a store write, the decode and the tag check).
* Its ready for a slice is high while it holds no request and the slice has taken every answer that it was sent. The slice reports each answer it takes on a line of its own through one pipe register. The ready reaches the scheduler through two registers, so the scheduler sends no request in the three clocks after one. A request is therefore taken only when its answer has a place, and no other unit can take that place, because only the retry manager writes the answer link.
* The scheduler offers request heads to the retry manager apart from its choice for the back-end link, and serves the slices' request heads round-robin. It passes over a request head that the retry manager cannot take, so the records of another slice never wait behind it. A request waits only behind the records of its own slice and for at most three requests of other slices, each of which holds the retry manager for at most 6 clocks.
* The slice keeps one answer in a register and issues it ahead of every other operation whenever its event FIFO has room for it and for every operation in flight. It does not check its record or kick FIFO, because an answer makes neither a record nor a kick. Answers are issued through the fence and the sweep of a context recovery and through the sweeps of a link loss, as completions are.

The only thing that can hold an answer is then its slice's event FIFO, which drains to the front link, or is emptied while the front link is down, whatever the back-end and the other slices do. A slice whose records wait, whose op port is closed or whose sweep waits for record room holds up only its own records behind its own request, and only until that request's answer has been taken. This breaks the cycle that the first design had when its answers went through the park manager's side link and the classifier: the op port closed for a recovery, the sweep waiting for record room, the records waiting behind a request at the scheduler head, the request waiting for the side link, and the side link waiting for the op port.

The case of a slice that waits for record room under back-end XOFF with a request at its scheduler head was worked too. The first design deadlocked there as well, without any context error: once abort records or further requests had used up the record room that pops leave free, the slice took no op, its first answer waited in the side link behind IUs, and its second request waited at the head for that link. With the answer link the request is taken as soon as its answer has a place, without waiting for XOFF or for the slice's room, and the records behind it leave as the back-end takes them. That case also shows a dependency that is older than the replay and passes through the back-end. A slice that waits for record room takes no completion (the room check of "Slice operations"), and a slice's full completion FIFO in the scheduler stops ``be_cpl`` for all four slices. The engine therefore relies on the back-end to go on executing its queued records, and so to lower its XOFF level, while its completions wait. A back-end that stopped executing until its completions were taken could stop the engine for good. The replay adds the request of a ``CS_RETRY`` to the records that a completion can make, and does not remove this dependency.

The replay meets the other rules as follows:

* Ending before the answer. An exchange that ends while its replay is requested (control abort, context error, protocol error, link-loss sweep) sends its abort record as any early ending does, because its hold bit is set. The answer then only clears the state. A served answer queues nothing, so k is never dispatched behind the abort record.
* Slot. A slot is not freed while its replay is requested ("Ending an exchange"), so an answer never reaches a later exchange in the same slot. An answer that clears the last condition for the free frees the slot, as the last completion or the acknowledgement would.
* Back-end loss. A request travels with the records and is lost with them. In the clock in which the retry manager sees the back-end level fall it drops the request it holds and sends no answer, and it takes no request while the link is down. The answer links and the slices' answer registers are cleared while the level is low, and since the retry manager and every slice register the same level in the same clock, no answer to a request made before a fall reaches a slice after it. An answer that a slice issued before the fall acts like a completion issued then, and the loss op ends the exchange after it. The slice makes no request while it drops its records or takes the back-end as down, and leaves the retry state at none then. The loss op's sweep clears every requested replay, since no answer for it can come.
* Front loss. The replay needs no IU, and the request is a record, which the quiet of a marked exchange does not drop, so the replay goes on for an exchange marked at a front loss. A refusal for a marked exchange makes a retry event that stage W drops, and the back-end then holds the device until the front-up sweep ends the exchange with its abort record, as it does for any retry of a marked exchange that goes to the channel.
* Context recovery. From detection until the op port reopens the slice makes no replay request, because the sweep ends every open exchange, and an answer it issues only clears the retry state. A served answer then queues nothing and a refusal makes no retry event. Making no request is not enough on its own, since a request made before detection can reach the retry manager long after it (behind records held by back-end XOFF, for instance), and its answer is then issued through the fence like any other. An answer issued before detection acts as usual, and the sweep clears the queue that it wrote. For the slot of an uncorrectable EXCH word, ``outstanding`` also counts replay requests made less answers taken, and the clear of that slot clears its retry state too.
* Engine reset. Requests, answers and the tag count are cleared, and the store is rewritten as above.
* A second ``CS_RETRY`` of k. Once the replayed k has been dispatched the state is none again, and a ``CS_RETRY`` of it makes a new request with the replayed record's own tag. A back-end that keeps the hold rule sends no ``CS_RETRY`` for an exchange with a retry in progress. If one comes anyway, the slice takes it as a completion and makes neither a request nor a retry event.
* The channel's re-sent command. The channel re-sends k only after an ``IU_RETRY``, which a served replay never causes. A retried command from the channel while the state is replay requested, retry queued or none ends the exchange with ``ST_PROTOCOL`` ("Protocol errors"). In the state channel asked, after a refusal, it is the command the engine waits for.
* Store errors. A single-bit error in the entry is corrected by the park's decoder and counted (event 17), and the replay is served. An uncorrectable entry is counted (event 18, IRQ_STATUS bit 4) and refused, and the channel re-sends k. No exchange ends with ``ST_CONTEXT`` for it, because the channel still holds the command.
* Order against IUs. The answer reaches the slice on its own link, in any order with the IUs and ops of the same exchange. The retried k goes to the head of its device queue wherever it lands, and the back-end's hold puts it ahead of the exchange's later CCWs, so the order is free. A control abort either ends the exchange first, and the answer then only clears the state, or comes after the replay, and the queued k is then freed without dispatch while the abort record releases the back-end. An acknowledgement taken before the answer leaves the slot open, and the answer frees it.

The back-end must return the tag it was given. A tag of another record still in the store would replay that record's command, because the entry holds the tag but not the slot and k. We trust the back-end's tag as we trust the slot and k of its completions.

The loop of a served replay, from the last bit of the ``CS_RETRY`` completion at the back-end pins to the first bit of the retried record there, is given below from the path figures of "Latency". The receive side takes the front receiver's figures, since both links use the same endpoint. None of it has been measured, because the RTL does not exist yet.

=============================================================  ========  ======  =======
Part                                                           Clock     Clocks  ns
=============================================================  ========  ======  =======
Receiver, deskew and gearing, to the frame's last beat         back RX   6.3     52.6
Frame check and CRC, to the commit into the receive FIFO       back RX   2       16.7
Receive FIFO crossing into the engine clock                    engine    3.5     46.1
Receive FIFO read to ``be_cpl``                                engine    3       40.0
``be_cpl`` port register                                       engine    1       13.3
Scheduler completion FIFO                                      engine    2       26.7
Completion link                                                engine    2       26.7
Slice completion FIFO                                          engine    1       13.3
Slice, completion from P to W, request pushed                  engine    9       120.0
Slice record FIFO and record link                              engine    3       40.0
Scheduler head and choice                                      engine    1       13.3
Link to the retry manager                                      engine    1       13.3
Request register to store read                                 engine    1       13.3
Store read, raw word and check-bit decode, each registered     engine    3       40.0
Tag check, answer into the answer link                         engine    1       13.3
Answer link, slice answer register                             engine    2       26.7
Slice, answer from P to W                                      engine    9       120.0
Slice, dispatch pop from P to W                                engine    10      133.3
Slice record FIFO and record link                              engine    3       40.0
Scheduler head, estimate and choice                            engine    1       13.3
``bd_rec`` port register, shell register slice                 engine    2       26.7
Ring crossing into the transmit clock                          back TX   4.4     36.7
Framer, to the start of the frame                              back TX   8       66.7
Output register to the pins                                                      2.8
Total                                                                            954.8
=============================================================  ========  ======  =======

The back-end adds the retried record's 13 beats (108 ns), its own receive path (about 70 ns), its service before it executes (100 to 600 ns in the testbench's back-end), its own transmit path before the completion (about 100 ns) and the completion frame (7 beats, 58 ns). H is then 1.39 to 1.89 us on an idle engine, and 1 / (p(1 + p) x H) at p = 3.5% is 14.6 to 19.8 M CCWs/s.

Under load the request waits behind its slice's records in the record FIFO, and the replayed record passes that FIFO once more. Each wait reaches 16 records of 8.125 clocks (1.73 us) only while the back-end link is saturated, 3.47 us for the two, which is more than the 2.71 us that the idle loop leaves below 4.60 us. The tape retry mix does not saturate the link. Every record of it comes from device 0, which the slice pops at most once in 10 clocks while the link takes a record in 8.125, so each of the two waits is behind about two records (0.2 us). H then stays within about 2.3 us, a bound of about 12 M CCWs/s. The answer waits only for its slice's event room. The device's own dispatch rate then bounds the mix, at 7.5 M dispatches a second, 7.25 M CCWs/s with 3.5% of them retried. A refused replay keeps the loop through the channel, about 13.4 us.

Ending an exchange
~~~~~~~~~~~~~~~~~~

An exchange ends with ``ST_GOOD`` when its chain-end CCW completes with ``CS_OK``. It ends with ``ST_UNIT_CHECK``, ``ST_ABORTED`` (control IU), ``ST_LINK_ERROR`` or ``ST_PROTOCOL`` otherwise. When an exchange ends early, its queued CCWs are freed without dispatch. An abort record naming its slot is sent behind its records if any of its CCWs is still at the back-end, or if the back-end holds for it after a ``CS_RETRY`` or ``CS_ERROR`` completion, because in the tape image that hold stops the whole device until the abort record releases it. The back-end completes every CCW of that exchange that it has not executed with ``CS_ABORTED``, then releases the other held CCWs of the device in their original order. Completions of an ended exchange only decrement its count.

A slot is freed only when three things hold: its ending status has been acknowledged by the front link, no CCW of it is queued, and none is at the back-end. In the tape image no replay of it may be requested either. So a late completion or replay answer can never be credited to a new exchange in the same slot.

The acknowledgement of a final status reaches the engine by the transmit side, so it can overtake IUs that the channel sent before it saw the status. The engine therefore turns an acknowledgement into ``OP_ACKED`` only after every IU presented on ``fr_iu`` before the acknowledgement arrived has passed the classifier, and passes it to the slice in order behind the ops of those IUs. The engine counts IUs where they are presented, and the classifier counts each IU once it has passed: when it is dropped, parked or held in the reorder buffer, or when its own op is on the op bus. Tags are released in epochs. Each release marks the tags waiting at that moment and notes the count presented before they arrived, and the next release comes once the passed count reaches that note and frees the marked tags. An IU held in the reorder buffer counts as passed because its window is released no later than the end of its exchange, long before the final status can be acknowledged, and the release clears the window's held entries. A tag therefore waits for at most two epochs, each about as long as an IU takes to pass the classifier, and no clock with the classifier empty is needed. Tags wait in a FIFO of 1,024 entries per slice. A slot has at most one final status awaiting acknowledgement, since a status is sent again only after a front loss, which resets the transmitter with every frame still unacknowledged. Its tag can still wait, though, when the status is made again and acknowledged again, so a slot has one tag waiting for each front return during which no tag of its slice was released. Tags are released only once the IUs presented before them have passed the classifier, and an IU held there for a slice whose op port the back-end's XOFF stops holds the release for as long as the XOFF lasts. The FIFO fills only then. With n slots of one slice ended and unacknowledged at each loss, every round of acknowledgements adds n tags, so after about 1,024/n falls (16 with 64 such slots) the next acknowledgements find no room. Such an acknowledgement is dropped and counted (event 16), and its slot stays ended until a later front loss whose resent status finds room, so no slot is freed early and no status is lost, but the slots are out of use meanwhile. One tag per slot, with a later acknowledgement replacing the waiting one, would remove the case. It needs a waiting bit and a count per slot, 17 bits for each of the 4,096 slots (four DP16KD more), and a read of that table at the pop, so it is left open. A command or control IU whose OX_ID is not that of the open exchange in its slot is dropped and counted.

The release rule is sound only if the shell never reports an acknowledgement on ``ft_ack`` before every IU that the front receiver accepted ahead of the frame carrying it has been presented on ``fr_iu``. The shell must keep that order, since the two paths cross the clock domains separately.

IUs for an exchange that has ended but whose slot is not yet free are dropped and counted, because the channel may have sent them before it saw the status. A control IU for such an exchange is dropped too, and the channel takes the status it receives as the end of the exchange.

An acknowledgement tag is stored in its FIFO with check bits of its own, which are checked at the head of the FIFO before the tag is released. A single-bit error is corrected and counted (event 17). A tag with an uncorrectable error is dropped and counted (event 18), because the slot it names cannot be trusted, and an ``OP_ACKED`` for another slot could free an exchange whose status the channel has not yet received. The slot of a dropped tag stays open with its status unacknowledged until the next front link loss. The front-up sweep then sends the status again as ``ST_LINK_ERROR``, and the acknowledgement of that status frees the slot, so each such error takes one slot out of use until the link is next lost.

Link loss
~~~~~~~~~

The host port counts edges of each forwarded clock in the 50 MHz register clock and declares a link lost when none is seen for ``LINK_LOSS_LIMIT`` register clocks (default 100, 2 us against the 10 us requirement). A receiver that sees training in DATA also declares it. The producer into that endpoint stops, and the whole endpoint (receiver, transmitter, replay buffer and its crossings) is held in reset until the clock has been seen again for 1 us, after which it trains. A link loss limit below 5 register clocks could declare a running link lost, so the register never holds less than 5.

An unlock of a link's transmit PLL stops the producer at once and resets the endpoint 4 register clocks later, as a declared loss does. The engine's link level falls at the producer stop, so at the engine's level the unlock is a loss of that link like any other. The endpoint reset drops the link, which the endpoint reports as a retrain, so the host port also declares the loss and counts it if the link was up.

Front link lost: every open exchange is marked, and so is every ended one whose final status has not been acknowledged. Device contexts are kept. When the link is up again every marked exchange is ended with ``ST_LINK_ERROR``, and a final status not acknowledged before the loss is sent again as ``ST_LINK_ERROR``. Parked exchanges hold no slot and are ended at the loss (see the count rule below).

The slices end their marked exchanges one slot at a time after the link returns, in clocks that new traffic leaves free, so IUs of new exchanges are not held up behind it. A slice's sweep also waits while the statuses it has made wait for the front link, so that they never fill the slice's event FIFO ahead of the operations of new traffic (see "Slice operations"). Until a marked exchange has been reached it sends no IU at all (no credit, retry or status), although its CCWs can still be queued, dispatched and completed and it can end. It then gets exactly one ``ST_LINK_ERROR``, whatever ended it.

A marked exchange whose CCW heads its device queue and waits for its data header is ended at once, because the channel has already ended the exchange and that data header may never come. The dispatch pop that finds such a head frees it without dispatch and ends the exchange quietly, with the window release and abort record of any early ending. At each fall of its front link level the slice runs a front-loss sweep of its 1,024 slots while the link is down, which lists again the device of every open exchange that waits for a data header. That sweep and every command with DH of a marked exchange list the device again, so that a pop also reaches a head left waiting before the loss or queued after it. The device therefore never waits for the front-up sweep. A data header that the engine took before the loss can still reach the slice after that pop, and it is then dropped and counted like any IU of an ended exchange.

The far end ends on its own, as a link error, every exchange that was open at a front link loss. A first IU lost in the reset leaves an exchange the engine never saw, and it would get no status otherwise. The engine still ends every exchange it holds, so that its slots close, and the far end acknowledges and drops an ending status for an exchange it no longer holds. That status can also be a second one: a final status that reached the far end but whose acknowledgement was lost is sent again as ``ST_LINK_ERROR``. The far end must not give a new exchange the OX_ID of one that was open at a loss while the engine may still send a status for it.

IUs that the engine took before a front loss can still be in the shell's receive crossing, the ``fr_iu`` port register, the classifier or the park when the loss is taken, and they must be treated as IUs of before the loss. The engine is to follow the front-loss count rule. Its count works as follows:

* the park manager and every slice register the same synchronized front link level and count its falls modulo 2^16 in the same clock, as they do for the back-end level. A slice takes the loss from that fall, so no loss op is passed to it. From reset each takes the level as low and the count as 0, so the first rise after reset counts no fall and every count agrees, and a slice takes every slot as passed by a front-up sweep;
* an IU takes the park manager's count in the clock in which ``fr_iu`` transfers it into the engine's port register, and keeps it through the classifier and the park. An acknowledgement takes the count in the clock of its ``ft_ack_valid``. While the park manager's level is low both take the count less one, the count from before that fall, because nothing new can arrive while the link is down;
* the shell must raise the engine's front level before it presents the first IU received after a return, so that no IU of the return takes an older count. The engine registers the level twice before the stamp follows it, so the level must rise at least two engine clocks ahead of that IU. The endpoint is held in reset through the outage, so every IU of before the loss has been presented or cleared by then;
* an item never carries a count ahead of the count it is compared with, so a count is older than another when the two differ;
* ``OP_FRONT_UP`` carries the park manager's count at the rise in its CCW index, as ``OP_BACK_LOSS`` does, and may pass the classifier in any order with the IUs. A first command (whose k is always 0) and ``OP_ACKED`` carry their counts in the same field.

Marking and admission:

* a slot keeps a count. While its exchange is open it is the count of the first command. It is replaced by the slice's count whenever the slice makes an ending status that the channel can acknowledge, the exchange's own status or the sweep's ``ST_LINK_ERROR``. The count written is the slice's count in the clock in which the operation is in X, which is the count that M compared the slot with, because M takes a fall in its own clock as one more. W writes it a clock later, so an ending decided in the clock of a fall or before it leaves the slot with the count from before the fall, and the exchange is marked although its status is discarded. An exchange is marked while its slot's count is older than the slice's count and it is open or its ending status has not been acknowledged. Every exchange received before a loss is therefore quiet from the fall on, and an exchange opened after the return never is, because its first command has the current count. A marked exchange that ends sends no status and keeps the count of its first command;
* a first command with an older count is not admitted. The classifier answers it with ``ST_LINK_ERROR`` and RX_ID 16'hFFFF, as it answers ``ST_BUSY``, and checks the count before it looks at the park. The park manager ends a parked first command with an older count in the same way when it reaches the head of the park while the park manager's level is up, without waiting for a slot. While the level is low only a head found bad is ended. Counts in the park never decrease from head to tail, so after a fall such entries are at the head and leave within 32 entries. The parked op keeps the whole count in its CCW index, as every first command's op does, but the head check compares only its low 6 bits. Engine event 4 counts both;
* the park manager offers no status to the status builder while its front level is low. A refusal for an older count or an ``ST_BUSY`` made during an outage, the ending of a bad head and any park status still in the FIFO at a fall wait in the park manager's status FIFO and leave after the return, so that every exchange whose first command crossed ``fr_iu`` before a loss gets one status once the link returns, as the link-loss requirement asks. The far end ended those exchanges on its own and drops the status. The status builder takes the park manager's statuses only with its own level up, which it registers in the same clock as the park manager. While the status FIFO has no room the classifier holds the first command at its head, and the IUs behind it. During an outage every IU inside the engine is of before the loss, and the hold lasts until the return. With the link up the FIFO can also run out of room, while the front link's XOFF stops the outbound IUs or while ``ST_BUSY`` refusals at overload come faster than the status builder takes them. The hold then acts only as flow control on the inbound IUs and loses no status. A status that the status builder has taken before a fall can still be lost in the reset of the link endpoint, as any outbound IU can, and is not made again;
* a first command admitted before a fall can reach its slice after it. It then opens its slot marked, because its count is older. If the front-up sweep has already passed that slot, the slice ends the exchange at once with ``ST_LINK_ERROR``, its own RX_ID and k 0, and gives the slot its count, because a one-pass sweep would not come back to it;
* the back-end loss sweep marks each exchange that it ends by giving its slot the count before the slice's last fall, which is older than the slice's count. The back-end return sweep, or a front-up sweep that comes first, then sends its ``ST_LINK_ERROR`` and gives the slot the slice's count, so no flag of its own is kept in the EXCH word.

Sweeps:

* at each fall the slice abandons any return sweep in progress, that of the back-end included, takes every slot as not reached and starts the front-loss sweep. A front-loss sweep in progress starts again from slot 0. A back-end loss sweep or a context sweep in progress runs to its end first. A sweep step carries the slice's count from the clock in which it was picked, and a return sweep step with an older count does nothing, so the steps of an abandoned sweep still in the pipeline change no slot;
* the front-up sweep starts only when an ``OP_FRONT_UP`` with the slice's own count reaches the slice while its level is up. An up op with an older count is dropped, because it belongs to a return that a later fall has undone. A return op taken in the clock of a fall starts no sweep, and an ``OP_BACK_UP`` taken then is handled as one that arrives while the front link is down. The sweep takes the slots once in order. It ends a marked open exchange with ``ST_LINK_ERROR``, makes the status of a marked ended exchange again as ``ST_LINK_ERROR``, and gives the slot the slice's count, so a status that it makes is never discarded for a link that is down.

Acknowledgements:

* an acknowledgement is taken only for an ended slot, and only if its count equals the slot's count. Any other acknowledgement is dropped and counted (event 30), also one for a free slot;
* a status made at one count can be acknowledged only with that count. A status made before a fall is sent before it or discarded, since the status builder discards every slice event while the link is down, and the acknowledgement of a status sent before the fall arrives before the return. The acknowledgement of a status sent before a loss therefore frees the slot while the sweep has not yet made the status again, and is dropped after that, when the resend's own acknowledgement frees the slot. An acknowledgement of an earlier status of the slot, or of an earlier exchange in it, never matches.

The count aliases only if a slot, an acknowledgement tag or an IU inside the engine outlives 65,536 falls without its count being replaced, at least 4.5 s of front outages of 69 us each. A park entry leaves within 32 entries of the first fall that it outlives.

We chose the count rule over passing the loss and return ops through the classifier's input in order with the IUs. The ordered ops keep every IU of before the loss ahead of the loss op and every IU of after the return behind the return op, but an exchange stays unmarked until the loss op reaches its slice. The op can wait behind a full op FIFO for the whole outage, and an exchange open at the loss then sends a credit after the return for an exchange that the channel has ended. The ordered rule holds only if every loss op passes its slice before the link returns, which the engine does not bound. The count rule needs no such bound.

The rule costs the following in the RTL:

=================================  ==========================  ======================================================
Store or path                      Bits used                   Cost of the count
=================================  ==========================  ======================================================
EXCH word (``exch_t``)             146 of 146 data bits        ``marked`` is no longer stored. Two code words of 73/81 instead of 64/72 fill nine DP16KD per slice instead of eight, where a third code word would need ten. The 3 bits left hold the copy of the state bits ("Slot state")
park entry                         no change                   the parked op carries the count in its CCW index
acknowledgement tag FIFO           32 of 36 bits               tag and count share one code of 26/32, a second DP16KD per slice, 12 DP16KD in the park manager instead of 8
op word                            no change                   the count rides in the CCW index
``fr_iu`` port register            16 bits more                the count stamped at the transfer
credited IUs, data headers         no change                   none, because the order of acknowledgements already keeps them out of a reused slot
slice pipeline                     registered compares         the count compared in M on five candidates, the up op's count a clock ahead and the slot against the front-up sweep's position
=================================  ==========================  ======================================================

Each changed unit was synthesized by Yosys and placed by nextpnr out of context at 100 MHz on seeds 1 and 2 (``make slice-ooc``, ``engine-ooc`` and ``classifier-ooc``), before the change at 641dc0b and after it. The scheduler and the status builder did not change.

=================  ======  ======  =======  =====  ======  ===============
Unit               Run     LUT4    DPR16X4  FF     DP16KD  Fmax MHz
=================  ======  ======  =======  =====  ======  ===============
slice, disk        before  6,762   135      6,782  28      120.32, 114.44
slice, disk        after   7,190   135      7,009  29      109.39, 109.19
slice, tape        before  6,802   133      6,735  28      113.43, 114.88
slice, tape        after   7,201   133      6,962  29      112.28, 113.31
park manager       before  1,816   17       1,918  8       111.04, 113.78
park manager       after   2,194   17       2,280  12      118.76, 111.77
classifier, disk   before  12,003  425      6,734  30      93.48, 97.64
classifier, disk   after   12,047  425      6,756  30      98.71, 93.66
classifier, tape   before  12,028  425      6,734  30      99.67, 93.39
classifier, tape   after   12,064  425      6,756  30      98.17, 95.27
=================  ======  ======  =======  =====  ======  ===============

For the whole engine that is about 2,130 LUT4 (4 x 428 in the disk image's slices, 378 in the park manager and 44 in the classifier), about 1,290 FF and 8 DP16KD more. The slice keeps 9% above the 100 MHz target and the park manager 12%. The classifier missed the target on every seed before and after, and its worst seed improved from 93.39 to 93.66 MHz.

Two count bits would fit in the tag FIFO as it is, but a tag can wait behind IUs that the classifier holds for as long as the back-end's XOFF stops the slice's op port, so two bits alias after four falls with no bound on the time. One count per release epoch, with a release forced at each fall, would also fit, and was not chosen because a forced release can let an acknowledgement overtake IUs presented before it ("Ending an exchange").

The RTL follows this rule. The slice test ``front_first`` delivers first commands of before the loss after the slice has taken it, and the message model checks the rule and the order of the earlier RTL, whose loss and return ops joined the IUs at the classifier's output (see "Protocol models"). The top-level test ``front_first`` was written for that earlier RTL. It counts on a first command of before the loss to reach its slice or the park after it. Under the count rule that happens only to a command that reaches the classifier's execute stage before the count of the fall does. The execute stage is 7 engine clocks behind ``fr_iu`` and the count reaches it 2 clocks after the park manager's fall, so the command must cross ``fr_iu`` at least 5 clocks ahead of the fall. The test's search of IDLE beats puts its probes 3 and 4 clocks ahead in its four attempts, where the classifier refuses them, so it is listed as a known miss. The top-level test ``front_first_late`` runs the same probes with ten attempts, reaches every probe at 12 IDLE beats, 5 clocks ahead, and passes in both images. Each probe gets its ``ST_LINK_ERROR`` once the link returns, because the park manager now holds its statuses through the outage.

Back-end link lost: every record at the back-end is gone and the back-end has forgotten its holds. Device contexts are kept. Every open exchange is ended with ``ST_LINK_ERROR`` once the link is up again, whether or not it had CCWs at the back-end, and its queued CCWs are freed without dispatch. A first command that reaches its slice while the link is down is ended at once with ``ST_LINK_ERROR`` and its own RX_ID, and its CCW is never queued. Credited and retried commands, data headers and aborts for the ended exchanges are dropped and counted. Nothing is therefore queued for the link's return, and no command that arrives after it waits behind the outage.

We end these exchanges rather than hold the inbound port. A hold would leave the outage's commands on the channel's side through the front link's XOFF, but a back-end that never returned would then stop the front link for good, with no status for any exchange, and every acknowledgement would wait for the held IU to pass the classifier. Ending them keeps the front link serving, and each first command of the outage gets its ending status at once. A back-end that does not return leaves the exchanges open at its loss without status, because they end only on the return, but every later exchange is answered.

The slices learn of the loss and of the return by ``OP_BACK_LOSS`` and ``OP_BACK_UP``, which the park manager passes through the classifier in order with the IUs. A first command delivered between the two ops is ended. The sweep at the loss ends every open exchange that has not ended yet and marks it, so it is quiet as after a front loss, and the sweep after the return sends each its ``ST_LINK_ERROR``. In the tape image the sweep at the loss also clears every requested replay, whose request was lost with the records ("Tape chain replay"). That sweep shares the op port with new traffic as the front-up sweep does. If the front link is down when the back-end returns, the slice runs no return sweep and the front-up sweep sends the held statuses with its own. If the front link is lost and returns while the back-end is still down, the front-up sweep also reaches the exchanges held for the back-end loss, so their ``ST_LINK_ERROR`` statuses are sent before the back-end returns, and the return sweep finds nothing marked. None of their CCWs is dispatched after the loss either way, and each still gets exactly one status. The message model's front-up sweep clears the back-end mark in the same way. An exchange open at a back-end loss therefore gets exactly one status, ``ST_LINK_ERROR``, unless its ending status was made before the sweep reached it.

Records made in the time the loss op takes to reach the slice are not sent, and their exchanges end like the others. Each slice also takes the synchronized back-end level. From its fall until the loss op has passed stage W, the slice keeps its record FIFO empty and drops every record it makes, counted as a port drop (event 11), also when the link has returned meanwhile. The loss op can wait behind a front-up sweep or a context recovery whose abort records would otherwise fill the FIFO and stop the slice until the link returned, with the classifier's op FIFO full behind it. Because the FIFO no longer waits for a dead link, the sweep in progress ends and the loss op normally reaches the slice while the link is still down, since a back-end outage lasts at least 1 us of clock and the training scan (over 68 us, 5,175 engine clocks). A sweep held longer by the front link's status rate can still let the link return first. That back-end then gets none of the records made before its return, because the loss op clears the back-end counts that those records stand for.

A loss op ends the drop only for the falls that came before it was taken. The park manager and every slice register the same synchronized level and count its falls modulo 2^16 in the same clock, and ``OP_BACK_LOSS`` carries the park manager's count, taken when the park manager's side link accepts the op, in its CCW index. A slice ends its drop when a loss op reaches W with the slice's own count. Two falls before the op is taken give one op with the later count, which covers both. An op taken before a second fall carries the older count, so the slice keeps dropping, also after the link has returned, until the second fall's own op has passed W. A fall in the clock in which the op is taken sets the pending op again, so the next op covers it. A taken loss op waits in the slice's op port behind any sweep in progress, and a front-up sweep lasts as long as the front link's XOFF holds its statuses, so that wait has no bound of its own. The count aliases only if one op waits behind 65,536 further falls, at least 4.5 s of back-end outages of 69 us. The back-end drop model of "Protocol models" checks the rule.

Parked exchanges hold no slot and nothing of theirs is queued, so a back-end loss leaves them parked. One that leaves the park before the return op is ended like any first command, and one that leaves it after runs.

From an engine reset the slices take the back-end as down, and the park manager passes the first back-end link-up as ``OP_BACK_UP``. The front link may train first, and a first command that reaches its slice before that op is ended at once with ``ST_LINK_ERROR`` like one of an outage, so it gets a status even if the back-end never comes up. The return sweep of that op finds nothing marked. The first front link-up after reset is not passed to the slices, because nothing is open to end.

Context errors
~~~~~~~~~~~~~~

Every context store of the engine keeps a SECDED code with each word (Hsiao codes in the slices, extended Hamming codes in the classifier and the park). A word is checked each time it is read. A single-bit error is corrected in the word that is used, and the corrected word is written back by the next write of that address. An uncorrectable error (two flipped bits in one code word) is detected but cannot be corrected, and the word is then used as it was read, with the flipped bits. The rules below contain such a word so that it never dispatches a CCW twice or out of chain order, never frees a slot that the channel still uses and leaves no device, slot or queue entry stuck.

Both kinds of error are counted in the engine counters, which take one count a clock from all units together:

* a corrected word in any unit counts as event 17, an uncorrectable one as event 18, at least once for the operation that first reads it and at most once per read;
* an uncorrectable word also sets IRQ_STATUS bit 4 (IRQ_ENABLE bit 4 enables it), and IRQ_STATUS bit 2 stays with the trace words fetched from the SRAM.

An exchange ended by a context error gets the ending status ``ST_CONTEXT`` (4'h6) with sense 32'hECC0_00nn, where nn names the store in which the error was found:

===  =========================  ==============  ===========================================================
nn   Store                      Unit            Words and code
===  =========================  ==============  ===========================================================
01   DEV, device contexts       slice           512 (tape 128), 2 x 64/72
02   EXCH, exchange contexts    slice           1,024, 2 x 73/81
03   LINK, queue links          slice           2,048, 38/45
04   ENTRY, queue entries       slice           2,048, 64/72
05   FREE list                  slice           1,024 pool entries, 10/15
06   READY list                 slice           512 (tape 128), 9/14 (tape 7/12)
07   WAIT list                  slice           1,024, 10/15
08   slot table                 classifier      4,096 (OX_ID and device of every RX_ID), 25/31
09   window map                 classifier      4 x 1,024 (window held by a slot), 5/10
0A   reorder buffer             classifier      1,024, 96/104
0B   first-command DH bit       classifier      4 x 1,024, 1/4
0C   park                       park manager    4 x 32 parked first commands, 129/138
--   slot free list             classifier      4 x 1,024 free slots, 2 copies of 10/15
--   acknowledgement tags       park manager    4 x 1,024 slots, 10/15
--   replay store (tape)        park manager    256 entries in the park RAM, 129/138
===  =========================  ==============  ===========================================================

The status of an exchange ended by a context error carries the k of the last CCW completed with ``CS_OK`` (0 if none), like the other early endings. An exchange that ends this way gets no further credit or retry IU, and follows "Ending an exchange" otherwise: its queued CCWs are not dispatched, an abort record follows its records when any of its CCWs is at the back-end or the back-end holds for it, and its slot is freed once its status is acknowledged and nothing of it is at the back-end. IUs that arrive for it later are dropped and counted (event 30). An exchange marked at a front link loss stays quiet and gets its one ``ST_LINK_ERROR`` from the front-up sweep instead.

Check bits are kept by every table that holds the state of a device, an exchange, a queue entry or a free slot for as long as that device, exchange or slot lives, which is every store of the table above. The window and credit state, the FIFOs between units and the trace queues have none, for the reasons given in "State without check bits".

Slice recovery
^^^^^^^^^^^^^^

A slice cannot contain an uncorrectable word of its own tables one exchange at a time, because DEV, LINK and the three lists hold the pointers of every device queue, and EXCH holds the counts that decide when a slot is freed. It therefore recovers as a whole:

1. Detection. The error is found by the first operation that reads the word: a DEV word by a command, data header, dispatch pop or kick of that device (and by a completion in the tape image whose device is of the slice, while one with another device reads no DEV word), an EXCH word by any operation on that slot, a LINK or ENTRY word by the dispatch pop of that entry, and a FREE, READY or WAIT word when it is fetched towards the head of its list, at most 8 words ahead of use. A context sweep also reads every DEV and EXCH word.
2. Fence. From the clock after detection the slice starts no dispatch pop, window assignment, device kick or operation from its op port. A dispatch pop that reaches stage X after detection dispatches nothing and changes no exchange. Completions, and in the tape image replay answers, are still taken and counted as usual, and a link-loss sweep in progress runs to its end. An answer then only clears its retry state, and a ``CS_RETRY`` makes no replay request ("Tape chain replay"). So no device of the slice is dispatched to from detection until the recovery ends, and only records made before detection leave after it.
3. Context sweep. Within 3 clocks of detection, or when a link-loss sweep in progress ends, the slice starts to step through its 1,024 slots, one a clock in the clocks that completions and answers leave free and while its event and record FIFOs have room (the room check of "Slice operations"). When the first step reaches stage X, every operation issued before it has reached stage W, and the slice empties its FREE, READY and WAIT lists and its kick FIFO. At slot s it ends the exchange with ``ST_CONTEXT`` if the slot is open and the exchange has not ended, clears the exchange's queued count and its data-header and window waits, clears the queue of device index s (busy and listed cleared, sequence number and tape fields kept as read), and returns pool entry 1,024 + s to FREE. A slot whose status has been acknowledged, has nothing at the back-end and no replay requested is freed at its step. All credit windows are free when the sweep ends.
4. Reopening. The op port reopens within 2 clocks after the sweep's last step has passed stage W, and each device of the slice serves the CCWs delivered from then on as usual. IUs that waited in the op port are then handled against the new state: those of ended exchanges are dropped (event 30), first commands open their slots as usual and acknowledgements free their slots.

The cost is that every exchange of the slice that is open and not yet ended at its step of the sweep ends with ``ST_CONTEXT``, up to 1,024, and that the slice's op port is closed for the sweep. The classifier holds the IUs of that slice meanwhile, so its op FIFO fills and IUs of the other slices behind them wait too, and the front link may raise XOFF. Exchanges that end with their own status before the sweep reaches them (``ST_GOOD`` from a completion, for instance) keep it.

The closure lasts from detection until the sweep has ended, and a step waits for three things. It is therefore the longest of three times when one of them paces the whole sweep:

* the steps, 1,024 clocks (13.7 us) plus one for each completion taken meanwhile, plus a link-loss sweep in progress;
* the statuses, which leave the event FIFO at the front link's rate of one in 50 ns (3.75 clocks) for all slices together, so 1,024 open exchanges take 3,840 clocks (51.2 us);
* the records, which leave the record FIFO at the back-end link's rate of one in 108 ns (13 words, 8.125 clocks), the records in the FIFO at detection first and then the sweep's abort records, so a full FIFO alone takes 130 clocks.

When the pacing changes within the sweep, the times add, so the closure is at most 1,024 clocks plus one for each completion taken and for each clock in which the event or the record FIFO waits for its link, plus a link-loss sweep in progress. While the back-end link is down the slice drops its records ("Link loss"), so no step waits for record room then.

The word in error is used as read by the operations that reach stage X before the fence takes effect, and written back with new check bits. What that leaves after the sweep depends on which bits were flipped:

* DEV: the queue fields (bits 0 to 50 of the word, all in its first code word) are rebuilt by the sweep, so flips there leave no trace. The device sequence number (bits 51 to 82) and the tape fields (83 to 125) are kept as read, so a flip there changes the next dispatch record's word 5 of that device by the flipped bits.
* EXCH: "Slot state" gives which code words in error start the recovery and which state bits are used. The exchange in that slot is ended like any other, with OX_ID, device and k as read. When the upper code word is in error, the queued and back-end counts of that slot may be wrong, so the slot is followed: it is not freed before the slice has no CCW at the back-end (dispatch records sent less completions taken, and in the tape image replay requests made less answers taken, is zero, cleared at a back-end link loss). The slice then clears that slot's counts and retry state in one operation, if its exchange has ended, and frees it if its status has been acknowledged. A first command that opens the slot meanwhile rewrites the whole word and lifts the hold. One such slot is followed at a time. The hold flag and the back-end count are lost with the upper code word, so the sweep step of the followed slot makes an abort record if the slot is open, whatever those two fields read, and also when both code words are in error. An abort record for a slot that the back-end holds nothing for completes nothing. A second such word found in the same recovery is not followed, and its step uses the hold flag and back-end count as read.
* LINK, ENTRY: only the dispatch pop that reads the word uses it, and the fence stops that pop. Nothing is left.
* FREE, READY, WAIT: the word is fetched ahead of use, and the fence stops the pop or window assignment that would take it. A FREE word can still be taken by a credited command in the clock of detection. The lists are rebuilt, so nothing is left.

A second uncorrectable word found during a recovery is counted and used as read, and starts no second recovery.

Slot state
^^^^^^^^^^

An EXCH word is two code words of 73 data bits and 8 check bits. The lower one (bits 0 to 72) holds the CCW word of a pending data header (bits 0 to 30), a copy of the open, ended and acknowledged bits (bits 31 to 33), the slot's front-loss count (bits 34 to 49), the pending data-header entry (bits 50 to 60) and bits 0 to 11 of the last completed k. The upper one (bits 73 to 145) holds the rest: the high bits of the last completed k, the credit limit, the queued and back-end counts, OX_ID, device, the window, every flag and the open, ended and acknowledged bits themselves (bits 143 to 145). Every write of the word stores both copies of the three state bits from one value.

Each operation takes the state bits from the upper code word, unless that one is uncorrectable and the lower one is not, and then from the copy. With both in error it takes the slot as free. A count in an uncorrectable lower code word is replaced in the same operation. The choice is made in M on the word read from the table, from the flags of each code word, before the forwarding select, since a forwarded word was written from chosen bits. The operation writes the word back with both copies of the bits it chose, so the word is consistent again after its write-back. The use of the copy is not counted on its own, because other fields of the code word in error are still lost.

The replaced count is the slice's count if the slot has been reached by the front-up sweep of that count, which is always the case when no fall has come since reset or since the last sweep ended. Otherwise, also while the level is low, it is the slice's count less one, so the exchange is taken as marked. After the sweep every slot in use carries the slice's count, so the replacement is exact there, except in a slot that a back-end loss sweep has marked since (see below). Before the sweep reaches it a slot may hold an exchange of before the fall, which must stay marked.

==========================  ================  ===========  =================================================================
Code words in error         State bits used   Count used   What the slice does
==========================  ================  ===========  =================================================================
upper, lower clean          lower copy        as stored    the recovery of "Slice recovery", with the slot in its true state. An open exchange not yet ended gets ``ST_CONTEXT`` at its step with OX_ID, device and k as read, an ended one waits for its acknowledgement, and a free slot stays free. The slot is followed, and if it is open its step makes one abort record whatever the hold flag and back-end count read, because the operation that read the word may have ended the exchange from them
lower, upper clean          upper code word   replaced     no recovery if the exchange is free, ended or waits for no data header. The operation goes on with the replaced count and writes it back, and the CCW word and entry of the data header are not used. An open exchange that has not ended and waits for its data header has lost that entry and its CCW word, so the slice recovers as for any EXCH word, and the slot is not followed
both                        taken as free     not used     the recovery. The slot is followed, and its step makes one abort record naming it whatever it reads and no status. The word is written back as free
==========================  ================  ===========  =================================================================

Every row counts event 18 and sets IRQ_STATUS bit 4, once for the reading operation. A lower code word in error also loses bits 0 to 11 of the last completed k. That k is carried only by an ending status other than ``ST_GOOD``, ``ST_UNIT_CHECK`` and ``ST_PROTOCOL``, and every ``CS_OK`` completion rewrites it, so a flip there changes at most the k of the one exchange's ``ST_ABORTED``, ``ST_CONTEXT`` or ``ST_LINK_ERROR`` by the flipped bits.

In the last row nothing tells whether the slot was free, open or ended. Its OX_ID is in the upper code word, so no status can be addressed to the exchange. If the slot was free, its number is in the classifier's free list, so freeing it would put the number there twice and admit two exchanges into one slot. The slot is therefore taken as free. A slot that was free is used as before, and one that held an exchange is never freed, so its number is out of use until an engine reset. Its exchange, if it had one, gets no status from the engine, and the channel ends it by its own timeout or at the next front link loss. That row needs two uncorrectable code words in one word.

Three faults of this design are open:

* the ``ST_CONTEXT`` of the first row carries OX_ID and device from the code word in error. If a flipped bit is among those 25 bits, the status names no exchange of the channel, the far end acknowledges and drops it, and the slot is freed while the channel still holds the exchange, which then gets no status. A later data header of that exchange, which carries no OX_ID, can reach a new exchange in the slot. A copy of OX_ID and device in the lower code word needs 25 bits where 3 are spare. Three code words of 57/64 would hold it and fill eleven DP16KD per slice instead of nine, 8 more in the engine, so it is left for a later layout change;
* a replaced count can give a second status to an exchange opened after a return in a slot that the front-up sweep has not reached. If its ``ST_GOOD`` has been sent, the channel may give the OX_ID to a new exchange at once, because the far end's rule protects only the exchanges open at a loss. The exchange is then taken as marked, its acknowledgement is dropped and the sweep sends ``ST_LINK_ERROR`` with the same OX_ID. The word keeps no bit that tells an exchange of after the return from one of before the fall, and its 3 spare bits hold the state copy. The remedy is a far-end rule that every OX_ID whose exchange ends while a front-up sweep may still run waits for a second status or its own timeout before reuse, which the interface does not state yet;
* a replaced count loses the mark of the back-end loss sweep. That sweep ends an open exchange and gives its slot the count before the last fall, and the back-end return sweep sends its ``ST_LINK_ERROR``. If a later operation reads the slot with its lower code word uncorrectable after the front-up sweep of the slice's count has passed it, the count is replaced by the slice's count, and the exchange, ended and unacknowledged, is no longer marked. The return sweep then sends nothing, and the slot stays out of use with no status until the next front loss, whose sweep sends the status. A flag in the upper code word that keeps the mark until its status is made would remove the case, but the EXCH word has no bit left, since its 3 spare bits hold the state copy. It needs an uncorrectable lower code word in a slot ended by a back-end loss, between the end of a front-up sweep and the back-end's return.

Classifier and park
^^^^^^^^^^^^^^^^^^^

The classifier's stores each belong to one exchange, so its errors end only that exchange. The IU that reads the word, or the operation that would have been formed from it, is replaced by a context ending (``OP_CONTEXT``) for the slot concerned, which the slice handles in order with the other operations of that slot, like a control abort that needs no OX_ID:

* slot table or window map, read for every IU but a first command and one whose RX_ID names no slot: the IU is not delivered, and the slice ends the exchange of its RX_ID (sense 08 or 09). A read in the clock of a write of the same word ends nothing and counts nothing, because a block RAM may return a wrong word then. Only the IU's own slice's map word is checked. The same happens to every later IU of that RX_ID while the word stays bad, and the slice drops those endings, because the exchange has ended. The next admission to the slot rewrites its slot table word, and the next window event of the slot, or the slot's free, its window map word.
* window map word left by a lost release: if an uncorrectable EXCH word reads ``win_held`` clear for an exchange that holds a window, its sweep step sends no release, the slice frees the window at the end of the sweep, and the map still gives the window to the old slot. Two rules keep such a word from being used. A map word counts only if the window's last event named the IU's own slot (the slot kept per window for the drain, compared in the pick stage, with a mismatch treated like an event since the map read). And when the slice frees a slot, the classifier writes the slot's map word as holding no window. The free passes the same registers as the window events and writes the map in their place. A slice sends a free and a window event in one clock only for one operation, so for one slot, and the word written is then the release's. Once the window has been given to another slot, IUs of the old slot find no window. Their credited commands are dropped (event 6) and their data headers go to the slice, which drops them (event 30), so the new owner loses nothing. A new exchange in the old slot finds no window until it is given one. The window's own state is cleared by its next assignment, as always. A flipped ``win_held`` that reads set for an exchange without a window makes its sweep step release the window number read from the word. If another exchange of the slice holds that window, the release clears the window's state and names the old slot as its owner, so the holder's IUs find no window and are dropped until its own step ends it with ``ST_CONTEXT``.
* reorder buffer, read when a held IU is delivered: the IU is replaced by the context ending of its slot (sense 0A). The IUs held behind it are delivered and dropped by the slice.
* first-command DH bit, read when a window is assigned: the window is assigned, and the next IU of the exchange that reaches it is replaced by the context ending of the slot (sense 0B).
* slot free list: every free slot number is kept twice, each copy with its own code, in two block RAMs per slice. A copy with an uncorrectable error is replaced by the other one and counted as corrected (event 17), so a double error in one word loses nothing. Only when both copies of a word are uncorrectable is the slot number left out of the list (event 18, IRQ_STATUS bit 4). The list then finds the number again. It keeps the XOR of every number that it should hold, each push added and each good pop taken out, and a parity bit formed from the parities of those numbers. At the loss it copies that sum and its parity and notes the number of words left in the list, and every pop after it adds its number to the copy. A number found by an earlier search that still waits for its push, or is pushed in the clock of the loss, is taken out of the copy, because it enters the list behind the noted words. Once all the noted words have left, the copy holds the lost number, and it is pushed back in the first clock in which the slice frees no slot. The slot is therefore out of the list only while the words that were ahead of it at the loss are being used, at most 1,023 admissions to that slice, and the slice's free count is one lower until then. A run of frees from the slice delays the push by as many clocks as the run lasts, which is bounded by the slots in use, and each of those clocks adds a slot to the list. A second loss in the slice while the noted words are still leaving, a copy whose parity disagrees, or a search that ends while an earlier number still waits for its push returns nothing. Those numbers then stay out of use until an engine reset, and the sum takes the copy out, so that a later loss is found again. A single flipped bit in the sum, the copy or a parity bit is caught by the parity. The count of words still to leave is kept twice. The search ends when either count reaches its last word, and returns nothing if the two differ, so a flip in one of them cannot end the search a pop early or late with a wrong number.
* park: a parked first command read with an uncorrectable error is not resumed. It is ended in its turn at the head of the park with ``ST_CONTEXT`` (sense 0C) and RX_ID 16'hFFFF, with OX_ID and device as read, ahead of every exchange parked behind it. It leaves the park whether the front link is up or not, and its status waits in the park manager's status FIFO while the link is down ("Link loss").

Acknowledgement tags keep the rule of "Ending an exchange". A replay store entry read with an uncorrectable error is refused, and the channel re-sends the command ("Tape chain replay"), so it ends no exchange. Trace words are checked when they are fetched from the SRAM (TRACE_CORRECTED, TRACE_FAILED, IRQ_STATUS bit 2) and have no effect on traffic.

State without check bits
^^^^^^^^^^^^^^^^^^^^^^^^

The following state has no check bits. Sizes are for the disk image.

==========================================  ===========  ==================================  =====================================================
State                                       Unit         Size                                Holds a value for
==========================================  ===========  ==================================  =====================================================
window busy flags                           slices       4 x 32 flip-flops                   the time an exchange holds the window
next expected CCW and DH flags per window   classifier   128 x 16 bits of LUT RAM, 128 x 4   the time an exchange holds the window
                                                         flip-flops
held entries and DH bits per window         classifier   128 x 8 flip-flops, 512 bits of     from the IU's arrival until its drain, a few clocks
                                                         LUT RAM                             normally, at most the window's holding time
window owner (slot of the last event)       classifier   4 x 32 x 10 bits of LUT RAM         the time an exchange holds the window
op, token and direct FIFOs                  classifier   4 x 16 ops, 64 tokens, 16 ops       from push to pop
FIFOs and links between the units           all          up to 16 words each                 from push to pop
trace queues                                engine       32 words a source                   from push to pop
==========================================  ===========  ==================================  =====================================================

We keep them without check bits for four reasons:

* Size. The window and credit state is about 5.5 kbit, against about 2.5 Mbit of protected context words in the slices, the classifier and the park manager, so it takes about 0.2% of the upsets that the contexts take at the same rate per bit. A FIFO entry can be upset only while it holds a word, because every push rewrites it.
* Lifetime. A context word lives for as long as its device (for ever) or its exchange, and an exchange can stay open for as long as the channel keeps it. Window state lives only while a window is held, and every assignment and release clears it. A FIFO word lives from its push to its pop, a few clocks at the rated load. The longest waits are op FIFO words held while a slice is closed for a context sweep (about 51 us with 1,024 open exchanges) or stopped by back-end XOFF.
* What an upset does. A flipped window busy flag either takes one of a slice's 32 windows out of use until the next context recovery or engine reset, or gives a held window a second time. The classifier then follows the new owner, and the old exchange's credited IUs find no window and are dropped, so it stalls until the channel aborts it or the next front link loss. A flip in the classifier's window state can drop, hold or reorder the credited IUs of the one exchange that holds the window until its next window event, and the slice does not check their order, so chain order of that exchange can break. A flipped FIFO word changes one op, record, completion or event. A changed slot, OX_ID, device or k is mostly dropped by the next unit's checks, but a changed CCW word, count or buffer index passes unseen. A flipped trace word has no effect on traffic.
* Cost. The window state is read every clock through one-hot selects in the classifier's read stage and drain, and the slice's window search runs on the carry chain, and both units set the engine's clock. A check there would add a decode to those paths, and the classifier already misses its out-of-context target. A code on every FIFO between units would add about 9 check bits to each 129-bit op and a clock of decode at each boundary.

So none of these upsets is counted or contained, and each stays within the one exchange, window or word that it hit, except a busy flag set without an owner, which holds its window until a recovery or a reset.

Protocol errors
~~~~~~~~~~~~~~~

An IU whose RX_ID names a free slot, whose OX_ID (commands and control IUs) or device is not the exchange's, whose k is not below L or whose window is wrong is dropped and counted. A retried command while one is pending, or one that no retry event asked for, ends the exchange with ``ST_PROTOCOL``. In the tape image that includes a retried command from the channel while a replay is requested or after it was served.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released synchronously, sequenced by the host port after PLL lock. Each crossing resets as one unit: a reset on either side is synchronized into the other, clears both sides' pointers, flags and toggles, and is released by handshake. A port accepts nothing while the logic behind it, or its crossing, is in reset, and reports ready only after the tables behind it have been initialized.

===============  ===================================================================
Domain reset     Effect
===============  ===================================================================
Front RX or TX   Treated as a front link loss, exchanges kept and ended on return
Back RX or TX    Treated as a back-end link loss
Engine           All exchanges, queues and credits cleared; tables re-initialized (about 2,048 clocks); both links retrain so the far ends see the loss
SRAM             Trace writes are dropped and counted until it is out of reset, and the ring then restarts at word 0
Register         Host port alone: IRQ, trace address and every counter cleared, CONTROL and LINK_LOSS_LIMIT kept, other domains run on. While it is held no event is counted and none sets an IRQ_STATUS bit
Board            Every register returns to its default, and the sequencer holds every other domain in reset until the host port is out of reset
===============  ===================================================================

The table holds for each reset alone. A reset of a link domain takes the whole endpoint down with it. Our forwarded clock keeps running, and the transmitter sends IDLE beats with no header while the endpoint is held, so the far end sees the reset as training in DATA only from the release, when TS1 starts. A transmit PLL that loses lock resets its link's endpoint as a CONTROL link bit does, 4 register clocks after the producer into the endpoint has stopped, and the engine sees it as a loss of that link ("Link loss"). After an engine reset the far ends see both links retrain, so the far end ends its open exchanges on its own ("Link loss") and the back-end drops every record it holds, which is why the engine may start from empty tables. A register domain reset is asked for by writing CONTROL bit 14 and lasts 16 register clocks. The host port then ignores any transaction whose CS# fell during it and serves the first one after it, so the host needs no other signal. A board reset (``board_rst_n`` low or the core PLL unlocked) is in effect a reset of everything. What each register and pin shows is given in the interface document, "Register domain reset".

Module boundaries
-----------------

The shell owns every crossing, so the engine sees only 75 MHz ports. All transfers are valid and ready.

Shell to engine:

==================  ======  ========================================
Port                Width   Meaning
==================  ======  ========================================
fr_iu_valid/ready   1       one inbound IU per transfer
fr_iu_data          320     payload words 0..9, word 0 in bits 31..0
fr_iu_bytes         6       payload length in bytes (8 or 40)
be_cpl_valid/ready  1       one completion
be_cpl_data         96      completion words 0..2
ft_ack_valid        1       a final status was acknowledged
ft_ack_tag          12      its RX_ID bits 11..0
front_up, back_up   1       link up, synchronized
==================  ======  ========================================

Engine to shell:

==================  ======  ========================================
Port                Width   Meaning
==================  ======  ========================================
ft_iu_valid/ready   1       one outbound IU
ft_iu_data          128     payload words 0..3
ft_iu_bytes         5       8 or 16
ft_iu_final         1       a final status, acknowledgement reported
ft_iu_tag           12      RX_ID bits 11..0 of a final status
bd_rec_valid/ready  1       one back-end record
bd_rec_data         256     record words 0..7
==================  ======  ========================================

Inside the engine each slice has these ports, with the types of ``ficon_pkg``:

=====================  ===============  ==============================================
Port                   Type             Meaning
=====================  ===============  ==============================================
op_valid/ready, op     slice_op_t       operations from the classifier, in delivered order
cpl_valid/ready, cpl   completion_t     completions for this slice's slots, the replay tag in the sense field
rec_valid/ready, rec   256 bits         dispatch and abort records, in the slice's order, and replay requests (tape)
ans_valid, ans         replay_answer_t  replay answers for this slice's slots (tape), never held back
ans_taken              1                an answer was issued (tape)
front_up               1                front link up, the engine's synchronized copy
back_up                1                back-end link up, the engine's synchronized copy
rec_dropped            1                a record dropped for a back-end loss (event 11)
ev_valid/ready, ev     slice_event_t    status, credit and retry events
free_valid, free_slot  10 bits          a slot was freed (never held back)
win_valid, win_assign  1, 1             a credit window was assigned (1) or released (0)
win_window, win_slot   5, 10            which window, for which slot
ready                  1                tables initialized
=====================  ===============  ==============================================

The classifier keeps from ``win_*`` the window that each slot holds (in block RAM, read with the slot table) and, per window, its slot and the next expected (k, kind), so the reorder buffer is indexed directly. A slot holds at most one window, and the slice releases it before assigning it another.

A replay request is a 256-bit record of type ``REC_REPLAY`` (4'hF) in word 0 bits 31..28, with RX_ID bits 11..0 in word 0, the exchange's device and k in word 1 as in a dispatch record, the tag of the ``CS_RETRY`` completion in word 6 and zero elsewhere. The scheduler never sends that type to the back-end. In the tape image the scheduler and the retry manager add these ports:

==========================  ================  ====================================================
Port                        Width             Meaning
==========================  ================  ====================================================
replay_valid                1                 a store write or a replay request, never held back
replay_request              1                 the word is a request, else a store write
replay_rx_id                12                request: RX_ID bits 11..0
replay_word1                32                request: device and k
replay_word2, replay_word3  32, 32            store write: CCW word and buffer index
replay_tag                  32                word 6: a store write's new tag, a request's tag
replay_ready                4                 per slice, the retry manager can take a request
answer_valid                4                 per slice, an answer, never held back
answer                      replay_answer_t   the answer, one word for the four links
answer_taken                4                 per slice, the slice issued an answer
==========================  ================  ====================================================

An answer (``replay_answer_t``, 107 bits) holds:

=========  =====  ==========================================================
Field      Width  Meaning
=========  =====  ==========================================================
slot       10     slot in the slice
device     16     the exchange's device, from the request
ccw_index  16     k, from the request
served     1      served from the store, else refused
ccw        32     stored CCW word, DH clear (served only)
buffer     32     stored cache buffer index (served only)
=========  =====  ==========================================================

The answers pass neither the park manager's side links nor the classifier, whose ops and op bus are those of the disk image. The code 4'hA (``OP_REPLAY``) is only the mark of a store entry in the park RAM.

Links between the units
~~~~~~~~~~~~~~~~~~~~~~~

The slices are spread over the die, so no valid or ready passes from one unit to another within a clock. Every link with a ready passes register slices in which valid, data and ready all come from flip-flops, and every link without one passes plain registers. Each stage adds one clock. A link of the dispatch path gets a second stage only where its routed paths would miss 100 MHz, a third above the engine clock, with one stage. In the eight routed runs of the full images at 71e7608 the paths into the op link's two stages end at most 7.8 ns after the clock. Without the stage next to the slice, the slice's ready would also cross the hop between the stages (at most 2.1 ns) into the other one and end by 9.7 ns, so that link has one stage. The paths into the record link's stages end by 10.1 ns with two stages, and by about 12.1 ns with one, and those into the ``fr_iu`` and ``bd_rec`` port registers already end at 10.9 and 9.9 ns, so these keep their stages.

================================  ======  ===============================================
Link                              Stages  Cleared
================================  ======  ===============================================
classifier to slice ops           1       never
slice records to the scheduler    2       while the back-end link is down
scheduler completions to slice    2       while the back-end link is down
slice events to the status unit   2       never
``free_*`` and ``win_*``          2       never (pipe registers, in step)
park side ops to the classifier   1       never
park status to the status unit    1       never
scheduler to the retry manager    1       while the back-end link is down (pipe register)
retry manager ready to scheduler  1       never (pipe register)
retry manager answers to a slice  1       while the back-end link is down (pipe register)
answer taken to retry manager     1       never (pipe register)
park push, pop, room and heads    1       never (pipe registers)
``fr_iu`` and ``be_cpl`` ports    1       ``be_cpl`` while the back-end link is down
``bd_rec`` and ``ft_iu`` ports    1       while the respective link is down
link-up flags, release flag       1       never
front-loss count to classifier    1       never (pipe register)
``ft_ack``                        2       never
================================  ======  ===============================================

A record or completion cleared at a back-end loss is dropped and counted (event 11) like one held in the scheduler, because the slice already counts the record as sent and ends the exchange. The same holds for the records that a slice drops between the fall of the back-end level and its loss op ("Link loss"). An outbound IU cleared at a front loss counts as discarded (event 15). Dispatch records and outbound IUs are counted where they leave the engine. The shell's transmit ring takes a record or outbound IU one row a clock and starts sending it after the first row, so one that has started into the ring is kept in the shell's port register until its last row is written, even if its link goes down meanwhile.

The status builder serves the four event links and the park's status link round-robin. Its grant is registered and pops the granted source in the next clock, so the ready of each of these links is a flip-flop too. The popped event waits in a queue of four words, and its IU is formatted from the queue head into the output register ahead of the ``ft_iu`` port register. The queue's room counts the word being popped but no word leaving, so the grant never waits for the port. One source gives at most one event every other clock and the five together one a clock, against at most two IUs per CCW (12 M a second) at the rated load, retries aside. An IU reaches the port register four clocks after its grant at the earliest, two clocks later than with a grant taken straight from the port's ready.

While the front link is down every slice's event link is popped in every clock and its events are discarded and counted (event 15). The pops follow the link a clock late, so the events popped in the clock of its return are discarded as well. They were all made before the return. While its level is low a slice makes no event, because every exchange it holds then has an older count and is quiet, and after the rise its first event comes from the front-up sweep or from a first command with the new count. The up op passes the park manager and the classifier, and the first command crosses ``fr_iu`` at least two clocks after the rise and the classifier behind it, so either reaches the slice several clocks after the return.

The park's status link is never drained. The park manager offers nothing while its level is low, and the status builder takes a park status only while its own level, registered in the same clock, is up. A park grant made in the clock before a fall therefore pops nothing, and up to two statuses that the park manager offered before the fall wait in the link register for the return. The park's ready is its grant flop gated by that level, which is a flop as well.

Several units decide on a copy of another unit's state that is a few clocks old. Each case is safe for these reasons:

* Window events reach the classifier four clocks after the slice makes them (two link registers and the classifier's own two). The credit IU made with an assignment passes at least five registers before it leaves the engine and then the channel's round trip, so no credited IU can arrive before its window is known. A late release only lets IUs of an exchange that has ended reach its slice for longer, and the slice drops them (event 30). Slot frees pass the same registers as window events, so their order is kept.
* The classifier parks a first IU while any exchange of its slice is parked. A push reaches the park a clock late and shows in its occupancy two clocks after that, so the classifier counts a push as parked for those two clocks. A popped head is hidden for the two clocks before the park shows its removal, so it is never resumed twice.
* The park takes a late pop without checking the head again. If a front loss made that head's count old in the clock before, the head still leaves, because its count was current when it was chosen, and its slice opens it marked.
* The classifier compares a first command's count with the park manager's count through a pipe register, and again in every clock that the command waits in its execute stage, so it sees a fall two clocks late. A first command admitted in those clocks reaches its slice after the fall and opens its slot marked, as one admitted just before the fall does.
* A busy status is written at most four clocks after the park's room flag was sampled, and at most one status is written a clock. The flag allows a push only with at most 10 of the 16 words of the status FIFO in use, so the five writes that can follow fit.
* An acknowledgement reaches the park two clocks after the port and counts one clock after that, and the release flag reaches the park one clock late. The count noted with a flag is therefore the one presented two clocks before it, which is no earlier than the arrival of any tag that the flag marks.
* The retry manager's ready for a slice reaches the scheduler two clocks late, and a request takes one more clock to arrive. The ready falls with the request that it admits, and stays low until the slice has taken that request's answer, which the retry manager learns one pipe register late. A late ready therefore only delays the next request, and the scheduler's three clocks without a request cover the requests in flight.


Registers reach the engine over a toggle handshake from the 50 MHz domain, and counters are sampled the same way.

Register port
-------------

The QSPI port is sampled in the register clock. SCK is at most 12.5 MHz. Data moves four bits per SCK on IO[3..0], most significant nibble first, sampled on the rising edge and changed after the falling edge. A transaction is framed by CS# low: a command byte (8'h02 write, 8'h0B read), a 16-bit byte address, then for a write 32 data bits, for a read 4 turnaround clocks and 32 data bits driven by the port. IRQ# is open-drain, low while any enabled interrupt bit is set.

==========  ================  ====  ==============================================
Address     Name              Mode  Contents
==========  ================  ====  ==============================================
16'h0000    ID                RO    32'h4649_4330
16'h0004    VERSION           RO    bits 31..24 variant (0 disk, 1 tape), 23..16 shell revision, 15..0 devices
16'h0008    CONTROL           RW    bit 0 engine enable; bits 8..13 reset of front RX, front TX, back RX, back TX, engine, SRAM; bit 14 register domain reset
16'h000C    STATUS            RO    bit 0 PLLs locked, 1 engine ready, 2 front up, 3 back up, 4 front lost, 5 back lost
16'h0010    IRQ_STATUS        W1C   bit 0 front lost, 1 back lost, 2 uncorrectable trace word, 3 trace word dropped, 4 uncorrectable context word
16'h0014    IRQ_ENABLE        RW    as IRQ_STATUS
16'h0018    LINK_LOSS_LIMIT   RW    register clocks without a forwarded clock edge, default 100, at least 5
16'h0100+   counters          RO    see the interface document
16'h0200    TRACE_WRITE       RO    next trace word address
16'h0204    TRACE_ADDRESS     RW    trace word to read
16'h0208    TRACE_DATA_LOW    RO    low 32 bits of that word; reading it fetches the word
16'h020C    TRACE_DATA_HIGH   RO    high 32 bits
==========  ================  ====  ==============================================

Trace
-----

The SRAM holds a ring of 64-bit trace words, each stored as one ECC word (two 36-bit SRAM words, 64 data and 8 check bits). One trace word is written for each command delivered, data header delivered, dispatch, completion and status. A trace word is {event code 4, slot 12, k 16, engine cycle count 32}.

Budgets
-------

The budgets are taken at 6 M CCWs/s with the mixes of "Latency and traffic mixes". Uniform chains of 1 to 8 CCWs average 4.5 CCWs, so there are 0.22 exchanges per CCW. Every figure must keep at least 15% headroom.

Link load
~~~~~~~~~

A front link carries 8 lanes of 480 Mb/s, 480 MB/s, and the back-end link 6 lanes, 360 MB/s. Frame sizes are those of "Framing".

=================  ===================================================  ==========  ========
Direction          Worst traffic per CCW                                Load        Headroom
=================  ===================================================  ==========  ========
Front in           all-write: 48-byte command and 16-byte data header   384 MB/s    20%
Front out          2-CCW chains: two credits and a status per 2 CCWs    168 MB/s    65%
Back-end out       retry: 39-byte record, plus 1% retried and aborts    237 MB/s    34%
Back-end in        retry: 21-byte completion, plus 1% retried           127 MB/s    65%
=================  ===================================================  ==========  ========

We derive them as follows:

* Front in. Hot spot is one 48-byte command frame per CCW, 288 MB/s (60%). Uniform adds a 16-byte data-header frame to 25% of CCWs, 52 bytes and 312 MB/s (65%), and the retry mix adds 1% re-sent commands, 315 MB/s (66%). All-write is bounded by a data header on every CCW, 64 bytes and 384 MB/s (80%). Since a FIRST command never has DH, the all-write mix really sends 0.78 data headers per CCW, 362 MB/s (75%).
* Front out. An exchange of N CCWs gets at most N credit IUs (one when its window is assigned and one for each first dispatch before its chain end is delivered, which is at most N - 1) and one status. That is 16 + 24 / N bytes per CCW for N >= 2 and 24 bytes for N = 1, at most 28 bytes at N = 2. Averaged over uniform chains it is 21 bytes, 125 MB/s (26%). Retry IUs add 16 bytes per retry.
* Back-end out. One 39-byte record per dispatch, N + R per exchange, and one abort record per exchange that ends early with CCWs at or held by the back-end. Without retries that is 234 MB/s (65%), and with the retry mix 39 x 1.012 bytes, 237 MB/s (66%).
* Back-end in. One 21-byte completion per dispatch, 126 MB/s (35%), and 127 MB/s with 1% retries.

Acknowledgements ride in frame headers. ACK frames (8 bytes front, 9 back-end) are sent only when no IU frame is due, so they fill idle beats and add nothing to the figures above. The periodic header of "Replay" costs one ACK frame per 256 beats on an idle link. Replays after CRC errors are not budgeted.

SRAM
~~~~

One trace word is written for each command and data header delivered, each dispatch, each completion and each status. Every trace word is one ECC word, two SRAM words. The SRAM offers 87 M words/s (70% of 125 MHz).

==========  =====================================================  ===============  ========
Mix         Trace words per CCW                                    SRAM words/s     Headroom
==========  =====================================================  ===============  ========
hot spot    3 + 0.22 (status)                                      38.7 M           55%
uniform     3 + 0.25 (data header) + 0.22                          41.7 M           52%
all-write   3 + 0.78 + 0.22                                        48.0 M           45%
retry       uniform + 3 x 0.01 (re-sent command, pop, completion)      42.0 M           52%
==========  =====================================================  ===============  ========

Because the first CCW of an exchange has no data header and every exchange has one status, no mix exceeds 4 trace words per CCW, 48 M words/s, plus 0.36 M words/s for every 1% of retries. The requirement estimates about 30 M words/s. Our figure is higher because each trace word takes two SRAM words for its check bits, and it stays within the 87 M words/s that the SRAM offers, which is the external limit. A trace read from the register port takes two SRAM read words, the idle clock that the controller leaves after a write and the three idle clocks that it leaves before the next write, so 6 SRAM clocks per fetch, with at most one fetch per QSPI transaction (over 1 us). That is at most 5% of the SRAM clocks, and with fetches back to back the all-write mix still keeps 38% headroom (54 M of the 87 M).

Slice operations
~~~~~~~~~~~~~~~~

A slice issues one operation per engine clock. An exchange of N CCWs with M data headers costs N commands, M data headers, N dispatch pops, N completions, one acknowledgement and, for N >= 2, one window operation. A pop that finds its head still waiting for a data header costs one pop more. Credits, retries and status are produced inside those operations.

* Hot spot puts every CCW on one slice and one device, 12.5 clocks per CCW. Without data headers a 1-CCW exchange needs 4 operations and an N-CCW chain (3N + 2) / N, so at most 4 operations per CCW, 24 M of the 75 M operations a second (32%).
* One device gets at most one pop every 10 clocks, 7.5 M dispatches/s, which leaves 20% headroom at 6 M/s.
* With a data header on every CCW but the first, each arriving after its command has reached the head, a chain costs 5N operations and 2N - 1 pops. This does not occur in the hot-spot mix, and the all-write mix spreads over the four slices (1.5 M CCWs/s each, 7.5 M operations a second).
* Each retry costs 3 operations (completion, re-sent command or replay answer, pop), 0.03 per CCW in the retry mix.
* A link-loss sweep takes 1,024 steps, one per slot. The sweeps at a front loss and at a back-end loss hold the op port for 1,024 clocks (13.7 us), while their link is down. The link stays down for at least 1 us of clock and a training scan of 128 delay taps with 64 beats at each, over 68 us. The sweeps after either link returns take only clocks that no other source uses, and every other clock while the op port also waits, so each delays an operation by at most one clock.
* While the back-end link is down, a first command costs one operation and makes one ``ST_LINK_ERROR``, and IUs of the ended exchanges cost one operation each and are dropped. The dispatch pops of that time only free the entries of ended exchanges, so the device queues are empty of them when the link returns.
* Each step of a return sweep that reaches a marked exchange makes one ``ST_LINK_ERROR``. The front link sends one 24-byte status frame in 50 ns (3.75 clocks) for all slices together, so in a run of marked slots the four sweeps make statuses up to 15 times faster than the link sends them. An operation is issued only if the event FIFO (16 words) has room for it and for every operation in flight, so a FIFO filled by the sweep would hold every operation of its slice until the link had taken the statuses ahead of it. A return sweep step is therefore issued only while the event FIFO and the sweep steps in flight hold at most 6 words. The check is a clock late like the room check, so the sweep holds at most 7 words and the other operations keep at least 7 of the 14 that the room check allows them. The sweep ends within the longer of two times: 2,048 clocks plus those taken by windows, completions, kicks and pops, and the time the front link takes to send the statuses of every marked exchange of all four slices (12.8 us for 256).

Queue and reorder sizes
~~~~~~~~~~~~~~~~~~~~~~~

* Queue entries per slice: 1,024 reserved (one per slot, for the first and later a retried command) and at most 32 windows x 4 credited CCWs, 1,152 of 2,048. A window covers CCWs D to D + W - 1 and is held until its chain end has been dispatched, so the pool of 1,024 never falls below 896 free entries.
* Reorder buffer: IUs are held only for credited CCWs with k in [next, L), a command at k = next only while it waits for its data header. Since L - next never exceeds W, at most W IUs of one kind are held per window (data headers can be held for every k from next to L - 1), and they differ modulo W, so k mod 4 names the entry. That is 32 x 4 x 2 = 256 entries per slice, 1,024 in all. An entry is 96 data bits and 8 check bits, so the buffer takes 6 DP16KD.
* Park: 32 exchanges per slice, in arrival order.
* Trace queues: trace words are merged one a clock from seven queues, one per source (four slice op ports, dispatch, completion, status), and in the tape image from an eighth for the retry manager's answers. The sweep at a back-end loss holds every slice's op port for 1,024 clocks while the front link keeps delivering, so each slice's op FIFO (16 words) and op link (4 words) fill. When the sweeps end, the four slices take those 20 words one a clock together while the merge serves each of them every fourth clock, so each queue grows by about 15 words before the backlog is gone. The queues hold 32 words. With 8 words the link-loss mix lost 4 to 15 trace words a run, in the clocks after such a sweep (counter 19).

Replay store and retry manager size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store of "Tape chain replay" has 256 entries. A request is served when the store still holds its record, that is, when fewer than 256 tape dispatch records have left the scheduler after it. Records leave at most 2 ahead of the scheduler's link model of one record every 8 clocks, so 256 records take at least 254 of its periods, 2,032 clocks (27.1 us), and 42.7 us at the rated 6 M CCWs/s. A record waits from its tag to its request for:

* the transmit ring and the link, about 0.2 us on an idle link and more while back-end XOFF keeps records in the ring;
* the back-end's queue of its device, which in the tape image holds it behind every earlier CCW of the device and behind a retry in progress on it;
* its own service and the completion's way to the slice, about 0.5 us with the testbench's back-end;
* the request's way to the retry manager, 0.1 us idle and at most 1.73 us behind a full record FIFO.

In the tape retry mix a device is held by a served replay for H of 1.4 to 1.9 us, 3.5 times per 100 dispatches, and at 6 M CCWs/s the device receives about 11 records during one such hold, so a record's tag is typically about 20 records old when its request reads the store (an estimate, not measured). Behind a refused replay, which goes through the channel (about 14 us), a record is up to about 130 records old at the link's rate, still within the store. A record that waits longer, for instance behind a device held by an exchange marked at a front loss until the front-up sweep, is refused and goes to the channel, as every tape retry did in release 1.0. The store does not have to cover every record at the back-end. That number has no bound in the engine, since held records do not count toward the back-end's XOFF level (16 records in the rated XOFF mix) and a device is held for as long as its retry or abort takes. It only needs to cover the age of the records that get ``CS_RETRY`` in the mixes that are judged, with room to spare, and 512 entries would not change the outcome of any case above.

The tag is 32 bits and the entry keeps bits 31..8 of it, so a request reads a wrong command only if its record stays at the back-end for 2^32 later records, over 7.7 minutes at the back-end link's full rate.

The requirement lets the retry manager grow by a tenth at most. We measure the unit on one basis, the cell counts of Yosys's out-of-context synthesis of ``park_retry_manager`` alone (``synth_ecp5 -nowidelut``, as ``make engine-ooc`` runs it). Today's unit, the RTL of f056a6a, has 1,816 LUT4, 222 CCU2C, 17 DPR16X4, 1,918 FF and 8 DP16KD there: the park RAM's four of 512 x 36 and one of 1,024 x 18 for the acknowledgement tags of each slice. The tenth is 181 LUT4. The routed images count the unit differently (1,861 LUT4 in the tape image of 0a7941f), because synthesis optimizes across its ports there, and they are not used for this limit.

The addition was sketched in SystemVerilog outside the repository and synthesized the same way, each part on its own and all of them in a copy of the unit. The sketch has the store's write and read paths, the row rewrite, the request register, the tag check, the answers outstanding, the per-slice ready and the drop at a back-end fall. It is not the RTL, which does not exist yet.

=========================================================================  =====  =====  ====  ======
Part of the retry manager                                                  LUT4   CCU2C  FF    DP16KD
=========================================================================  =====  =====  ====  ======
store word and row into the park RAM's write port                          108    0      0     0
row rewrite after an engine reset                                          6      4      9     0
tag and mark check                                                         31     0      1     0
request register, store read, answers outstanding, ready, drop at a fall   32     0      82    0
the parts on their own                                                     177    4      92    0
the copy of the unit, against today's unit                                 228    7      125   0
share of today's unit                                                      12.6%  3.2%   6.5%  0
=========================================================================  =====  =====  ====  ======

The retry manager grows by 228 LUT4 in the copy of the unit, 12.6%, which is 47 LUT4 above the tenth. By this estimate the replay misses the requirement's growth of a tenth at most in LUTs, and that figure stays the target. The parts on their own add 177 LUT4 (9.7%). The difference lies in how the park's check-bit encoder is mapped behind the new select on its input, and only the RTL's out-of-context run will settle it. Flip-flops grow by 6.5%, and the block RAM and LUT RAM not at all.

The rest of the replay sits in the units that do the work, and the engine's top level holds the links between them as it holds every other link. The scheduler writes the tag into the record as the record leaves and owns the order of tags. The slice that took the ``CS_RETRY`` makes the request, and it must take the answer into its own pipeline. These parts, for the tape image, by the same sketches where a figure is given:

=======================================================================  ==================  ==========  =====  ==========
Part outside the retry manager                                           Unit                LUT4        CCU2C  FF
=======================================================================  ==================  ==========  =====  ==========
tag count, word 6, link register to the retry manager, ready registers   scheduler           36          16     181
request heads passed to the retry manager (not sketched)                 scheduler           about 30    0      0
answer link register, answer register, the answer into the issue word    each of 4 slices    99          0      199
request record, the tag in word 6                                        each of 4 slices    32          0      0
answer in stage X: retry state, fence, slot free (not sketched)          each of 4 slices    about 20    0      0
eighth trace source, for the answers (also 32 DPR16X4)                   engine              150         9      85
total                                                                                        about 820   25     about 1,062
=======================================================================  ==================  ==========  =====  ==========

The answer's own path is the largest part, about 400 LUT4 and 800 FF for the four slices, and it is what keeps an answer clear of a closed op port, a sweep and the other slices. The first design carried answers on the park manager's side links and counted about 290 LUT4 and 145 FF outside the retry manager, but it left out the side links' widening and the classifier's op bus, which would have carried the answer's 81 extra bits. The classifier and the side links do not change now. The disk image has none of this logic.

A store of its own, 512 entries of 64 data and 8 check bits in two DP16KD, would grow the unit from 8 to 10 DP16KD (25%). Its RAM with the check-bit encoder and decoder and an age test on the 32-bit tag synthesizes to 308 LUT4 and 27 CCU2C on its own (17%), before any request or answer logic. It misses the tenth on both counts, which is why the store shares the park RAM.

Windows and the channel round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window is held from its assignment until its chain end is first dispatched. The channel's round trip T (from a credit IU leaving the front pins to the commands it grants arriving there, through the FC controller chip and a switch) therefore sets how many exchanges a slice can keep streaming. We take T = 10 us as the design point. It is an assumed figure (FC controller chip, one switch and the channel's own processing), and no board or channel measurement stands behind it. About 1 us is spent in the engine.

* A chain of at most W + 1 = 5 CCWs needs one credit round and holds its window T + 1 us. A longer chain holds it one round trip more for each further W CCWs, so chains of 6 to 9 CCWs hold it 2T + 1 us.
* Hot spot puts every exchange on one slice. At 6 M CCWs/s with chains of 1 to 8 CCWs (4.5 on average) that slice starts 1.33 M exchanges a second, 7/8 of which take a window. Chains of 2 to 5 CCWs (4/8 of the exchanges) hold it 11 us and chains of 6 to 8 (3/8) about 21 us, so the slice needs 1.33 M x (4/8 x 11 us + 3/8 x 21 us) = 17.8 of its 32 windows.
* Long chains (tape streams) need 6 M x 11 us = 66 credited CCWs in flight on the slice.
* 32 windows of W = 4 keep 128 credited CCWs per slice. Long chains get all 128 in flight, 11.6 M CCWs/s, so the device's 7.5 M dispatches a second bounds them. 32 streaming exchanges per slice, 128 in all, can have CCWs beyond their first in flight at once.
* One exchange streams at most W / (T + 1 us) = 0.36 M CCWs/s (0.73 M with W = 8). 6 M CCWs/s of long chains on one slice therefore needs 17 of them open on that slice. The rated mixes keep 256 exchanges open, but a channel that streams one long chain per device gets 0.36 M CCWs/s a device.
* The window number is 5 bits, taken from reserved header bits, and the reorder buffer has 1,024 entries.

A window is held for a round trip whatever the length of its chain, so short chains carry fewer CCWs per window. With every exchange on one device, 32 windows turn over 32 / 11 us = 2.9 M exchanges a second at T = 10 us, which is 5.8 M CCWs/s with 2-CCW chains. 3-CCW chains would give 8.7 M, so the device's 7.5 M dispatches a second bounds them. The rated mixes (chains of 1 to 8 CCWs, and long chains) meet 6 M CCWs/s, and a hot spot of 2-CCW chains falls 3% short of it at the design point.

We chose 32 windows of W = 4 over 16 of W = 8 for the latency bound ("Latency"). The reorder buffer, the credited queue entries and the credits per slice keep their sizes. The window number grows to 5 bits and the slice's window table doubles. In the classifier the reorder buffer's valid bits stay at 1,024 (128 windows of 8 instead of 64 of 16), and the DH-flag, tokened and next-k LUT RAMs keep their bits at twice the depth, while every one-hot window decode, the three flags per window and the per-slice row copies double. Under these rules 6 M CCWs/s on one slice holds for chains of 1 to 8 CCWs while 1.33 M x (1.25 T + 0.875 us) stays within 32 windows, up to T of about 18.5 us (12.7 us with 16 windows of W = 8). Measured at the pins at full offered load (``make rate-rt RATE_JOBS=2``, commit 8fde82b, 400 us windows, disk image), in M CCWs/s:

==========  ===========  ===========  ============  ============
T (us)      hot spot,    hot spot,    uniform,      uniform,
            1 to 8       1 to 256     1 to 8        1 to 256
==========  ===========  ===========  ============  ============
0           7.275        7.435        9.230         9.230
5           7.275        7.433        9.230         9.230
10          7.273        7.430        9.230         9.230
15                                    9.230         9.230
20          5.323        6.070        9.230         9.230
50          2.083        2.380        8.808         9.230
==========  ===========  ===========  ============  ============

The tape image gives the same hot-spot figures and uniform figures within 0.3%. At the 10 us design point 6 M CCWs/s holds on one device for chains of 1 to 8 CCWs at the device's own dispatch rate, 21% above it, where 16 windows of W = 8 gave 6.68 M (71e7608). On one device it holds up to a round trip between 10 and 20 us for chains of 1 to 8 CCWs (5.32 M at 20 us, 3.69 M with 16 windows of W = 8) and just above 20 us for long chains (6.07 M). Spread over the four slices it holds up to 50 us, where the uniform mix of short chains carries 8.81 M (6.21 M before).

Latency
~~~~~~~

The rated load is 6 M CCWs/s offered at the front pins. The 2 us bound applies at the rated load, in every mix. It is 150 engine clocks.

On an idle engine a first command without DH takes 808 ns from the last bit of its frame at the front pins to the first bit of its record at the back-end pins, which is 61 engine clocks. The parts of that path are given below, each in its own clock, as the top-level test ``path_trace`` measured them on the RTL of 317f07b (``Vtb_top +test=path_trace +seed=1``, the same figures in both images):

============================================================  ========  ======  =====
Part                                                          Clock     Clocks  ns
============================================================  ========  ======  =====
Front receiver, deskew and gearing, to the frame's last beat  front RX  6.3     52.6
Frame check and CRC, to the commit into the receive FIFO      front RX  2       16.7
Receive FIFO crossing into the engine clock                   engine    3.5     46.1
Receive FIFO read to ``fr_iu``                                engine    3       40.0
``fr_iu`` port register                                       engine    1       13.3
Classifier check, lookup, pick, read, action, execute stages  engine    6       80.0
Classifier admission, execute stage to the op bus register    engine    5       66.7
Classifier op FIFO                                            engine    2       26.7
Op link                                                       engine    1       13.3
Slice op FIFO                                                 engine    1       13.3
Slice, command op from P to W                                 engine    9       120.0
Slice, dispatch pop from P to W                               engine    10      133.3
Slice record FIFO                                             engine    1       13.3
Record link                                                   engine    2       26.7
Scheduler head, estimate and choice                           engine    1       13.3
``bd_rec`` port register                                      engine    1       13.3
Shell register slice, first row written into the ring         engine    1       13.3
Ring crossing into the transmit clock                         back TX   4.4     36.7
Framer, to the start of the frame                             back TX   8       66.7
Output register to the pins                                                     2.8
Total                                                                           808.2
============================================================  ========  ======  =====

The engine's own part, from ``fr_iu`` to ``bd_rec``, is 40 clocks. A credited command waits 7 clocks instead of 5 between the execute stage and the op bus, for the reorder buffer's delivery token, so it takes 42 engine clocks and 824 ns in all. A data header that completes its CCW waits 9, because the command that it frees leaves the reorder buffer ahead of it, so it takes 44 engine clocks and 856 ns (``path_trace`` on the RTL of ec3083d, 856 to 859 ns over seeds 1 to 3 in both images). The transmit ring publishes a record with its first row, so the framer starts while the later rows are still being written. The crossings move with the phases of the link clocks, and over seeds 1 to 3 the first command takes 796 to 809 ns. Each time is taken at the first edge of the part's own clock that sees its valid, so the three crossings include the wait for an edge of the receiving clock.

The classifier's share of the fixed path, from the clock in which ``fr_iu`` takes an IU to the clock in which its op is offered to the slice link, is at most:

==========================================================  ======
IU                                                          Clocks
==========================================================  ======
first or retried command, data header without a window      13
credited IU that completes its window's in-order run        15
first IU held behind it, counted from the IU that frees it  17
command held for its data header, counted from that header  15
data header that frees its command                          17
==========================================================  ======

The figures hold with the classifier otherwise idle. Behind other traffic an IU also waits for its turn in the token queue.

Under the rated load the path is longer. The median of the rated runs of ``make rate-mix`` at 5276664, before the op link, classifier and shell cuts of 719b370, ef412a7 and 179e807, was about 0.97 us, which left about 1.0 us, or 7 dispatch slots of one device at 7.5 M/s, for waiting behind earlier CCWs of the same device. With the cuts and the hold of a credited command for its data header ("Reordering") the median of the rated uniform row was 834 ns and that of the out-of-order row about 895 ns (run record "Out-of-order latency at the rated load, ec3083d").

A late IU can release W = 4 CCWs of one device at once. The first of them takes the credited path of 824 ns, and the slice dispatches the others 10 clocks apart, so the last leaves the slice 30 clocks (0.40 us) after the first and reaches the back-end pins about 1.22 us after the release on an idle link. That leaves about 0.78 us, seven record times of 108 ns on the back-end link, for waiting behind other releases. With W = 8 the last of a release left 70 clocks (0.93 us) after the first and would reach the pins about 1.76 us after the release on the present path, so two releases that met on the back-end link would still miss the bound whatever the order of dispatch. Records with the same start reach the pins at least 796 ns after it for the first, the least fixed path, and 108 ns later for each one after it. The twelfth then arrives at 1.98 to 2.00 us, on the bound, and any 13 records with the same start miss it (2.09 us for the thirteenth). The scheduler's oldest-first order of "Dispatch" shortens these waits but cannot remove them.

In the out-of-order mix such releases meet on the back-end link. Late IUs come at the rated command rate, one every 166.7 ns, and each can release up to W CCWs, so eight of them in a row can release up to 32 CCWs in 1.33 us while the link carries 12 records in that time. The queue that builds on the link then lasts longer than the 1.2 us that the bound leaves after the fixed path, whatever the order of dispatch. A cut of the fixed path moves every record of such a queue by the same amount, so the engine's 40 clocks would have to lose about 15 (200 ns) for the worst burst seen so far and more for a longer one. Only a faster back-end link or an engine that holds the channel back by its own backlog would bound this wait, and neither is in the design, so the bound is not met in the out-of-order mix.

A CCW also waits behind the CCWs ahead of it on its device, whatever their exchange. A credited command with DH is held in the classifier until its data header arrives ("Reordering"), so the CCWs ahead of a CCW are always ready and none of them waits for a data header that the channel sends late. A first command with DH joins its device queue at once, and can still hold its device until its data header comes.

Above the rated load the surplus waits inside the engine, and the bound does not hold. In the hot-spot mix it waits in device 0's queue, which fills to the credit bound of 32 x 4 credited CCWs plus one first command for every exchange that opens, over 15 us of queue. In the uniform mix the front link and the back-end link both top out at 9.23 M CCWs/s, and the surplus waits in the device queues for the back-end link. The inbound crossing FIFO stays nearly empty in both cases. Its XOFF was never asserted in the saturated runs of ``make rate-rt`` and ``make rate-mix`` at 4d904b7, and raising it at 7 used entries instead of 49 changed no figure of them, so a lower XOFF threshold cannot move this wait to the channel's side. That would need the engine to hold the channel back by its own backlog of CCWs waiting for dispatch. The saturated runs therefore report their latency against 2 us as a miss.

A CCW that arrives after either link returns waits at most one clock for the slice's return sweep. It never queues behind a CCW whose data header can no longer come, because a CCW with DH of an exchange marked at a front loss is freed when it reaches the head of its device ("Link loss"). Before that rule a first command of the tape link-loss mix (seed 1, RTL of 317f07b) waited 7.59 us behind such a CCW, until the sweep reached its slot 18.6 us after the return. With it the row's longest latency was 1.41 us (seed 1, RTL of 6ddc2aa, ``tb/top/run_suite.sh`` on that row alone). No CCW waits for the back-end link, because the exchanges open at its loss and the first commands of the outage are ended ("Link loss"). A CCW that arrives after both links are up therefore queues only behind other CCWs of that time, and it is judged like any other.

Latency and traffic mixes
-------------------------

The latency of a CCW runs from the last bit of its command frame at the front-link pins to the first bit of its dispatch record at the back-end pins. For a CCW with DH it runs from the later of its command frame and its data-header frame. A first dispatch must follow the CCW before it in the chain, so the latency of CCW k starts at the later of its own frames and the start of CCW k - 1. The wait for an earlier IU of its own exchange that the channel sends late is therefore not counted. Every wait inside the engine after that start counts, including queueing behind earlier CCWs of the same device (whatever their exchange, and also while such a CCW waits for its own data header), the dispatch of the other CCWs that the same late IU released from the reorder buffer, and waiting for room on the back-end link. Waits that the far ends impose are excluded. These are back-end XOFF and a retried CCW's wait for the channel to re-send it. The figure reported is the distribution over all CCWs of a run, its 99th percentile and its maximum, against 2 us.

The rate reports also give three figures that are not judged: the latency from the CCW's own frames alone, the latency from the last IU that the CCW needed, which is the latest frame among its own, those of the CCWs before it in its chain and those of the CCWs queued ahead of it on its device, and the latency less the time that back-end XOFF was on during the CCW's wait.

The rate runs use these mixes, each at the rated load and at full offered load (the channel sends as fast as credits and the link allow), with RT = 10 us:

==================  ==================================================================
Mix                 Traffic
==================  ==================================================================
uniform             devices uniform over all devices, chains of 1 to 8 CCWs, 25% of CCWs after the first with DH
hot spot            as uniform, every exchange on device 0
hot device shared   as uniform, half of the exchanges on device 0
all-write           as uniform, every CCW but the first with DH
out-of-order        as uniform, each IU taken at random from the first 48 waiting, across exchanges
retry               as uniform, 3.5% of completions ``CS_RETRY`` and 0.2% ``CS_ERROR``
retry with XOFF     as retry, back-end service of 1 to 3 us and back-end XOFF at 16 queued records
link loss           as uniform, front and back-end far-end resets in turn, each 100 us after the link before it is up again
tape retry          hot spot with 3.5% ``CS_RETRY``, tape image only
==================  ==================================================================

The channel keeps 256 exchanges open. The window opens 120 us into the traffic and lasts at least 2 ms, and long enough for 4,096 exchanges to pass through each slice that carries traffic, so that slots and queue entries wrap. A link takes about 120 us to train, so a pace of a front and a back-end loss every 200 us would leave the links down most of the time. At 3.5% retries the back-end link carries 242 MB/s (67%) and the SRAM 43.0 M words/s, both within the headroom of "Budgets".

A run meets its targets when:

* at full load, it dispatches at least 6 M CCWs/s over the window. At the rated load the channel must be able to offer at least 99.5% of 6 M commands a second, and the engine must dispatch at least 99.5% of what was offered in the same window, because exact pacing can leave one command less in a window. The link-loss mix is counted over the time both links are up. At the rated load it must instead dispatch at least 99.5% of the commands offered in the window, leaving out the commands of exchanges that a link loss ended, because "Link loss" ends those without dispatch;
* at either load, no CCW dispatched in the window has a latency above 2 us, leaving out the CCWs whose wait overlaps back-end XOFF or, in the link-loss mix, the time a link is down or training. Back-end XOFF lasts from the back-end raising it to the end of the first intact frame without it at the engine's pins. A CCW that arrives after XOFF has cleared, or after both links are up again, is judged, and a run in which no CCW is judged misses the target. Since no CCW queued during a back-end outage is dispatched after it, such a CCW waits only behind traffic of its own time.

The round-trip runs of "Windows and the channel round trip" are judged on the rate alone, and only up to the design point.


Protocol models
---------------

The rules above were checked with five Murphi models (models/murphi, run by ``make model``) at the smallest sizes at which requests collide. Each run explores every interleaving and must end with no error. The same target also runs planted faults, each a rule below undone or one check's condition broken, and each of those runs must report its own error.

The message model (messages.m) has the channel, the front link in both directions with two IUs in flight each way, the classifier with admission, park and reorder buffer, one slice with its device queue, credits, windows, retry and ending rules, the back-end link with two records and two completions in flight, and a back-end that executes in order with the hold rule of either image. One device, one slice and two or three exchanges are modelled:

* two exchanges of 3 and 2 CCWs, 2 slots, 1 window of W = 2, one data header (on CCW 1, or on CCW 2 in the ``dh-ahead`` runs);
* three exchanges of 2, 2 and 1 CCWs, 1 slot and 1 park place, with a data header on a chain end.

Each configuration runs in both images with one kind of far-end event at a time: one ``CS_RETRY``, one ``CS_ERROR``, one channel abort, one front loss, or one back-end loss with one retry. A third configuration, two exchanges of 2 and 1 CCWs with the data header on the chain end, has a front and a back-end loss in either order. The back-end loss ends every exchange open in the slice at once and holds its ``ST_LINK_ERROR`` until the link is up and no front loss is pending, which is the effect of the two sweeps at message level. A message that a state does not expect is an error. A data header carries its k modulo W (2) only, as the engine's carries k modulo 2,048, and the classifier widens it against the oldest data header still owed. Like the classifier, the model holds a credited command with DH in the reorder buffer until its data header has arrived and then delivers the two in one step (``HOLD_DH``), and an invariant requires that no credited CCW waits in the device queue for its data header. With the hold, the runs made again passed in both images, most with fewer states (the models' run record), a command delivered alone trips the invariant (fault-dh-alone), and the slice's ending of a marked exchange whose head waits for its data header is reached only with the hold off (disk-front-loss-unheld, fault-lost-dh), because the model's first commands carry no DH. The model checks that first dispatches follow chain order, that a ``ST_GOOD`` exchange saw exactly N + R dispatches, that the back-end executes each exchange in chain order and a tape device in delivered order, that exchanges are admitted in arrival order, that an exchange open at a back-end loss or admitted while the link is down has none of its CCWs dispatched and ends with ``ST_LINK_ERROR``, sent after the return for an exchange open at the loss, that no IU, completion or acknowledgement is credited to another exchange in a reused slot, that the queue and reorder buffer never overflow, and that from every state all exchanges can end and all slots be freed.

In the tape image the message model can also replay retries (``REPLAY``). Every dispatch record then takes the next tag and writes its command, named by its exchange and k, into a store ring of ``STORE`` entries (1, or 2 with lost writes). A ``CS_RETRY`` carries the tag back, the slice sets the replay requested state and sends a request that travels with the records, and the retry manager answers on the slice's answer link with the stored command or a refusal. The manager takes a request only while the answer link is empty, and the link is cleared at a back-end loss. The slice takes a served answer like a re-sent command and a refusal as a retry event. A store write can be lost to a park write (``STORE_DROPS``). The replay runs pair one ``CS_RETRY`` with one other far-end event (none, a back-end loss, a front loss, an abort or a ``CS_ERROR``), run the admission configuration with a retry and an abort, and run chains of 2 and 1 CCWs with two retries. Their covers require a served and a refused answer in every replay run, a refusal for a marked exchange where a front loss is allowed and one CCW retried twice where two retries are. The model checks in addition that a served answer carries the command of its own k, that no CCW of an ended exchange is dispatched and that no answer reaches another exchange in a reused slot. Without ``REPLAY`` the tape runs stand for a store that refuses every request. In the run of ``make model`` at a853893 the eight replay runs passed with 27,352 to 5,594,706 states (``tape-replay-abort`` the longest, 162 s), each of the six replay faults gave its error, and every other run and fault gave its expected result, 70 in all. With the answer link the eight replay runs were run again and kept their state counts, the seven replay faults, fault-replay-kept included, gave their errors, and the replay path model's three runs and four faults gave their expected results (the models' run record). The rest of ``make model`` was not run again.

The message model can also keep IUs inside the engine at a front loss (``INSIDE``, 2 places between the link and the classifier, with the park behind them). An IU takes the front-loss count when it enters those places, so an IU still on the link at the loss is lost with it. ``OPS_IN_ORDER`` puts the loss and return ops into the same places behind the IUs taken before them. Without it the ops act at the loss and return themselves, so they overtake every IU inside, as the ops at the classifier's output did in the RTL before the count rule, or with ``OPS_DELAYED`` they join the classifier's output at any point. ``RETURN_AFTER_LOSS_OP`` lets the link return only after the loss op has reached the slice. ``LOSS_COUNT`` is the front-loss count rule of "Link loss", whose marking acts at the loss and whose return op is delayed. Under it a slot takes the slice's count when the sweep makes its status, an acknowledgement is taken only with its slot's count (``ACK_BY_STATUS_COUNT``), a first command with an older count takes no slot (``OLD_FIRST_ENDED``), the up op starts the sweep only with the slice's count (``UP_OP_COUNTED``), the front-up sweep passes each slot once, in any order, while the slice takes the link as up, and a status that a slice makes while the link is down is discarded. A first command of an older count that opens a slot the sweep has passed is ended at once. A back-end loss gives each exchange that it ends the count before the last fall, and the back-end return sweep passes each slot marked at the return, once the slice has taken the front link's return. A back-end loss or return waits while a count sweep is due, as its op waits in the slice's op port. The park manager's refusals, busy statuses and endings of parked heads with an older count wait in its status FIFO of ``PARK_STATUSES`` places (1) while the link is down (``PARK_STATUS_HELD``), a parked head with an older count is ended only with the link up, and the classifier holds a first command while that FIFO is full. With ``LATE_TAKE`` the IUs on the link at a loss are kept, and the engine can take them until the return with the count from before the fall (``STAMP_BEFORE_FALL``). An invariant checks that a slot is marked exactly while its count is older and its status unacknowledged, so the slice can compare counts instead of storing a mark. A ghost notes every exchange that the channel has open at a front loss and whose first command has left the link for the engine, or that the engine takes from the link during the outage, and an invariant requires that each has received a status once the engine is idle with the link up. A second status fails the channel's own check, which takes one status after a loss for an exchange that it has ended. A park status lost with the link at a fall is excused (``LOST_PARK_STATUS_EXCUSED``), because the rule does not make it again. ``MARK_IN_LOSS`` marks every first command taken between the loss and return ops. A ghost notes the count at which the channel started each exchange, and the model asserts that no marking reaches an exchange started after the return. The runs with one front loss use chains of 2 and 1 CCWs (and the admission configuration), one of them adds a ``CS_RETRY`` and one a back-end loss. The runs with two front losses use three one-CCW exchanges with 1 slot, 1 park place and 3 places inside, the smallest configuration in which an acknowledgement outlives a second loss, and with 2 places two one-CCW exchanges with 2 slots, chains of 2 and 1 CCWs, and the admission configuration with chains of 2, 1 and 1, because with 2, 2 and 1 it ran past 300 s. Their covers require a first command taken before the loss still inside after it, with delayed ops an exchange of the return open before its return op, and with two losses an up op still on its way after the next fall and, with 3 places, an acknowledgement taken before one loss still inside after the next. Under the count rule they also require a park status held while the link is down, a first command held for room in the status FIFO (where older first commands are refused), a parked head with an older count after the return (where exchanges outnumber slots) and, with a back-end loss, an exchange that it ended kept quiet by its count. The earlier runs keep ``INSIDE`` at 0 and their state counts. In the front-loss lines of ``make model``, run with the model of d31ae2b, every run passed and every planted fault gave its error, the two-loss runs with 256,486 to 9,116,029 states (``disk-loss-count-twice-short`` the longest, 240 s), and reset-loses-park-status gave the error of its finding (the models' run record). The rest of ``make model`` was not run again.

The link model (link_replay.m) has one direction of go-back-N with 5 IU frames, sequence numbers modulo 4, a window of 3, a 2-entry crossing FIFO with XOFF, frames corrupted or lost and headers lost on the return path, and timeouts at any time. It checks in-order, exactly-once delivery and that every frame is finally delivered and acknowledged.

The pipeline model (slice_pipeline.m) follows the slice of "Engine slice pipeline" clock by clock: ten stages, the DEV, EXCH, LINK and ENTRY tables with reads in S0 and S3 and writes in W, the forwarding from W and the write history merged in M and X, the raw DEV read of a dispatch pop and its replay, the FREE and READY FIFOs with their one-clock delay and the READY take in P, 2 slots, 1 pool entry and 3 operations of any kind in any clock (pops free). It checks that every word used in X equals the word of sequential execution, that pops follow the queue order, and that a device is listed exactly when its head is ready.

The back-end drop model (back_drop.m) has the back-end level with 4 falls and any returns, the park manager's fall count and pending loss op, up to 4 loss ops on their way to W and one slice's count and drop flag, with the count modulo 16 rather than the engine's 2^16. A record can be made in any state. It checks that no record reaches a live link before the loss op of every earlier fall has passed W, that the slice drops only while some fall is not yet covered, and that from every state the drop can end. With 16 falls in a run it still passes, and with 17 an op can wait behind 16 further falls and the model finds the alias (fault-drop-wrap), as the engine's count would after 65,536.

The replay path model (replay_path.m) has the resources between a tape replay request and its answer, for two slices. Each slice has a record queue of 2 places for its record FIFO, record link and scheduler queue together, an op queue of 1 place for the classifier's op FIFO, the op link and its own op FIFO, a side link of 2 places from the park manager, and an answer link with its answer register. The channel sends IUs to either slice at any time, the back-end takes records whenever it does not hold XOFF, which it raises and lowers at any time, two ``CS_RETRY`` completions and one acknowledgement come to either slice, and one slice can start a context recovery whose sweep writes 2 abort records before the op port reopens. The scheduler hands a request head to the retry manager when the ready allows and passes over it otherwise, and the retry manager holds one request. Every operation of a slice needs record room, but an answer does not. The model checks that no answer waits in the retry manager and that from every state every recovery can end and every request be answered. With the answers on the side link and through the op port, as the first design had them, it deadlocks in a recovery (fault-path-side-link), and also without one, when a second request waits at the scheduler head while the first answer waits behind an IU that the slice cannot take for lack of record room (fault-path-xoff). A park op then also takes the answer's place in the side link (fault-path-park-op). With the answer link but an answer that needs record room it deadlocks again (fault-path-room). The rule that a slice makes no request during a recovery is not needed for progress, since the model passes without it (``replay-path-asking``).

Findings and decisions:

* The acknowledgement of a final status must reach the slice behind every IU accepted before it. Otherwise a credited IU sent before the channel saw the status is taken by the next exchange in the slot. The models deliver it in order. The engine's rule of "Ending an exchange" depends on the order kept by the shell.
* An exchange that ends early sends an abort record when the back-end may hold for it, even with none of its CCWs at the back-end. Otherwise the back-end holds the slot, or the tape device, for ever.
* A credit window is kept until the chain end is dispatched, for the data header of the chain end and for the queue bound.
* A back-end loss ends an exchange with a retry pending. Otherwise later CCWs run before the re-sent one.
* A back-end loss ends every open exchange, and a first command admitted while the link is down is ended at once. With the earlier rule, which ended only exchanges with CCWs at the back-end or a retry pending, a first command admitted before the loss was dispatched after the return (fault-back-all), and with the admission left as it was a first command taken during the outage was queued and dispatched after it (fault-back-refuse). Each is a scenario of the reference model and a slice test.
* The far end ends its exchanges on its own at a front loss and drops statuses for exchanges it no longer holds, including the repeated ``ST_LINK_ERROR``.
* An exchange marked at a front loss sends nothing until the sweep after the link's return reaches it. With that sweep run slot by slot beside other traffic, a pop taken during the loss raised the credit target, and a credit went out after the return for an exchange that the channel had already ended.
* A marked exchange whose head CCW waits for its data header is ended by the slice at once. The model asserts that the channel has then ended the exchange and has no data header of it on the link. Applied to an exchange that is not marked, the rule trips that assertion (fault-lost-dh). The model has no clock, so it cannot show the wait that the rule removes, which the slice test ``dh_hold`` measures.
* A loss op must name the falls it covers. With one drop flag that any loss op ends, an op taken before a second fall reached W after it and the slice sent records to the returned link (fault-drop-flag, the slice test ``back_twice_ops``). With the count taken at the first fall of a merged op rather than when the op is taken, the slice kept dropping after every fall was covered (fault-drop-merge). With the count modulo 2, an op that waited behind two further falls ended the drop early (fault-drop-alias).
* A refused replay goes back to the slice, which makes the retry event itself. With the retry manager handing it to the status builder, as the first design had it, the slice's abort status reached the channel first and the ``IU_RETRY`` followed for an exchange that the channel no longer held (fault-replay-direct, with the store overwritten by the other exchange's dispatch). After a front loss it would also break the quiet of a marked exchange.
* A slot is not freed while its replay is requested. Freed when its last count reached zero, the slot of an aborted exchange went to the parked exchange and the answer reached it (fault-replay-free). The sweep at a back-end loss clears a requested replay, whose request was lost with the records, and without that the slot was never freed (fault-replay-orphan, liveness).
* An entry is served only while it holds the request's tag (fault-replay-stale gives the other exchange's command), an answer for an ended exchange queues nothing (fault-replay-ended dispatches k for the aborted exchange), and a served replay sends no ``IU_RETRY`` (fault-replay-both gives k a third dispatch).
* An answer on its own link is no longer ordered ahead of the loss op, as it was on the side link, so the answer link is cleared at a back-end loss. Kept instead, an answer reached the slice after the loss op's sweep had cleared its requested replay (fault-replay-kept).
* The model's back-end first took an abort record only with room for all its ``CS_ABORTED`` completions at once in the two-place link. With a retry and an abort in one run, which no configuration had combined, an exchange with three records at the back-end behind another exchange's retry hold stopped it for good, with or without replay. A back-end sends those completions as its link takes them, and the model now does the same, which raised the state counts of every run with abort records.
* The park manager's statuses of an outage must wait for the return. Discarded while the link was down, as the rule first had them, the refusal of a first command of before the loss left its exchange without a status after the return (fault-loss-park-hold). The classifier's hold is needed too, since without it the status FIFO overflows in the same case (fault-loss-park-room). A status that the status builder took before a fall is still lost with the link, and the rule does not make it again. An exchange answered with ``ST_BUSY`` just before a loss therefore gets no status after the return, although the channel had it open at the loss (reset-loses-park-status, in the admission configuration). The ending status of an exchange with a slot is made again in that case, because its acknowledgement never came.
* With the count rule a back-end loss marks an exchange by the count before the last fall. Given the slice's count instead, its ``ST_LINK_ERROR`` went out before the back-end returned (fault-loss-count-back).
* IUs taken before a front loss must be taken as such. With the ops acting at the loss, as in the RTL before the count rule, a first command still inside the engine opened an unmarked slot and sent a credit after the return for an exchange the channel had ended (fault-loss-overtake, and on the same direct path in the admission configuration, fault-loss-overtake-admission). No counterexample goes through the park, and no cover requires a first command of before the loss to wait there. With the ops in order through the classifier's input the same credit went out when the link returned before the loss op reached the slice (fault-loss-early-return), and the ordered rule passes only with that return held back (``disk-loss-ordered``). Marking the first commands taken between the loss and return ops marked an exchange that the channel had opened after the return and that passed ahead of the return op (fault-loss-mark-first). The front-loss count rule passes with the return op anywhere (``disk-loss-count``).
* An acknowledgement taken before a front loss can reach the slice after the loss has marked its slot and the sweep has made the status again. Taken as an ordinary acknowledgement it acknowledged a status not yet sent (fault-loss-count-ack, now an acknowledgement taken whatever its count). The first form of the rule freed the slot on an older acknowledgement while the slot was still marked. With two losses that freed a slot reused by a marked exchange that had resumed from the park (fault-loss-ack-reuse, three one-CCW exchanges with 3 places inside). An acknowledgement is now taken only with the count of its slot's latest status, which passes with the first commands of an older count admitted as before (``disk-loss-count-twice-admitted``) and with them ended without a slot.
* An IU on the link at a front loss that the engine takes after the fall with the new count is an IU of the return to the rule. A first command taken that way sent ``ST_GOOD`` after the return for an exchange that the channel had ended (fault-loss-late-stamp). With the count from before the fall it passes (``disk-loss-count-twice-late``).
* An up op that passes the classifier after a later fall started the sweep in the outage. Its ``ST_LINK_ERROR`` was discarded and the slot was never freed (fault-loss-up-late, liveness). The sweep starts only on an up op with the slice's own count.
* A transmitter sends a header at least every 256 beats.
* An abort that crosses the ending status is dropped.
* The models allow credit IUs to be merged (each carries the current L), which the specification does not require.
* A data header's k modulo W is enough to name its CCW, since its CCW lies from the oldest data header still owed to L - 1. With a modulus of W - 1 the data header of CCW 2, sent ahead of command 1, is taken for CCW 1's.

What the models leave out:

* more than one device or slice, more than one far-end event in a run but for the front and back-end losses of the short configuration, chains longer than 3 CCWs, and exchanges that reuse an OX_ID;
* in the message model, the time a back-end loss takes to reach the slice, in which records go into the dead link. The back-end drop model has that time but no exchanges, records or back-end counts, only the drop flag they depend on;
* in the runs without ``INSIDE``, IUs that the engine took before a front loss and that reach the slice after it. The ``INSIDE`` runs have them but keep 2 or 3 places for the receive crossing, classifier and park input together, one or two front losses, a back-end loss in one run and no abort or ``CS_ERROR``, and their acknowledgements travel in order with the IUs where the engine releases them by its tag epochs. Their sweeps pass the slots once in any order, so they show a slot marked after the sweep has passed it but not a sweep position kept over a fall. The back-end loss and return act at once, and only while no count sweep is due. The park manager's status FIFO has 1 place with no latency or room margin, the status builder takes the park manager's level, and a park status made with the link up and the FIFO empty goes straight to the link. The classifier and the slice act in one step, so a first command admitted before a fall never reaches its slice after it. The count is unbounded there, where the engine's wraps, and the park keeps the whole count. The shell's order of the level and the first IU at a return, the front-loss sweep's kick and the reset values are not modelled. With two losses only the runs with one-CCW exchanges have 3 places, because the others take 183 to 240 s with 2;
* the reorder buffer's own timing, the status builder's queue and the scheduler's order across slices, which the message model treats as atomic steps;
* both link directions of one endpoint together, link loss inside the link model, and the 256-beat and 512-beat timers, which are nondeterministic there;
* in the message model's replay runs, the faults that a review of the replay design found in its first form (a slice in context recovery with a request waiting, and a park op taking the answer's place in the side link). The message model has one slice, no op port that can close, no context recovery, no record room and no park ops, and its slice takes every answer at once, so it cannot show either case. The replay path model shows both;
* in the replay path model, the record room that the slice keeps from its pops (its record queue can fill with dispatch records, which the engine's cannot, so the engine needs abort records or further requests to reach the states of fault-path-xoff), completions that end exchanges, the event FIFO (an answer is taken whenever it is there), link losses, time, so also the scheduler's three clocks between requests, the exchanges and their states, and a back-end that stops executing while its completions wait;
* in the message model's replay runs, the store's row sharing with the park other than as a lost write, single-bit and uncorrectable errors in the store, tags that wrap, the retry manager's single request register with its per-slice ready and the scheduler passing over a request it cannot send (which the replay path model has, without their timing), the no-request rule while a slice drops its records (the model's back-end loss is atomic and no completion comes while the link is down), a channel that re-sends a command without ``IU_RETRY``, a back-end that retries an exchange with a retry in progress, the engine reset and the replay loop's time. The front-loss replay run uses chains of 2 and 1 CCWs, because chains of 3 and 2 ran past 300 s;
* in the pipeline model, the window, sweep, acknowledgement and abort operations (modelled as one generic EXCH operation), ECC, the output FIFO back-pressure, slot closing and more than 3 operations. A run with 4 operations was made once and passed (21 M states, 232 s), and is too long for ``make model``.
