// eng_fifo in its direct and buffered forms and with check bits.
`timescale 1ns/1ps
module fifo_case #(
  parameter bit    ECC       = 1'b0,
  parameter bit    PIPELINED = 1'b0,
  parameter string NAME      = "direct"
) (
  input  logic clk,
  output int   passed,
  output int   failed,
  output bit   done
);
  localparam int DEPTH    = 8;
  localparam int WIDTH    = 16;
  localparam bit BUFFERED = PIPELINED || ECC;
  localparam int HELD     = DEPTH + (BUFFERED ? 3 : 1);   // RAM words plus the output stage

  logic                          rst = 1'b1, push = 1'b0, pop = 1'b0;
  logic [WIDTH-1:0]              push_data = '0, data;
  logic                          full, valid, corrected, uncorrectable;
  logic [$clog2(DEPTH + 3)-1:0]  count;
  int                            stray_flags = 0;

  eng_fifo #(.DEPTH(DEPTH), .WIDTH(WIDTH), .ECC(ECC), .PIPELINED(PIPELINED)) u_fifo (
    .clk, .rst, .push, .push_data, .full, .pop, .valid, .data, .count, .corrected, .uncorrectable);

  task automatic report(string check, int errors);
    if (errors == 0) begin
      passed++;
      $display("CASE fifo_%s_%s PASS", NAME, check);
    end else begin
      failed++;
      $display("CASE fifo_%s_%s FAIL (%0d errors)", NAME, check, errors);
    end
  endtask

  // Inputs change 1 ns after the edge, outputs are sampled 1 ns before the next one.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  always @(posedge clk)
    if (!rst && (corrected || uncorrectable) && !(pop && valid)) stray_flags++;

  task automatic restart();
    rst = 1'b1;
    push = 1'b0;
    pop = 1'b0;
    step();
    step();
    rst = 1'b0;
    step();
  endtask

  // DEPTH AND ORDER
  // Words go in one a clock until full, one more is offered while full, and all come out in order.
  task automatic check_depth();
    int errors = 0, accepted = 0;
    restart();
    while (!full && accepted < HELD + 4) begin
      push = 1'b1;
      push_data = WIDTH'(16'hA000 + accepted);
      step();
      accepted++;
      push = 1'b0;
      repeat (3) step();
    end
    push = 1'b0;
    if (accepted != HELD) errors++;
    if (count != ($bits(count))'(HELD)) errors++;
    push = 1'b1;
    push_data = 16'hDEAD;
    step();
    push = 1'b0;
    step();
    if (count != ($bits(count))'(HELD) || !full) errors++;
    for (int i = 0; i < accepted; i++) begin
      #7;
      if (!valid || data != WIDTH'(16'hA000 + i)) errors++;
      pop = 1'b1;
      step();
      pop = 1'b0;
      step();
      if (full) errors++;
    end
    repeat (4) step();
    if (valid || count != '0) errors++;
    $display("fifo %s: %0d words held at full, count %0d", NAME, accepted, HELD);
    report("depth_order", errors);
  endtask

  // BACK-TO-BACK POPS
  // With words waiting, a pop in every clock finds the next word, also while one is pushed in every clock.
  task automatic check_stream();
    int errors = 0, next_in = 0, next_out = 0;
    restart();
    repeat (6) begin
      push = 1'b1;
      push_data = WIDTH'(next_in++);
      step();
    end
    push = 1'b0;
    repeat (4) step();
    for (int i = 0; i < 40; i++) begin
      push = i < 34;
      push_data = WIDTH'(next_in);
      pop = 1'b1;
      #7;
      if (!valid) errors++;
      else if (data != WIDTH'(next_out)) errors++;
      step();
      next_out++;
      if (i < 34) next_in++;
    end
    pop = 1'b0;
    if (next_out != next_in) errors++;
    repeat (4) step();
    if (valid) errors++;
    report("pop_every_clock", errors);
  endtask

  // CHECK BITS
  // Three words fill the output buffer, five more wait in the RAM, where the fifth gets one flipped bit and
  // the seventh two. The flags must pulse exactly once each, on the pop of that word, with pops held back
  // for a clock in between.
  task automatic check_flags();
    int errors = 0, fixes = 0, fails = 0;
    restart();
    for (int i = 0; i < 8; i++) begin
      push = 1'b1;
      push_data = WIDTH'(16'h5A00 + i);
      step();
    end
    push = 1'b0;
    repeat (4) step();
    u_fifo.u_ram.memory[4][3] = ~u_fifo.u_ram.memory[4][3];
    u_fifo.u_ram.memory[6][0] = ~u_fifo.u_ram.memory[6][0];
    u_fifo.u_ram.memory[6][9] = ~u_fifo.u_ram.memory[6][9];
    stray_flags = 0;
    for (int i = 0; i < 8; i++) begin
      repeat (2) step();
      pop = 1'b1;
      #7;
      if (!valid) errors++;
      if (i != 6 && data != WIDTH'(16'h5A00 + i)) errors++;
      if (corrected) begin
        fixes++;
        if (i != 4) errors++;
      end
      if (uncorrectable) begin
        fails++;
        if (i != 6) errors++;
      end
      step();
      pop = 1'b0;
    end
    repeat (4) step();
    if (fixes != 1 || fails != 1 || stray_flags != 0) errors++;
    $display("fifo %s: corrected %0d, uncorrectable %0d, flags without a pop %0d", NAME, fixes, fails, stray_flags);
    report("flags_on_pop", errors);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    done = 1'b0;
    check_depth();
    check_stream();
    if (ECC) check_flags();
    else begin
      // Without check bits the flags stay low whatever the RAM holds.
      int errors;
      restart();
      push = 1'b1;
      push_data = 16'h1234;
      step();
      push = 1'b0;
      repeat (4) step();
      pop = 1'b1;
      #7;
      errors = (corrected || uncorrectable || data != 16'h1234) ? 1 : 0;
      step();
      pop = 1'b0;
      report("no_flags", errors + stray_flags);
    end
    done = 1'b1;
  end
endmodule

module tb_fifo;
  logic clk = 1'b0;
  always #5 clk = ~clk;

  int passed [3], failed [3];
  bit done [3];

  fifo_case #(.ECC(1'b0), .PIPELINED(1'b0), .NAME("direct"))   u_direct   (.clk, .passed(passed[0]), .failed(failed[0]), .done(done[0]));
  fifo_case #(.ECC(1'b0), .PIPELINED(1'b1), .NAME("buffered")) u_buffered (.clk, .passed(passed[1]), .failed(failed[1]), .done(done[1]));
  fifo_case #(.ECC(1'b1), .PIPELINED(1'b0), .NAME("ecc"))      u_ecc      (.clk, .passed(passed[2]), .failed(failed[2]), .done(done[2]));

  initial begin
    wait (done[0] && done[1] && done[2]);
    $display("SUMMARY tb_fifo %0d passed, %0d failed", passed[0] + passed[1] + passed[2], failed[0] + failed[1] + failed[2]);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("SUMMARY tb_fifo timed out");
    $finish;
  end
endmodule
