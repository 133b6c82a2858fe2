# pieris-ficon

A FICON command-chain engine for the front-end controller of a storage array. One SystemVerilog source gives two images on the LFE5U-85F-7BG554: a disk image serving 2,048 devices and a tape image serving 512. The engine tracks exchanges, restores per-exchange IU order, queues every CCW on its device, dispatches it to the back-end over a source-synchronous LVDS link, and returns status, sense and pacing credits to the channel.

## Layout

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review table, pin plan, clock and reset plan, slice pipeline |
| rtl/ | synthesizable RTL: pkg, link, shell, engine, top |
| sim/ecp5/ | simulation models of the ECP5 primitives the testbench needs |
| model/ | C++ reference model of chain semantics and its scenario runner |
| models/murphi/ | protocol and pipeline models (`make model`) |
| tb/ | testbenches: top level, units, four-state run |
| constraints/ | LPF and the generated shell placement |
| flow/ | synthesis, place and route, pin check, shell lock scripts |
| runs/ | records of runs that decided something |
| tests/cases/ | test inputs written by the project |

## Test command

`make test` is the CI test command (`bash .ci/run` installs the Debian packages it needs and calls it). The full-size runs are `make full`, run outside CI.

## Status

To be filled from the runs.
