`timescale 1ps/1ps
// Four-state run of the shell: no unknown control output once the resets are done.
module tb_xcheck;
  import ficon_pkg::*;

  localparam time BOARD_RESET = 5_000_000;

  logic ref_clk = 0, board_rst_n = 0;
  logic fr_rx_clk = 0, be_rx_clk = 0;

  always #(20_000) ref_clk = !ref_clk;
  always #(2_083) fr_rx_clk = !fr_rx_clk;
  always #(2_084) be_rx_clk = !be_rx_clk;

  logic        fr_tx_clk, fr_tx_frame, be_tx_clk, be_tx_frame;
  logic [7:0]  fr_tx_data;
  logic [5:0]  be_tx_data;
  logic        sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  logic [20:0] sram_addr;
  wire  [35:0] sram_dq;
  wire  [3:0]  qspi_io;
  wire         irq_n;

  logic                   eng_clk, eng_rst, eng_enable;
  logic                   fr_iu_valid, be_cpl_valid, ft_ack_valid, front_up, back_up;
  logic [IU_IN_BITS-1:0]  fr_iu_data;
  logic [5:0]             fr_iu_bytes;
  logic [CPL_BITS-1:0]    be_cpl_data;
  logic [RXID_W-1:0]      ft_ack_tag;
  logic                   ft_iu_ready, bd_rec_ready;

  pullup (irq_n);
  pullup (qspi_io[0]);
  pullup (qspi_io[1]);
  pullup (qspi_io[2]);
  pullup (qspi_io[3]);

  shell dut (
    .ref_clk, .board_rst_n,
    .fr_rx_clk, .fr_rx_frame(1'b0), .fr_rx_data(8'h00), .fr_tx_clk, .fr_tx_frame, .fr_tx_data,
    .be_rx_clk, .be_rx_frame(1'b0), .be_rx_data(6'h00), .be_tx_clk, .be_tx_frame, .be_tx_data,
    .sram_clk, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_addr, .sram_dq,
    .qspi_sck(1'b0), .qspi_cs_n(1'b1), .qspi_io, .irq_n,
    .eng_clk, .eng_rst, .eng_enable, .eng_ready(1'b1),
    .fr_iu_valid, .fr_iu_ready(1'b1), .fr_iu_data, .fr_iu_bytes,
    .be_cpl_valid, .be_cpl_ready(1'b1), .be_cpl_data,
    .ft_ack_valid, .ft_ack_tag, .front_up, .back_up,
    .ft_iu_valid(1'b0), .ft_iu_ready, .ft_iu_data('0), .ft_iu_bytes(5'd0), .ft_iu_final(1'b0), .ft_iu_tag('0),
    .bd_rec_valid(1'b0), .bd_rec_ready, .bd_rec_data('0),
    .trace_valid(1'b0), .trace_data('0), .eng_events('0));

  // Before the first clock edges reach the reset synchronizers the four-state
  // simulation holds the SRAM controls unknown, which a configured device
  // never shows, so the model reports unknowns from the end of board reset.
  sram_model #(.CHECK_AFTER(BOARD_RESET)) memory (
    .clk(sram_clk), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld_n(sram_adv_ld_n),
    .oe_n(sram_oe_n), .addr(sram_addr), .dq(sram_dq), .controller_drives(dut.dq_oe));

  int passed = 0, failed = 0;

  task automatic result(input string name, input logic ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // CONTROL OUTPUTS
  wire [15:0] control = {sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, irq_n, qspi_io,
                         eng_rst, eng_enable, fr_iu_valid, be_cpl_valid, ft_ack_valid, front_up, back_up};
  wire [1:0]  readies = {ft_iu_ready, bd_rec_ready};
  int unknown_samples = 0;
  logic checking = 0;

  always @(posedge eng_clk)
    if (checking && ($isunknown(control) || $isunknown(readies) || $isunknown(sram_addr))) begin
      if (unknown_samples < 3) $display("  unknown at %0t: %b %b", $time, control, readies);
      unknown_samples++;
    end

  initial begin
    #(BOARD_RESET);
    board_rst_n = 1;
    wait (dut.reg_rst === 1'b0);
    wait (eng_rst === 1'b0);
    #(1_000_000);
    checking = 1;
    // Bad input: an unknown output enable on the register port must be seen.
    if ($test$plusargs("bad_x")) begin
      force dut.qspi_oe = 1'bx;
      #(100_000);
      release dut.qspi_oe;
    end
    #(20_000_000);
    result("xcheck_controls_known", unknown_samples == 0, $sformatf("%0d unknown samples", unknown_samples));
    result("xcheck_links_up", front_up === 1'b1 && back_up === 1'b1, "");
    result("xcheck_irq_released", irq_n === 1'b1, "");
    $display("DONE tb_xcheck %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("FAIL tb_xcheck timeout");
    $finish;
  end
endmodule
