// Board, shell and traffic models for the link testbench.

// One direction of the board: per-lane skew, bit flips and frame-lane drops
module link_tb_wire #(
  parameter int LANES = 8
) (
  input  logic             clk_in,
  input  logic             frame_in,
  input  logic [LANES-1:0] data_in,
  output logic             clk_out,
  output logic             frame_out,
  output logic [LANES-1:0] data_out,
  input  logic [LANES:0]   flip,              // lane LANES is the frame lane
  input  logic             drop,              // frame lane held at zero
  input  logic [LANES-1:0] stuck,             // data lanes held at zero
  input  logic             clock_stop,
  input  int               skew_ps [LANES+1]
);
  logic [LANES:0] source;

  assign source = {drop ? 1'b0 : frame_in, data_in & ~stuck} ^ flip;

  initial begin
    clk_out   = 1'b0;
    frame_out = 1'b0;
    data_out  = '0;
  end

  always @(clk_in or clock_stop) clk_out = clk_in & ~clock_stop;

  for (genvar n = 0; n <= LANES; n++) begin : g_lane
    real  due [$];
    logic level [$];
    real  done_time;
    event queued;

    always @(source[n]) begin
      due.push_back($realtime + skew_ps[n]);
      level.push_back(source[n]);
      -> queued;
    end

    initial forever begin
      if (due.size() == 0) begin
        @(queued);
      end else begin
        if (due[0] > $realtime) #(due[0] - $realtime);
        if (n == LANES) frame_out = level.pop_front();
        else data_out[n] = level.pop_front();
        done_time = due.pop_front();
      end
    end
  end
endmodule

// Host-port behaviour around one endpoint: loss detection and reset hold
module link_tb_shell (
  input  logic reg_clk,
  input  logic eng_clk,
  input  logic rx_activity,
  input  logic rx_retrain,
  input  logic link_up,
  input  logic force_reset,
  output logic link_rst,
  output logic tx_enable,
  output int   losses,
  output int   retrains
);
  logic activity_last;
  logic retrain_flag;
  int   quiet, running, held;

  initial begin
    link_rst      = 1'b1;
    activity_last = 1'b0;
    retrain_flag  = 1'b0;
    quiet         = 0;
    running       = 0;
    held          = 0;
    losses        = 0;
    retrains      = 0;
  end

  always @(posedge eng_clk) begin
    if (rx_retrain) begin
      retrain_flag <= 1'b1;
      retrains     <= retrains + 1;
    end
    if (link_rst) retrain_flag <= 1'b0;
  end

  // 100 register clocks without an edge is a loss; the hold ends after
  // 1 us of activity
  always @(posedge reg_clk) begin
    activity_last <= rx_activity;
    if (rx_activity != activity_last) quiet <= 0;
    else quiet <= quiet + 1;

    if (!link_rst) begin
      if (force_reset || quiet >= 100 || retrain_flag) begin
        link_rst <= 1'b1;
        losses   <= losses + 1;
        held     <= 0;
        running  <= 0;
      end
    end else begin
      held    <= held + 1;
      running <= (quiet < 20) ? running + 1 : 0;
      if (!force_reset && held >= 50 && running >= 50)
        link_rst <= 1'b0;
    end
  end

  assign tx_enable = !link_rst;
endmodule

// IU traffic for one direction and its checker
module link_tb_flow #(
  parameter int LANES   = 8,
  parameter int TX_BITS = 128,
  parameter int RX_BITS = 128,
  parameter int STREAM  = 1
) (
  input  logic               tx_clk,
  input  logic               rx_clk,
  output logic               tx_iu_valid,
  input  logic               tx_iu_ready,
  output logic [TX_BITS-1:0] tx_iu_data,
  output logic [5:0]         tx_iu_bytes,
  output logic               tx_iu_final,
  output logic [11:0]        tx_iu_tag,
  input  logic               ack_valid,
  input  logic [11:0]        ack_tag,
  input  logic               sender_up,
  input  logic               rx_iu_valid,
  output logic               rx_iu_ready,
  input  logic [RX_BITS-1:0] rx_iu_data,
  input  logic [5:0]         rx_iu_bytes,
  input  logic               produce,
  input  logic               stall,
  input  int                 lossable,        // IUs numbered below this may be lost
  input  logic               plant_flip,
  output int                 pushed,
  output int                 received,
  output int                 acks,
  output int                 data_errors,
  output int                 order_errors,
  output int                 loss_errors,
  output int                 ack_errors
);
  localparam int WB        = LANES / 2;
  localparam int TX_BYTES  = TX_BITS / 8;
  localparam int RX_BYTES  = RX_BITS / 8;
  localparam int MAX_IUS   = 1 << 16;

  int unsigned state;
  byte unsigned sizes [MAX_IUS];
  bit           seen  [MAX_IUS];
  int           finals [$];
  int           acked [$];
  int           last_id;

  function automatic int unsigned random_next();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic byte unsigned pattern(int id, int index);
    if (index < 4) return 8'(id >> (8 * index));
    return 8'(id * 7 + index * 13 + 5);
  endfunction

  // Payload plus pad bytes, as the receiver reports them
  function automatic int reported(int size);
    return ((size + WB + 4 + WB - 1) / WB) * WB - WB - 4;
  endfunction

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state        = 32'h9E3779B9 ^ (seed * 1000 + STREAM);
    tx_iu_valid  = 1'b0;
    tx_iu_data   = '0;
    tx_iu_bytes  = '0;
    tx_iu_final  = 1'b0;
    tx_iu_tag    = '0;
    rx_iu_ready  = 1'b0;
    pushed       = 0;
    received     = 0;
    acks         = 0;
    data_errors  = 0;
    order_errors = 0;
    loss_errors  = 0;
    ack_errors   = 0;
    last_id      = -1;
  end

  // PRODUCER
  always @(posedge tx_clk) begin
    if (tx_iu_valid && tx_iu_ready) begin
      sizes[pushed] = 8'(tx_iu_bytes);
      if (tx_iu_final) finals.push_back(pushed);
      pushed = pushed + 1;
      tx_iu_valid <= 1'b0;
    end
    if ((!tx_iu_valid || tx_iu_ready) && produce && sender_up && random_next() % 4 != 0) begin
      automatic int size = 4 + int'(random_next() % (TX_BYTES - 3));
      tx_iu_valid <= 1'b1;
      tx_iu_bytes <= 6'(size);
      tx_iu_final <= (random_next() % 4 == 0);
      tx_iu_tag   <= 12'(pushed);
      for (int b = 0; b < TX_BYTES; b++)
        tx_iu_data[8*b +: 8] <= (b < size) ? pattern(pushed, b) : 8'(random_next());
    end
  end

  // CONSUMER
  always @(posedge rx_clk) begin
    if (rx_iu_valid && rx_iu_ready) begin
      automatic logic [RX_BITS-1:0] data = rx_iu_data;
      automatic int id = int'(data[31:0]);
      if (plant_flip && received == 10) data[37] = ~data[37];
      if (id < 0 || id >= pushed) begin
        data_errors = data_errors + 1;
        $display("%t flow %0d: IU number %0d was never sent", $time, STREAM, id);
      end else begin
        if (id <= last_id) begin
          order_errors = order_errors + 1;
          $display("%t flow %0d: IU %0d after %0d", $time, STREAM, id, last_id);
        end else begin
          for (int skipped = last_id + 1; skipped < id; skipped++)
            if (skipped >= lossable) begin
              loss_errors = loss_errors + 1;
              $display("%t flow %0d: IU %0d lost outside a reset", $time, STREAM, skipped);
            end
          last_id = id;
        end
        if (int'(rx_iu_bytes) != reported(sizes[id])) begin
          data_errors = data_errors + 1;
          $display("%t flow %0d: IU %0d reports %0d bytes, expected %0d", $time, STREAM, id,
                   rx_iu_bytes, reported(sizes[id]));
        end
        for (int b = 0; b < sizes[id] && b < RX_BYTES; b++)
          if (data[8*b +: 8] != pattern(id, b)) begin
            data_errors = data_errors + 1;
            $display("%t flow %0d: IU %0d byte %0d is %02x, expected %02x", $time, STREAM, id, b,
                     data[8*b +: 8], pattern(id, b));
            break;
          end
        seen[id] = 1'b1;
      end
      received = received + 1;
    end
    rx_iu_ready <= !stall && (random_next() % 4 != 0);
  end

  // FINAL-STATUS ACKNOWLEDGEMENTS
  always @(posedge tx_clk) begin
    if (ack_valid) begin
      while (finals.size() > 0 && finals[0] < lossable && 12'(finals[0]) != ack_tag)
        void'(finals.pop_front());
      if (finals.size() == 0 || 12'(finals[0]) != ack_tag) begin
        ack_errors = ack_errors + 1;
        $display("%t flow %0d: unexpected acknowledgement of tag %03x", $time, STREAM, ack_tag);
      end else begin
        acked.push_back(finals[0]);
        void'(finals.pop_front());
        acks = acks + 1;
      end
    end
  end

  // Every IU above the loss bound delivered and every final one acknowledged
  function automatic void closing_check();
    for (int id = lossable; id < pushed; id++)
      if (!seen[id]) begin
        loss_errors = loss_errors + 1;
        $display("flow %0d: IU %0d never delivered", STREAM, id);
      end
    foreach (acked[i])
      if (acked[i] >= lossable && !seen[acked[i]]) begin
        ack_errors = ack_errors + 1;
        $display("flow %0d: IU %0d acknowledged but never delivered", STREAM, acked[i]);
      end
    foreach (finals[i])
      if (finals[i] >= lossable) begin
        ack_errors = ack_errors + 1;
        $display("flow %0d: final IU %0d never acknowledged", STREAM, finals[i]);
      end
  endfunction
endmodule

// Frame format at a transmitter, checked against a bit-serial zlib CRC-32
module link_tb_frames #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic [4*LANES-1:0] word,
  input  logic [3:0]         code,
  input  logic               plant_crc,       // corrupt one captured CRC byte
  output int                 frames,
  output int                 errors
);
  import ficon_pkg::*;

  localparam int WB = LANES / 2;

  byte unsigned bytes [$];
  bit           in_frame;

  function automatic logic [31:0] zlib_crc(input byte unsigned data [$], input int length);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc ^ 32'(data[i]);
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  initial begin
    byte unsigned sample [$];
    string        text;
    frames   = 0;
    errors   = 0;
    in_frame = 1'b0;
    // Known answer: the CRC-32 of "123456789" is CBF43926
    text = "123456789";
    for (int i = 0; i < text.len(); i++) sample.push_back(text[i]);
    if (zlib_crc(sample, 9) != 32'hCBF43926) begin
      errors = errors + 1;
      $display("frame check: reference CRC gives %08x for the known answer", zlib_crc(sample, 9));
    end
  end

  always @(posedge clk) begin
    if (code == FL_SOF) begin
      bytes.delete();
      in_frame = 1'b1;
    end
    if (in_frame && (code == FL_SOF || code == FL_MID || code == FL_EOF))
      for (int b = 0; b < WB; b++) bytes.push_back(word[8*b +: 8]);
    if (in_frame && code == FL_EOF) begin
      automatic int n = bytes.size();
      automatic logic [31:0] stored = {bytes[n-1], bytes[n-2], bytes[n-3], bytes[n-4]};
      if (plant_crc && frames == 20) stored[3] = ~stored[3];
      frames = frames + 1;
      if (stored != zlib_crc(bytes, n - 4)) begin
        errors = errors + 1;
        if (errors < 5)
          $display("%t frame check: %0d-byte frame carries CRC %08x, zlib gives %08x", $time, n,
                   stored, zlib_crc(bytes, n - 4));
      end
      if (bytes[0][7:6] != 2'b00 || (WB == 4 && bytes[3] != 8'h00)) begin
        errors = errors + 1;
        $display("%t frame check: header bits that must be zero are set", $time);
      end
      in_frame = 1'b0;
    end
  end
endmodule
