// Clock-crossing parts of the link endpoint.

// Two-flop synchronizer for a level
module link_sync #(
  parameter int   W     = 1,
  parameter logic RESET = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);
  (* async_reg = "true", ficon_sync *) logic [W-1:0] meta;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      meta <= {W{RESET}};
      q    <= {W{RESET}};
    end else begin
      meta <= d;
      q    <= meta;
    end
  end
endmodule

// Asynchronous assertion, synchronous release
module link_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);
  (* async_reg = "true", ficon_sync *) logic meta;

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) begin
      meta    <= 1'b1;
      rst_out <= 1'b1;
    end else begin
      meta    <= 1'b0;
      rst_out <= meta;
    end
  end
endmodule

// Crossing reset bridge. Either side's reset holds both sides, and a side
// leaves its hold only after seeing the other side leave.
module link_reset_bridge (
  input  logic a_clk,
  input  logic a_rst,          // synchronized to a_clk
  output logic a_hold,
  input  logic b_clk,
  input  logic b_rst,          // synchronized to b_clk
  output logic b_hold
);
  logic a_request, b_request;
  logic b_saw_a, a_saw_b;      // each side's acknowledgement of the other
  logic a_done, b_done;        // acknowledgement seen back at the requester

  // SIDE A
  always_ff @(posedge a_clk or posedge a_rst) begin
    if (a_rst)
      a_request <= 1'b1;
    else if (a_done)
      a_request <= 1'b0;
  end

  link_sync u_a_saw_b  (.clk(a_clk), .rst(a_rst), .d(b_request), .q(a_saw_b));
  link_sync u_a_done   (.clk(a_clk), .rst(a_rst), .d(b_saw_a),   .q(a_done));

  always_ff @(posedge a_clk or posedge a_rst) begin
    if (a_rst)
      a_hold <= 1'b1;
    else
      a_hold <= a_request | a_done | a_saw_b;
  end

  // SIDE B
  always_ff @(posedge b_clk or posedge b_rst) begin
    if (b_rst)
      b_request <= 1'b1;
    else if (b_done)
      b_request <= 1'b0;
  end

  link_sync u_b_saw_a (.clk(b_clk), .rst(b_rst), .d(a_request), .q(b_saw_a));
  link_sync u_b_done  (.clk(b_clk), .rst(b_rst), .d(a_saw_b),   .q(b_done));

  always_ff @(posedge b_clk or posedge b_rst) begin
    if (b_rst)
      b_hold <= 1'b1;
    else
      b_hold <= b_request | b_done | b_saw_a;
  end
endmodule

// Binary counter crossed as Gray code, registered again after conversion
// unless REGISTERED is clear. The source must step by at most one a clock.
module link_gray_sync #(
  parameter int W          = 8,
  parameter bit REGISTERED = 1'b1
) (
  input  logic         src_clk,
  input  logic         src_rst,
  input  logic [W-1:0] src_count,
  input  logic         dst_clk,
  input  logic         dst_rst,
  output logic [W-1:0] dst_count,
  output logic [W-1:0] dst_gray          // synchronized code, for comparisons
);
  logic [W-1:0] src_gray, dst_binary;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst)
      src_gray <= '0;
    else
      src_gray <= src_count ^ (src_count >> 1);
  end

  link_sync #(.W(W)) u_sync (.clk(dst_clk), .rst(dst_rst), .d(src_gray), .q(dst_gray));

  always_comb begin
    for (int i = 0; i < W; i++)
      dst_binary[i] = ^(dst_gray >> i);
  end

  if (REGISTERED) begin : g_registered
    always_ff @(posedge dst_clk or posedge dst_rst) begin
      if (dst_rst)
        dst_count <= '0;
      else
        dst_count <= dst_binary;
    end
  end else begin : g_direct
    assign dst_count = dst_binary;
  end
endmodule

// Event pulses carried as small Gray counters, one pulse out per pulse in
module link_event_xing #(
  parameter int N = 1
) (
  input  logic         src_clk,
  input  logic         src_rst,
  input  logic [N-1:0] src_pulse,
  input  logic         dst_clk,
  input  logic         dst_rst,
  output logic [N-1:0] dst_pulse
);
  for (genvar e = 0; e < N; e++) begin : g_event
    logic [2:0] sent, seen, taken;

    always_ff @(posedge src_clk or posedge src_rst) begin
      if (src_rst)
        sent <= '0;
      else if (src_pulse[e])
        sent <= sent + 3'd1;
    end

    link_gray_sync #(.W(3)) u_count (
      .src_clk, .src_rst, .src_count(sent),
      .dst_clk, .dst_rst, .dst_count(seen), .dst_gray()
    );

    always_ff @(posedge dst_clk or posedge dst_rst) begin
      if (dst_rst) begin
        taken        <= '0;
        dst_pulse[e] <= 1'b0;
      end else begin
        dst_pulse[e] <= (taken != seen);
        if (taken != seen) taken <= taken + 3'd1;
      end
    end
  end
endmodule

// Latest received link header fields, carried by a request and acknowledge
// toggle pair. Headers that arrive while one is in flight merge: the newest
// ACK wins and NAK requests are kept.
module link_header_xing (
  input  logic       src_clk,
  input  logic       src_rst,
  input  logic       src_valid,
  input  logic [7:0] src_ack,
  input  logic       src_nak,
  input  logic       dst_clk,
  input  logic       dst_rst,
  output logic       dst_valid,
  output logic [7:0] dst_ack,
  output logic       dst_nak
);
  logic       pending, pending_nak, request, answer_seen;
  logic [7:0] pending_ack;
  logic [7:0] held_ack;
  logic       held_nak;
  logic       request_seen, request_last, answer;

  wire busy      = request != answer_seen;
  wire merged_nak = pending_nak | (src_valid & src_nak);

  // SOURCE
  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      pending     <= 1'b0;
      pending_nak <= 1'b0;
      pending_ack <= 8'hFF;
      request     <= 1'b0;
      held_ack    <= 8'hFF;
      held_nak    <= 1'b0;
    end else if (!busy && (pending || src_valid)) begin
      held_ack    <= src_valid ? src_ack : pending_ack;
      held_nak    <= merged_nak;
      request     <= ~request;
      pending     <= 1'b0;
      pending_nak <= 1'b0;
    end else if (src_valid) begin
      pending     <= 1'b1;
      pending_ack <= src_ack;
      pending_nak <= merged_nak;
    end
  end

  link_sync u_answer (.clk(src_clk), .rst(src_rst), .d(answer), .q(answer_seen));

  // DESTINATION
  link_sync u_request (.clk(dst_clk), .rst(dst_rst), .d(request), .q(request_seen));

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      request_last <= 1'b0;
      answer       <= 1'b0;
      dst_valid    <= 1'b0;
      dst_ack      <= 8'hFF;
      dst_nak      <= 1'b0;
    end else begin
      dst_valid <= 1'b0;
      if (request_seen != request_last) begin
        request_last <= request_seen;
        answer       <= request_seen;
        dst_valid    <= 1'b1;
        dst_ack      <= held_ack;
        dst_nak      <= held_nak;
      end
    end
  end
endmodule
