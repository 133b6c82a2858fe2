// Exactly-once, in-order delivery through slice_queue, with its stored count and flags held to the words it keeps.
module slice_queue_props #(
  parameter int DEPTH = 16
) (
  input logic clk,
  input logic rst,
  input logic push,
  input logic take
);
  // The queue has no full flag, so the proof offers pushes only below DEPTH words, as the slices do
  // (one word per entry, device or slot).
  localparam int WIDTH   = $clog2(DEPTH + 1) + 1;
  localparam int ADDR_W  = $clog2(DEPTH);
  localparam int CHECK_W = secded_pkg::check_bits(WIDTH);
  localparam int CODE_W  = WIDTH + CHECK_W;

  logic             out_valid, corrected, uncorrectable;
  logic [WIDTH-1:0] out_data;
  logic [WIDTH-1:0] sent, expected;      // sequence numbers of the next word in and out
  logic [WIDTH-1:0] held;
  logic             started = 1'b0;

  // Every word carries its sequence number, so a lost, repeated or reordered word breaks the match.
  slice_queue #(.DEPTH(DEPTH), .WIDTH(WIDTH)) dut (
    .clk, .rst, .push, .push_data(sent),
    .out_valid, .out_data, .take,
    .corrected, .uncorrectable
  );

  // STIMULUS
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) assume (rst);
  end

  always_comb
    if (!rst && held >= WIDTH'(DEPTH)) assume (!push);

  // REFERENCE COUNTERS
  always_ff @(posedge clk)
    if (rst) begin
      sent     <= '0;
      expected <= '0;
    end else begin
      if (push) sent <= sent + 1'b1;
      if (take && out_valid) expected <= expected + 1'b1;
    end

  assign held = sent - expected;

  // DELIVERY
  always_comb
    if (started && !rst) begin
      if (held == '0) assert (!out_valid);
      assert (held <= WIDTH'(DEPTH));
    end

  // STORED COUNT AND FLAGS
  always_comb
    if (started && !rst) begin
      assert (WIDTH'(dut.stored) + WIDTH'(dut.fetching) + WIDTH'(dut.landing) + WIDTH'(dut.near_count) == held);
      assert (dut.stored <= DEPTH);
      assert (dut.near_count <= 4'd8);
      if (dut.fetching || dut.landing) assert (dut.near_count + 4'(dut.fetching) + 4'(dut.landing) <= 4'd7);
      assert (dut.stored_any == (dut.stored != '0));
      assert (dut.stored_one == (dut.stored == 1));
    end

  // The block RAM gives no defined word when one address is written and read in the same clock.
  always_comb
    if (started && !rst) assert (!(dut.to_memory && dut.fetch && dut.write_pointer == dut.read_pointer));

  // LATENCY
  // A push into an empty queue goes past the block RAM and is out the next clock. Otherwise a word is
  // fetched while at least one is still valid, so nothing is valid for at most two clocks (raw register
  // and landing) before it arrives.
  logic [1:0] waiting;
  logic       entered = 1'b0;            // pushed into an empty queue last clock

  always_ff @(posedge clk)
    if (rst) begin
      waiting <= '0;
      entered <= 1'b0;
    end else begin
      if (held == '0 || out_valid) waiting <= '0;
      else if (waiting != 2'd3) waiting <= waiting + 1'b1;
      entered <= push && held == '0;
    end

  always_comb
    if (started && !rst) begin
      if (entered) assert (out_valid);
      if (held != '0 && !out_valid) begin
        assert (dut.fetching || dut.landing);
        assert (waiting < 2'd2);
        if (waiting == 2'd1) assert (dut.landing);
      end
    end

  // TRACKED WORD
  // The proof follows one word, whose sequence number the solver picks freely, to where it must be
  // held. Since that can be any word, every word is covered, and only one code word has to be formed.
  logic [WIDTH-1:0]   tracked;           // no reset, so its value is free and stays fixed
  logic [WIDTH-1:0]   position, in_memory;
  logic [CHECK_W-1:0] tracked_check;
  logic [CODE_W-1:0]  tracked_code;
  logic [ADDR_W-1:0]  tracked_address;

  secded_enc #(.DATA_W(WIDTH)) encode (.data(tracked), .check(tracked_check));

  always_ff @(posedge clk) tracked <= tracked;

  assign tracked_code    = {tracked_check, tracked};
  assign position        = tracked - expected;
  assign in_memory       = position - WIDTH'(dut.near_count) - WIDTH'(dut.landing) - WIDTH'(dut.fetching);
  assign tracked_address = dut.read_pointer + ADDR_W'(in_memory);

  always_comb
    if (started && !rst) begin
      if (out_valid && expected == tracked) assert (out_data == tracked);
      assert (dut.near_tail == dut.near_head + dut.near_count[2:0]);
      assert (dut.write_pointer == ADDR_W'(dut.read_pointer + dut.stored));
      if (position < WIDTH'(dut.near_count))
        assert (dut.near[3'(dut.near_head + position[2:0])] == tracked);
      else if (dut.landing && position == WIDTH'(dut.near_count))
        assert (dut.raw == tracked_code);
      else if (dut.fetching && position == WIDTH'(dut.near_count) + WIDTH'(dut.landing))
        assert (dut.read_code == tracked_code);
    end

  // The error flags follow the landing word by a clock.
  logic tracked_landed;

  always_ff @(posedge clk)
    tracked_landed <= !rst && dut.landing && position == WIDTH'(dut.near_count);

  always_comb
    if (started && !rst && tracked_landed) assert (!corrected && !uncorrectable);

  for (genvar a = 0; a < DEPTH; a++) begin : g_memory
    always_comb
      if (started && !rst && position < held && in_memory < WIDTH'(dut.stored) && tracked_address == ADDR_W'(a))
        assert (dut.memory[a] == tracked_code);
  end

  // COVER
  logic filled = 1'b0, wrapped = 1'b0;

  always_ff @(posedge clk)
    if (rst) begin
      filled  <= 1'b0;
      wrapped <= 1'b0;
    end else begin
      if (held == WIDTH'(DEPTH)) filled <= 1'b1;
      if (dut.fetch && dut.read_pointer == ADDR_W'(DEPTH - 1)) wrapped <= 1'b1;
    end

  always_ff @(posedge clk)
    if (started && !rst) begin
      cover (held == WIDTH'(DEPTH) && dut.stored != '0);
      cover (filled && held == '0);
      cover (wrapped && dut.stored != '0);
      cover (waiting == 2'd1 && !out_valid);
    end
endmodule
