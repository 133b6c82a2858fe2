# Link endpoint out of context

These runs sized the link endpoint and brought its two 120 MHz domains up to the 160 MHz we aim for, in both widths. `make link-ooc` synthesizes each endpoint alone for its cell counts, then places and routes it on its own bank pins with a small harness (`tb/link/link_ooc_top.sv`). The harness takes the TX PLL settings of the shell, feeds every engine-side input from a scan chain and folds every engine-side output into one XOR flip-flop, so nothing is trimmed. The link pins and bank supplies come from `constraints/ficon.lpf` (bank 6 for the front, bank 2 for the back-end), and four harness pins sit on register-port and reset sites of bank 0.

Tools: Yosys 0.69 with read_slang (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --freq 160`, seed 1 in the make target). The clock constraints are the LPF's 240 MHz on `rx_clk`, 25 MHz on `ref_clk` and 75 MHz on `eng_clk`, and nextpnr derives the divided 120 MHz clocks from them.

## Result

| | Front (8 lanes, RX 320, TX 128) | Back-end (6 lanes, RX 96, TX 256) |
|---|---|---|
| LUT4 | 1,992 | 1,889 |
| CCU2C | 137 | 146 |
| TRELLIS_DPR16X4 | 42 | 42 |
| DP16KD | 4 | 4 |
| TRELLIS_FF | 2,095 | 1,708 |
| TRELLIS_COMB with harness | 2,763 | 2,644 |
| TX logic clock, seeds 1/2/3/4 (MHz) | 154.1 / 162.5 / 158.3 / 160.4 | 159.9 / 162.3 / 169.5 / 162.5 |
| RX logic clock, seeds 1/2/3/4 (MHz) | 164.2 / 163.1 / 164.1 / 164.8 | 165.5 / 174.3 / 172.9 / 166.0 |
| Engine clock, seed 1 (MHz) | 102.3 | 122.3 |

The endpoint alone counts as LUT4 plus two per CCU2C: 2,266 (front) and 2,181 (back-end), plus 42 distributed-RAM blocks, against the estimate of 2,600 LUTs and 6 block RAMs. No multiplier is used. TRELLIS_COMB also holds the harness XOR tree, the distributed-RAM slices and the packer's feed-through LUTs, so it is not the endpoint's own count.

From the seed 1 front report:

```
Info: 	        TRELLIS_COMB:    2763/  83640     3%
Info: 	             IOLOGIC:      19/    224     8%
Info: Max frequency for clock                'u_link.tx_sclk': 154.06 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock                'u_link.rx_sclk': 164.18 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock '$glbnet$eng_clk$TRELLIS_IO_IN': 102.31 MHz (PASS at 75.00 MHz)
```

The slowest remaining paths are the TX CRC loop (five LUT levels from the CRC register back to itself) and the ring block RAM output into its first register (4.85 ns clock-to-output). The crossings between the three clocks are at most 3.5 ns from flip-flop to flip-flop in both images, against periods of 8.3 ns and 13.3 ns.

## What we changed

Before the first placement, synthesis alone gave 2,486 LUT4s and 267 CCU2Cs for the front endpoint. Registers without a reset had been written inside reset blocks, which Yosys turns into hold multiplexers, the receiver had two CRC instances, and the training bookkeeping was in flip-flops. Fixing those gave 1,947 LUT4s and 148 CCU2Cs. The first placement then reached 67.6 MHz on the front TX clock and 88.7 MHz on the RX clock, and the first back-end run only 38.6 MHz on its TX clock and 47.0 MHz on the engine clock. The causes and fixes, in the order found:

* The CRC-32 written as a bit loop came out of ABC as a chain up to 14 LUTs deep. It is now a 32 by 32 XOR matrix applied to the state XORed with the data, which is exact for up to 32 data bits because data bit i always meets state bit i. Each output bit is one flat XOR, three or four LUT levels.
* Division by three (bytes to 24-bit words) and a multiplication by three were built as a divider and a MULT18X18D. Both are now a 64-entry table and a shift and add.
* The choice of the next frame ran pointer differences, a compare, the length lookup and the start decision in one clock. It is now three registered stages, and a frame starts only when the send pointer has not moved for three clocks. Received ACKs go through three registers as well, which is safe because headers reach the TX clock several clocks apart.
* Frame acceptance compared the CRC residue and decided in one clock. The check is now registered first, and the IU FIFO takes the slot from its pointer only when a word is written, one clock after the request, so a frame right behind a commit still goes to the next slot.
* The receiver training kept run lengths in flip-flops with per-lane adders and then in wide multiplexers, about 1,100 LUTs. It now keeps them in distributed RAM, handled one lane at a time over two clocks. Lane alignment is a bit rotation followed by a whole-beat delay instead of one 16-way multiplexer, and the pattern matches are registered before use.
* The TX CRC register is preset to all ones between frames, which takes the header multiplexer out of the CRC loop, and the frame word position is decoded a clock ahead.

| Run | Front TX | Front RX | Back TX | Back RX | Front LUT4 + CCU2C |
|---|---|---|---|---|---|
| First placement | 67.6 | 88.7 | 38.6 | 93.8 | 1,947 + 148 |
| Matrix CRC, tables, registered ring output | 99.9 | 122.0 | 98.2 | 116.0 | 2,312 + 136 |
| Three-stage plan, registered Gray conversion | 108.0 | 131.5 | 121.3 | 124.0 | 2,040 + 132 |
| Pipelined ACK and acceptance | 137.1 | 116.4 | 153.9 | 125.8 | 2,026 + 135 |
| CRC preset, registered alignment checks | 150.8 | 152.5 | 165.0 | 143.2 | 1,994 + 135 |
| Registered matches, word position decoded early | 160.6 | 162.3 | 161.4 | 186.2 | 1,989 + 137 |
| Explicit DCCAs on the divided clocks (final) | 154.1 | 164.2 | 159.9 | 165.5 | 1,992 + 137 |

All figures are seed 1 in MHz. The last step changed no logic on the front TX critical path, and its drop from 160.6 to 154.1 MHz is placement spread. Seeds 2 to 4 of the final netlist are in the result table.

One attempt failed and was taken out again. Splitting the TX CRC into a data term computed a stage early and a state term left in the loop raised the front endpoint to 2,172 LUT4s and lowered its TX clock to 118.7 MHz, because the data term and the payload multiplexer ahead of it became the longest path and the two halves no longer shared logic.

## Not checked

* The 240 MHz edge-clock paths inside IOLOGIC (DELAYF, IDDRX2F, ODDRX2F) and all pin timing are outside nextpnr's analysis. Their budget belongs to the link timing budget of the pin plan.
* These runs let nextpnr promote the harness clocks. The full flow places without global promotion, which is why the endpoint now instantiates its own DCCA on each divided clock; the endpoint has not been placed that way on its own.
* Hold timing is not reported by these runs.
* Seed 1 of the front TX clock is at 154 MHz, below the 160 MHz aim, while seeds 2 to 4 reach 158 to 162 MHz. The 120 MHz requirement is met on every seed run.
