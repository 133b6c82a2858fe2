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
| `fm_final` | the test has drained |

An engine reset needs a new handle, because the device sequence numbers restart.

## Scenario files

A scenario (tests/cases/*.scn) is a list of such events in a text file, fed to the model by the runner (build/model/scenario_runner). It holds one event per line. A `#` starts a comment and blank lines are ignored. Numbers are decimal or `0x` hex. Fields are `name=value` pairs and bare flag words, in any order.

The exchange of a line is named by its OX_ID (`ox=`). The runner remembers, per OX_ID, the device and the command IUs the channel sent, and the RX_ID the engine gave the exchange. That RX_ID must be written (`rx=`) on the first engine output of the exchange that carries one, and later lines may leave it out. A FIRST command with an OX_ID that is already in use starts a new exchange under that OX_ID only after the old one has its status.

Header lines:

| Line | Meaning |
|---|---|
| `variant disk` or `variant tape` | required, before any event |
| `window 4` | credit window W, 4 when absent |
| `slots 1024`, `park 32`, `windows 8` | exchange slots, park places and credit windows per slice, the specification's values when absent |
| `ackslack 64` | ended exchanges per slice that may still wait for the acknowledgement of their status (see the busy rule) |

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

A `dispatch` or `abortrec` line may override any field to make it wrong: `dev=`, `k=` (used for the lookup too), `ccw=` (word 2), `buf=`, `seq=` (word 5), `type=`, `flags=`, or a whole word `w0=` to `w7=`. The runner fills word 5 from its own count of records per device, so a scenario with a lost record must give `seq=`.

Back-end completions:

| Line | Completion |
|---|---|
| `cpl ox= k= cs=ok\|error\|retry\|aborted [sense=] [dev=] [rx=]` | a completion |
| `cplw w0 w1 w2` | any completion as raw words |

Engine outputs at the front link:

| Line | IU |
|---|---|
| `credit ox= limit= [win=] [rx=]` | credit IU. The window defaults to that of the exchange's previous credit, or 0 |
| `retryiu ox= k= [rx=]` | retry IU |
| `status ox= st=good\|unit_check\|busy\|link_error\|aborted\|protocol [k=] [sense=] [dev=] [rx=]` | status IU. `rx=none` gives 16'hFFFF, as in a busy status |
| `out bytes= w0 w1 ...` | any outbound IU as raw words |

Link events: `front down`, `front up`, `back down`, `back up`.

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
