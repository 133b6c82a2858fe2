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
  int          turn_on_errors;           // timed bus checks, kept apart from errors
  int          contention_errors;
  int          turn_on_slack;            // smallest seen, ps
  int          driven_writes, undriven_writes;
  int          turnaround_gap;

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
    turn_on_errors    = 0;
    contention_errors = 0;
    turn_on_slack     = PERIOD;
    driven_writes     = 0;
    undriven_writes   = 0;
    turnaround_gap    = PERIOD;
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

  // BUS TURNAROUND
  // The output enable of the data pins is a fabric flip-flop whose pad delay does not track the
  // I/O registers, so the two drivers are timed here with the assumed figures of the SRAM budget
  // rather than by the zero-delay contention check above. Times are at the SRAM pins, counted
  // from this clock pin, which the simulation puts at the FPGA edge plus the phase.
  localparam int CLOCK_EARLY = PAD_EARLY + TRACE;        // SRAM clock at the SRAM
  localparam int CLOCK_LATE  = PAD_LATE + TRACE;
  localparam int ENABLE_EARLY = 2000;    // FPGA output enable to pad, t_oe
  localparam int ENABLE_LATE  = 8000;
  localparam int LOW_Z       = 1000;     // SRAM tKQLZ, min
  localparam int HIGH_Z      = 3000;     // SRAM tKQHZ, max
  localparam int SETUP       = 1400;
  localparam int SKEW        = 300 + 200;                // clock net skew and trace mismatch
  localparam int MARGIN      = 500;      // margin rule of the SRAM budget

  time  enable_rise, enable_fall;
  time  sram_on, sram_off;               // latest read drive window
  logic enable_seen = 1'b0;
  int   slack;

  initial begin
    enable_rise = 0;
    enable_fall = 0;
    sram_on     = 0;
    sram_off    = 0;
  end

  // FPGA drive edges
  always @(controller_drives)
    if (controller_drives === 1'b1) begin
      enable_rise = $time;
      enable_seen = 1'b1;
      // Read to write, tighter at the FPGA pins, where the SRAM's release arrives a trace later
      if (sram_off != 0) check_gap("read to write", int'((enable_rise + ENABLE_EARLY) - (sram_off + TRACE)));
    end else if (controller_drives === 1'b0) begin
      enable_fall = $time;
    end

  always @(posedge clk) begin
    // SRAM drive window of a read word, from tKQLZ after its data edge to tKQHZ after the next
    if ((slot.valid && !slot.write) === 1'b1) begin
      if ($time + CLOCK_EARLY + LOW_Z > sram_off) sram_on = $time + CLOCK_EARLY + LOW_Z;
      sram_off = $time + PERIOD + CLOCK_LATE + HIGH_Z;
      // Write to read, tighter at the SRAM pins
      if (controller_drives === 1'b1)
        check_gap("write to read", -PERIOD);
      else if (enable_seen)
        check_gap("write to read", int'(sram_on - (enable_fall + ENABLE_LATE + TRACE)));
    end

    // Turn-on: write data reach the SRAM only once the late output enable is through. A write
    // with no drive at all is one cut by a controller reset, and is only counted.
    if ((slot.valid && slot.write) === 1'b1 && $time >= CHECK_AFTER && controller_drives !== 1'b1)
      undriven_writes++;
    else if ((slot.valid && slot.write) === 1'b1 && $time >= CHECK_AFTER) begin
      slack = int'(($time + CLOCK_EARLY - SKEW - SETUP) - (enable_rise + ENABLE_LATE + TRACE));
      driven_writes++;
      if (slack < turn_on_slack) turn_on_slack = slack;
      if (slack < MARGIN) begin
        if (turn_on_errors < 3)
          $display("  sram_model: write data for %06h at %0t have %0d ps of setup behind the output enable",
                   slot.address, $time, slack);
        turn_on_errors++;
      end
    end
  end

  task automatic check_gap(string kind, int gap);
    if (gap < turnaround_gap) turnaround_gap = gap;
    if (gap < MARGIN) begin
      if (contention_errors < 3)
        $display("  sram_model: %s at %0t leaves %0d ps between the drivers", kind, $time, gap);
      contention_errors++;
    end
  endtask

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
