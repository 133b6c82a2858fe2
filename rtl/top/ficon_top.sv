// Board top: the shell with its pins and the engine behind it.
module ficon_top #(
  parameter int VARIANT = ficon_pkg::VARIANT_DISK
) (
  // CLOCK AND RESET
  input  logic        ref_clk,         // 25 MHz
  input  logic        board_rst_n,

  // FRONT LINK (left, bank 6)
  input  logic        fr_rx_clk,
  input  logic        fr_rx_frame,
  input  logic [7:0]  fr_rx_data,
  output logic        fr_tx_clk,
  output logic        fr_tx_frame,
  output logic [7:0]  fr_tx_data,

  // BACK-END LINK (right, bank 2)
  input  logic        be_rx_clk,
  input  logic        be_rx_frame,
  input  logic [5:0]  be_rx_data,
  output logic        be_tx_clk,
  output logic        be_tx_frame,
  output logic [5:0]  be_tx_data,

  // SRAM (banks 3 and 4)
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic [20:0] sram_addr,
  inout  wire  [35:0] sram_dq,

  // REGISTER PORT (top)
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        irq_n
);
  import ficon_pkg::*;

  logic                   eng_clk, eng_rst, eng_enable;
  logic                   fr_iu_valid, fr_iu_ready;
  logic [IU_IN_BITS-1:0]  fr_iu_data;
  logic [5:0]             fr_iu_bytes;
  logic                   be_cpl_valid, be_cpl_ready;
  logic [CPL_BITS-1:0]    be_cpl_data;
  logic                   ft_ack_valid;
  logic [RXID_W-1:0]      ft_ack_tag;
  logic                   front_up, back_up;
  logic                   ft_iu_valid, ft_iu_ready, ft_iu_final;
  logic [IU_OUT_BITS-1:0] ft_iu_data;
  logic [4:0]             ft_iu_bytes;
  logic [RXID_W-1:0]      ft_iu_tag;
  logic                   bd_rec_valid, bd_rec_ready;
  logic [REC_BITS-1:0]    bd_rec_data;
  logic                   eng_ready;
  logic                   trace_valid;
  logic [63:0]            trace_data;
  logic [31:0]            eng_events;

  shell #(.VARIANT(VARIANT)) u_shell (.*);

  engine #(.VARIANT(VARIANT)) u_engine (
    .clk          (eng_clk),
    .rst          (eng_rst),
    .enable       (eng_enable),
    .ready        (eng_ready),
    .fr_iu_valid, .fr_iu_ready, .fr_iu_data, .fr_iu_bytes,
    .be_cpl_valid, .be_cpl_ready, .be_cpl_data,
    .ft_ack_valid, .ft_ack_tag,
    .front_up, .back_up,
    .ft_iu_valid, .ft_iu_ready, .ft_iu_data, .ft_iu_bytes, .ft_iu_final, .ft_iu_tag,
    .bd_rec_valid, .bd_rec_ready, .bd_rec_data,
    .trace_valid, .trace_data,
    .events       (eng_events)
  );
endmodule
