// Timing harness that puts one link endpoint on its own bank pins.
module link_ooc_top #(
  parameter int LANES   = 8,
  parameter int RX_BITS = 320,
  parameter int TX_BITS = 128
) (
  input  logic             ref_clk,
  input  logic             eng_clk,
  input  logic             reset,
  input  logic             scan_in,
  output logic             scan_out,
  input  logic             rx_clk,
  input  logic             rx_frame,
  input  logic [LANES-1:0] rx_data,
  output logic             tx_clk,
  output logic             tx_frame,
  output logic [LANES-1:0] tx_data
);
  // TX PLL, as in the shell
  logic tx_pll_clk;

  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (48),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0)
  ) u_pll (
    .CLKI(ref_clk), .CLKFB(tx_pll_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // ENGINE-SIDE STIMULUS
  // A scan chain drives every engine input, so no input is constant and
  // nothing is trimmed away.
  localparam int IN_BITS = TX_BITS + 6 + 1 + 12 + 3;

  logic [IN_BITS-1:0] stimulus;

  always_ff @(posedge eng_clk) stimulus <= {stimulus[IN_BITS-2:0], scan_in};

  logic               rx_iu_valid, tx_iu_ready, ack_valid, link_up, rx_retrain, rx_activity;
  logic [RX_BITS-1:0] rx_iu_data;
  logic [5:0]         rx_iu_bytes;
  logic [11:0]        ack_tag;
  logic [3:0]         events;

  link_endpoint #(.LANES(LANES), .RX_BITS(RX_BITS), .TX_BITS(TX_BITS)) u_link (
    .rx_clk_pin(rx_clk), .rx_frame_pin(rx_frame), .rx_data_pin(rx_data),
    .tx_clk_pin(tx_clk), .tx_frame_pin(tx_frame), .tx_data_pin(tx_data),
    .tx_pll_clk, .rx_rst(reset), .tx_rst(reset), .eng_clk, .eng_rst(reset),
    .rx_iu_valid, .rx_iu_ready(stimulus[0]), .rx_iu_data, .rx_iu_bytes,
    .tx_iu_valid(stimulus[1]), .tx_iu_ready,
    .tx_iu_data(stimulus[IN_BITS-1 -: TX_BITS]), .tx_iu_bytes(stimulus[7:2]),
    .tx_iu_final(stimulus[8]), .tx_iu_tag(stimulus[20:9]),
    .ack_valid, .ack_tag, .tx_enable(stimulus[21]),
    .link_up, .rx_retrain, .rx_activity, .events
  );

  // ENGINE-SIDE OBSERVATION
  always_ff @(posedge eng_clk)
    scan_out <= ^{rx_iu_valid, rx_iu_data, rx_iu_bytes, tx_iu_ready, ack_valid, ack_tag,
                  link_up, rx_retrain, rx_activity, events};
endmodule
