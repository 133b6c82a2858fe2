# BANK SUPPLIES
BANK 0 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;

# CLOCKS
# The PLL, ECLKSYNCB, CLKDIVF and DCCA outputs take constraints derived from
# these three, so the internal clock nets are not named here.
FREQUENCY PORT "ref_clk" 25 MHZ;
FREQUENCY PORT "fr_rx_clk" 240 MHZ;
FREQUENCY PORT "be_rx_clk" 240 MHZ;

# REFERENCE CLOCK AND BOARD RESET (top, bank 0)
LOCATE COMP "ref_clk" SITE "A2";          # ULC_GPLL1T_IN
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "board_rst_n" SITE "B4";
IOBUF PORT "board_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# REGISTER PORT (top, bank 0)
LOCATE COMP "qspi_sck" SITE "A4";
LOCATE COMP "qspi_cs_n" SITE "D5";
LOCATE COMP "qspi_io[0]" SITE "C5";
LOCATE COMP "qspi_io[1]" SITE "E6";
LOCATE COMP "qspi_io[2]" SITE "D6";
LOCATE COMP "qspi_io[3]" SITE "C6";
LOCATE COMP "irq_n" SITE "B6";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=SLOW;
# Open drain on the pad, so the board pull-up sets the idle level.
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 OPENDRAIN=ON DRIVE=8 SLEWRATE=SLOW;

# FRONT LINK TRANSMIT (left, bank 6, A/B pairs)
LOCATE COMP "fr_tx_data[0]" SITE "L2";
LOCATE COMP "fr_tx_data[1]" SITE "N1";
LOCATE COMP "fr_tx_data[2]" SITE "P4";
LOCATE COMP "fr_tx_data[3]" SITE "U1";     # C/D pair, not a true LVDS output
LOCATE COMP "fr_tx_clk" SITE "V4";
LOCATE COMP "fr_tx_frame" SITE "W4";
LOCATE COMP "fr_tx_data[4]" SITE "T3";
LOCATE COMP "fr_tx_data[5]" SITE "P2";
LOCATE COMP "fr_tx_data[6]" SITE "V1";
LOCATE COMP "fr_tx_data[7]" SITE "V3";
IOBUF PORT "fr_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "fr_tx_frame" IO_TYPE=LVDS;
IOBUF PORT "fr_tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "fr_tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "fr_tx_data[2]" IO_TYPE=LVDS;
IOBUF PORT "fr_tx_data[3]" IO_TYPE=LVDS;
IOBUF PORT "fr_tx_data[4]" IO_TYPE=LVDS;
IOBUF PORT "fr_tx_data[5]" IO_TYPE=LVDS;
IOBUF PORT "fr_tx_data[6]" IO_TYPE=LVDS;
IOBUF PORT "fr_tx_data[7]" IO_TYPE=LVDS;

# FRONT LINK RECEIVE (left, bank 6, C/D pairs)
LOCATE COMP "fr_rx_clk" SITE "H2";        # PCLKT6_0
LOCATE COMP "fr_rx_frame" SITE "K3";
LOCATE COMP "fr_rx_data[0]" SITE "K1";
LOCATE COMP "fr_rx_data[1]" SITE "N3";
LOCATE COMP "fr_rx_data[2]" SITE "P6";
LOCATE COMP "fr_rx_data[3]" SITE "R6";
LOCATE COMP "fr_rx_data[4]" SITE "U6";
LOCATE COMP "fr_rx_data[5]" SITE "W5";
LOCATE COMP "fr_rx_data[6]" SITE "R3";
LOCATE COMP "fr_rx_data[7]" SITE "T2";
IOBUF PORT "fr_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fr_rx_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fr_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fr_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fr_rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fr_rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fr_rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fr_rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fr_rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fr_rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# BACK-END LINK TRANSMIT (right, bank 2, A/B pairs)
LOCATE COMP "be_tx_data[0]" SITE "C25";
LOCATE COMP "be_tx_data[1]" SITE "D23";
LOCATE COMP "be_tx_data[2]" SITE "D25";
LOCATE COMP "be_tx_clk" SITE "F25";
LOCATE COMP "be_tx_frame" SITE "F22";
LOCATE COMP "be_tx_data[3]" SITE "J21";
LOCATE COMP "be_tx_data[4]" SITE "K22";
LOCATE COMP "be_tx_data[5]" SITE "K23";
IOBUF PORT "be_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "be_tx_frame" IO_TYPE=LVDS;
IOBUF PORT "be_tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "be_tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "be_tx_data[2]" IO_TYPE=LVDS;
IOBUF PORT "be_tx_data[3]" IO_TYPE=LVDS;
IOBUF PORT "be_tx_data[4]" IO_TYPE=LVDS;
IOBUF PORT "be_tx_data[5]" IO_TYPE=LVDS;

# BACK-END LINK RECEIVE (right, bank 2, C/D pairs)
LOCATE COMP "be_rx_clk" SITE "N21";       # PCLKT2_0
LOCATE COMP "be_rx_frame" SITE "M21";
LOCATE COMP "be_rx_data[0]" SITE "C23";
LOCATE COMP "be_rx_data[1]" SITE "B26";
LOCATE COMP "be_rx_data[2]" SITE "E24";
LOCATE COMP "be_rx_data[3]" SITE "E23";
LOCATE COMP "be_rx_data[4]" SITE "H22";
LOCATE COMP "be_rx_data[5]" SITE "H23";
IOBUF PORT "be_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "be_rx_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "be_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "be_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "be_rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "be_rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "be_rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "be_rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;

# SRAM DATA (right, bank 3)
LOCATE COMP "sram_dq[0]" SITE "H24";
LOCATE COMP "sram_dq[1]" SITE "J24";
LOCATE COMP "sram_dq[2]" SITE "H25";
LOCATE COMP "sram_dq[3]" SITE "H26";
LOCATE COMP "sram_dq[4]" SITE "K25";
LOCATE COMP "sram_dq[5]" SITE "J26";
LOCATE COMP "sram_dq[6]" SITE "K24";
LOCATE COMP "sram_dq[7]" SITE "L24";
LOCATE COMP "sram_dq[8]" SITE "L25";
LOCATE COMP "sram_dq[9]" SITE "M26";
LOCATE COMP "sram_dq[10]" SITE "K26";
LOCATE COMP "sram_dq[11]" SITE "L26";
LOCATE COMP "sram_dq[12]" SITE "N26";
LOCATE COMP "sram_dq[13]" SITE "N25";
LOCATE COMP "sram_dq[14]" SITE "N24";
LOCATE COMP "sram_dq[15]" SITE "M24";
LOCATE COMP "sram_dq[16]" SITE "P23";
LOCATE COMP "sram_dq[17]" SITE "P22";
LOCATE COMP "sram_dq[18]" SITE "P21";
LOCATE COMP "sram_dq[19]" SITE "N23";
LOCATE COMP "sram_dq[20]" SITE "R23";
LOCATE COMP "sram_dq[21]" SITE "T22";
LOCATE COMP "sram_dq[22]" SITE "R21";
LOCATE COMP "sram_dq[23]" SITE "T23";
LOCATE COMP "sram_dq[24]" SITE "V23";
LOCATE COMP "sram_dq[25]" SITE "U22";
LOCATE COMP "sram_dq[26]" SITE "U21";
LOCATE COMP "sram_dq[27]" SITE "U23";
LOCATE COMP "sram_dq[28]" SITE "W23";
LOCATE COMP "sram_dq[29]" SITE "V21";
LOCATE COMP "sram_dq[30]" SITE "W22";
LOCATE COMP "sram_dq[31]" SITE "W21";
LOCATE COMP "sram_dq[32]" SITE "T24";
LOCATE COMP "sram_dq[33]" SITE "U24";
LOCATE COMP "sram_dq[34]" SITE "R24";
LOCATE COMP "sram_dq[35]" SITE "P24";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SRAM CLOCK AND CONTROL (right, bank 3)
LOCATE COMP "sram_clk" SITE "T26";
LOCATE COMP "sram_ce_n" SITE "V24";
LOCATE COMP "sram_we_n" SITE "W26";
LOCATE COMP "sram_adv_ld_n" SITE "W25";
LOCATE COMP "sram_oe_n" SITE "W24";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_adv_ld_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_oe_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SRAM ADDRESS (bottom bank 4 for bits 13..0, bank 3 for 20..14)
LOCATE COMP "sram_addr[0]" SITE "AA22";
LOCATE COMP "sram_addr[1]" SITE "AA23";
LOCATE COMP "sram_addr[2]" SITE "AB24";
LOCATE COMP "sram_addr[3]" SITE "AA24";
LOCATE COMP "sram_addr[4]" SITE "AB25";
LOCATE COMP "sram_addr[5]" SITE "AA25";
LOCATE COMP "sram_addr[6]" SITE "AE25";
LOCATE COMP "sram_addr[7]" SITE "AD25";
LOCATE COMP "sram_addr[8]" SITE "AF25";
LOCATE COMP "sram_addr[9]" SITE "AE26";
LOCATE COMP "sram_addr[10]" SITE "AD26";
LOCATE COMP "sram_addr[11]" SITE "AC26";
LOCATE COMP "sram_addr[12]" SITE "AB26";
LOCATE COMP "sram_addr[13]" SITE "AA26";
LOCATE COMP "sram_addr[14]" SITE "P25";
LOCATE COMP "sram_addr[15]" SITE "P26";
LOCATE COMP "sram_addr[16]" SITE "T25";
LOCATE COMP "sram_addr[17]" SITE "R26";
LOCATE COMP "sram_addr[18]" SITE "V26";
LOCATE COMP "sram_addr[19]" SITE "U25";
LOCATE COMP "sram_addr[20]" SITE "U26";
IOBUF PORT "sram_addr[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sram_addr[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
