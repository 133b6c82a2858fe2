Engine slice pipeline
=====================

The slice is one in-order pipeline of ten stages that accepts one operation per clock. Every operation reads its table words early, corrects them, computes the new words in stage X from the newest values and writes them back in stage W. A later operation on the same device, exchange slot or queue entry picks up the newer value from a forwarding network in X. Nothing waits for a hazard. The only hold-ups are output back-pressure and two issue rules, both described below.

Tables
------

Every table is a block RAM with one read port and one write port. Each word carries a Hsiao SECDED code, corrected on read and re-encoded on write.

==========  ===========  ============  ============  ===============================================
Table       Words        Data bits     Code          Contents
==========  ===========  ============  ============  ===============================================
DEV         512 (tape    128           2 x 64/72     head, tail, queue busy, listed, head slot, head
            128)                                     k, head retry flag, device sequence number
                                                     (tape adds hold, hold slot, position)
EXCH        1,024        146           2 x 73/81     exchange state, OX_ID, device, counts, credit
                                                     limit, window, last completed k, pending data
                                                     header entry and its CCW word, front-loss
                                                     count, 3 spare bits
ENTRY       2,048        64            64/72         CCW word and cache buffer index of an entry
LINK        2,048        38            38/45         successor entry of an entry, with the
                                                     successor's slot, k and retry flag
FREE        1,024        10            10/15         FIFO of free pool entries (1,024 to 2,047)
READY       512 (tape    9             9/14          FIFO of listed devices
            128)
WAIT        1,024        10            10/15         FIFO of slots waiting for a credit window
==========  ===========  ============  ============  ===============================================

Entries 0 to 1,023 are the reserved entries, entry s belonging to slot s. A first command and a retried command always use the reserved entry of their slot. Credited commands take an entry from FREE, and a dispatched or discarded pool entry goes back to FREE.

The device context caches the slot, k and retry flag of its head entry, and the LINK word of an entry caches the same three fields for its successor. A dispatch therefore knows the exchange slot of the head without a dependent read, and takes the new head's fields from the LINK word it reads anyway. The ENTRY word is only read for the record.

The record of a CCW with DH carries the data header's buffer index. The exchange keeps the CCW word of its pending data-header entry, so the data header rewrites the whole ENTRY word without reading it. The DH flag of that word is always set, so it is left out and restored on the write. The queued count takes 3 bits, since an exchange has at most W = 4 credited CCWs and one first or retried command queued. With the 16-bit front-loss count the word needs 143 bits. Two code words of 73 data bits and 8 check bits fill nine DP16KD of 1,024 x 18, one more than the two 64/72 words before, where a third code word would need ten. The CCW word stays in bits 0 to 30 and the count takes bits 34 to 49, both in the lower code word. The 3 bits left over (31 to 33) hold a second copy of the open, ended and acknowledged bits, which are bits 143 to 145 of the upper code word, and every EXCH write stores both copies at the table's write port.

The 32 credit windows are flops (a busy bit per window), as are the pipeline registers and the write history. The record, event and kick FIFOs (16 words each) are in distributed RAM, and the op and completion ports have two-word input FIFOs.

Stages
------

=====  ====  =======================================================================
Stage  Name  Work
=====  ====  =======================================================================
P      P     arbitration, FIFO takes, the chosen source and every candidate registered
S0     I     issue word formed from those registers, DEV read address (device number divided by 4)
S1     D1    DEV word out of the block RAM, registered raw
S2     D2    DEV corrected
S3     A     EXCH, LINK and ENTRY read addresses
S4     E1    EXCH, LINK and ENTRY words out of the block RAM, registered raw
S5     E2    EXCH, LINK and ENTRY corrected
S6     M     first half of the forwarding merge, comparisons on the merged words
S7     X     second half of the merge, all decisions, new table words
S8     W     ECC encode and write of every table, records and events formed and pushed into the output FIFOs, FIFO pushes, free and window pulses
=====  ====  =======================================================================

A block RAM write in stage W lands at the end of that clock, and a read whose address is presented in the same clock returns the old word. The EXCH address in stage A is the operation's slot, except for a dispatch pop, which uses the head slot from the DEV word corrected in D2. The LINK and ENTRY addresses in stage A are the DEV head, and only a dispatch pop reads them.

========  ============  ==========  ==========================================================
Table     Read address  Write       Written by
========  ============  ==========  ==========================================================
DEV       S0            S8          command, data header, dispatch pop, kick, completion (tape)
EXCH      S3            S8          every operation but a link-loss start or a kick
LINK      S3 (pop)      S8          command (tail link), retry (its own link)
ENTRY     S3 (pop)      S8          command, retry, data header
FREE      prefetched    S8 push     dispatch pop frees, command takes in X
READY     prefetched    S8 push     any operation that lists a device, taken in S0
WAIT      prefetched    S8 push     first command with CC set, taken in S0
========  ============  ==========  ==========================================================

Forwarding
----------

Each table word used in stage X is the newest of these, compared on the table address:

1. the word of the operation one ahead, which is in stage W when ours is in X;
2. the write history, which holds the words written in the last clocks;
3. the corrected word read by the operation itself.

The history is as long as the gap between the read address and stage X, so that every write the read could have missed is covered:

=====  ==================  ================================================
Table  Sources             Writes the read may have missed
=====  ==================  ================================================
DEV    W, H1 to H7         writes in the clocks of S0 to S6
EXCH   W, H1 to H4         writes in the clocks of S3 to S6
LINK   W, H1 to H4         writes in the clocks of S3 to S6
ENTRY  W, H1 to H4         writes in the clocks of S3 to S6
=====  ==================  ================================================

The merge is split in two to keep it short in X. In M the corrected read word is merged with the history as it will stand one clock later (for DEV, the W register and H1 to H6 now become H1 to H7), and the result is registered. For DEV and EXCH the source is chosen one clock earlier still, in S5, as a one-hot select. That works because DEV and EXCH are written back by operation kind, so the write enable of the operation in X is known before its decisions. In X only a two-way choice is left, between that result and the W register, selected by an address match that was also registered in M together with the write enable of the operation ahead. Each of these selects has a copy for the wide words (the new words and the record fields), so that the one feeding the decisions drives fewer loads.

LINK and ENTRY are written only on some decisions, so the write enable of the operation in X is not known early. Their history sources (H1 to H3) are still chosen in S5 as one-hot selects. The address that the operation in X may write is compared against the head in S5 and again in M, each candidate address on its own ahead of the choice between them, and each match is combined with that operation's write enable one clock later, when it is a register. The FIFOs need no forwarding, because a push is visible at the FIFO output one clock after stage W at the earliest.

The X-to-X loop is the timing-critical path: the W register, through the two-way choice and the update logic, back into the W register. To keep it short:

* comparisons on a merged word (device, OX_ID, k against L, zero and one counts, DEV head) are made on both candidates, so X only chooses between two results;
* for the W side, a field that the operation in X may change is compared in M against every value it can take, and X picks the result by selects that the operation in X registered. This is done for the OX_ID and device (the opening command's own, or the word it merged), the credit limit (unchanged, one up, set by a window, zero on opening) and the DEV head (unchanged or the new entry). "The word it merged" is the merged word of the operation in X, so its compare does not wait for that operation's select;
* the slot's front-loss count in the W word is the one the operation ahead merged, its own first command's, the slice's count or the one before, chosen by what that operation wrote. Each is compared in M with the slice's count and with the CCW index of an acknowledgement, and X picks the two results by the choice that the operation ahead registered. On the history side the merged count is compared in M. A fall in the clock of M makes every count old;
* the zero and one flags of the queued and back-end counts are registered with the W word, from the flags of the operation that wrote it and its step (one up, one down, cleared or unchanged), so no count is compared on the W side;
* DEV and EXCH are written back by every operation of a kind that may change them, changed or not, so the write enables do not wait for the decisions;
* a pop's outcome is prepared against the head the pop read, which is the only head it can dispatch. On the history side four flags are registered in M: the head is still the device head, the exchange can take it, the head waits for its data header, and it waits for the data header of an exchange that is not marked at a front loss. On the W side they are formed from the bits of the W word and the compares made in M. The word ahead of a pop was never written by a pop of the same device, because a device has at most one pop in flight, so its head is the head it merged or the new entry it set;
* the checks of a credited command on the history side (slot usable, OX_ID and device, no data header pending, chain end not delivered, window held) are one flag registered in M, beside the k test. On the W side OX_ID and device are one compare per candidate;
* the step of the queued and back-end counts (one up or one down) is chosen by the operation kind, so the adders cannot be shared behind a decision;
* the slot-free check is computed from the old word and a few decisions, not from the new word. Only an exchange that has already ended can be freed, and no enqueue, dispatch or early end can happen to it in the same operation;
* X registers its decisions, and W forms the records, events and pulses from them.

Operations
----------

Arbitration in P is by fixed priority: window assignment, completion, device kick, dispatch pop, then sweep step and op port. While a sweep runs after the front link has returned, the sweep step and the op port take turns in the clocks where both wait. An operation is issued only if the record, event and kick FIFOs have room for it and every operation already in flight, since each operation makes at most one entry in each. The op and completion ports each have a two-word input FIFO, so their ready signals are registered.

P registers its choice as a one-hot word and every candidate (op port, completion, WAIT head, free window, kick, READY head, sweep slot) unconditionally. S0 forms the issue word from these registers. The arbitration then drives only a few flip-flops and the FIFO takes, not the 300-bit issue word and the DEV address.

=============  =========================  ===================================================
Operation      Reads                      Effect in X
=============  =========================  ===================================================
command        DEV, EXCH                  checks, then appends the CCW (or places a retry at the head)
data header    DEV, EXCH                  clears the pending data header, relists the device if the entry is its head
dispatch pop   DEV, EXCH(head slot),      dispatches or discards the head, advances the head
               LINK, ENTRY
completion     DEV (tape), EXCH           counts, ending, retry event
acked          EXCH                       status acknowledged, slot free check
control abort  EXCH                       ends the exchange with ``ST_ABORTED`` (OX_ID checked), or with ``ST_CONTEXT`` for ``OP_CONTEXT`` (OX_ID not checked)
window         EXCH                       gives a free window to the slot at the head of WAIT
sweep step     EXCH, DEV (context)        one slot of a link-loss or context sweep, or the clear of a slot whose EXCH word was uncorrectable
device kick    DEV                        lists a busy device that is not listed
=============  =========================  ===================================================

Every operation that changes EXCH ends with the slot-free check. The slot is freed (``free_valid`` for one clock, its open bit cleared) when its ending status has been acknowledged, nothing is queued, nothing is at the back-end and it is not waiting in WAIT.

Command
~~~~~~~

A credited command is dropped and counted if its slot is not open, its OX_ID or device is not the exchange's, k is not below L, no window is held, the chain end was already delivered or a data header is still pending. Otherwise it takes the FREE head, writes its ENTRY word and is linked behind the tail (a LINK write at the old tail) or becomes head and tail of an empty queue. The exchange counts it as queued. With DH set the exchange records the entry as its pending data header. With CC clear the chain end is delivered, and no credit follows.

A first command opens the slot (dropped if the slot is already open) and uses the reserved entry. With CC set the slot is pushed into WAIT.

A retried command with the exchange's OX_ID and device is placed at the head on the reserved entry, which is free because CCW 0 has been dispatched. Its LINK word takes the old head and the head fields cached in DEV, and DEV caches the retry as its head. A retried command while one is pending, or one that no retry event asked for, ends the exchange with ``ST_PROTOCOL`` and the command's k, and is not queued.

Data header
~~~~~~~~~~~

The data header clears the pending data header of its exchange and writes the ENTRY word of that entry with the stored CCW word and its own buffer index. If the entry is the device head and the device is not listed, the device is pushed into READY. A data header with none pending is dropped and counted.

Dispatch
~~~~~~~~

A device is listed (in READY, or with a dispatch pop in flight) whenever its queue is not empty and its head is not known to wait for a data header. The pop of a listed device takes the device from READY in P, so at most one pop per device is in flight.

The pop reads DEV without forwarding in S0 and uses its head for the LINK, ENTRY and EXCH reads in stage A. In X it compares that head with the head after forwarding. If they differ (a retry was placed at the head in the meantime), the pop is replayed: it changes nothing but relists the device. This is the only replay in the slice, and it needs a retried command for the same device within seven clocks ahead of the pop.

Otherwise the head is handled as follows:

* its exchange has ended: the entry is freed without a record;
* its entry is the exchange's pending data header: nothing is dispatched and the device is no longer listed until the data header arrives. If the exchange is marked at a front loss, the pop instead ends it as below (its status dropped in W while it is marked), and the entry is freed without a record;
* otherwise a dispatch record goes out with the device sequence number in word 5 (dispatches before this one) and ``cycle`` in word 7, with the RETRY flag for a retried entry. The exchange moves the CCW from queued to the back-end. A first dispatch raises L by one and sends a credit event while the window is held and the chain end is not delivered. The first dispatch of the chain end (CC clear in its CCW word) releases the window on ``win_*``. A retried dispatch clears the pending retry.

The pop frees a pool entry into FREE, takes the new head fields from the LINK word, and relists the device if the queue is still busy.

Because the next pop of the same device can only be picked after this one has passed W, a single device sees at most one dispatch per 10 clocks, 7.5 M CCWs/s at 75 MHz.

Completion
~~~~~~~~~~

A completion decrements the back-end count of its exchange (one on a zero count is dropped and counted). An ended exchange changes nothing else. Otherwise:

* ``CS_OK`` records k as the last completed CCW, and ends the exchange with ``ST_GOOD`` when the chain end is delivered and nothing is queued, at the back-end or pending a retry. The back-end completes the CCWs of one exchange in chain order, so this is the chain end completing;
* ``CS_RETRY`` sends a retry event naming k;
* ``CS_ERROR`` ends the exchange with ``ST_UNIT_CHECK``, the completion's k and sense;
* ``CS_ABORTED`` only decrements.

The exchange also keeps a hold bit for the back-end. ``CS_RETRY`` and ``CS_ERROR`` set it, and the next ``CS_OK`` clears it, because that is the retried CCW completing.

Ending early
~~~~~~~~~~~~

An exchange that ends other than with ``ST_GOOD`` sends its status event and releases a held window. It sends an abort record if any of its CCWs is at the back-end or its hold bit is set, since the back-end releases a hold only on that record. The record goes out behind every dispatch record of the exchange, since all records leave in pipeline order. Queued CCWs are discarded by the pop when they reach the head.

If the exchange still waits for a data header, its device is kicked: the device number goes into the kick FIFO, and the kick operation lists the device again if it is busy and not listed. Without it a device whose head waits for that data header would never be served, because only a data header lists it. A pop that ends the exchange lists the device itself and makes no kick.

Window
~~~~~~

A window operation is issued when WAIT is not empty and a window is free, and reserves the lowest free window in S0. If the slot still waits and has not ended, it gets the window with L = D + W (D is 1 if CCW 0 has been dispatched, else 0) and a credit event, and ``win_*`` reports the assignment. Otherwise the reserved window is returned.

Link loss
~~~~~~~~~

The slice registers the front link level (``front_up``) and counts its falls (``front_falls``) in the clock in which the park manager counts them. A slot's EXCH word keeps a count (``falls``), the count of its first command while the exchange is open. The slot takes the slice's count with every ending status that W sends, and the count before the last fall when the back-end loss sweep ends it. X writes the slice's count with every operation that is not quiet, status or not, so that the choice waits for no ending decision. That changes no count that is used again, because an open exchange that is neither marked nor acknowledged has the slice's count already. An exchange is marked while its slot's count differs from ``front_falls``, its slot is open and its status has not been acknowledged. A fall therefore marks every exchange received before it at once, and no step has to reach the slot.

A fall of the level, ``OP_FRONT_UP``, ``OP_BACK_LOSS`` and ``OP_BACK_UP`` each start a sweep of 1,024 steps, one per slot. ``OP_BACK_UP`` starts none while the front link is down (``front_down``, from a fall until the up op of its return starts the front-up sweep). A sweep step carries ``front_falls`` from the clock of its pick in its CCW index.

* Front loss starts at each fall once no back-end loss or context sweep runs, and abandons a return sweep or a front-loss sweep in progress (``front_loss_due``). It marks nothing. An exchange that has not ended and waits for a data header kicks its device, because a pop may have left its head unlisted before the loss. The op port waits until the sweep ends.
* Front up starts only on an up op whose CCW index is ``front_falls`` while the level is up, and an older up op is dropped. It ends every marked slot with ``ST_LINK_ERROR``, and a slot that had already ended gets its status again as ``ST_LINK_ERROR``. The slot takes ``front_falls`` with the status. A step whose count is older than ``front_falls`` does nothing, so the steps of a sweep abandoned at a fall, still in the pipeline, end nothing into the lost link. ``front_reached`` follows the steps in X and is cleared at each fall. This sweep runs beside the traffic of the returned link. It takes the clocks that no other source uses, and every other clock while the op port also waits, so a command that arrives after the link returns waits at most one clock for it. It ends within 2,048 clocks plus the clocks taken by windows, completions, kicks and pops. A sweep step is issued only while the event FIFO, with the sweep's own steps between S0 and W (``sweep_in_flight``), leaves ``SWEEP_RESERVE`` = 8 event words free. Its ``ST_LINK_ERROR`` endings can come one a clock through a run of marked slots, far faster than the front link sends statuses, and without the reserve they held the event FIFO nearly full, so the op port's room check passed about one operation in 12 to 15 clocks and first commands after the return waited up to 4.9 us. With the reserve the endings wait in the sweep, and the sweep ends at the later of 2,048 clocks plus other sources and the link time of its statuses.
* Back-end loss clears the back-end count and hold bit of every open slot, and ends every one that has not ended, without an abort record, giving it the count before the last fall, which marks it. The W stage drops the events of these steps, so the ``ST_LINK_ERROR`` waits for a return sweep. When the operation reaches W, the record FIFO is emptied, because those records count as lost. From the fall of the back-end level the slice drops every record it makes, and a loss operation ends that drop only if its CCW index equals the slice's count of falls (``back_falls``), so an operation taken before a later fall leaves it on. The op port waits and no dispatch pop is issued until the sweep ends, so no count is raised behind it and no abort record is made from a count the loss has voided. After the sweep every exchange in the slice has ended, so the pops of the outage only free entries.
* Back-end up is a return sweep like front up, with the same sharing of the op port, the same ``SWEEP_RESERVE`` and the same count on its steps. It sends the ``ST_LINK_ERROR`` of every marked slot, which after a front-up sweep are only those that the back-end loss marked.

A return op taken in the clock of a fall starts no sweep, because its steps would be picked with the new count and run in the outage.

``back_down`` is set by the back-end loss operation in X and cleared by the back-end up operation in X, so every command behind either sees it in delivered order. A first command that finds it set opens its slot already ended, queues nothing and makes a ``ST_LINK_ERROR`` event with k 0. The slot is freed by the acknowledgement as usual.

A first command carries its own count in its CCW index, and its k is 0. One with an older count was admitted before the fall and opens its slot marked, unless the front-up sweep has passed its slot. It is then ended at once with ``ST_LINK_ERROR``, like a first command of a back-end outage, and its slot takes ``front_falls``. Whether it has passed is prepared in M from ``front_reached`` and the step in X. An acknowledgement carries its count in its CCW index too, and is taken only for an ended slot whose count equals it.

The two sweeps that hold the op port run while their link is down, and its retraining lasts far longer than a sweep (the specification's "Slice operations"). Nothing held behind them could be dispatched sooner. There is one sweep counter, so a loss or return operation that arrives while a sweep runs, or while a front-loss sweep is due, waits until that sweep ends. A status that a return sweep made before a fall stays unacknowledged with the older count, so the slot is marked at that fall and gets its status again after the next return.

A marked exchange is quiet until a return sweep reaches its slot (or a first command reopens the slot). Its operations change its state as usual, so it can queue, dispatch, complete and end, but W drops every event it makes: status, credit and retry. The sweep then sends its one ``ST_LINK_ERROR``. Without this a completion taken after the link returns and before the sweep could send ``ST_GOOD`` or a credit for an exchange that the channel has already ended on its own.

Its data header may never come, because the channel ended it at the loss. A pop that finds its pending data-header entry at the head therefore ends it and discards the entry, and a credited command with DH of a marked exchange kicks its device, since a head with DH is not listed when it is queued. The pop's take is prepared in M like its wait flag (``x_holds_pre``, the wait of an exchange that is not marked), so X still chooses between two results. Before this, a device whose head waited for such a data header was served again only when the front-up sweep reached the slot, which can be tens of microseconds after the return while the sweep waits for the front link to take its statuses.

Context recovery
----------------

The first uncorrectable word that an operation reads from DEV, EXCH, LINK or ENTRY, or that FREE, READY or WAIT fetches towards its head, starts a recovery of the whole slice (the specification's "Context errors"). The table flags are registered into ``ecc_uncorrectable`` with the code of the store, one clock after the flags. The list flags, the registered flag and then ``ctx_fence`` hold the fence, so no dispatch pop, window assignment, kick or op port operation is issued from the clock in which a list flag or the registered flag rises. ``op_ready`` is low while the registered flag or ``ctx_fence`` is up, so the slice takes no op from the classifier until the recovery ends. An op already in the two-word op FIFO waits there and is issued after it. A pop that reaches X while the registered flag or the fence is up dispatches nothing and changes no exchange (``pop_go``). That covers a pop that read a bad LINK or ENTRY word, whose flags come with M.

The recovery is a sweep of its own kind, ``SW_CONTEXT``, started once no other sweep runs. Its steps take every clock that no completion takes and the common room check allows, without the event reserve of the return sweeps. That reserve leaves six steps in flight in a pipeline of about ten, so a step could issue in only about two clocks of three. The steps read DEV too (device index = slot, for slots below the device count). When step 0 is in X, every operation issued before it is in W or beyond, so ``ctx_flush`` resets FREE, READY and WAIT and flushes the kick FIFO in that clock, and a push of the operation in W is lost with them. Each step then:

* ends the exchange with ``ST_CONTEXT`` and the store's sense if it is open and has not ended, with the abort record and window release of any early ending, and no kick;
* clears the queued count, the data-header wait and the window wait, so that the slot-free check needs only the acknowledgement and an empty back-end;
* clears busy and listed of its device and keeps the rest of the DEV word;
* pushes pool entry 1,024 + slot into FREE.

``ctx_done`` rises when the last step has left W. It frees every credit window and drops the fence.

The EXCH table gives its uncorrectable flag per code word (``exch_part_bad``), registered from the syndrome in E2 so that it is a register in M. The word read from the table is fixed in M ahead of the merge, so a forwarded word, which was written from fixed bits, is never touched:

* upper code word bad, lower clean: open, ended and acknowledged come from the copy, and the recovery starts;
* both bad: the slot reads as free, and the recovery starts;
* lower code word bad: the count is replaced by ``front_falls`` if ``front_reached`` (or the front-up step in X) has passed the slot, else by ``front_falls`` less one. The old and acknowledgement compares in M are made against those two values, not on the merged count. The recovery starts only if the clean upper word shows an open exchange that has not ended and waits for its data header, because the pending entry and its CCW word are lost. Otherwise the error is counted (``ecc_quiet``) and traffic goes on.

A bad EXCH word may also hold wrong counts. The operation that read it is the one in X while ``exch_bad_x`` is up, and its slot goes into ``bad_slot``. Only an upper code word in error sets ``exch_bad_x``, since the counts are there, and ``bad_lost`` notes that both were bad. That slot is not freed (``x_bad_slot``, registered in M, also for the operation just behind the faulty one) until a ``SW_CLEAR`` step has run on it. Its context step makes an abort record if the slot is open, or always if both code words were bad, whatever its hold flag and back-end count read (``followed_abort``). That record does not clear the hold flag in X, which keeps it off the X-to-X path, and the clear step zeroes the flag later. The step is issued when ``outstanding``, the dispatch records made less the completions taken, has been zero in the clock before, no sweep runs and the fence is down, and it zeroes the counts and hold bit of an ended exchange and frees its slot if acknowledged. Operations behind the step in X or W see the cleared word. A back-end loss clears ``outstanding``, and a first command that opens the slot lifts the hold.

Issue rules
-----------

These are the only cases in which an operation is not issued although its source is valid:

* the record or event FIFO has no room for it and the operations in flight (checked one clock late, with a margin of one word);
* a pop also waits unless 4 more record words would stay free. While the back-end link is down the record FIFO does not drain, and the loss op that empties it arrives through the op port behind commands, which still find room;
* a device is in READY only once, so its next pop waits for the previous one to pass W;
* no pop during a back-end loss sweep, no op port operation during a front-loss or back-end loss sweep, and no loss or return operation during any sweep or while a front-loss sweep is due;
* during a front-up or back-end return sweep the op port gives every other clock to the sweep when both are due, and every clock while the context fence is up;
* no window operation without a free window;
* no pop, window, kick or op port operation from an uncorrectable word until the context sweep has ended. Completions and a link-loss sweep in progress go on.

Tape context
------------

The tape image keeps the same queue discipline, one FIFO per device with retries at the head. Its DEV word adds three fields:

* position, the number of CCWs of the device completed with ``CS_OK``;
* hold, set by a ``CS_RETRY`` or ``CS_ERROR`` completion on the device and cleared by the next retried dispatch or a ``CS_ABORTED`` completion;
* hold slot, the slot whose completion set hold.

They mirror what the back-end holds and drive no output yet.

Event pulses
------------

``events`` carries one-clock pulses from stage W for the counters:

===  ==============================================
Bit  Pulse
===  ==============================================
0    command queued
1    data header accepted
2    dispatch record sent
3    retried dispatch (also counted in bit 2)
4    completion accepted
5    status event
6    credit event
7    retry event
8    abort record
9    slot freed
10   IU dropped by a slice check
11   dispatch pop replayed
12   ECC error corrected (any table)
13   ECC error uncorrectable (any table)
14   queued CCW discarded without dispatch
15   completion on a zero count, or no free entry
===  ==============================================

An uncorrectable word is used as read by the operations that reach X before the fence, and starts the context recovery above. The engine counts bits 12 and 13 of every slice as its events 17 and 18.

Reset
-----

After reset the slice writes every table word with a valid code word (DEV and EXCH cleared, FREE filled with entries 1,024 to 2,047), one address per clock for 2,048 clocks. Until then ``ready``, ``op_ready`` and ``cpl_ready`` are low.
