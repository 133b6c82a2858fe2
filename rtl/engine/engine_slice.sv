// Engine slice: device queues, exchange contexts and credits for the devices of one slice.
module engine_slice
  import ficon_pkg::*;
#(
  parameter int VARIANT = ficon_pkg::VARIANT_DISK,
  parameter int SLICE   = 0
) (
  input  logic            clk,
  input  logic            rst,
  output logic            ready,
  input  logic            op_valid,
  output logic            op_ready,
  input  slice_op_t       op,
  input  logic            cpl_valid,
  output logic            cpl_ready,
  input  completion_t     cpl,
  output logic            rec_valid,
  input  logic            rec_ready,
  output logic [255:0]    rec,
  input  logic            ans_valid,      // replay answer (tape), never held back
  input  replay_answer_t  ans,
  output logic            ans_taken,
  output logic            ev_valid,
  input  logic            ev_ready,
  output slice_event_t    ev,
  output logic            free_valid,
  output logic [9:0]      free_slot,
  output logic            win_valid,
  output logic            win_assign,
  output logic [WIN_W-1:0] win_window,
  output logic [9:0]      win_slot,
  input  logic            front_up,       // front link up, synchronized
  input  logic            back_up,        // back-end link up, synchronized
  output logic            rec_dropped,    // a record dropped for a back-end loss
  input  logic [31:0]     cycle,
  output logic [15:0]     events
);
  localparam bit TAPE      = VARIANT == VARIANT_TAPE;
  localparam int DEVICES   = devices(VARIANT) / SLICES;
  localparam int DEV_IX_W  = $clog2(DEVICES);
  localparam int OUT_DEPTH = 16;
  localparam int REC_DEPTH = 16;
  localparam int POP_RESERVE = 4;    // record words kept free of pops
  localparam int SWEEP_RESERVE = 8;  // event words kept from the front-up sweep
  localparam int INIT_LAST = ENTRIES - 1;
  localparam int QUEUED_W  = $clog2(WINDOW + 2);  // W credited and one reserved

  // TABLE WORDS
  typedef struct packed {
    logic [1:0]          spare;
    logic [31:0]         position;     // tape: CCWs completed with CS_OK
    logic                hold;         // tape: back-end holds the device
    logic [SLOT_W-1:0]   hold_slot;
    logic [31:0]         dispatches;   // device sequence number
    logic [ENTRY_W-1:0]  head;
    logic [ENTRY_W-1:0]  tail;
    logic                busy;         // queue not empty
    logic                listed;       // in READY or a pop in flight
    logic [SLOT_W-1:0]   head_slot;
    logic [CCWIX_W-1:0]  head_k;
    logic                head_retry;
  } dev_t;

  typedef struct packed {
    logic                open;
    logic                ended;        // ending status sent
    logic                acked;
    logic                end_seen;     // chain end delivered
    logic                win_held;
    logic                win_wait;     // in WAIT
    logic [WIN_W-1:0]    window;
    logic                retry_asked;  // retry event sent, command not yet back
    logic                retry_pending;
    logic                hold;         // back-end may hold CCWs of the exchange
    logic                first_out;    // CCW 0 dispatched
    logic                dh_wait;
    logic [8:0]          device;       // device number divided by 4
    logic [15:0]         ox_id;
    logic [QUEUED_W-1:0] queued;
    logic [8:0]          backend;
    logic [CCWIX_W-1:0]  limit;
    logic [CCWIX_W-1:0]  last_k;
    logic [ENTRY_W-1:0]  dh_entry;
    logic [FRONT_FALL_W-1:0] falls;    // front-loss count of the first command or of the last status sent
    logic [2:0]          state_copy;   // open, ended and acked again, in the lower code word
    logic [30:0]         dh_ccw;       // CCW word of the entry awaiting its data header, DH left out
  } exch_t;

  typedef struct packed {
    logic [ENTRY_W-1:0]  next;
    logic [SLOT_W-1:0]   slot;
    logic [CCWIX_W-1:0]  k;
    logic                retry;
  } link_t;

  typedef struct packed {
    logic [31:0]         ccw;
    logic [31:0]         buffer;
  } entry_t;

  // PIPELINE OPERATIONS
  typedef enum logic [3:0] {
    K_CMD, K_DATAHDR, K_ABORT, K_ACKED, K_LOSS, K_SWEEP, K_POP, K_CPL, K_WIN, K_KICK
  } kind_e;

  typedef enum logic [2:0] {
    SW_FRONT_LOSS, SW_FRONT_UP, SW_BACK_LOSS, SW_BACK_UP, SW_CONTEXT, SW_CLEAR
  } sweep_e;

  typedef struct packed {
    logic                valid;
    kind_e               kind;
    sweep_e              sweep;
    logic [SLOT_W-1:0]   slot;
    logic [DEV_IX_W-1:0] dev_ix;
    logic                dev_ok;       // device belongs to this slice
    logic                first;
    logic                retry;
    logic [15:0]         ox_id;
    logic [CCWIX_W-1:0]  k;
    logic [31:0]         ccw;
    logic [31:0]         buffer;
    logic [3:0]          status;       // completion status
    logic [31:0]         sense;
    logic [WIN_W-1:0]    window;
    logic                ctx_abort;    // OP_CONTEXT, an abort for a context error
  } pipe_t;

  typedef struct packed {
    logic                write;
    logic [DEV_IX_W-1:0] address;
    dev_t                data;
  } dev_write_t;

  typedef struct packed {
    logic                write;
    logic [SLOT_W-1:0]   address;
    exch_t               data;
  } exch_write_t;

  typedef struct packed {
    logic                write;
    logic [ENTRY_W-1:0]  address;
    link_t               data;
  } link_write_t;

  typedef struct packed {
    logic                dispatch;     // else abort
    logic                retry;
    logic [SLOT_W-1:0]   slot;
    logic [DEV_W-1:0]    device;
    logic [CCWIX_W-1:0]  k;
    logic [31:0]         ccw;
    logic [31:0]         buffer;
    logic [15:0]         ox_id;
    logic [31:0]         dispatches;
    logic [31:0]         cycle;
  } record_t;

  function automatic logic [DEV_W-1:0] device_number(logic [8:0] index);
    return {5'b0, index, 2'(SLICE)};
  endfunction

  // The exchange keeps the CCW word of its pending data-header entry without the
  // DH flag, which is always set there, to fit 128 bits with a 5-bit window.
  function automatic logic [30:0] without_dh(logic [31:0] ccw);
    return {ccw[31:CCWF_DH+1], ccw[CCWF_DH-1:0]};
  endfunction

  function automatic logic [31:0] with_dh(logic [30:0] stored);
    return {stored[30:CCWF_DH], 1'b1, stored[CCWF_DH-1:0]};
  endfunction

  // Every EXCH write stores the state bits twice, once in each code word.
  function automatic exch_t with_state_copy(exch_t word);
    word.state_copy = {word.open, word.ended, word.acked};
    return word;
  endfunction

  // RESET AND TABLE INITIALIZATION
  logic        init_busy;
  logic [10:0] init_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy  <= 1'b1;
      init_index <= '0;
    end else if (init_busy) begin
      init_index <= init_index + 1'b1;
      if (init_index == 11'(INIT_LAST)) init_busy <= 1'b0;
    end
  end

  assign ready = !init_busy;
  assign ans_taken = 1'b0;

  // INPUT FIFOS
  logic        op_in_valid, op_in_take, cpl_in_valid, cpl_in_take;
  slice_op_t   op_in;
  completion_t cpl_in;
  logic [1:0]  op_in_count, cpl_in_count;

  slice_fifo #(.WIDTH($bits(slice_op_t)), .DEPTH(2)) op_fifo (
    .clk, .rst, .flush(1'b0), .push(op_valid && op_ready), .push_data(op),
    .out_valid(op_in_valid), .out_data(op_in), .take(op_in_take), .count(op_in_count));

  slice_fifo #(.WIDTH($bits(completion_t)), .DEPTH(2)) cpl_fifo (
    .clk, .rst, .flush(1'b0), .push(cpl_valid && cpl_ready), .push_data(cpl),
    .out_valid(cpl_in_valid), .out_data(cpl_in), .take(cpl_in_take), .count(cpl_in_count));

  assign cpl_ready = !init_busy && cpl_in_count != 2'd2;

  // CONTEXT RECOVERY STATE
  logic       ctx_fence;      // from the clock after an uncorrectable word to the end of the recovery
  logic       ctx_pending;    // context sweep not yet started
  logic       ctx_sweeping;
  logic [7:0] ctx_code;       // store of the first uncorrectable word
  logic       ctx_flush;      // lists emptied, first context step in X
  logic       fence;          // no pop, window, kick or op port operation
  logic       ecc_corrected, ecc_uncorrectable;
  logic [7:0] ecc_code;
  logic       bad_valid;      // an EXCH word was uncorrectable, its slot's counts are not trusted
  logic [SLOT_W-1:0] bad_slot;
  logic       exch_bad_x;     // the operation in X read an uncorrectable upper EXCH code word
  logic       exch_lost_x;    // and the lower one too
  logic       bad_lost;       // the followed slot lost both state copies

  // The port closes with the registered error flag and opens again when the context sweep
  // has ended, so the ops of the recovery wait in the classifier and not here.
  assign op_ready = !init_busy && op_in_count != 2'd2 && !ctx_fence && !ecc_uncorrectable;

  // QUEUES OF FREE ENTRIES, LISTED DEVICES AND WAITING SLOTS
  logic                free_push, free_out_valid, free_take, free_ce, free_ue;
  logic [9:0]          free_push_data, free_out;
  logic                ready_push, ready_out_valid, ready_take, ready_ce, ready_ue;
  logic [DEV_IX_W-1:0] ready_push_data, ready_out;
  logic                wait_push, wait_out_valid, wait_take, wait_ce, wait_ue;
  logic [SLOT_W-1:0]   wait_push_data, wait_out;
  logic                w_free_push, w_ready_push, w_wait_push;
  logic [9:0]          w_free_entry;
  logic [DEV_IX_W-1:0] w_ready_dev;

  assign free_push      = init_busy ? !init_index[10] : w_free_push;
  assign free_push_data = init_busy ? init_index[9:0] : w_free_entry;

  slice_queue #(.DEPTH(1024), .WIDTH(10)) free_queue (
    .clk, .rst(rst || ctx_flush), .push(free_push), .push_data(free_push_data),
    .out_valid(free_out_valid), .out_data(free_out), .take(free_take),
    .corrected(free_ce), .uncorrectable(free_ue));

  slice_queue #(.DEPTH(DEVICES), .WIDTH(DEV_IX_W)) ready_queue (
    .clk, .rst(rst || ctx_flush), .push(ready_push), .push_data(ready_push_data),
    .out_valid(ready_out_valid), .out_data(ready_out), .take(ready_take),
    .corrected(ready_ce), .uncorrectable(ready_ue));

  slice_queue #(.DEPTH(SLOTS_PER_SLICE), .WIDTH(SLOT_W)) wait_queue (
    .clk, .rst(rst || ctx_flush), .push(wait_push), .push_data(wait_push_data),
    .out_valid(wait_out_valid), .out_data(wait_out), .take(wait_take),
    .corrected(wait_ce), .uncorrectable(wait_ue));

  assign ready_push      = w_ready_push;
  assign ready_push_data = w_ready_dev;

  // CREDIT WINDOWS
  logic [WINDOWS-1:0] window_busy;
  logic               window_free;
  logic [WINDOWS:0]   window_carry;
  logic [WINDOWS-1:0] window_grant;   // lowest free window, one-hot
  logic [WIN_W-1:0]   window_pick;

  // The lowest free window is found on the carry chain. Adding one to the busy bits
  // clears the run of busy windows below it and sets its own bit, and the carry out
  // is set only when every window is busy.
  assign window_carry = {1'b0, window_busy} + 1'b1;
  assign window_free  = !window_carry[WINDOWS];
  assign window_grant = ~window_busy & window_carry[WINDOWS-1:0];

  always_comb begin
    window_pick = '0;
    for (int w = 0; w < WINDOWS; w++)
      if (window_grant[w]) window_pick = window_pick | WIN_W'(w);
  end

  // SWEEPS
  logic        sweep_active;
  sweep_e      sweep_kind;
  logic [SLOT_W-1:0] sweep_index;
  logic        sweep_turn;
  logic        sweep_shared;    // a return sweep, which shares the op port with traffic
  logic        front_down;      // a fall taken, the up op of its return not yet
  logic        front_loss_due;  // a fall whose front-loss sweep has not started

  // FRONT-LOSS COUNT
  // The park manager counts the falls of the same registered level in the same clock and stamps every
  // IU and acknowledgement with its count. A slot keeps a count too and is marked while that count
  // differs from the slice's, since no item ever carries a count ahead of it.
  logic                    front_level, front_fall;
  logic [FRONT_FALL_W-1:0] front_falls;
  logic [SLOT_W:0]         front_reached;   // slots below it passed by the front-up sweep since the last fall

  assign front_fall = front_level && !front_up;

  // STAGE REGISTERS
  pipe_t s1, s2, s3, s4, s5, m, x, w;
  pipe_t issue;

  // OUTPUT FIFOS
  logic [$clog2(OUT_DEPTH):0] ev_count, kick_count;
  logic [$clog2(REC_DEPTH):0] rec_count;
  logic                       kick_valid;
  logic [DEV_IX_W-1:0]        kick_device;
  logic [3:0]                 in_flight;       // operations in S0 to W
  logic [3:0]                 sweep_in_flight; // sweep steps in S0 to W
  logic                       room, room_pop, room_sweep;

  logic room_next, room_pop_next, room_sweep_next;

  // Room is registered. The sum of FIFO words and operations in flight grows by at
  // most one a clock, so the check one clock late keeps a margin of one.
  assign room_next = (32'(rec_count) + 32'(in_flight) + 2 <= REC_DEPTH)
                  && (32'(ev_count) + 32'(in_flight) + 2 <= OUT_DEPTH)
                  && (32'(kick_count) + 32'(in_flight) + 2 <= OUT_DEPTH);

  // Pops stop while the last POP_RESERVE record words are free, so that dispatches
  // queued behind a slow back-end leave room for the operations that make abort records.
  assign room_pop_next = 32'(rec_count) + 32'(in_flight) + 2 + POP_RESERVE <= REC_DEPTH;

  // The sweep after a front return can end an exchange every clock, while the front
  // link sends one status in about 4 clocks for all slices together. Its steps
  // therefore wait while they and the event FIFO would leave fewer than
  // SWEEP_RESERVE words, so the endings queue in the sweep and not in the FIFO,
  // where they would take the room of every other operation. The reserve leaves six
  // steps in flight against a pipeline of about ten, so a sweep under it steps in about
  // two clocks of three. The context sweep therefore takes only the common room check,
  // because its fence leaves no op port traffic to keep room for.
  assign room_sweep_next = 32'(ev_count) + 32'(sweep_in_flight) + 2 + SWEEP_RESERVE <= OUT_DEPTH;

  always_ff @(posedge clk)
    if (rst) begin
      room       <= 1'b0;
      room_pop   <= 1'b0;
      room_sweep <= 1'b0;
    end else begin
      room       <= room_next;
      room_pop   <= room_pop_next;
      room_sweep <= room_sweep_next;
    end

  // ARBITRATION IN P
  logic   go_win, go_cpl, go_kick, go_pop, go_sweep, go_op;
  logic   op_is_loss, op_waits, op_starts;
  sweep_e op_sweep;

  assign op_is_loss = op_in.kind == OP_FRONT_UP || op_in.kind == OP_BACK_UP
                   || op_in.kind == OP_BACK_LOSS;

  // An up op starts the front-up sweep only with the slice's own count and the level up, and one of an
  // earlier return is dropped. A return op in the clock of a fall starts nothing, because its steps would
  // carry the new count and run in the outage. The up op's count is compared in the clock before it is
  // taken, so that the compare stays off the sweep's start, and an up op therefore waits a clock at the
  // head of the op FIFO.
  logic op_head_settled, op_up_current;

  always_ff @(posedge clk) begin
    if (rst) op_head_settled <= 1'b0;
    else op_head_settled <= op_in_valid && !op_in_take;
    op_up_current <= op_in.ccw_index == front_falls && !front_fall;
  end

  always_comb
    case (op_in.kind)
      OP_FRONT_UP: begin
        op_sweep  = SW_FRONT_UP;
        op_starts = op_up_current && front_level && !front_fall;
      end
      OP_BACK_UP: begin
        op_sweep  = SW_BACK_UP;
        op_starts = !front_down && !front_fall;
      end
      default: begin
        op_sweep  = SW_BACK_LOSS;
        op_starts = 1'b1;
      end
    endcase

  // The sweeps after a link returns share the op port with traffic, taking every
  // other clock when both wait. A loss sweep still holds the op port, which costs
  // nothing because its link is down for the whole sweep, and a new loss or
  // return waits for the sweep in progress. Under the fence a return sweep takes
  // every clock, since the op it would yield to cannot go.
  assign sweep_shared = sweep_kind == SW_FRONT_UP || sweep_kind == SW_BACK_UP;
  assign op_waits     = (sweep_active && (!sweep_shared || op_is_loss)) || (front_loss_due && op_is_loss)
                     || (op_in.kind == OP_FRONT_UP && !op_head_settled);

  // An uncorrectable word stops every source but completions and sweeps at once, from the
  // list flags and the registered table flag, before the recovery state is set.
  logic go_clear, clear_due;

  assign fence = ctx_fence || ecc_uncorrectable || free_ue || ready_ue || wait_ue;

  always_comb begin
    go_win   = 1'b0;
    go_cpl   = 1'b0;
    go_kick  = 1'b0;
    go_pop   = 1'b0;
    go_sweep = 1'b0;
    go_clear = 1'b0;
    go_op    = 1'b0;
    if (!init_busy && room) begin
      if (wait_out_valid && window_free && !fence) go_win = 1'b1;
      else if (cpl_in_valid) go_cpl = 1'b1;
      else if (kick_valid && !fence) go_kick = 1'b1;
      else if (ready_out_valid && room_pop && !(sweep_active && sweep_kind == SW_BACK_LOSS) && !fence) go_pop = 1'b1;
      else if (sweep_active && (room_sweep || !sweep_shared) && (sweep_turn || !op_in_valid || op_waits || fence))
        go_sweep = 1'b1;
      else if (clear_due) go_clear = 1'b1;
      else if (op_in_valid && !op_waits && !fence) go_op = 1'b1;
    end
  end

  // An operation enters S0 the clock after it is picked and leaves after W. The
  // count is kept in a register to keep an adder tree out of the room check.
  always_ff @(posedge clk)
    if (rst) in_flight <= '0;
    else in_flight <= in_flight + 4'(go_win || go_cpl || go_kick || go_pop || go_sweep || go_clear || go_op)
                    - 4'(w.valid);

  always_ff @(posedge clk)
    if (rst) sweep_in_flight <= '0;
    else sweep_in_flight <= sweep_in_flight + 4'(go_sweep || go_clear) - 4'(w.valid && w.kind == K_SWEEP);

  assign wait_take   = go_win;
  assign cpl_in_take = go_cpl;
  assign ready_take  = go_pop;
  assign op_in_take  = go_op;

  // A back-end return while the front link is down starts no sweep. The front
  // return sweep then sends the held link errors with those of the front loss.
  // A fall abandons a return sweep or a front-loss sweep in progress and starts
  // the front-loss sweep once no other sweep runs. Steps of an abandoned return
  // sweep that are still in the pipeline carry the old count and do nothing.
  logic abandon;

  assign abandon = front_fall && sweep_active && (sweep_shared || sweep_kind == SW_FRONT_LOSS);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active   <= 1'b0;
      sweep_kind     <= SW_FRONT_LOSS;
      sweep_index    <= '0;
      sweep_turn     <= 1'b0;
      front_down     <= 1'b0;
      front_loss_due <= 1'b0;
    end else begin
      sweep_turn <= !sweep_turn;
      if (go_op && op_in.kind == OP_FRONT_UP && op_starts) front_down <= 1'b0;
      if (go_op && op_is_loss && op_starts) begin
        sweep_active <= 1'b1;
        sweep_kind   <= op_sweep;
        sweep_index  <= '0;
      end else if (ctx_pending && !sweep_active) begin
        sweep_active <= 1'b1;
        sweep_kind   <= SW_CONTEXT;
        sweep_index  <= '0;
      end else if (front_loss_due && !sweep_active) begin
        sweep_active   <= 1'b1;
        sweep_kind     <= SW_FRONT_LOSS;
        sweep_index    <= '0;
        front_loss_due <= 1'b0;
      end else if (abandon) begin
        sweep_active <= 1'b0;
      end else if (go_sweep) begin
        sweep_index <= sweep_index + 1'b1;
        if (sweep_index == SLOT_W'(SLOTS_PER_SLICE - 1)) sweep_active <= 1'b0;
      end
      if (front_fall) begin
        front_down     <= 1'b1;
        front_loss_due <= 1'b1;
      end
    end
  end

  // PICKED SOURCE
  // The choice and every candidate are registered apart, so the wide issue word is
  // formed in S0 from registers and not behind the arbitration.
  logic [5:0]          picked;         // window, completion, kick, pop, sweep, op
  slice_op_t           picked_op;
  completion_t         picked_cpl;
  logic [SLOT_W-1:0]   picked_wait, picked_sweep_index;
  logic [WIN_W-1:0]    picked_window;
  logic [DEV_IX_W-1:0] picked_kick, picked_ready;
  sweep_e              picked_sweep_kind;
  logic [FRONT_FALL_W-1:0] picked_falls;   // the slice's count when a sweep step is picked

  always_ff @(posedge clk) begin
    if (rst) picked <= '0;
    else picked <= {go_win, go_cpl, go_kick, go_pop, go_sweep || go_clear, go_op};
    picked_op          <= op_in;
    picked_cpl         <= cpl_in;
    picked_wait        <= wait_out;
    picked_window      <= window_pick;
    picked_kick        <= kick_device;
    picked_ready       <= ready_out;
    picked_sweep_index <= go_clear ? bad_slot : sweep_index;
    picked_falls       <= front_falls;
    if (go_clear) picked_sweep_kind <= SW_CLEAR;
    else          picked_sweep_kind <= sweep_kind;
  end

  // ISSUE IN S0
  always_comb begin
    issue        = '0;
    issue.valid  = picked != '0;
    issue.sweep  = picked_sweep_kind;
    if (picked[5]) begin
      issue.kind   = K_WIN;
      issue.slot   = picked_wait;
      issue.window = picked_window;
    end else if (picked[4]) begin
      issue.kind   = K_CPL;
      issue.slot   = picked_cpl.slot;
      issue.dev_ix = picked_cpl.device[DEV_IX_W+1:2];
      issue.dev_ok = picked_cpl.device[1:0] == 2'(SLICE) && 32'(picked_cpl.device) < devices(VARIANT);
      issue.k      = picked_cpl.ccw_index;
      issue.status = picked_cpl.status;
      issue.sense  = picked_cpl.sense;
    end else if (picked[3]) begin
      issue.kind   = K_KICK;
      issue.dev_ix = picked_kick;
      issue.dev_ok = 1'b1;
    end else if (picked[2]) begin
      issue.kind   = K_POP;
      issue.dev_ix = picked_ready;
      issue.dev_ok = 1'b1;
    end else if (picked[1]) begin
      // A context step also clears the queue of device index slot.
      issue.kind   = K_SWEEP;
      issue.slot   = picked_sweep_index;
      issue.dev_ix = picked_sweep_index[DEV_IX_W-1:0];
      issue.dev_ok = picked_sweep_kind == SW_CONTEXT && 32'(picked_sweep_index) < DEVICES;
      issue.k      = picked_falls;
      issue.sense  = {CONTEXT_SENSE, ctx_code};
    end else begin
      case (picked_op.kind)
        OP_CMD:        issue.kind = K_CMD;
        OP_DATAHDR:    issue.kind = K_DATAHDR;
        OP_ABORT:      issue.kind = K_ABORT;
        OP_CONTEXT:    issue.kind = K_ABORT;
        OP_ACKED:      issue.kind = K_ACKED;
        default:       issue.kind = K_LOSS;
      endcase
      case (picked_op.kind)
        OP_FRONT_UP: issue.sweep = SW_FRONT_UP;
        OP_BACK_UP:  issue.sweep = SW_BACK_UP;
        default:     issue.sweep = SW_BACK_LOSS;
      endcase
      issue.slot   = picked_op.slot;
      issue.dev_ix = picked_op.device[DEV_IX_W+1:2];
      issue.dev_ok = picked_op.device[1:0] == 2'(SLICE) && 32'(picked_op.device) < devices(VARIANT);
      issue.first  = picked_op.first;
      issue.retry  = picked_op.retry;
      issue.ox_id  = picked_op.ox_id;
      issue.k      = picked_op.ccw_index;
      issue.ccw    = {picked_op.command, picked_op.ccw_flags, picked_op.count};
      issue.buffer = picked_op.buffer;
      issue.ctx_abort = picked_op.kind == OP_CONTEXT;
      issue.sense     = picked_op.buffer;
    end
  end

  // TABLES
  dev_t   dev_read, a_dev;
  exch_t  exch_read;
  link_t  link_read;
  entry_t entry_read;
  logic   dev_ce, dev_ue, exch_ce, exch_ue, link_ce, link_ue, entry_ce, entry_ue;
  logic [1:0] exch_part_bad;   // lower, upper code word uncorrectable

  dev_write_t  w_dev;
  exch_write_t w_exch;
  link_write_t w_link;
  logic        w_entry_write;
  logic [ENTRY_W-1:0] w_entry_address;
  entry_t      w_entry;

  logic [SLOT_W-1:0]  a_exch_address;
  logic [ENTRY_W-1:0] a_head;

  slice_table #(.DEPTH(DEVICES), .DATA_W($bits(dev_t)), .PARTS(2)) dev_table (
    .clk, .read_address(issue.dev_ix), .read_data(dev_read),
    .corrected(dev_ce), .uncorrectable(dev_ue), .part_bad(),
    .write(init_busy ? 32'(init_index) < DEVICES : w_dev.write),
    .write_address(init_busy ? init_index[DEV_IX_W-1:0] : w_dev.address),
    .write_data(init_busy ? '0 : w_dev.data));

  assign a_exch_address = s3.kind == K_POP ? a_dev.head_slot : s3.slot;
  assign a_head         = a_dev.head;

  slice_table #(.DEPTH(SLOTS_PER_SLICE), .DATA_W($bits(exch_t)), .PARTS(2)) exch_table (
    .clk, .read_address(a_exch_address), .read_data(exch_read),
    .corrected(exch_ce), .uncorrectable(exch_ue), .part_bad(exch_part_bad),
    .write(init_busy ? !init_index[10] : w_exch.write),
    .write_address(init_busy ? init_index[9:0] : w_exch.address),
    .write_data(init_busy ? '0 : with_state_copy(w_exch.data)));

  slice_table #(.DEPTH(ENTRIES), .DATA_W($bits(link_t)), .PARTS(1)) link_table (
    .clk, .read_address(a_head), .read_data(link_read),
    .corrected(link_ce), .uncorrectable(link_ue), .part_bad(),
    .write(init_busy || w_link.write),
    .write_address(init_busy ? init_index : w_link.address),
    .write_data(init_busy ? '0 : w_link.data));

  slice_table #(.DEPTH(ENTRIES), .DATA_W($bits(entry_t)), .PARTS(1)) entry_table (
    .clk, .read_address(a_head), .read_data(entry_read),
    .corrected(entry_ce), .uncorrectable(entry_ue), .part_bad(),
    .write(init_busy || w_entry_write),
    .write_address(init_busy ? init_index : w_entry_address),
    .write_data(init_busy ? '0 : w_entry));

  // STAGES S1 TO X
  dev_t   s4_dev, s5_dev, m_dev;
  exch_t  m_exch_read;
  link_t  m_link_read;
  entry_t m_entry_read;
  logic [SLOT_W-1:0]  s4_exch_address, s5_exch_address, m_exch_address, x_exch_address;
  logic [ENTRY_W-1:0] s4_head, s5_head, m_head, x_head;

  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      s1.valid <= 1'b0;
      s2.valid <= 1'b0;
      s3.valid <= 1'b0;
      s4.valid <= 1'b0;
      s5.valid <= 1'b0;
      m.valid  <= 1'b0;
      x.valid  <= 1'b0;
    end else begin
      s1 <= issue;
      s2 <= s1;
      s3 <= s2;
      s4 <= s3;
      s5 <= s4;
      m  <= s5;
      x  <= m;
    end
  end

  always_ff @(posedge clk) begin
    a_dev           <= dev_read;
    s4_dev          <= a_dev;
    s5_dev          <= s4_dev;
    m_dev           <= s5_dev;
    m_exch_read     <= exch_read;
    m_link_read     <= link_read;
    m_entry_read    <= entry_read;
    s4_exch_address <= a_exch_address;
    s5_exch_address <= s4_exch_address;
    m_exch_address  <= s5_exch_address;
    x_exch_address  <= m_exch_address;
    s4_head         <= a_head;
    s5_head         <= s4_head;
    m_head          <= s5_head;
    x_head          <= m_head;
  end

  // ECC errors are counted only for words an operation uses. The table flags come
  // one clock after the corrected word.
  logic dev_used, exch_used, entry_used, exch_recover, ecc_quiet;

  assign dev_used   = s3.valid && (s3.kind == K_CMD || s3.kind == K_DATAHDR || s3.kind == K_POP
                                  || s3.kind == K_KICK
                                   || (TAPE && s3.kind == K_CPL && s3.dev_ok)
                                   || (s3.kind == K_SWEEP && s3.sweep == SW_CONTEXT && s3.dev_ok));
  assign exch_used  = m.valid && m.kind != K_LOSS && m.kind != K_KICK;
  assign entry_used = m.valid && m.kind == K_POP;

  // An upper EXCH code word in error starts a recovery. A lower one alone loses the count, which is
  // replaced, and the entry and CCW word of a pending data header, so it starts one only for an open
  // exchange that still waits for that data header. The upper word's bits are good then.
  assign exch_recover = exch_used && (exch_part_bad[1]
                                      || (exch_part_bad[0] && m_exch_read.open && !m_exch_read.ended
                                          && m_exch_read.dh_wait));

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
      ecc_quiet         <= 1'b0;
    end else begin
      ecc_corrected <= (dev_used && dev_ce) || (exch_used && exch_ce)
                     || (entry_used && (link_ce || entry_ce))
                     || free_ce || ready_ce || wait_ce;
      ecc_uncorrectable <= (dev_used && dev_ue) || exch_recover
                         || (entry_used && (link_ue || entry_ue))
                         || free_ue || ready_ue || wait_ue;
      ecc_quiet <= exch_used && exch_ue && !exch_recover;
    end
    ecc_code <= (dev_used && dev_ue) ? CTX_DEV
              : exch_recover ? CTX_EXCH
              : (entry_used && link_ue) ? CTX_LINK
              : (entry_used && entry_ue) ? CTX_ENTRY
              : free_ue ? CTX_FREE
              : ready_ue ? CTX_READY
              : CTX_WAIT;
  end

  // CONTEXT RECOVERY
  // The first uncorrectable word fences the slice and starts a context sweep as soon as no
  // link-loss sweep runs. The recovery ends when the sweep's last step has left W.
  logic ctx_done;

  assign ctx_done = ctx_sweeping && !sweep_active && sweep_in_flight == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_fence    <= 1'b0;
      ctx_pending  <= 1'b0;
      ctx_sweeping <= 1'b0;
      ctx_code     <= '0;
    end else begin
      if (ecc_uncorrectable && !ctx_fence) begin
        ctx_fence   <= 1'b1;
        ctx_pending <= 1'b1;
        ctx_code    <= ecc_code;
      end
      if (ctx_pending && !sweep_active) begin
        ctx_pending  <= 1'b0;
        ctx_sweeping <= 1'b1;
      end
      if (ctx_done) begin
        ctx_fence    <= 1'b0;
        ctx_sweeping <= 1'b0;
      end
    end
  end

  // WRITE HISTORY
  // Each history keeps its write bit, address and word in separate arrays, because
  // Icarus rejects member selects on an unpacked array of structs.
  logic                dev_history_write     [1:6];
  logic [DEV_IX_W-1:0] dev_history_address   [1:6];
  dev_t                dev_history           [1:6];
  logic                exch_history_write    [1:3];
  logic [SLOT_W-1:0]   exch_history_address  [1:3];
  exch_t               exch_history          [1:3];
  logic                link_history_write    [1:3];
  logic [ENTRY_W-1:0]  link_history_address  [1:3];
  link_t               link_history          [1:3];
  logic                entry_history_write   [1:3];
  logic [ENTRY_W-1:0]  entry_history_address [1:3];
  entry_t              entry_history         [1:3];

  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      for (int i = 1; i <= 6; i++) dev_history_write[i] <= 1'b0;
      for (int i = 1; i <= 3; i++) begin
        exch_history_write[i]  <= 1'b0;
        link_history_write[i]  <= 1'b0;
        entry_history_write[i] <= 1'b0;
      end
    end else begin
      dev_history_write[1]     <= w_dev.write;
      dev_history_address[1]   <= w_dev.address;
      dev_history[1]           <= w_dev.data;
      exch_history_write[1]    <= w_exch.write;
      exch_history_address[1]  <= w_exch.address;
      exch_history[1]          <= w_exch.data;
      link_history_write[1]    <= w_link.write;
      link_history_address[1]  <= w_link.address;
      link_history[1]          <= w_link.data;
      entry_history_write[1]   <= w_entry_write;
      entry_history_address[1] <= w_entry_address;
      entry_history[1]         <= w_entry;
      for (int i = 2; i <= 6; i++) begin
        dev_history_write[i]   <= dev_history_write[i-1];
        dev_history_address[i] <= dev_history_address[i-1];
        dev_history[i]         <= dev_history[i-1];
      end
      for (int i = 2; i <= 3; i++) begin
        exch_history_write[i]    <= exch_history_write[i-1];
        exch_history_address[i]  <= exch_history_address[i-1];
        exch_history[i]          <= exch_history[i-1];
        link_history_write[i]    <= link_history_write[i-1];
        link_history_address[i]  <= link_history_address[i-1];
        link_history[i]          <= link_history[i-1];
        entry_history_write[i]   <= entry_history_write[i-1];
        entry_history_address[i] <= entry_history_address[i-1];
        entry_history[i]         <= entry_history[i-1];
      end
    end
  end

  // FORWARDING, FIRST HALF IN M
  // The words written in the last clocks are merged one stage early. Only the
  // operation one ahead, which is in X now and in W next clock, is merged in X.
  dev_t   pre_dev;
  exch_t  pre_exch;
  link_t  pre_link;
  entry_t pre_entry;
  dev_t   x_dev_pre;
  exch_t  x_exch_pre;
  link_t  x_link_pre;
  entry_t x_entry_pre;
  logic   x_dev_sel_w, x_exch_sel_w, x_dev_sel_word, x_exch_sel_word;
  dev_t   dw;                     // merged words of the operation in X, for its new words,
  exch_t  ew;                     // its records and the comparisons of the one behind

  // Every table takes selects prepared in S5 (below). LINK and ENTRY have no write
  // enable for the operation in X yet, so its address match waits for that enable.
  logic [6:0] m_dev_pick;
  logic [3:0] m_exch_pick;
  logic [3:1] m_link_pick, m_entry_pick;
  logic       m_link_from_w, m_entry_from_w, x_link_from_w, x_entry_from_w;

  // STATE BITS OF A BAD EXCH WORD
  // The read word takes its open, ended and acked bits from the lower copy when only the upper
  // code word is bad, and is taken as free when both are. The flags are registers here, so the
  // choice costs one LUT ahead of the merge.
  exch_t m_exch_fixed;

  always_comb begin
    m_exch_fixed = m_exch_read;
    if (exch_part_bad[1]) begin
      m_exch_fixed.open  = !exch_part_bad[0] && m_exch_read.state_copy[2];
      m_exch_fixed.ended = !exch_part_bad[0] && m_exch_read.state_copy[1];
      m_exch_fixed.acked = !exch_part_bad[0] && m_exch_read.state_copy[0];
    end
  end

  always_comb begin
    pre_dev = m_dev_pick == '0 ? m_dev : '0;
    if (m_dev_pick[0]) pre_dev = pre_dev | w_dev.data;
    for (int i = 1; i <= 6; i++)
      if (m_dev_pick[i]) pre_dev = pre_dev | dev_history[i];

    pre_exch = m_exch_pick == '0 ? m_exch_fixed : '0;
    if (m_exch_pick[0]) pre_exch = pre_exch | w_exch.data;
    for (int i = 1; i <= 3; i++)
      if (m_exch_pick[i]) pre_exch = pre_exch | exch_history[i];

    pre_link = m_link_pick == '0 ? m_link_read : '0;
    for (int i = 1; i <= 3; i++)
      if (m_link_pick[i]) pre_link = pre_link | link_history[i];
    if (w_link.write && m_link_from_w) pre_link = w_link.data;

    pre_entry = m_entry_pick == '0 ? m_entry_read : '0;
    for (int i = 1; i <= 3; i++)
      if (m_entry_pick[i]) pre_entry = pre_entry | entry_history[i];
    if (w_entry_write && m_entry_from_w) pre_entry = w_entry;
  end

  // Comparisons against the merged words are made on both candidates, in M for the
  // history side and in X for the W side, so that X only chooses between them.
  logic x_owned_pre, x_ox_pre, x_k_pre, x_queued_zero_pre, x_queued_one_pre;
  logic x_backend_zero_pre, x_backend_one_pre, x_single_pre, x_dh_head_pre;
  logic x_usable_pre, x_live_pre, x_go_pre, x_waits_pre, x_holds_pre;
  logic x_queued_two_pre, x_queued_full_pre, x_backend_two_pre, x_backend_full_pre;
  logic x_ox_first, x_ox_ahead, x_owned_first, x_owned_ahead;
  logic x_id_pre, x_id_first, x_id_ahead, x_credited_pre;
  logic w_first, w_raise, w_window, w_dh_set;
  logic x_pending_ahead;
  logic x_k_ahead, x_k_ahead_up, x_k_window;
  logic x_current, x_first_quiet, x_first_open, x_first_refuse, x_first_late, pre_old;
  logic x_old_pre, x_old_ahead, x_old_first, x_old_now;
  logic x_ack_pre, x_ack_ahead, x_ack_first, x_ack_now, x_ack_before;
  logic x_head_ahead, x_head_new;
  logic w_head_new;
  logic [QUEUED_W-1:0] x_queued_up_pre, x_queued_down_pre;
  logic [8:0]         x_backend_up_pre, x_backend_down_pre;
  logic [CCWIX_W-1:0] x_limit_up_pre;

  // Operation kinds are decoded in M as well.
  typedef struct packed {
    logic cmd, first, retry, credited, dh, pop, cpl, ack, control, win, sweep, loss, kick;
    logic first_fields, mark, up, front_step, back, back_loss, back_up;
    logic ctx_step, ctx_dev, ctx_first, clear;
  } kinds_t;

  kinds_t x_is;

  // FORWARDING SELECTS IN S5
  // The source that M takes is chosen one clock ahead, when the address and write
  // enable of every candidate are in registers: the operation in X (in W at M time),
  // W (then H1) and the history (then one place older). X writes DEV and EXCH by
  // operation kind, so its enables are known early.
  logic [6:0] dev_hit, dev_pick;
  logic [3:0] exch_hit, exch_pick;

  logic x_dev_writes;

  always_ff @(posedge clk)
    x_dev_writes <= m.valid && (m.kind == K_CMD || m.kind == K_DATAHDR || m.kind == K_POP || m.kind == K_KICK
                                || (TAPE && m.kind == K_CPL && m.dev_ok)
                                || (m.kind == K_SWEEP && m.sweep == SW_CONTEXT && m.dev_ok));

  // Each pick bit is formed from the hits at once, since a priority loop was mapped
  // as a chain of six LUTs into the reset inputs of m_dev_pick.
  always_comb begin
    dev_hit[0] = x_dev_writes && x.dev_ix == s5.dev_ix;
    dev_hit[1] = w_dev.write && w_dev.address == s5.dev_ix;
    for (int i = 2; i <= 6; i++)
      dev_hit[i] = dev_history_write[i-1] && dev_history_address[i-1] == s5.dev_ix;
    for (int i = 0; i <= 6; i++)
      dev_pick[i] = dev_hit[i] && (dev_hit & 7'((1 << i) - 1)) == '0;

    exch_hit[0] = (x_is.cmd || x_is.dh || x_is.pop || x_is.cpl || x_is.ack || x_is.control
                   || x_is.win || x_is.sweep) && x_exch_address == s5_exch_address;
    exch_hit[1] = w_exch.write && w_exch.address == s5_exch_address;
    for (int i = 2; i <= 3; i++)
      exch_hit[i] = exch_history_write[i-1] && exch_history_address[i-1] == s5_exch_address;
    exch_pick = '0;
    for (int i = 3; i >= 0; i--)
      if (exch_hit[i]) exch_pick = 4'(1) << i;
  end

  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      m_dev_pick  <= '0;
      m_exch_pick <= '0;
    end else begin
      m_dev_pick  <= s5.valid ? dev_pick : '0;
      m_exch_pick <= s5.valid ? exch_pick : '0;
    end
  end

  always_ff @(posedge clk) begin
    x_is.cmd          <= m.valid && m.kind == K_CMD;
    x_is.first        <= m.valid && m.kind == K_CMD && m.first;
    x_is.retry        <= m.valid && m.kind == K_CMD && !m.first && m.retry;
    x_is.credited     <= m.valid && m.kind == K_CMD && !m.first && !m.retry;
    x_is.dh           <= m.valid && m.kind == K_DATAHDR;
    x_is.pop          <= m.valid && m.kind == K_POP;
    x_is.cpl          <= m.valid && m.kind == K_CPL;
    x_is.ack          <= m.valid && m.kind == K_ACKED;
    x_is.control      <= m.valid && m.kind == K_ABORT;
    x_is.win          <= m.valid && m.kind == K_WIN;
    x_is.sweep        <= m.valid && m.kind == K_SWEEP;
    x_is.loss         <= m.valid && m.kind == K_LOSS;
    x_is.kick         <= m.valid && m.kind == K_KICK;
    x_is.first_fields <= m.dev_ok;
    x_is.mark         <= m.valid && m.kind == K_SWEEP && m.sweep == SW_FRONT_LOSS;
    x_is.up           <= m.valid && m.kind == K_SWEEP && (m.sweep == SW_FRONT_UP || m.sweep == SW_BACK_UP);
    x_is.front_step   <= m.valid && m.kind == K_SWEEP && m.sweep == SW_FRONT_UP;
    x_is.back         <= m.valid && m.kind == K_SWEEP && m.sweep == SW_BACK_LOSS;
    x_is.back_loss    <= m.valid && m.kind == K_LOSS && m.sweep == SW_BACK_LOSS;
    x_is.ctx_step     <= m.valid && m.kind == K_SWEEP && m.sweep == SW_CONTEXT;
    x_is.ctx_dev      <= m.valid && m.kind == K_SWEEP && m.sweep == SW_CONTEXT && m.dev_ok;
    x_is.ctx_first    <= m.valid && m.kind == K_SWEEP && m.sweep == SW_CONTEXT && m.slot == '0;
    x_is.clear        <= m.valid && m.kind == K_SWEEP && m.sweep == SW_CLEAR;
    x_is.back_up      <= m.valid && m.kind == K_LOSS && m.sweep == SW_BACK_UP;
  end

  assign ctx_flush = x_is.ctx_first;

  // A slot whose EXCH word was found uncorrectable, now or before, is not freed by the
  // operation in X. The faulty operation is one ahead of M when its flag is seen, and an
  // operation behind the clear step, which is in X or W now, sees the cleared counts.
  logic x_bad_slot;

  // The context step of the followed slot makes an abort record if the slot is open, whatever its hold
  // flag and back-end count read, since they were in the bad upper code word. The operation that read
  // the word may have ended the exchange from them without one.
  logic x_followed;

  always_ff @(posedge clk) x_followed <= bad_valid && m_exch_address == bad_slot;

  always_ff @(posedge clk)
    x_bad_slot <= (bad_valid && m_exch_address == bad_slot && !x_is.clear
                   && !(w.valid && w.kind == K_SWEEP && w.sweep == SW_CLEAR))
               || (exch_bad_x && m_exch_address == x_exch_address);

  always_ff @(posedge clk) begin
    x_owned_pre        <= m.dev_ok && pre_exch.device == 9'(m.dev_ix);
    x_ox_pre           <= pre_exch.ox_id == m.ox_id;
    x_id_pre           <= m.dev_ok && pre_exch.device == 9'(m.dev_ix) && pre_exch.ox_id == m.ox_id;
    x_credited_pre     <= pre_exch.open && !pre_exch.ended && m.dev_ok && pre_exch.device == 9'(m.dev_ix)
                       && pre_exch.ox_id == m.ox_id && !pre_exch.dh_wait && !pre_exch.end_seen
                       && pre_exch.win_held;
    x_k_pre            <= m.k < pre_exch.limit;
    x_queued_zero_pre  <= pre_exch.queued == '0;
    x_queued_one_pre   <= pre_exch.queued == QUEUED_W'(1);
    x_backend_zero_pre <= pre_exch.backend == '0;
    x_backend_one_pre  <= pre_exch.backend == 9'd1;
    x_queued_two_pre   <= pre_exch.queued == QUEUED_W'(2);
    x_queued_full_pre  <= pre_exch.queued == '1;
    x_backend_two_pre  <= pre_exch.backend == 9'd2;
    x_backend_full_pre <= pre_exch.backend == '1;
    x_single_pre       <= pre_dev.head == pre_dev.tail;
    x_dh_head_pre      <= pre_exch.dh_entry == pre_dev.head;

    // A pop's outcome on the history side: its head is still the device head, and
    // the exchange of that head can take it or waits for its data header.
    x_usable_pre       <= pre_exch.open && !pre_exch.ended;
    x_live_pre         <= pre_dev.busy && pre_dev.head == m_head;
    x_go_pre           <= pre_exch.open && !pre_exch.ended && !(pre_exch.dh_wait && pre_exch.dh_entry == m_head);
    x_waits_pre        <= pre_exch.open && !pre_exch.ended && pre_exch.dh_wait && pre_exch.dh_entry == m_head;
    x_holds_pre        <= pre_exch.open && !pre_exch.ended && pre_exch.dh_wait && pre_exch.dh_entry == m_head
                       && !pre_old;

    // The word in W next clock has the OX_ID and device of the operation now in X if
    // that one opens the slot, else those of the word it merged (ew). Both are compared now.
    x_ox_first         <= m.ox_id == x.ox_id;
    x_ox_ahead         <= m.ox_id == ew.ox_id;
    x_owned_first      <= m.dev_ok && m.dev_ix == x.dev_ix;
    x_owned_ahead      <= m.dev_ok && 9'(m.dev_ix) == ew.device;
    x_id_first         <= m.dev_ok && m.dev_ix == x.dev_ix && m.ox_id == x.ox_id;
    x_id_ahead         <= m.dev_ok && 9'(m.dev_ix) == ew.device && m.ox_id == ew.ox_id;
    x_k_ahead          <= m.k < ew.limit;
    x_k_ahead_up       <= m.k <= ew.limit;
    // A window sets L from the first-dispatch bit of the word it merged.
    x_k_window         <= ew.first_out ? m.k < CCWIX_W'(WINDOW + 1) : m.k < CCWIX_W'(WINDOW);

    x_head_ahead       <= m_head == dw.head;
    x_pending_ahead    <= m_head == ew.dh_entry;
    x_queued_up_pre    <= pre_exch.queued + 1'b1;
    x_queued_down_pre  <= pre_exch.queued - 1'b1;
    x_backend_up_pre   <= pre_exch.backend + 1'b1;
    x_backend_down_pre <= pre_exch.backend - 1'b1;
    x_limit_up_pre     <= pre_exch.limit + 1'b1;
  end

  // FRONT-LOSS COUNT IN M
  // A slot is old when its count differs from the slice's count in the clock that the operation is in
  // X, which is one more if the level falls now. The count in the W word is the one the operation in X
  // merged, its own first command's, the slice's count now or the one before, so each is compared here
  // and X picks the result by what that operation wrote. The count of the operation itself, in the CCW
  // index, is that of a first command, an acknowledgement or the pick of a sweep step.
  //
  // A count read from a bad lower code word is replaced: by the slice's count once the front-up sweep
  // of that count has passed the slot, else by the count before it, so that an exchange of before
  // the fall stays marked. Its compares are made against those two values alone.
  logic m_count_lost, m_reached;

  assign m_count_lost = exch_part_bad[0] && m_exch_pick == '0;
  assign m_reached    = {1'b0, m_exch_address} < front_reached
                     || (x_is.front_step && x_current && m_exch_address <= x.slot);
  assign pre_old      = m_count_lost ? !m_reached || front_fall
                                     : !(pre_exch.falls == front_falls && !front_fall);

  // A first command's outcome is decided here but for the open bit of its slot, with back_down as the
  // operation now in X leaves it.
  logic m_current, m_late, m_first, back_down, back_down_next;

  assign m_current      = m.k == front_falls && !front_fall;
  assign m_late         = !m_current && !front_fall && ({1'b0, m.slot} < front_reached
                                                         || (x_is.front_step && x_current && m.slot <= x.slot));
  assign m_first        = m.valid && m.kind == K_CMD && m.first && m.dev_ok;
  assign back_down_next = x_is.back_loss || (back_down && !x_is.back_up);

  always_ff @(posedge clk) begin
    x_current      <= m_current;
    x_first_quiet  <= !m_current && !m_late;
    x_first_open   <= m_first && !m_late && !back_down_next;
    x_first_refuse <= m_first && !m_late && back_down_next;
    x_first_late   <= m_first && m_late;
    x_old_pre      <= pre_old;
    x_old_ahead    <= !(ew.falls == front_falls && !front_fall);
    x_old_first    <= !(x.k == front_falls && !front_fall);
    x_ack_pre      <= m_count_lost ? (m_reached ? m.k == front_falls : m.k == front_falls - 1'b1)
                                   : m.k == pre_exch.falls;
    x_ack_ahead    <= m.k == ew.falls;
    x_ack_first    <= m.k == x.k;
    x_ack_now      <= m.k == front_falls;
    x_ack_before   <= m.k == front_falls - 1'b1;
  end

  // Every slice registers the same level in the same clock, so Yosys merged the four copies into one
  // register that drove all slices across the die. The level and the fall it gives keep their own cells.
  (* keep *)
  always_ff @(posedge clk)
    if (rst) front_level <= 1'b0;
    else front_level <= front_up;

  (* keep *)
  always_ff @(posedge clk) x_old_now <= front_fall;

  always_ff @(posedge clk)
    if (rst) begin
      front_falls   <= '0;
      front_reached <= (SLOT_W + 1)'(SLOTS_PER_SLICE);
    end else begin
      if (front_fall) begin
        front_falls   <= front_falls + 1'b1;
        front_reached <= '0;
      end else if (x_is.front_step && x_current) front_reached <= {1'b0, x.slot} + 1'b1;
    end

  always_ff @(posedge clk) begin
    x_dev_pre    <= pre_dev;
    x_exch_pre   <= pre_exch;
    if (m_count_lost) x_exch_pre.falls <= m_reached ? front_falls : front_falls - 1'b1;
    x_link_pre   <= pre_link;
    x_entry_pre  <= pre_entry;
    x_dev_sel_w  <= (x_is.cmd || x_is.dh || x_is.pop || x_is.kick || (TAPE && x_is.cpl && x.dev_ok) || x_is.ctx_dev)
                 && x.dev_ix == m.dev_ix;
    x_exch_sel_w <= (x_is.cmd || x_is.dh || x_is.pop || x_is.cpl || x_is.ack || x_is.control
                     || x_is.win || x_is.sweep) && x_exch_address == m_exch_address;

    // Copies for the wide words, which carry m.valid so that Yosys keeps them apart.
    // This halves the load on the selects that feed the decisions.
    x_dev_sel_word  <= m.valid && (x_is.cmd || x_is.dh || x_is.pop || x_is.kick || (TAPE && x_is.cpl && x.dev_ok)
                                   || x_is.ctx_dev)
                    && x.dev_ix == m.dev_ix;
    x_exch_sel_word <= m.valid && (x_is.cmd || x_is.dh || x_is.pop || x_is.cpl || x_is.ack
                                   || x_is.control || x_is.win || x_is.sweep)
                    && x_exch_address == m_exch_address;
  end

  // FORWARDING, SECOND HALF IN X
  dev_t   dm;
  exch_t  em;
  link_t  lm;
  entry_t entm;
  logic   dev_from_w, exch_from_w;

  // The choice includes the write enable of the operation ahead, which is known
  // from its kind.
  assign dev_from_w  = x_dev_sel_w;
  assign exch_from_w = x_exch_sel_w;
  assign dm   = dev_from_w ? w_dev.data : x_dev_pre;
  assign dw   = x_dev_sel_word ? w_dev.data : x_dev_pre;
  assign em   = exch_from_w ? w_exch.data : x_exch_pre;
  assign ew   = x_exch_sel_word ? w_exch.data : x_exch_pre;
  assign lm   = (w_link.write && x_link_from_w) ? w_link.data : x_link_pre;
  assign entm = (w_entry_write && x_entry_from_w) ? w_entry : x_entry_pre;

  logic owned, ox_ok, id_ok, k_ok, queued_zero, queued_one, backend_zero, backend_one, single;

  assign owned        = exch_from_w ? (w_first ? x_owned_first : x_owned_ahead) : x_owned_pre;
  assign id_ok        = exch_from_w ? (w_first ? x_id_first : x_id_ahead) : x_id_pre;
  assign ox_ok        = exch_from_w ? (w_first ? x_ox_first : x_ox_ahead) : x_ox_pre;
  assign k_ok         = !exch_from_w ? x_k_pre
                      : w_first  ? 1'b0
                      : w_window ? x_k_window
                      : (w_raise ? x_k_ahead_up : x_k_ahead);
  // The zero and one flags of the W word were registered with it, from the flags
  // of the operation ahead and its step, so no compare sits on the W side. The
  // two and all-ones flags only feed those registers.
  logic w_queued_zero, w_queued_one, w_backend_zero, w_backend_one;
  logic queued_two, queued_full, backend_two, backend_full;

  assign queued_zero  = exch_from_w ? w_queued_zero : x_queued_zero_pre;
  assign queued_one   = exch_from_w ? w_queued_one : x_queued_one_pre;
  assign backend_zero = exch_from_w ? w_backend_zero : x_backend_zero_pre;
  assign backend_one  = exch_from_w ? w_backend_one : x_backend_one_pre;
  assign queued_two   = exch_from_w ? w_exch.data.queued == QUEUED_W'(2) : x_queued_two_pre;
  assign queued_full  = exch_from_w ? w_exch.data.queued == '1 : x_queued_full_pre;
  assign backend_two  = exch_from_w ? w_exch.data.backend == 9'd2 : x_backend_two_pre;
  assign backend_full = exch_from_w ? w_exch.data.backend == '1 : x_backend_full_pre;
  assign single       = dev_from_w ? w_dev.data.head == w_dev.data.tail : x_single_pre;

  // Counts one up and one down are formed per candidate too, so that no adder sits
  // behind a decision. The direction is picked by the operation kind, because
  // Yosys would otherwise share the two adders and steer their operand from the
  // dispatch decision.
  logic               dh_head;
  logic [QUEUED_W-1:0] queued_up, queued_down, queued_step;
  logic [8:0]         backend_up, backend_down, backend_step;
  logic [CCWIX_W-1:0] limit_up;

  // A pop goes on only if its head is the one it read, so its outcome is decided
  // against the raw head and prepared like the comparisons above. On the W side
  // the word ahead was never written by a pop of the same device, because a device
  // has one pop in flight at most, so its head is the one it merged or the entry
  // it set.
  logic dev_live, exch_go, exch_waits, exch_holds, exch_usable_w, exch_pending_w;

  // SLOT COUNT ON THE W SIDE
  typedef enum logic [1:0] {FALLS_KEEP, FALLS_FIRST, FALLS_NOW, FALLS_BEFORE} falls_e;

  falls_e w_falls_set;   // what the operation now in W wrote as the slot count
  logic   w_old, w_ack, old, ack_match;

  always_comb
    case (w_falls_set)
      FALLS_FIRST: begin
        w_old = x_old_first;
        w_ack = x_ack_first;
      end
      FALLS_NOW: begin
        w_old = x_old_now;
        w_ack = x_ack_now;
      end
      FALLS_BEFORE: begin
        w_old = 1'b1;
        w_ack = x_ack_before;
      end
      default: begin
        w_old = x_old_ahead;
        w_ack = x_ack_ahead;
      end
    endcase

  assign old       = exch_from_w ? w_old : x_old_pre;
  assign ack_match = exch_from_w ? w_ack : x_ack_pre;

  assign dev_live       = dev_from_w ? w_dev.data.busy && (w_head_new ? x_head_new : x_head_ahead)
                                     : x_live_pre;
  assign exch_usable_w  = w_exch.data.open && !w_exch.data.ended;
  assign exch_pending_w = w_exch.data.dh_wait && (w_dh_set ? x_head_new : x_pending_ahead);
  assign exch_go        = exch_from_w ? exch_usable_w && !exch_pending_w : x_go_pre;
  assign exch_waits     = exch_from_w ? exch_usable_w && exch_pending_w : x_waits_pre;
  assign exch_holds     = exch_from_w ? exch_usable_w && exch_pending_w && !w_old : x_holds_pre;

  always_comb begin
    case ({dev_from_w, exch_from_w})
      2'b11:   dh_head = w_dev.data.head == w_exch.data.dh_entry;
      2'b10:   dh_head = w_dev.data.head == x_exch_pre.dh_entry;
      2'b01:   dh_head = x_dev_pre.head == w_exch.data.dh_entry;
      default: dh_head = x_dh_head_pre;
    endcase
  end

  assign queued_up    = exch_from_w ? w_exch.data.queued + 1'b1 : x_queued_up_pre;
  assign queued_down  = exch_from_w ? w_exch.data.queued - 1'b1 : x_queued_down_pre;
  assign backend_up   = exch_from_w ? w_exch.data.backend + 1'b1 : x_backend_up_pre;
  assign backend_down = exch_from_w ? w_exch.data.backend - 1'b1 : x_backend_down_pre;
  assign limit_up     = exch_from_w ? w_exch.data.limit + 1'b1 : x_limit_up_pre;
  assign queued_step  = x_is.pop ? queued_down : queued_up;
  assign backend_step = x_is.pop ? backend_up : backend_down;

  // CLASSIFICATION
  logic is_cmd, is_first, is_retry, is_credited, is_dh, is_pop, is_cpl, is_ack, is_abort;
  logic is_win, is_sweep, is_loss;
  logic usable, cc, dh;

  assign is_cmd      = x_is.cmd;
  assign is_first    = x_is.first;
  assign is_retry    = x_is.retry;
  assign is_credited = x_is.credited;
  assign is_dh       = x_is.dh;
  assign is_pop      = x_is.pop;
  assign is_cpl      = x_is.cpl;
  assign is_ack      = x_is.ack;
  assign is_abort    = x_is.control;
  assign is_win      = x_is.win;
  assign is_sweep    = x_is.sweep;
  assign is_loss     = x_is.loss;
  assign usable      = exch_from_w ? w_exch.data.open && !w_exch.data.ended : x_usable_pre;
  assign cc          = x.ccw[CCWF_CC];
  assign dh          = x.ccw[CCWF_DH];

  // BACK-END OUTAGE
  // Set and cleared by the loss and return ops in X, so the commands behind each op
  // see it in delivered order. A first command delivered while it is set ends at
  // once with ST_LINK_ERROR, because every exchange of the outage ends that way and
  // its CCW would otherwise wait for the link with the later traffic behind it.
  // It is set from reset until the first return op, since the front link may train
  // before the back-end.
  always_ff @(posedge clk)
    if (rst) back_down <= 1'b1;
    else if (x_is.back_loss) back_down <= 1'b1;
    else if (x_is.back_up) back_down <= 1'b0;

  // DECISIONS
  logic first_go, first_ok, first_refused, first_late, first_quiet;
  logic retry_go, retry_ok, retry_bad, credited_go, credited_ok, no_entry;
  logic append, enqueue, dh_ok, dh_at_head;
  logic pop_live, replay, pop_take, dispatch, first_dispatch, credit_raise;
  logic cpl_ok, cpl_live, cs_ok, cs_retry, cs_error, good_end;
  logic marked, up_step, sweep_kick, sweep_up, sweep_back, ack_ok, abort_ok, win_ok;
  logic end_protocol, end_check, end_link, early_end, resend_link, chain_end, end_dispatch;
  logic pop_go, end_context, end_lost, context_abort, clear_ok;
  logic release_window, abort_record, followed_abort;
  logic [ENTRY_W-1:0] new_entry;

  // A first command admitted before a fall opens its slot marked, or ends at once with ST_LINK_ERROR if
  // the front-up sweep has passed its slot, because a one-pass sweep does not come back to it.
  assign first_go      = is_first && !em.open && x_is.first_fields;
  assign first_late    = !em.open && x_first_late;
  assign first_quiet   = x_first_quiet;
  assign first_ok      = !em.open && x_first_open;
  assign first_refused = !em.open && x_first_refuse;
  assign retry_go    = is_retry && usable && id_ok;
  assign retry_ok    = retry_go && em.retry_asked && !em.retry_pending;
  assign retry_bad   = retry_go && !(em.retry_asked && !em.retry_pending);
  assign credited_go = is_credited && (exch_from_w ? exch_usable_w && id_ok && k_ok && !w_exch.data.dh_wait
                                                    && !w_exch.data.end_seen && w_exch.data.win_held
                                                  : x_credited_pre && x_k_pre);
  assign credited_ok = credited_go && free_out_valid;
  assign no_entry    = credited_go && !free_out_valid;
  assign append      = first_ok || credited_ok;
  assign enqueue     = append || retry_ok;
  assign new_entry   = is_credited ? {1'b1, free_out} : {1'b0, x.slot};
  assign free_take   = credited_ok;
  assign dh_ok       = is_dh && usable && owned && em.dh_wait;
  assign dh_at_head  = dh_ok && dm.busy && dh_head;

  // A pop in X after an uncorrectable word dispatches nothing and changes no exchange.
  assign pop_go         = is_pop && !(ctx_fence || ecc_uncorrectable);
  assign pop_live       = pop_go && dev_live;
  assign replay         = pop_go && !dev_live;
  assign pop_take       = pop_go && dev_live && !exch_holds;
  assign dispatch       = pop_go && dev_live && exch_go;
  assign first_dispatch = dispatch && !dm.head_retry;

  // The data header of an exchange marked at a front loss may never come, because the channel
  // has ended the exchange. A pop that finds such a head ends the exchange quietly and discards
  // the head, so that the device is not held until the return sweep reaches the slot.
  assign end_lost       = pop_take && exch_waits;
  assign credit_raise   = first_dispatch && em.win_held && !em.end_seen;

  assign cs_ok    = x.status == CS_OK;
  assign cs_retry = x.status == CS_RETRY;
  assign cs_error = x.status == CS_ERROR;
  assign cpl_ok   = is_cpl && em.open && !backend_zero;
  assign cpl_live = cpl_ok && !em.ended;
  assign good_end = cpl_live && cs_ok && em.end_seen && queued_zero && backend_one && !em.retry_pending;

  // An exchange is marked while its slot's count is older than the slice's and its status has not been
  // acknowledged. Steps of a return sweep abandoned at a fall carry the older count and do nothing.
  assign marked     = old && em.open && !(em.ended && em.acked);
  assign up_step    = x_is.up && x_current;
  assign sweep_kick = x_is.mark && em.open && em.dh_wait && !em.ended;
  assign sweep_up   = up_step && em.open && marked;
  assign sweep_back = x_is.back && em.open;
  assign ack_ok     = is_ack && em.open && em.ended && ack_match;
  assign abort_ok   = is_abort && !x.ctx_abort && usable && ox_ok;
  assign context_abort = is_abort && x.ctx_abort && usable;
  assign clear_ok   = x_is.clear && em.open && em.ended;
  assign win_ok     = is_win && usable && em.win_wait;

  assign end_protocol = retry_bad;
  assign end_check    = cpl_live && cs_error;
  assign end_link     = (sweep_up || sweep_back) && !em.ended;
  assign end_context  = (x_is.ctx_step && em.open && !em.ended) || context_abort;
  assign early_end    = end_protocol || end_check || abort_ok || end_link || end_context || end_lost;
  assign resend_link  = sweep_up && em.ended;
  assign chain_end    = credited_ok && !cc;
  assign end_dispatch = first_dispatch && !entm.ccw[CCWF_CC];

  // The window stays until the chain end is dispatched, because its data header
  // still carries the window number and its credited CCWs still hold entries.
  // An exchange the back-end may be holding for gets an abort record even with
  // nothing of it at the back-end, since only that record releases the hold.
  assign release_window = em.win_held && (early_end || end_dispatch);
  assign abort_record   = early_end && !sweep_back && (end_check || em.hold || !backend_zero);

  // The followed slot's record leaves the hold flag to its clear step, which keeps it off the X-to-X path.
  assign followed_abort = x_is.ctx_step && x_followed && (em.open || bad_lost);

  // The DEV head of the W word that a pop behind can see is the head the operation
  // now in X saw, or the new entry it sets. The new entry is compared here.
  always_ff @(posedge clk) x_head_new <= m_head == new_entry;

  // SLOT COUNT
  // A slot takes the count of its first command when it opens and the slice's count with every ending
  // status that is sent. A marked exchange is quiet and keeps the count of its first command, and the
  // back-end loss sweep gives the slot the count before the last fall, which keeps it marked until a
  // return sweep sends its ST_LINK_ERROR. The slice's count is written by every operation that is not
  // quiet, whether it makes a status or not, which keeps the ending decisions out of the choice. It
  // changes nothing else, because an open exchange that is not marked and has not been acknowledged
  // already has that count, and the count of a free or acknowledged slot is not used again.
  logic   quiet;
  falls_e falls_set;

  assign quiet = is_first ? first_quiet : x_is.back || (marked && !up_step);

  always_comb begin
    falls_set = FALLS_NOW;
    if (quiet) falls_set = FALLS_KEEP;
    if (first_ok || (first_refused && first_quiet)) falls_set = FALLS_FIRST;
    if (sweep_back && !em.ended) falls_set = FALLS_BEFORE;
  end

  // NEW EXCHANGE WORD
  exch_t ne;
  logic  exch_write, slot_freed;
  logic  acked_after, queued_zero_after, backend_zero_after, wait_after;

  // Every operation kind that may change EXCH writes its word back, changed or not,
  // so that the write enable does not wait for the decisions.
  assign exch_write = is_cmd || is_dh || is_pop || is_cpl || is_ack || is_abort || is_win || is_sweep;

  // The free check uses the old word and few decisions, to keep it off the X-to-X
  // path. Only an exchange that had already ended can be freed, and for one of
  // those no enqueue, dispatch or early end can happen in the same operation.
  // A freed slot only loses its open bit, and the next first command rewrites the
  // whole word.
  assign acked_after        = (em.acked && !resend_link) || ack_ok;
  assign queued_zero_after  = x_is.ctx_step || clear_ok || (pop_live ? queued_one : queued_zero);
  assign backend_zero_after = (sweep_back || clear_ok) ? 1'b1 : cpl_ok ? backend_one : backend_zero;
  assign wait_after         = em.win_wait && !is_win && !x_is.ctx_step;
  assign slot_freed         = exch_write && em.open && em.ended && acked_after && queued_zero_after
                           && backend_zero_after && !wait_after && !((x_bad_slot || exch_bad_x) && !clear_ok);

  always_comb begin
    ne = ew;
    if (first_ok) begin
      ne          = '0;
      ne.open     = 1'b1;
      ne.ox_id    = x.ox_id;
      ne.device   = 9'(x.dev_ix);
      ne.end_seen = !cc;
      ne.win_wait = cc;
      ne.queued   = QUEUED_W'(1);
      ne.dh_wait  = dh;
      ne.dh_entry = new_entry;
      ne.dh_ccw   = without_dh(x.ccw);
    end else begin
      if (enqueue || pop_take) ne.queued = queued_step;
      if (credited_ok && dh) begin
        ne.dh_wait  = 1'b1;
        ne.dh_entry = new_entry;
        ne.dh_ccw   = without_dh(x.ccw);
      end
    end
    if (dh_ok) ne.dh_wait = 1'b0;
    if (chain_end) ne.end_seen = 1'b1;
    if (retry_ok) begin
      ne.retry_pending = 1'b1;
      ne.retry_asked   = 1'b0;
    end

    if (dispatch || cpl_ok) ne.backend = backend_step;
    if (sweep_back) begin
      ne.backend = '0;
      ne.hold    = 1'b0;
    end
    if (first_dispatch) ne.first_out = 1'b1;
    if (dispatch && dm.head_retry) ne.retry_pending = 1'b0;
    if (credit_raise) ne.limit = limit_up;

    if (cpl_ok && cs_ok) ne.hold = 1'b0;
    if (cpl_ok && (cs_retry || cs_error)) ne.hold = 1'b1;
    if (cpl_live && cs_ok) ne.last_k = x.k;
    if (cpl_live && cs_retry) ne.retry_asked = 1'b1;

    if (is_win) ne.win_wait = 1'b0;
    if (win_ok) begin
      ne.win_held = 1'b1;
      ne.window   = x.window;
      ne.limit    = CCWIX_W'(WINDOW) + CCWIX_W'(ew.first_out);
    end
    if (release_window) ne.win_held = 1'b0;

    if (ack_ok) ne.acked = 1'b1;
    if (good_end || early_end) ne.ended = 1'b1;
    if (early_end || resend_link) ne.acked = 1'b0;
    if (abort_record) ne.hold = 1'b0;

    // A context step discards the queue of the exchange. A clear zeroes the counts of a
    // slot whose word was uncorrectable, which has ended and has nothing at the back-end.
    if (x_is.ctx_step) begin
      ne.queued   = '0;
      ne.dh_wait  = 1'b0;
      ne.win_wait = 1'b0;
    end
    if (clear_ok) begin
      ne.queued  = '0;
      ne.backend = '0;
      ne.hold    = 1'b0;
    end
    if (slot_freed) ne.open = 1'b0;

    if (first_refused || first_late) begin
      ne        = '0;
      ne.open   = 1'b1;
      ne.ended  = 1'b1;
      ne.ox_id  = x.ox_id;
      ne.device = 9'(x.dev_ix);
    end

    case (falls_set)
      FALLS_FIRST:  ne.falls = x.k;
      FALLS_NOW:    ne.falls = front_falls;
      FALLS_BEFORE: ne.falls = front_falls - 1'b1;
      default:      ne.falls = ew.falls;
    endcase
  end

  // NEW DEVICE WORD
  // A first command carries its count in the CCW index, and its k is 0.
  dev_t               nd;
  logic               dev_write, list_device;
  logic [CCWIX_W-1:0] command_k;

  assign command_k = is_first ? '0 : x.k;

  assign list_device = is_pop ? (replay ? dm.busy : pop_take && !single)
                     : x_is.kick ? !dm.listed && dm.busy
                     : !dm.listed && ((append && !dm.busy && !dh) || retry_ok || dh_at_head);
  assign dev_write   = is_cmd || is_dh || is_pop || x_is.kick || (TAPE && is_cpl && x.dev_ok) || x_is.ctx_dev;

  always_comb begin
    nd = dw;
    if (retry_ok) begin
      // A retried command goes in front of the head on its reserved entry.
      nd.busy       = 1'b1;
      nd.head       = new_entry;
      nd.head_slot  = x.slot;
      nd.head_k     = x.k;
      nd.head_retry = 1'b1;
      if (!dm.busy) nd.tail = new_entry;
    end
    if (append) begin
      nd.tail = new_entry;
      if (!dm.busy) begin
        nd.busy       = 1'b1;
        nd.head       = new_entry;
        nd.head_slot  = x.slot;
        nd.head_k     = command_k;
        nd.head_retry = 1'b0;
      end
    end
    if (pop_take) begin
      nd.busy       = !single;
      nd.head       = lm.next;
      nd.head_slot  = lm.slot;
      nd.head_k     = lm.k;
      nd.head_retry = lm.retry;
    end
    if (dispatch) nd.dispatches = dw.dispatches + 1'b1;
    if (is_pop) nd.listed = list_device;
    else if (list_device) nd.listed = 1'b1;

    if (TAPE && cpl_ok && x.dev_ok) begin
      if (cs_ok) nd.position = dw.position + 1'b1;
      if (cs_retry || cs_error) begin
        nd.hold      = 1'b1;
        nd.hold_slot = x_exch_address;
      end
      if (x.status == CS_ABORTED) nd.hold = 1'b0;
    end
    if (TAPE && dispatch && dm.head_retry) nd.hold = 1'b0;
    if (x_is.ctx_dev) begin
      nd.busy   = 1'b0;
      nd.listed = 1'b0;
    end
  end

  // NEW LINK AND ENTRY WORDS
  logic               link_write, entry_write;
  logic [ENTRY_W-1:0] link_address, entry_address;
  link_t              nl;
  entry_t             nentry;

  assign link_write    = dm.busy && (append || retry_ok);
  assign link_address  = is_retry ? new_entry : dw.tail;
  assign nl            = is_retry ? {dw.head, dw.head_slot, dw.head_k, dw.head_retry}
                                  : {new_entry, x.slot, command_k, 1'b0};
  assign entry_write   = enqueue || dh_ok;
  assign entry_address = is_dh ? ew.dh_entry : new_entry;
  assign nentry        = is_dh ? {with_dh(ew.dh_ccw), x.buffer} : {x.ccw, x.buffer};

  // LINK AND ENTRY SELECTS
  // The addresses that the operation in X may write are compared against the heads
  // in S5 and M, each candidate on its own ahead of the choice between them. The
  // history candidates are resolved in S5 as for DEV and EXCH.
  function automatic logic new_hit(logic [ENTRY_W-1:0] head);
    return is_credited ? head == {1'b1, free_out} : head == {1'b0, x.slot};
  endfunction

  function automatic logic link_hit(logic [ENTRY_W-1:0] head);
    return is_retry ? new_hit(head) : x_dev_sel_word ? head == w_dev.data.tail : head == x_dev_pre.tail;
  endfunction

  function automatic logic entry_hit(logic [ENTRY_W-1:0] head);
    return is_dh ? (x_exch_sel_word ? head == w_exch.data.dh_entry : head == x_exch_pre.dh_entry)
                 : new_hit(head);
  endfunction

  logic [3:1] link_pick, entry_pick;

  always_comb begin
    link_pick  = '0;
    entry_pick = '0;
    if (link_history_write[2] && link_history_address[2] == s5_head) link_pick = 3'b100;
    if (link_history_write[1] && link_history_address[1] == s5_head) link_pick = 3'b010;
    if (w_link.write && w_link.address == s5_head) link_pick = 3'b001;
    if (entry_history_write[2] && entry_history_address[2] == s5_head) entry_pick = 3'b100;
    if (entry_history_write[1] && entry_history_address[1] == s5_head) entry_pick = 3'b010;
    if (w_entry_write && w_entry_address == s5_head) entry_pick = 3'b001;
  end

  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      m_link_pick  <= '0;
      m_entry_pick <= '0;
    end else begin
      m_link_pick  <= s5.valid ? link_pick : '0;
      m_entry_pick <= s5.valid ? entry_pick : '0;
    end
    m_link_from_w  <= link_hit(s5_head);
    m_entry_from_w <= entry_hit(s5_head);
    x_link_from_w  <= link_hit(m_head);
    x_entry_from_w <= entry_hit(m_head);
  end

  // STAGE W
  // Events, records and pulses are formed here from registered decisions, which
  // keeps them out of X.
  typedef struct packed {
    logic enqueue, dh_ok, dispatch, head_retry, cpl_ok, cpl_live, cs_ok, cs_retry, cs_error;
    logic credit_raise, win_ok, good_end, early_end, end_protocol, end_check, abort_ok;
    logic resend_link, abort_record, slot_freed, replay, discard, no_entry, dropped;
    logic release_window, window_return, first_out, quiet, end_context, refused;
  } decision_t;

  decision_t          wd;
  logic               w_make_record, w_make_event, w_event_due, w_kick;
  logic [CCWIX_W-1:0] w_head_k, w_limit, w_last_k;
  logic [31:0]        w_sense, w_dispatches;
  logic [15:0]        w_ox;
  logic [DEV_W-1:0]   w_device;
  logic [WIN_W-1:0]   w_window_number;
  logic [SLOT_W-1:0]  w_slot;
  entry_t             w_record_entry;
  logic               w_flush;
  logic               w_ecc_corrected, w_ecc_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      w.valid         <= 1'b0;
      wd              <= '0;
      w_dev.write     <= 1'b0;
      w_exch.write    <= 1'b0;
      w_link.write    <= 1'b0;
      w_entry_write   <= 1'b0;
      w_free_push     <= 1'b0;
      w_ready_push    <= 1'b0;
      w_wait_push     <= 1'b0;
      w_make_record   <= 1'b0;
      w_kick          <= 1'b0;
      w_event_due     <= 1'b0;
      w_flush         <= 1'b0;
      w_ecc_corrected <= 1'b0;
      w_ecc_uncorrectable <= 1'b0;
    end else begin
      w               <= x;
      w_dev.write     <= dev_write;
      w_exch.write    <= exch_write;
      w_link.write    <= link_write;
      w_entry_write   <= entry_write;
      w_free_push     <= (pop_take && dw.head[ENTRY_W-1]) || x_is.ctx_step;
      w_kick          <= (early_end && em.dh_wait && !x_is.ctx_step && !is_pop) || sweep_kick
                      || (credited_ok && dh && marked);
      w_ready_push    <= list_device;
      w_wait_push     <= first_ok && cc;
      w_make_record   <= dispatch || abort_record || followed_abort;
      w_event_due     <= credit_raise || win_ok || (cpl_live && cs_retry) || early_end || good_end
                      || resend_link || first_refused || first_late;
      w_flush         <= x_is.back_loss;
      w_ecc_corrected <= ecc_corrected;
      w_ecc_uncorrectable <= ecc_uncorrectable || ecc_quiet;
      wd.enqueue        <= enqueue;
      wd.dh_ok          <= dh_ok;
      wd.dispatch       <= dispatch;
      wd.cpl_ok         <= cpl_ok;
      wd.cpl_live       <= cpl_live;
      wd.credit_raise   <= credit_raise;
      wd.win_ok         <= win_ok;
      wd.good_end       <= good_end;
      wd.early_end      <= early_end;
      wd.end_protocol   <= end_protocol;
      wd.end_check      <= end_check;
      wd.abort_ok       <= abort_ok;
      wd.end_context    <= end_context;
      wd.resend_link    <= resend_link;
      wd.abort_record   <= abort_record || followed_abort;
      wd.slot_freed     <= slot_freed;
      wd.replay         <= replay;
      wd.discard        <= pop_take && !dispatch;
      wd.no_entry       <= no_entry;
      wd.dropped        <= (is_cmd && !enqueue && !retry_bad && !no_entry) || (is_dh && !dh_ok)
                        || (is_ack && !ack_ok) || (is_abort && !abort_ok && !context_abort);
      wd.release_window <= release_window;
      wd.quiet          <= quiet;
      wd.refused        <= first_refused || first_late;
      wd.window_return  <= release_window || (is_win && !win_ok);
    end
    wd.head_retry     <= dw.head_retry;
    w_first           <= first_go;
    w_falls_set       <= falls_set;
    w_dh_set          <= first_ok || (credited_ok && dh);
    w_queued_zero     <= !first_ok && ((enqueue || pop_take) ? (x_is.pop ? queued_one : queued_full)
                                                             : queued_zero);
    w_queued_one      <= first_ok || ((enqueue || pop_take) ? (x_is.pop ? queued_two : queued_zero)
                                                            : queued_one);
    w_backend_zero    <= first_ok || sweep_back || ((dispatch || cpl_ok) ? (x_is.pop ? backend_full : backend_one)
                                                                         : backend_zero);
    w_backend_one     <= !first_ok && !sweep_back && ((dispatch || cpl_ok) ? (x_is.pop ? backend_zero : backend_two)
                                                                          : backend_one);
    w_raise           <= credit_raise;
    w_window          <= win_ok;
    w_head_new        <= retry_ok || (append && !dm.busy);
    wd.cs_ok          <= cs_ok;
    wd.cs_retry       <= cs_retry;
    wd.cs_error       <= cs_error;
    wd.first_out      <= ew.first_out;
    w_dev.address     <= x.dev_ix;
    w_dev.data        <= nd;
    w_exch.address    <= x_exch_address;
    w_exch.data       <= ne;
    w_link.address    <= link_address;
    w_link.data       <= nl;
    w_entry_address   <= entry_address;
    w_entry           <= nentry;
    w_free_entry      <= x_is.ctx_step ? x.slot : dw.head[9:0];
    w_ready_dev       <= x.dev_ix;
    w_head_k          <= dw.head_k;
    w_limit           <= ew.limit;
    w_last_k          <= is_first ? '0 : ew.last_k;
    w_sense           <= x.sense;
    w_dispatches      <= dw.dispatches;
    w_ox              <= is_first ? x.ox_id : ew.ox_id;
    w_device          <= device_number(is_first ? 9'(x.dev_ix) : ew.device);
    w_window_number   <= is_win ? x.window : ew.window;
    w_slot            <= x_exch_address;
    w_record_entry    <= entm;
  end

  assign wait_push      = w_wait_push;
  assign wait_push_data = w.slot;

  // WINDOW STATE
  // Every window is free after a recovery, also one held in an uncorrectable word.
  always_ff @(posedge clk) begin
    if (rst || ctx_done) window_busy <= '0;
    else
      for (int i = 0; i < WINDOWS; i++) begin
        if (wd.window_return && w_window_number == WIN_W'(i)) window_busy[i] <= 1'b0;
        if (go_win && window_grant[i]) window_busy[i] <= 1'b1;
      end
  end

  assign win_valid  = wd.win_ok || wd.release_window;
  assign win_assign = wd.win_ok;
  assign win_window = w_window_number;
  assign win_slot   = w_slot;
  assign free_valid = wd.slot_freed;
  assign free_slot  = w_slot;

  // EVENT
  // An exchange marked at a link loss sends nothing until the sweep after the
  // link's return reaches it. After a front loss the channel has ended it already
  // and accepts only its ST_LINK_ERROR, so an ending, credit or retry request made
  // in between is dropped here. The back-end loss sweep ends and marks every open
  // exchange in one step, and its ST_LINK_ERROR waits for the return sweep.
  slice_event_t w_event;

  assign w_make_event = w_event_due && !wd.quiet;

  always_comb begin
    w_event           = '0;
    w_event.kind      = EV_STATUS;
    w_event.slot      = w_slot;
    w_event.ox_id     = w_ox;
    w_event.device    = w_device;
    w_event.window    = w_window_number;
    w_event.ccw_index = w_last_k;
    if (wd.end_protocol)                 w_event.status = ST_PROTOCOL;
    else if (wd.end_check)               w_event.status = ST_UNIT_CHECK;
    else if (wd.abort_ok)                w_event.status = ST_ABORTED;
    else if (wd.good_end)                w_event.status = ST_GOOD;
    else if (wd.end_context)             w_event.status = ST_CONTEXT;
    else                                 w_event.status = ST_LINK_ERROR;
    if (wd.credit_raise) begin
      w_event.kind      = EV_CREDIT;
      w_event.ccw_index = w_limit + 1'b1;
    end else if (wd.win_ok) begin
      w_event.kind      = EV_CREDIT;
      w_event.ccw_index = CCWIX_W'(WINDOW) + CCWIX_W'(wd.first_out);
    end else if (wd.cpl_live && wd.cs_retry) begin
      w_event.kind      = EV_RETRY;
      w_event.ccw_index = w.k;
    end else if (wd.good_end || wd.end_protocol || wd.end_check) begin
      w_event.ccw_index = w.k;
      if (wd.end_check) w_event.sense = w_sense;
    end else if (wd.end_context) begin
      w_event.sense = w_sense;
    end
  end

  // RECORD
  record_t w_record, rec_out;

  always_comb begin
    w_record          = '0;
    w_record.dispatch = wd.dispatch;
    w_record.retry    = wd.dispatch && wd.head_retry;
    w_record.slot     = w_slot;
    w_record.device   = w_device;
    w_record.ox_id    = w_ox;
    if (wd.dispatch) begin
      w_record.k          = w_head_k;
      w_record.ccw        = w_record_entry.ccw;
      w_record.buffer     = w_record_entry.buffer;
      w_record.dispatches = w_dispatches;
      w_record.cycle      = cycle;
    end
  end

  // DEVICE KICKS
  // A device whose head waits for a data header is not listed. If the exchange of
  // that head ends, the head must still be discarded, so the device is kicked: an
  // operation that lists it again. A pop that ends the exchange lists the device
  // itself. The front-loss sweep kicks the device of every open exchange that
  // waits for a data header, because a pop may have left that head before the loss,
  // and a command with DH of a marked exchange kicks its device, because a head
  // with DH is not listed when it is queued.
  logic [DEV_IX_W-1:0] w_kick_device;

  always_ff @(posedge clk) w_kick_device <= DEV_IX_W'(ew.device);

  slice_fifo #(.WIDTH(DEV_IX_W), .DEPTH(OUT_DEPTH)) kick_fifo (
    .clk, .rst, .flush(ctx_flush), .push(w_kick), .push_data(w_kick_device),
    .out_valid(kick_valid), .out_data(kick_device), .take(go_kick), .count(kick_count));

  // BACK-END LOSS
  // From the fall of the back-end level until the loss op has passed W, the record FIFO is
  // kept empty and every record pushed is dropped. The loss op can wait behind a sweep or a
  // recovery that makes abort records, and with the link dead those would fill the FIFO and
  // stop the slice. A back-end that returns before the loss op arrives must not get them
  // either, because the loss op then clears the back-end counts they stand for.
  // The park manager counts the same falls in the same clock, and only a loss op taken after
  // the last of them carries this count. An older op that reaches W after a later fall leaves
  // the drop on.
  logic                   back_was_up, back_loss_due, records_dead;
  logic [BACK_FALL_W-1:0] back_falls;

  (* keep *)
  always_ff @(posedge clk)
    if (rst) back_was_up <= 1'b0;
    else back_was_up <= back_up;

  always_ff @(posedge clk)
    if (rst) begin
      back_loss_due <= 1'b0;
      back_falls    <= '0;
    end else begin
      if (back_was_up && !back_up) begin
        back_loss_due <= 1'b1;
        back_falls    <= back_falls + 1'b1;
      end else if (w_flush && w.k[BACK_FALL_W-1:0] == back_falls) back_loss_due <= 1'b0;
    end

  assign records_dead = !back_up || back_loss_due;
  assign rec_dropped  = w_make_record && records_dead;

  // RECORD AND EVENT FIFOS
  slice_fifo #(.WIDTH($bits(record_t)), .DEPTH(REC_DEPTH)) rec_fifo (
    .clk, .rst, .flush(w_flush || records_dead), .push(w_make_record && !records_dead), .push_data(w_record),
    .out_valid(rec_valid), .out_data(rec_out), .take(rec_ready), .count(rec_count));

  always_comb begin
    rec          = '0;
    rec[31:0]    = {rec_out.dispatch ? REC_DISPATCH : REC_ABORT, 3'b0, rec_out.retry, 12'b0,
                    2'(SLICE), rec_out.slot};
    rec[63:32]   = {rec_out.device, rec_out.k};
    rec[95:64]   = rec_out.ccw;
    rec[127:96]  = rec_out.buffer;
    rec[159:128] = {rec_out.ox_id, 16'b0};
    rec[191:160] = rec_out.dispatches;
    rec[255:224] = rec_out.cycle;
  end

  slice_fifo #(.WIDTH($bits(slice_event_t)), .DEPTH(OUT_DEPTH)) ev_fifo (
    .clk, .rst, .flush(1'b0), .push(w_make_event), .push_data(w_event),
    .out_valid(ev_valid), .out_data(ev), .take(ev_ready), .count(ev_count));

  // SLOT OF AN UNCORRECTABLE EXCH WORD
  // The counts of a slot whose EXCH word was uncorrectable are cleared once the slice has no
  // CCW at the back-end, and the slot is not freed before. Dispatch records made less
  // completions taken, cleared when a back-end loss empties the record FIFO.
  logic [15:0] outstanding;
  logic        outstanding_zero, clear_issued;

  always_ff @(posedge clk) begin
    if (rst || w_flush) outstanding <= '0;
    else outstanding <= outstanding + 16'(w_make_record && wd.dispatch && !records_dead) - 16'(go_cpl && outstanding != '0);
    outstanding_zero <= outstanding == '0;
  end

  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      exch_bad_x  <= 1'b0;
      exch_lost_x <= 1'b0;
    end else begin
      exch_bad_x  <= exch_used && exch_part_bad[1];
      exch_lost_x <= exch_used && exch_part_bad[1] && exch_part_bad[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_valid    <= 1'b0;
      clear_issued <= 1'b0;
    end else begin
      if (exch_bad_x && !bad_valid) begin
        bad_valid <= 1'b1;
        bad_slot  <= x_exch_address;
        bad_lost  <= exch_lost_x;
      end
      if (go_clear) clear_issued <= 1'b1;
      // A first command that opens the slot rewrites the whole word.
      if ((w.valid && w.kind == K_SWEEP && w.sweep == SW_CLEAR)
          || (bad_valid && w_first && w_exch.address == bad_slot)) begin
        bad_valid    <= 1'b0;
        clear_issued <= 1'b0;
      end
    end
  end

  assign clear_due = bad_valid && outstanding_zero && !clear_issued && !ctx_fence && !sweep_active;

  // EVENT PULSES
  always_comb begin
    events     = '0;
    events[0]  = wd.enqueue;
    events[1]  = wd.dh_ok;
    events[2]  = wd.dispatch;
    events[3]  = wd.dispatch && wd.head_retry;
    events[4]  = wd.cpl_ok;
    events[5]  = (wd.early_end || wd.good_end || wd.resend_link || wd.refused) && !wd.quiet;
    events[6]  = (wd.credit_raise || wd.win_ok) && !wd.quiet;
    events[7]  = wd.cpl_live && wd.cs_retry && !wd.quiet;
    events[8]  = wd.abort_record;
    events[9]  = wd.slot_freed;
    events[10] = wd.dropped;
    events[11] = wd.replay;
    events[12] = w_ecc_corrected;
    events[13] = w_ecc_uncorrectable;
    events[14] = wd.discard;
    events[15] = wd.no_entry || (wd.cpl_ok == 1'b0 && w.valid && w.kind == K_CPL);
  end
endmodule
