// Trace FIFO from the engine clock into the SRAM clock, gray-coded pointers.
module shell_trace_fifo #(
  parameter int DEPTH_LOG2 = 9           // 512 words, two DP16KD
) (
  input  logic        write_clk,         // engine clock
  input  logic        write_rst,         // bridged with the read side
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        dropped,           // one-clock pulse per word lost, a clock late

  input  logic        read_clk,          // SRAM clock
  input  logic        read_rst,
  input  logic        read_enable,
  output logic        read_empty,
  output logic [63:0] read_data          // one clock after read_enable
);
  localparam int PTR_W = DEPTH_LOG2 + 1;

  logic [63:0]      memory [2**DEPTH_LOG2];
  logic [PTR_W-1:0] write_bin, write_gray, write_gray_sync;
  logic [PTR_W-1:0] read_bin, read_gray, read_gray_sync;
  logic [PTR_W-1:0] read_bin_at_write, write_bin_at_read;
  logic             full, push, pop;

  function automatic logic [PTR_W-1:0] to_gray(logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    for (int i = 0; i < PTR_W; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // WRITE SIDE
  // Trace is never held back, so a word that finds the FIFO full or the
  // crossing in reset is dropped and counted. The far pointer is converted
  // to binary in a register of its own, which only makes full and empty
  // conservative by a clock.
  shell_sync #(.WIDTH(PTR_W)) sync_read (.clk(write_clk), .rst(write_rst), .d(read_gray), .q(read_gray_sync));

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) read_bin_at_write <= '0;
    else           read_bin_at_write <= from_gray(read_gray_sync);

  assign full = write_bin[PTR_W-1] != read_bin_at_write[PTR_W-1]
             && write_bin[PTR_W-2:0] == read_bin_at_write[PTR_W-2:0];
  assign push = write_valid && !full && !write_rst;

  always_ff @(posedge write_clk)
    dropped <= write_valid && !push;

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin  <= write_bin + 1'b1;
      write_gray <= to_gray(write_bin + 1'b1);
    end

  always_ff @(posedge write_clk)
    if (push) memory[write_bin[DEPTH_LOG2-1:0]] <= write_data;

  // READ SIDE
  // Empty is a register, worked out for the pointer after this clock's pop,
  // so the controller's pop and clock enables start at flip-flops. It takes
  // the far pointer of this clock and so may stay set a clock after a write,
  // never clear early.
  logic [PTR_W-1:0] read_bin_next;       // read_bin + 1

  shell_sync #(.WIDTH(PTR_W)) sync_write (.clk(read_clk), .rst(read_rst), .d(write_gray), .q(write_gray_sync));

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) write_bin_at_read <= '0;
    else          write_bin_at_read <= from_gray(write_gray_sync);

  assign pop = read_enable && !read_empty;

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) begin
      read_bin      <= '0;
      read_bin_next <= PTR_W'(1);
      read_gray     <= '0;
      read_empty    <= 1'b1;
    end else begin
      if (pop) begin
        read_bin      <= read_bin_next;
        read_bin_next <= read_bin_next + 1'b1;
        read_gray     <= to_gray(read_bin_next);
      end
      read_empty <= pop ? write_bin_at_read == read_bin_next : write_bin_at_read == read_bin;
    end

  always_ff @(posedge read_clk)
    if (pop) read_data <= memory[read_bin[DEPTH_LOG2-1:0]];
endmodule
