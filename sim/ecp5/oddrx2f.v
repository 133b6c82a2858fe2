`timescale 1ps/1ps
// Behavioural model of the ECP5 4:1 output gearbox.
module ODDRX2F (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D0,
  input  D1,
  input  D2,
  input  D3,
  output reg Q
);
  parameter GSR = "ENABLED";

`ifdef SYNTHESIS
  always @* Q = D0;
`else
  reg [3:0] held;
  reg [3:0] shift;

  initial begin
    held  = 4'b0;
    shift = 4'b0;
    Q     = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST)
      held <= 4'b0;
    else
      held <= {D3, D2, D1, D0};
  end

  // D0 leaves on the falling edge of ECLK half an ECLK period after the SCLK
  // rising edge that took it, then D1, D2 and D3 on the next three edges.
  always @(ECLK) begin
    if (ECLK === 1'b0 && SCLK === 1'b1) begin
      shift = held;
      Q = held[0];
    end else if (ECLK === 1'b1 || ECLK === 1'b0) begin
      shift = {1'b0, shift[3:1]};
      Q = shift[0];
    end
  end
`endif
endmodule
