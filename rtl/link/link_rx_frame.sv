// Receive deframer: CRC and header checks, sequence acceptance and NAK.
module link_rx_frame #(
  parameter int LANES   = 8,
  parameter int RX_BITS = 320
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_data,
  input  logic                beat,
  input  logic [4*LANES-1:0]  word,
  input  logic [3:0]          code,
  input  logic                sof,              // code is FL_SOF, decoded one stage early

  // IU FIFO
  input  logic                fifo_room,
  output logic                write_enable,
  output logic [3:0]          write_index,      // payload word within the IU
  output logic [4*LANES-1:0]  write_data,
  output logic                commit,
  output logic [5:0]          commit_bytes,

  // ACKNOWLEDGEMENT STATE FOR THE LOCAL TRANSMITTER
  output logic [7:0]          expected,         // next sequence number to accept
  output logic                nak_toggle,

  // HEADERS RECEIVED, FOR THE LOCAL TRANSMITTER
  output logic                far_valid,
  output logic [7:0]          far_ack,
  output logic                far_nak,
  output logic                far_xoff,

  output logic                crc_error,
  output logic                framing_error
);
  import ficon_pkg::*;

  localparam int LW       = 4 * LANES;
  localparam int WB       = LW / 8;                               // bytes a word
  localparam int RX_BYTES = RX_BITS / 8;
  localparam int RX_WORDS = (RX_BITS + LW - 1) / LW;
  localparam int MAX_WORDS = (WB + RX_BYTES + 4 + WB - 1) / WB;
  localparam int MIN_WORDS = (WB + 4 + WB - 1) / WB;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // FRAME IN PROGRESS
  logic        in_frame;
  logic [5:0]  word_count;
  logic [31:0] crc;
  logic [23:0] header;
  logic        bad, room;

  logic [31:0] crc_next;
  wire         starting = sof;

  link_crc #(.BITS(LW)) u_crc (.crc_in(starting ? 32'hFFFFFFFF : crc), .data(word), .crc_out(crc_next));

  logic high_bits_set;
  if (LW > 24) begin : g_high
    assign high_bits_set = |word[LW-1:24];
  end else begin : g_no_high
    assign high_bits_set = 1'b0;
  end

  wire room_now      = (word_count == 6'd1) ? fifo_room : room;

  // FINISHED FRAME
  logic        done;
  logic [31:0] done_crc;
  logic [23:0] done_header;
  logic [5:0]  done_words;
  logic        done_bad, done_room;
  logic        cut;                             // frame lost to a code error

  wire frame_word = in_data && beat && in_frame && (code == FL_MID || code == FL_EOF);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_frame     <= 1'b0;
      word_count   <= '0;
      bad          <= 1'b0;
      room         <= 1'b0;
      done         <= 1'b0;
      cut          <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      done         <= 1'b0;
      cut          <= 1'b0;
      write_enable <= 1'b0;

      if (!in_data) begin
        in_frame <= 1'b0;
      end else if (beat) begin
        case (code)
          FL_SOF: begin
            cut        <= in_frame;
            in_frame   <= 1'b1;
            word_count <= 6'd1;
            bad        <= high_bits_set;
          end

          FL_MID, FL_EOF: begin
            if (!in_frame) begin
              cut <= 1'b1;
            end else begin
              word_count <= word_count + 6'd1;
              if (word_count == 6'd1) room <= fifo_room;
              if (word_count >= 6'(MAX_WORDS)) bad <= 1'b1;
              write_enable <= room_now && (word_count <= 6'(RX_WORDS));
              if (code == FL_EOF) begin
                in_frame <= 1'b0;
                done     <= 1'b1;
              end
            end
          end

          // IDLE beats may stretch a frame and carry no word
          FL_IDLE: ;

          default: begin
            cut      <= 1'b1;
            in_frame <= 1'b0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_data && beat && starting) begin
      crc    <= crc_next;
      header <= word[23:0];
    end

    if (frame_word) begin
      crc         <= crc_next;
      write_index <= 4'(word_count - 6'd1);
      write_data  <= word;
      done_crc    <= crc_next;
      done_header <= header;
      done_words  <= word_count + 6'd1;
      done_bad    <= bad || word_count >= 6'(MAX_WORDS);
      done_room   <= room_now;
    end
  end

  // CHECK
  // The CRC residue and header checks are registered before the accept
  // decision. The IU FIFO takes each write two clocks late, so the next frame
  // still lands in the slot after this one.
  logic       check, check_cut, crc_ok, header_ok, is_iu, is_ack, check_room;
  logic [7:0] check_seq, check_ack;
  logic       check_nak, check_xoff;
  logic [5:0] check_bytes;

  wire [3:0] frame_type = done_header[3:0];
  wire [5:0] body_words = done_words - 6'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      check     <= 1'b0;
      check_cut <= 1'b0;
    end else begin
      check     <= done;
      check_cut <= cut;
    end
  end

  always_ff @(posedge clk) begin
    crc_ok      <= done_crc == RESIDUE;
    header_ok   <= !done_bad && done_header[7:6] == 2'b00 && done_words >= 6'(MIN_WORDS)
                   && (frame_type == LH_IU || frame_type == LH_ACK);
    is_iu       <= frame_type == LH_IU;
    is_ack      <= frame_type == LH_ACK;
    check_room  <= done_room;
    check_seq   <= done_header[15:8];
    check_ack   <= done_header[23:16];
    check_nak   <= done_header[4];
    check_xoff  <= done_header[5];
    check_bytes <= (WB == 4) ? 6'((body_words << 2) - 6'd4) : 6'((body_words << 1) + body_words - 6'd4);
  end

  // ACCEPTANCE
  wire good    = crc_ok && header_ok;
  wire accept  = check && good && is_iu && check_seq == expected && check_room;
  wire discard = check_cut || (check && !accept && !(good && is_ack));

  logic discarded;                              // since the last accepted frame

  // The IU FIFO commits in the clock of the decision. Its last data write is
  // made no later than that edge, to the slot before the commit.
  assign commit       = accept;
  assign commit_bytes = check_bytes;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      expected      <= '0;
      nak_toggle    <= 1'b0;
      discarded     <= 1'b0;
      far_valid     <= 1'b0;
      far_ack       <= 8'hFF;
      far_nak       <= 1'b0;
      far_xoff      <= 1'b0;
      crc_error     <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      far_valid     <= check && good;
      crc_error     <= check && header_ok && !crc_ok;
      framing_error <= check_cut || (check && !header_ok);

      if (check && good) begin
        far_ack  <= check_ack;
        far_nak  <= check_nak;
        far_xoff <= check_xoff;
      end

      if (accept) begin
        expected  <= expected + 8'd1;
        discarded <= 1'b0;
      end else if (discard && !discarded) begin
        nak_toggle <= ~nak_toggle;
        discarded  <= 1'b1;
      end

      // A new DATA state starts the sequence numbers again
      if (!in_data) begin
        expected  <= '0;
        discarded <= 1'b0;
        far_xoff  <= 1'b0;
      end
    end
  end
endmodule
