`timescale 1ps/1ps
// Behavioural model of the ECP5 internal oscillator.
module OSCG (
  output reg OSC
);
  parameter DIV = 128;

`ifdef SYNTHESIS
  always @* OSC = 1'b0;
`else
  /* verilator lint_off ZERODLY */
  // Assumed figure: 310 MHz nominal before the divider, no drift.
  real half_period;
  real next_edge;

  initial begin
    OSC = 1'b0;
    half_period = 1.0e6 / 310.0 * DIV / 2.0;
    next_edge = half_period;
    forever begin
      #(next_edge - $realtime);
      OSC = ~OSC;
      next_edge = next_edge + half_period;
    end
  end
`endif
endmodule
