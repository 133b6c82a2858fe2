// Exactly-once, in-order delivery through eng_fifo, with full, count and the stored flags held to the words it keeps.
module eng_fifo_props #(
  parameter int DEPTH     = 4,
  parameter bit ECC       = 1'b0,
  parameter bit PIPELINED = 1'b0
) (
  input logic clk,
  input logic rst,
  input logic push,
  input logic pop
);
  localparam bit BUFFERED = PIPELINED || ECC;
  localparam int HELD     = DEPTH + (BUFFERED ? 3 : 1);   // RAM words plus the output stage
  localparam int WIDTH    = $clog2(HELD + 1);
  localparam int ADDR_W   = $clog2(DEPTH);
  localparam int COUNT_W  = $clog2(DEPTH + 3);
  localparam int CHECK    = ECC ? $clog2(WIDTH + $clog2(WIDTH + 1) + 1) + 1 : 0;
  localparam int CODE_W   = WIDTH + CHECK;
  localparam int LATENCY  = BUFFERED ? 4 : 2;               // push into an empty FIFO to valid

  logic               full, valid, corrected, uncorrectable;
  logic [WIDTH-1:0]   data;
  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0]   sent, expected;    // sequence numbers of the next word in and out
  logic [WIDTH-1:0]   held;
  logic               started = 1'b0;

  // Every word carries its sequence number, so a lost, repeated or reordered word breaks the match.
  eng_fifo #(.DEPTH(DEPTH), .WIDTH(WIDTH), .ECC(ECC), .PIPELINED(PIPELINED)) dut (
    .clk, .rst, .push, .push_data(sent), .full,
    .pop, .valid, .data, .count,
    .corrected, .uncorrectable
  );

  // STIMULUS
  // Push and pop are free, so pushes while full and pops while empty are offered too.
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) assume (rst);
  end

  // REFERENCE COUNTERS
  // A push while full is dropped.
  always_ff @(posedge clk)
    if (rst) begin
      sent     <= '0;
      expected <= '0;
    end else begin
      if (push && !full) sent <= sent + 1'b1;
      if (pop && valid) expected <= expected + 1'b1;
    end

  assign held = sent - expected;

  // DELIVERY, FULL AND COUNT
  always_comb
    if (started && !rst) begin
      if (held == '0) assert (!valid);
      assert (WIDTH'(count) == held);
      assert (held <= WIDTH'(HELD));
      assert (full == (dut.stored == DEPTH));
      if (held == WIDTH'(HELD)) assert (full);
      if (full) assert (held >= WIDTH'(DEPTH));
    end

  // STORED FLAGS
  always_comb
    if (started && !rst) begin
      assert (dut.stored <= DEPTH);
      assert (dut.stored_any == (dut.stored != '0));
      assert (dut.stored_one == (dut.stored == 1));
      assert (dut.write_pointer == ADDR_W'(dut.read_pointer + dut.stored));
    end

  // LATENCY
  // A word waits with nothing valid for at most the read latency of the RAM: the fetch clock alone in the
  // direct form, and fetch and two read registers in the buffered form.
  logic [2:0]         waiting;
  logic [LATENCY-1:0] entered;           // pushed into an empty FIFO, one bit a clock ago

  always_ff @(posedge clk)
    if (rst) begin
      waiting <= '0;
      entered <= '0;
    end else begin
      if (held == '0 || valid) waiting <= '0;
      else if (waiting != 3'd7) waiting <= waiting + 1'b1;
      entered <= {entered[LATENCY-2:0], push && held == '0};
    end

  always_comb
    if (started && !rst) begin
      if (entered[LATENCY-1]) assert (valid);
      if (held != '0 && !valid) assert (waiting < 3'(LATENCY - 1));
    end

  for (genvar i = 0; i < LATENCY - 1; i++) begin : g_entered
    always_comb
      if (started && !rst && entered[i]) assert (held != '0 && !valid && waiting == 3'(i));
  end

  // TRACKED WORD
  // The proof follows one word, whose sequence number the solver picks freely, to where it must be
  // held. Since that can be any word, every word is covered, and only one code word has to be formed.
  logic [WIDTH-1:0]  tracked;            // no reset, so its value is free and stays fixed
  logic [WIDTH-1:0]  position, in_memory, outside;
  logic [CODE_W-1:0] tracked_code;
  logic [ADDR_W-1:0] tracked_address;

  always_ff @(posedge clk) tracked <= tracked;

  if (ECC) begin : g_code
    eng_ecc_enc #(.WIDTH(WIDTH)) encode (.data(tracked), .code(tracked_code));
  end else begin : g_plain
    assign tracked_code = tracked;
  end

  assign position        = tracked - expected;
  assign in_memory       = position - outside;
  assign tracked_address = dut.read_pointer + ADDR_W'(in_memory);

  always_comb
    if (started && !rst && valid && expected == tracked) assert (data == tracked);

  for (genvar a = 0; a < DEPTH; a++) begin : g_memory
    always_comb
      if (started && !rst && position < held && in_memory < WIDTH'(dut.stored) && tracked_address == ADDR_W'(a))
        assert (dut.u_ram.memory[a] == tracked_code);
  end

  // Words out of the RAM, oldest first: the output register, or the buffer and then the two reads in flight.
  if (!BUFFERED) begin : g_direct
    assign outside = WIDTH'(valid);

    always_comb
      if (started && !rst) begin
        assert (!corrected && !uncorrectable);
        if (valid && position == '0) assert (dut.u_ram.stored_code == tracked_code);
      end
  end else begin : g_buffered
    logic [1:0] buffered;
    logic       tracked_popped;

    assign buffered = dut.g_buffered.held;
    assign outside  = WIDTH'(buffered) + WIDTH'(dut.g_buffered.fetched[0]) + WIDTH'(dut.g_buffered.fetched[1]);
    assign tracked_popped = pop && valid && position == '0;

    always_comb
      if (started && !rst) begin
        if (dut.g_buffered.fetched[0]) assert (dut.u_ram.stored_done);
        if (dut.g_buffered.fetched[1]) assert (dut.u_ram.read_done);
        if (position < WIDTH'(buffered))
          assert (dut.g_buffered.buffer[position[1:0]] == {2'b00, tracked});
        else if (dut.g_buffered.fetched[1] && position == WIDTH'(buffered))
          assert (dut.u_ram.read_code == tracked_code);
        else if (dut.g_buffered.fetched[0] && position == WIDTH'(buffered) + WIDTH'(dut.g_buffered.fetched[1]))
          assert (dut.u_ram.stored_code == tracked_code);
        if (tracked_popped) assert (!corrected && !uncorrectable);
        assert (WIDTH'(buffered) + WIDTH'(dut.g_buffered.fetched[0]) + WIDTH'(dut.g_buffered.fetched[1]) <= WIDTH'(3));
      end

    always_comb
      if (started && !rst) begin
        if (held != '0 && !valid && waiting == 3'd1) assert (dut.g_buffered.fetched != '0);
        if (held != '0 && !valid && waiting == 3'd2) assert (dut.g_buffered.fetched[1]);
        if (entered[0]) assert (dut.g_buffered.fetched == 2'b00);
        if (entered[1]) assert (dut.g_buffered.fetched == 2'b01);
        if (entered[2]) assert (dut.g_buffered.fetched[1]);
      end
  end

  // COVER
  logic filled = 1'b0;

  always_ff @(posedge clk)
    if (rst) filled <= 1'b0;
    else if (held == WIDTH'(HELD)) filled <= 1'b1;

  always_ff @(posedge clk)
    if (started && !rst) begin
      cover (held == WIDTH'(HELD) && push);
      cover (filled && held == '0);
      cover (waiting == 3'(LATENCY - 2) && held != '0 && !valid);
    end
endmodule
