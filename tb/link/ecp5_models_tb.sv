`timescale 1ps/1ps
// Checks of the ECP5 primitive models: PLL and oscillator frequency, gearbox bit order, delay taps.
module ecp5_models_tb;
  integer passed = 0, failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) passed = passed + 1;
    else failed = failed + 1;
    $display("%s %s", ok ? "pass" : "FAIL", name);
  endtask

  // PLL AS IN THE SHELL TX PLL
  reg  ref_clk = 1'b0;
  wire pll_out, pll_lock;

  always #20000 ref_clk = ~ref_clk;             // 25 MHz

  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(48), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
  ) u_pll (
    .CLKI(ref_clk), .CLKFB(pll_out), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_out), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  real pll_first, pll_last;
  integer pll_edges = 0;

  always @(posedge pll_out) if (pll_lock) begin
    if (pll_edges == 0) pll_first = $realtime;
    pll_last = $realtime;
    pll_edges = pll_edges + 1;
  end

  // OSCILLATOR
  wire    osc;
  real    osc_first, osc_last;
  integer osc_edges = 0;

  OSCG #(.DIV(128)) u_osc (.OSC(osc));

  always @(posedge osc) begin
    if (osc_edges == 0) osc_first = $realtime;
    osc_last = $realtime;
    osc_edges = osc_edges + 1;
  end

  // GEARBOX ROUND TRIP
  // ODDRX2F out, half a bit of DELAYF, IDDRX2F back in, all on one edge clock.
  reg  fast = 1'b0;
  wire eclk, sclk, line, delayed_line;
  wire q0, q1, q2, q3;
  reg  [3:0] sent;
  reg  [6:0] prbs = 7'h5A;
  reg  gear_rst = 1'b1;

  always #2083 fast = ~fast;

  ECLKSYNCB u_sync (.ECLKI(fast), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));
  ODDRX2F u_oddr (.SCLK(sclk), .ECLK(eclk), .RST(gear_rst), .D0(sent[0]), .D1(sent[1]), .D2(sent[2]),
                  .D3(sent[3]), .Q(line));
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(42)) u_delay (
    .A(line), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed_line), .CFLAG()
  );
  IDDRX2F u_iddr (.D(delayed_line), .SCLK(sclk), .ECLK(eclk), .RST(gear_rst), .ALIGNWD(1'b0),
                  .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

  reg [2047:0] sent_bits, received_bits;
  integer beats = 0;
  reg     plant_order = 1'b0;

  always @(posedge sclk) begin
    if (!gear_rst && beats < 512) begin
      sent_bits[4*beats +: 4]     <= sent;
      received_bits[4*beats +: 4] <= plant_order ? {q0, q1, q2, q3} : {q3, q2, q1, q0};
      beats <= beats + 1;
    end
    prbs <= {prbs[5:0], prbs[6] ^ prbs[5]};
    sent <= {prbs[3:0]} ^ {prbs[6:5], prbs[1:0]};
  end

  // DELAY TAPS
  reg  loadn = 1'b1, move = 1'b0, direction = 1'b0;
  wire probe_out, cflag;
  reg  probe = 1'b0;
  real probe_edge, probe_seen;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_taps (
    .A(probe), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(probe_out), .CFLAG(cflag)
  );

  always @(posedge probe_out) probe_seen = $realtime;

  task automatic measure_delay(output real delay_ps);
    #5000 probe = 1'b1;
    probe_edge = $realtime;
    #5000 probe = 1'b0;
    #1000 delay_ps = probe_seen - probe_edge;
  endtask

  task automatic pulse_move(input integer count);
    repeat (count) begin
      #1000 move = 1'b1;
      #1000 move = 1'b0;
    end
  endtask

  // SEQUENCE
  initial begin
    real    delay_ps, pll_period, osc_period;
    integer offset, best_offset, mismatches, best_mismatches;

    if ($test$plusargs("plant_order")) plant_order = 1'b1;

    // Taps: 0, 40 up, then 127 (the end), then LOADN back to 0
    measure_delay(delay_ps);
    check(delay_ps < 1.0, "DELAYF starts at DEL_VALUE 0");
    pulse_move(40);
    measure_delay(delay_ps);
    check(delay_ps > 999.0 && delay_ps < 1001.0, "DELAYF 40 moves give 1000 ps");
    pulse_move(100);
    measure_delay(delay_ps);
    check(delay_ps > 3174.0 && delay_ps < 3176.0 && cflag, "DELAYF stops at tap 127 with CFLAG");
    direction = 1'b1;
    pulse_move(7);
    measure_delay(delay_ps);
    check(delay_ps > 2999.0 && delay_ps < 3001.0, "DELAYF DIRECTION 1 removes delay");
    #1000 loadn = 1'b0;
    #1000 loadn = 1'b1;
    measure_delay(delay_ps);
    check(delay_ps < 1.0, "DELAYF LOADN returns to DEL_VALUE");

    #100000 gear_rst = 1'b0;
    wait (beats == 512);

    // One bit offset must explain the whole received stream, Q0 first
    best_mismatches = 2048;
    best_offset = 0;
    for (offset = 0; offset < 64; offset = offset + 1) begin
      mismatches = 0;
      for (integer i = 64; i < 1800; i = i + 1)
        if (received_bits[i + offset] !== sent_bits[i]) mismatches = mismatches + 1;
      if (mismatches < best_mismatches) begin
        best_mismatches = mismatches;
        best_offset = offset;
      end
    end
    $display("gearbox: received stream is the sent one %0d bits later, %0d mismatches",
             best_offset, best_mismatches);
    check(best_mismatches == 0, "ODDRX2F to IDDRX2F keeps the bit order, D0 and Q0 first");

    wait (pll_edges > 200 && osc_edges > 20);
    pll_period = (pll_last - pll_first) / (pll_edges - 1);
    osc_period = (osc_last - osc_first) / (osc_edges - 1);
    $display("PLL period %.2f ps, oscillator period %.1f ps", pll_period, osc_period);
    check(pll_period > 4165.0 && pll_period < 4168.0, "EHXPLLL gives 240 MHz from 25 MHz");
    check(osc_period > 412800.0 && osc_period < 413100.0, "OSCG DIV 128 gives 2.42 MHz");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000000;
    $display("time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
