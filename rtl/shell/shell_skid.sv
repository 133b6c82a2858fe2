// Two-entry register slice with a registered ready, for the engine boundary.
module shell_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,          // drops both entries, synchronous
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  // The spare entry takes a word that arrives while the output entry is
  // stalled, so in_ready is a flip-flop and never waits on out_ready.
  assign in_ready = !spare_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (flush) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      spare_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) out_data <= spare_valid ? spare_data : in_data;
    if (out_valid && !out_ready && in_valid && in_ready) spare_data <= in_data;
  end
endmodule
