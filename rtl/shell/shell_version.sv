// VERSION register value, the only part of the shell that depends on the variant.
module shell_version #(
  parameter int VARIANT = ficon_pkg::VARIANT_DISK
) (
  output logic [31:0] value
);
  // The shell revision is a literal, because a localparam here reaches the
  // black box in the shell netlist as a parameter that synthesis refuses.
  assign value = {8'(VARIANT), 8'd2, 16'(ficon_pkg::devices(VARIANT))};  // bits 23..16 shell revision
endmodule
