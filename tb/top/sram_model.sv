// Pipelined no-bus-turnaround SRAM, 2M x 36, read and write data two clocks after the address.
`timescale 1ns/1ps
module sram_model (
  input  logic        clk,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic        oe_n,
  input  logic [20:0] addr,
  inout  wire  [35:0] dq,
  input  logic        controller_drives  // output enable of the data pins, for the turnaround checks
);
  // The FPGA pins switch with no delay in simulation, so the assumed board figures of the SRAM
  // budget are added on the way back. The early pad delay sets the hold time and the late one
  // the valid time, so each word is on the bus only for the 3.5 ns window of the budget and
  // random junk fills the rest. A capture outside that window reads wrong data.
  localparam real PERIOD     = 8.0;      // SRAM clock
  localparam real PAD_EARLY  = 2.0;      // FPGA clock to pad
  localparam real PAD_LATE   = 4.5;
  localparam real TRACE      = 0.6;      // board trace, each way
  localparam real OUT_HOLD   = 1.0;      // SRAM tKQX
  localparam real OUT_DELAY  = 3.0;      // SRAM tKQ
  localparam real WORD_HOLD  = PAD_EARLY + TRACE + OUT_HOLD + TRACE;
  localparam real WORD_VALID = PAD_LATE + TRACE + OUT_DELAY + TRACE;

  import "DPI-C" function void tb_fail(input string message);

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [20:0] address;
  } access_t;

  logic [35:0] mem [0:(1<<21)-1];
  access_t     stage1, slot;             // slot: the access whose data is on the bus
  logic [35:0] read_word;
  logic        read_drive;
  logic        reading, previous_reading;
  logic [35:0] read_next, previous_word;
  longint      writes, reads;
  bit          debug;
  longint      watch_write;             // number of the write whose address is kept
  logic [20:0] watched_address;

  initial begin
    debug      = $test$plusargs("sram_debug");
    stage1     = '0;
    slot       = '0;
    read_drive = 1'b0;
    read_word  = '0;
    reading    = 1'b0;
    read_next  = '0;
    writes     = 0;
    reads      = 0;
    watch_write = -1;
    watched_address = '1;
  end

  assign dq = (read_drive && !oe_n) ? read_word : 'z;

  // CONTROL CHECKS
  always @(posedge clk)
    if (adv_ld_n !== 1'b0) tb_fail($sformatf("SRAM ADV/LD# not low at %0t, burst cycles are not used", $time));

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
      read_next = mem[slot.address];
      reads++;
      if (debug) $display("[%0t] SRAM read %06h = %09h", $time, slot.address, read_next);
    end

    if (slot.valid && slot.write) begin
      if (read_drive && !oe_n) tb_fail($sformatf("SRAM drives DQ while write data for %06h is sampled", slot.address));
      mem[slot.address] = dq;
      writes++;
      if (writes == watch_write) watched_address = slot.address;
      if (debug && writes <= 8) $display("[%0t] SRAM write %06h = %09h", $time, slot.address, dq);
    end

    slot   <= stage1;
    stage1 <= {!ce_n && !adv_ld_n, !we_n, addr};

    #(WORD_VALID - PERIOD);
    if (previous_reading) read_word = previous_word;
    #(PERIOD + WORD_HOLD - WORD_VALID);
    read_word  = 36'({$urandom, $urandom});
    read_drive = reading;
  end

  // BUS TURNAROUND
  // The output enable of the data pins is a fabric flip-flop whose pad delay does not track the
  // I/O registers, so the two drivers are timed with the assumed figures of the SRAM budget.
  // Times are at the SRAM pins, counted from this clock pin, which the simulation puts at the
  // FPGA edge plus the phase. A short turnaround or a short turn-on setup fails the test.
  localparam real CLOCK_EARLY  = PAD_EARLY + TRACE;      // SRAM clock at the SRAM
  localparam real CLOCK_LATE   = PAD_LATE + TRACE;
  localparam real ENABLE_EARLY = 2.0;    // FPGA output enable to pad, t_oe
  localparam real ENABLE_LATE  = 8.0;
  localparam real LOW_Z        = 1.0;    // SRAM tKQLZ, min
  localparam real HIGH_Z       = 3.0;    // SRAM tKQHZ, max
  localparam real SETUP        = 1.4;
  localparam real SKEW         = 0.3 + 0.2;              // clock net skew and trace mismatch
  localparam real MARGIN       = 0.5;    // margin rule of the SRAM budget

  realtime enable_rise = 0.0, enable_fall = 0.0, sram_on = 0.0, sram_off = 0.0;
  real     slack, turn_on_slack = PERIOD, turnaround_gap = PERIOD;
  bit      enable_seen = 1'b0;
  longint  turn_on_short = 0, driven_writes = 0;

  function automatic void check_gap(input string kind, input real gap);
    if (gap < turnaround_gap) turnaround_gap = gap;
    if (gap < MARGIN)
      tb_fail($sformatf("SRAM bus %s at %0t leaves %0.2f ns between the drivers", kind, $time, gap));
  endfunction

  always @(controller_drives)
    if (controller_drives === 1'b1) begin
      enable_rise = $realtime;
      enable_seen = 1'b1;
      if (sram_off != 0.0) check_gap("read to write", (enable_rise + ENABLE_EARLY) - (sram_off + TRACE));
    end else if (controller_drives === 1'b0) begin
      enable_fall = $realtime;
    end

  always @(posedge clk) begin
    if ((slot.valid && !slot.write) === 1'b1) begin
      if ($realtime + CLOCK_EARLY + LOW_Z > sram_off) sram_on = $realtime + CLOCK_EARLY + LOW_Z;
      sram_off = $realtime + PERIOD + CLOCK_LATE + HIGH_Z;
      if (controller_drives === 1'b1) check_gap("write to read", -PERIOD);
      else if (enable_seen) check_gap("write to read", sram_on - (enable_fall + ENABLE_LATE + TRACE));
    end
    if ((slot.valid && slot.write) === 1'b1 && controller_drives === 1'b1) begin
      slack = ($realtime + CLOCK_EARLY - SKEW - SETUP) - (enable_rise + ENABLE_LATE + TRACE);
      driven_writes++;
      if (slack < turn_on_slack) turn_on_slack = slack;
      if (slack < MARGIN) begin
        turn_on_short++;
        tb_fail($sformatf("SRAM write at %0t has %0.2f ns of setup after the output enable", $time, slack));
      end
    end
  end

  // ERROR PLANTING
  // Flips data bits (0 to 63) or check bits (64 to 71) of trace word index, which is held as two
  // SRAM words: the low one {check 3..0, data 31..0}, the high one {check 7..4, data 63..32}.
  function automatic bit plant_error(input int index, input int first_bit, input int second_bit = -1);
    int bits [2];
    bits = '{first_bit, second_bit};
    if (index < 0 || index >= (1 << 20) || first_bit < 0 || first_bit > 71 || second_bit > 71
        || second_bit == first_bit) return 1'b0;
    for (int i = 0; i < 2; i++)
      if (bits[i] >= 64) mem[{20'(index), 1'((bits[i] - 64) / 4)}][32 + (bits[i] - 64) % 4] ^= 1'b1;
      else if (bits[i] >= 0) mem[{20'(index), 1'(bits[i] / 32)}][bits[i] % 32] ^= 1'b1;
    return 1'b1;
  endfunction
endmodule
