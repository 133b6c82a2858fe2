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
  // The FPGA pins switch with no delay in simulation, so the board figures of the pin and bank
  // plan's SRAM budget (assumed) are added on the way back: clock to pad, trace each way and
  // the SRAM's clock to output. Between the old word's hold and the new word's valid time the
  // bus carries junk, so a capture outside the window reads wrong data.
  localparam real T_PAD   = 3.25;  // FPGA clock to pad, middle of 2.0 to 4.5
  localparam real T_TRACE = 0.6;
  localparam real T_KQX   = 1.0;   // SRAM output hold
  localparam real T_KQ    = 3.0;   // SRAM clock to output
  localparam real T_HOLD  = T_PAD + T_TRACE + T_KQX + T_TRACE;
  localparam real T_VALID = T_PAD + T_TRACE + T_KQ + T_TRACE;

  logic [35:0] mem [0:(1<<21)-1];
  logic [35:0] dq_out;
  logic        dq_en;
  longint      writes, reads;

  assign dq = (dq_en && !oe_n) ? dq_out : 'z;

  logic        p1_valid, p1_write, p2_valid, p2_write;
  logic [20:0] p1_addr, p2_addr;

  bit debug;

  initial begin
    debug = $test$plusargs("sram_debug");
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
  import "DPI-C" function void tb_fail(input string message);

  always @(posedge clk) begin
    if (p2_valid && p2_write) begin
      if (dq_en && !oe_n) tb_fail($sformatf("SRAM drives DQ while write data for %06h is sampled", p2_addr));
      mem[p2_addr] <= dq;
      writes <= writes + 1;
      if (debug && writes < 8) $display("[%0t] SRAM write %06h = %09h", $time, p2_addr, dq);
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
    logic [35:0] data;
    logic        reading;
    reading = p1_valid && !p1_write;
    if (reading) begin
      data = mem[p1_addr];
      reads = reads + 1;
      if (debug) $display("[%0t] SRAM read %06h = %09h", $time, p1_addr, data);
    end
    #(T_HOLD);
    dq_out = {$urandom, $urandom};
    dq_en  = reading;
    #(T_VALID - T_HOLD);
    if (reading) dq_out = data;
  end
endmodule
