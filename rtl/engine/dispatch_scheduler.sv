// Oldest-first record dispatch to the back-end and completion routing to the slices.
module dispatch_scheduler (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               back_up,

  // RECORDS FROM THE SLICES
  input  logic [3:0]                         rec_valid,
  output logic [3:0]                         rec_ready,
  input  logic [3:0][ficon_pkg::REC_BITS-1:0] rec,

  // BACK-END RECORDS
  output logic                               bd_rec_valid,
  input  logic                               bd_rec_ready,
  output logic [ficon_pkg::REC_BITS-1:0]     bd_rec_data,

  // BACK-END COMPLETIONS
  input  logic                               be_cpl_valid,
  output logic                               be_cpl_ready,
  input  logic [ficon_pkg::CPL_BITS-1:0]     be_cpl_data,

  // COMPLETIONS TO THE SLICES
  output logic [3:0]                         cpl_valid,
  input  logic [3:0]                         cpl_ready,
  output ficon_pkg::completion_t [3:0]       cpl,

  // EVENTS
  output logic                               ev_dispatch,
  output logic                               ev_abort,
  output logic                               ev_completion,
  output logic                               ev_completion_drop,
  output logic                               ev_record_drop
);
  import ficon_pkg::*;

  localparam int CPL_DEPTH = 8;

  // SLICE HEADS
  // Records wait at the heads of their links, and every head gets a start estimate in the clock after it
  // appears. The estimate is the record's dispatch stamp (word 7, low 16 bits), or the estimate of the
  // slice's previous record for the same device when that one was stamped at most RUN_GAP clocks
  // earlier, so a CCW that waited behind its device keeps the start of the run. A run ends after
  // RUN_MAX records, which limits the lead of a device that is never idle. Abort records carry no
  // stamp and take the estimate of the slice's last record.
  localparam int          KEY_W   = 16;
  localparam logic [15:0] RUN_GAP = 16'd16;
  localparam int          RUN_MAX = 8;      // two releases of W, not one window

  logic [3:0]            head_valid, pick, arriving;
  logic [3:0][KEY_W-1:0] head_key;

  assign rec_ready = pick;

  for (genvar s = 0; s < 4; s++) begin : g_head
    logic                  arrive, dispatch, valid;
    logic [15:0]           device;
    logic [KEY_W-1:0]      stamp, key, key_q;
    logic [1:0]            same, hit;
    logic [2:0]            length;

    // last two devices of this slice, most recent first
    logic [1:0]            recent_valid;
    logic [1:0][15:0]      recent_device;
    logic [1:0][KEY_W-1:0] recent_stamp, recent_limit, recent_key;
    logic [1:0][2:0]       recent_length;             // records in the run, less one
    logic [1:0][KEY_W-1:0] after_last, before_limit;

    assign arrive   = back_up && rec_valid[s] && !valid;
    assign dispatch = rec[s][31:28] == REC_DISPATCH;
    assign device   = rec[s][63:48];
    assign stamp    = rec[s][224 +: KEY_W];

    // A stamp continues a run when it lies from 0 to RUN_GAP clocks after the run's last one. The two
    // differences are taken side by side, and only their signs are used.
    for (genvar i = 0; i < 2; i++) begin : g_recent
      assign after_last[i]   = stamp - recent_stamp[i];
      assign before_limit[i] = recent_limit[i] - stamp;
      assign same[i] = recent_valid[i] && recent_device[i] == device;
      assign hit[i]  = same[i] && !after_last[i][KEY_W-1] && !before_limit[i][KEY_W-1] && recent_length[i] != 3'(RUN_MAX - 1);
    end

    always_comb begin
      key    = stamp;
      length = '0;
      if (!dispatch) begin
        key = recent_valid[0] ? recent_key[0] : stamp;
      end else if (hit[0]) begin
        key    = recent_key[0];
        length = recent_length[0] + 3'd1;
      end else if (hit[1]) begin
        key    = recent_key[1];
        length = recent_length[1] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || !back_up) valid <= 1'b0;
      else if (arrive)     valid <= 1'b1;
      else if (pick[s])    valid <= 1'b0;

      if (arrive) key_q <= key;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        recent_valid <= '0;
      end else if (arrive && dispatch) begin
        recent_valid[0] <= 1'b1;
        if (!same[0]) recent_valid[1] <= recent_valid[0];
      end

      if (arrive && dispatch) begin
        recent_device[0] <= device;
        recent_stamp[0]  <= stamp;
        recent_limit[0]  <= stamp + RUN_GAP;
        recent_key[0]    <= key;
        recent_length[0] <= length;
        if (!same[0]) begin
          recent_device[1] <= recent_device[0];
          recent_stamp[1]  <= recent_stamp[0];
          recent_limit[1]  <= recent_limit[0];
          recent_key[1]    <= recent_key[0];
          recent_length[1] <= recent_length[0];
        end
      end
    end

    assign head_valid[s] = valid;
    assign head_key[s]   = key_q;
    assign arriving[s]   = arrive;
  end

  // OLDEST FIRST
  // Slice a wins when every other waiting head has a later estimate, or the same one and comes after a
  // in the round robin that starts behind the last slice served. Estimates more than 2^15 clocks apart
  // can leave no winner, and the round robin alone then decides, so a head never waits for good.
  // The choice is registered. After a record has left, none leaves for two clocks, while the slice's
  // next head gets its estimate and the choice is made again. A record that arrives alone at a
  // scheduler with no head waiting is chosen as it arrives, since there is nothing to compare it with.
  logic [1:0] last_slice, next_slice, oldest_slice, chosen, resting, lone_slice;
  logic [3:0] wins;
  logic       chosen_valid, offer, lone;

  always_comb begin
    logic [7:0] doubled;
    logic [1:0] offset;
    logic       found;
    doubled = {head_valid, head_valid} >> (last_slice + 2'd1);
    found   = 1'b0;
    offset  = '0;
    for (int i = 0; i < 4; i++)
      if (!found && doubled[i]) begin
        found  = 1'b1;
        offset = 2'(i);
      end
    next_slice = last_slice + 2'd1 + offset;
  end

  // A tie is lost by subtracting one more, so only the sign of each difference is needed, and the
  // difference for b against a is the complement of the one for a against b.
  always_comb begin
    logic [KEY_W-1:0] difference;
    logic             a_first;
    wins = head_valid;
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        if (b > a) begin
          a_first    = 2'(2'(a) - last_slice - 2'd1) < 2'(2'(b) - last_slice - 2'd1);
          difference = head_key[b] - head_key[a] - KEY_W'(!a_first);
          if (head_valid[b] && difference[KEY_W-1])  wins[a] = 1'b0;
          if (head_valid[a] && !difference[KEY_W-1]) wins[b] = 1'b0;
        end
    oldest_slice = '0;
    for (int a = 0; a < 4; a++)
      if (wins[a]) oldest_slice = 2'(a);
  end

  // LONE ARRIVAL
  always_comb begin
    lone       = head_valid == '0 && arriving != '0 && (arriving & (arriving - 4'd1)) == '0;
    lone_slice = {arriving[3] | arriving[2], arriving[3] | arriving[1]};
  end

  always_ff @(posedge clk) begin
    if (rst || !back_up) begin
      chosen_valid <= 1'b0;
      resting      <= '0;
    end else begin
      chosen_valid <= |head_valid || lone;
      resting      <= {resting[0], bd_rec_valid && bd_rec_ready};
    end

    if (lone)       chosen <= lone_slice;
    else if (|wins) chosen <= oldest_slice;
    else            chosen <= next_slice;
  end

  // LINK PACING
  // Records leave at most LEAD ahead of a model of the back-end link that sends one record every 8
  // clocks, so a backlog waits in the slices in age order and not in the transmit ring, which is a
  // FIFO. A record takes 13 link beats, 8.125 engine clocks, so the model runs slightly fast and never
  // holds the link idle. When the link is slower (back-end XOFF, replay), records collect in the ring.
  localparam int LEAD = 2;

  logic [1:0] ahead;
  logic [2:0] pace;
  logic       drained, sent;

  assign drained = ahead != '0 && pace == 3'd7;
  assign sent    = bd_rec_valid && bd_rec_ready;

  always_ff @(posedge clk) begin
    if (rst || !back_up) begin
      ahead <= '0;
      pace  <= '0;
    end else begin
      ahead <= ahead + 2'(sent) - 2'(drained);
      pace  <= (ahead == '0) ? 3'd0 : pace + 3'd1;
    end
  end

  // RECORD OUTPUT
  // The chosen head passes straight from its link to the engine's port register, and only while the
  // back-end link is up. Every record waits in its link, which drops it at a loss, so none is dropped
  // here.
  assign offer        = back_up && chosen_valid && resting == '0 && head_valid[chosen] && ahead < 2'(LEAD);
  assign bd_rec_valid = offer;
  assign bd_rec_data  = rec[chosen];
  assign pick         = sent ? 4'(1) << chosen : 4'b0000;

  always_ff @(posedge clk)
    if (rst)       last_slice <= 2'd3;
    else if (sent) last_slice <= chosen;

  assign ev_dispatch    = bd_rec_valid && bd_rec_ready && bd_rec_data[31:28] == REC_DISPATCH;
  assign ev_abort       = bd_rec_valid && bd_rec_ready && bd_rec_data[31:28] == REC_ABORT;
  assign ev_record_drop = 1'b0;

  // COMPLETION ROUTING
  // Buffered completions are flushed at a back-end loss, since the slices end those exchanges anyway.
  logic [1:0]  target;
  logic        type_ok;
  logic [3:0]  cpl_full, cpl_push, cpl_flush;
  completion_t incoming;

  assign target  = be_cpl_data[11:10];
  assign type_ok = be_cpl_data[31:28] == CPL_TYPE;

  always_comb begin
    incoming           = '0;
    incoming.slot      = be_cpl_data[9:0];
    incoming.status    = be_cpl_data[27:24];
    incoming.device    = be_cpl_data[63:48];
    incoming.ccw_index = be_cpl_data[47:32];
    incoming.sense     = be_cpl_data[95:64];
  end

  assign be_cpl_ready = back_up && (!be_cpl_valid || !type_ok || !cpl_full[target]);

  for (genvar s = 0; s < 4; s++) begin : g_cpl
    assign cpl_push[s]  = be_cpl_valid && be_cpl_ready && type_ok && target == 2'(s);
    assign cpl_flush[s] = !back_up && cpl_valid[s];
    eng_fifo #(.DEPTH(CPL_DEPTH), .WIDTH($bits(completion_t)), .ECC(1'b0)) u_cpl (
      .clk, .rst (rst || !back_up),
      .push (cpl_push[s]), .push_data(incoming), .full(cpl_full[s]),
      .pop (cpl_valid[s] && cpl_ready[s]), .valid(cpl_valid[s]), .data(cpl[s]),
      .count (), .corrected(), .uncorrectable()
    );
  end

  assign ev_completion      = |cpl_push;
  assign ev_completion_drop = (be_cpl_valid && be_cpl_ready && !type_ok) || |cpl_flush;
endmodule
