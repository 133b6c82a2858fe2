# Shell place and route

These runs settled the pin and clock plan on the real pins, brought the flow up on the shell RTL, and tried the shell lock on both images. All runs used Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --no-promote-globals`) and `constraints/ficon.lpf`. The shell placement picture is `runs/shell-pnr.png`.

## Pin and clock plan proof

Before the shell RTL landed we placed and routed a small test design with the real top ports on the real pins: the three PLLs, four ECLKSYNCB, four CLKDIVF, eight DCCA, 16 DELAYF and IDDRX2F pairs, 18 ODDRX2F lanes, the SRAM and QSPI pins, and a few hundred flip-flops per clock. It was synthesized and joined by the flow scripts, and placed with `--placer heap --seed 1` (disk) and with the lock on `--placer static --seed 2` (tape).

It answered the open questions of the plan:

* A PLL can drive each side's TX edge clock over a dedicated route: EHXPLL_LL to bank 6 ECLKSYNC0 and EHXPLL_UR to bank 2 ECLKSYNC0, three pips each.
* The forwarded clocks on PCLKT6_0 and PCLKT2_0 reach their bank's ECLKSYNC1 directly.
* DELAYF followed by IDDRX2F on a C pin packs into one IOLOGIC, and the edge clock reaches the C-pin IOLOGIC of every receive lane. Each CLKDIVF must carry the index of the edge clock it divides.
* The reference pin reaches the core PLL directly. The other two PLLs get it over about 60 fabric pips.

All seven clocks met their targets after routing, with no hold violation reported:

```
Info: Max frequency for clock               'eng_clk': 154.27 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock 'u_shell.front.tx_sclk': 419.99 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock 'u_shell.front.rx_sclk': 230.41 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock       'u_shell.reg_clk': 249.31 MHz (PASS at 50.00 MHz)
```

Three failures came up on the way, each with its fix in the flow:

* The router crashed (`Assertion failure: it->second.pip != PipId()` in router1, `Failed to route arc 0.0 of net 'u_shell.reg_clk', from X0/Y0/G_CLKO_LDCC6` in router2). The placer had put a DCCA on a DCC with no dedicated path from its PLL output, and without global promotion nextpnr does not mark DCCA outputs as global. `flow/lock_shell.py` now places each DCCA on the nearest DCC its source reaches in four pips, and `flow/join.tcl` marks every DCCA output `ECP5_IS_GLOBAL`.
* A BEL attribute set from an RTL parameter reached nextpnr as a bit string and stopped it (`Assertion failure: is_string`). The PLLs are now placed by the pre-place script from the edge clock they drive, and the RTL sets no BEL.
* With the lock, one shell flip-flop still moved (`u_shell.eng_reset_sync_TRELLIS_FF_Q`, X101/Y59 to X98/Y59). Its D input is a constant, so the packer had clustered it under `$PACKER_GND`, which was not locked. The constant drivers are now part of the lock, and the identity check then passed on all 1,325 shell cells.

## Real shell, placeholder engine

The shell from the working tree at commit d41a868 was joined with the placeholder engine (all inputs taken, all outputs tied) and run through the make targets with floorplan regions: disk seed 1 free, then tape seed 1 locked to it.

| Clock | Target (MHz) | Disk seed 1 | Tape seed 1, locked |
|---|---|---|---|
| Engine | 75 | 57.10 | 56.77 |
| Register | 50 | 120.15 | 120.0 |
| SRAM | 125 | 119.80 | 119.80 |
| Front TX | 120 | 63.27 | 64.4 |
| Front RX | 120 | 97.19 | 95.7 |
| Back-end TX | 120 | 69.07 | 67.4 |
| Back-end RX | 120 | 93.56 | 94.1 |
| Hold violations | 0 | 18 | 49 |

The shell used 7,571 LUT4s, 5,235 flip-flops, 12 DP16KD and one MULT18X18D. The identity check passed on all 13,650 shell cells of the two images, and the static placer kept every cell of the four floorplan regions inside its region except 7 of the host port's 1,883.

Timing failed in both images, for reasons in the RTL rather than in the plan:

* The link endpoints divide their edge clocks with CLKDIVF but put no DCCA after it, so the 120 MHz link clocks run on fabric routing. All hold violations are on `rx_sclk`, and clock skew causes them:

```
Info:   clk-skew -1.33 -1.33 Net u_shell.back_link.rx_sclk (118,29) -> (117,29)
Info:       hold -0.27 -0.77 Source u_shell.back_link.u_rx_train.word_TRELLIS_FF_Q_17.M
```

* The engine-clock path runs 17.5 ns through a carry chain in `u_rx_fifo` (7.7 ns logic, 9.8 ns routing). The front transmitter's worst path, in `link_tx`, is 15.8 ns, of which 11.1 ns is routing and 1.1 ns the fabric clock's skew.
* `sram_clk` is the global clock net driven straight to its pad, so nextpnr times the SRAM domain under the pad's net name and the forwarded clock has no matched output delay. The pin plan asks for an ODDRX1F.

## Current shell RTL: packing fails

The shell from commit 14717e6 on, with the SRAM pin registers in the I/O cells, no longer packs:

```
ERROR: IOLOGIC 'sram_dq[5]$tr_io$IOL' has conflicting LSR signals 'u_shell.sram_rst' and 'u_shell.sram.capture_pin_TRELLIS_FF_Q_9.LSR$const'
ERROR: Packing design failed.
```

The input and output registers of one pin share the I/O cell's LSR as well as its clock. `data_pin` is reset by `sram_rst` and `capture_pin` has no reset. Either both take the same reset or neither does. The pin and bank plan also recommends keeping the data pins on the SRAM clock and driving only the SRAM clock pin from the shifted PLL output, which gives 1.3 ns or more of margin everywhere against 0.1 ns of write setup for the present scheme.
