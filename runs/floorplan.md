# Floorplan, synchronizer pairs and clock buffers

These runs found why the placers failed inside the floorplan regions, tried regions for the engine units, put the synchronizer pairs together and checked the link clock buffers. Every run placed the netlists joined at cf9b2d0 on seed 1 (runs E2 and G2 on seed 2) with nextpnr-ecp5 0.11.1, `--no-promote-globals`, the pre-place script `flow/lock_shell.py` and `FICON_FLOORPLAN` as listed. Runs D to I, E2, G2 and T ran `flow/pair_synchronizers.py` before routing and used `--threads 2`. Runs H and S used `--threads 4` and no pair placement, and are read here from their logs and reports. Only run T was locked to a shell placement.

## Cause of the placer failures

The heap placer failed at once inside the old shell regions (run A, 121 s):

```
Info: Running main analytical placer, max placement attempts per cell = 10000.
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_320$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts
```

`$nextpnr_CCU2C_320` is the carry-in cell that nextpnr puts in front of a 12-cell carry chain in the front link's event counter (`u_shell.front_link.u_rx_events.g_event[1].u_count`). The region code matched cells by their hierarchy prefix. The inserted cell has none, so the root of the chain was left free while its eleven other cells were held in the front link region. The heap legaliser searches around the root's own solved location and rejects any spot where a member falls outside its region, and it ran out of attempts. We found the same split in 291 clusters of the netlist, 42 of them with cells in two disjoint shell regions, because the packer ties a flip-flop to the LUT on its DI and the LUT is named after the net it drives. The longest carry chain is 36 cells (five tiles), and the old regions were filled to at most 21% of their LUT sites and 15% of their block RAMs, so chain length and capacity were not the cause.

`flow/lock_shell.py` now joins the cells that the packer legalises as one (carry chains, LUT RAM with its write port, a LUT with the flip-flop on its DI) and gives each cluster the region of most of its named cells. With the same old shell rectangles the heap placer then placed the design (run B), and the static placer legalised every region set we tried (runs D, F, G, I, T). The static placer's stall at c86951b was not traced in its source, so the cluster split is its likely cause but not a proven one.

## Runs

The region sets are those of the pin plan's floorplan section. Set 1 had the scheduler at columns 96 to 115 and no SRAM reset synchronizer in the SRAM region. Set 2 is the committed one. Set 3 added the trace fetch crossing and its reset bridge to the SRAM region.

| Run | Placer, router | Regions | Run time (min) | Engine estimate (MHz) | Engine routed (MHz) | Shell clocks routed | Hold violations | Worst synchronizer hop (ns) |
|---|---|---|---|---|---|---|---|---|
| A | heap | old shell rectangles, old code | failed after 2 | | | | | |
| B | heap, not routed | old shell rectangles | 21 | 37.86 | | | | |
| C | heap, not routed | all, set 1 | stopped in its second placer iteration, the first took 132 s (32 s in run H) | | | | | |
| H | heap, router2 | none | 25 to place, routing stopped | 43.08 | | | | |
| S | static, router2 | none | 24 | 34.79 | 42.78 | all met | 0 | 2.90 |
| E | static, router2 | none | 23 | 34.79 | 36.66 | all met | 0 | 1.59 |
| D | static, router2 | all, set 1 | 27 | 36.77 | 47.36 | SRAM 87.02 | 0 | 1.52 |
| F | static, router2 | shell, set 2 | 28 | 38.04 | 46.27 | front RX 111.11 | 0 | 2.67 |
| G | static, router2 | all, set 2 | 26 | 36.69 | 44.52 | SRAM 121.30 | 0 | 1.80 |
| I | static, router2 | all, set 3 | 27 | 39.01 | 43.24 | SRAM 110.44, front RX 117.16, back RX 110.98 | 0 | 1.33 |
| E2 | static, router2, seed 2 | none | 21 | 37.50 | 49.40 | SRAM 123.90 | 0 | 1.51 |
| G2 | static, router2, seed 2 | all, set 2 | 23 | 37.28 | 44.87 | SRAM 109.28, front RX 116.10 | 0 | 1.32 |
| T | static, router2, tape locked to G | all, set 2 | 21 | 35.68 | 45.65 | SRAM 123.49 | 0 | 1.51 |

"Shell clocks routed" lists the clocks that missed their targets (front TX, front RX, back TX, back RX at 120 MHz, SRAM at 125, registers at 50). The run time includes packing and routing (router2 took 6 to 9 minutes).

Runs S and E placed identically (same placer figures) and differ only in the 112 first flops that run E moved before routing, yet the routed engine clock fell from 42.78 to 36.66 MHz. One seed therefore does not separate two floorplans by a few megahertz. On seed 1 the engine came out at 43.24 to 47.36 MHz in the four runs with regions, against 36.66 and 42.78 without, but on seed 2 the run without regions reached 49.40 MHz and the one with them 44.87. The regions give no engine gain that holds across seeds. They do cost the shell: every run with regions missed at least one shell clock, while two of the three runs without them met all of them and the third missed the SRAM clock by 0.07 ns. The failures with regions had these causes:

* In run D the SRAM reset synchronizer, left free, was placed mid-die: `routing 10.93 11.39 Net u_shell.sram_rst (43,53) -> (107,95)`, into `sram_addr[0]$tr_io$IOL.LSR`. Set 2 puts it in the SRAM region.
* In run G the trace fetch crossing's SRAM side sat between the register port and the SRAM, and its reset came from the bridge beside the SRAM region: `routing 7.43 7.89 Net u_shell.fetch_sram_rst (104,40) -> (66,45)`. Set 3 moved both into the SRAM region, and the register clock estimate then fell from 107.11 to 55.15 MHz.
* In runs F and I the link clocks failed on short paths with long detours inside the link regions, for example `routing 5.76 7.95 Net u_shell.front_link.u_rx_frame.crc_next[2] (7,83) -> (7,81)` and `routing 4.84 9.01 Net u_shell.back_link.u_rx_train.in_data (113,35) -> (113,35)`. We read these as router2 resolving congestion in the narrow shell regions, which we have not confirmed.

The flow therefore keeps `FICON_FLOORPLAN=0`. It now places with the static placer and routes with router2, which together took less time (24 minutes in run S) than the heap placer took to place alone (25 minutes in run H). `runs/floorplan.png` was drawn by `flow/plot_placement.py` from run G and shows the regions of set 2.

The engine reaches 49 to 66% of its 75 MHz in these runs, and its worst paths run through several units with no register between them. In run G it is 22.46 ns (2.12 ns logic) from the engine reset driver through `u_shell.port_open`, the front link's `tx_ring.writing` and `front_tx_ready`, the engine's status strobe and event vector, into a back-end link event counter. In runs D and E it runs from a slice's record FIFO count through the scheduler's `load` and `grant_slice` and back into the record FIFO (21.1 and 27.3 ns). No floorplan brings paths of that depth to 13.3 ns.

## Locked tape run

Run T placed the tape netlist with the 13,848 shell cells of run G locked. Its first try failed in the router:

```
ERROR: Failed to route arc 0.0 of net 'u_shell.back_link.u_rx_events.g_event[2].sent_LUT4_D_Z[1]', from X115/Y21/F4_SLICE to X115/Y21/DI3_SLICE.
```

That LUT drives two shell flip-flops. The disk packer fed `u_rx_train.retrain` through DI and the event counter's `src_gray` flip-flop through M, while the tape packer picked `src_gray` for DI, so the locked `src_gray` sat in a slice position that DI cannot reach. `flow/lock_shell.py` now hands such a flip-flop its input on M, as in the reference run (one flip-flop in this netlist). The second try routed, and `flow/check_shell_identity.py` found all 13,848 shell cells of run T on the BELs of run G. Its SRAM clock missed by 0.10 ns on a path inside the controller's ECC correction (`u_shell.sram.flip_code`, 8.10 ns of which 6.18 ns routing), which also limited runs I, E2 and G2 (8.07 ns in run E2, 2.12 ns of it logic).

## Synchronizer pairs

`flow/check_crossings.py` now finds each synchronizer by the net its first flop drives (`meta`, or `stage[0]` in the link reset synchronizer). It finds 212 first flops, reset synchronizers included. The synthesized netlist marks 213 first-stage bits with `async_reg`, and Yosys merged the two link endpoints' identical engine reset synchronizers into one, so 212 is all of them. It no longer applies the 3 ns bound to the 164 registers that capture held or FIFO data, whose next hop is an ordinary path of their clock. Read again with this check, three of the routed images at 97b06ec (disk seed 2, tape seeds 1 and 2) have 33 to 40 synchronizer hops over 3 ns, where the old check counted 64 to 71 nets. The report of disk seed 1 was no longer there to read.

`flow/pair_synchronizers.py` moved 96 to 118 first flops into the slice of their second flop, or into a tile within two of it, in each free run. No pair was left apart, and every run from D on passed the crossing check:

```
check_crossings: build/exp/g_static_full2: synchronizer hops: 212 from 212 first flops, worst 1.80 ns, bound 3.00 ns, and 164 capture registers left to setup timing
check_crossings: build/exp/g_static_full2: PASS, 359 crossing nets over 20 clock pairs within their bounds
```

`make crossings-bad` runs the check on `tests/cases/crossings_good.json`, which must pass, and on `tests/cases/crossings_far_pair.json`, where one pair is 4.84 ns apart and must be the only failure. Both behave so.

## Clock buffers

The global router put every divided link clock on a global through its DCCA, for example in run G:

```
Info:     routing clock net u_shell.front_link.rx_sclk using global 0
Info:     routing clock net u_shell.back_link.rx_sclk using global 1
Info:     routing clock net u_shell.back_link.tx_sclk using global 6
Info:     routing clock net u_shell.front_link.tx_sclk using global 7
```

`flow/check_clock_routes.py` reads the routed design and checks that each DCCA output reaches its loads on clock wires alone. It passed on runs S, D, E, G and T. The read clock leaves the clock network for five wires into the SRAM clock pin, which the check reports and allows. No run from S on reported a hold violation on any clock, against 28 to 51 on the link clocks at 97b06ec, so the pre-place script's DCCA placement needed no change. `make clock-routes-bad` shows the check failing on a fixture whose link clock takes two fabric wires.

## Not done or not checked

* Only runs E and G were repeated on a second seed, and seeds 3 and 4 were not run. The spread between runs S and E, and between seeds 1 and 2, is as large as the differences between floorplans.
* Run T is the only locked run and the only tape run, and it was locked to run G, not to a run at the flow's default settings.
* The committed shell lock was not regenerated. It must be taken again from a disk reference run at the flow's default settings.
* The cause of the detours in runs F and I was not confirmed, for example with router2's congestion maps.
* Run C was stopped, so the heap placer with every region has no placement figure.
