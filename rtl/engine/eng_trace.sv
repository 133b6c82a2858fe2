// Merges per-source trace words into one stream of at most one word a clock.
module eng_trace #(
  parameter int SOURCES = 7,
  parameter int DEPTH   = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [SOURCES-1:0]        record,
  input  logic [SOURCES-1:0][31:0]  word,      // {code, slot, k}
  input  logic [31:0]               cycle,
  output logic                      trace_valid,
  output logic [63:0]               trace_data,
  output logic                      overflow
);
  logic [SOURCES-1:0]       full, valid, pop;
  logic [SOURCES-1:0][63:0] data;
  logic [SOURCES-1:0]       after_last;     // sources after the last one served
  logic [SOURCES-1:0]       after_pick, chosen;
  logic [63:0]              chosen_data;
  logic                     any;

  // Each word takes its cycle count when it is recorded, not when it leaves.
  for (genvar i = 0; i < SOURCES; i++) begin : g_source
    eng_fifo #(.DEPTH(DEPTH), .WIDTH(64), .ECC(1'b0)) u_queue (
      .clk, .rst,
      .push (record[i]), .push_data({word[i], cycle}), .full(full[i]),
      .pop (pop[i]), .valid(valid[i]), .data(data[i]),
      .count (), .corrected(), .uncorrectable()
    );
  end

  // ROUND ROBIN
  // The lowest waiting source after the last one served goes first, else the lowest waiting source,
  // which is the order of a count from the last source modulo SOURCES. The mask replaces that count,
  // whose adder and compare sat in front of every queue's pop.
  assign any = valid != '0;

  always_comb begin
    logic [SOURCES-1:0] requests;
    logic               served;
    requests = (valid & after_last) != '0 ? valid & after_last : valid;
    served   = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      pop[i]        = requests[i] && !served;
      after_pick[i] = served;
      served        = served || requests[i];
    end
  end

  // With nothing waiting the output register still loads the first queue's word, as it always has.
  assign chosen = {pop[SOURCES-1:1], pop[0] || !any};

  always_comb begin
    chosen_data = '0;
    for (int i = 0; i < SOURCES; i++) chosen_data |= {64{chosen[i]}} & data[i];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trace_valid <= 1'b0;
      after_last  <= {{(SOURCES - 1){1'b1}}, 1'b0};
    end else begin
      trace_valid <= any;
      if (any) after_last <= after_pick;
    end
    trace_data <= chosen_data;
  end

  assign overflow = |(record & full);
endmodule
