Pin and bank plan
=================

The board carries one LFE5U-85F-7BG554 (CABGA554, grade 7) with both link cables on the left and right edges, the trace SRAM below the lower right corner and the host's QSPI connector at the top. Both images use the same pins, so this plan and the shell placement lock are shared by the disk and the tape image. ``constraints/ficon.lpf`` holds the pin, I/O standard and clock constraints, and ``flow/pincheck.py`` checks it against the device database and the top-level ports (``make pincheck``).

Banks
-----

A bank has a single VCCIO, so every port in it uses the same supply.

====  ======  =====  ====================================================
Bank  Edge    VCCIO  Use
====  ======  =====  ====================================================
0     top     3.3 V  reference clock, board reset, QSPI register port, IRQ#
1     top     3.3 V  unused, kept at 3.3 V with bank 0
2     right   2.5 V  back-end link, 8 pairs in and 8 out (all 32 pins)
3     right   2.5 V  SRAM data, clock, control and address 20..14 (all 48 pins)
4     bottom  2.5 V  SRAM address 13..0 (all 14 pins)
6     left    2.5 V  front link, 10 pairs in and 10 out (40 of 48 pins)
7     left    2.5 V  unused, VCCIO tied to the 2.5 V rail (assumed)
8     bottom  3.3 V  configuration bank, SPI configuration flash at 3.3 V (assumed)
====  ======  =====  ====================================================

The LPF gives a VCCIO only to the banks that carry a port. Banks 1, 7 and 8 carry none, so their supplies are set by the board alone. The device loads its image from the SPI flash on bank 8 in master SPI mode (assumed). The dedicated configuration pins (the CFG mode pins, PROGRAMN, INITN and DONE) are not ports of the design, and their strapping and pull-ups follow the device's configuration guide. No check covers them.

Links
-----

Each link direction has a clock pair, a frame pair and its data lanes: the front link 8 data lanes each way and the back-end link 6. That is 20 pairs on the front and 16 on the back-end link, 36 pairs of which 18 are driven. All are LVDS at 2.5 V.

We place them by these rules:

* True LVDS outputs exist only on the A/B pairs of the left and right banks, so every transmit lane is on the A pin of an A/B pair.
* Every receive lane is on the C pin of a C/D pair. The differential input needs no particular pair type, and using the C/D pairs leaves the A/B pairs to the transmitter.
* The forwarded receive clock goes on a PCLKT pin of its own bank (PCLKT6_0 for the front link, PCLKT2_0 for the back-end link). nextpnr then reaches that bank's ECLKSYNCB over the dedicated clock route.
* Each LVDS port is the top-level port on the true (A or C) pin. Its complement pin belongs to the pair and is given to no other port.
* The receive inputs use the on-chip 100-ohm termination (``DIFFRESISTOR=100``).

Every pair is routed at 100 ohm differential, with the two lines of a pair matched within 1 mm (assumed). The receiver removes static skew of up to 3 bits between a data lane and its frame lane (specification, Training), which is 3 unit intervals (6.25 ns) in total over the far-end device, the cable and our board. We give our board 0.5 UI (1.0 ns, about 150 mm, assumed) and leave the rest to the cable and the far end.

Bank 6 has 12 A/B and 12 C/D pairs, so the front link leaves two of each free. Bank 2 has 8 of each and the back-end link uses every pin. The transmit clock lane sits in the middle of its data lanes, and the receive clock and frame lanes at the bank end nearest the ECLKSYNCB and CLKDIVF cells (row 46).

SRAM
----

The SRAM needs 62 pins: 21 address, 36 data, the clock, CE#, WE#, ADV/LD# and OE#. The part is a 2M x 36 pipelined no-bus-latency SRAM (ZBT type, 200 MHz grade or faster, 2.5 V I/O, all assumed). The controller expects its read data two clocks after the address and takes write data two clocks after the address too. Byte writes, clock enable, sleep and burst mode are tied on the board, because every write is a whole ECC word: BW[a:d]# and CEN# low, ZZ low, MODE at either level (bursts are not used), CE2 high and CE2# low where the part has them. ADV/LD# is driven low by the FPGA.

The requirement puts the SRAM on the bottom edge. That cannot be met in this package, so it is recorded here as a requirement not met. The bottom edge bonds 27 pins: 14 in bank 4 and 13 in the configuration bank 8. Even with bank 8 taken from the configuration flash, 27 pins leave 62 - 27 = 35 signals without a pin. Without bank 8 the bottom edge holds 14 of the 62 signals (23%).

We therefore use bank 4 for address bits 13..0 and the lower right bank 3 (48 pins) for the 36 data bits, the clock, the four control signals and address bits 20..14. The two banks have exactly 14 + 48 = 62 pins, so no spare remains on either. The SRAM is placed on the board at the lower right corner, where both banks meet.

Both banks run at 2.5 V with LVCMOS25 and fast slew. The drive strength stays at its default, because the open toolchain sets DRIVE only on 3.3 V pins and ignores it elsewhere with a warning.

Register port, reference clock and reset
----------------------------------------

The QSPI port (SCK, CS#, IO[3:0]) and IRQ# use LVCMOS33 in bank 0. SCK, CS# and IO have weak pull-ups (SCK a pull-down) so an unplugged connector reads as idle. IRQ# is open drain on the pad (``OPENDRAIN=ON``) and needs a pull-up on the board.

The 25 MHz reference clock comes from a board oscillator, 3.3 V LVCMOS, ±50 ppm and under 50 ps RMS period jitter (all assumed). It goes to A2, the ULC_GPLL1T_IN pin, which reaches the core PLL in the upper left corner over its dedicated input. The two transmit PLLs (lower left and upper right) take the same clock over fabric routing, because no pin reaches three PLLs directly. The board reset is on B4, with a weak pull-up in the pad. It acts asynchronously, so a glitch on it resets every domain and the board must keep the line clean.

Pin table
---------

Complement pins are shown for LVDS ports only. The function column gives the pin's clock, PLL or reference role where it has one.

=============  ====  ==========  ====  ====  ========  =============
Port           Pin   Complement  Bank  PIO   Standard  Function     
=============  ====  ==========  ====  ====  ========  =============
ref_clk        A2                0     A     LVCMOS33  ULC_GPLL1T_IN
board_rst_n    B4                0     A     LVCMOS33
qspi_sck       A4                0     B     LVCMOS33
qspi_cs_n      D5                0     A     LVCMOS33
qspi_io[0]     C5                0     B     LVCMOS33
qspi_io[1]     E6                0     A     LVCMOS33
qspi_io[2]     D6                0     B     LVCMOS33
qspi_io[3]     C6                0     A     LVCMOS33
irq_n          B6                0     B     LVCMOS33
fr_tx_data[0]  L2    M1          6     A/B   LVDS
fr_tx_data[1]  N1    N2          6     A/B   LVDS
fr_tx_data[2]  P4    P5          6     A/B   LVDS
fr_tx_data[3]  R4    T5          6     A/B   LVDS
fr_tx_clk      V4    U5          6     A/B   LVDS
fr_tx_frame    W4    V6          6     A/B   LVDS
fr_tx_data[4]  T3    U3          6     A/B   LVDS
fr_tx_data[5]  P2    P1          6     A/B   LVDS
fr_tx_data[6]  V1    U2          6     A/B   LVDS
fr_tx_data[7]  V3    W1          6     A/B   LVDS
fr_rx_clk      H2    H1          6     C/D   LVDS      PCLKT6_0
fr_rx_frame    K3    L3          6     C/D   LVDS      GR_PCLK6_1
fr_rx_data[0]  K1    L1          6     C/D   LVDS
fr_rx_data[1]  N3    M3          6     C/D   LVDS
fr_rx_data[2]  P6    N4          6     C/D   LVDS
fr_rx_data[3]  R6    T4          6     C/D   LVDS
fr_rx_data[4]  U6    U4          6     C/D   LVDS
fr_rx_data[5]  W5    W6          6     C/D   LVDS
fr_rx_data[6]  R3    P3          6     C/D   LVDS
fr_rx_data[7]  T2    R1          6     C/D   LVDS
be_tx_data[0]  C25   C26         2     A/B   LVDS      URC_GPLL0T_IN
be_tx_data[1]  D23   D24         2     A/B   LVDS
be_tx_data[2]  D25   E26         2     A/B   LVDS
be_tx_clk      F25   F26         2     A/B   LVDS
be_tx_frame    F22   F23         2     A/B   LVDS
be_tx_data[3]  J21   K21         2     A/B   LVDS
be_tx_data[4]  K22   J23         2     A/B   LVDS      GR_PCLK2_1
be_tx_data[5]  K23   L23         2     A/B   LVDS      PCLKT2_1
be_rx_clk      N21   N22         2     C/D   LVDS      PCLKT2_0
be_rx_frame    M21   M23         2     C/D   LVDS      GR_PCLK2_0
be_rx_data[0]  C23   C24         2     C/D   LVDS
be_rx_data[1]  B26   B24         2     C/D   LVDS
be_rx_data[2]  E24   D26         2     C/D   LVDS
be_rx_data[3]  E23   F24         2     C/D   LVDS
be_rx_data[4]  H22   H21         2     C/D   LVDS      VREF1_2
be_rx_data[5]  H23   L22         2     C/D   LVDS
sram_dq[0]     H24               3     A     LVCMOS25  PCLKT3_1
sram_dq[1]     J24               3     B     LVCMOS25  PCLKC3_1
sram_dq[2]     H25               3     C     LVCMOS25  PCLKT3_0
sram_dq[3]     H26               3     D     LVCMOS25  PCLKC3_0
sram_dq[4]     K25               3     A     LVCMOS25  GR_PCLK3_0
sram_dq[5]     J26               3     B     LVCMOS25
sram_dq[6]     K24               3     C     LVCMOS25  GR_PCLK3_1
sram_dq[7]     L24               3     D     LVCMOS25
sram_dq[8]     L25               3     A     LVCMOS25
sram_dq[9]     M26               3     B     LVCMOS25
sram_dq[10]    K26               3     C     LVCMOS25
sram_dq[11]    L26               3     D     LVCMOS25
sram_dq[12]    N26               3     A     LVCMOS25
sram_dq[13]    N25               3     B     LVCMOS25  VREF1_3
sram_dq[14]    N24               3     C     LVCMOS25
sram_dq[15]    M24               3     D     LVCMOS25
sram_dq[16]    P23               3     A     LVCMOS25
sram_dq[17]    P22               3     B     LVCMOS25
sram_dq[18]    P21               3     C     LVCMOS25
sram_dq[19]    N23               3     D     LVCMOS25
sram_dq[20]    R23               3     A     LVCMOS25
sram_dq[21]    T22               3     B     LVCMOS25
sram_dq[22]    R21               3     C     LVCMOS25
sram_dq[23]    T23               3     D     LVCMOS25
sram_dq[24]    V23               3     A     LVCMOS25
sram_dq[25]    U22               3     B     LVCMOS25
sram_dq[26]    U21               3     C     LVCMOS25
sram_dq[27]    U23               3     D     LVCMOS25
sram_dq[28]    W23               3     A     LVCMOS25
sram_dq[29]    V21               3     B     LVCMOS25
sram_dq[30]    W22               3     C     LVCMOS25
sram_dq[31]    W21               3     D     LVCMOS25
sram_dq[32]    T24               3     A     LVCMOS25
sram_dq[33]    U24               3     B     LVCMOS25
sram_dq[34]    R24               3     C     LVCMOS25
sram_dq[35]    P24               3     D     LVCMOS25
sram_clk       T26               3     D     LVCMOS25
sram_ce_n      V24               3     A     LVCMOS25
sram_we_n      W26               3     B     LVCMOS25
sram_adv_ld_n  W25               3     C     LVCMOS25  LRC_GPLL0T_IN
sram_oe_n      W24               3     D     LVCMOS25  LRC_GPLL0C_IN
sram_addr[0]   AA22              4     A     LVCMOS25
sram_addr[1]   AA23              4     B     LVCMOS25
sram_addr[2]   AB24              4     A     LVCMOS25
sram_addr[3]   AA24              4     B     LVCMOS25
sram_addr[4]   AB25              4     A     LVCMOS25
sram_addr[5]   AA25              4     B     LVCMOS25
sram_addr[6]   AE25              4     A     LVCMOS25
sram_addr[7]   AD25              4     B     LVCMOS25
sram_addr[8]   AF25              4     A     LVCMOS25
sram_addr[9]   AE26              4     B     LVCMOS25
sram_addr[10]  AD26              4     A     LVCMOS25
sram_addr[11]  AC26              4     B     LVCMOS25
sram_addr[12]  AB26              4     A     LVCMOS25
sram_addr[13]  AA26              4     B     LVCMOS25
sram_addr[14]  P25               3     A     LVCMOS25
sram_addr[15]  P26               3     B     LVCMOS25
sram_addr[16]  T25               3     C     LVCMOS25
sram_addr[17]  R26               3     D     LVCMOS25
sram_addr[18]  V26               3     A     LVCMOS25
sram_addr[19]  U25               3     B     LVCMOS25
sram_addr[20]  U26               3     C     LVCMOS25
=============  ====  ==========  ====  ====  ========  =============

Floorplan and the shell lock
----------------------------

The device is a grid of 127 by 96 tiles. Logic tiles fill columns 2 to 124 and rows 2 to 93, each with eight LUTs and eight flip-flops, except rows 10, 34 and 58 (multipliers) and rows 22, 46, 70 and 82, which hold the block RAMs, 52 a row. ``flow/lock_shell.py`` puts every block below in a rectangle of columns and rows before placement. A region binds the cells of its block but does not keep other cells out, so regions may overlap.

=============  ================================================  ==========  ========  ===========  ==========
Region         Cells                                             Columns     Rows      Logic cells  Block RAMs
=============  ================================================  ==========  ========  ===========  ==========
Front link     ``u_shell.front_link``                            2 to 14     40 to 93  57%          4 of 15
Back-end link  ``u_shell.back_link``                             104 to 124  2 to 47   32%          4 of 16
SRAM           ``u_shell.sram``, ``sram_reset``, ``trace_fifo``  104 to 124  48 to 93  7%           2 of 16
Host port      ``u_shell.qspi``, ``regs``, ``counters``          2 to 30     2 to 23   17%          2 of 12
Classifier     ``u_engine.u_classifier``                         2 to 35     11 to 69  81%          30 of 30
Slice 0        ``u_engine.g_slice[0]``                           36 to 69    2 to 46   78%          28 of 28
Slice 1        ``u_engine.g_slice[1]``                           70 to 103   2 to 46   78%          28 of 30
Slice 2        ``u_engine.g_slice[2]``                           36 to 69    47 to 93  73%          28 of 28
Slice 3        ``u_engine.g_slice[3]``                           70 to 103   47 to 93  73%          28 of 30
Scheduler      ``u_engine.u_scheduler``                          60 to 79    36 to 57  50%          none
=============  ================================================  ==========  ========  ===========  ==========

The logic figure is the share of the region's LUT sites that its own cells take, as the pre-place script printed it for the disk image on the RTL of 9d04322 (``make pack-disk``, then nextpnr-ecp5 with the flow's device options, ``--pre-place flow/lock_shell.py`` and ``FICON_FLOORPLAN=1``, stopped when the placer started). Since the receive FIFO of the front link keeps its words in four banks (179e807), the front link takes 6 of its 15 block RAMs (pre-place script of the disk reference run at 70004ad, run record *Shell latency and the shell's paths near their clock*). The reasons for each region:

* The front link sits on the left edge beside its bank 6 pins (rows 47 to 92) and the edge clock cells in row 46. The back-end link sits on the right edge beside bank 2 (rows 11 to 44), and the SRAM controller below it beside banks 3 and 4. The SRAM reset synchronizer goes with the controller, because its output resets the SRAM pins' I/O registers. The host port takes the top left corner beside the QSPI pins, down to block RAM row 22 for its two counter RAMs.
* A slice needs 28 block RAMs and about 8,800 LUT sites. Two block RAM rows hold 14 RAMs each over 34 columns, and 34 columns by 41 to 44 logic rows give 11,152 to 11,968 LUT sites, so each slice takes a quarter of the middle of the die at 73 to 78%. The four slices form a square, because they exchange state with each other and with the scheduler.
* The classifier takes IUs from the front link and feeds all four slices, so it sits between the front link and the slices, over block RAM rows 22 and 46. The park and retry manager, which trades about 1,000 nets with the classifier, is left free and settles next to it.
* The scheduler collects dispatch records from all four slices, so it sits where the four slice regions meet. The status builder, the trace unit and the shell's crossings are left free.

The packer ties some cells together into clusters that are legalised as one: a carry chain, a LUT RAM with its write port, and a flip-flop fed through DI with its LUT. Every cell of a cluster must have the same region, or the legaliser will not find a place for it. The carry feed cells that nextpnr inserts carry no hierarchy in their names, and a LUT is named after the net it drives, which may belong to another block. ``flow/lock_shell.py`` therefore gives a cluster the region that most of its named cells ask for. Before it did, the heap placer gave up on the carry-in cell of a front link counter chain and the static placer stalled in strict legalisation.

Before placement the script prints each region's cells against its sites, and it stops if a region cannot hold the cells or block RAMs given to it. ``FICON_FLOORPLAN`` selects the floorplan: ``1`` for all regions above, ``shell`` for the four shell regions, ``0`` for none. The flow uses the four shell regions by default (``FICON_FLOORPLAN=shell``), and they matter only in the reference run, since every other run locks the shell's cells. Without them the static placer spread the front link's frame receiver over 76 columns, and the locked runs left the front RX clock at 116 to 121 MHz (run record *Full images at 8ee30c5*). With them the reference run reached 168.61 MHz on that clock (run record *Full images at cf17214*). The engine regions stay off. With every region on and router2, the routed engine clock came out higher on seed 1 but lower on seed 2, and every run missed at least one shell clock (run record *Floorplan, synchronizer pairs and clock buffers*, section Runs).

The shell netlist is synthesized once and joined with each engine netlist, so its cells carry the same names in both images. A lock is taken from a reference run, the disk image on seed 1 placed with only the shell regions and no lock (``FREEZE_SHELL=0``), and holds the BEL of every shell cell in ``constraints/shell_placement.txt``. ``make lock FREEZE_SHELL=0`` writes it from the routed reference run with ``flow/extract_shell_placement.py``. With ``FICON_EARLY_PLACEMENT`` set, ``flow/pair_synchronizers.py`` writes the same file once it has paired the synchronizers, before routing, which moves no cell, so the other runs need not wait for the reference run to route. The flow locks every run by default (``FREEZE_SHELL=1``), disk seed 1 included. The identity check (``make identity``, ``flow/check_shell_identity.py``) compares the placed shell cells of each routed run with those of disk seed 1, itself a locked run, and fails on any difference. It does not read the lock file. A change to the shell needs a new reference run and lock, and the board's link timing characterized again.

The lock in force is that of shell revision 2, committed at 99847b8. It was written before routing from the reference run of the shell of 7d5bad3, whose netlist every later commit keeps, and the run was then stopped. It holds 15,549 shell cells, and its header records the digest of that shell netlist. The eight runs of both images on seeds 1 to 4 placed with it are in the run record *Full images at 99847b8*. In each routed run the 15,549 shell cells sit on the same BELs as in disk seed 1, and the cells that ``flow/extract_shell_placement.py`` takes from routed disk seed 1 equal the lock. Two synchronizer pairs of the front link's transmit ring (``u_tx_ring.u_written``, bits 6 and 7) stay 3 rows apart across row 46 in the lock, and their hop is within the 3 ns bound in every run.

A lock holds only for the shell netlist it was taken from. Its header records a SHA-256 digest of that netlist's content (ports, cells with their types, parameters and connections, and net names, without source attributes), written by ``flow/shell_digest.py``. Before it locks a cell, ``flow/lock_shell.py`` computes the digest of the shell netlist of the run and stops the run when the two differ or the lock records none. ``make lock-bad`` shows the failure on a test netlist with one LUT changed.

Some cells need care:

* nextpnr numbers the carry feed cells it inserts across the whole design, so these are named by the nearest synthesized cell along their carry chain.
* The packer clusters a flip-flop with the LUT that drives its D input, and a clustered flip-flop follows its LUT. The constant drivers are locked with the shell for that reason. An engine LUT that drove a shell flip-flop directly would take that flip-flop out of the lock, and the identity check would then fail.
* Where a LUT drives several flip-flops, the packers of the two images may feed a different one of them through DI. A locked flip-flop whose DI driver is locked to another slice position therefore takes the same net on M.
* An engine flip-flop fed through DI by a locked LUT (a shell gate in front of an engine register, or the constant driver) would be tied to the locked LUT's slice position, which a locked shell flip-flop may hold, and the placer leaves it without a BEL. It takes its input on M and is placed in the nearest tile that no locked cell uses. A free slice beside locked slices is not enough, because the slices of a tile share their clock and set/reset signals and modes, and every locked run of 48fdcd5 failed nextpnr's validity check after placement on such a slice (run record *Release candidate: make full at 48fdcd5 and the rerun at 23a65ad*).

Synchronizer pairs
~~~~~~~~~~~~~~~~~~

The clock and reset plan bounds the hop from the first to the second flip-flop of every synchronizer at 3 ns. nextpnr neither keeps the two together nor offers a cluster constraint to a Python script, so ``flow/pair_synchronizers.py`` runs between placement and routing. It finds each first flop by its ``ficon_sync`` mark (clock and reset plan, Checking the bounds) and moves it into the slice of the second flop, or failing that into a tile within two of it. The first flop's input comes from another clock with a whole destination period to spare, while the second stays beside the logic it feeds. Where the packer has tied the first flop to a LUT, the second flop moves instead, but only if it drives at most four loads. In the reference run the shell lock then carries the pairs into every other run.

I/O timing budgets
------------------

nextpnr does not time paths through the pads, so each external interface is budgeted here by hand. Figures marked *assumed* stand for the device data sheet or the board and must be replaced when those are known. Everything else follows from the specification or from the pin plan.

Link, 480 Mb/s source-synchronous
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmitter drives data, frame and the forwarded clock from ODDRX2F cells on one edge clock. The clock lane sends the pattern 1010, so the clock is edge-aligned with the data at the pins. The receiver centres every lane, frame lane included, with its own DELAYF during training and removes whole-bit offsets of up to 3 bits with a per-lane shift (specification, Training). Static skew between lanes, from either device, the cable or the board, therefore drops out of the budget except for the DELAYF step. What is left must fit in one unit interval.

====================================================  ==========  =========
Item                                                  ps          Source
====================================================  ==========  =========
Unit interval at 480 Mb/s                             2,083
Far-end transmitter jitter and duty-cycle distortion  250         assumed
Cable and board intersymbol interference, crosstalk   200         assumed
IDDRX2F setup and hold window at the pad              350         assumed
Edge clock skew across the bank                       100         assumed
Half a DELAYF step (25 ps a tap)                      13          assumed
Drift after training, temperature and supply          300         assumed
Total loss                                            1,213
Margin                                                870 (42%)
====================================================  ==========  =========

The DELAYF range must hold a whole eye with both of its edges, or the centre of the longest passing run is not the centre of the eye. The range is 128 taps x 25 ps = 3,200 ps (assumed tap size), which covers one unit interval plus the 870 ps eye (2,953 ps).

Training runs only when the link comes up, so drift after training comes straight off the margin. The specification retrains after a link loss only. If the drift turns out larger than 300 ps, the link needs periodic retraining, which the specification does not have.

The output skew of our own ODDRX2F lanes counts in the far end's budget, where it is removed by the far end's centring like board skew.

Our transmitter has no DELAYF, so its own lanes must hold their bits inside a window that is fixed against our forwarded clock at the pins. The clock lane sends 1010 from the same edge clock as the data, so every clock edge is a bit boundary. Skew and jitter are taken from both ends of the unit interval:

=======================================================  ==========  =========
Item                                                     ps          Source
=======================================================  ==========  =========
Unit interval at 480 Mb/s                                2,083
Output skew between our lanes, clock lane included       200         assumed
Our transmitter jitter and duty-cycle distortion         250         assumed
Window start after a clock edge (200 + 250 / 2)          325
Window end after a clock edge (2,083 - 325)              1,758
Transmit valid window                                    1,433
=======================================================  ==========  =========

Our transmitter jitter must include what the fabric routing of the reference adds at the transmit PLLs' input, which has not been measured. Every lane must therefore be stable at the pins from 325 ps to 1,758 ps after each edge of its forwarded clock. The far-end agents of the top-level testbench sample each lane at both of these times and fail the test when the two samples differ. The simulation models have no output skew, so a difference there comes from the RTL or from a primitive model.

SRAM, 125 MHz
~~~~~~~~~~~~~

The period is 8 ns. The budget assumes a pipelined synchronous SRAM of the 200 MHz class. Every SRAM pin that switches leaves the device from a register in its own I/O cell, so the clock-to-pad delays of these pins follow one device, one supply and one temperature. ``make pack-disk`` on the RTL of 9d04322 packs 61 SRAM registers into I/O cells (21 address, CE#, WE#, OE#, 36 data and the clock pin's ODDRX1F). ADV/LD# is constant and has no register.

===============================  ==========================  ===============  =================================
Pins                             Output register             Clock            Note
===============================  ==========================  ===============  =================================
sram_addr, CE#, WE#, OE#         I/O cell flip-flop          SRAM clock
ADV/LD#                          none                                         held low
sram_dq out                      I/O cell flip-flop          SRAM clock       input register in the same cell
sram_dq output enable            fabric flip-flop            SRAM clock       bus turnaround only
sram_clk                         ODDRX1F, D0 = 1, D1 = 0     read clock (φ)
===============================  ==========================  ===============  =================================

The read clock is the core PLL's CLKOS2, φ = 5.7 ns (4.25 VCO periods) behind the SRAM clock on CLKOS. A data pin's input and output registers share the I/O cell's single clock and LSR, so both directions of the data pins run on the SRAM clock and only the SRAM clock pin sees the shifted clock. The read data is therefore launched by the shifted clock at the SRAM and captured on the unshifted one.

================================================  ===========  =========
Figure                                            ns           Source
================================================  ===========  =========
FPGA clock to pad through the I/O register, t_co  2.0 to 4.5   assumed
Skew between any two SRAM output pins             0.5          assumed
Phase error and net skew, SRAM to read clock       0.3          assumed
Board trace, each way                             0.6          assumed
Clock to signal trace mismatch at the SRAM        0.2          assumed
SRAM setup, hold                                  1.4, 0.4     assumed
SRAM clock to output (tKQX to tKQ)                1.0 to 3.0   assumed
FPGA input register setup, hold at the pad        0.3, 0.6     assumed
================================================  ===========  =========

The pin skew covers address bits 13..0 in bank 4 and the other SRAM pins in bank 3, on two edges of the device. For the board the figures become two rules: every SRAM signal is matched to sram_clk within 0.2 ns (about 30 mm), and every SRAM trace is shorter than 0.6 ns (about 90 mm).

Write and address path
^^^^^^^^^^^^^^^^^^^^^^

An output launched at FPGA edge 0 reaches its pad at t_co, and the SRAM clock pin rises at φ + t_co. Both cross the same board, so t_co and the trace drop out, and what is left between any signal and the SRAM clock at the SRAM is the pin skew, the clock net skew and the trace mismatch, 0.5 + 0.3 + 0.2 = 1.0 ns. Each signal is valid at the SRAM for 8.0 - 2 x 1.0 = 6.0 ns of the period, of which the SRAM needs 1.8 ns. The phase places the clock edge in that window:

* setup is φ - 1.0 - 1.4 = 3.3 ns;
* hold is 8.0 - φ - 1.0 - 0.4 = 0.9 ns.

Read path
^^^^^^^^^

Here t_co does not drop out, because the input register is clocked inside the device. Counting from the FPGA edge that launched the SRAM clock edge, the SRAM clock rises at the SRAM between φ + 2.6 and φ + 5.1 ns, so at the FPGA pad a word is valid:

* from φ + 4.5 + 0.6 + 3.0 + 0.6 = φ + 8.7 ns;
* until φ + 2.0 + 0.6 + 8.0 + 1.0 + 0.6 = φ + 12.2 ns.

The input register takes the word on the SRAM clock edge at 16 ns. With the clock net skew on both sides, that edge must lie between φ + 8.7 + 0.3 + 0.3 and φ + 12.2 - 0.6 - 0.3 ns, so φ must lie between 4.7 and 6.7 ns. At 5.7 ns the read capture has 1.0 ns on each side. The controller counts the resulting latency of six SRAM clocks from its command register to ``read_sync``.

Margins
^^^^^^^

====================  ======
Margin at φ = 5.7 ns  ns
====================  ======
Write setup           3.3
Write hold            0.9
Read, early side      1.0
Read, late side       1.0
====================  ======

We accept a design that keeps at least 0.5 ns on every side after all the assumed figures. That covers an error of up to 0.5 ns in the assumed device and board figures taken together. For the board alone, 0.5 ns is about 75 mm of further clock to signal mismatch, or about 37 mm more trace each way between the FPGA and the SRAM. The write hold is the smallest margin. A board that cannot hold the clock to signal mismatch to the assumed 0.2 ns (about 30 mm) needs φ moved down by an eighth of a VCO period (0.17 ns), which takes that amount from the read early side and gives it to the write hold.

An ODDRX1F on the SRAM clock itself could only put the clock pin half a period (4 ns) behind the other pins. Without the clock net skew that leaves 4.0 - 0.7 - 1.4 = 1.9 ns of write setup and 4.0 - 0.7 - 0.4 = 2.9 ns of hold, but a read word is then valid at the pad from 12.7 to 16.2 ns and the input register needs an edge between 13.0 and 15.6 ns. The SRAM clock has none there (its edges fall at 12 ns and rise at 16 ns), and a data pin's I/O cell cannot take a second clock for the capture. We therefore clock the pin from the read clock and count the skew between the two clock nets.

Bus turnaround
^^^^^^^^^^^^^^

The output enable of the data pins (``dq_oe``) is a fabric flip-flop on the SRAM clock, because nextpnr places no tristate register in the I/O cell. It drives the T input of all 36 data pads, each through an inverter LUT that nextpnr adds beside the pad, so its clock-to-pad delay does not track the I/O registers. The controller raises ``dq_oe`` one clock ahead of the first data of a write, at the edge before the one that loads that data into the data pin registers, and drops it at the edge after the last data. It leaves three idle command clocks between the last read and the next write, and one between the last write and the next read. A read that waits holds off new writes, so the trace writer cannot starve it.

We count t_oe like t_co, from the FPGA clock edge to the pad. nextpnr gives the part from the flip-flop's clock pin to each pad's T input: the clock-to-out, the two routed nets and the inverter. It does not model the clock network up to the flip-flop or the pad's own enable and disable buffer. We take those two together as the I/O registers' t_co, which holds the same clock network and a like pad buffer.

================================================  =============  =========
Figure                                            ns             Source
================================================  =============  =========
Enable flip-flop clock pin to pad T input         1.77 to 6.06   routed
Clock network and pad enable or disable buffer    2.0 to 4.5     assumed
Output enable clock to pad, t_oe                  3.77 to 10.56
SRAM clock to output high impedance, tKQHZ        3.0 max        assumed
SRAM clock to output low impedance, tKQLZ         1.0 min        assumed
================================================  =============  =========

The routed figures span the eight runs of the run record *Full images at 99847b8*, where ``flow/check_sram_oe.py`` gives each run's own figures. All are placed with the lock in force, so the flip-flop is at X123/Y90 and every inverter in column 123 or 124 beside its pad, and only the routing differs. The fastest pad of a run takes 1.77 to 2.18 ns at nextpnr's minimum delays, and the slowest, always one in rows 47 to 56, takes 4.86 to 6.06 ns at its maximum.

Read to write. Counting from the FPGA edge that loads the last read command into the pin registers, the SRAM takes it at its edge n, between φ + 2.6 and φ + 5.1 ns, and releases the bus tKQHZ after edge n + 3, at 5.7 + 5.1 + 3 x 8 + 3.0 = 37.8 ns at its pins at the latest and 38.4 ns at the FPGA. With three idle command clocks the first write data is loaded six clocks after that edge, and ``dq_oe`` rises a clock earlier, at 40 ns. The gap is 40 + t_oe(min) - 38.4 ns at the FPGA pins and 1.2 ns more at the SRAM.

Write to read. Counting from the FPGA edge that loads the last write command, a read follows after one idle command clock, two clocks later, and the SRAM drives its data from tKQLZ after its edge n + 4, at 32 + 5.7 + 2.6 + 1.0 = 41.3 ns at its pins at the earliest. ``dq_oe`` falls three clocks after the write's edge, so the FPGA stops driving at 24 + t_oe(max) at its pins and 0.6 ns later at the SRAM. The gap is 41.3 - (24 + t_oe(max) + 0.6) = 16.7 - t_oe(max) ns at the SRAM and 1.2 ns more at the FPGA. Without the idle clock it would be 8.7 - t_oe(max), which needs t_oe(max) of at most 8.2 ns (see below).

First write. The pins drive the bus from t_oe after the enable edge, and the first data is loaded one clock after that edge. Its setup at the SRAM is φ + 2.0 + 8.0 - t_oe(max) - 0.3 - 0.2 - 1.4 = 13.8 - t_oe(max) ns. The write path's own 3.3 ns is the smaller of the two while t_oe(max) stays below 10.5 ns.

Last write hold. The SRAM takes the last data on the SRAM clock edge launched with it, which reaches the FPGA pins at most φ + 4.5 ns after the FPGA edge, and the pins turn off t_oe after the next edge. The hold is 8.0 + t_oe(min) - (5.7 + 4.5) - 0.3 - 0.2 - 0.4 = t_oe(min) - 3.1 ns. Nothing else drives the bus at that time, so the line keeps its level for a while after the pins turn off, but the budget does not count on it.

=================  ======================  ==============  ===========
Margin             Formula                 Eight runs, ns  Worst run
=================  ======================  ==============  ===========
First write setup  13.8 - t_oe(max)        3.24 to 4.44    tape seed 4
Read to write      40 + t_oe(min) - 38.4   5.37 to 5.78    disk seed 4
Write to read      16.7 - t_oe(max)        6.14 to 7.34    tape seed 4
Last write hold    t_oe(min) - 3.1         0.67 to 1.08    disk seed 4
=================  ======================  ==============  ===========

Every margin keeps the 0.5 ns rule in every run. The last write hold is the smallest, and it rests on the assumed 2.0 ns of the clock network and pad. Without the idle clock from a write to a read the write-to-read gap would be -1.86 to -0.66 ns in these runs, because the lock puts the flip-flop in row 90, 7 rows past one end of the pad column (rows 47 to 83) and 43 rows from the other, and the slowest pad then needs more than the 3.7 ns that the gap leaves beside the assumed 4.5 ns. The idle clock adds 8 ns to that gap and costs one SRAM clock for each fetch of the host port.

The check ``flow/check_sram_oe.py`` times this path in every routed run (see Checks).

The SRAM clock pin was first driven straight from the read clock net, with no I/O register. Its pad delay then followed the global net, the fabric and the pad buffer and did not track the other pins, so the whole 2.5 ns spread of t_co counted against the write window.

QSPI register port, SCK up to 12.5 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SCK, CS# and IO are sampled in the 50 MHz register clock (20 ns) through two-flop synchronizers of equal depth, so SCK is seen at least four times a period (80 ns). The host changes IO after the falling edge of SCK and samples it on the rising edge.

=============================================  =====  ========
Figure                                         ns     Source
=============================================  =====  ========
SCK period at 12.5 MHz                         80
SCK high time, 45 to 55% of the period         36-44  assumed
Host clock to output after the falling edge    0-10   assumed
Host setup and hold at the rising edge         5, 2   assumed
FPGA clock to pad, LVCMOS33 8 mA slow slew     3-8    assumed
Board trace                                    1      assumed
=============================================  =====  ========

Host to FPGA. IO is stable from 40 + 10 + 1 = 51 ns to the next falling edge, 120 ns. The rising edge at 80 ns is sampled by the register clock edge that follows it, between 80 and 100 ns, and IO is sampled on that same edge. That leaves 29 ns before and 20 ns after the sampling edge.

FPGA to host. The port changes IO two register clocks after the clock edge that first sees SCK high, which is 40 to 60 ns after the rising edge. With the pad and board delay it changes between 44 and 69 ns. The host's next rising edge at 80 ns then has 80 - 69 - 5 = 6 ns of setup margin, and its hold after the previous rising edge is at least 44 - 2 = 42 ns. The change also falls after the falling edge at 40 ns, as the specification requires.

With SCK high for 45 to 55% of the period the falling edge lies between 36 and 44 ns. Host to FPGA, IO is then stable from 44 + 10 + 1 = 55 ns at the latest and until 80 + 36 = 116 ns at the earliest, which leaves 25 ns before the sampling edge and 16 ns after it. FPGA to host, the change at 44 ns or later still comes at or after the falling edge.

CS# passes a two-flop synchronizer of the same depth as SCK, and a rising SCK edge counts only if the register clock edge that first sees SCK high also sees CS# low. The host therefore keeps these times, each with a whole register clock for the sampling phase:

* CS# low at least 20 ns before the first rising SCK edge;
* CS# high no earlier than 20 ns after the last rising SCK edge (edge 14 of a write, edge 18 of a read);
* CS# high for at least 40 ns between transactions, so that at least one register clock edge samples it high with 20 ns to spare, which ends the transaction and rearms the port.

SCK above 12.5 MHz is not supported. At 16.7 MHz (60 ns) the same arithmetic leaves 60 - 69 < 0 ns of setup.

Checks
------

``make pincheck`` runs ``flow/pincheck.py`` on the LPF, the device database and the port list of ``ficon_top``. It fails on any of these:

* a port with no LOCATE or IOBUF, or with more than one, or an LPF name that is not a port;
* an LPF statement it cannot parse;
* a pin that is not bonded, a pin used twice (complement pins of LVDS pairs included), or a port in the configuration bank;
* an LVDS port on a complement pin, or an LVDS output that is not on the A pin of an A/B pair in a left or right bank;
* a forwarded clock off its PCLKT pin, or a reference clock off a top-edge PLL input pin;
* a bank with mixed supplies, or a VCCIO other than the bank table above;
* a port outside its interface's banks, an interface with the wrong pin count, or other than 36 LVDS pairs with 18 driven.

``make pincheck-bad`` runs the same check on ``tests/cases/bad_pin.lpf``, where ``fr_tx_data[3]`` sits on a C/D pair, and passes only if the check fails with that one error.

``flow/check_sram_oe.py`` times the output enable of the SRAM data pads in a routed design. It follows each pad's T input back through single-input LUTs to a flip-flop, which must be the one that drives ``u_shell.dq_oe`` and must share its clock with the pads' output registers. nextpnr loads the routed JSON and writes its SDF, and the check sums the clock-to-out, the routed nets and the LUTs for every pad, at their minimum and maximum. It adds the assumed figure of the bus turnaround and fails a run with any of that section's four margins below 0.5 ns. It also fails when it cannot run:

* nextpnr missing, failing or writing no SDF;
* fewer than 36 data pins in the LPF, a data pad not found in the design or off its LPF site;
* a T input with no driver, or reached through other logic than single-input LUTs;
* more than one flip-flop, or none that drives ``u_shell.dq_oe``, or a clock other than that of the pads' output registers;
* an unrouted net on the path, or a delay missing from the SDF.

The check takes the enable's lead on the first data and the idle clocks after a read from ``SRAM_OE_LEAD`` and ``SRAM_READ_GAP`` in ``mk/flow.mk``, which must follow the controller. Every place-and-route run writes its result to ``sram_oe.txt`` beside ``timing.txt``, and ``pnr-disk``, ``pnr-tape`` and ``flow-full`` fail a run whose check failed or could not run.

``make sram-oe-bad`` (in CI) places and routes ``tests/cases/sram_oe_case.sv``, 36 data pads on this plan's pins, twice: with its enable flip-flop locked at X124/Y65 beside the pads and at X4/Y4 in the far corner of the die. It passes only if the near one passes, the far one fails on its first write setup and its write-to-read gap, and the near one checked for ``u_shell.dq_oe`` fails as unable to run.

Apart from the bus turnaround, the budgets above are not checked by any tool.
