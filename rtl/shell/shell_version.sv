// VERSION register value, the only part of the shell that depends on the variant.
module shell_version #(
  parameter int VARIANT = ficon_pkg::VARIANT_DISK
) (
  output logic [31:0] value
);
  assign value = {8'(VARIANT), 8'h00, 16'(ficon_pkg::devices(VARIANT))};
endmodule
