// Exactly-once, in-order delivery through eng_skid under any pattern of valid, ready, open and clear.
module eng_skid_props #(
  parameter int STAGES = 2
) (
  input logic clk,
  input logic rst,
  input logic open,
  input logic clear,
  input logic in_valid,
  input logic out_ready
);
  localparam int WIDTH = 8;

  logic             in_ready, out_valid, busy;
  logic [WIDTH-1:0] out_data;
  logic [WIDTH-1:0] sent, expected;      // sequence numbers of the next word in and out
  logic             started = 1'b0;

  // Every word carries its sequence number, so a lost, repeated or reordered word breaks the match.
  eng_skid #(.WIDTH(WIDTH), .STAGES(STAGES)) dut (
    .clk, .rst, .open, .clear,
    .in_valid, .in_ready, .in_data(sent),
    .out_valid, .out_ready, .out_data,
    .busy
  );

  // STIMULUS
  // A source keeps its word until it is taken, as every unit of the engine does.
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) assume (rst);
    if (started && $past(in_valid && !in_ready && !rst)) assume (in_valid);
  end

  // REFERENCE COUNTERS
  // A clear drops every word held and the one taken in the same clock.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent     <= '0;
      expected <= '0;
    end else begin
      if (in_valid && in_ready) sent <= sent + 1'b1;
      if (clear) expected <= sent + WIDTH'(in_valid && in_ready);
      else if (out_valid && out_ready) expected <= expected + 1'b1;
    end
  end

  // DELIVERY
  logic [WIDTH-1:0] held;
  assign held = sent - expected;

  always_comb
    if (started && !rst) begin
      if (out_valid) assert (out_data == expected);
      assert (held <= WIDTH'(2 * STAGES));
      assert (busy == (held != '0));
    end

  // INPUT CLOSED
  always_ff @(posedge clk)
    if (started && !$past(rst)) begin
      if ($past(clear)) assert (!busy && !in_ready);
      if (!$past(open)) assert (!in_ready);
    end

  always_ff @(posedge clk)
    if (started && $past(rst)) assert (!in_ready);

  // PROGRESS
  // With the output taken and the input open, every stage frees its spare within a clock, so the input
  // must be ready after STAGES + 1 clocks.
  logic [3:0] flowing, streak;

  always_ff @(posedge clk)
    if (rst || !out_ready || !open || clear) flowing <= '0;
    else if (flowing != 4'hF) flowing <= flowing + 1'b1;

  always_comb
    if (started && !rst && flowing > 4'(STAGES)) assert (in_ready);

  // COVER
  always_ff @(posedge clk)
    if (rst || !(in_valid && in_ready && out_valid && out_ready)) streak <= '0;
    else if (streak != 4'hF) streak <= streak + 1'b1;

  always_ff @(posedge clk)
    if (started && !rst && !clear) begin
      cover (streak == 4'd4);
      cover (held == WIDTH'(2 * STAGES));
      cover (in_valid && in_ready && out_valid && out_ready && held == WIDTH'(2 * STAGES - 1));
    end
endmodule
