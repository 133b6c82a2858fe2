`timescale 1ps/1ps
// Pipelined no-bus-turnaround SRAM, 2 M x 36, read and write data two clocks after the address.
module sram_model #(
  parameter time CHECK_AFTER = 0         // unknown controls before this are not reported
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
  // The FPGA pins switch with no delay in simulation, so the assumed board figures of the SRAM
  // budget are added on the way back. The early pad delay sets the hold time and the late one
  // the valid time, so each word is on the bus only for the 3.5 ns window of the budget and
  // random junk fills the rest. A capture outside that window reads wrong data.
  localparam int PERIOD     = 8000;      // SRAM clock
  localparam int PAD_EARLY  = 2000;      // FPGA clock to pad
  localparam int PAD_LATE   = 4500;
  localparam int TRACE      = 600;       // board trace, each way
  localparam int OUT_HOLD   = 1000;      // SRAM tKQX
  localparam int OUT_DELAY  = 3000;      // SRAM tKQ
  localparam int WORD_HOLD  = PAD_EARLY + TRACE + OUT_HOLD + TRACE;
  localparam int WORD_VALID = PAD_LATE + TRACE + OUT_DELAY + TRACE;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [20:0] address;
  } access_t;

  logic [35:0] memory [0:(1 << 21) - 1];
  access_t     stage1, slot;             // slot: the access whose data is on the bus
  logic [35:0] read_word;
  logic        read_drive;
  logic        reading, previous_reading;
  logic [35:0] read_next, previous_word;
  int          errors;
  int          writes;
  int          reads;

  initial begin
    stage1     = '0;
    slot       = '0;
    read_drive = 1'b0;
    read_word  = '0;
    reading    = 1'b0;
    read_next  = '0;
    errors     = 0;
    writes     = 0;
    reads      = 0;
  end

  assign dq = (read_drive && !oe_n) ? read_word : 36'bz;

  // CONTROL CHECKS
  always @(posedge clk) begin
    if ($time >= CHECK_AFTER && adv_ld_n !== 1'b0) begin
      $display("FAIL sram_model: ADV/LD# not low at %0t, burst cycles are not used", $time);
      errors++;
    end
    if ($time >= CHECK_AFTER && !adv_ld_n && $isunknown({ce_n, we_n})) begin
      $display("FAIL sram_model: unknown control at %0t", $time);
      errors++;
    end
    if ($time >= CHECK_AFTER && !ce_n && !adv_ld_n && $isunknown(addr)) begin
      $display("FAIL sram_model: unknown address");
      errors++;
    end
  end

  // DATA SLOT
  // Write data is taken, and read data launched, at the second edge after the address edge.
  // A word becomes valid after the following edge. Verilator evaluates the right side of a
  // delayed nonblocking assignment only when it takes effect, so the word is kept here for
  // one clock and driven from that edge with blocking delays instead.
  always @(posedge clk) begin
    previous_reading = reading;
    previous_word    = read_next;
    reading          = (slot.valid && !slot.write) === 1'b1;
    if (reading) begin
      read_next = memory[slot.address];
      reads++;
    end

    if (slot.valid && slot.write) begin
      if (read_drive && !oe_n) begin
        $display("FAIL sram_model: SRAM drives DQ while write data for %06h is sampled", slot.address);
        errors++;
      end
      if ($isunknown(dq)) begin
        $display("FAIL sram_model: unknown write data at address %h", slot.address);
        errors++;
      end
      memory[slot.address] = dq;
      writes++;
    end

    slot   <= stage1;
    stage1 <= {!ce_n && !adv_ld_n, !we_n, addr};

    #(WORD_VALID - PERIOD);
    if (previous_reading) read_word = previous_word;
    #(PERIOD + WORD_HOLD - WORD_VALID);
    read_word  = 36'({$urandom, $urandom});
    read_drive = reading;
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
