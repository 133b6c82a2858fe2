// Engine: classifier, four slices, dispatch scheduler, status builder, park and retry manager.
module engine #(
  parameter int VARIANT = ficon_pkg::VARIANT_DISK
) (
  input  logic                              clk,            // 75 MHz
  input  logic                              rst,
  input  logic                              enable,
  output logic                              ready,          // tables initialized

  // FROM SHELL
  input  logic                              fr_iu_valid,
  output logic                              fr_iu_ready,
  input  logic [ficon_pkg::IU_IN_BITS-1:0]  fr_iu_data,
  input  logic [5:0]                        fr_iu_bytes,
  input  logic                              be_cpl_valid,
  output logic                              be_cpl_ready,
  input  logic [ficon_pkg::CPL_BITS-1:0]    be_cpl_data,
  input  logic                              ft_ack_valid,
  input  logic [ficon_pkg::RXID_W-1:0]      ft_ack_tag,
  input  logic                              front_up,
  input  logic                              back_up,

  // TO SHELL
  output logic                              ft_iu_valid,
  input  logic                              ft_iu_ready,
  output logic [ficon_pkg::IU_OUT_BITS-1:0] ft_iu_data,
  output logic [4:0]                        ft_iu_bytes,
  output logic                              ft_iu_final,
  output logic [ficon_pkg::RXID_W-1:0]      ft_iu_tag,
  output logic                              bd_rec_valid,
  input  logic                              bd_rec_ready,
  output logic [ficon_pkg::REC_BITS-1:0]    bd_rec_data,

  // TRACE AND COUNTERS
  output logic                              trace_valid,    // never held back
  output logic [63:0]                       trace_data,
  output logic [31:0]                       events          // one-clock pulses, counted in the shell
);
  // Placeholder until the units land: accepts and drops every input.
  assign ready        = 1'b1;
  assign fr_iu_ready  = 1'b1;
  assign be_cpl_ready = 1'b1;
  assign ft_iu_valid  = 1'b0;
  assign ft_iu_data   = '0;
  assign ft_iu_bytes  = '0;
  assign ft_iu_final  = 1'b0;
  assign ft_iu_tag    = '0;
  assign bd_rec_valid = 1'b0;
  assign bd_rec_data  = '0;
  assign trace_valid  = 1'b0;
  assign trace_data   = '0;
  assign events       = '0;
endmodule
