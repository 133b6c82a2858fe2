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

  // CYCLE COUNTER
  logic [31:0] cycle;

  always_ff @(posedge clk)
    if (rst) cycle <= '0;
    else cycle <= cycle + 1'b1;

  // SLICE WIRING
  logic [3:0]                slice_ready;
  logic [3:0]                op_valid, op_ready;
  slice_op_t [3:0]           op;
  logic [3:0]                cpl_valid, cpl_ready;
  completion_t [3:0]         cpl;
  logic [3:0]                rec_valid, rec_ready;
  logic [3:0][REC_BITS-1:0]  rec;
  logic [3:0]                ev_valid, ev_ready;
  slice_event_t [3:0]        ev;
  logic [3:0]                free_valid;
  logic [3:0][9:0]           free_slot;
  logic [3:0]                win_valid, win_assign;
  logic [3:0][ficon_pkg::WIN_W-1:0] win_window;
  logic [3:0][9:0]           win_slot;
  logic [3:0][15:0]          slice_events;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    engine_slice #(.VARIANT(VARIANT), .SLICE(s)) u_slice (
      .clk, .rst,
      .ready      (slice_ready[s]),
      .op_valid   (op_valid[s]),   .op_ready  (op_ready[s]),  .op  (op[s]),
      .cpl_valid  (cpl_valid[s]),  .cpl_ready (cpl_ready[s]), .cpl (cpl[s]),
      .rec_valid  (rec_valid[s]),  .rec_ready (rec_ready[s]), .rec (rec[s]),
      .ev_valid   (ev_valid[s]),   .ev_ready  (ev_ready[s]),  .ev  (ev[s]),
      .free_valid (free_valid[s]), .free_slot (free_slot[s]),
      .win_valid  (win_valid[s]),  .win_assign(win_assign[s]),
      .win_window (win_window[s]), .win_slot  (win_slot[s]),
      .cycle,
      .events     (slice_events[s])
    );
  end

  // CLASSIFIER
  logic            classifier_ready, classifier_quiet, units_ready;
  logic            park_push, park_push_ready;
  logic [1:0]      park_push_slice;
  slice_op_t       park_push_op;
  logic [3:0]      park_nonempty, park_head_valid, park_pop;
  slice_op_t [3:0] park_head_op;
  logic [3:0]      side_valid, side_ready;
  slice_op_t [3:0] side_op;
  logic            cls_accepted, cls_admitted, cls_header_drop, cls_order_drop, cls_held;
  logic            cls_corrected, cls_uncorrectable;

  assign units_ready = classifier_ready && &slice_ready;
  assign ready       = units_ready;

  iu_classifier #(.VARIANT(VARIANT)) u_classifier (
    .clk, .rst,
    .enable           (enable && units_ready),
    .ready            (classifier_ready),
    .fr_iu_valid, .fr_iu_ready, .fr_iu_data, .fr_iu_bytes,
    .op_valid, .op_ready, .op,
    .free_valid, .free_slot,
    .win_valid, .win_assign, .win_window, .win_slot,
    .park_push, .park_push_ready, .park_push_slice, .park_push_op,
    .park_nonempty, .park_head_valid, .park_head_op, .park_pop,
    .side_valid, .side_ready, .side_op,
    .quiet            (classifier_quiet),
    .ev_accepted      (cls_accepted),
    .ev_admitted      (cls_admitted),
    .ev_header_drop   (cls_header_drop),
    .ev_order_drop    (cls_order_drop),
    .ev_held          (cls_held),
    .ev_corrected     (cls_corrected),
    .ev_uncorrectable (cls_uncorrectable)
  );

  // PARK AND LINK EVENTS
  logic         park_status_valid, park_status_ready;
  slice_event_t park_status;
  logic         prm_parked, prm_busy, prm_link_error, prm_ack_lost, prm_corrected, prm_uncorrectable;

  park_retry_manager u_park (
    .clk, .rst, .front_up, .back_up,
    .push             (park_push),
    .push_ready       (park_push_ready),
    .push_slice       (park_push_slice),
    .push_op          (park_push_op),
    .nonempty         (park_nonempty),
    .head_valid       (park_head_valid),
    .head_op          (park_head_op),
    .pop              (park_pop),
    .status_valid     (park_status_valid),
    .status_ready     (park_status_ready),
    .status_event     (park_status),
    .ft_ack_valid, .ft_ack_tag,
    .inbound_quiet    (!fr_iu_valid && classifier_quiet),
    .side_valid, .side_ready, .side_op,
    .ev_parked        (prm_parked),
    .ev_busy          (prm_busy),
    .ev_link_error    (prm_link_error),
    .ev_ack_lost      (prm_ack_lost),
    .ev_corrected     (prm_corrected),
    .ev_uncorrectable (prm_uncorrectable)
  );

  // DISPATCH
  logic sch_dispatch, sch_abort, sch_completion, sch_completion_drop, sch_record_drop;
  logic cpl_port_ready;

  dispatch_scheduler u_scheduler (
    .clk, .rst, .back_up,
    .rec_valid, .rec_ready, .rec,
    .bd_rec_valid, .bd_rec_ready, .bd_rec_data,
    .be_cpl_valid     (be_cpl_valid && units_ready),
    .be_cpl_ready     (cpl_port_ready),
    .be_cpl_data,
    .cpl_valid, .cpl_ready, .cpl,
    .ev_dispatch      (sch_dispatch),
    .ev_abort         (sch_abort),
    .ev_completion    (sch_completion),
    .ev_completion_drop (sch_completion_drop),
    .ev_record_drop   (sch_record_drop)
  );

  assign be_cpl_ready = cpl_port_ready && units_ready;

  // STATUS
  logic stb_status, stb_credit, stb_retry, stb_discard;

  status_builder u_status (
    .clk, .rst, .front_up,
    .ev_valid, .ev_ready, .ev,
    .park_valid       (park_status_valid),
    .park_ready       (park_status_ready),
    .park_event       (park_status),
    .ft_iu_valid, .ft_iu_ready, .ft_iu_data, .ft_iu_bytes, .ft_iu_final, .ft_iu_tag,
    .ev_status        (stb_status),
    .ev_credit        (stb_credit),
    .ev_retry         (stb_retry),
    .ev_discard       (stb_discard)
  );

  // TRACE
  // Codes: 1 command delivered, 2 data header delivered, 3 dispatch, 4 completion, 5 status.
  logic [6:0]       trace_record;
  logic [6:0][31:0] trace_word;
  logic             trace_overflow;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      trace_record[s] = op_valid[s] && op_ready[s] && (op[s].kind == OP_CMD || op[s].kind == OP_DATAHDR);
      trace_word[s]   = {(op[s].kind == OP_CMD) ? 4'd1 : 4'd2, 2'(s), op[s].slot, op[s].ccw_index};
    end
    trace_record[4] = sch_dispatch;
    trace_word[4]   = {4'd3, bd_rec_data[11:0], bd_rec_data[47:32]};
    trace_record[5] = sch_completion;
    trace_word[5]   = {4'd4, be_cpl_data[11:0], be_cpl_data[47:32]};
    trace_record[6] = stb_status;
    trace_word[6]   = {4'd5, ft_iu_data[43:32], ft_iu_data[23:8]};
  end

  eng_trace #(.SOURCES(7), .DEPTH(8)) u_trace (
    .clk, .rst,
    .record   (trace_record),
    .word     (trace_word),
    .cycle,
    .trace_valid,
    .trace_data,
    .overflow (trace_overflow)
  );

  // EVENT PULSES
  logic [11:0] slice_events_any;

  always_comb begin
    slice_events_any = '0;
    for (int s = 0; s < 4; s++) slice_events_any |= 12'(slice_events[s]);
  end

  assign events = {
    slice_events_any,                            // 31..20
    trace_overflow,                              // 19
    cls_uncorrectable || prm_uncorrectable,      // 18
    cls_corrected || prm_corrected,              // 17
    prm_ack_lost,                                // 16
    stb_discard,                                 // 15
    stb_retry,                                   // 14
    stb_credit,                                  // 13
    stb_status,                                  // 12
    sch_completion_drop || sch_record_drop,      // 11
    sch_completion,                              // 10
    sch_abort,                                   // 9
    sch_dispatch,                                // 8
    cls_held,                                    // 7
    cls_order_drop,                              // 6
    cls_header_drop,                             // 5
    prm_link_error,                              // 4
    prm_busy,                                    // 3
    prm_parked,                                  // 2
    cls_admitted,                                // 1
    cls_accepted                                 // 0
  };
endmodule
