// Netlist wrapper: the synthesized top under the name and parameter the testbench expects.
module ficon_top #(
  parameter int VARIANT = 0
) (
  input  logic        ref_clk,
  input  logic        board_rst_n,
  input  logic        fr_rx_clk,
  input  logic        fr_rx_frame,
  input  logic [7:0]  fr_rx_data,
  output logic        fr_tx_clk,
  output logic        fr_tx_frame,
  output logic [7:0]  fr_tx_data,
  input  logic        be_rx_clk,
  input  logic        be_rx_frame,
  input  logic [5:0]  be_rx_data,
  output logic        be_tx_clk,
  output logic        be_tx_frame,
  output logic [5:0]  be_tx_data,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic [20:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        irq_n
);
  ficon_netlist u_netlist (.*);

  // ENGINE BOUNDARY
  // Flattening kept the top-level nets under their own names, and the testbench's
  // boundary monitor reads them here.
  wire eng_clk      = u_netlist.eng_clk;
  wire eng_rst      = u_netlist.eng_rst;
  wire eng_ready    = u_netlist.eng_ready;
  wire fr_iu_valid  = u_netlist.fr_iu_valid;
  wire fr_iu_ready  = u_netlist.fr_iu_ready;
  wire be_cpl_valid = u_netlist.be_cpl_valid;
  wire be_cpl_ready = u_netlist.be_cpl_ready;
  wire ft_iu_valid  = u_netlist.ft_iu_valid;
  wire ft_iu_ready  = u_netlist.ft_iu_ready;
  wire bd_rec_valid = u_netlist.bd_rec_valid;
  wire bd_rec_ready = u_netlist.bd_rec_ready;

  initial begin
    if (VARIANT != `NETLIST_VARIANT) begin
      $display("FAIL: testbench built for VARIANT %0d on the netlist of VARIANT %0d", VARIANT, `NETLIST_VARIANT);
      $finish;
    end
  end
endmodule
