Clock and reset plan
====================

The design has seven logic clocks, all asynchronous to each other, plus a phase-shifted copy of the SRAM clock for read capture. One 25 MHz board oscillator (assumed) feeds three PLLs. The two forwarded receive clocks come from the far ends of the links. The engine sees only the 75 MHz engine clock, because the shell owns every crossing.

Clocks
------

=============  =========  ============================================  ==========================
Clock          Frequency  Source                                        Logic
=============  =========  ============================================  ==========================
Register       50 MHz     core PLL CLKOS3, DCCA                         host port, resets, monitors
Engine         75 MHz     core PLL CLKOP, DCCA                          engine, engine side of every crossing
SRAM           125 MHz    core PLL CLKOS, DCCA                          SRAM controller, trace FIFO read side
SRAM read      125 MHz    core PLL CLKOS2, DCCA, phase shifted          ODDRX1F of the SRAM clock pin
Front TX       120 MHz    front PLL 240 MHz, ECLKSYNCB, CLKDIVF /2      front transmitter
Front RX       120 MHz    fr_rx_clk 240 MHz, ECLKSYNCB, CLKDIVF /2      front receiver
Back-end TX    120 MHz    back-end PLL 240 MHz, ECLKSYNCB, CLKDIVF /2   back-end transmitter
Back-end RX    120 MHz    be_rx_clk 240 MHz, ECLKSYNCB, CLKDIVF /2      back-end receiver
=============  =========  ============================================  ==========================

The 240 MHz edge clocks run the ODDRX2F and IDDRX2F gearing only. Each divided 120 MHz clock runs the IOLOGIC SCLK and the endpoint logic.

PLL settings
~~~~~~~~~~~~

=====================  ===============  =========  =======  ==========================================
PLL                    Site             Input      VCO      Outputs
=====================  ===============  =========  =======  ==========================================
Core                   EHXPLL_UL        25 MHz     750 MHz  CLKOP /10 = 75, CLKOS /6 = 125, CLKOS2 /6 = 125 shifted, CLKOS3 /15 = 50
Front TX               EHXPLL_LL        25 MHz     480 MHz  CLKOP /2 = 240
Back-end TX            EHXPLL_UR        25 MHz     480 MHz  CLKOP /2 = 240
=====================  ===============  =========  =======  ==========================================

The core PLL runs CLKI_DIV 1 and CLKFB_DIV 3 with feedback from CLKOP, so its phase detector compares at 25 MHz. The transmit PLLs run CLKI_DIV 5 and CLKFB_DIV 48 with feedback from CLKOP, a 5 MHz phase detector. Both VCOs are inside the 400 to 800 MHz range. The fourth PLL (EHXPLL_LR) is free.

The shifted output lags CLKOS by 4.25 VCO periods (5.7 ns), the phase of the SRAM budget in the pin and bank plan. It clocks only the ODDRX1F that drives the SRAM clock pin, so every SRAM register in the fabric and in the I/O cells runs on the unshifted SRAM clock.

Placement and routing of the clock cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These placements were settled by placing and routing a test design with the real top ports on the real pins (run record *Shell place and route*, section Pin and clock plan proof). Every route listed here is a dedicated clock route, not fabric.

* The reference pin A2 (ULC_GPLL1T_IN) reaches the core PLL directly. The transmit PLLs take the reference over fabric routing (about 60 pips to each in the test design), because no pin reaches more than one PLL. The added jitter at the PLL input has not been measured.
* The front TX PLL at EHXPLL_LL reaches bank 6 ECLKSYNC0 directly, and the back-end TX PLL at EHXPLL_UR reaches bank 2 ECLKSYNC0. nextpnr's packer would put all three PLLs next to the reference pin, so ``flow/lock_shell.py`` moves each PLL that drives an edge clock to the corner PLL of that bank.
* fr_rx_clk on PCLKT6_0 reaches bank 6 ECLKSYNC1, and be_rx_clk on PCLKT2_0 reaches bank 2 ECLKSYNC1.
* Each bank has two edge clocks and each side two CLKDIVF cells, and the CLKDIVF index must match the edge clock it divides. Banks 2 and 6 use both edge clocks, and both dividers on each side are taken.
* The plan uses eight DCCA global buffers of the sixteen global clocks, one per logic clock and one for the read clock, and the RTL instantiates all eight. nextpnr runs with ``--no-promote-globals``, so the RTL instantiates each DCCA. ``flow/lock_shell.py`` places each one on the DCC nearest its PLL or CLKDIVF output over a dedicated route (left DCCs for the core PLL and the front link, right DCCs for the back-end link). Left to the placer, a DCCA landed on a DCC without such a route and the global router failed (same run record, section Failures on the way and their fixes).
* The DCCA outputs are marked ``ECP5_IS_GLOBAL`` when the netlists are joined. Without promotion nextpnr does not mark them, and its general router then trips over the global router's work.

Constraints
~~~~~~~~~~~

The LPF constrains the three clock inputs: ref_clk at 25 MHz and fr_rx_clk and be_rx_clk at 240 MHz. nextpnr derives the PLL outputs, the edge clocks, the divided clocks and the DCCA outputs from these, so no internal net is named in the LPF. ``flow/check_timing.py`` fails a run if fewer than seven clocks are timed after routing, if any misses its target or shows a hold violation, or if a clock constraint was ignored.

nextpnr does not time a path between two of these clocks against any relation. Every such path is a crossing listed below, and its bound is checked in the routed delays.

Crossings
---------

Every crossing uses one of five cells. The bound is what the routed delay of the listed path must meet.

=================  =======================================================  ==========================================================
Type               Cells                                                    Bound in the routed design
=================  =======================================================  ==========================================================
Level              two-flop synchronizer on a quasi-static bit or toggle    source register to first flop under the smaller of the two periods; first to second flop under 3 ns
Gray pointer       gray-coded counter, two-flop synchronizer per bit        skew between the bits of one pointer under the faster of the two periods (8 ns for ``trace_fifo``, 8.33 ns for the link pointers)
Held data          data held in its source register until the handshake     data path under the smaller of the two periods
                   toggle returns (request crossing, header crossing)
FIFO data          storage written one source clock before its pointer      storage to destination register under the smaller of the two periods
                   moves, read in the destination clock
Reset              asserted asynchronously, released through two flops      release path as for a level; assertion is not timed
=================  =======================================================  ==========================================================

The destination periods are 20 ns (register), 13.3 ns (engine), 8 ns (SRAM) and 8.33 ns (link). The 3 ns limit between the two flops of a synchronizer leaves at least 5 ns of settling time in the fastest destination clock. nextpnr does not keep the two flops together. In the first full design, at 97b06ec, this hop came out at up to 4.8 ns, over the bound (run record *Shell place and route*). With the pairs placed together (pin and bank plan, Synchronizer pairs) the 217 hops of every run at 71e7608 were within 2.14 ns (run record *Full images at 71e7608*).

Three pointer crossings of the link endpoints are cut short for latency:

* The receive FIFO's write pointer is compared in Gray code on the engine side, straight from the second flop of its synchronizer, and the transmit ring's written count is converted to binary from that flop with no register after it. Every use of either is registered in the destination clock.
* The transmit ring publishes a slot with its first row and writes the other rows in the engine clocks that follow, without a pause, so its storage is not written one source clock ahead of the pointer. The pointer's Gray register moves one engine clock after the first row is written, and the transmitter reads row r no earlier than 7 + 2r link clocks after the first synchronizer flop takes the pointer. Row r is therefore read at least 13.3 + 58.3 + 16.7r - 13.3r = 71.7 + 3.3r ns after it was written. The register slice in front of the ring keeps an IU offered until its last row is written, even while the link is down, and no new IU starts into the ring while the link is down.

Shell crossings (instance paths under ``u_shell``):

==========================================  ==============  ==============  =======================================
Instance                                    From            To              Type
==========================================  ==============  ==============  =======================================
reg_reset                                   board, PLL      register        reset (board reset, core PLL unlocked)
sync_locks                                  TX PLLs         register        level (LOCK outputs)
sequencer outputs to eng_reset              register        engine          reset
sequencer outputs to sram_reset             register        SRAM            reset
counter_reset, counter_bridge               register        engine          reset, level (bridge), host port reset
monitor_reset, monitor_bridge               register        engine          reset, level (bridge), board reset only
enable_bridge, enable_cross                 register        engine          reset, level and held data both ways (query and answer)
sync_producer                               register        engine          level (producer enables)
sync_status                                 engine          register        level (ready, front up, back up)
front_retrain_cross, back_retrain_cross     engine          register        level (pulse toggle)
front_monitor, back_monitor                 link RX         register        level (activity toggle)
qspi (sync_cs, sync_bus)                    pins            register        level (SCK, CS#, IO)
trace_bridge, trace_fifo                    engine          SRAM            reset, gray pointer, FIFO data
trace_drop_cross                            engine          register        level (pulse toggle)
context_cross                               engine          register        level (pulse toggle, event 18)
counter_cross                               register        engine          level and held data both ways (query and 32-bit count)
fetch_bridge, fetch_cross                   register        SRAM            reset, level and held data both ways (query and 86-bit answer)
==========================================  ==============  ==============  =======================================

Crossings inside each link endpoint (``front_link`` and ``back_link``):

==========================================  ==============  ==============  =======================================
Instance                                    From            To              Type
==========================================  ==============  ==============  =======================================
u_rx_reset, u_tx_reset, u_eng_reset         register        RX, TX, engine  reset
u_rx_bridge                                 RX              engine          reset, level
u_tx_bridge                                 engine          TX              reset, level
u_rx_fifo                                   RX              engine          gray pointer both ways, FIFO data
u_tx_ring                                   engine          TX              gray pointer both ways, FIFO data
u_rx_levels                                 RX              TX              level (aligned, TS2 seen, XOFF, NAK toggle)
u_rx_expected                               RX              TX              gray pointer
u_far_header                                RX              TX              level, held data
u_rx_up, u_tx_up                            RX, TX          engine          level (in DATA)
u_rx_events, u_tx_events                    RX, TX          engine          gray pointer (event counts)
==========================================  ==============  ==============  =======================================

The read clock reaches no register, only the SRAM clock pin's ODDRX1F, so no path runs between it and the SRAM clock.

The engine itself has no crossing. All of its logic runs on the engine clock.

Checking the bounds
~~~~~~~~~~~~~~~~~~~

``flow/check_crossings.py`` reads the routed delays from nextpnr's detailed timing report after every place and route. It applies the smaller of the two clock periods to every net that leaves a register in one clock and ends on a register input in another, which covers the level, gray pointer, held data and FIFO data bounds above. It applies 3 ns to the hop from each first synchronizer flop to the next flop of its clock. Its related-clock rule for the read clock (5.5 ns) no longer matches any net. It fails on any net over its bound.

The first flop of every synchronizer is found by its mark, not by its name. The RTL puts ``ficon_sync`` on the first-stage register of each synchronizer cell (``shell_sync``, ``shell_reset_sync``, ``link_sync``, ``link_reset_sync``), synthesis moves the mark onto the flip-flop cells, and the check takes the list from the routed netlist. It fails when a marked flop has no timed hop in the report, and when a net with a first-stage name (``meta``, ``stage[0]``) leaves an unmarked flop. ``make crossings-bad`` shows both failures of the far pair and of a renamed synchronizer on test inputs.

The check has these limits:

* It times only the last net into the destination register. Where a crossing path passes through a LUT (a held-data multiplexer, for example), the delay before that LUT is not counted.
* Gray pointer skew is bounded through the per-net limit, not measured between the bits of one pointer.
* Reset assertion into another clock is not timed, and reset release is checked as the second stage of each reset synchronizer.

Each divided link clock reaches its logic only through the DCCA behind its CLKDIVF. In the synthesized shell netlist every CLKDIVF output drives its DCCA and nothing else, and every flip-flop, block RAM, distributed RAM and gearbox of an endpoint is clocked from a DCCA output. Before the DCCAs were added the divided clocks ran on fabric routing under ``--no-promote-globals``, and the hold violations in the shell place-and-route record came from that.

Timing of release 1.0
~~~~~~~~~~~~~~~~~~~~~

Release 1.0 was placed and routed on four seeds of each image with the shell lock of 317f07b (run record *Release 1.0: make full from a clean clone of 9b6cfd5*). Seven of the eight runs routed, and every clock of each of them is met with no hold violation; tape seed 3 stalled in the router and was stopped. Fmax in MHz from nextpnr's routed timing:

==================  ======  =======  =======  ===========  ===========  ======  ========
Run                 Engine  Front    Front    Back-end TX  Back-end RX  SRAM    Register
                            TX       RX
==================  ======  =======  =======  ===========  ===========  ======  ========
Target              75      120      120      120          120          125     50
disk 1              81.33   149.28   156.40   158.13       162.89       161.68  132.22
disk 2              80.50   157.06   158.73   158.58       164.15       159.90  124.83
disk 3              75.14   148.68   165.43   160.08       157.73       162.42  123.53
disk 4 (released)   80.05   153.70   167.36   160.49       157.01       162.42  124.36
tape 1 (released)   79.61   153.37   161.26   157.33       156.59       158.98  126.23
tape 2              79.22   156.27   164.66   153.87       158.65       164.77  122.52
tape 4              83.01   153.37   162.89   149.23       162.89       160.46  129.89
==================  ======  =======  =======  ===========  ===========  ======  ========

In every routed run ``check_crossings`` found 219 of 219 marked synchronizers with their hop within 1.53 to 2.00 ns against 3 ns and 365 crossing nets within their bounds, and ``check_clock_routes`` found the 8 DCCA outputs on the clock network. The engine clock has the least margin: 0.03 ns on disk seed 3, on the park and retry manager's ending choice. nextpnr does not time the read capture from the SRAM pins or the link pads; those are the budgets of the pin and bank plan.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop synchronizer in its own clock. The register domain comes out of reset first and holds every other domain in reset through the sequencer until it is out. After a board reset the host port leaves reset one register clock after the register domain. The engine and SRAM domains are released together 16 register clocks after the register domain, and then pass their own synchronizers and bridges. Each link endpoint is released 20 register clocks after its monitor has seen 1 us of forwarded clock, and not before its transmit PLL is locked. The engine then waits for the trace crossing to leave reset and initializes its tables.

==========  =========================================================================  ===================================================================
Domain      Asserted by                                                                Released
==========  =========================================================================  ===================================================================
Register    board_rst_n low, or the core PLL unlocked                                  two register clocks after both clear
Host port   register domain reset, or CONTROL bit 14                                   one register clock after the register domain, or 16 register clocks after bit 14
Engine      CONTROL bit 12                                                             16 register clocks (320 ns) after the last request
SRAM        CONTROL bit 13                                                             as engine
Front link  CONTROL bit 8 or 9, front link lost, engine reset, front TX PLL unlocked    as engine, and not before the monitor's release
Back-end    CONTROL bit 10 or 11, back-end link lost, engine reset, TX PLL unlocked    as front link
==========  =========================================================================  ===================================================================

Bits 8 and 9 have the same effect, and so do bits 10 and 11. Either one resets the receiver, the transmitter, the replay buffer and their crossings together, 4 register clocks after the producer into the endpoint stops, and the request is released 4 register clocks after the bit is cleared.

A transmit PLL that loses lock is handled like a CONTROL link bit. We take its lock through a two-flop synchronizer into the register clock, stop the producer into its endpoint in the next clock and reset the whole endpoint 4 register clocks later, so an IU that is being written into the replay buffer is finished first. The replay buffer is written on the engine clock, which the unlock does not stop. The request is released 4 register clocks after the lock returns, and the endpoint then leaves reset as after any other request. For the engine the unlock is a link loss: its link level falls at the producer stop, as at a declared loss, and it treats the outage as any loss of that link. The endpoint reset also drops the link, which the endpoint reports to the monitor as a retrain, so if the link was up the monitor declares a loss as well, with its loss count, IRQ_STATUS bit and release after 1 us of forwarded clock.

The host port reset is what the specification calls the register domain reset when it comes from CONTROL bit 14, and a board reset is the register reset above. The effect of each domain's reset on its own is stated in the specification (Resets). Every crossing resets as one unit. A reset on either side is carried to the other by its reset bridge, and the side that asserted it is released last. The counter and event crossings keep their engine side out of an engine reset and take their reset from the host port reset only, so counts survive an engine reset. The retrain crossings into the link-loss monitors take the register domain reset only, so a host port reset cannot lose a retrain.

The forwarded transmit clock keeps running through a TX reset, so the far end can still see this end's clock and both ends can leave reset.
