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
  localparam int PICK_W = $clog2(SOURCES);

  logic [SOURCES-1:0]       full, valid, pop;
  logic [SOURCES-1:0][63:0] data;
  logic [PICK_W-1:0] last, pick;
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

  always_comb begin
    logic [PICK_W-1:0] candidate;
    any  = 1'b0;
    pick = '0;
    for (int i = 1; i <= SOURCES; i++) begin
      candidate = (32'(last) + i >= SOURCES) ? PICK_W'(32'(last) + i - SOURCES) : PICK_W'(32'(last) + i);
      if (!any && valid[candidate]) begin
        any  = 1'b1;
        pick = candidate;
      end
    end
    pop = '0;
    pop[pick] = any;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trace_valid <= 1'b0;
      last        <= '0;
    end else begin
      trace_valid <= any;
      if (any) last <= pick;
    end
    trace_data <= data[pick];
  end

  assign overflow = |(record & full);
endmodule
