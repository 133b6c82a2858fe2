`timescale 1ps/1ps
// Shell testbench: host port, registers, interrupts, counters, trace and domain resets.
module tb_shell #(
  parameter int VARIANT = 0
);
  import ficon_pkg::*;

  // BOARD
  logic ref_clk = 0, board_rst_n = 0;
  logic fr_rx_clk = 0, be_rx_clk = 0;
  logic front_running = 1, back_running = 1;

  always #(20_000) ref_clk = !ref_clk;                    // 25 MHz
  always #(2_083) if (front_running) fr_rx_clk = !fr_rx_clk; else fr_rx_clk = 0;
  always #(2_084) if (back_running)  be_rx_clk = !be_rx_clk; else be_rx_clk = 0;

  logic        fr_tx_clk, fr_tx_frame, be_tx_clk, be_tx_frame;
  logic [7:0]  fr_tx_data;
  logic [5:0]  be_tx_data;
  logic        sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  logic [20:0] sram_addr;
  wire  [35:0] sram_dq;
  logic        qspi_sck = 0, qspi_cs_n = 1;
  logic [3:0]  qspi_drive = '0;
  logic        qspi_master_oe = 0;
  wire  [3:0]  qspi_io;
  wire         irq_n;

  pullup (irq_n);

  assign qspi_io = qspi_master_oe ? qspi_drive : 4'bzzzz;

  // ENGINE SIDE
  logic                   eng_clk, eng_rst, eng_enable;
  logic                   eng_ready = 1;
  logic                   fr_iu_valid, be_cpl_valid, ft_ack_valid, front_up, back_up;
  logic                   fr_iu_ready = 1, be_cpl_ready = 1;
  logic [IU_IN_BITS-1:0]  fr_iu_data;
  logic [5:0]             fr_iu_bytes;
  logic [CPL_BITS-1:0]    be_cpl_data;
  logic [RXID_W-1:0]      ft_ack_tag;
  logic                   ft_iu_valid = 0, ft_iu_final = 0, bd_rec_valid = 0;
  logic                   ft_iu_ready, bd_rec_ready;
  logic [IU_OUT_BITS-1:0] ft_iu_data = '0;
  logic [4:0]             ft_iu_bytes = 5'd16;
  logic [RXID_W-1:0]      ft_iu_tag = '0;
  logic [REC_BITS-1:0]    bd_rec_data = '0;
  logic                   trace_valid = 0;
  logic [63:0]            trace_data = '0;
  logic [31:0]            eng_events = '0;

  shell #(.VARIANT(VARIANT)) dut (
    .ref_clk, .board_rst_n,
    .fr_rx_clk, .fr_rx_frame(1'b0), .fr_rx_data(8'h00), .fr_tx_clk, .fr_tx_frame, .fr_tx_data,
    .be_rx_clk, .be_rx_frame(1'b0), .be_rx_data(6'h00), .be_tx_clk, .be_tx_frame, .be_tx_data,
    .sram_clk, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_addr, .sram_dq,
    .qspi_sck, .qspi_cs_n, .qspi_io, .irq_n,
    .eng_clk, .eng_rst, .eng_enable, .eng_ready,
    .fr_iu_valid, .fr_iu_ready, .fr_iu_data, .fr_iu_bytes,
    .be_cpl_valid, .be_cpl_ready, .be_cpl_data,
    .ft_ack_valid, .ft_ack_tag, .front_up, .back_up,
    .ft_iu_valid, .ft_iu_ready, .ft_iu_data, .ft_iu_bytes, .ft_iu_final, .ft_iu_tag,
    .bd_rec_valid, .bd_rec_ready, .bd_rec_data,
    .trace_valid, .trace_data, .eng_events);

  sram_model memory (
    .clk(sram_clk), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld_n(sram_adv_ld_n),
    .oe_n(sram_oe_n), .addr(sram_addr), .dq(sram_dq), .controller_drives(dut.dq_oe));

  // RESULTS
  int passed = 0, failed = 0;

  task automatic result(string name, logic ok, string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // QSPI MASTER
  int   sck_half = 40_000;               // 12.5 MHz
  logic bad_nibble, bad_w1c, bad_host_reset, bad_context;

  task automatic sck_cycle(input logic [3:0] out_nibble, input logic drive, output logic [3:0] in_nibble);
    qspi_master_oe = drive;
    qspi_drive     = out_nibble;
    #(sck_half);
    qspi_sck  = 1;
    in_nibble = qspi_io;
    #(sck_half);
    qspi_sck = 0;
  endtask

  // Each transaction starts at a new phase against the register clock.
  int transaction_phase = 0;

  task automatic shift_phase();
    transaction_phase = (transaction_phase + 3_100) % 20_000;
    #(transaction_phase);
  endtask

  // A transaction with at_once set starts without the phase shift.
  task automatic qspi_write(input logic [15:0] address, input logic [31:0] data, input bit at_once = 0);
    logic [55:0] bits;
    logic [3:0]  ignored;
    bits = {8'h02, address, data};
    if (!at_once) shift_phase();
    qspi_cs_n = 0;
    for (int i = 13; i >= 0; i--) sck_cycle(bits[4*i +: 4], 1, ignored);
    qspi_master_oe = 0;
    #(sck_half);
    qspi_cs_n = 1;
    #(4 * sck_half);
  endtask

  task automatic qspi_read(input logic [15:0] address, output logic [31:0] data, input bit at_once = 0);
    logic [23:0] bits;
    logic [3:0]  nibble;
    bits = {8'h0B, address};
    if (!at_once) shift_phase();
    qspi_cs_n = 0;
    for (int i = 5; i >= 0; i--) sck_cycle(bits[4*i +: 4], 1, nibble);
    for (int i = 0; i < 4; i++) sck_cycle(4'h0, 0, nibble);
    for (int i = 0; i < 8; i++) begin
      sck_cycle(4'h0, 0, nibble);
      if (bad_nibble && i == 0) nibble[0] = !nibble[0];
      data = {data[27:0], nibble};
    end
    #(sck_half);
    qspi_cs_n = 1;
    #(4 * sck_half);
  endtask

  // Read data must change after the falling edge and settle 10 ns before
  // the next rising edge, which is checked at the 12.5 MHz limit only.
  time last_rise = 0, change_earliest = 1_000_000, change_latest = 0;

  always @(posedge qspi_sck) last_rise = $time;

  always @(qspi_io)
    if (!qspi_cs_n && !qspi_master_oe && sck_half == 40_000 && last_rise != 0) begin
      if ($time - last_rise < change_earliest) change_earliest = $time - last_rise;
      if ($time - last_rise > change_latest)   change_latest   = $time - last_rise;
    end

  function automatic logic [31:0] version_value();
    return {8'(VARIANT), 8'h02, 16'(devices(VARIANT))};
  endfunction

  // ENGINE TRAFFIC
  logic        traffic = 0;
  int          trace_period = 3;
  int          trace_sent = 0, trace_dropped_seen = 0, trace_accepted = 0;
  logic        marker_pending = 0;
  logic [63:0] marker_word;
  int          violations = 0;
  int          front_taken = 0, back_taken = 0, iu_seen = 0;
  int          phase = 0;

  function automatic logic [63:0] trace_word_of(int index);
    return {8'hA5, 24'(index), ~32'(index)};
  endfunction

  always @(posedge eng_clk) begin
    phase++;
    trace_valid <= 0;
    if (marker_pending) begin
      trace_valid    <= 1;
      trace_data     <= marker_word;
      marker_pending <= 0;
    end else if (traffic && phase % trace_period == 0) begin
      trace_valid <= 1;
      trace_data  <= trace_word_of(trace_sent);
      trace_sent++;
    end
    ft_iu_valid  <= traffic;
    bd_rec_valid <= traffic;
    if (ft_iu_valid && ft_iu_ready) front_taken++;
    if (bd_rec_valid && bd_rec_ready) back_taken++;
    if (fr_iu_valid && fr_iu_ready) iu_seen++;
    if (dut.trace_fifo.write_valid && !dut.trace_fifo.push) trace_dropped_seen++;
    if (dut.trace_fifo.push) trace_accepted++;

    // Nothing crosses the engine boundary while the engine is in reset.
    if (eng_rst && (fr_iu_valid || be_cpl_valid || ft_iu_ready || bd_rec_ready || ft_ack_valid || eng_enable)) begin
      if (violations < 5) $display("  port open during engine reset at %0t", $time);
      violations++;
    end
  end

  // Register domain reset watch: every other domain must run on.
  logic       host_watch = 0;
  int         host_disturbed = 0, host_length = 0;
  int         host_front_before, host_trace_before, host_drops_before;
  time        write_rise, host_rise;

  always @(posedge dut.host_rst) host_rise = $time;
  logic [15:0] host_counters [9] = '{16'h0100, 16'h0104, 16'h0180, 16'h019C, 16'h01A0, 16'h01A4, 16'h01A8,
                                    16'h01AC, 16'h01B0};

  always @(posedge dut.reg_clk) begin
    if (host_watch && (eng_rst || dut.sram_rst || dut.front_link.rx_rst || dut.front_link.tx_rst
                       || dut.back_link.rx_rst || dut.back_link.tx_rst || !front_up || !back_up || !eng_enable))
      host_disturbed++;
    if (host_watch && dut.host_rst) host_length++;
  end

  // Sends a trace word in the first engine clock after the engine reset (or,
  // for an SRAM reset, the trace crossing) is released and reports whether
  // it was taken.
  task automatic marker_at_release(input logic [63:0] word, input logic engine, output logic taken);
    if (engine) begin
      wait (eng_rst);
      @(negedge eng_clk iff !eng_rst);
    end else begin
      wait (dut.trace_eng_rst);
      @(negedge eng_clk iff !dut.trace_eng_rst);
    end
    trace_valid = 1;
    trace_data  = word;
    @(posedge eng_clk);
    taken = dut.trace_fifo.push;
  endtask

  function automatic logic ring_holds(logic [63:0] word);
    logic [35:0] low, high;
    int          top;
    top = int'(dut.sram.write_pointer);
    for (int w = 0; w < top; w++) begin
      low  = memory.peek(21'(2 * w));
      high = memory.peek(21'(2 * w + 1));
      if ({high[31:0], low[31:0]} == word) return 1;
    end
    return 0;
  endfunction

  // TESTS
  initial begin
    logic [31:0] value, expected;
    logic [35:0] low, high;
    logic        ok, taken;
    time         start;
    int          count;

    bad_nibble = $test$plusargs("bad_nibble");
    bad_w1c    = $test$plusargs("bad_w1c");
    bad_context = $test$plusargs("bad_context");
    bad_host_reset = $test$plusargs("bad_host_reset");

    #(200_000);
    board_rst_n = 1;
    wait (!dut.reg_rst);
    #(2_000_000);
    wait (front_up && back_up);
    result("host_links_up", front_up && back_up, $sformatf("at %0t", $time));

    // IDENTITY AND DEFAULTS
    qspi_read(16'h0000, value);
    result("host_id", value == 32'h4649_4330, $sformatf("%h", value));
    qspi_read(16'h0004, value);
    result("host_version", value == version_value(), $sformatf("%h", value));
    qspi_read(16'h0008, value);
    result("host_control_default", value == 32'h0000_0001, $sformatf("%h", value));
    qspi_read(16'h0018, value);
    result("host_limit_default", value == 32'd100, $sformatf("%0d", value));
    qspi_read(16'h0014, value);
    result("host_irq_enable_default", value == 0, $sformatf("%h", value));
    qspi_read(16'h000C, value);
    result("host_status_running", value == 32'h0000_000F, $sformatf("%h", value));
    result("host_engine_enabled", eng_enable === 1'b1);

    // READ AND WRITE
    qspi_write(16'h0008, 32'hFFFF_80FE);
    qspi_read(16'h0008, value);
    result("host_control_mask", value == 32'h0, $sformatf("%h", value));
    #(1_000_000);
    result("host_enable_crosses_low", eng_enable === 1'b0);
    qspi_write(16'h0008, 32'h0000_0001);
    #(1_000_000);
    result("host_enable_crosses_high", eng_enable === 1'b1);
    qspi_write(16'h0014, 32'hFFFF_FFFA);
    qspi_read(16'h0014, value);
    result("host_irq_enable_rw", value == 32'h1A, $sformatf("%h", value));
    qspi_write(16'h0014, 32'h0);
    qspi_write(16'h0018, 32'hABCD_0123);
    qspi_read(16'h0018, value);
    result("host_limit_rw", value == 32'h0123, $sformatf("%h", value));
    qspi_write(16'h0018, 32'd100);
    qspi_write(16'h0204, 32'hFFFF_FFFF);
    qspi_read(16'h0204, value);
    result("host_trace_address_rw", value == 32'h000F_FFFF, $sformatf("%h", value));
    qspi_write(16'h0000, 32'h1234_5678);
    qspi_read(16'h0000, value);
    result("host_id_read_only", value == 32'h4649_4330, $sformatf("%h", value));
    qspi_read(16'h0030, value);
    result("host_unmapped_zero", value == 0, $sformatf("%h", value));

    result("host_qspi_output_timing", change_earliest >= 40_000 && change_latest <= 70_000,
           $sformatf("data changes %0t to %0t after the rising edge", change_earliest, change_latest));

    // Slow SCK as well as the 12.5 MHz limit.
    sck_half = 250_000;
    qspi_read(16'h0004, value);
    result("host_slow_sck", value == version_value(), $sformatf("%h", value));
    sck_half = 40_000;

    // ENGINE READY
    eng_ready = 0;
    #(1_000_000);
    qspi_read(16'h000C, value);
    result("host_ready_respected", value[1] == 0 && eng_enable === 0 && !ft_iu_ready && !bd_rec_ready
           && !fr_iu_valid, $sformatf("status %h", value));
    eng_ready = 1;
    #(1_000_000);

    // COUNTERS
    // Event 18 alone sets IRQ_STATUS bit 4. The bad input sends event 19 in
    // its place.
    for (int i = 0; i < 32; i++) begin
      if (i == 18) begin
        qspi_read(16'h0010, value);
        result("host_context_irq_quiet_before", value == 0, $sformatf("%h", value));
      end
      for (int n = 0; n < i + 1; n++) begin
        @(negedge eng_clk);
        eng_events = 32'(1) << ((i == 18 && bad_context) ? 19 : i);
        @(negedge eng_clk);
        eng_events = '0;
      end
      if (i == 18) begin
        #(1_000_000);
        qspi_read(16'h0010, value);
        result("host_context_irq_set", value == 32'h10, $sformatf("%h", value));
        qspi_write(16'h0014, 32'h10);
        #(200_000);
        result("host_context_irq_asserted", irq_n === 1'b0);
        qspi_write(16'h0010, 32'h10);
        qspi_write(16'h0014, 32'h0);
        #(200_000);
        qspi_read(16'h0010, value);
        result("host_context_irq_w1c", value == 0 && irq_n === 1'b1, $sformatf("%h", value));
      end
    end
    #(1_000_000);
    qspi_read(16'h0010, value);
    result("host_context_irq_quiet_after", value == 0, $sformatf("%h", value));
    @(negedge eng_clk);
    eng_events = '1;
    @(negedge eng_clk);
    eng_events = '0;
    ok = 1;
    for (int i = 0; i < 32; i++) begin
      qspi_read(16'h0100 + 16'(4 * i), value);
      if (value != 32'(i + 2)) begin
        $display("  counter %0d reads %0d", i, value);
        ok = 0;
      end
    end
    result("host_engine_counters", ok);
    qspi_write(16'h0010, 32'h10);

    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < k + 3; n++) begin
        @(negedge eng_clk);
        dut.front_link.event_request = 4'(1) << k;
        dut.back_link.event_request  = 4'(1) << (3 - k);
        @(negedge eng_clk);
        dut.front_link.event_request = '0;
        dut.back_link.event_request  = '0;
      end
    end
    ok = 1;
    for (int k = 0; k < 8; k++) begin
      qspi_read(16'h0180 + 16'(4 * k), value);
      expected = (k < 4) ? 32'(k + 3) : 32'((7 - k) + 3);
      if (value != expected) begin
        $display("  link counter %0d reads %0d, expected %0d", k, value, expected);
        ok = 0;
      end
    end
    result("host_link_counters", ok);

    // FRONT LINK LOSS, IRQ# AND W1C
    front_running = 0;
    start = $time;
    wait (!front_up);
    result("host_front_up_drops", $time - start <= 10_000_000, $sformatf("after %0t", $time - start));
    wait (dut.front_stop);
    result("host_front_declared", $time - start <= 2_100_000 && $time - start >= 2_000_000,
           $sformatf("after %0t", $time - start));
    #(1_000_000);
    result("host_front_held", dut.front_link.rx_rst && dut.front_link.tx_rst && !dut.front_link.tx_enable
           && !dut.back_link.rx_rst && !dut.back_link.tx_rst && !eng_rst && back_up);
    qspi_read(16'h000C, value);
    result("host_status_front_lost", value[4] && !value[2] && !value[5], $sformatf("%h", value));
    qspi_read(16'h0010, value);
    result("host_irq_status_set", value == 32'h1, $sformatf("%h", value));
    result("host_irq_masked", irq_n === 1'b1);
    qspi_write(16'h0014, 32'h1);
    #(200_000);
    result("host_irq_asserted", irq_n === 1'b0);
    qspi_write(16'h0010, bad_w1c ? 32'h0 : 32'h1);
    qspi_read(16'h0010, value);
    #(200_000);
    result("host_irq_w1c", value == 0 && irq_n === 1'b1, $sformatf("%h", value));
    qspi_write(16'h0014, 32'h0);
    qspi_read(16'h01A0, value);
    result("host_front_loss_count", value == 1, $sformatf("%0d", value));
    front_running = 1;
    start = $time;
    wait (front_up);
    result("host_front_returns", $time - start >= 1_000_000, $sformatf("after %0t", $time - start));
    qspi_read(16'h000C, value);
    result("host_status_front_back", value == 32'hF, $sformatf("%h", value));

    back_running = 0;
    #(5_000_000);
    qspi_read(16'h0010, value);
    result("host_back_loss_irq", value == 32'h2 && !back_up && front_up, $sformatf("%h", value));
    qspi_read(16'h01A4, value);
    result("host_back_loss_count", value == 1, $sformatf("%0d", value));
    back_running = 1;
    qspi_write(16'h0010, 32'h2);
    wait (back_up);

    // Training seen in DATA counts as a loss.
    dut.front_link.retrain_request = 1;
    wait (!front_up);
    dut.front_link.retrain_request = 0;
    qspi_read(16'h01A0, value);
    result("host_retrain_loss", value == 2, $sformatf("%0d", value));
    wait (front_up);
    qspi_write(16'h0010, 32'hF);

    // TRACE READ-BACK
    traffic = 1;
    #(20_000_000);
    traffic = 0;
    #(2_000_000);
    qspi_read(16'h0200, value);
    result("host_trace_write_pointer", value == 32'(trace_accepted) && trace_accepted > 0,
           $sformatf("%0d, %0d accepted", value, trace_accepted));
    ok = 1;
    for (int w = 0; w < 6; w++) begin
      logic [31:0] low, high;
      int          index = w * 37;
      qspi_write(16'h0204, 32'(index));
      qspi_read(16'h0208, low);
      qspi_read(16'h020C, high);
      if ({high, low} != trace_word_of(index)) begin
        $display("  trace word %0d reads %h%h", index, high, low);
        ok = 0;
      end
    end
    result("host_trace_read_back", ok);

    // Planted single and double errors through the register port.
    memory.flip(21'(2 * 50 + 1), 9);
    qspi_write(16'h0204, 32'd50);
    qspi_read(16'h0208, value);
    qspi_read(16'h020C, expected);
    result("host_trace_corrected", {expected, value} == trace_word_of(50), $sformatf("%h%h", expected, value));
    qspi_read(16'h01A8, value);
    result("host_ecc_corrected_count", value == 1, $sformatf("%0d", value));
    memory.flip(21'(2 * 51), 1);
    memory.flip(21'(2 * 51), 2);
    qspi_write(16'h0204, 32'd51);
    qspi_read(16'h0208, value);
    qspi_read(16'h0010, value);
    result("host_ecc_uncorrectable_irq", value == 32'h4, $sformatf("%h", value));
    qspi_read(16'h01AC, value);
    result("host_ecc_uncorrectable_count", value == 1, $sformatf("%0d", value));
    qspi_write(16'h0010, 32'h4);

    // Read-back at the SCK limit while the ring is being written hard.
    trace_period = 1;
    traffic = 1;
    ok = 1;
    for (int w = 0; w < 4; w++) begin
      logic [31:0] low, high;
      qspi_write(16'h0204, 32'(w * 11));
      qspi_read(16'h0208, low);
      qspi_read(16'h020C, high);
      if ({high, low} != trace_word_of(w * 11)) ok = 0;
    end
    result("host_trace_read_under_load", ok);

    // Overflow: the engine writes faster than the SRAM drains.
    #(40_000_000);
    traffic = 0;
    trace_period = 3;
    #(2_000_000);
    qspi_read(16'h0010, value);
    result("host_trace_overflow_irq", value[3] == 1, $sformatf("%h", value));
    qspi_read(16'h01B0, value);
    result("host_trace_drop_count", value == 32'(trace_dropped_seen) && value > 0,
           $sformatf("%0d, %0d seen", value, trace_dropped_seen));
    qspi_write(16'h0010, 32'hF);

    // DOMAIN RESETS, each alone in mid-traffic
    traffic = 1;
    for (int b = 8; b <= 13; b++) begin
      logic [6:0] asserted;
      logic [6:0] wanted;
      int         front_before, back_before, iu_before, drops_before;

      // {front rx, front tx, back rx, back tx, engine, sram, register}
      case (b)
        8:  wanted = 7'b1000000;
        9:  wanted = 7'b0100000;
        10: wanted = 7'b0010000;
        11: wanted = 7'b0001000;
        12: wanted = 7'b1111100;
        default: wanted = 7'b0000010;
      endcase
      drops_before = trace_dropped_seen;
      qspi_write(16'h0008, 32'h1 | (32'h1 << b));
      #(3_000_000);
      asserted = {dut.front_link.rx_rst, dut.front_link.tx_rst, dut.back_link.rx_rst, dut.back_link.tx_rst,
                  eng_rst, dut.sram_rst, dut.reg_rst};
      result($sformatf("reset_%0d_alone", b), asserted == wanted, $sformatf("%b", asserted));
      if (b <= 9)  result($sformatf("reset_%0d_front_down", b), !front_up && back_up);
      if (b == 10 || b == 11) result($sformatf("reset_%0d_back_down", b), !back_up && front_up);
      if (b <= 11) begin
        qspi_read(16'h000C, value);
        result($sformatf("reset_%0d_status_lost", b), b <= 9 ? value[5:2] == 4'b0110 : value[5:2] == 4'b1001,
               $sformatf("%h", value));
      end
      if (b == 13) result("reset_13_trace_dropped", trace_dropped_seen > drops_before,
                          $sformatf("%0d dropped", trace_dropped_seen - drops_before));

      fork
        qspi_write(16'h0008, 32'h1);
        if (b >= 12) begin
          marker_word = {32'hFEED_0000 | 32'(b), 32'h0};
          marker_at_release(marker_word, b == 12, taken);
          trace_valid = 0;
        end
      join

      // The first transfer after the reset ends.
      front_before = front_taken;
      back_before  = back_taken;
      iu_before    = iu_seen;
      if (b <= 9 || b == 12) begin
        wait (front_up);
        @(posedge eng_clk);
        #1;
        result($sformatf("reset_%0d_front_first_cycle", b), ft_iu_ready && fr_iu_valid);
      end
      if ((b >= 10 && b <= 12)) begin
        wait (back_up);
        @(posedge eng_clk);
        #1;
        result($sformatf("reset_%0d_back_first_cycle", b), bd_rec_ready);
      end
      if (b >= 12) begin
        #(2_000_000);
        result($sformatf("reset_%0d_trace_first_cycle", b), taken && ring_holds(marker_word),
               $sformatf("taken %0d", taken));
      end
      if (b == 12) begin
        #(1_000_000);
        result("reset_12_enable_restored", eng_enable === 1'b1);
      end
      if (b == 13) begin
        qspi_read(16'h0200, value);
        result("reset_13_ring_restarts", value < 32'(trace_accepted), $sformatf("pointer %0d", value));
      end
      #(2_000_000);
    end
    traffic = 0;
    result("reset_engine_ports_closed", violations == 0, $sformatf("%0d violations", violations));
    result("reset_link_ports_closed", dut.front_link.closed_transfers == 0 && dut.back_link.closed_transfers == 0,
           $sformatf("%0d %0d", dut.front_link.closed_transfers, dut.back_link.closed_transfers));

    // REGISTER DOMAIN RESET ALONE, in mid-traffic
    qspi_write(16'h0018, 32'd300);
    qspi_write(16'h0014, 32'h3);
    qspi_write(16'h0204, 32'd5);
    dut.front_link.retrain_request = 1;
    wait (!front_up);
    dut.front_link.retrain_request = 0;
    wait (front_up);
    qspi_read(16'h0010, value);
    qspi_read(16'h01A0, expected);
    result("host_reset_setup", value[0] && expected != 0 && irq_n === 1'b0,
           $sformatf("IRQ_STATUS %h, front losses %0d", value, expected));

    traffic = 1;
    #(2_000_000);
    host_watch = 1;
    host_front_before = front_taken;
    host_trace_before = trace_accepted;
    host_drops_before = trace_dropped_seen;
    host_rise = 0;
    qspi_write(16'h0008, bad_host_reset ? 32'h0000_0001 : 32'h0000_4001);
    write_rise = last_rise;
    result("host_reset_asserted", host_rise > write_rise && host_rise - write_rise <= 6 * 20_000,
           $sformatf("%0t after the last SCK rise", host_rise - write_rise));

    // A transaction whose CS# falls while the reset is held is ignored whole,
    // even when all of its SCK edges come after the release.
    result("host_reset_held_at_next_cs", dut.host_rst === 1'b1);
    qspi_cs_n = 0;
    wait (!dut.host_rst);
    #(100_000);
    begin
      logic [55:0] bits;
      logic [3:0]  ignored;
      bits = {8'h02, 16'h0018, 32'd77};
      for (int i = 13; i >= 0; i--) sck_cycle(bits[4*i +: 4], 1, ignored);
    end
    qspi_master_oe = 0;
    #(sck_half);
    qspi_cs_n = 1;
    #(4 * sck_half);
    result("host_reset_length", host_length >= 16 && host_rise - write_rise + host_length * 20_000 <= 24 * 20_000,
           $sformatf("%0d register clocks", host_length));
    #(1_000_000);
    traffic = 0;
    host_watch = 0;
    result("host_reset_others_run", host_disturbed == 0 && front_taken > host_front_before
           && trace_accepted > host_trace_before && trace_dropped_seen == host_drops_before,
           $sformatf("%0d disturbed clocks, %0d IUs, %0d trace words", host_disturbed,
                     front_taken - host_front_before, trace_accepted - host_trace_before));

    qspi_read(16'h0018, value);
    result("host_reset_limit_kept", value == 300, $sformatf("%0d", value));
    qspi_read(16'h0008, value);
    result("host_reset_control_kept", value == 32'h1 && eng_enable === 1'b1, $sformatf("%h", value));
    qspi_read(16'h0014, value);
    result("host_reset_irq_enable_cleared", value == 0 && irq_n === 1'b1, $sformatf("%h", value));
    qspi_read(16'h0010, value);
    result("host_reset_irq_status_cleared", value == 0, $sformatf("%h", value));
    qspi_read(16'h0204, value);
    result("host_reset_trace_address_cleared", value == 0, $sformatf("%h", value));
    ok = 1;
    foreach (host_counters[i]) begin
      qspi_read(host_counters[i], value);
      if (value != 0) begin
        $display("  counter at %h reads %0d", host_counters[i], value);
        ok = 0;
      end
    end
    result("host_reset_counters_cleared", ok);
    qspi_read(16'h000C, value);
    result("host_reset_status_live", value == 32'hF, $sformatf("%h", value));

    // A transaction whose CS# falls in the first register clock after the
    // release is served.
    qspi_write(16'h0008, 32'h0000_4001);
    wait (dut.host_rst);
    @(negedge dut.host_rst);
    #(5_000);
    qspi_read(16'h0000, value, 1);
    result("host_reset_first_cycle", value == 32'h4649_4330, $sformatf("%h", value));
    qspi_write(16'h0204, 32'd7);
    qspi_read(16'h0208, value);
    qspi_read(16'h020C, expected);
    low  = memory.peek(21'(2 * 7));
    high = memory.peek(21'(2 * 7 + 1));
    result("host_reset_trace_fetch", {expected, value} == {high[31:0], low[31:0]}, $sformatf("%h%h", expected, value));

    // REGISTER RESET: defaults, and a transaction started in its first clock.
    qspi_write(16'h0018, 32'd300);
    qspi_write(16'h0014, 32'h3);
    traffic = 1;
    #(1_000_000);
    board_rst_n = 0;
    #(1_000_000);
    board_rst_n = 1;
    @(negedge dut.reg_rst);
    qspi_read(16'h0000, value);
    result("reset_register_first_access", value == 32'h4649_4330, $sformatf("%h", value));
    qspi_read(16'h0018, value);
    result("reset_register_limit_default", value == 100, $sformatf("%0d", value));
    qspi_read(16'h0014, value);
    result("reset_register_irq_enable_default", value == 0, $sformatf("%h", value));
    qspi_read(16'h0100, value);
    result("reset_register_counters_cleared", value == 0, $sformatf("%0d", value));
    traffic = 0;
    wait (front_up && back_up);
    result("reset_register_links_return", 1'b1);

    begin
      logic [31:0] front_count, back_count, back_now, irq_before;

      // LINK_LOSS_LIMIT FLOOR
      // A limit below 5 is stored as 5, because the toggle of a running link is seen only every
      // 3 to 5 register clocks. With 0 written, both links must run on for 20 us.
      ok = 1;
      for (int limit = 0; limit <= 6; limit++) begin
        qspi_write(16'h0018, 32'(limit));
        qspi_read(16'h0018, value);
        if (limit < 5 && value != 5) begin
          $display("  limit %0d reads back %0d", limit, value);
          ok = 0;
        end
        if (limit >= 5) result($sformatf("host_limit_%0d_as_written", limit), value == 32'(limit), $sformatf("%0d", value));
      end
      result("host_limit_floor", ok);
      qspi_write(16'h0018, 32'hFFFF);
      qspi_read(16'h0018, value);
      result("host_limit_max_as_written", value == 32'hFFFF, $sformatf("%h", value));

      qspi_read(16'h01A0, front_count);
      qspi_read(16'h01A4, back_count);
      qspi_write(16'h0018, 32'd0);
      start = $time;
      begin
        int dropped = 0;
        while ($time - start < 20_000_000) begin
          @(posedge dut.reg_clk);
          if (!front_up || !back_up || dut.front_stop || dut.back_stop) dropped++;
        end
        qspi_read(16'h01A0, value);
        qspi_read(16'h01A4, back_now);
        result("host_limit_zero_no_loss", dropped == 0 && value == front_count && back_now == back_count,
               $sformatf("%0d register clocks down, losses %0d and %0d after %0d and %0d", dropped, value, back_now,
                         front_count, back_count));
      end
      qspi_write(16'h0018, 32'd100);
      wait (front_up && back_up);
      qspi_write(16'h0010, 32'h1F);

      // ENGINE RESET KEEPS THE LINK COUNTERS AND IRQ_STATUS
      dut.front_link.retrain_request = 1;
      wait (!front_up);
      dut.front_link.retrain_request = 0;
      dut.back_link.retrain_request = 1;
      wait (!back_up);
      dut.back_link.retrain_request = 0;
      wait (front_up && back_up);
      qspi_read(16'h01A0, front_count);
      qspi_read(16'h01A4, back_count);
      qspi_read(16'h0010, irq_before);
      traffic = 1;
      qspi_write(16'h0008, 32'h1 | (32'h1 << 12));
      #(2_000_000);
      qspi_read(16'h01A0, value);
      result("engine_reset_loss_counts_kept_held", value == front_count && front_count != 0, $sformatf("%0d, %0d before", value, front_count));
      qspi_write(16'h0008, 32'h1);
      wait (front_up && back_up && !eng_rst);
      #(1_000_000);
      traffic = 0;
      qspi_read(16'h01A0, value);
      result("engine_reset_front_losses_kept", value == front_count && front_count != 0, $sformatf("%0d, %0d before", value, front_count));
      qspi_read(16'h01A4, value);
      result("engine_reset_back_losses_kept", value == back_count && back_count != 0, $sformatf("%0d, %0d before", value, back_count));
      qspi_read(16'h0010, value);
      result("engine_reset_irq_status_kept", value == irq_before && irq_before[1:0] == 2'b11, $sformatf("%h, %h before", value, irq_before));
      qspi_write(16'h0010, 32'h1F);
    end

    result("sram_model_clean", memory.errors == 0, $sformatf("%0d model errors", memory.errors));
    result("sram_bus_turn_on", memory.turn_on_errors == 0 && memory.driven_writes > 0,
           $sformatf("%0d of %0d writes short, smallest setup %0d ps, %0d writes cut by a reset",
                     memory.turn_on_errors, memory.driven_writes, memory.turn_on_slack, memory.undriven_writes));
    result("sram_bus_contention", memory.contention_errors == 0 && memory.reads > 0,
           $sformatf("%0d turnarounds short, smallest gap %0d ps", memory.contention_errors, memory.turnaround_gap));
    $display("DONE tb_shell %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(600_000_000);
    $display("FAIL tb_shell timeout");
    $finish;
  end
endmodule
