`timescale 1ps/1ps
// Behavioural model of the ECP5 2:1 output register.
module ODDRX1F (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output reg Q
);
  parameter GSR = "ENABLED";

`ifdef SYNTHESIS
  always @* Q = D0;
`else
  reg first;
  reg second;
  reg second_held;

  initial begin
    first       = 1'b0;
    second      = 1'b0;
    second_held = 1'b0;
    Q           = 1'b0;
  end

  // The pair taken on a rising edge of SCLK leaves from that edge: D0 while
  // SCLK is high, then D1 while it is low.
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST)
      second_held <= 1'b0;
    else
      second_held <= second;
  end

  always @* Q = SCLK ? first : second_held;
`endif
endmodule
