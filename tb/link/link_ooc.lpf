# CLOCKS
FREQUENCY PORT "ref_clk" 25 MHZ;
FREQUENCY PORT "rx_clk" 240 MHZ;
FREQUENCY PORT "eng_clk" 75 MHZ;

# HARNESS PINS (top, bank 0, on register-port and reset sites)
LOCATE COMP "eng_clk" SITE "A4";
LOCATE COMP "reset" SITE "B4";
LOCATE COMP "scan_in" SITE "D5";
LOCATE COMP "scan_out" SITE "C5";
IOBUF PORT "eng_clk" IO_TYPE=LVCMOS33;
IOBUF PORT "reset" IO_TYPE=LVCMOS33;
IOBUF PORT "scan_in" IO_TYPE=LVCMOS33;
IOBUF PORT "scan_out" IO_TYPE=LVCMOS33;
