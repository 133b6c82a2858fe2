// Pipelined synchronous SRAM, 2M x 36, read and write data two clocks after the address.
`timescale 1ns/1ps
module sram_model (
  input  logic        clk,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic        oe_n,
  input  logic [20:0] addr,
  inout  wire  [35:0] dq
);
  localparam real T_CO = 3.0;  // clock to output
  localparam real T_OH = 1.5;  // output hold

  logic [35:0] mem [0:(1<<21)-1];
  logic [35:0] dq_out;
  logic        dq_en;
  longint      writes, reads;

  assign dq = (dq_en && !oe_n) ? dq_out : 'z;

  logic        p1_valid, p1_write, p2_valid, p2_write;
  logic [20:0] p1_addr, p2_addr;

  initial begin
    dq_en = 1'b0;
    dq_out = '0;
    writes = 0;
    reads = 0;
    p1_valid = 1'b0;
    p2_valid = 1'b0;
    p1_write = 1'b0;
    p2_write = 1'b0;
    p1_addr = '0;
    p2_addr = '0;
  end

  // ADDRESS AND WRITE PIPELINE
  always @(posedge clk) begin
    if (p2_valid && p2_write) begin
      mem[p2_addr] <= dq;
      writes <= writes + 1;
    end
    p2_valid <= p1_valid;
    p2_write <= p1_write;
    p2_addr  <= p1_addr;
    if (!ce_n) begin
      p1_valid <= 1'b1;
      if (adv_ld_n) begin
        p1_write <= p1_write;
        p1_addr  <= p1_addr + 21'd1;
      end else begin
        p1_write <= !we_n;
        p1_addr  <= addr;
      end
    end else begin
      p1_valid <= 1'b0;
    end
  end

  // READ DATA
  always @(posedge clk) begin
    if (p1_valid && !p1_write) begin
      logic [35:0] data;
      data = mem[p1_addr];
      reads = reads + 1;
      #(T_CO);
      dq_out = data;
      dq_en  = 1'b1;
    end else begin
      #(T_OH);
      dq_en = 1'b0;
    end
  end
endmodule
