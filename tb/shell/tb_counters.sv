`timescale 1ps/1ps
// Unit testbench of the swept event counters.
module tb_counters;
  localparam int COUNT = 41;

  logic             clk = 0, rst = 1;
  logic [COUNT-1:0] events = '0;
  logic             start = 0;
  logic [5:0]       index = '0;
  logic             reply;
  logic [31:0]      value;

  always #(6_667) clk = !clk;

  shell_counters #(.COUNT(COUNT)) dut (.clk, .rst, .events, .start, .index, .reply, .value);

  int unsigned reference [COUNT];
  int          passed = 0, failed = 0;
  logic        running = 0;
  int          rate [COUNT];

  task automatic result(string name, logic ok, string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // Events change after the falling edge and count at the rising edge.
  always @(posedge clk)
    for (int i = 0; i < COUNT; i++)
      if (events[i] && !rst) reference[i]++;

  always @(negedge clk)
    for (int i = 0; i < COUNT; i++)
      events[i] <= running && ($urandom_range(99) < rate[i]);

  int unsigned low_mark, high_mark;

  task automatic read_counter(input int which, output int unsigned result_value);
    @(negedge clk);
    start = 1;
    index = 6'(which);
    low_mark = (which < COUNT) ? reference[which] : 0;
    @(negedge clk);
    start = 0;
    @(posedge clk iff reply);
    high_mark = (which < COUNT) ? reference[which] : 0;
    result_value = value;
  endtask

  initial begin
    int unsigned got;
    logic        ok;
    int          latency_max = 0;
    time         asked;

    for (int i = 0; i < COUNT; i++) rate[i] = (i * 7) % 101;
    rate[0]  = 100;                      // every clock
    rate[40] = 100;

    // Events from the first clock after reset, while the totals are cleared.
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 0;
    running = 1;
    repeat (300) @(posedge clk);
    running = 0;
    repeat (4) @(posedge clk);
    ok = 1;
    for (int i = 0; i < COUNT; i++) begin
      read_counter(i, got);
      if ($test$plusargs("bad_count") && i == 7) got++;
      if (got != reference[i]) begin
        if (ok) $display("  counter %0d reads %0d, expected %0d", i, got, reference[i]);
        ok = 0;
      end
    end
    result("counters_exact_after_reset", ok);

    // Reads racing the sweep and the events: each value must lie between the
    // reference counts at the request and at the reply.
    running = 1;
    ok = 1;
    for (int n = 0; n < 2000; n++) begin
      int which = $urandom_range(COUNT - 1);
      asked = $time;
      read_counter(which, got);
      if (($time - asked) / 13_334 > latency_max) latency_max = int'(($time - asked) / 13_334);
      if (got < low_mark || got > high_mark) begin
        if (ok) $display("  counter %0d reads %0d outside %0d..%0d", which, got, low_mark, high_mark);
        ok = 0;
      end
    end
    result("counters_in_flight", ok, $sformatf("longest read %0d clocks", latency_max));

    running = 0;
    repeat (4) @(posedge clk);
    ok = 1;
    for (int i = 0; i < COUNT; i++) begin
      read_counter(i, got);
      if (got != reference[i]) begin
        if (ok) $display("  counter %0d reads %0d, expected %0d", i, got, reference[i]);
        ok = 0;
      end
    end
    result("counters_exact_after_load", ok, $sformatf("counter 0 at %0d", reference[0]));

    read_counter(50, got);
    result("counters_unused_index", got == 0, $sformatf("%0d", got));

    $display("DONE tb_counters %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL tb_counters timeout");
    $finish;
  end
endmodule
