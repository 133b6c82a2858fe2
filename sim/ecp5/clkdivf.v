`timescale 1ps/1ps
// Behavioural model of the ECP5 edge clock divider, divide by 2 only.
module CLKDIVF (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output reg CDIVX
);
  parameter GSR = "DISABLED";
  parameter DIV = "2.0";

`ifdef SYNTHESIS
  always @* CDIVX = CLKI;
`else
  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0") begin
      $display("CLKDIVF: DIV %s is not modelled, only \"2.0\"", DIV);
      $finish;
    end
  end

  // ALIGNWD is ignored. The divided clock rises on every second rising edge
  // of CLKI, counted from the release of RST.
  always @(posedge CLKI or posedge RST) begin
    if (RST)
      CDIVX <= 1'b0;
    else
      CDIVX <= ~CDIVX;
  end
`endif
endmodule
