// Link transmitter: training sequence, framer, CRC and go-back-N replay.
module link_tx #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,

  // LOCAL RECEIVER, ALREADY IN THIS CLOCK
  input  logic                rx_aligned,
  input  logic                rx_ts2_seen,
  input  logic [7:0]          rx_expected,
  input  logic                rx_nak_toggle,
  input  logic                rx_xoff,
  input  logic                far_valid,
  input  logic [7:0]          far_ack,
  input  logic                far_nak,
  input  logic                far_xoff,

  // RING
  input  logic [7:0]          written,
  output logic [7:0]          acked,
  output logic [5:0]          read_slot,
  output logic [2:0]          read_row,
  input  logic [4*LANES-1:0]  even_q,
  input  logic [4*LANES-1:0]  odd_q,
  output logic [5:0]          length_slot,
  input  logic [5:0]          length_bytes,
  input  logic [5:0]          length_last,

  // LANES
  output logic [4*LANES-1:0]  word,
  output logic [3:0]          code,
  output logic                in_data,
  output logic                replay_started,
  output logic                nak_sent
);
  import ficon_pkg::*;

  localparam int LW        = 4 * LANES;
  localparam int WB        = LW / 8;
  localparam int MIN_WORDS = (WB + 4 + WB - 1) / WB;
  localparam int REPLAY_WINDOW = 64;
  localparam int TIMEOUT   = 512;
  localparam int HEADER_REPEAT = 256;           // beats between frame starts on an idle link

  typedef enum logic [1:0] {T_TRAIN, T_TAIL, T_DATA} state_e;
  typedef enum logic [1:0] {K_HEADER, K_PAYLOAD, K_SPLIT, K_CRC} kind_e;

  state_e     state;
  logic [1:0] train_beat;
  logic [2:0] tail_count;

  // REPLAY STATE
  logic [7:0] send_ptr, high_ptr, seq_base;
  logic [8:0] timer;
  logic       replay_pending;

  wire [7:0] outstanding  = high_ptr - acked;

  // Received acknowledgements go through three registers. Headers reach this
  // clock several clocks apart, so only one is ever in the pipeline.
  logic       ack_valid_1, ack_valid_2, ack_valid_3;
  logic       ack_nak_1, ack_nak_2, ack_nak_3;
  logic [7:0] ack_next_1, ack_next_2, ack_next_3;
  logic [7:0] ack_advance, ack_room;
  logic       ack_ok;

  always_ff @(posedge clk) begin
    ack_valid_1 <= far_valid;
    ack_nak_1   <= far_nak;
    ack_next_1  <= seq_base + far_ack + 8'd1;
    ack_valid_2 <= ack_valid_1;
    ack_nak_2   <= ack_nak_1;
    ack_next_2  <= ack_next_1;
    ack_advance <= ack_next_1 - acked;
    ack_room    <= outstanding;
    ack_valid_3 <= ack_valid_2;
    ack_nak_3   <= ack_nak_2;
    ack_next_3  <= ack_next_2;
    ack_ok      <= ack_valid_2 && ack_advance != 8'd0 && ack_advance <= ack_room;
  end

  // HEADER STATE
  logic [7:0] ack_sent;
  logic       xoff_sent, nak_seen;
  logic [7:0] refresh;

  // The frame plan follows header_needed three clocks late, so the repeated
  // header is asked for three beats before it is due.
  wire       refresh_due    = refresh == 8'(HEADER_REPEAT - 3);
  wire [7:0] ack_now        = rx_expected - 8'd1;
  wire       nak_pending    = rx_nak_toggle != nak_seen;
  wire       header_needed  = ack_now != ack_sent || nak_pending || rx_xoff != xoff_sent || refresh_due;

  // FRAMER, STAGE A: ONE WORD ISSUED A BEAT
  logic        active;
  logic [5:0]  frame_word, words_left;          // words_left is zero on the last word
  logic        first_word, last_word, split_word;  // decoded a clock ahead
  logic [5:0]  slot;
  logic [5:0]  remaining;
  logic [23:0] header;

  logic  [3:0] issue_code;
  kind_e       issue_kind;
  logic  [5:0] payload_index;
  logic  [2:0] issue_keep;

  always_comb begin
    payload_index = frame_word - 6'd1;
    issue_code = first_word ? FL_SOF : last_word ? FL_EOF : FL_MID;
    if (first_word)
      issue_kind = K_HEADER;
    else if (last_word)
      issue_kind = K_CRC;
    else if (WB == 3 && split_word)
      issue_kind = K_SPLIT;
    else
      issue_kind = K_PAYLOAD;
    issue_keep = (remaining > 6'(WB)) ? 3'(WB) : 3'(remaining);
  end

  assign read_slot = slot;
  assign read_row  = 3'(payload_index >> 1);

  // NEXT FRAME PLAN
  // The next frame is chosen over three clocks (pointer differences, choice,
  // length lookup) and used only when the send pointer has not moved since,
  // because the arithmetic does not fit one 160 MHz clock.
  logic [7:0] diff_send, diff_high, diff_acked_seq, diff_send_seq, early_acked, early_send;
  logic       early_replay, early_send_open, early_acked_open;
  logic [7:0] next_ptr, next_seq, plan_ptr, plan_seq;
  logic       next_replay, next_behind, next_send, next_new, next_header;
  logic       plan_replay, plan_behind, plan_send, plan_new, plan_header;
  logic [5:0] plan_bytes, plan_last;
  logic [1:0] plan_age;

  wire behind = diff_send > diff_high;
  wire rewind = early_replay || behind;

  always_ff @(posedge clk) begin
    diff_send        <= send_ptr - acked;
    diff_high        <= outstanding;
    diff_acked_seq   <= acked - seq_base;
    diff_send_seq    <= send_ptr - seq_base;
    early_acked      <= acked;
    early_send       <= send_ptr;
    early_replay     <= replay_pending;
    early_send_open  <= send_ptr != written;
    early_acked_open <= acked != written;

    next_ptr    <= rewind ? early_acked : early_send;
    next_replay <= early_replay;
    next_behind <= behind;
    next_seq    <= rewind ? diff_acked_seq : diff_send_seq;
    next_new    <= rewind ? (diff_high == 8'd0) : (diff_send >= diff_high);
    next_send   <= (rewind ? early_acked_open : (early_send_open && diff_send < 8'(REPLAY_WINDOW))) && !far_xoff;

    plan_ptr    <= next_ptr;
    plan_replay <= next_replay;
    plan_behind <= next_behind;
    plan_seq    <= next_seq;
    plan_new    <= next_new;
    plan_send   <= next_send;
    plan_bytes  <= length_bytes;
    plan_last   <= length_last;
  end

  assign length_slot = next_ptr[5:0];

  wire plan_ready  = plan_age == 2'd3;
  wire can_send    = plan_ready && plan_send;
  wire frame_done  = !active || last_word;
  wire frame_start = state == T_DATA && rx_aligned && frame_done && (can_send || (plan_ready && plan_header));

  // A frame that starts carries every header change seen up to its start, so
  // the requests still in the plan are dropped. Otherwise a short ACK frame is
  // followed at once by a second one.
  always_ff @(posedge clk) begin
    next_header <= header_needed && !frame_start;
    plan_header <= next_header && !frame_start;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= T_TRAIN;
      train_beat     <= '0;
      tail_count     <= '0;
      in_data        <= 1'b0;
      active         <= 1'b0;
      frame_word     <= '0;
      words_left     <= '0;
      first_word     <= 1'b0;
      last_word      <= 1'b0;
      split_word     <= 1'b0;
      slot           <= '0;
      remaining      <= '0;
      header         <= '0;
      send_ptr       <= '0;
      high_ptr       <= '0;
      acked          <= '0;
      seq_base       <= '0;
      timer          <= '0;
      replay_pending <= 1'b0;
      plan_age       <= '0;
      ack_sent       <= 8'hFF;
      xoff_sent      <= 1'b0;
      nak_seen       <= 1'b0;
      refresh        <= '0;
      replay_started <= 1'b0;
      nak_sent       <= 1'b0;
    end else begin
      train_beat     <= train_beat + 2'd1;
      replay_started <= 1'b0;
      nak_sent       <= 1'b0;

      case (state)
        T_TRAIN: begin
          if (train_beat == 2'd3 && rx_aligned && rx_ts2_seen) begin
            tail_count <= '0;
            state      <= T_TAIL;
          end
        end

        T_TAIL: begin
          if (!rx_aligned) begin
            state <= T_TRAIN;
          end else if (train_beat == 2'd3) begin
            tail_count <= tail_count + 3'd1;
            if (tail_count == 3'd7) begin
              state      <= T_DATA;
              in_data    <= 1'b1;
              active     <= 1'b0;
              seq_base   <= acked;
              send_ptr   <= acked;
              high_ptr   <= acked;
              ack_sent   <= 8'hFF;
              xoff_sent  <= 1'b0;
              nak_seen   <= rx_nak_toggle;
              timer      <= '0;
              refresh    <= 8'd3;               // the first IDLE beat passes no framer stage
              replay_pending <= 1'b0;
              plan_age   <= '0;
            end
          end
        end

        default: begin
          if (!rx_aligned) begin
            state   <= T_TRAIN;
            in_data <= 1'b0;
            active  <= 1'b0;
          end else begin
            // Acknowledgements and NAK from the far receiver
            if (ack_valid_3) begin
              if (ack_ok) begin
                acked <= ack_next_3;
                timer <= '0;
              end
              if (ack_nak_3) replay_pending <= 1'b1;
            end

            // Resend after TIMEOUT beats without progress
            if (acked == high_ptr || ack_ok) begin
              timer <= '0;
            end else begin
              timer <= timer + 9'd1;
              if (timer == 9'(TIMEOUT - 1)) replay_pending <= 1'b1;
            end

            if (!refresh_due) refresh <= refresh + 8'd1;

            // Word issue
            if (active) begin
              frame_word <= frame_word + 6'd1;
              words_left <= words_left - 6'd1;
              first_word <= 1'b0;
              last_word  <= words_left == 6'd1;
              split_word <= words_left == 6'd2;
              if (issue_kind == K_PAYLOAD || issue_kind == K_SPLIT)
                remaining <= (remaining > 6'(WB)) ? remaining - 6'(WB) : 6'd0;
            end

            // Next frame, back to back with the last word of this one
            if (plan_age != 2'd3) plan_age <= plan_age + 2'd1;

            if (frame_done) begin
              active <= 1'b0;
              if (plan_ready && (plan_replay || plan_behind)) begin
                send_ptr <= plan_ptr;
                plan_age <= '0;
                if (plan_replay) begin
                  replay_pending <= 1'b0;
                  if (plan_ptr != high_ptr) replay_started <= 1'b1;
                end
              end

              if (can_send || (plan_ready && plan_header)) begin
                active     <= 1'b1;
                frame_word <= '0;
                first_word <= 1'b1;
                last_word  <= 1'b0;
                split_word <= 1'b0;
                ack_sent   <= ack_now;
                xoff_sent  <= rx_xoff;
                nak_seen   <= rx_nak_toggle;
                nak_sent   <= nak_pending;
                refresh    <= '0;
                if (can_send) begin
                  slot       <= plan_ptr[5:0];
                  remaining  <= plan_bytes;
                  words_left <= plan_last;
                  header     <= {ack_now, plan_seq, 2'b00, rx_xoff, nak_pending, LH_IU};
                  send_ptr   <= plan_ptr + 8'd1;
                  plan_age   <= '0;
                  if (plan_new) high_ptr <= plan_ptr + 8'd1;
                end else begin
                  remaining  <= '0;
                  words_left <= 6'(MIN_WORDS - 1);
                  header     <= {ack_now, 8'h00, 2'b00, rx_xoff, nak_pending, LH_ACK};
                end
              end
            end
          end
        end
      endcase
    end
  end

  // FRAMER, STAGE B: RING DATA REGISTERED
  // The ring output is taken straight into flip-flops, because the block RAM
  // clock-to-output alone is most of a 160 MHz period.
  logic          read_valid, b_valid;
  logic [3:0]    read_code, b_code;
  kind_e         read_kind, b_kind;
  logic          read_odd, b_odd;
  logic [2:0]    read_keep, b_keep;
  logic [23:0]   read_header, b_header;
  logic [LW-1:0] b_even, b_odd_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_valid <= 1'b0;
      b_valid    <= 1'b0;
    end else begin
      read_valid <= state == T_DATA && active && rx_aligned;
      b_valid    <= read_valid && state == T_DATA;
    end
  end

  always_ff @(posedge clk) begin
    read_code   <= issue_code;
    read_kind   <= issue_kind;
    read_odd    <= payload_index[0];
    read_keep   <= issue_keep;
    read_header <= header;
    b_code      <= read_code;
    b_kind      <= read_kind;
    b_odd       <= read_odd;
    b_keep      <= read_keep;
    b_header    <= read_header;
    b_even      <= even_q;
    b_odd_word  <= odd_q;
  end

  // STAGE C: WORD SELECTED AND PADDED
  logic          c_valid;
  logic [3:0]    c_code;
  kind_e         c_kind;
  logic [LW-1:0] c_word;
  logic [LW-1:0] payload, masked;

  always_comb begin
    payload = b_odd ? b_odd_word : b_even;
    for (int k = 0; k < WB; k++)
      masked[8*k +: 8] = (3'(k) < b_keep) ? payload[8*k +: 8] : 8'h00;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      c_valid <= 1'b0;
    else
      c_valid <= b_valid && state == T_DATA;
  end

  always_ff @(posedge clk) begin
    c_code <= b_code;
    c_kind <= b_kind;
    c_word <= (b_kind == K_HEADER) ? LW'(b_header) : masked;
  end

  // STAGE D: CRC
  logic [LW-1:0] frame_word_out;
  logic [31:0]   crc, crc_word, crc_split;

  // The register is preset after every CRC word and while idle, so a header
  // needs no multiplexer in front of the CRC matrix.
  link_crc #(.BITS(LW)) u_crc_word  (.crc_in(crc), .data(c_word), .crc_out(crc_word));
  link_crc #(.BITS(16)) u_crc_split (.crc_in(crc), .data(c_word[15:0]), .crc_out(crc_split));

  always_comb begin
    case (c_kind)
      K_HEADER, K_PAYLOAD: frame_word_out = c_word;
      K_SPLIT:             frame_word_out = LW'({~crc_split[7:0], c_word[15:0]});
      default:             frame_word_out = (WB == 4) ? LW'(~crc) : LW'(~crc[31:8]);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!c_valid || c_kind == K_CRC)
      crc <= 32'hFFFFFFFF;
    else if (c_kind == K_SPLIT)
      crc <= crc_split;
    else
      crc <= crc_word;
  end

  // OUTPUT BEAT
  logic [3:0] train_nibble, frame_nibble;

  always_comb begin
    case (train_beat)
      2'd0:    train_nibble = TS_BEAT0;
      2'd1:    train_nibble = TS_BEAT1;
      2'd2:    train_nibble = TS_BEAT2;
      default: train_nibble = TS1_BEAT3;
    endcase
    frame_nibble = (train_beat == 2'd3 && rx_aligned) ? TS2_BEAT3 : train_nibble;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word <= '0;
      code <= FL_IDLE;
    end else if (state != T_DATA) begin
      word <= {LANES{train_nibble}};
      code <= frame_nibble;
    end else if (c_valid) begin
      word <= frame_word_out;
      code <= c_code;
    end else begin
      word <= '0;
      code <= FL_IDLE;
    end
  end
endmodule
