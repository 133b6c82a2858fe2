`timescale 1ps/1ps
// Two link endpoints back to back over a skewed, noisy board model.
module link_tb #(
  parameter int LANES   = 8,
  parameter int NEAR_RX = 320,
  parameter int NEAR_TX = 128
);
  localparam int FAR_RX = NEAR_TX;
  localparam int FAR_TX = NEAR_RX;

  // CLOCKS
  // Both transmit PLLs sit 200 ppm from nominal, in opposite directions.
  logic near_pll = 1'b0, far_pll = 1'b0, near_eng = 1'b0, far_eng = 1'b0, reg_clk = 1'b0;

  task automatic run_clock(ref logic clk, input real period_ps);
    real next_edge;
    next_edge = period_ps / 2.0;
    forever begin
      #(next_edge - $realtime);
      clk = ~clk;
      next_edge = next_edge + period_ps / 2.0;
    end
  endtask

  initial run_clock(near_pll, 4166.667 * (1.0 - 200e-6));
  initial run_clock(far_pll,  4166.667 * (1.0 + 200e-6));
  initial run_clock(near_eng, 13333.333);
  initial run_clock(far_eng,  13333.333 * (1.0 + 150e-6));
  initial run_clock(reg_clk,  20000.0);

  // ENDPOINTS
  logic             near_tx_clk, near_tx_frame, far_tx_clk, far_tx_frame;
  logic [LANES-1:0] near_tx_data, far_tx_data;
  logic             near_rx_clk, near_rx_frame, far_rx_clk, far_rx_frame;
  logic [LANES-1:0] near_rx_data, far_rx_data;
  logic             near_rst, far_rst, near_eng_rst, far_eng_rst;
  logic             near_rx_alone = 1'b0, near_tx_alone = 1'b0;   // one domain reset by itself
  logic             near_enable, far_enable;

  logic               near_rx_valid, near_rx_ready, near_tx_valid, near_tx_ready, near_tx_final;
  logic [NEAR_RX-1:0] near_rx_data_iu;
  logic [NEAR_TX-1:0] near_tx_data_iu;
  logic [5:0]         near_rx_bytes, near_tx_bytes;
  logic [11:0]        near_tx_tag, near_ack_tag;
  logic               near_ack_valid, near_up, near_retrain, near_activity;
  logic [3:0]         near_events;

  logic               far_rx_valid, far_rx_ready, far_tx_valid, far_tx_ready, far_tx_final;
  logic [FAR_RX-1:0]  far_rx_data_iu;
  logic [FAR_TX-1:0]  far_tx_data_iu;
  logic [5:0]         far_rx_bytes, far_tx_bytes;
  logic [11:0]        far_tx_tag, far_ack_tag;
  logic               far_ack_valid, far_up, far_retrain, far_activity;
  logic [3:0]         far_events;

  link_endpoint #(.LANES(LANES), .RX_BITS(NEAR_RX), .TX_BITS(NEAR_TX)) u_near (
    .rx_clk_pin(near_rx_clk), .rx_frame_pin(near_rx_frame), .rx_data_pin(near_rx_data),
    .tx_clk_pin(near_tx_clk), .tx_frame_pin(near_tx_frame), .tx_data_pin(near_tx_data),
    .tx_pll_clk(near_pll), .rx_rst(near_rst | near_rx_alone), .tx_rst(near_rst | near_tx_alone),
    .eng_clk(near_eng), .eng_rst(near_eng_rst),
    .rx_iu_valid(near_rx_valid), .rx_iu_ready(near_rx_ready), .rx_iu_data(near_rx_data_iu),
    .rx_iu_bytes(near_rx_bytes),
    .tx_iu_valid(near_tx_valid), .tx_iu_ready(near_tx_ready), .tx_iu_data(near_tx_data_iu),
    .tx_iu_bytes(near_tx_bytes), .tx_iu_final(near_tx_final), .tx_iu_tag(near_tx_tag),
    .ack_valid(near_ack_valid), .ack_tag(near_ack_tag), .tx_enable(near_enable),
    .link_up(near_up), .rx_retrain(near_retrain), .rx_activity(near_activity), .events(near_events)
  );

  link_endpoint #(.LANES(LANES), .RX_BITS(FAR_RX), .TX_BITS(FAR_TX)) u_far (
    .rx_clk_pin(far_rx_clk), .rx_frame_pin(far_rx_frame), .rx_data_pin(far_rx_data),
    .tx_clk_pin(far_tx_clk), .tx_frame_pin(far_tx_frame), .tx_data_pin(far_tx_data),
    .tx_pll_clk(far_pll), .rx_rst(far_rst), .tx_rst(far_rst),
    .eng_clk(far_eng), .eng_rst(far_eng_rst),
    .rx_iu_valid(far_rx_valid), .rx_iu_ready(far_rx_ready), .rx_iu_data(far_rx_data_iu),
    .rx_iu_bytes(far_rx_bytes),
    .tx_iu_valid(far_tx_valid), .tx_iu_ready(far_tx_ready), .tx_iu_data(far_tx_data_iu),
    .tx_iu_bytes(far_tx_bytes), .tx_iu_final(far_tx_final), .tx_iu_tag(far_tx_tag),
    .ack_valid(far_ack_valid), .ack_tag(far_ack_tag), .tx_enable(far_enable),
    .link_up(far_up), .rx_retrain(far_retrain), .rx_activity(far_activity), .events(far_events)
  );

  // BOARD
  logic [LANES:0] to_far_flip = '0, to_near_flip = '0;
  logic           to_far_drop = 1'b0, to_near_drop = 1'b0;
  logic           far_clock_stop = 1'b0;
  logic [LANES-1:0] to_far_stuck = '0;
  int             to_far_skew [LANES+1];
  int             to_near_skew [LANES+1];

  link_tb_wire #(.LANES(LANES)) u_to_far (
    .clk_in(near_tx_clk), .frame_in(near_tx_frame), .data_in(near_tx_data),
    .clk_out(far_rx_clk), .frame_out(far_rx_frame), .data_out(far_rx_data),
    .flip(to_far_flip), .drop(to_far_drop), .stuck(to_far_stuck), .clock_stop(1'b0), .skew_ps(to_far_skew)
  );

  link_tb_wire #(.LANES(LANES)) u_to_near (
    .clk_in(far_tx_clk), .frame_in(far_tx_frame), .data_in(far_tx_data),
    .clk_out(near_rx_clk), .frame_out(near_rx_frame), .data_out(near_rx_data),
    .flip(to_near_flip), .drop(to_near_drop), .stuck('0), .clock_stop(far_clock_stop), .skew_ps(to_near_skew)
  );

  // SHELLS
  logic near_force = 1'b0, far_force = 1'b0;
  int   near_losses, far_losses, near_retrains, far_retrains;

  link_tb_shell u_near_shell (
    .reg_clk, .eng_clk(near_eng), .rx_activity(near_activity), .rx_retrain(near_retrain),
    .link_up(near_up), .force_reset(near_force), .link_rst(near_rst), .tx_enable(near_enable),
    .losses(near_losses), .retrains(near_retrains)
  );

  link_tb_shell u_far_shell (
    .reg_clk, .eng_clk(far_eng), .rx_activity(far_activity), .rx_retrain(far_retrain),
    .link_up(far_up), .force_reset(far_force), .link_rst(far_rst), .tx_enable(far_enable),
    .losses(far_losses), .retrains(far_retrains)
  );

  // TRAFFIC
  logic produce = 1'b0, near_stall = 1'b0, far_stall = 1'b0, plant_flip = 1'b0;
  int   out_lossable = 0, in_lossable = 0;
  int   out_pushed, out_received, out_acks, out_data, out_order, out_loss, out_ack;
  int   in_pushed, in_received, in_acks, in_data, in_order, in_loss, in_ack;

  link_tb_flow #(.LANES(LANES), .TX_BITS(NEAR_TX), .RX_BITS(FAR_RX), .STREAM(1)) u_outbound (
    .tx_clk(near_eng), .rx_clk(far_eng),
    .tx_iu_valid(near_tx_valid), .tx_iu_ready(near_tx_ready), .tx_iu_data(near_tx_data_iu),
    .tx_iu_bytes(near_tx_bytes), .tx_iu_final(near_tx_final), .tx_iu_tag(near_tx_tag),
    .ack_valid(near_ack_valid), .ack_tag(near_ack_tag), .sender_up(near_up && near_enable),
    .rx_iu_valid(far_rx_valid), .rx_iu_ready(far_rx_ready), .rx_iu_data(far_rx_data_iu),
    .rx_iu_bytes(far_rx_bytes),
    .produce, .stall(far_stall), .lossable(out_lossable), .plant_flip,
    .pushed(out_pushed), .received(out_received), .acks(out_acks), .data_errors(out_data),
    .order_errors(out_order), .loss_errors(out_loss), .ack_errors(out_ack)
  );

  link_tb_flow #(.LANES(LANES), .TX_BITS(FAR_TX), .RX_BITS(NEAR_RX), .STREAM(2)) u_inbound (
    .tx_clk(far_eng), .rx_clk(near_eng),
    .tx_iu_valid(far_tx_valid), .tx_iu_ready(far_tx_ready), .tx_iu_data(far_tx_data_iu),
    .tx_iu_bytes(far_tx_bytes), .tx_iu_final(far_tx_final), .tx_iu_tag(far_tx_tag),
    .ack_valid(far_ack_valid), .ack_tag(far_ack_tag), .sender_up(far_up && far_enable),
    .rx_iu_valid(near_rx_valid), .rx_iu_ready(near_rx_ready), .rx_iu_data(near_rx_data_iu),
    .rx_iu_bytes(near_rx_bytes),
    .produce, .stall(near_stall), .lossable(in_lossable), .plant_flip(1'b0),
    .pushed(in_pushed), .received(in_received), .acks(in_acks), .data_errors(in_data),
    .order_errors(in_order), .loss_errors(in_loss), .ack_errors(in_ack)
  );

  // Any reset may lose the IUs already handed to either endpoint
  always @(posedge near_rst or posedge far_rst or posedge near_eng_rst or posedge far_eng_rst
           or posedge near_rx_alone or posedge near_tx_alone) begin
    out_lossable = out_pushed;
    in_lossable  = in_pushed;
  end

  // FRAME FORMAT AT BOTH TRANSMITTERS
  logic plant_crc = 1'b0;
  int   near_frames, near_frame_errors, far_frames, far_frame_errors;

  link_tb_frames #(.LANES(LANES)) u_near_frames (
    .clk(u_near.tx_sclk), .word(u_near.tx_word), .code(u_near.tx_code), .plant_crc,
    .frames(near_frames), .errors(near_frame_errors)
  );

  link_tb_frames #(.LANES(LANES)) u_far_frames (
    .clk(u_far.tx_sclk), .word(u_far.tx_word), .code(u_far.tx_code), .plant_crc(1'b0),
    .frames(far_frames), .errors(far_frame_errors)
  );

  // Training failures at the far receiver. State 10 is S_WAIT, compared as a
  // number because Verilator cannot take an enum item through the hierarchy.
  int far_train_failures = 0;

  always @(posedge u_far.rx_sclk)
    if (u_far.u_rx_train.state == 4'd10 && u_far.u_rx_train.count == 12'd0)
      far_train_failures++;

  // EVENT COUNTS
  int near_count [4], far_count [4];
  logic far_xoff_seen = 1'b0, near_xoff_seen = 1'b0;

  initial foreach (near_count[i]) begin near_count[i] = 0; far_count[i] = 0; end

  always @(posedge near_eng) for (int i = 0; i < 4; i++) if (near_events[i]) near_count[i]++;
  always @(posedge far_eng)  for (int i = 0; i < 4; i++) if (far_events[i])  far_count[i]++;

  always @(posedge far_eng)  if (u_far.fifo_xoff)  far_xoff_seen  <= 1'b1;

  // Replays started by the timeout rather than a NAK
  int near_timeouts = 0, far_timeouts = 0;

  always @(posedge u_near.tx_sclk)
    if (u_near.u_tx.in_data && u_near.u_tx.timer == 9'd511 && u_near.u_tx.acked != u_near.u_tx.high_ptr)
      near_timeouts++;
  always @(posedge u_far.tx_sclk)
    if (u_far.u_tx.in_data && u_far.u_tx.timer == 9'd511 && u_far.u_tx.acked != u_far.u_tx.high_ptr)
      far_timeouts++;
  always @(posedge near_eng) if (u_near.fifo_xoff) near_xoff_seen <= 1'b1;

  // LONGEST GAP BETWEEN FRAME STARTS
  logic measure_gap = 1'b0;
  int   near_since = 0, far_since = 0, near_gap = 0, far_gap = 0;

  always @(posedge u_near.tx_sclk) begin
    near_since <= (!measure_gap || u_near.tx_code == ficon_pkg::FL_SOF) ? 0 : near_since + 1;
    if (measure_gap && near_since + 1 > near_gap) near_gap <= near_since + 1;
  end

  always @(posedge u_far.tx_sclk) begin
    far_since <= (!measure_gap || u_far.tx_code == ficon_pkg::FL_SOF) ? 0 : far_since + 1;
    if (measure_gap && far_since + 1 > far_gap) far_gap <= far_since + 1;
  end

  // IDLE BEATS INSIDE FRAMES
  // A second deframer takes the near receiver's beats with IDLE beats put
  // inside frames. It must find every frame good that the near deframer finds
  // good, and no CRC or framing error. Idle beats between frames are dropped
  // to catch up.
  logic                 stretch_on = 1'b0, stretch_feeding = 1'b0, stretch_rst = 1'b1, stretch_inside = 1'b0;
  logic [4*LANES+3:0]   stretch_queue [$];
  logic [4*LANES-1:0]   stretch_word = '0;
  logic [3:0]           stretch_code = ficon_pkg::FL_IDLE;
  logic                 stretch_good, stretch_crc, stretch_framing;
  int                   stretch_inserted = 0, stretch_frames = 0, stretch_errors = 0, plain_frames = 0;
  logic [2:0]           stretch_fed = '0;     // the near deframer reports a frame three clocks after its EOF
  int unsigned          stretch_random = 32'h9E3779B9;

  always @(posedge u_near.rx_sclk) begin
    if (!stretch_feeding && stretch_on && u_near.rx_in_data && u_near.rx_code == ficon_pkg::FL_SOF)
      stretch_feeding = 1'b1;
    if (stretch_feeding && !stretch_on && u_near.rx_code != ficon_pkg::FL_MID && u_near.rx_code != ficon_pkg::FL_EOF)
      stretch_feeding = 1'b0;
    if (stretch_feeding) stretch_queue.push_back({u_near.rx_code, u_near.rx_word});

    while (stretch_queue.size() > 1 && !stretch_inside && stretch_queue[0][4*LANES+3:4*LANES] == ficon_pkg::FL_IDLE)
      void'(stretch_queue.pop_front());
    stretch_random = stretch_random ^ (stretch_random << 13);
    stretch_random = stretch_random ^ (stretch_random >> 17);
    stretch_random = stretch_random ^ (stretch_random << 5);
    if (stretch_inside && stretch_random % 4 == 0) begin
      stretch_code <= ficon_pkg::FL_IDLE;
      stretch_word <= '0;
      stretch_inserted++;
    end else if (stretch_queue.size() > 0) begin
      {stretch_code, stretch_word} <= stretch_queue[0];
      if (stretch_queue[0][4*LANES+3:4*LANES] == ficon_pkg::FL_SOF) stretch_inside = 1'b1;
      if (stretch_queue[0][4*LANES+3:4*LANES] == ficon_pkg::FL_EOF) stretch_inside = 1'b0;
      void'(stretch_queue.pop_front());
    end else begin
      stretch_code <= ficon_pkg::FL_IDLE;
      stretch_word <= '0;
    end

    stretch_fed <= {stretch_fed[1:0], stretch_feeding};
    if (stretch_fed[2] && u_near.far_valid) plain_frames++;
    if (stretch_good) stretch_frames++;
    if (stretch_crc || stretch_framing) stretch_errors++;
  end

  link_rx_frame #(.LANES(LANES), .RX_BITS(NEAR_RX)) u_stretch (
    .clk(u_near.rx_sclk), .rst(stretch_rst), .in_data(1'b1), .beat(1'b1),
    .word(stretch_word), .code(stretch_code), .sof(stretch_code == ficon_pkg::FL_SOF),
    .fifo_room(1'b1), .write_enable(), .write_index(), .write_data(), .commit(), .commit_bytes(),
    .expected(), .nak_toggle(), .far_valid(stretch_good), .far_ack(), .far_nak(), .far_xoff(),
    .crc_error(stretch_crc), .framing_error(stretch_framing)
  );

  // ERROR INJECTION
  int unsigned state;

  function automatic int unsigned random_next();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // One bit flipped for exactly one unit interval at the transmitter
  task automatic flip_to_far(input int lane);
    @(negedge near_pll) to_far_flip[lane] = 1'b1;
    @(posedge near_pll) to_far_flip[lane] = 1'b0;
  endtask

  task automatic flip_to_near(input int lane);
    @(negedge far_pll) to_near_flip[lane] = 1'b1;
    @(posedge far_pll) to_near_flip[lane] = 1'b0;
  endtask

  task automatic noise(input int duration_ns);
    int stop;
    stop = int'($time / 1000) + duration_ns;
    while (int'($time / 1000) < stop) begin
      #(1000 * (300 + random_next() % 1500));
      case (random_next() % 6)
        0, 1: flip_to_far(int'(random_next() % LANES));
        2:    flip_to_near(int'(random_next() % LANES));
        3:    flip_to_far(LANES);
        4:    flip_to_near(LANES);
        default: begin
          @(negedge near_pll) to_far_drop = 1'b1;
          #(1000 * (20 + random_next() % 80));
          @(negedge near_pll) to_far_drop = 1'b0;
        end
      endcase
    end
  endtask

  task automatic wait_up(input string what, input int limit_us, output bit ok);
    int waited;
    waited = 0;
    while (!(near_up && far_up && near_enable && far_enable) && waited < limit_us * 10) begin
      #100000;
      waited++;
    end
    ok = near_up && far_up;
    $display("%t link %s: %s after %0d us", $time, ok ? "up" : "NOT up", what, waited / 10);
  endtask

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) passed++;
    else failed++;
    $display("%s %s", ok ? "pass" : "FAIL", name);
  endtask

  // SEQUENCE
  initial begin
    bit first_up, second_up, third_up, fourth_up, rx_alone_up, tx_alone_up;
    bit rx_alone_whole, tx_alone_whole, rx_alone_lost, tx_alone_lost;
    int delivered_before, near_losses_before;

    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = 32'h1234567 ^ seed;
    if ($test$plusargs("plant_flip")) plant_flip = 1'b1;
    if ($test$plusargs("plant_crc")) plant_crc = 1'b1;

    for (int n = 0; n <= LANES; n++) begin
      to_far_skew[n]  = int'(random_next() % 6250);
      to_near_skew[n] = int'(random_next() % 6250);
    end
    $display("skews to far (ps): %p", to_far_skew);
    $display("skews to near (ps): %p", to_near_skew);

    near_eng_rst = 1'b1;
    far_eng_rst  = 1'b1;
    #1000000;
    near_eng_rst = 1'b0;
    far_eng_rst  = 1'b0;

    // +stuck holds one far receive lane at zero through the first sweep, so
    // that training fails, waits 4,096 beats and starts again
    if ($test$plusargs("stuck")) begin
      to_far_stuck[2] = 1'b1;
      #150000000;
      to_far_stuck[2] = 1'b0;
    end

    wait_up("first training", 400, first_up);
    check(first_up, "link up after training");
    if ($test$plusargs("stuck"))
      check(far_train_failures > 0, "a lane with no passing tap fails training, which restarts");

    // Clean traffic
    produce = 1'b1;
    stretch_rst = 1'b0;
    stretch_on  = 1'b1;
    #30000000;
    stretch_on  = 1'b0;

    // +short stops after the clean traffic, for the planted-fault run
    if (!$test$plusargs("short")) begin
      // Bit errors, frame-lane errors and dropped frames, then a receiver stall
      fork
        noise(40000);
        begin
          #5000000;
          far_stall = 1'b1;
          #15000000;
          far_stall = 1'b0;
          near_stall = 1'b1;
          #15000000;
          near_stall = 1'b0;
        end
      join

      #5000000;

      // Far end resets in mid-traffic and trains again
      delivered_before = out_received;
      far_force = 1'b1;
      #1000000;
      far_force = 1'b0;
      wait_up("after far-end reset", 400, second_up);
      #20000000;

      // Far chip reset: its forwarded clock stops for 5 us
      near_losses_before = near_losses;
      far_force = 1'b1;
      far_clock_stop = 1'b1;
      #5000000;
      far_clock_stop = 1'b0;
      far_force = 1'b0;
      wait_up("after far clock stop", 400, third_up);
      #20000000;

      // Engine reset alone at the near end
      near_eng_rst = 1'b1;
      #1000000;
      near_eng_rst = 1'b0;
      wait_up("after near engine reset", 400, fourth_up);
      #20000000;

      // Receive reset alone, then transmit reset alone, at the near end. Each
      // must hold both sides, empty the replay buffer and count as a loss.
      near_losses_before = near_losses;
      near_rx_alone = 1'b1;
      #500000;
      rx_alone_whole = u_near.rx_hold && u_near.tx_hold && u_near.eng_hold_rx && u_near.eng_hold_tx
                       && u_near.u_tx_ring.write_ptr == 8'd0 && u_near.u_tx.high_ptr == 8'd0;
      #500000;
      near_rx_alone = 1'b0;
      rx_alone_lost = near_losses > near_losses_before;
      wait_up("after near RX reset", 400, rx_alone_up);
      #10000000;
      near_losses_before = near_losses;
      near_tx_alone = 1'b1;
      #500000;
      tx_alone_whole = u_near.rx_hold && u_near.tx_hold && u_near.eng_hold_rx && u_near.eng_hold_tx
                       && u_near.u_tx_ring.write_ptr == 8'd0 && u_near.u_tx.high_ptr == 8'd0;
      #500000;
      near_tx_alone = 1'b0;
      tx_alone_lost = near_losses > near_losses_before;
      wait_up("after near TX reset", 400, tx_alone_up);
      #10000000;

    end

    // Drain, with the last frames toward the far end dropped so that only
    // the replay timeout can recover them. The drop starts when at most two
    // frames are left to send, because frames sent after it would be
    // discarded and answered with a NAK, and it outlasts the 512-beat timeout,
    // because a frame cut at its end is answered with a NAK too.
    produce = 1'b0;
    wait (8'(u_near.u_tx.written - u_near.u_tx.send_ptr) <= 8'd2);
    @(negedge near_pll) to_far_drop = 1'b1;
    #6000000;
    @(negedge near_pll) to_far_drop = 1'b0;
    #10000000;
    measure_gap = 1'b1;
    #10000000;
    measure_gap = 1'b0;

    u_outbound.closing_check();
    u_inbound.closing_check();

    $display("outbound: %0d pushed, %0d received, %0d acknowledged", out_pushed, out_received, out_acks);
    $display("inbound:  %0d pushed, %0d received, %0d acknowledged", in_pushed, in_received, in_acks);
    $display("near events: crc %0d framing %0d replay %0d nak %0d; far events: crc %0d framing %0d replay %0d nak %0d",
             near_count[0], near_count[1], near_count[2], near_count[3],
             far_count[0], far_count[1], far_count[2], far_count[3]);
    $display("losses near %0d far %0d, retrains near %0d far %0d, timeouts near %0d far %0d",
             near_losses, far_losses, near_retrains, far_retrains, near_timeouts, far_timeouts);

    $display("frames checked: near %0d, far %0d", near_frames, far_frames);
    $display("longest gap between frame starts on the idle link: near %0d, far %0d beats", near_gap, far_gap);
    $display("stretched frames: %0d good of %0d, %0d IDLE beats put in, %0d errors",
             stretch_frames, plain_frames, stretch_inserted, stretch_errors);
    check(near_frame_errors == 0 && far_frame_errors == 0 && near_frames > 0 && far_frames > 0,
          "transmitted frames carry the zlib CRC-32 and zero header bits");
    check(out_data == 0,  "outbound IUs intact");
    check(out_order == 0, "outbound IUs in order, none twice");
    check(out_loss == 0,  "outbound IUs all delivered outside resets");
    check(in_data == 0,   "inbound IUs intact");
    check(in_order == 0,  "inbound IUs in order, none twice");
    check(in_loss == 0,   "inbound IUs all delivered outside resets");
    check(out_ack == 0 && out_acks > 0, "near final-status tags acknowledged in order");
    check(in_ack == 0 && in_acks > 0,   "far final-status tags acknowledged in order");
    check(far_count[0] > 0 && near_count[0] > 0, "CRC errors reported at both ends");
    check(far_count[1] > 0 && near_count[1] > 0, "framing errors reported at both ends");
    check(near_count[2] > 0 && far_count[3] > 0, "NAK sent and replay started");
    check(near_timeouts > 0, "replay after the 512-beat timeout");
    check(far_xoff_seen, "XOFF raised at the far receiver");
    check(near_xoff_seen, "XOFF raised at the near receiver");
    check(second_up && near_retrains > 0, "training seen in DATA, link up again");
    check(third_up && near_losses > near_losses_before, "forwarded clock loss detected, link up again");
    check(fourth_up, "engine reset alone, link up again");
    check(rx_alone_up && tx_alone_up, "RX reset alone and TX reset alone, link up again");
    if (!$test$plusargs("short")) begin
      check(rx_alone_whole && tx_alone_whole, "RX or TX reset alone holds the whole endpoint and empties the replay buffer");
      check(rx_alone_lost && tx_alone_lost, "RX or TX reset alone is reported as a loss");
    end
    check(near_gap > 200 && near_gap <= 256 && far_gap > 200 && far_gap <= 256,
          "a header at least every 256 beats on an idle link");
    check(stretch_inserted > 0 && plain_frames > 0 && stretch_frames == plain_frames && stretch_errors == 0,
          "frames stretched by IDLE beats received whole");
    check(port_errors == 0, "no transfer while a crossing is held in reset");
    check(out_received > delivered_before && in_received > 0, "IUs delivered after the retrain");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // No transfer while the engine side of a crossing is held
  int port_errors = 0;

  always @(posedge near_eng) begin
    if (u_near.eng_hold_tx && near_tx_ready) port_errors++;
    if (u_near.eng_hold_rx && near_rx_valid) port_errors++;
  end

  always @(posedge far_eng) begin
    if (u_far.eng_hold_tx && far_tx_ready) port_errors++;
    if (u_far.eng_hold_rx && far_rx_valid) port_errors++;
  end

  // State trace every 10 us
  initial if ($test$plusargs("trace")) forever begin
    #10000000;
    $display("%t near rst %b rx %0d tap %0d tx %0d up %b | far rst %b rx %0d tap %0d tx %0d up %b", $time,
             near_rst, u_near.u_rx_train.state, u_near.u_rx_train.tap, u_near.u_tx.state, near_up,
             far_rst, u_far.u_rx_train.state, u_far.u_rx_train.tap, u_far.u_tx.state, far_up);
  end

  // Time limit
  initial begin
    #2000000000;
    $display("time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
