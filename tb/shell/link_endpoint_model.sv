`timescale 1ps/1ps
// Behavioural link endpoint for the shell testbench, same ports as the RTL one.
module link_endpoint #(
  parameter int LANES   = 8,
  parameter int RX_BITS = 320,
  parameter int TX_BITS = 128
) (
  input  logic               rx_clk_pin,
  input  logic               rx_frame_pin,
  input  logic [LANES-1:0]   rx_data_pin,
  output logic               tx_clk_pin,
  output logic               tx_frame_pin,
  output logic [LANES-1:0]   tx_data_pin,
  input  logic               tx_pll_clk,
  input  logic               rx_rst,
  input  logic               tx_rst,
  input  logic               eng_clk,
  input  logic               eng_rst,
  output logic               rx_iu_valid,
  input  logic               rx_iu_ready,
  output logic [RX_BITS-1:0] rx_iu_data,
  output logic [5:0]         rx_iu_bytes,
  input  logic               tx_iu_valid,
  output logic               tx_iu_ready,
  output logic               tx_iu_busy,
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
  localparam int UP_DELAY = 40;          // engine clocks from both resets low to link up

  // The forwarded clock runs on through rx_rst, and so does the activity toggle.
  int   rx_edges = 0;
  logic rx_running_eng;

  initial rx_activity = 1'b0;

  always @(posedge rx_clk_pin) begin
    rx_edges++;
    if (rx_edges % 16 == 0) rx_activity <= !rx_activity;
  end

  assign tx_clk_pin   = tx_pll_clk && !tx_rst;
  assign tx_frame_pin = 1'b0;
  assign tx_data_pin  = '0;

  // LINK STATE
  logic [1:0] rst_meta, rst_sync;
  int         up_count = 0;
  int         quiet = 0;
  logic       activity_seen = 1'b0;

  always @(posedge eng_clk) begin
    rst_meta <= {rx_rst, tx_rst};
    rst_sync <= rst_meta;
    activity_seen <= rx_activity;
    quiet <= (rx_activity != activity_seen) ? 0 : quiet + 1;
  end

  assign rx_running_eng = quiet < 30;

  always @(posedge eng_clk or posedge eng_rst)
    if (eng_rst) begin
      up_count <= 0;
      link_up  <= 1'b0;
    end else if (rst_sync != 2'b00 || !rx_running_eng) begin
      up_count <= 0;
      link_up  <= 1'b0;
    end else begin
      if (up_count < UP_DELAY) up_count <= up_count + 1;
      link_up <= up_count >= UP_DELAY;
    end

  // RECEIVE STREAM
  int rx_sent = 0;
  int tx_taken = 0;
  int tx_taken_stopped = 0;              // taken while the producer was stopped
  int closed_transfers = 0;              // transfers while the crossing was in reset
  logic retrain_request = 1'b0;
  logic [3:0] event_request = '0;

  assign rx_iu_valid = link_up && !rst_sync[1];
  assign rx_iu_data  = RX_BITS'(rx_sent);
  assign rx_iu_bytes = 6'd40;
  assign tx_iu_ready = link_up && !rst_sync[0];
  assign tx_iu_busy  = 1'b0;

  always @(posedge eng_clk) begin
    events     <= event_request;
    ack_valid  <= 1'b0;
    rx_retrain <= retrain_request && link_up;
    if (rx_iu_valid && rx_iu_ready) begin
      rx_sent++;
      if (rst_sync[1] || eng_rst) closed_transfers++;
    end
    if (tx_iu_valid && tx_iu_ready) begin
      tx_taken++;
      if (!tx_enable) tx_taken_stopped++;
      if (rst_sync[0] || eng_rst) closed_transfers++;
      if (tx_iu_final) begin
        ack_valid <= 1'b1;
        ack_tag   <= tx_iu_tag;
      end
    end
  end
endmodule
