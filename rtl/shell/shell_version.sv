// VERSION register value, the only part of the shell that depends on the variant.
module shell_version #(
  parameter int VARIANT = ficon_pkg::VARIANT_DISK
) (
  output logic [31:0] value
);
  localparam logic [7:0] SHELL_REVISION = 8'd1;

  assign value = {8'(VARIANT), SHELL_REVISION, 16'(ficon_pkg::devices(VARIANT))};
endmodule
