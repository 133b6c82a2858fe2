# Shell place and route

These runs settled the pin and clock plan on the real pins, brought the flow up on the shell RTL, and placed both images with the shell lock. All runs used Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --no-promote-globals`), router1 unless noted, and `constraints/ficon.lpf`. The RTL was read from the working tree, which other changes were landing in at the same time, so each commit below is the one the working tree stood on when synthesis started. `runs/shell-pnr.png` shows the disk image of the last run (`flow/plot_placement.py`, one dot per cell).

## Pin and clock plan proof

Before the shell RTL landed we placed and routed a small test design with the real top ports on the real pins: the three PLLs, four ECLKSYNCB, four CLKDIVF, eight DCCA, 16 DELAYF and IDDRX2F pairs, 18 ODDRX2F lanes, the SRAM and QSPI pins, and a few hundred flip-flops per clock. It was synthesized and joined by the flow scripts and placed with `--placer heap --seed 1` (disk) and with the lock on `--placer static --seed 2` (tape).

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

## Both images with the real engine

`make -j2 pnr-tape` at commit 97b06ec synthesized the shell once and both engines, joined them, placed the disk image freely on seed 1, wrote `constraints/shell_placement.txt` from it, and placed the tape image on seed 1 with the shell locked. Seed 2 of each image was then run by hand with the same options on the same joined netlists, both locked. Synthesis of one engine took about 9 minutes of wall time on the shared machine, and one place and route 20 to 30 minutes (static placer 415 to 600 s, router1 630 to 1,350 s).

| Resource | Disk seed 1 | Tape seed 1 | Device |
|---|---|---|---|
| LUT4 | 49,649 | 49,823 | 83,640 |
| Flip-flops | 36,761 | 36,585 | 83,640 |
| DP16KD | 147 | 147 | 208 |
| Distributed RAM (RAMW) | 954 | 950 | 10,455 |
| MULT18X18D | 0 | 0 | 156 |
| EHXPLLL, DCCA | 3, 4 | 3, 4 | 4, 56 |

| Clock | Target (MHz) | Disk seed 1 | Tape seed 1 | Disk seed 2 | Tape seed 2 |
|---|---|---|---|---|---|
| Engine | 75 | 44.15 | 43.6 | 43.2 | 44.6 |
| Register | 50 | 106.34 | 106.2 | 105.0 | 104.1 |
| SRAM | 125 | 124.81 | 124.2 | 127.4 | 122.0 |
| Front TX | 120 | 149.28 | 144.9 | 146.3 | 148.2 |
| Front RX | 120 | 135.24 | 126.6 | 131.8 | 129.6 |
| Back-end TX | 120 | 129.08 | 139.3 | 131.7 | 151.3 |
| Back-end RX | 120 | 119.09 | 127.1 | 134.0 | 131.5 |
| Hold violations | 0 | 28 | 51 | 49 | 40 |
| Crossing nets over bound | 0 | 55 | 71 | 66 | 64 |
| Shell cells on the reference BELs | 13,713 | reference | 13,713 | 13,713 | 13,713 |

The lock held: the identity check found all 13,713 shell cells of each locked run on the BELs of the reference run. On disk seed 2 every shell clock met its setup target with the locked placement, while the engine's setup, the link clocks' hold and the synchronizer hops still failed. Both images pack to a bitstream with ecppack (1.48 MB compressed, not kept). Neither image meets timing on any seed, so the release bar is not met.

The causes, from the reports:

* The engine misses 75 MHz by a wide margin. Its worst path, 22.7 ns, is inside the IU classifier (`drain_window` to `drain_entry_ok`), with 17.6 ns of it routing.
* Every hold violation is on a link clock, and each comes from clock skew. The link endpoints divide their edge clocks with CLKDIVF but put no DCCA behind it, so under `--no-promote-globals` the 120 MHz link clocks run on fabric routing:

```
Info:   clk-skew -2.14 -2.14 Net u_shell.front_link.rx_sclk (9,44) -> (12,44)
Info:                          Sink u_shell.front_link.u_rx_frame.write_data_TRELLIS_FF_Q_19.CLK
```

* The SRAM domain misses by 0.2 ns on a path from the trace FIFO into the controller's clock enable (8.01 ns, 5.68 ns of it routing). nextpnr names the domain `sram_clk$TRELLIS_IO_OUT`, because the SRAM clock pin is the global clock net driven straight to its pad.
* The crossing first hops all keep their bounds. Every net over its bound is the hop between the two flops of a synchronizer, up to 4.8 ns against 3 ns, mostly in the front link's TX clock. nextpnr does not keep a synchronizer's flops together.

## Failures on the way and their fixes

| Run | Failure | Cause | Fix |
|---|---|---|---|
| Proof, first route | router1 `Assertion failure: it->second.pip != PipId()`, router2 `Failed to route arc 0.0 of net 'u_shell.reg_clk', from X0/Y0/G_CLKO_LDCC6` | the placer put a DCCA on a DCC with no dedicated path from its PLL, and without promotion the DCCA output is not marked global | `flow/lock_shell.py` puts each DCCA on the nearest DCC its source reaches in four pips, `flow/join.tcl` marks DCCA outputs `ECP5_IS_GLOBAL` |
| Proof, PLL placement | `Assertion failure: is_string` | a BEL attribute set from an RTL parameter became a bit string | PLLs placed by the pre-place script from the edge clock they drive |
| Proof, locked tape | one shell flip-flop moved, X101/Y59 to X98/Y59 | the packer clustered it, with its constant D input, under the unlocked `$PACKER_GND` | constant drivers locked with the shell, identity then 1,325 of 1,325 |
| Shell at d41a868 | `cell type '$buf' is unsupported` | the per-image `shell_version` came in unoptimized | `opt_clean` on that module at the join |
| Shell at 14717e6 | `IOLOGIC 'sram_dq[5]$tr_io$IOL' has conflicting LSR signals` | a pin's input and output registers share the I/O cell's reset, and only one had a reset | fixed in the SRAM controller at 97b06ec |
| Shell at d41a868 with the real engine, locked tape | router1 `Failed to find a route for arc 2 of net u_shell.front_link.u_rx_frame.room_now`, router2 `Failed to route arc 197.0 of net '$PACKER_GND_NET'` | not found | none; the same lock flow routed at 97b06ec |

The shell at d41a868 with the placeholder engine showed the same link clock problem before the link timing work: the link clocks reached 63 to 97 MHz and 18 hold violations were reported, against 119 to 149 MHz and 28 violations with the real engine at 97b06ec.

## Not done or not checked

* Seeds 3 and 4 of either image were not run, so `make full` has not been run as a whole.
* The locked tape image at d41a868 did not route, and the cause was not found. A lock that leaves the other image unroutable has therefore been seen once.
* The I/O timing budgets in the pin and bank plan rest on assumed figures, and no tool checks them.
* The TX PLLs' reference arrives over fabric routing, and the jitter that adds is not known.
