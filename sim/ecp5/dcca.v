`timescale 1ps/1ps
// Behavioural model of the ECP5 global clock buffer with enable.
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);
`ifdef SYNTHESIS
  assign CLKO = CLKI & CE;
`else
  /* verilator lint_off LATCH */
  // CE is taken only while CLKI is low, so the output never glitches.
  reg enable_held;

  initial enable_held = 1'b1;

  always @(CLKI or CE)
    if (!CLKI) enable_held = CE;

  assign CLKO = CLKI & enable_held;
`endif
endmodule
