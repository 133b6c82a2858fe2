`timescale 1ps/1ps
// Pipelined no-bus-turnaround SRAM, 2 M x 36, two-cycle read latency.
module sram_model #(
  parameter int  CLOCK_TO_OUT = 3000,    // ps, assumed part figure
  parameter time CHECK_AFTER  = 0        // unknown controls before this are not reported
) (
  input  logic        clk,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic        oe_n,
  input  logic [20:0] addr,
  inout  wire  [35:0] dq,
  input  logic        controller_drives  // for the contention check
);
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [20:0] address;
  } access_t;

  logic [35:0] memory [0:(1 << 21) - 1];
  access_t     stage1, stage2;
  logic [35:0] read_word;
  logic        read_drive;
  int          errors;
  int          writes;
  int          reads;

  initial begin
    stage1     = '0;
    stage2     = '0;
    read_drive = 1'b0;
    read_word  = '0;
    errors     = 0;
    writes     = 0;
    reads      = 0;
  end

  assign dq = (read_drive && !oe_n) ? read_word : 36'bz;

  // PIPELINE
  always @(posedge clk) begin
    if (stage2.valid && stage2.write) begin
      if ($isunknown(dq)) begin
        $display("FAIL sram_model: unknown write data at address %h", stage2.address);
        errors++;
      end
      memory[stage2.address] = dq;
      writes++;
    end

    if (stage2.valid && !stage2.write) begin
      reads++;
      read_word  <= #(CLOCK_TO_OUT) memory[stage2.address];
      read_drive <= #(CLOCK_TO_OUT) 1'b1;
    end else begin
      read_drive <= #(CLOCK_TO_OUT) 1'b0;
    end

    if ($time >= CHECK_AFTER && !adv_ld_n && $isunknown({ce_n, we_n})) begin
      $display("FAIL sram_model: unknown control at %0t", $time);
      errors++;
    end
    if ($time >= CHECK_AFTER && !ce_n && !adv_ld_n && $isunknown(addr)) begin
      $display("FAIL sram_model: unknown address");
      errors++;
    end

    stage2 <= stage1;
    stage1 <= {!ce_n && !adv_ld_n, !we_n, addr};
  end

  // CONTENTION
  // Checked 1 ps after any change, so that changes in one time step settle.
  always @(read_drive or oe_n or controller_drives)
    #1 if (read_drive && !oe_n && controller_drives) begin
      $display("FAIL sram_model: bus contention at %0t", $time);
      errors++;
    end

  function automatic logic [35:0] peek(logic [20:0] address);
    return memory[address];
  endfunction

  task automatic poke(logic [20:0] address, logic [35:0] value);
    memory[address] = value;
  endtask

  task automatic flip(logic [20:0] address, int bit_index);
    memory[address] = peek(address) ^ (36'h1 << bit_index);
  endtask
endmodule
