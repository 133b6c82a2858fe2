# Reference model of chain semantics

The model is a checker. It is told every event at the engine's pins in the order it happens, and it answers whether each output of the engine is allowed. At the end of a test it says whether everything the engine owes has happened. It covers the specification's information units, back-end records and completions, chain, credit and ordering rules and the link-loss rules, for both variants. It has no notion of time, so wherever two links race it checks the weakest rule that every legal interleaving meets.

The class `FiconModel` (ficon_model.hpp) needs nothing beyond the C++17 standard library. The testbench reaches it through the C functions of ficon_model_dpi.h, imported in SystemVerilog by ficon_model_dpi.svh. Every `int` result is 0 for an allowed event and nonzero for a violation, and `fm_error()` then gives the text. After the first violation a handle keeps its first message.

## Calling the model

| Function | Call it when |
|---|---|
| `fm_create(variant, window)` | at engine reset (0 disk, 1 tape; window is W, 4 in the specification) |
| `fm_channel_iu` | the channel agent first sends an inbound IU, in link order (not again on a link-level replay) |
| `fm_backend_dispatch` | a record (dispatch or abort) reaches the back-end pins |
| `fm_backend_completion` | the back-end agent sends a completion |
| `fm_channel_outbound` | the channel agent receives an IU from the front link (once, after link-level replay) |
| `fm_front_link(h, 0)`, `fm_back_link(h, 0)` | the far end of that link resets or its clock stops |
| `fm_front_link(h, 1)`, `fm_back_link(h, 1)` | the link is up again at the far end |
| `fm_engine_record` | a slice forms a record, from the dispatch tap (optional) |
| `fm_slice_op` | an op enters a slice, from the delivery tap (optional) |
| `fm_backend_execute` | the back-end agent executes a CCW or completes it as aborted, which forms its completion |
| `fm_watch_dispatch(h)`, `fm_watch_backend(h)`, `fm_watch_delivery(h)` | once, before the first event, to turn on the checks that need those calls |
| `fm_context_error(h, slice, store)` | the testbench has planted an uncorrectable word in a store of that slice (store 1 to 7, the sense byte of the specification's "Context errors") |
| `fm_context_exchange(h, ox, store)` | it has planted one in a classifier store or the park (store 8 to 12) that belongs to the exchange with that OX_ID |
| `fm_context_done(h, slice)` | the slice's recovery has ended, by the bounds of the specification, so that exchanges opened from then on get no allowance |
| `fm_watch_front(h)` | once, before the first event, to turn on the front tap's checks below |
| `fm_front_iu(h, words, bytes)` | `fr_iu` transfers an IU into the engine's port register |
| `fm_front_level(h, up)` | the front level at the engine's port falls or rises, reported after any transfer of the same clock |
| `fm_front_ack(h, tag)` | `ft_ack_valid` carries a tag |
| `fm_park_status(h, words, discarded)` | the status builder takes a status from the park manager (RX_ID 16'hFFFF), with `discarded` set when it drops it for a link that is down |
| `fm_status_owed(h, ox)` | asks whether the newest exchange of that OX_ID still owes a status |
| `fm_final` | the test has drained |

An engine reset needs a new handle, because the device sequence numbers restart.

## Exchanges and slots

The model follows each exchange from its FIRST command and names it by OX_ID. It learns the RX_ID from the first engine output that names the exchange (a record, a credit, retry or status IU). That RX_ID must be a slot of the slice that owns the device (device modulo 4). The slot must not still be held by an earlier exchange, that is one with no status seen yet or with CCWs at the back-end.

Inbound IUs that the engine must drop (unknown RX_ID, wrong device, wrong window, k not below the latest credit limit the channel received) are accepted by the model, and their CCWs can never be dispatched. Events that a correct testbench never produces are refused with a text that starts with `input:`. Examples are an IU while its link is down, a FIRST command that reuses an open OX_ID, a device out of range, an IU of the wrong length and a command sent twice.

## Dispatch records

Every field of a dispatch record is checked except the cycle count:

| Word | Expected |
|---|---|
| 0 | `REC_DISPATCH`, bit 24 set exactly for a retry, bits 27..25 and 23..12 zero, RX_ID bits 11..0 |
| 1 | device of the exchange, CCW index k |
| 2 | word 3 of the command IU for k (of the re-sent command for a retry) |
| 3 | the data header's buffer index if DH is set, otherwise word 4 of the command IU (of the re-sent command for a retry) |
| 4 | OX_ID in bits 31..16, zero below |
| 5 | number of dispatch records sent to the device since reset before this one, so the first is 0 |
| 6 | zero |
| 7 | free |

Abort records do not count in word 5. After a back-end link loss the next record of each device may skip forward, because records that were lost in the reset had taken numbers.

A record without RETRY must be the first dispatch of a CCW the channel sent. It must be the next CCW of its exchange in chain order, and its data header must have been sent if DH is set. It must also be the oldest CCW of its device in delivered order. CCWs of exchanges that have ended, or whose ending is pending, may be skipped, and a skipped CCW can never be dispatched afterwards.

A first dispatch of CCW 0 must also follow the arrival order of the FIRST commands of its device, because admission and the park are FIFOs per slice. This holds for exchanges that may have been parked, whose CCW 0 joins the device queue only when a slot frees. Such a CCW 0 may not pass any CCW of its device that was delivered before its FIRST command arrived. An earlier exchange may be passed only if it has ended or may have been refused busy, and its CCW 0 can never be dispatched afterwards.

A record with RETRY must be of a CCW that the channel re-sent after an `IU_RETRY` and that has not been dispatched again yet. It may pass anything delivered before it. A CCW delivered after the re-sent command may not pass it while its exchange is live.

The model simulates the classifier to get the delivered order. First and retried commands are delivered when they are sent. Other IUs of an exchange are delivered in the order command k, data header k (if DH), command k+1, as soon as the next one in that order has been sent. Every device queue is a FIFO in delivered order in both variants, so both get the same dispatch rule. The variants differ in what the back-end holds, which is the testbench's back-end model's job.

## Delivery order

The order that the device queues keep is the order in which the classifier delivers ops to the slices, and for a parked exchange that is not the order of arrival at the pins. With `fm_watch_delivery` the testbench reports every command and data-header op at the input of its slice (ficon_model_tap.sv binds the tap to the slice's `op` port), and the model checks three rules there:

| Rule | Refused |
|---|---|
| First commands of one slice are admitted in the arrival order of their FIRST commands, parked ones included | a FIRST admitted ahead of an earlier one of its slice that was not refused busy or ended, or admitted after a later one was |
| The IUs of an exchange are delivered in chain order: command k, its data header if DH is set, command k + 1 | a command or data header out of that order, or one the channel did not send within its credit |
| A retried command is delivered once for each re-send | a retried command the channel did not re-send |

Each command joins its device queue when it is delivered, so a parked CCW 0 is ordered on its device from the clock it left the park, and the dispatch rules above compare every dispatch with delivered order. A dispatch is also refused if its command, or its data header when DH is set, has not reached the slice yet. Ops for an exchange that has ended, or that name a slot with another exchange, are ignored, because the slice drops them. Out-of-order ops of an exchange that ended early are ignored too. A busy status then needs a full park: it is accepted only if, when its FIRST command arrived, as many earlier FIRST commands of the slice waited for admission as the park holds.

An op is five words:

| Word | Bits | Field |
|---|---|---|
| 0 | 31..28 | op kind (1 command, 2 data header; other kinds are ignored) |
| 0 | 27, 26, 25 | first, retry, credited |
| 0 | 11..0 | RX_ID {slice, slot} |
| 1 | 31..16, 15..0 | OX_ID, CCW index k (a data header from the direct path carries k modulo 2,048) |
| 2 | 31..16 | device number |
| 3 | 31..0 | CCW word as in command word 3 (zero in a data header) |
| 4 | 31..0 | cache buffer index |

## Front tap

Without the tap the model does not know whether an exchange's FIRST command reached the engine before a front loss, so it lets such an exchange go without status. The front tap removes that allowance. It reports what the engine's boundary sees, and the model keeps the front count as the specification's "Link loss" defines it: the falls of the level, from a level taken as low at reset, with the count less one while the level is low.

| Rule | Refused |
|---|---|
| IUs reach `fr_iu` in the order the channel sent them. At a far-end loss the endpoint keeps a prefix of those on their way and clears the rest, by the level's rise or the far end's return at the latest | an IU other than the next one sent, an IU of before the loss after the rise |
| The shell raises the level before it presents the first IU sent after a return, and before the first IU after reset | an IU sent after a return on `fr_iu` while the level is low |
| Every exchange whose FIRST command crossed `fr_iu` gets exactly one status, unless its only status came from the park and was discarded, or was made before a fall or a far-end loss that it did not reach the channel ahead of | a missing status at the end of the test, a status after such a discarded or lost one |
| An exchange whose FIRST command never crossed `fr_iu` gets nothing | a status for it |
| `ST_LINK_ERROR` with RX_ID 16'hFFFF, from the classifier or the park, only for a FIRST command whose count is older | such a status, at the status builder or at the pins, when no fall came after the command crossed `fr_iu` |
| An exchange open at a front loss sends no credit or retry IU afterwards | the IU |
| A slot is reused only after `ft_ack` has carried its latest status with that status's count, the count at which the status reached the channel | the first output or delivery that names the slot for a new exchange |

An acknowledgement that waits inside the engine through a fall keeps its count, so once the front-up sweep has made the status again it no longer matches, and the slot must wait for the acknowledgement of the new status. The park's statuses are the only ones that the engine never makes again, which is why the tap reports them with the status builder's own discard decision: a status is lost for good when the builder drops it, or when the level falls or the far end resets before the channel has it.

## Dispatch after an exchange ends

An exchange ends early through an abort IU, a `CS_ERROR` completion, a link loss or a second retried command. The engine may not have seen that trigger yet when the model does, so dispatches of the exchange stay allowed after it. We check these rules instead:

- No dispatch may follow the exchange's abort record, because both use the back-end link and the abort record is sent behind the dispatches.
- A dispatch seen after an early ending status is accepted only if an abort record follows it before the end of the test. A record can wait behind back-end XOFF while the status leaves on the front link, so the status can overtake it.
- A dispatch after `ST_GOOD` is refused at once.
- No dispatch may follow a back-end link loss for an exchange open at it, or for one whose FIRST command reached its slice while the slice knew the link to be down (below).

An abort record is accepted only for an exchange that has ended early and has had at least one CCW dispatched, once per exchange. At the end of the test an exchange that ended early must have had its abort record if it still has CCWs at the back-end, or if the back-end holds for it after a `CS_ERROR` completion or a `CS_RETRY` completion whose re-sent CCW was not dispatched. A back-end link loss clears those holds. A completion must name a CCW that is dispatched and not yet completed, and `CS_ABORTED` is accepted only after the abort record.

## Credits and retries

| Rule | Note |
|---|---|
| Credit IUs only for an exchange whose first CCW has CC set, and none after its status | |
| The window is below the slice's window count (32) and never changes for an exchange | |
| A window is not given to a second exchange of the slice while its holder still has it | the holder's chain-end command is not yet sent and no ending trigger has been seen |
| The first L is at least W. Every later L is the previous one plus 1 | after a front link loss only strictly increasing, since credits can be lost in the reset |
| L - W is at most the number of CCWs delivered | checked when the credit is seen |
| L - W is at most the chain-end index | a larger value means the chain-end CCW was dispatched, and credits stop when it is delivered |
| L - W is at most the number of CCWs first-dispatched inside the engine | checked when the credit is seen, with the dispatch tap |
| L - W is at most the number of CCWs first-dispatched | checked at the end of the test, and waived after a back-end link loss |

A credit IU can reach the front pins before the record of the dispatch that raised it reaches the back-end pins, because the record can wait in the slice's record FIFO, at the scheduler and behind back-end XOFF. In the top-level testbench the first credit of a smoke run already does. The testbench therefore binds a tap (ficon_model_tap.sv) to the record FIFO input of every slice and passes each record to `fm_engine_record`, where the dispatch and its credit are formed in the same clock. With the tap watched, a credit is refused when it is seen unless the engine has first-dispatched the CCWs it needs. Without it the bound is checked only at the end of the test.

The model does not demand credits. A missing credit stops the channel agent, which the testbench sees as a hang.

An `IU_RETRY` must name the k of a `CS_RETRY` completion that has not been answered yet, once each, and none may follow the status. A missing one shows as a short dispatch count at the end of the test, because the channel re-sends a command only after its `IU_RETRY`.

## Back-end order

With `fm_watch_backend`, the model also checks the back-end agent, which the testbench would otherwise trust. It keeps each device's records in arrival order and is told of every execution by `fm_backend_execute`. The rules are those of the specification's "Retry" and "Ending an exchange":

| Rule | Refused |
|---|---|
| A device runs its records in arrival order | an execution ahead of an earlier record that nothing holds |
| `CS_RETRY` for k holds the exchange's later records (tape: the device's) until the re-sent k has run | an execution of a held record |
| `CS_ERROR` holds the same records until the exchange's abort record | an execution of a held record |
| The abort record completes the exchange's unexecuted records as `CS_ABORTED` and releases the rest | an execution of that exchange after it, or `CS_ABORTED` before it |
| Completions leave in the order they were formed | a completion at the pins other than the next one formed |
| A back-end link loss drops every record, hold and unsent completion | |

At the end of the test every record must have been completed and every completion sent, unless the back-end link is down.

## Status

Each trigger allows one ending:

| Trigger seen | Status | CCW index | Sense |
|---|---|---|---|
| `CS_OK` for the chain-end CCW | `ST_GOOD` | chain-end index | 0 |
| first `CS_ERROR` | `ST_UNIT_CHECK` | its k | its sense |
| abort IU | `ST_ABORTED` | bounded | 0 |
| second retried command while one is pending, or a re-sent command no `IU_RETRY` asked for | `ST_PROTOCOL` | k of that command | 0 |
| back-end link loss while the exchange is open, a CCW made ready while the back-end link was down, or a FIRST command sent before a slice's first record after the return | `ST_LINK_ERROR` | bounded | 0 |
| front link loss while the exchange is open | `ST_LINK_ERROR`, and nothing else | bounded | 0 |
| the slice's slots and park possibly full | `ST_BUSY`, RX_ID 16'hFFFF | 0 | 0 |
| `fm_context_error` for its slice, or `fm_context_exchange` for it | `ST_CONTEXT` (RX_ID 16'hFFFF for store 12) | bounded | 32'hECC0_00nn, nn the store |

A CCW is made ready when it is delivered (with its data header if DH is set) or re-sent after `IU_RETRY`. The engine learns of a back-end loss up to `LINK_LOSS_LIMIT` register clocks after the far end resets, and meanwhile it can dispatch a ready CCW into the dead link. That record never reaches the pins, and the engine then ends the exchange with link error, so the model allows `ST_LINK_ERROR` for every exchange with a CCW made ready between `fm_back_link(h, 0)` and `fm_back_link(h, 1)`. It also waives the credit bound of such an exchange, because the lost dispatch raised L. An exchange whose CCWs were all made ready before the loss or after the link returned gets no link error from this rule.

The engine ends every exchange it holds at a back-end loss, and every FIRST command that reaches its slice while the slice knows the link to be down, with `ST_LINK_ERROR`. Such an exchange is sealed: triggers seen after the loss are ignored, so it gets `ST_LINK_ERROR` or the ending of a trigger seen before, and none of its CCWs may be dispatched afterwards. With the delivery tap, which also reports each slice's `OP_BACK_LOSS` and `OP_BACK_UP`, the seal is exact: the loss op seals every exchange admitted to that slice without a status seen, and a FIRST command delivered between the two ops is sealed at delivery. Without the tap, `fm_back_link(h, 0)` seals every exchange without a status but one that may still be parked, and a FIRST command sent while the link is down, or after its return until the first record of its slice reaches the pins, may get `ST_LINK_ERROR`. A record of a slice shows that the slice has taken its return op.

The status must match one of the triggers seen so far, since triggers on the two links race. "Bounded" means any index from 0 up to the highest CCW completed with `CS_OK` (0 when none), because the engine may not have received the latest completions yet.

Every exchange gets exactly one status, with two exceptions:

- An exchange whose status was among the last 64 outbound IUs before a front link loss may get a second one, `ST_LINK_ERROR`. The front transmitter holds at most 64 unacknowledged frames, so older statuses were acknowledged.
- An exchange open at a front link loss that no engine output ever named may get none, because its first IU may have been lost with the link.

For the busy rule the model keeps, per slice, an upper bound on the exchanges that may hold a slot or a park place. It counts every exchange from its FIRST command until its status has been seen and none of its CCWs is at the back-end, and adds 64 for ended exchanges whose acknowledgement the engine may not have processed yet. `ST_BUSY` is accepted only if that bound, taken when the FIRST command was sent, reached 1,024 + 32 = 1,056. If it reached 1,024 the exchange may have been parked, so its CCW 0 is left out of the device order.

The model is not told when the engine detects a planted word, which is the first read of it, nor where the context sweep has got to, so it cannot say which exchanges of the slice end with `ST_CONTEXT` and which finish first with their own status. `fm_context_error` therefore allows `ST_CONTEXT` to every exchange of the slice without a status at the call and to every one whose FIRST command comes before `fm_context_done`, and such an exchange counts as ending early from then on: its CCWs may be skipped, and any left at the back-end need an abort record. What is checked is what the specification fixes: the code, the sense, k no higher than the last CCW completed, one status per exchange, chain order and exactly-once dispatch of the CCWs that were dispatched, and the normal rules for every other slice. After a DEV error (store 1) the next record of each device of the slice may carry any sequence number, because a flip in the sequence bits is kept as read.

At the end of the test, in every exchange that ended `ST_GOOD`, each CCW must have been dispatched exactly once plus once per `CS_RETRY` completion for it.

## Decisions

The specification leaves these open, and the model takes them as follows:

- Record word 5 counts from 0, and word 3 of a DH CCW is the data header's buffer index.
- The data header of CCW 0 cannot carry the RX_ID, because the channel may not know it (a one-CCW exchange gets no credit IU). A data header with RX_ID bits 12'hFFF and k 0 goes to an exchange in slot 12'hFFF that waits for the data header of CCW 0, else to the oldest exchange that waits for one.
- Busy status carries CCW index 0. Aborted and link-error statuses carry the last CCW completed with `CS_OK`, or 0. A protocol status carries the index of the offending retried command.
- A re-sent command that no `IU_RETRY` asked for is treated as a second retried command. It is never dispatched, and `ST_PROTOCOL` becomes allowed.
- A credit window is released when the chain-end command is delivered, before its data header.
- Completion word 0 carries `CPL_TYPE` in bits 31..28 and the status in bits 27..24, as the specification's table says.

Three gaps in the specification showed up in the random runs below. The model is written for an engine that closes them as follows, and the emulator does so:

- A command or control IU is dropped when its OX_ID is not that of the exchange in the slot, and the acknowledgement of a final status reaches the slice behind every IU received before it. Otherwise an IU sent before the channel saw the status (a stale abort, command or data header) can reach the next exchange of the slot, because the acknowledgement overtakes it and frees the slot. The data header carries no OX_ID, so only the ordering protects it.
- An exchange that ends early after a `CS_RETRY` or `CS_ERROR` gets an abort record even with nothing left at the back-end. In the tape image nothing else releases the device hold.
- A back-end link loss also ends, with link error, an exchange that is waiting for a retried CCW. The back-end forgets its hold in the reset, so the exchange's later CCWs would run before the retried one, and the model then refuses the good status. The specification now ends every open exchange at a back-end loss, which covers this case.

## Limits

The model has no clock, so it misses these faults:

- A credit sent before the dispatch that justifies it, as long as that dispatch comes later, when no dispatch tap is watched.
- A wrong busy status while up to 64 ended exchanges of the slice were in fact freed.
- Without the delivery tap, a parked CCW 0 dispatched behind a CCW of its device that was delivered after its FIRST command arrived, since the model does not know when the exchange left the park.
- A missing abort record when the back-end completed every CCW of the exchange anyway.
- After a back-end link loss, an exchange that ended by a trigger seen before the loss may end that way instead of with link error, and without the delivery tap a FIRST command near the return may end either way.
- A credit or retry IU of an exchange sealed by a back-end loss, since one made before the slice's sweep can reach the pins late.
- The back-end's hold and execution order, when the back-end is not watched.

The busy bound can also err the other way. The 64 must cover exchanges that ended early while their last records or completions were still on the back-end link, besides unacknowledged statuses, or the model refuses a correct busy status. The random runs never needed more than 3. The engine breaks that bound under sustained full load, because it releases acknowledgements to the slices only at a clock in which the classifier holds no IU. In the uniform mix at full load hundreds of acknowledged statuses per slice waited (355 per slice after 0.9 ms), so a slice runs out of slots after a few milliseconds and parks its FIRST commands while the bound still counts under 1,024. Without the delivery tap the model then orders a parked CCW 0 by its arrival and refuses the legal dispatches that pass it, and it can refuse a correct busy status. The top-level testbench therefore always watches delivery.

## Scenario files

A scenario (tests/cases/*.scn) is a list of such events in a text file, fed to the model by the runner (build/model/scenario_runner). It holds one event per line. A `#` starts a comment and blank lines are ignored. Numbers are decimal or `0x` hex. Fields are `name=value` pairs and bare flag words, in any order.

The exchange of a line is named by its OX_ID (`ox=`). The runner remembers, per OX_ID, the device and the command IUs the channel sent, and the RX_ID the engine gave the exchange. That RX_ID must be written (`rx=`) on the first engine output of the exchange that carries one, and later lines may leave it out. A FIRST command with an OX_ID that is already in use starts a new exchange under that OX_ID only after the old one has its status.

Header lines:

| Line | Meaning |
|---|---|
| `variant disk` or `variant tape` | required, before any event |
| `window 4` | credit window W, 4 when absent |
| `slots 1024`, `park 32`, `windows 32` | exchange slots, park places and credit windows per slice, the specification's values when absent |
| `ackslack 64` | ended exchanges per slice that may still wait for the acknowledgement of their status (see the busy rule) |
| `watch dispatch`, `watch backend`, `watch delivery`, `watch front` | turn on the checks of the dispatch tap, of the back-end order, of the delivery tap and of the front tap |

Smaller `slots` and `park` values let a scenario reach the busy and park rules in a few lines. They change only the model, so such a scenario cannot be replayed on the engine.

Inbound IUs (the channel sent them):

| Line | IU |
|---|---|
| `cmd ox= dev= k= [first] [retry] [cc] [dh] [cd] [sli] [skip] [pci] [code=] [count=] [buf=] [win=] [rx=]` | command, 40 bytes. `first` sets FIRST and RX_ID 16'hFFFF. Defaults are code 0x02, count 0, buffer 0, window 0 |
| `dh ox= k= buf= [win=] [rx=]` | data header, 8 bytes. The window defaults to that of the command for k |
| `abort ox= [rx=]` | control IU with `CTL_ABORT` |
| `iu bytes= w0 w1 ...` | any inbound IU as raw words |

Engine outputs at the back-end pins:

| Line | Record |
|---|---|
| `dispatch ox= k= [retry] [rx=]` | a dispatch record, filled from the IUs as a correct engine would fill it |
| `abortrec ox= [rx=]` | an abort record |
| `rec w0 w1 ... w7` | any record as raw words |
| `engine ox= k= [retry] [rx=]`, `enginew w0 ... w7` | a record at the dispatch tap |
| `deliver ox= k= [first] [retry] [dh] [rx=] [dev=] [ccw=] [buf=]`, `deliverw w0 ... w4` | an op at the delivery tap, filled from the IUs the channel sent. A delivered FIRST command needs `rx=`, its slot |

A `dispatch` or `abortrec` line may override any field to make it wrong: `dev=`, `k=` (used for the lookup too), `ccw=` (word 2), `buf=`, `seq=` (word 5), `type=`, `flags=`, or a whole word `w0=` to `w7=`. The runner fills word 5 from its own count of records per device, so a scenario with a lost record must give `seq=`.

Back-end completions:

| Line | Completion |
|---|---|
| `cpl ox= k= cs=ok\|error\|retry\|aborted [sense=] [dev=] [rx=]` | a completion |
| `cplw w0 w1 w2` | any completion as raw words |
| `exec ox= k= cs=... [sense=] [dev=] [rx=]`, `execw w0 w1 w2` | the back-end executes or aborts a CCW, forming that completion |

Engine outputs at the front link:

| Line | IU |
|---|---|
| `credit ox= limit= [win=] [rx=]` | credit IU. The window defaults to that of the exchange's previous credit, or 0 |
| `retryiu ox= k= [rx=]` | retry IU |
| `status ox= st=good\|unit_check\|busy\|link_error\|aborted\|protocol [k=] [sense=] [dev=] [rx=]` | status IU. `rx=none` gives 16'hFFFF, as in a busy status |
| `out bytes= w0 w1 ...` | any outbound IU as raw words |

Link events: `front down`, `front up`, `back down`, `back up`.

Front tap events: `level up` and `level down` for the engine's front level, `taken ox= first`, `taken ox= k=`, `taken ox= dh k=`, `taken ox= retry k=` and `taken ox= abort` for an IU on `fr_iu` with the words the channel sent, `ack ox= [rx=]` for an `ft_ack` tag, and `parkstatus ox= st=busy|link_error|context [k=] [sense=] [discarded]` for a status that the status builder takes from the park.

`repeat <n> <event>` feeds one event n times. A number written `<value>+i` in it takes the iteration index (0 to n-1) added, for example `repeat 40 cmd ox=0x100+i dev=4 k=0 first`.

Expectation, exactly one a file:

| Line | Passes when |
|---|---|
| `expect ok` | no event is refused and the end-of-test checks pass |
| `expect violation <text>` | the first refusal, by an event or by the end-of-test checks, contains `<text>` |

Events after the first refusal are not fed. A line the runner cannot parse, a missing `variant` or a missing or second `expect` fails the file, whatever it expects.

An example, a two-CCW chain on device 5:

```
variant disk
cmd ox=0x10 dev=5 k=0 first cc
credit ox=0x10 limit=4 win=0 rx=0x401
dispatch ox=0x10 k=0
credit ox=0x10 limit=5
cmd ox=0x10 dev=5 k=1 win=0
dispatch ox=0x10 k=1
cpl ox=0x10 k=0 cs=ok
cpl ox=0x10 k=1 cs=ok
status ox=0x10 st=good k=1
expect ok
```

## Random runs

trace_fuzz.cpp emulates the engine, the channel and the back-end as the specification describes them, with every link a queue. A random scheduler interleaves the steps of all parts, so every race between the two links happens. The emulator feeds the model the same pin events as the testbench, and a run passes when the model accepts all of them and its end-of-test checks. The channel sends IUs out of order within its credit, retries, aborts, and opens exchanges on 6 to 8 devices so that they collide. The back-end answers 4% `CS_RETRY` and 2% `CS_ERROR` and follows the hold rule of its variant. Every run watches the dispatch tap, which the emulated engine feeds when it forms a record, and the back-end order, which its back-end reports at each execution.

| Runs (300 exchanges each) | Variant | What they add |
|---|---|---|
| 40, 40 | disk, tape | out-of-order IUs, retries, errors, aborts |
| 20 | disk | IUs in order |
| 40, 40 | disk, tape | 3 slots and 2 park places per slice, so about 40% of exchanges are refused busy and others are parked |
| 40, 40 | disk, tape (tape also with the small slots) | 10 to 35 front and back-end link losses a run, parked exchanges ended with RX_ID 16'hFFFF, every exchange in a slot ended at a back-end loss and FIRST commands of the outage ended at once |
| 40, 40, 40 | disk; tape with the small slots; disk with the small slots and link losses | the emulated classifier reports every op it delivers, and the model checks delivered order |

A planted fault in the emulated engine, one dispatch taken from the second place of a device queue, is caught in all 10 runs that try it, and again in 10 runs with the delivery tap, where it is refused against delivered order. A planted fault in the emulated back-end, one record run while its device or exchange holds it, is caught in all 20 runs that try it (10 each variant). A failing run is written to build/model/fuzz-<variant>-<seed>.scn as raw events, and the runner replays it with the same refusal.

## Results

`make refmodel-test` builds the model with `-Wall -Wextra -Werror`, runs the unit tests and feeds every tests/cases/*.scn to the runner. It takes about 12 s on two cores, almost all of it compiling.

| Run | Result |
|---|---|
| Unit tests (build/model/test_model), random runs included | 108 passed, 0 failed |
| Scenarios | 114 passed, 0 failed (35 expect ok, 79 expect a violation) |

The front tap added ten unit tests and fifteen scenarios, thirteen of them bad (bad_front_*). Each bad scenario gives the refusal of its own rule, and the checks that are new (the owed status, the shell's order of level and IU, the prefix kept at a loss, the discarded park status, the count of a refusal, the quiet marked exchange and the acknowledgement's count) were each seen to fail there. The random runs do not emulate the front tap.

These counts are from `make refmodel-test` with both the back-end loss rule of the specification, which ends every open exchange, and 32 windows of W = 4 with the 5-bit window field. The back-end loss rule brought three new bad scenarios (bad_back_loss_queued, bad_back_loss_first, bad_back_loss_abort), which the model accepted before the change and failed after. Two scenarios of the old rule, back_loss and bad_back_loss_opened, and two unit tests of the record sequence after a loss now open their exchange after the return. The window change brought unit tests that decode a data header given as raw words in the new layout (window 31 in bits 27..23); built against the model of 16 windows and the old layout, they failed, and so did every random run, whose emulated channel already sent the new layout. With the delivery checks on top of acd4497 there were 93 unit tests and 95 scenarios, and at c5dedad 89 and 83.

Each `expect violation` scenario is a bad input for one check and was seen to fail that check. The unit tests add bad inputs for the remaining checks. With the chain-order check removed from a copy of the model, the runner failed bad_chain_order.scn. An empty case list, an unreadable file and a line that does not parse each fail the run.

The top-level testbench calls the model through DPI in every test, with the dispatch tap, the delivery tap, the front tap and the back-end watched. On seed 1, at the commit that merges branch slice into this one (fee0463), the ci group of `make tb-test` (run as `tb/top/run_suite.sh ci build/tb 3`) gives 78 passed, 0 failed and 4 known misses (admit_order and slot_release in both images), about 1,570 s of run time summed over its 82 runs. Before the delivery tap, 56 runs passed (TB_JOBS=2, 6 min 25 s). The back-end check first refused the tape error run, because the testbench's back-end then held only the failed exchange after `CS_ERROR` in the tape image too. The back-end now holds the tape device until the abort record, as the specification's "Retry" says. Planted runs made by hand: with every tap record hidden, smoke and stall fail at the first credit (167 us), and with one held record run by the back-end, retry fails at the execution.
