// LVDS link endpoint: training, framing, CRC and go-back-N replay.
module link_endpoint #(
  parameter int LANES   = 8,
  parameter int RX_BITS = 320,
  parameter int TX_BITS = 128
) (
  // PINS
  input  logic             rx_clk_pin,
  input  logic             rx_frame_pin,
  input  logic [LANES-1:0] rx_data_pin,
  output logic             tx_clk_pin,
  output logic             tx_frame_pin,
  output logic [LANES-1:0] tx_data_pin,
  input  logic             tx_pll_clk,       // 240 MHz
  input  logic             rx_rst,
  input  logic             tx_rst,
  input  logic             eng_clk,
  input  logic             eng_rst,

  // ENGINE SIDE
  output logic               rx_iu_valid,
  input  logic               rx_iu_ready,
  output logic [RX_BITS-1:0] rx_iu_data,
  output logic [5:0]         rx_iu_bytes,
  input  logic               tx_iu_valid,
  output logic               tx_iu_ready,
  output logic               tx_iu_busy,       // an IU is part written, keep it offered
  input  logic [TX_BITS-1:0] tx_iu_data,
  input  logic [5:0]         tx_iu_bytes,
  input  logic               tx_iu_final,
  input  logic [11:0]        tx_iu_tag,
  output logic               ack_valid,
  output logic [11:0]        ack_tag,
  input  logic               tx_enable,
  output logic               link_up,
  output logic               rx_retrain,
  output logic               rx_activity,
  output logic [3:0]         events
);
  localparam int LW = 4 * LANES;

  // RX CLOCKS AND LANES
  // The divided clocks go through explicit DCCAs, because the full flow places
  // without global promotion.
  logic rx_eclk, rx_divided, rx_sclk;

  ECLKSYNCB u_rx_eclk (.ECLKI(rx_clk_pin), .STOP(1'b0), .ECLKO(rx_eclk));
  CLKDIVF #(.DIV("2.0")) u_rx_div (.CLKI(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(rx_divided));
  DCCA u_rx_sclk (.CLKI(rx_divided), .CE(1'b1), .CLKO(rx_sclk));

  logic               rx_reset, rx_hold;
  logic [LANES:0]     rx_pin, delay_loadn, delay_move, delayed;
  logic               delay_direction;
  logic [LANES:0][3:0] rx_nibble;

  // A reset of either link domain takes down the whole endpoint, replay
  // buffer and crossings included, as a link loss does. Resetting one side
  // alone left the receiver aligned behind a fresh transmitter, and the replay
  // buffer resending frames from before the reset.
  wire endpoint_rst = rx_rst | tx_rst;

  link_reset_sync u_rx_reset (.clk(rx_sclk), .rst_in(endpoint_rst), .rst_out(rx_reset));

  assign rx_pin = {rx_frame_pin, rx_data_pin};

  for (genvar n = 0; n <= LANES; n++) begin : g_rx_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(rx_pin[n]), .LOADN(delay_loadn[n]), .MOVE(delay_move[n]), .DIRECTION(delay_direction),
      .Z(delayed[n]), .CFLAG()
    );
    IDDRX2F u_iddr (
      .D(delayed[n]), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(rx_reset), .ALIGNWD(1'b0),
      .Q0(rx_nibble[n][0]), .Q1(rx_nibble[n][1]), .Q2(rx_nibble[n][2]), .Q3(rx_nibble[n][3])
    );
  end

  // Free-running, so the link-loss monitor sees the clock even in reset
  /* verilator lint_off PROCASSINIT */
  logic [3:0] activity = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_sclk) activity <= activity + 4'd1;

  assign rx_activity = activity[3];

  // TX CLOCKS
  logic tx_eclk, tx_divided, tx_sclk, tx_reset, tx_hold;

  ECLKSYNCB u_tx_eclk (.ECLKI(tx_pll_clk), .STOP(1'b0), .ECLKO(tx_eclk));
  CLKDIVF #(.DIV("2.0")) u_tx_div (.CLKI(tx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(tx_divided));
  DCCA u_tx_sclk (.CLKI(tx_divided), .CE(1'b1), .CLKO(tx_sclk));

  link_reset_sync u_tx_reset (.clk(tx_sclk), .rst_in(endpoint_rst), .rst_out(tx_reset));

  // ENGINE RESET AND CROSSING RESETS
  logic eng_reset, eng_hold_rx, eng_hold_tx;

  link_reset_sync u_eng_reset (.clk(eng_clk), .rst_in(eng_rst), .rst_out(eng_reset));

  link_reset_bridge u_rx_bridge (
    .a_clk(rx_sclk), .a_rst(rx_reset), .a_hold(rx_hold),
    .b_clk(eng_clk), .b_rst(eng_reset), .b_hold(eng_hold_rx)
  );

  link_reset_bridge u_tx_bridge (
    .a_clk(eng_clk), .a_rst(eng_reset), .a_hold(eng_hold_tx),
    .b_clk(tx_sclk), .b_rst(tx_reset), .b_hold(tx_hold)
  );

  // RECEIVER
  logic [LW-1:0] rx_word;
  logic [3:0]    rx_code;
  logic          rx_sof, rx_beat, rx_aligned, rx_ts2_seen, rx_in_data, rx_retrain_pulse;

  link_rx_train #(.LANES(LANES)) u_rx_train (
    .clk(rx_sclk), .rst(rx_hold), .nibble(rx_nibble),
    .delay_loadn, .delay_move, .delay_direction,
    .word(rx_word), .code(rx_code), .sof(rx_sof), .beat(rx_beat),
    .aligned(rx_aligned), .ts2_seen(rx_ts2_seen), .in_data(rx_in_data), .retrain(rx_retrain_pulse)
  );

  logic          fifo_room, fifo_xoff, write_enable, commit;
  logic [3:0]    write_index;
  logic [LW-1:0] write_data;
  logic [5:0]    commit_bytes;
  logic [7:0]    rx_expected, far_ack;
  logic          rx_nak_toggle, far_valid, far_nak, far_xoff;
  logic          rx_crc_error, rx_framing_error;

  link_rx_frame #(.LANES(LANES), .RX_BITS(RX_BITS)) u_rx_frame (
    .clk(rx_sclk), .rst(rx_hold), .in_data(rx_in_data), .beat(rx_beat), .word(rx_word), .code(rx_code), .sof(rx_sof),
    .fifo_room, .write_enable, .write_index, .write_data, .commit, .commit_bytes,
    .expected(rx_expected), .nak_toggle(rx_nak_toggle),
    .far_valid, .far_ack, .far_nak, .far_xoff,
    .crc_error(rx_crc_error), .framing_error(rx_framing_error)
  );

  link_rx_fifo #(.LANES(LANES), .RX_BITS(RX_BITS)) u_rx_fifo (
    .rx_clk(rx_sclk), .rx_hold, .write_enable, .write_index, .write_data, .commit, .commit_bytes,
    .room(fifo_room), .xoff(fifo_xoff),
    .eng_clk, .eng_hold(eng_hold_rx), .rx_iu_valid, .rx_iu_ready, .rx_iu_data, .rx_iu_bytes
  );

  // RECEIVER TO TRANSMITTER
  logic       tx_rx_aligned, tx_rx_ts2_seen, tx_rx_xoff, tx_rx_nak_toggle, tx_far_xoff;
  logic [7:0] tx_rx_expected, tx_far_ack;
  logic       tx_far_valid, tx_far_nak;

  link_sync #(.W(5)) u_rx_levels (
    .clk(tx_sclk), .rst(tx_hold),
    .d({rx_aligned, rx_ts2_seen, fifo_xoff, rx_nak_toggle, far_xoff}),
    .q({tx_rx_aligned, tx_rx_ts2_seen, tx_rx_xoff, tx_rx_nak_toggle, tx_far_xoff})
  );

  link_gray_sync #(.W(8)) u_rx_expected (
    .src_clk(rx_sclk), .src_rst(rx_hold), .src_count(rx_expected),
    .dst_clk(tx_sclk), .dst_rst(tx_hold), .dst_count(tx_rx_expected), .dst_gray()
  );

  link_header_xing u_far_header (
    .src_clk(rx_sclk), .src_rst(rx_hold), .src_valid(far_valid), .src_ack(far_ack), .src_nak(far_nak),
    .dst_clk(tx_sclk), .dst_rst(tx_hold), .dst_valid(tx_far_valid), .dst_ack(tx_far_ack), .dst_nak(tx_far_nak)
  );

  // TRANSMITTER
  logic [7:0]    written, acked;
  logic [5:0]    read_slot, length_slot, length_bytes, length_last;
  logic [2:0]    read_row;
  logic [LW-1:0] even_q, odd_q, tx_word;
  logic [3:0]    tx_code;
  logic          tx_in_data, replay_started, nak_sent;

  link_tx_ring #(.LANES(LANES), .TX_BITS(TX_BITS)) u_tx_ring (
    .eng_clk, .eng_hold(eng_hold_tx),
    .tx_iu_valid, .tx_iu_ready, .tx_iu_busy, .tx_iu_data, .tx_iu_bytes, .tx_iu_final, .tx_iu_tag, .tx_enable,
    .ack_valid, .ack_tag,
    .tx_clk(tx_sclk), .tx_hold, .written, .acked, .read_slot, .read_row, .even_q, .odd_q,
    .length_slot, .length_bytes, .length_last
  );

  link_tx #(.LANES(LANES)) u_tx (
    .clk(tx_sclk), .rst(tx_hold),
    .rx_aligned(tx_rx_aligned), .rx_ts2_seen(tx_rx_ts2_seen), .rx_expected(tx_rx_expected),
    .rx_nak_toggle(tx_rx_nak_toggle), .rx_xoff(tx_rx_xoff),
    .far_valid(tx_far_valid), .far_ack(tx_far_ack), .far_nak(tx_far_nak), .far_xoff(tx_far_xoff),
    .written, .acked, .read_slot, .read_row, .even_q, .odd_q, .length_slot, .length_bytes, .length_last,
    .word(tx_word), .code(tx_code), .in_data(tx_in_data), .replay_started, .nak_sent
  );

  // TX LANES
  for (genvar n = 0; n < LANES; n++) begin : g_tx_lane
    ODDRX2F u_oddr (
      .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(tx_hold),
      .D0(tx_word[4*n]), .D1(tx_word[4*n+1]), .D2(tx_word[4*n+2]), .D3(tx_word[4*n+3]),
      .Q(tx_data_pin[n])
    );
  end

  ODDRX2F u_tx_frame (
    .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(tx_hold),
    .D0(tx_code[0]), .D1(tx_code[1]), .D2(tx_code[2]), .D3(tx_code[3]), .Q(tx_frame_pin)
  );

  // The forwarded clock keeps running through a reset. If it stopped, two
  // ends that each wait for the other's clock before leaving reset would
  // never start. The far end sees this end's reset as training in DATA.
  ODDRX2F u_tx_clock (
    .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(1'b0),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(tx_clk_pin)
  );

  // ENGINE SIDE STATUS
  logic eng_rx_in_data, eng_tx_in_data;

  link_sync u_rx_up (.clk(eng_clk), .rst(eng_hold_rx), .d(rx_in_data), .q(eng_rx_in_data));
  link_sync u_tx_up (.clk(eng_clk), .rst(eng_hold_tx), .d(tx_in_data), .q(eng_tx_in_data));

  assign link_up = eng_rx_in_data & eng_tx_in_data;

  logic retrain_seen, link_was_up;

  link_event_xing #(.N(3)) u_rx_events (
    .src_clk(rx_sclk), .src_rst(rx_hold), .src_pulse({rx_retrain_pulse, rx_framing_error, rx_crc_error}),
    .dst_clk(eng_clk), .dst_rst(eng_hold_rx), .dst_pulse({retrain_seen, events[1], events[0]})
  );

  // A link that drops under a reset of its own domains is reported as a
  // retrain, so the loss monitor declares it like any other loss. An engine
  // reset clears the edge detector first and is not reported.
  always_ff @(posedge eng_clk or posedge eng_reset) begin
    if (eng_reset) begin
      link_was_up <= 1'b0;
      rx_retrain  <= 1'b0;
    end else begin
      link_was_up <= link_up;
      rx_retrain  <= retrain_seen || (link_was_up && !link_up);
    end
  end

  link_event_xing #(.N(2)) u_tx_events (
    .src_clk(tx_sclk), .src_rst(tx_hold), .src_pulse({nak_sent, replay_started}),
    .dst_clk(eng_clk), .dst_rst(eng_hold_tx), .dst_pulse(events[3:2])
  );
endmodule
