// Clock-crossing cells of the shell: synchronizers, reset bridges, pulse and request crossings.

// TWO-FLOP SYNCHRONIZER
module shell_sync #(
  parameter int   WIDTH = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  (* async_reg = "true", ficon_sync *) logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= {WIDTH{RESET_VALUE}};
      q    <= {WIDTH{RESET_VALUE}};
    end else begin
      meta <= d;
      q    <= meta;
    end
endmodule

// RESET SYNCHRONIZER
module shell_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);
  (* async_reg = "true", ficon_sync *) logic meta;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) begin
      meta    <= 1'b1;
      rst_out <= 1'b1;
    end else begin
      meta    <= 1'b0;
      rst_out <= meta;
    end
endmodule

// RESET BRIDGE
// Both sides of a crossing reset together. A side whose own reset is asserted
// holds its request until the other side has echoed it and then dropped the echo,
// so even a one-clock reset is seen across, and the initiator is released last.
module shell_reset_bridge (
  input  logic a_clk,
  input  logic a_rst_in,
  output logic a_rst_out,
  output logic a_running,                // copy of !a_rst_out for use as data
  input  logic b_clk,
  input  logic b_rst_in,
  output logic b_rst_out,
  output logic b_running
);
  logic a_request, a_echo, b_request, b_echo;

  shell_reset_bridge_side side_a (
    .clk(a_clk), .rst_in(a_rst_in), .rst_out(a_rst_out), .running(a_running),
    .request(a_request), .echo(a_echo),
    .far_request(b_request), .far_echo(b_echo));

  shell_reset_bridge_side side_b (
    .clk(b_clk), .rst_in(b_rst_in), .rst_out(b_rst_out), .running(b_running),
    .request(b_request), .echo(b_echo),
    .far_request(a_request), .far_echo(a_echo));
endmodule

module shell_reset_bridge_side (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out,
  output logic running,
  output logic request,                  // this side is or was in reset
  output logic echo,                     // the far request, as seen here
  input  logic far_request,
  input  logic far_echo
);
  typedef enum logic [1:0] {ASK, DROP, RUN} phase_e;

  phase_e phase;
  logic   far_request_sync, far_echo_sync;

  shell_sync #(.RESET_VALUE(1'b1)) sync_request (
    .clk, .rst(rst_in), .d(far_request), .q(far_request_sync));

  shell_sync #(.RESET_VALUE(1'b0)) sync_echo (
    .clk, .rst(rst_in), .d(far_echo), .q(far_echo_sync));

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) begin
      phase   <= ASK;
      request <= 1'b1;
      echo    <= 1'b1;
      rst_out <= 1'b1;
      running <= 1'b0;
    end else begin
      echo <= far_request_sync;
      case (phase)
        ASK:     if (far_echo_sync) begin
                   phase   <= DROP;
                   request <= 1'b0;
                 end
        DROP:    if (!far_echo_sync) phase <= RUN;
        default: ;
      endcase
      rst_out <= (phase != RUN) || far_request_sync;
      running <= !((phase != RUN) || far_request_sync);
    end
endmodule

// PULSE CROSSING
// Pulses that arrive while a transfer is in flight merge into it, so the
// destination sees at least one pulse for every burst.
module shell_pulse_cross (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);
  logic src_toggle, src_pending, src_ack_sync;
  logic dst_toggle_sync, dst_toggle_seen;

  shell_sync sync_ack (.clk(src_clk), .rst(src_rst), .d(dst_toggle_seen), .q(src_ack_sync));

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      src_toggle  <= 1'b0;
      src_pending <= 1'b0;
    end else begin
      if (src_toggle == src_ack_sync && (src_pending || src_pulse)) begin
        src_toggle  <= !src_toggle;
        src_pending <= 1'b0;
      end else if (src_pulse) begin
        src_pending <= 1'b1;
      end
    end

  shell_sync sync_toggle (.clk(dst_clk), .rst(dst_rst), .d(src_toggle), .q(dst_toggle_sync));

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      dst_toggle_seen <= 1'b0;
      dst_pulse       <= 1'b0;
    end else begin
      dst_toggle_seen <= dst_toggle_sync;
      dst_pulse       <= dst_toggle_sync != dst_toggle_seen;
    end
endmodule

// REQUEST CROSSING
// One query and its answer over a toggle pair. The query and the answer are
// held in their source registers until the far toggle has been seen, so they
// cross as quasi-static buses.
module shell_request_cross #(
  parameter int QUERY_W  = 8,
  parameter int ANSWER_W = 32
) (
  input  logic                a_clk,
  input  logic                a_rst,
  input  logic                a_start,
  input  logic [QUERY_W-1:0]  a_query,
  output logic                a_busy,
  output logic                a_done,
  output logic [ANSWER_W-1:0] a_answer,

  input  logic                b_clk,
  input  logic                b_rst,
  output logic                b_start,
  output logic [QUERY_W-1:0]  b_query,
  input  logic                b_reply,
  input  logic [ANSWER_W-1:0] b_answer
);
  logic                a_toggle, a_ack_sync, a_ack_seen;
  logic [QUERY_W-1:0]  a_query_held;
  logic                b_toggle_sync, b_toggle_seen, b_ack;
  logic [ANSWER_W-1:0] b_answer_held;

  // QUERY SIDE
  shell_sync sync_ack (.clk(a_clk), .rst(a_rst), .d(b_ack), .q(a_ack_sync));

  always_ff @(posedge a_clk or posedge a_rst)
    if (a_rst) begin
      a_toggle     <= 1'b0;
      a_ack_seen   <= 1'b0;
      a_query_held <= '0;
      a_done       <= 1'b0;
      a_answer     <= '0;
    end else begin
      a_done <= 1'b0;
      if (a_start && !a_busy) begin
        a_toggle     <= !a_toggle;
        a_query_held <= a_query;
      end
      if (a_ack_sync != a_ack_seen) begin
        a_ack_seen <= a_ack_sync;
        a_done     <= 1'b1;
        a_answer   <= b_answer_held;
      end
    end

  assign a_busy = a_toggle != a_ack_seen;

  // ANSWER SIDE
  shell_sync sync_toggle (.clk(b_clk), .rst(b_rst), .d(a_toggle), .q(b_toggle_sync));

  always_ff @(posedge b_clk or posedge b_rst)
    if (b_rst) begin
      b_toggle_seen <= 1'b0;
      b_start       <= 1'b0;
      b_query       <= '0;
      b_ack         <= 1'b0;
      b_answer_held <= '0;
    end else begin
      b_start <= 1'b0;
      if (b_toggle_sync != b_toggle_seen) begin
        b_toggle_seen <= b_toggle_sync;
        b_start       <= 1'b1;
        b_query       <= a_query_held;
      end
      if (b_reply) begin
        b_ack         <= b_toggle_seen;
        b_answer_held <= b_answer;
      end
    end
endmodule
