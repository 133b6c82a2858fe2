// Small first-word-fall-through FIFO in distributed RAM or flops, with flush.
module slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             take,
  output logic [ADDR_W:0]  count
);
  logic [WIDTH-1:0]  storage [DEPTH];
  logic [ADDR_W-1:0] head, tail;
  logic              taken;

  assign out_valid = count != '0;
  assign out_data  = storage[head];
  assign taken     = take && out_valid;

  always_ff @(posedge clk)
    if (push) storage[tail] <= push_data;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) tail <= tail + 1'b1;
      if (taken) head <= head + 1'b1;
      count <= count + {{ADDR_W{1'b0}}, push} - {{ADDR_W{1'b0}}, taken};
    end
  end
endmodule
