// Four-state check that no control output at the pins is unknown after reset.
`timescale 1ns/1ps
module tb_icarus;
  parameter int VARIANT = 0;

  logic        ref_clk = 1'b0;
  logic        board_rst_n = 1'b0;
  logic        fr_rx_clk = 1'b0, fr_rx_frame = 1'b0;
  logic [7:0]  fr_rx_data = '0;
  logic        be_rx_clk = 1'b0, be_rx_frame = 1'b0;
  logic [5:0]  be_rx_data = '0;
  wire         fr_tx_clk, fr_tx_frame, be_tx_clk, be_tx_frame;
  wire  [7:0]  fr_tx_data;
  wire  [5:0]  be_tx_data;
  wire         sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  wire  [20:0] sram_addr;
  wire  [35:0] sram_dq;
  logic        qspi_sck = 1'b0;
  logic        qspi_cs_n = 1'b1;
  logic [3:0]  qspi_out = '0;
  logic        qspi_oe = 1'b0;
  wire  [3:0]  qspi_io;
  wire         irq_n;

  assign qspi_io = qspi_oe ? qspi_out : 4'bz;

  always #20.0 ref_clk = ~ref_clk;

  ficon_top #(.VARIANT(VARIANT)) u_dut (.*);

  task automatic qspi_after_write(input logic [15:0] address, input logic [31:0] data);
  endtask

  `include "qspi_master.svh"

  // The far ends forward a steady 240 MHz clock, which the link-loss monitor sees as live.
  // Their lanes are held at zero and the receivers never leave training.
  always #2.0833 fr_rx_clk = ~fr_rx_clk;
  always #2.0833 be_rx_clk = ~be_rx_clk;

  // IRQ# is open-drain, so a released (Z) irq_n is legal and only X counts against it.
  wire [45:0] controls = {fr_tx_clk, fr_tx_frame, fr_tx_data, be_tx_clk, be_tx_frame, be_tx_data,
                          sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_addr};

  logic [31:0] status;
  int          unknown, samples, polls;

  initial begin
    unknown = 0;
    samples = 0;
    polls = 0;
    #1000;
    board_rst_n = 1'b1;

    // PLL LOCK
    status = '0;
    while (status[0] !== 1'b1 && polls < 40) begin
      #2000;
      qspi_read(16'h000C, status);
      polls++;
    end
    if (status[0] !== 1'b1) begin
      $display("FAIL: STATUS %b, PLLs not locked after %0d polls", status, polls);
      $finish;
    end
    $display("PLLs locked at %0.1f us, STATUS %h", $realtime / 1000.0, status);

    // IDLE
    repeat (2000) begin
      #2.5;
      samples++;
      if (^controls === 1'bx || irq_n === 1'bx) begin
        unknown++;
        if (unknown <= 5) $display("unknown control output at %0.1f ns: %b irq_n %b", $realtime, controls, irq_n);
      end
    end
    if (unknown == 0) $display("TEST icarus %s: PASS (%0d samples over %0.1f us)", VARIANT ? "tape" : "disk",
                               samples, samples * 2.5 / 1000.0);
    else $display("TEST icarus %s: FAIL (%0d of %0d samples with an unknown control output)",
                  VARIANT ? "tape" : "disk", unknown, samples);
    $finish;
  end

  initial begin
    #400000;
    $display("TEST icarus: FAIL (timeout)");
    $finish;
  end
endmodule
