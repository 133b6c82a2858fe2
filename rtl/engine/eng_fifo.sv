// First-word-fall-through FIFO on a registered-read RAM.
module eng_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 8,
  parameter bit ECC   = 1'b0,
  localparam int ADDR_W  = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 2)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  output logic               full,
  input  logic               pop,
  output logic               valid,
  output logic [WIDTH-1:0]   data,
  output logic [COUNT_W-1:0] count,         // stored words, output stage included
  output logic               corrected,     // pulse on a pop of a corrected word
  output logic               uncorrectable
);
  logic [ADDR_W-1:0]  write_pointer, read_pointer;
  logic [COUNT_W-1:0] stored;
  logic               fetch, fix, fail;

  // The output stage is the RAM read register itself, so a word is fetched only once the previous one is popped.
  assign fetch = stored != '0 && (!valid || pop);
  assign full  = stored == COUNT_W'(DEPTH);
  assign count = stored + COUNT_W'(valid);

  eng_ram #(.DEPTH(DEPTH), .WIDTH(WIDTH), .ECC(ECC)) u_ram (
    .clk, .write(push && !full), .write_address(write_pointer), .write_data(push_data),
    .read(fetch), .read_address(read_pointer), .read_data(data),
    .corrected(fix), .uncorrectable(fail)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      valid         <= 1'b0;
    end else begin
      if (push && !full) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      stored <= stored + COUNT_W'(push && !full) - COUNT_W'(fetch);
      if (fetch) valid <= 1'b1;
      else if (pop) valid <= 1'b0;
    end
  end

  // ECC flags are held with the word and reported once, on its pop.
  logic fix_held, fail_held;
  always_ff @(posedge clk) begin
    if (rst || pop) begin
      fix_held  <= 1'b0;
      fail_held <= 1'b0;
    end else if (fix || fail) begin
      fix_held  <= fix;
      fail_held <= fail;
    end
  end
  assign corrected     = pop && valid && (fix || fix_held);
  assign uncorrectable = pop && valid && (fail || fail_held);
endmodule
