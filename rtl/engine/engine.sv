// Engine: classifier, four slices, dispatch scheduler, status builder, park and retry manager.
module engine #(
  parameter int VARIANT = ficon_pkg::VARIANT_DISK
) (
  input  logic                              clk,            // 75 MHz
  input  logic                              rst,
  input  logic                              enable,
  output logic                              ready,          // tables initialized

  // FROM SHELL
  input  logic                              fr_iu_valid,
  output logic                              fr_iu_ready,
  input  logic [ficon_pkg::IU_IN_BITS-1:0]  fr_iu_data,
  input  logic [5:0]                        fr_iu_bytes,
  input  logic                              be_cpl_valid,
  output logic                              be_cpl_ready,
  input  logic [ficon_pkg::CPL_BITS-1:0]    be_cpl_data,
  input  logic                              ft_ack_valid,
  input  logic [ficon_pkg::RXID_W-1:0]      ft_ack_tag,
  input  logic                              front_up,
  input  logic                              back_up,

  // TO SHELL
  output logic                              ft_iu_valid,
  input  logic                              ft_iu_ready,
  output logic [ficon_pkg::IU_OUT_BITS-1:0] ft_iu_data,
  output logic [4:0]                        ft_iu_bytes,
  output logic                              ft_iu_final,
  output logic [ficon_pkg::RXID_W-1:0]      ft_iu_tag,
  output logic                              bd_rec_valid,
  input  logic                              bd_rec_ready,
  output logic [ficon_pkg::REC_BITS-1:0]    bd_rec_data,

  // TRACE AND COUNTERS
  output logic                              trace_valid,    // never held back
  output logic [63:0]                       trace_data,
  output logic [31:0]                       events          // one-clock pulses, counted in the shell
);
  import ficon_pkg::*;

  // BOUNDARY REGISTERS
  // Every unit-to-unit link below passes through eng_skid stages or plain pipe registers, so no valid
  // or ready crosses the die combinationally. Links to and from the slices get two stages, since a
  // slice may sit in a corner of the die, and links between the central units one. The op link gets
  // one stage, because its routed paths would still close at 100 MHz with the second stage removed.
  logic        front_up_q, back_up_q, units_ready_q, units_ready;
  logic [31:0] cycle, slice_cycle_held, slice_cycle, trace_cycle_held, trace_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_up_q    <= 1'b0;
      back_up_q     <= 1'b0;
      units_ready_q <= 1'b0;
      cycle         <= '0;
    end else begin
      front_up_q    <= front_up;
      back_up_q     <= back_up;
      units_ready_q <= units_ready;
      cycle         <= cycle + 1'b1;
    end
    trace_cycle_held <= cycle;
    trace_cycle      <= trace_cycle_held;
  end

  // The slices get the count two clocks ahead, so it arrives through its two registers in step.
  always_ff @(posedge clk) begin
    slice_cycle_held <= cycle + 32'd2;
    slice_cycle      <= slice_cycle_held;
  end

  assign ready = units_ready_q;

  // PORT GATE
  // The port registers follow a reset or a lost ready one clock late, so their readies and valids are
  // also gated here, from flops, to keep every port quiet in the first clock of a reset.
  logic port_ok;
  logic iu_port_ready, cpl_port_in_ready, record_port_valid, outbound_port_valid;

  assign port_ok      = units_ready_q && !rst;
  assign fr_iu_ready  = iu_port_ready && port_ok;
  assign be_cpl_ready = cpl_port_in_ready && port_ok;
  assign bd_rec_valid = record_port_valid && port_ok;
  assign ft_iu_valid  = outbound_port_valid && port_ok;

  // SLICE WIRING
  logic [3:0]                slice_ready;
  logic [3:0]                op_valid, op_ready, slice_op_valid, slice_op_ready;
  slice_op_t [3:0]           op, slice_op;
  logic [3:0]                cpl_valid, cpl_ready, slice_cpl_valid, slice_cpl_ready;
  completion_t [3:0]         cpl, slice_cpl;
  logic [3:0]                rec_valid, rec_ready, slice_rec_valid, slice_rec_ready;
  logic [3:0][REC_BITS-1:0]  rec, slice_rec;
  logic [3:0]                ev_valid, ev_ready, slice_ev_valid, slice_ev_ready;
  slice_event_t [3:0]        ev, slice_ev;
  logic [3:0]                slice_free_valid, free_valid;
  logic [3:0][9:0]           slice_free_slot, free_slot;
  logic [3:0]                slice_win_valid, slice_win_assign, win_valid, win_assign;
  logic [3:0][WIN_W-1:0]     slice_win_window, win_window;
  logic [3:0][9:0]           slice_win_slot, win_slot;
  logic [3:0][15:0]          slice_events;
  logic [3:0]                rec_link_busy, cpl_link_busy, slice_rec_dropped;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    engine_slice #(.VARIANT(VARIANT), .SLICE(s)) u_slice (
      .clk, .rst,
      .ready      (slice_ready[s]),
      .op_valid   (slice_op_valid[s]),   .op_ready  (slice_op_ready[s]),  .op  (slice_op[s]),
      .cpl_valid  (slice_cpl_valid[s]),  .cpl_ready (slice_cpl_ready[s]), .cpl (slice_cpl[s]),
      .rec_valid  (slice_rec_valid[s]),  .rec_ready (slice_rec_ready[s]), .rec (slice_rec[s]),
      .ans_valid  (1'b0),                .ans       ('0),                   .ans_taken (),
      .ev_valid   (slice_ev_valid[s]),   .ev_ready  (slice_ev_ready[s]),  .ev  (slice_ev[s]),
      .free_valid (slice_free_valid[s]), .free_slot (slice_free_slot[s]),
      .win_valid  (slice_win_valid[s]),  .win_assign(slice_win_assign[s]),
      .win_window (slice_win_window[s]), .win_slot  (slice_win_slot[s]),
      .front_up   (front_up_q),
      .back_up    (back_up_q),           .rec_dropped(slice_rec_dropped[s]),
      .cycle      (slice_cycle),
      .events     (slice_events[s])
    );

    // Ops from the classifier
    eng_skid #(.WIDTH($bits(slice_op_t)), .STAGES(1)) u_op_link (
      .clk, .rst, .open(1'b1), .clear(1'b0),
      .in_valid (op_valid[s]), .in_ready(op_ready[s]), .in_data(op[s]),
      .out_valid(slice_op_valid[s]), .out_ready(slice_op_ready[s]), .out_data(slice_op[s]),
      .busy ()
    );

    // Records to the scheduler. A record held here at a back-end loss is dropped like one held in the
    // scheduler, because the slice already counts it as sent.
    eng_skid #(.WIDTH(REC_BITS), .STAGES(2)) u_rec_link (
      .clk, .rst, .open(back_up_q), .clear(!back_up_q),
      .in_valid (slice_rec_valid[s]), .in_ready(slice_rec_ready[s]), .in_data(slice_rec[s]),
      .out_valid(rec_valid[s]), .out_ready(rec_ready[s]), .out_data(rec[s]),
      .busy (rec_link_busy[s])
    );

    // Completions to the slice, flushed at a back-end loss as in the scheduler
    eng_skid #(.WIDTH($bits(completion_t)), .STAGES(2)) u_cpl_link (
      .clk, .rst, .open(back_up_q), .clear(!back_up_q),
      .in_valid (cpl_valid[s]), .in_ready(cpl_ready[s]), .in_data(cpl[s]),
      .out_valid(slice_cpl_valid[s]), .out_ready(slice_cpl_ready[s]), .out_data(slice_cpl[s]),
      .busy (cpl_link_busy[s])
    );

    // Events to the status builder
    eng_skid #(.WIDTH($bits(slice_event_t)), .STAGES(2)) u_ev_link (
      .clk, .rst, .open(1'b1), .clear(1'b0),
      .in_valid (slice_ev_valid[s]), .in_ready(slice_ev_ready[s]), .in_data(slice_ev[s]),
      .out_valid(ev_valid[s]), .out_ready(ev_ready[s]), .out_data(ev[s]),
      .busy ()
    );
  end

  // Slot and window events have no ready. Both pass the same two registers to keep their order, and
  // the classifier's copy of a window is then four clocks old. That is safe because the credit IU made
  // with an assignment passes at least five registers on its way out and then the channel round trip,
  // and a release only lets IUs of an ended exchange reach its slice for longer, where they are dropped.
  logic [3:0]      free_valid_held, win_valid_held, win_assign_held;
  logic [3:0][9:0] free_slot_held, win_slot_held;
  logic [3:0][WIN_W-1:0] win_window_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid_held <= '0;
      free_valid      <= '0;
      win_valid_held  <= '0;
      win_valid       <= '0;
    end else begin
      free_valid_held <= slice_free_valid;
      free_valid      <= free_valid_held;
      win_valid_held  <= slice_win_valid;
      win_valid       <= win_valid_held;
    end
    free_slot_held  <= slice_free_slot;
    free_slot       <= free_slot_held;
    win_assign_held <= slice_win_assign;
    win_assign      <= win_assign_held;
    win_window_held <= slice_win_window;
    win_window      <= win_window_held;
    win_slot_held   <= slice_win_slot;
    win_slot        <= win_slot_held;
  end

  // INBOUND IU PORT
  // An IU takes the park manager's front-loss count in the clock in which it enters the port register.
  logic                    iu_valid, iu_ready;
  logic [IU_IN_BITS-1:0]   iu_data;
  logic [5:0]              iu_bytes;
  logic [FRONT_FALL_W-1:0] iu_falls, front_stamp, front_falls, front_falls_q;

  eng_skid #(.WIDTH(IU_IN_BITS + 6 + FRONT_FALL_W), .STAGES(1)) u_iu_port (
    .clk, .rst, .open(enable && units_ready_q), .clear(1'b0),
    .in_valid (fr_iu_valid && port_ok), .in_ready(iu_port_ready), .in_data({front_stamp, fr_iu_bytes, fr_iu_data}),
    .out_valid(iu_valid), .out_ready(iu_ready), .out_data({iu_falls, iu_bytes, iu_data}),
    .busy ()
  );

  always_ff @(posedge clk) front_falls_q <= front_falls;

  // CLASSIFIER
  logic            classifier_ready;
  logic [15:0]     classifier_passed;
  logic            park_push, park_push_ready, park_push_refused;
  logic [1:0]      park_push_slice;
  slice_op_t       park_push_op;
  logic [3:0]      park_nonempty, park_head_valid, park_pop;
  slice_op_t [3:0] park_head_op;
  logic [3:0]      side_valid, side_ready, park_side_valid, park_side_ready;
  slice_op_t [3:0] side_op, park_side_op;
  logic            cls_accepted, cls_admitted, cls_header_drop, cls_order_drop, cls_held;
  logic            cls_corrected, cls_uncorrectable;

  assign units_ready = classifier_ready && &slice_ready;

  iu_classifier #(.VARIANT(VARIANT)) u_classifier (
    .clk, .rst,
    .enable           (enable && units_ready_q),
    .ready            (classifier_ready),
    .fr_iu_valid      (iu_valid),
    .fr_iu_ready      (iu_ready),
    .fr_iu_data       (iu_data),
    .fr_iu_bytes      (iu_bytes),
    .fr_iu_falls      (iu_falls),
    .front_falls      (front_falls_q),
    .op_valid, .op_ready, .op,
    .free_valid, .free_slot,
    .win_valid, .win_assign, .win_window, .win_slot,
    .park_push, .park_push_ready, .park_push_refused, .park_push_slice, .park_push_op,
    .park_nonempty, .park_head_valid, .park_head_op, .park_pop,
    .side_valid, .side_ready, .side_op,
    .quiet            (),
    .passed           (classifier_passed),
    .ev_accepted      (cls_accepted),
    .ev_admitted      (cls_admitted),
    .ev_header_drop   (cls_header_drop),
    .ev_order_drop    (cls_order_drop),
    .ev_held          (cls_held),
    .ev_corrected     (cls_corrected),
    .ev_uncorrectable (cls_uncorrectable)
  );

  // PARK LINKS
  // Pushes and pops reach the park a clock late, and its room, occupancy and heads come back a clock
  // late. The classifier therefore counts a push as parked for the two clocks before the park shows
  // it, so no first IU overtakes it, and hides a head for the two clocks after its pop, so it is never
  // resumed twice. The park takes a late push and pop without checking them again, and its status FIFO
  // room leaves space for the writes that can follow a stale room flag.
  logic            push_held, push_late, push_ready_held, push_refused_held;
  logic [1:0]      push_slice_held, push_slice_late;
  slice_op_t       push_op_held;
  logic [3:0]      pop_held, pop_late, nonempty_held, head_valid_held, push_pending;
  slice_op_t [3:0] head_op_held;
  logic [3:0]      prm_nonempty, prm_head_valid;
  slice_op_t [3:0] prm_head_op;
  logic            prm_push_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_held       <= 1'b0;
      push_late       <= 1'b0;
      pop_held        <= '0;
      pop_late        <= '0;
      nonempty_held   <= '0;
      head_valid_held <= '0;
      push_ready_held <= 1'b0;
    end else begin
      push_held       <= park_push;
      push_late       <= push_held;
      pop_held        <= park_pop;
      pop_late        <= pop_held;
      nonempty_held   <= prm_nonempty;
      head_valid_held <= prm_head_valid;
      push_ready_held <= prm_push_ready;
    end
    push_slice_held   <= park_push_slice;
    push_slice_late   <= push_slice_held;
    push_refused_held <= park_push_refused;
    push_op_held      <= park_push_op;
    head_op_held      <= prm_head_op;
  end

  always_comb
    for (int s = 0; s < 4; s++)
      push_pending[s] = (push_held && push_slice_held == 2'(s)) || (push_late && push_slice_late == 2'(s));

  assign park_push_ready = push_ready_held;
  assign park_nonempty   = nonempty_held | push_pending;
  assign park_head_valid = head_valid_held & ~pop_held & ~pop_late;
  assign park_head_op    = head_op_held;

  // PARK AND LINK EVENTS
  // A tag may be released once every IU presented at the port before the tag arrived has passed the
  // classifier. IUs are counted where they are presented, and the classifier counts those that have
  // passed it. Tags are released in epochs: each release flag marks the tags the park holds then and
  // notes the count presented two clocks before, and the next flag, raised once the passed count
  // reaches that note, releases them. Tags reach the park two clocks after the port and count a clock
  // after their push, and the flag reaches the park a clock late, so every tag marked arrived no later
  // than the count was noted. No quiet clock is needed, so steady traffic cannot starve the release.
  logic                   park_status_valid, park_status_ready, status_valid, status_ready;
  slice_event_t           park_status, status_event;
  logic                   prm_parked, prm_busy, prm_link_error, prm_ack_lost, prm_corrected, prm_uncorrectable;
  logic                   inbound_quiet;
  logic [15:0]            port_taken, presented_held, presented_late, release_mark, covered;
  logic [1:0]             ack_valid;
  logic [1:0][RXID_W-1:0] ack_tag;
  logic [1:0][FRONT_FALL_W-1:0] ack_falls;   // count of the clock in which ft_ack_valid was seen

  assign covered = classifier_passed - release_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_taken       <= '0;
      presented_held   <= '0;
      presented_late   <= '0;
      release_mark     <= '0;
      inbound_quiet    <= 1'b0;
      ack_valid        <= '0;
    end else begin
      port_taken       <= port_taken + 16'(fr_iu_valid && fr_iu_ready);
      presented_held   <= port_taken + 16'(fr_iu_valid);
      presented_late   <= presented_held;
      inbound_quiet    <= !covered[15];
      if (!covered[15]) release_mark <= presented_late;
      ack_valid        <= {ack_valid[0], ft_ack_valid};
    end
    ack_tag   <= {ack_tag[0], ft_ack_tag};
    ack_falls <= {ack_falls[0], front_stamp};
  end

  park_retry_manager u_park (
    .clk, .rst,
    .front_up         (front_up_q),
    .back_up          (back_up_q),
    .push             (push_held),
    .push_ready       (prm_push_ready),
    .push_refused     (push_refused_held),
    .push_slice       (push_slice_held),
    .push_op          (push_op_held),
    .nonempty         (prm_nonempty),
    .head_valid       (prm_head_valid),
    .head_op          (prm_head_op),
    .pop              (pop_held),
    .status_valid     (park_status_valid),
    .status_ready     (park_status_ready),
    .status_event     (park_status),
    .ft_ack_valid     (ack_valid[1]),
    .ft_ack_tag       (ack_tag[1]),
    .ft_ack_falls     (ack_falls[1]),
    .inbound_quiet,
    .side_valid       (park_side_valid),
    .side_ready       (park_side_ready),
    .side_op          (park_side_op),
    .front_falls,
    .front_stamp,
    .ev_parked        (prm_parked),
    .ev_busy          (prm_busy),
    .ev_link_error    (prm_link_error),
    .ev_ack_lost      (prm_ack_lost),
    .ev_corrected     (prm_corrected),
    .ev_uncorrectable (prm_uncorrectable)
  );

  for (genvar s = 0; s < 4; s++) begin : g_side
    eng_skid #(.WIDTH($bits(slice_op_t)), .STAGES(1)) u_side_link (
      .clk, .rst, .open(1'b1), .clear(1'b0),
      .in_valid (park_side_valid[s]), .in_ready(park_side_ready[s]), .in_data(park_side_op[s]),
      .out_valid(side_valid[s]), .out_ready(side_ready[s]), .out_data(side_op[s]),
      .busy ()
    );
  end

  eng_skid #(.WIDTH($bits(slice_event_t)), .STAGES(1)) u_park_status_link (
    .clk, .rst, .open(1'b1), .clear(1'b0),
    .in_valid (park_status_valid), .in_ready(park_status_ready), .in_data(park_status),
    .out_valid(status_valid), .out_ready(status_ready), .out_data(status_event),
    .busy ()
  );

  // COMPLETION PORT
  logic                cpl_port_valid, cpl_port_ready, cpl_port_busy;
  logic [CPL_BITS-1:0] cpl_port_data;

  eng_skid #(.WIDTH(CPL_BITS), .STAGES(1)) u_cpl_port (
    .clk, .rst, .open(back_up_q && units_ready_q), .clear(!back_up_q),
    .in_valid (be_cpl_valid && port_ok), .in_ready(cpl_port_in_ready), .in_data(be_cpl_data),
    .out_valid(cpl_port_valid), .out_ready(cpl_port_ready), .out_data(cpl_port_data),
    .busy (cpl_port_busy)
  );

  // DISPATCH
  logic                sch_completion, sch_completion_drop, sch_record_drop;
  logic                record_valid, record_ready, record_port_busy;
  logic [REC_BITS-1:0] record;

  dispatch_scheduler u_scheduler (
    .clk, .rst,
    .back_up          (back_up_q),
    .rec_valid, .rec_ready, .rec,
    .bd_rec_valid     (record_valid),
    .bd_rec_ready     (record_ready),
    .bd_rec_data      (record),
    .be_cpl_valid     (cpl_port_valid),
    .be_cpl_ready     (cpl_port_ready),
    .be_cpl_data      (cpl_port_data),
    .cpl_valid, .cpl_ready, .cpl,
    .ev_dispatch      (),
    .ev_abort         (),
    .ev_completion    (sch_completion),
    .ev_completion_drop (sch_completion_drop),
    .ev_record_drop   (sch_record_drop)
  );

  eng_skid #(.WIDTH(REC_BITS), .STAGES(1)) u_record_port (
    .clk, .rst, .open(back_up_q), .clear(!back_up_q),
    .in_valid (record_valid), .in_ready(record_ready), .in_data(record),
    .out_valid(record_port_valid), .out_ready(bd_rec_ready && port_ok), .out_data(bd_rec_data),
    .busy (record_port_busy)
  );

  // STATUS
  logic                   stb_discard, outbound_valid, outbound_ready, outbound_busy;
  logic [IU_OUT_BITS-1:0] outbound_data;
  logic [4:0]             outbound_bytes;
  logic                   outbound_final;
  logic [RXID_W-1:0]      outbound_tag;

  status_builder u_status (
    .clk, .rst,
    .front_up         (front_up_q),
    .ev_valid, .ev_ready, .ev,
    .park_valid       (status_valid),
    .park_ready       (status_ready),
    .park_event       (status_event),
    .ft_iu_valid      (outbound_valid),
    .ft_iu_ready      (outbound_ready),
    .ft_iu_data       (outbound_data),
    .ft_iu_bytes      (outbound_bytes),
    .ft_iu_final      (outbound_final),
    .ft_iu_tag        (outbound_tag),
    .ev_status        (),
    .ev_credit        (),
    .ev_retry         (),
    .ev_discard       (stb_discard)
  );

  eng_skid #(.WIDTH(IU_OUT_BITS + 5 + 1 + RXID_W), .STAGES(1)) u_outbound_port (
    .clk, .rst, .open(front_up_q), .clear(!front_up_q),
    .in_valid (outbound_valid), .in_ready(outbound_ready),
    .in_data  ({outbound_final, outbound_tag, outbound_bytes, outbound_data}),
    .out_valid(outbound_port_valid), .out_ready(ft_iu_ready && port_ok),
    .out_data ({ft_iu_final, ft_iu_tag, ft_iu_bytes, ft_iu_data}),
    .busy (outbound_busy)
  );

  // PORT EVENTS
  // Dispatches and outbound IUs are counted where they leave the engine, so a word dropped in a port
  // register at a loss is not counted as sent.
  logic port_dispatch, port_abort, port_status, port_credit, port_retry, port_drop, port_discard;

  assign port_dispatch = bd_rec_valid && bd_rec_ready && bd_rec_data[31:28] == REC_DISPATCH;
  assign port_abort    = bd_rec_valid && bd_rec_ready && bd_rec_data[31:28] == REC_ABORT;
  assign port_status   = ft_iu_valid && ft_iu_ready && ft_iu_data[31:28] == IU_STATUS;
  assign port_credit   = ft_iu_valid && ft_iu_ready && ft_iu_data[31:28] == IU_CREDIT;
  assign port_retry    = ft_iu_valid && ft_iu_ready && ft_iu_data[31:28] == IU_RETRY;
  assign port_drop     = sch_completion_drop || sch_record_drop || |slice_rec_dropped ||
                         (!back_up_q && (|rec_link_busy || |cpl_link_busy || cpl_port_busy || record_port_busy));
  assign port_discard  = stb_discard || (!front_up_q && outbound_busy);

  // TRACE
  // Codes: 1 command delivered, 2 data header delivered, 3 dispatch, 4 completion, 5 status.
  // Words are registered twice on their way to the merge and stamped with a cycle count delayed to match.
  logic [6:0]       trace_record, trace_record_held, trace_record_late;
  logic [6:0][31:0] trace_word, trace_word_held, trace_word_late;
  logic             trace_overflow;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      trace_record[s] = slice_op_valid[s] && slice_op_ready[s] &&
                        (slice_op[s].kind == OP_CMD || slice_op[s].kind == OP_DATAHDR);
      trace_word[s]   = {(slice_op[s].kind == OP_CMD) ? 4'd1 : 4'd2, 2'(s), slice_op[s].slot, slice_op[s].ccw_index};
    end
    trace_record[4] = port_dispatch;
    trace_word[4]   = {4'd3, bd_rec_data[11:0], bd_rec_data[47:32]};
    trace_record[5] = sch_completion;
    trace_word[5]   = {4'd4, cpl_port_data[11:0], cpl_port_data[47:32]};
    trace_record[6] = port_status;
    trace_word[6]   = {4'd5, ft_iu_data[43:32], ft_iu_data[23:8]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trace_record_held <= '0;
      trace_record_late <= '0;
    end else begin
      trace_record_held <= trace_record;
      trace_record_late <= trace_record_held;
    end
    trace_word_held <= trace_word;
    trace_word_late <= trace_word_held;
  end

  // Each source queue holds a slice's whole op backlog, which arrives one word a clock in every
  // slice at once when the sweep at a back-end loss lets their op ports go.
  eng_trace #(.SOURCES(7), .DEPTH(32)) u_trace (
    .clk, .rst,
    .record   (trace_record_late),
    .word     (trace_word_late),
    .cycle    (trace_cycle),
    .trace_valid,
    .trace_data,
    .overflow (trace_overflow)
  );

  // EVENT PULSES
  // Registered twice, like the trace, since the slices' pulses come from across the die.
  logic [11:0] slice_events_any;
  logic        slice_corrected, slice_uncorrectable;
  logic [31:0] events_now, events_held;
  logic [15:0] slice_word;

  always_comb begin
    slice_events_any    = '0;
    slice_corrected     = 1'b0;
    slice_uncorrectable = 1'b0;
    for (int s = 0; s < 4; s++) begin
      slice_word           = slice_events[s];
      slice_events_any    |= slice_word[11:0];
      slice_corrected     |= slice_word[12];
      slice_uncorrectable |= slice_word[13];
    end
  end

  assign events_now = {
    slice_events_any,                            // 31..20
    trace_overflow,                              // 19
    cls_uncorrectable || prm_uncorrectable || slice_uncorrectable,  // 18
    cls_corrected || prm_corrected || slice_corrected,              // 17
    prm_ack_lost,                                // 16
    port_discard,                                // 15
    port_retry,                                  // 14
    port_credit,                                 // 13
    port_status,                                 // 12
    port_drop,                                   // 11
    sch_completion,                              // 10
    port_abort,                                  // 9
    port_dispatch,                               // 8
    cls_held,                                    // 7
    cls_order_drop,                              // 6
    cls_header_drop,                             // 5
    prm_link_error,                              // 4
    prm_busy,                                    // 3
    prm_parked,                                  // 2
    cls_admitted,                                // 1
    cls_accepted                                 // 0
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      events_held <= '0;
      events      <= '0;
    end else begin
      events_held <= events_now;
      events      <= events_held;
    end
  end
endmodule
