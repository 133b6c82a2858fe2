`timescale 1ps/1ps
// Four-state check of one endpoint looped back on itself.
module link_xcheck_tb;
  logic       pll_clk = 1'b0, eng_clk = 1'b0;
  logic       rst;
  logic       tx_clk, tx_frame;
  logic [7:0] tx_data;
  logic       rx_iu_valid, tx_iu_ready, ack_valid, link_up, rx_retrain, rx_activity;
  logic [3:0] events;
  logic [11:0] ack_tag;
  logic [319:0] rx_iu_data;
  logic [5:0] rx_iu_bytes;
  integer     unknown = 0, samples = 0;

  always #2083 pll_clk = ~pll_clk;
  always #6667 eng_clk = ~eng_clk;

  link_endpoint #(.LANES(8), .RX_BITS(320), .TX_BITS(128)) u_link (
    .rx_clk_pin(tx_clk), .rx_frame_pin(tx_frame), .rx_data_pin(tx_data),
    .tx_clk_pin(tx_clk), .tx_frame_pin(tx_frame), .tx_data_pin(tx_data),
    .tx_pll_clk(pll_clk), .rx_rst(rst), .tx_rst(rst), .eng_clk(eng_clk), .eng_rst(rst),
    .rx_iu_valid(rx_iu_valid), .rx_iu_ready(1'b1), .rx_iu_data(rx_iu_data), .rx_iu_bytes(rx_iu_bytes),
    .tx_iu_valid(1'b0), .tx_iu_ready(tx_iu_ready), .tx_iu_data(128'h0), .tx_iu_bytes(6'd0),
    .tx_iu_final(1'b0), .tx_iu_tag(12'h0), .ack_valid(ack_valid), .ack_tag(ack_tag),
    .tx_enable(1'b1), .link_up(link_up), .rx_retrain(rx_retrain), .rx_activity(rx_activity),
    .events(events)
  );

  // Control outputs and pins, sampled from 2 us after reset
  always @(posedge eng_clk) begin
    if ($time > 3000000) begin
      samples = samples + 1;
      if ((^{rx_iu_valid, tx_iu_ready, ack_valid, link_up, rx_retrain, rx_activity, events,
             tx_clk, tx_frame, tx_data}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 4)
          $display("%t unknown control output: valid %b ready %b ack %b up %b retrain %b activity %b events %b pins %b %b %b",
                   $time, rx_iu_valid, tx_iu_ready, ack_valid, link_up, rx_retrain, rx_activity, events,
                   tx_clk, tx_frame, tx_data);
      end
    end
  end

  initial begin
    // +no_reset never asserts the resets, which must leave unknowns
    rst = !$test$plusargs("no_reset");
    #1000000 rst = 1'b0;
    #20000000;
    $display("%0d samples, %0d with an unknown control output", samples, unknown);
    if (unknown == 0 && samples > 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end
endmodule
