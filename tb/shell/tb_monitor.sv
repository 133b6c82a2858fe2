`timescale 1ps/1ps
// Unit testbench of the link-loss monitor.
module tb_monitor;
  localparam int REG_HALF = 10000;       // 50 MHz

  logic        clk = 0, rst = 1;
  logic        activity = 0, retrain = 0;
  logic [15:0] limit = 16'd100;
  logic        producer_stop, hold, declared;

  always #(REG_HALF) clk = !clk;

  shell_link_monitor dut (.clk, .rst, .activity, .retrain, .limit, .producer_stop, .hold, .declared);

  // FORWARDED CLOCK
  // The endpoint toggles rx_activity every 8 divided receive clocks, so one
  // toggle every 66.7 ns at 120 MHz.
  logic  running = 0;
  real   toggle_ps = 66_667.0;
  time   last_toggle;

  initial forever begin
    wait (running);
    #(toggle_ps);
    if (running) begin
      activity    = !activity;
      last_toggle = $time;
    end
  end

  int    passed = 0, failed = 0;
  int    declarations = 0;
  time   declared_at;

  always @(posedge clk)
    if (declared) begin
      declarations++;
      declared_at = $time;
    end

  task automatic result(string name, logic ok, string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  time release_seen;

  task automatic wait_release(output time released, input time give_up);
    release_seen = 0;
    fork
      begin
        wait (!hold);
        release_seen = $time;
      end
      #(give_up);
    join_any
    disable fork;
    released = release_seen;
  endtask

  // Time from the forwarded clock stopping to the loss being declared.
  int count_at_stop;

  task automatic stop_and_measure(output time delay);
    time stopped;
    count_at_stop = declarations;
    running = 0;
    stopped = last_toggle;
    fork
      wait (declarations != count_at_stop);
      #(20_000_000);
    join_any
    disable fork;
    delay = (declarations != count_at_stop) ? declared_at - stopped : 0;
  endtask

  initial begin
    time released, started, delay, stop_to_hold;
    int  earlier;
    logic bad_limit;

    bad_limit = $test$plusargs("bad_limit");

    repeat (5) @(posedge clk);
    rst = 0;

    // Start-up: held until the clock has run for 1 us.
    #(3_000_000);
    result("monitor_held_without_clock", hold && producer_stop && declarations == 0);
    running = 1;
    started = $time;
    wait_release(released, 5_000_000);
    result("monitor_release_after_1us", released != 0 && released - started >= 1_000_000
           && released - started <= 1_300_000, $sformatf("released after %0t", released - started));

    // Clock stops: declared about 2 us after the last edge, producer first.
    #(10_000_000);
    if (bad_limit) limit = 16'd600;
    stop_and_measure(delay);
    result("monitor_declared_within_10us", delay != 0 && delay <= 10_000_000, $sformatf("%0t", delay));
    result("monitor_declared_at_limit", delay >= 2_000_000 && delay <= 2_100_000, $sformatf("%0t", delay));
    result("monitor_producer_before_reset", producer_stop && !hold);
    stop_to_hold = $time;
    wait (hold);
    result("monitor_reset_follows", $time - stop_to_hold >= 60_000, $sformatf("%0t", $time - stop_to_hold));
    result("monitor_one_declaration", declarations == 1, $sformatf("%0d", declarations));

    // A longer limit still meets 10 us.
    #(5_000_000);
    running = 1;
    started = $time;
    wait_release(released, 5_000_000);
    result("monitor_released_on_return", released != 0, "");
    limit = 16'd480;
    #(5_000_000);
    stop_and_measure(delay);
    result("monitor_limit_480_within_10us", delay != 0 && delay <= 10_000_000 && delay >= 9_600_000,
           $sformatf("%0t", delay));
    limit = 16'd100;

    // Release restarts if the clock drops out for a while during the 1 us.
    #(3_000_000);
    running = 1;
    started = $time;
    #(600_000);
    running = 0;
    #(600_000);
    running = 1;
    started = $time;
    wait_release(released, 5_000_000);
    result("monitor_release_restarts", released != 0 && released - started >= 1_000_000,
           $sformatf("released %0t after the restart", released - started));

    // Frequency offsets of 200 ppm either way give no loss.
    earlier = declarations;
    toggle_ps = 66_667.0 * 1.0002;
    #(30_000_000);
    toggle_ps = 66_667.0 * 0.9998;
    #(30_000_000);
    toggle_ps = 66_667.0;
    result("monitor_no_false_loss", declarations == earlier && !hold, $sformatf("%0d", declarations - earlier));

    // Training seen in DATA is a loss at once.
    @(negedge clk);
    retrain = 1;
    @(negedge clk);
    retrain = 0;
    @(negedge clk);
    result("monitor_retrain_declares", declarations == earlier + 1 && producer_stop);
    wait_release(released, 5_000_000);
    result("monitor_retrain_released", released != 0);

    $display("DONE tb_monitor %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(500_000_000);
    $display("FAIL tb_monitor timeout");
    $finish;
  end
endmodule
