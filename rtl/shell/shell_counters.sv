// Event counters in the engine clock, read one at a time by request.
module shell_counters #(
  parameter int COUNT = 41
) (
  input  logic             clk,          // engine clock
  input  logic             rst,          // register reset, bridged into this clock
  input  logic [COUNT-1:0] events,
  input  logic             start,
  input  logic [5:0]       index,
  output logic             reply,
  output logic [31:0]      value
);
  logic [31:0] counter [COUNT];

  for (genvar i = 0; i < COUNT; i++) begin : g_counter
    always_ff @(posedge clk or posedge rst)
      if (rst)            counter[i] <= '0;
      else if (events[i]) counter[i] <= counter[i] + 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reply <= 1'b0;
      value <= '0;
    end else begin
      reply <= start;
      if (start) value <= (32'(index) < COUNT) ? counter[index] : 32'h0;
    end
endmodule
