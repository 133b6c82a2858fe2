// LVDS link endpoint: training, framing, CRC and go-back-N replay.
module link_endpoint #(
  parameter int LANES   = 8,
  parameter int RX_BITS = 320,
  parameter int TX_BITS = 128
) (
  // PINS
  input  logic             rx_clk_pin,
  input  logic             rx_frame_pin,
  input  logic [LANES-1:0] rx_data_pin,
  output logic             tx_clk_pin,
  output logic             tx_frame_pin,
  output logic [LANES-1:0] tx_data_pin,
  input  logic             tx_pll_clk,       // 240 MHz
  input  logic             rx_rst,
  input  logic             tx_rst,
  input  logic             eng_clk,
  input  logic             eng_rst,

  // ENGINE SIDE
  output logic               rx_iu_valid,
  input  logic               rx_iu_ready,
  output logic [RX_BITS-1:0] rx_iu_data,
  output logic [5:0]         rx_iu_bytes,
  input  logic               tx_iu_valid,
  output logic               tx_iu_ready,
  input  logic [TX_BITS-1:0] tx_iu_data,
  input  logic [5:0]         tx_iu_bytes,
  input  logic               tx_iu_final,
  input  logic [11:0]        tx_iu_tag,
  output logic               ack_valid,
  output logic [11:0]        ack_tag,
  input  logic               tx_enable,
  output logic               link_up,
  output logic               rx_retrain,
  output logic               rx_activity,
  output logic [3:0]         events
);
  assign tx_clk_pin   = 1'b0;
  assign tx_frame_pin = 1'b0;
  assign tx_data_pin  = '0;
  assign rx_iu_valid  = 1'b0;
  assign rx_iu_data   = '0;
  assign rx_iu_bytes  = '0;
  assign tx_iu_ready  = 1'b0;
  assign ack_valid    = 1'b0;
  assign ack_tag      = '0;
  assign link_up      = 1'b0;
  assign rx_retrain   = 1'b0;
  assign rx_activity  = 1'b0;
  assign events       = '0;
endmodule
