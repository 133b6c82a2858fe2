`timescale 1ps/1ps
// Unit testbench of the trace FIFO and the SRAM controller.
module tb_sram #(
  parameter int READ_GAP = -1,           // below zero keeps the controller's own gap
  parameter int READ_LAG = 5667          // SRAM clock pin phase, ps
);
  localparam int ENG_HALF  = 6667;       // 75 MHz
  localparam int SRAM_HALF = 4000;       // 125 MHz

  logic eng_clk = 0, sram_clk = 0, read_clk = 0;
  logic eng_rst = 1, sram_rst = 1;
  logic write_rst, read_rst;

  always #(ENG_HALF)  eng_clk  = !eng_clk;
  always #(SRAM_HALF) sram_clk = !sram_clk;
  initial begin
    #(READ_LAG);
    forever #(SRAM_HALF) read_clk = !read_clk;
  end

  // DUT
  logic        trace_valid = 0;
  logic [63:0] trace_data = '0;
  logic        dropped;
  logic        fifo_read, fifo_empty;
  logic [63:0] fifo_data;
  logic        request_start = 0, request_fetch = 0;
  logic [19:0] request_address = '0;
  logic        reply, reply_single, reply_double;
  logic [19:0] reply_pointer;
  logic [63:0] reply_word;
  logic [20:0] sram_addr;
  logic        sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, dq_oe;
  logic [35:0] dq_out;
  wire  [35:0] sram_dq;

  shell_reset_bridge bridge (
    .a_clk(eng_clk),  .a_rst_in(eng_rst),  .a_rst_out(write_rst), .a_running(),
    .b_clk(sram_clk), .b_rst_in(sram_rst), .b_rst_out(read_rst),  .b_running());

  shell_trace_fifo fifo (
    .write_clk(eng_clk), .write_rst, .write_valid(trace_valid), .write_data(trace_data), .dropped,
    .read_clk(sram_clk), .read_rst, .read_enable(fifo_read), .read_empty(fifo_empty), .read_data(fifo_data));

  if (READ_GAP < 0) begin : g_default
    shell_sram dut (
      .clk(sram_clk), .rst(sram_rst),
      .fifo_read, .fifo_empty, .fifo_data,
      .request_start, .request_fetch, .request_address,
      .reply, .reply_pointer, .reply_word, .reply_single, .reply_double,
      .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n,
      .dq_out, .dq_oe, .dq_in(sram_dq));
  end else begin : g_gap
    shell_sram #(.READ_GAP(READ_GAP)) dut (
      .clk(sram_clk), .rst(sram_rst),
      .fifo_read, .fifo_empty, .fifo_data,
      .request_start, .request_fetch, .request_address,
      .reply, .reply_pointer, .reply_word, .reply_single, .reply_double,
      .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n,
      .dq_out, .dq_oe, .dq_in(sram_dq));
  end

  assign sram_dq = dq_oe ? dq_out : 36'bz;

  sram_model memory (
    .clk(read_clk), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld_n(sram_adv_ld_n),
    .oe_n(sram_oe_n), .addr(sram_addr), .dq(sram_dq), .controller_drives(dq_oe));

  logic [7:0]  check_of;
  logic [63:0] check_data;
  secded72_enc reference_code (.data(check_data), .check(check_of));

  // BOOKKEEPING
  int          passed = 0, failed = 0;
  logic [63:0] accepted [$];             // words taken by the FIFO, in order
  int          pushed = 0, drops = 0;
  int          first_after_reset = -1;   // index into accepted
  logic        write_rst_seen = 1;
  string       bad;

  function automatic logic [63:0] word_of(int index);
    return {32'(index) ^ 32'h5A5A_0000, ~32'(index)};
  endfunction

  task automatic result(string name, logic ok, string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  int drop_pulses = 0;

  always @(posedge eng_clk) begin
    if (dropped) drop_pulses++;
    if (trace_valid) begin
      if (!fifo.push) drops++;
      else begin
        if (write_rst_seen && first_after_reset < 0) first_after_reset = accepted.size();
        accepted.push_back(trace_data);
      end
    end
    write_rst_seen <= write_rst;
  end

  task automatic push(int count, int spacing);
    for (int i = 0; i < count; i++) begin
      @(negedge eng_clk);
      trace_valid = 1;
      trace_data  = word_of(pushed);
      pushed++;
      @(negedge eng_clk);
      trace_valid = 0;
      repeat (spacing) @(negedge eng_clk);
    end
  endtask

  task automatic push_burst(int count);
    @(negedge eng_clk);
    for (int i = 0; i < count; i++) begin
      trace_valid = 1;
      trace_data  = word_of(pushed);
      pushed++;
      @(negedge eng_clk);
    end
    trace_valid = 0;
  endtask

  task automatic drain();
    repeat (40) @(posedge sram_clk);
    wait (fifo_empty);
    repeat (40) @(posedge sram_clk);
  endtask

  // Stored word w as the controller should have written it.
  function automatic logic [71:0] stored(int w);
    logic [35:0] low, high;
    low  = memory.peek(21'(2 * w));
    high = memory.peek(21'(2 * w + 1));
    return {high[35:32], low[35:32], high[31:0], low[31:0]};
  endfunction

  task automatic compare_ring(string name, int first_word, int first_index, int count);
    logic [71:0] got;
    int          errors = 0;
    for (int i = 0; i < count; i++) begin
      got        = stored(first_word + i);
      check_data = accepted[first_index + i];
      #1;
      if (got != {check_of, accepted[first_index + i]}) begin
        if (errors < 3)
          $display("  word %0d: got %h expected %h", first_word + i, got, {check_of, accepted[first_index + i]});
        errors++;
      end
    end
    result(name, errors == 0, $sformatf("%0d of %0d words wrong", errors, count));
  endtask

  task automatic fetch(int w, output logic [63:0] word, output logic single, output logic double);
    @(negedge sram_clk);
    request_start   = 1;
    request_fetch   = 1;
    request_address = 20'(w);
    @(negedge sram_clk);
    request_start = 0;
    fork
      begin
        @(posedge sram_clk iff reply);
      end
      begin
        repeat (200) @(posedge sram_clk);
        $display("  fetch of word %0d timed out", w);
      end
    join_any
    disable fork;
    word   = reply_word;
    single = reply_single;
    double = reply_double;
  endtask

  task automatic pointer(output int value);
    @(negedge sram_clk);
    request_start = 1;
    request_fetch = 0;
    @(negedge sram_clk);
    request_start = 0;
    @(posedge sram_clk iff reply);
    value = int'(reply_pointer);
  endtask

  // PIN SEQUENCE
  // Sampled just after each controller edge. A write command on the pins after edge e has its
  // data loaded into the pin registers at edge e + 2, so the output enable must be up after
  // edge e + 1, stay up through the data and be down when no write data is on or next.
  logic [2:1] write_before = '0;         // write command on the pins 1 and 2 edges back
  int         edge_count = 0, last_read = -1, last_command_write = 0;
  int         lead_missing = 0, enable_wrong = 0, lead_seen = 0;
  int         gap_short = 0, gap_smallest = 1000, gaps_seen = 0;

  always @(posedge sram_clk) begin
    logic write_now, read_now;
    #1;
    if (!sram_rst) begin
      write_now = !sram_ce_n && !sram_we_n;
      read_now  = !sram_ce_n && sram_we_n;
      if (write_before[1] && !write_before[2]) begin
        lead_seen++;
        if (!dq_oe) lead_missing++;
      end
      if ((write_before[2] && !dq_oe) || (!write_before[1] && !write_before[2] && dq_oe)) enable_wrong++;
      if (write_now && last_read >= 0 && !last_command_write) begin
        gaps_seen++;
        if (edge_count - last_read - 1 < gap_smallest) gap_smallest = edge_count - last_read - 1;
        if (edge_count - last_read - 1 < 3) gap_short++;
      end
      if (read_now) last_read = edge_count;
      if (read_now || write_now) last_command_write = write_now;
      write_before = {write_before[1], write_now};
    end else begin
      write_before = '0;
      last_read    = -1;
    end
    edge_count++;
  end

  // TESTS
  initial begin
    logic [63:0] word;
    logic        single, double;
    int          value, start_word, start_index, written;
    logic        ok;
    logic        bad_flip, bad_ring;
    int          w;

    // Bad inputs that the checks must catch: an extra flipped bit turns a
    // planted single error into a double one, and a rewritten word carries a
    // valid code for the wrong data.
    bad_flip = $test$plusargs("bad_flip");
    bad_ring = $test$plusargs("bad_ring");

    repeat (10) @(posedge eng_clk);
    eng_rst  = 0;
    sram_rst = 0;
    wait (!write_rst && !read_rst);
    repeat (4) @(posedge eng_clk);

    // Spaced trace words, then a burst longer than the FIFO can absorb.
    push(200, 1);
    drain();
    result("sram_spaced_no_drop", drops == 0, $sformatf("%0d drops", drops));
    push_burst(5000);
    drain();
    written = accepted.size();
    if (bad_ring) begin
      check_data = accepted[5] ^ 64'h1;
      #1;
      memory.poke(21'(10), {check_of[3:0], check_data[31:0]});
    end
    result("sram_burst_accounting", written + drops == pushed && drops > 0 && drop_pulses == drops,
           $sformatf("written %0d dropped %0d pushed %0d, %0d drop pulses", written, drops, pushed, drop_pulses));
    compare_ring("sram_ring_contents", 0, 0, written);
    pointer(value);
    result("sram_write_pointer", value == written, $sformatf("pointer %0d written %0d", value, written));

    // Read-back, during write traffic too.
    ok = 1;
    fork
      push_burst(400);
      for (int i = 0; i < 20; i++) begin
        w = (i * 97) % written;
        fetch(w, word, single, double);
        if (word !== accepted[w] || single || double) begin
          $display("  read word %0d: got %h expected %h flags %b%b", w, word, accepted[w], single, double);
          ok = 0;
        end
      end
    join
    result("sram_read_back_under_traffic", ok);
    drain();
    written = accepted.size();

    // Planted errors: one bit in each half and in a check bit, then two bits.
    ok = 1;
    foreach (bad_flip_bits[i]) begin
      w = 10 + i;
      memory.flip(21'(2 * w + bad_flip_bits[i] / 36), bad_flip_bits[i] % 36);
      if (bad_flip) memory.flip(21'(2 * w), 0);
      fetch(w, word, single, double);
      if (word !== accepted[w] || !single || double) begin
        $display("  corrected word %0d: got %h expected %h flags %b%b", w, word, accepted[w], single, double);
        ok = 0;
      end
    end
    result("sram_single_error_corrected", ok);

    memory.flip(21'(2 * 20), 3);
    memory.flip(21'(2 * 20 + 1), 7);
    fetch(20, word, single, double);
    result("sram_double_error_flagged", double && !single);

    // SRAM reset in mid-traffic: the ring restarts and words are dropped until
    // the crossing is out of reset.
    drops = 0;
    first_after_reset = -1;
    fork
      push_burst(600);
      begin
        repeat (100) @(posedge sram_clk);
        sram_rst = 1;
        repeat (20) @(posedge sram_clk);
        sram_rst = 0;
      end
    join
    drain();
    start_index = first_after_reset;
    result("sram_reset_drops_counted", drops > 0 && start_index >= 0, $sformatf("%0d drops", drops));
    compare_ring("sram_reset_first_access", 0, start_index, accepted.size() - start_index);
    pointer(value);
    result("sram_reset_pointer", value == accepted.size() - start_index,
           $sformatf("pointer %0d expected %0d", value, accepted.size() - start_index));

    // Engine-side reset in mid-traffic: the ring continues, the FIFO is flushed.
    start_word = value;
    first_after_reset = -1;
    fork
      push_burst(600);
      begin
        repeat (150) @(posedge eng_clk);
        eng_rst = 1;
        repeat (3) @(posedge eng_clk);
        eng_rst = 0;
      end
    join
    drain();
    pointer(value);
    start_index = first_after_reset;
    // Words already past the FIFO at the flush are still written, so the
    // words accepted after the reset are checked from the end of the ring.
    compare_ring("sram_engine_reset_first_access", value - (accepted.size() - start_index),
                 start_index, accepted.size() - start_index);
    result("sram_engine_reset_ring_continues", value > start_word, $sformatf("pointer %0d", value));

    result("sram_model_clean", memory.errors == 0, $sformatf("%0d model errors", memory.errors));
    result("sram_dq_oe_window", enable_wrong == 0, $sformatf("%0d clocks with the output enable wrong", enable_wrong));
    result("sram_dq_oe_lead", lead_missing == 0 && lead_seen > 0,
           $sformatf("%0d of %0d first writes without the enable a clock ahead", lead_missing, lead_seen));
    result("sram_read_write_gap", gap_short == 0 && gap_smallest == 3 && gaps_seen > 0,
           $sformatf("%0d of %0d read to write gaps below 3 idle clocks, smallest %0d", gap_short, gaps_seen, gap_smallest));
    result("sram_bus_turn_on", memory.turn_on_errors == 0 && memory.driven_writes > 0,
           $sformatf("%0d of %0d writes short, smallest setup %0d ps, %0d writes cut by a reset",
                     memory.turn_on_errors, memory.driven_writes, memory.turn_on_slack, memory.undriven_writes));
    result("sram_bus_contention", memory.contention_errors == 0 && memory.reads > 0,
           $sformatf("%0d turnarounds short, smallest gap %0d ps", memory.contention_errors, memory.turnaround_gap));

    $display("DONE tb_sram %0d passed, %0d failed", passed, failed);
    $finish;
  end

  int bad_flip_bits [3] = '{5, 36 + 20, 34};

  initial begin
    #(20_000_000_000);
    $display("FAIL tb_sram timeout");
    $finish;
  end
endmodule
