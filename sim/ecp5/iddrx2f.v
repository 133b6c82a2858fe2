`timescale 1ps/1ps
// Behavioural model of the ECP5 1:4 input gearbox.
module IDDRX2F (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);
  parameter GSR = "ENABLED";

`ifdef SYNTHESIS
  always @* {Q3, Q2, Q1, Q0} = {4{D}};
`else
  // Assumed figures: 150 ps setup and 150 ps hold at the sampling edge. A bit
  // whose input moves inside that window is captured as a random value.
  localparam real SETUP_PS = 150.0;
  localparam real HOLD_PS  = 150.0;

  reg  [3:0] samples;          // newest bit in [3]
  reg  [3:0] group;
  reg        group_fresh;
  real       last_change;
  real       last_edge;
  reg [31:0] noise;
  reg        bit_in;

  initial begin
    samples     = 4'b0;
    group       = 4'b0;
    group_fresh = 1'b0;
    last_change = -1.0e9;
    last_edge   = -1.0e9;
    {Q3, Q2, Q1, Q0} = 4'b0;
  end

  // HOLD CHECK
  always @(D) begin
    if ($realtime - last_edge < HOLD_PS) begin
      noise = $random;
      samples[3] = noise[0];
      if (group_fresh) group[3] = samples[3];
    end
    last_change = $realtime;
  end

  // SAMPLE ON BOTH EDGES
  // The group of four closes on the falling edge of ECLK while SCLK is high,
  // away from the SCLK edge, so the model has no race with its own divider.
  always @(ECLK) begin
    if (ECLK === 1'b1 || ECLK === 1'b0) begin
      noise = $random;
      bit_in = ($realtime - last_change < SETUP_PS) ? noise[0] : D;
      samples = {bit_in, samples[3:1]};
      last_edge = $realtime;
      group_fresh = 1'b0;
      if (ECLK === 1'b0 && SCLK === 1'b1) begin
        group = samples;
        group_fresh = 1'b1;
      end
    end
  end

  // Q0 is the earliest of the four bits. ALIGNWD is ignored.
  always @(posedge SCLK or posedge RST) begin
    if (RST)
      {Q3, Q2, Q1, Q0} <= 4'b0;
    else
      {Q3, Q2, Q1, Q0} <= group;
  end
`endif
endmodule
