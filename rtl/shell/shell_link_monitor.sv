// Link-loss monitor for one endpoint, in the register clock.
module shell_link_monitor #(
  parameter int SEEN_CLOCKS = 50,        // 1 us of activity before release
  parameter int ACTIVE_GAP  = 16         // quiet clocks still counted as activity
) (
  input  logic        clk,               // register clock
  input  logic        rst,
  input  logic        activity,          // toggle from the receive clock, asynchronous
  input  logic        retrain,           // one-clock pulse, already in this clock
  input  logic [15:0] limit,             // LINK_LOSS_LIMIT
  output logic        producer_stop,
  output logic        hold,              // endpoint reset, a few clocks behind producer_stop
  output logic        declared           // one-clock pulse per loss
);
  localparam int STOP_LEAD = 4;          // register clocks from producer stop to reset

  logic        activity_sync, activity_seen, edge_seen;
  logic [15:0] quiet;
  logic [$clog2(SEEN_CLOCKS+1)-1:0] seen;
  logic [STOP_LEAD-1:0] stop_delay;
  logic        lost;

  shell_sync sync_activity (.clk, .rst, .d(activity), .q(activity_sync));

  // QUIET TIME
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      activity_seen <= 1'b0;
      quiet         <= '0;
    end else begin
      activity_seen <= activity_sync;
      if (edge_seen)         quiet <= '0;
      else if (quiet != '1)  quiet <= quiet + 1'b1;
    end

  assign edge_seen = activity_sync != activity_seen;

  // LOSS AND RELEASE
  // The monitor starts in the lost state, so an endpoint leaves reset only
  // after its forwarded clock has run for the full release time.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lost     <= 1'b1;
      seen     <= '0;
      declared <= 1'b0;
    end else begin
      declared <= 1'b0;
      if (!lost) begin
        seen <= '0;
        if (retrain || quiet >= limit) begin
          lost     <= 1'b1;
          declared <= 1'b1;
        end
      end else if (quiet >= 16'(ACTIVE_GAP)) begin
        seen <= '0;
      end else if (seen == ($bits(seen))'(SEEN_CLOCKS - 1)) begin
        lost <= 1'b0;
      end else begin
        seen <= seen + 1'b1;
      end
    end

  // PRODUCER FIRST
  always_ff @(posedge clk or posedge rst)
    if (rst) stop_delay <= '1;
    else     stop_delay <= {stop_delay[STOP_LEAD-2:0], lost};

  assign producer_stop = lost || stop_delay[STOP_LEAD-1];
  assign hold          = stop_delay[STOP_LEAD-1];
endmodule
