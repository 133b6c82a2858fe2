// Receiver training: per-lane delay centring, bit alignment and the DATA state.
module link_rx_train #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [LANES:0][3:0]  nibble,          // lane LANES is the frame lane
  output logic [LANES:0]       delay_loadn,
  output logic [LANES:0]       delay_move,
  output logic                 delay_direction,
  output logic [4*LANES-1:0]   word,
  output logic [3:0]           code,
  output logic                 sof,             // code is FL_SOF
  output logic                 beat,            // word and code valid, DATA state
  output logic                 aligned,
  output logic                 ts2_seen,
  output logic                 in_data,
  output logic                 retrain
);
  import ficon_pkg::*;

  localparam int N = LANES + 1;
  localparam int F = LANES;                     // frame lane index
  localparam logic [15:0] TS1 = {TS1_BEAT3, TS_BEAT2, TS_BEAT1, TS_BEAT0};
  localparam logic [15:0] TS2 = {TS2_BEAT3, TS_BEAT2, TS_BEAT1, TS_BEAT0};

  typedef enum logic [3:0] {
    S_START, S_CLEAR, S_SETTLE, S_FIND, S_CHECK, S_TALLY, S_STEP, S_CENTRE,
    S_CENTRE_MOVE, S_ALIGN, S_WAIT, S_ALIGNED, S_DATA
  } state_e;

  state_e      state;
  logic        centred;                         // taps are final, measuring offsets
  logic [6:0]  tap;
  logic [11:0] count;
  logic [1:0]  beat_count, beat_late;

  always_ff @(posedge clk) beat_late <= beat_count;

  // PER-LANE SWEEP RESULTS
  logic [N-1:0]      found, failed, lane_pass;
  logic [3:0]        offset [N];                // {beat, bit} of the sequence start
  logic [3:0]        relative [N];
  logic [3:0]        lane_nibble [N];
  logic [7:0]        run_length [16];
  logic [7:0]        best_length [16];
  logic [6:0]        best_end [16];             // the centre once the sweep is done
  logic [3:0]        lane;
  logic [6:0]        moves_left;
  logic              moves_loaded, empty;
  logic [1:0]        frame_beat;
  logic              all_pass, skew_ok, align_ok;
  logic              second;                    // write clock of a lane
  logic              accept_offsets;            // S_ALIGN has passed

  // ALIGNED BEAT
  logic [4*LANES-1:0] lane_word;
  logic [3:0]         lane_code;
  logic [1:0]         phase_early, phase;
  logic [3:0]         expected;
  logic               sequence_ok;
  logic [3:0]         ts2_count;
  logic [4:0]         broken_count;
  logic               previous_start;
  logic               frame_training;           // TS1 or TS2 at any bit offset of the frame lane

  // EACH LANE
  // A lane keeps 20 bits of history. Its nibble starts at history index
  // 12 + r - 4q, and the bit rotation r and whole-beat delay q are applied in
  // two steps, which costs fewer LUTs than one wide multiplexer.
  for (genvar n = 0; n < N; n++) begin : g_lane
    logic [19:0] history;                       // oldest bit in [0]
    logic [3:0]  match, match_late;             // match_late goes with beat_late
    logic [3:0]  select;                        // history index of the nibble
    logic [3:0]  rotated, rotated_1, rotated_2;
    logic [1:0]  lowest_match;

    always_ff @(posedge clk) begin
      history    <= {nibble[n], history[19:4]};
      match_late <= match;
    end

    always_comb begin
      for (int p = 0; p < 4; p++)
        match[p] = (history[p +: 16] == TS1) || (n == F && history[p +: 16] == TS2);
      lowest_match = 2'd0;
      for (int p = 3; p >= 0; p--)
        if (match_late[p]) lowest_match = 2'(p);
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        found[n]  <= 1'b0;
        failed[n] <= 1'b0;
        offset[n] <= '0;
        select    <= '0;
      end else begin
        if (state == S_SETTLE) begin
          found[n]  <= 1'b0;
          failed[n] <= 1'b0;
        end
        if (state == S_FIND && !found[n] && match_late != 4'b0) begin
          found[n]  <= 1'b1;
          offset[n] <= {beat_late, lowest_match};
        end
        // 64 beats, every sequence at the offset found
        if (state == S_CHECK && found[n] && beat_late == offset[n][3:2] && !match_late[offset[n][1:0]])
          failed[n] <= 1'b1;
        if (accept_offsets)
          select <= 4'd8 + {2'b00, offset[F][1:0]} + relative[n];
      end
    end

    if (n == F) begin : g_frame
      assign frame_training = match_late != 4'b0;
    end

    assign lane_pass[n] = found[n] & ~failed[n];
    assign relative[n]  = offset[n] - offset[F];

    always_ff @(posedge clk) begin
      rotated   <= history[5'd12 + 5'(select[1:0]) +: 4];
      rotated_1 <= rotated;
      rotated_2 <= rotated_1;
    end

    always_comb begin
      case (select[3:2])
        2'd3:    lane_nibble[n] = rotated;
        2'd2:    lane_nibble[n] = rotated_1;
        default: lane_nibble[n] = rotated_2;
      endcase
    end

    if (n < LANES) begin : g_data
      always_ff @(posedge clk) lane_word[4*n +: 4] <= lane_nibble[n];
    end
  end

  always_comb begin
    all_pass = &lane_pass;
    skew_ok  = 1'b1;
    for (int n = 0; n < N; n++)
      if (4'(relative[n] + 4'd3) > 4'd6)        // outside -3 to +3 bits
        skew_ok = 1'b0;
  end

  always_ff @(posedge clk) align_ok <= all_pass && skew_ok;

  always_ff @(posedge clk) begin
    phase_early <= beat_count - 2'd2 - frame_beat;
    phase       <= phase_early;
    lane_code   <= lane_nibble[F];
    word        <= lane_word;
    code        <= lane_code;
  end

  // Frame-lane code tests are made one stage early and registered with the
  // code, to keep them off the state machine's timing path.
  logic code_expected, code_ts2_end, code_ts1_end, code_start, code_next, code_sof;

  always_comb begin
    case (phase_early)
      2'd0:    expected = TS_BEAT0;
      2'd1:    expected = TS_BEAT1;
      2'd2:    expected = TS_BEAT2;
      default: expected = TS1_BEAT3;
    endcase
  end

  always_ff @(posedge clk) begin
    code_expected <= lane_nibble[F] == expected;
    code_ts2_end  <= phase_early == 2'd3 && lane_nibble[F] == TS2_BEAT3;
    code_ts1_end  <= lane_nibble[F] == TS1_BEAT3;
    code_start    <= lane_nibble[F] == TS_BEAT0;
    code_next     <= lane_nibble[F] == TS_BEAT1;
    code_sof      <= lane_code == FL_SOF;
  end

  assign sof = code_sof;

  wire training_beat = code_expected || code_ts2_end;

  // SWEEP TABLE
  // Lanes are taken one at a time from distributed RAM, two clocks each: the
  // entry is read into flip-flops, then written back.
  logic [7:0] run_now, best_now;
  logic [6:0] end_now;
  logic       lane_passed;

  wire [15:0] pass_wide = 16'(lane_pass);
  wire [7:0]  run_next  = run_now + 8'd1;
  wire        longer    = lane_passed && run_now >= best_now;   // runs never exceed 128

  always_ff @(posedge clk) begin
    run_now     <= run_length[lane];
    best_now    <= best_length[lane];
    end_now     <= best_end[lane];
    lane_passed <= pass_wide[lane];

    if (state == S_CLEAR) begin
      run_length[lane]  <= '0;
      best_length[lane] <= '0;
      best_end[lane]    <= '0;
    end

    if (state == S_TALLY && second) begin
      run_length[lane] <= lane_passed ? run_next : 8'd0;
      if (longer) begin
        best_length[lane] <= run_next;
        best_end[lane]    <= tap;
      end
    end

    if (state == S_CENTRE && second)
      best_end[lane] <= end_now - 7'(best_now >> 1);
  end

  // TRAINING STATE MACHINE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= S_START;
      centred         <= 1'b0;
      tap             <= '0;
      count           <= '0;
      beat_count      <= '0;
      delay_loadn     <= '0;
      delay_move      <= '0;
      lane            <= '0;
      second          <= 1'b0;
      moves_left      <= '0;
      moves_loaded    <= 1'b0;
      empty           <= 1'b0;
      frame_beat      <= '0;
      aligned         <= 1'b0;
      ts2_seen        <= 1'b0;
      in_data         <= 1'b0;
      beat            <= 1'b0;
      retrain         <= 1'b0;
      sequence_ok     <= 1'b0;
      ts2_count       <= '0;
      broken_count    <= '0;
      previous_start  <= 1'b0;
    end else begin
      beat_count  <= beat_count + 2'd1;
      delay_loadn <= '1;
      delay_move  <= '0;
      retrain     <= 1'b0;
      count       <= count + 12'd1;

      case (state)
        S_START: begin
          delay_loadn <= '0;
          tap         <= '0;
          centred     <= 1'b0;
          lane        <= '0;
          second      <= 1'b0;
          empty       <= 1'b0;
          aligned     <= 1'b0;
          ts2_seen    <= 1'b0;
          in_data     <= 1'b0;
          beat        <= 1'b0;
          state       <= S_CLEAR;
        end

        S_CLEAR: begin
          lane  <= lane + 4'd1;
          count <= '0;
          if (lane == 4'(N - 1)) begin
            lane  <= '0;
            state <= S_SETTLE;
          end
        end

        // Let the new tap reach the gearbox output before looking at it
        S_SETTLE: begin
          if (count == 12'd15) begin
            count <= '0;
            state <= S_FIND;
          end
        end

        S_FIND: begin
          if (count == 12'd3) begin
            count <= '0;
            state <= S_CHECK;
          end
        end

        S_CHECK: begin
          if (count == 12'd63 && centred)
            state <= S_ALIGN;
          else if (count == 12'd63)
            state <= S_TALLY;
        end

        S_TALLY: begin
          second <= ~second;
          if (second) begin
            lane <= lane + 4'd1;
            if (lane == 4'(N - 1)) begin
              lane  <= '0;
              if (tap == 7'd127) state <= S_CENTRE;
              else state <= S_STEP;
            end
          end
        end

        S_STEP: begin
          delay_move <= '1;
          tap        <= tap + 7'd1;
          count      <= '0;
          state      <= S_SETTLE;
        end

        S_CENTRE: begin
          count  <= '0;
          second <= ~second;
          if (second && best_now == 8'd0) empty <= 1'b1;
          if (second) lane <= lane + 4'd1;
          if (second && lane == 4'(N - 1)) begin
            lane         <= '0;
            moves_loaded <= 1'b0;
            if (empty || best_now == 8'd0) begin
              state <= S_WAIT;
            end else begin
              delay_loadn <= '0;
              state       <= S_CENTRE_MOVE;
            end
          end
        end

        // Lane by lane, one MOVE pulse every other clock up to the centre tap
        S_CENTRE_MOVE: begin
          if (!moves_loaded) begin
            // end_now follows lane one clock late
            second <= ~second;
            if (second) begin
              moves_left   <= end_now;
              moves_loaded <= 1'b1;
            end
          end else if (moves_left != 7'd0) begin
            if (count[0]) begin
              delay_move <= (N)'(16'h1 << lane);
              moves_left       <= moves_left - 7'd1;
            end
          end else begin
            moves_loaded <= 1'b0;
            lane         <= lane + 4'd1;
            if (lane == 4'(N - 1)) begin
              lane    <= '0;
              centred <= 1'b1;
              count   <= '0;
              state   <= S_SETTLE;
            end
          end
        end

        // align_ok follows the last check beat one clock late
        S_ALIGN: begin
          count  <= '0;
          second <= ~second;
          if (second && align_ok) begin
            frame_beat   <= offset[F][3:2];
            ts2_count    <= '0;
            broken_count <= '0;
            sequence_ok  <= 1'b1;
            state        <= S_ALIGNED;
          end else if (second) begin
            state <= S_WAIT;
          end
        end

        S_WAIT: begin
          if (count == 12'd4095)
            state <= S_START;
        end

        // Count TS2 sequences on the frame lane, then wait for the first data code
        S_ALIGNED: begin
          aligned <= 1'b1;
          if (ts2_seen && !training_beat) begin
            in_data <= 1'b1;
            beat    <= 1'b1;
            state   <= S_DATA;
          end else if (phase == 2'd3) begin
            sequence_ok <= 1'b1;
            if (sequence_ok && code_ts2_end) begin
              if (ts2_count != 4'd8) ts2_count <= ts2_count + 4'd1;
              if (ts2_count == 4'd7) ts2_seen <= 1'b1;
              broken_count <= '0;
            end else begin
              ts2_count <= '0;
              if (sequence_ok && code_ts1_end)
                broken_count <= '0;
              else
                broken_count <= broken_count + 5'd1;
            end
            if (broken_count == 5'd16)
              state <= S_START;
          end else if (!code_expected) begin
            sequence_ok <= 1'b0;
          end
        end

        // Training on the frame lane means the far end has restarted. A far end
        // that resets restarts its beats at its own boundary, so the sequence is
        // also taken at any bit offset. It holds six ones in a row, which no
        // string of DATA codes does.
        S_DATA: begin
          previous_start <= code_start;
          if ((previous_start && code_next) || frame_training) begin
            retrain <= 1'b1;
            state   <= S_START;
          end
        end

        default: state <= S_START;
      endcase
    end
  end

  assign accept_offsets  = state == S_ALIGN && second && align_ok;
  assign delay_direction = 1'b0;
endmodule
