`timescale 1ps/1ps
// Behavioural model of the ECP5 input delay cell.
module DELAYF (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output CFLAG
);
  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;

`ifdef SYNTHESIS
  always @* Z = A;
  assign CFLAG = 1'b0;
`else
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */
  // Assumed figures: 25 ps a tap, taps 0 to 127, no insertion delay.
  localparam integer TAP_PS = 25;
  localparam integer TAPS   = 128;

  integer tap;

  initial begin
    tap = DEL_VALUE;
    Z   = 1'b0;
  end

  // TAP CONTROL
  // The tap moves on the falling edge of MOVE, in the direction that
  // DIRECTION holds at that edge (0 adds delay, 1 removes it).
  always @(negedge LOADN or negedge MOVE) begin
    if (!LOADN)
      tap = DEL_VALUE;
    else if (!DIRECTION && tap < TAPS - 1)
      tap = tap + 1;
    else if (DIRECTION && tap > 0)
      tap = tap - 1;
  end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAPS - 1);

  // DELAY LINE
  // A queue of pending edges keeps every pulse, even when the delay is
  // longer than the pulse. Intra-assignment delays drop them in Verilator.
  real  due [$];
  reg   level [$];
  real  done_time;
  event queued;

  always @(A) begin
    due.push_back($realtime + tap * TAP_PS);
    level.push_back(A);
    -> queued;
  end

  initial forever begin
    if (due.size() == 0) begin
      @(queued);
    end else begin
      if (due[0] > $realtime) #(due[0] - $realtime);
      Z = level.pop_front();
      done_time = due.pop_front();
    end
  end
`endif
endmodule
