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
  output logic            ev_valid,
  input  logic            ev_ready,
  output slice_event_t    ev,
  output logic            free_valid,
  output logic [9:0]      free_slot,
  output logic            win_valid,
  output logic            win_assign,
  output logic [2:0]      win_window,
  output logic [9:0]      win_slot,
  input  logic [31:0]     cycle,
  output logic [15:0]     events
);
  localparam bit TAPE      = VARIANT == VARIANT_TAPE;
  localparam int DEVICES   = devices(VARIANT) / SLICES;
  localparam int DEV_IX_W  = $clog2(DEVICES);
  localparam int OUT_DEPTH = 16;
  localparam int INIT_LAST = ENTRIES - 1;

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
    logic [26:0]         spare;
    logic                open;
    logic                ended;        // ending status sent
    logic                acked;
    logic                marked;       // open at a front-link loss
    logic                end_seen;     // chain end delivered
    logic                win_held;
    logic                win_wait;     // in WAIT
    logic [WIN_W-1:0]    window;
    logic                retry_pending;
    logic                first_out;    // CCW 0 dispatched
    logic                dh_wait;
    logic [8:0]          device;       // device number divided by 4
    logic [15:0]         ox_id;
    logic [5:0]          queued;
    logic [9:0]          backend;
    logic [3:0]          status;
    logic [CCWIX_W-1:0]  limit;
    logic [CCWIX_W-1:0]  last_k;
    logic [ENTRY_W-1:0]  dh_entry;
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
    K_CMD, K_DATAHDR, K_ABORT, K_ACKED, K_LOSS, K_SWEEP, K_POP, K_CPL, K_WIN
  } kind_e;

  typedef enum logic [1:0] {
    SW_FRONT_LOSS, SW_FRONT_UP, SW_BACK_LOSS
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

  assign op_ready  = !init_busy && op_in_count != 2'd2;
  assign cpl_ready = !init_busy && cpl_in_count != 2'd2;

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
    .clk, .rst, .push(free_push), .push_data(free_push_data),
    .out_valid(free_out_valid), .out_data(free_out), .take(free_take),
    .corrected(free_ce), .uncorrectable(free_ue));

  slice_queue #(.DEPTH(DEVICES), .WIDTH(DEV_IX_W)) ready_queue (
    .clk, .rst, .push(ready_push), .push_data(ready_push_data),
    .out_valid(ready_out_valid), .out_data(ready_out), .take(ready_take),
    .corrected(ready_ce), .uncorrectable(ready_ue));

  slice_queue #(.DEPTH(SLOTS_PER_SLICE), .WIDTH(SLOT_W)) wait_queue (
    .clk, .rst, .push(wait_push), .push_data(wait_push_data),
    .out_valid(wait_out_valid), .out_data(wait_out), .take(wait_take),
    .corrected(wait_ce), .uncorrectable(wait_ue));

  assign ready_push      = w_ready_push;
  assign ready_push_data = w_ready_dev;

  // CREDIT WINDOWS
  logic [WINDOWS-1:0] window_busy;
  logic               window_free;
  logic [WIN_W-1:0]   window_pick;

  always_comb begin
    window_free = 1'b0;
    window_pick = '0;
    for (int w = WINDOWS - 1; w >= 0; w--)
      if (!window_busy[w]) begin
        window_free = 1'b1;
        window_pick = WIN_W'(w);
      end
  end

  // SWEEPS
  logic        sweep_active;
  sweep_e      sweep_kind;
  logic [SLOT_W-1:0] sweep_index;

  // STAGE REGISTERS
  pipe_t s1, s2, s3, s4, s5, x, w;
  pipe_t issue;
  logic  issue_go;

  // OUTPUT FIFOS
  logic [$clog2(OUT_DEPTH):0] rec_count, ev_count;
  logic [3:0]                 in_flight;
  logic                       room;

  assign in_flight = 4'(s1.valid) + 4'(s2.valid) + 4'(s3.valid) + 4'(s4.valid)
                   + 4'(s5.valid) + 4'(x.valid) + 4'(w.valid);
  assign room = (32'(rec_count) + 32'(in_flight) < OUT_DEPTH)
             && (32'(ev_count) + 32'(in_flight) < OUT_DEPTH);

  // ISSUE
  logic go_win, go_cpl, go_pop, go_sweep, go_op;
  logic op_is_loss;

  assign op_is_loss = op_in.kind == OP_FRONT_LOSS || op_in.kind == OP_FRONT_UP
                   || op_in.kind == OP_BACK_LOSS;

  always_comb begin
    go_win   = 1'b0;
    go_cpl   = 1'b0;
    go_pop   = 1'b0;
    go_sweep = 1'b0;
    go_op    = 1'b0;
    if (!init_busy && room) begin
      if (wait_out_valid && window_free) go_win = 1'b1;
      else if (cpl_in_valid) go_cpl = 1'b1;
      else if (ready_out_valid && !(sweep_active && sweep_kind == SW_BACK_LOSS)) go_pop = 1'b1;
      else if (sweep_active) go_sweep = 1'b1;
      else if (op_in_valid) go_op = 1'b1;
    end
  end

  assign issue_go   = go_win || go_cpl || go_pop || go_sweep || go_op;
  assign wait_take  = go_win;
  assign cpl_in_take = go_cpl;
  assign ready_take = go_pop;
  assign op_in_take = go_op;

  always_comb begin
    issue        = '0;
    issue.valid  = issue_go;
    issue.sweep  = sweep_kind;
    if (go_win) begin
      issue.kind   = K_WIN;
      issue.slot   = wait_out;
      issue.window = window_pick;
    end else if (go_cpl) begin
      issue.kind   = K_CPL;
      issue.slot   = cpl_in.slot;
      issue.dev_ix = cpl_in.device[DEV_IX_W+1:2];
      issue.dev_ok = cpl_in.device[1:0] == 2'(SLICE) && 32'(cpl_in.device) < devices(VARIANT);
      issue.k      = cpl_in.ccw_index;
      issue.status = cpl_in.status;
      issue.sense  = cpl_in.sense;
    end else if (go_pop) begin
      issue.kind   = K_POP;
      issue.dev_ix = ready_out;
      issue.dev_ok = 1'b1;
    end else if (go_sweep) begin
      issue.kind   = K_SWEEP;
      issue.slot   = sweep_index;
    end else begin
      case (op_in.kind)
        OP_CMD:        issue.kind = K_CMD;
        OP_DATAHDR:    issue.kind = K_DATAHDR;
        OP_ABORT:      issue.kind = K_ABORT;
        OP_ACKED:      issue.kind = K_ACKED;
        default:       issue.kind = K_LOSS;
      endcase
      case (op_in.kind)
        OP_FRONT_LOSS: issue.sweep = SW_FRONT_LOSS;
        OP_FRONT_UP:   issue.sweep = SW_FRONT_UP;
        default:       issue.sweep = SW_BACK_LOSS;
      endcase
      issue.slot   = op_in.slot;
      issue.dev_ix = op_in.device[DEV_IX_W+1:2];
      issue.dev_ok = op_in.device[1:0] == 2'(SLICE) && 32'(op_in.device) < devices(VARIANT);
      issue.first  = op_in.first;
      issue.retry  = op_in.retry;
      issue.ox_id  = op_in.ox_id;
      issue.k      = op_in.ccw_index;
      issue.ccw    = {op_in.command, op_in.ccw_flags, op_in.count};
      issue.buffer = op_in.buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_kind   <= SW_FRONT_LOSS;
      sweep_index  <= '0;
    end else if (go_op && op_is_loss) begin
      sweep_active <= 1'b1;
      sweep_kind   <= issue.sweep;
      sweep_index  <= '0;
    end else if (go_sweep) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == SLOT_W'(SLOTS_PER_SLICE - 1)) sweep_active <= 1'b0;
    end
  end

  // TABLES
  dev_t   dev_read, a_dev;
  exch_t  exch_read;
  link_t  link_read;
  entry_t entry_read;
  logic   dev_ce, dev_ue, exch_ce, exch_ue, link_ce, link_ue, entry_ce, entry_ue;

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
    .corrected(dev_ce), .uncorrectable(dev_ue),
    .write(init_busy ? 32'(init_index) < DEVICES : w_dev.write),
    .write_address(init_busy ? init_index[DEV_IX_W-1:0] : w_dev.address),
    .write_data(init_busy ? '0 : w_dev.data));

  assign a_exch_address = s3.kind == K_POP ? a_dev.head_slot : s3.slot;
  assign a_head         = a_dev.head;

  slice_table #(.DEPTH(SLOTS_PER_SLICE), .DATA_W($bits(exch_t)), .PARTS(2)) exch_table (
    .clk, .read_address(a_exch_address), .read_data(exch_read),
    .corrected(exch_ce), .uncorrectable(exch_ue),
    .write(init_busy ? !init_index[10] : w_exch.write),
    .write_address(init_busy ? init_index[9:0] : w_exch.address),
    .write_data(init_busy ? '0 : w_exch.data));

  slice_table #(.DEPTH(ENTRIES), .DATA_W($bits(link_t)), .PARTS(1)) link_table (
    .clk, .read_address(a_head), .read_data(link_read),
    .corrected(link_ce), .uncorrectable(link_ue),
    .write(init_busy || w_link.write),
    .write_address(init_busy ? init_index : w_link.address),
    .write_data(init_busy ? '0 : w_link.data));

  slice_table #(.DEPTH(ENTRIES), .DATA_W($bits(entry_t)), .PARTS(1)) entry_table (
    .clk, .read_address(a_head), .read_data(entry_read),
    .corrected(entry_ce), .uncorrectable(entry_ue),
    .write(init_busy || w_entry_write),
    .write_address(init_busy ? init_index : w_entry_address),
    .write_data(init_busy ? '0 : w_entry));

  // STAGES S1 TO X
  dev_t   s4_dev, s5_dev, x_dev_read;
  exch_t  x_exch_read;
  link_t  x_link_read;
  entry_t x_entry_read;
  logic [SLOT_W-1:0] s4_exch_address, s5_exch_address, x_exch_address;
  logic [ENTRY_W-1:0] s4_head, s5_head, x_head;
  logic   ecc_corrected, ecc_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      s1.valid <= 1'b0;
      s2.valid <= 1'b0;
      s3.valid <= 1'b0;
      s4.valid <= 1'b0;
      s5.valid <= 1'b0;
      x.valid  <= 1'b0;
    end else begin
      s1 <= issue;
      s2 <= s1;
      s3 <= s2;
      s4 <= s3;
      s5 <= s4;
      x  <= s5;
    end
  end

  always_ff @(posedge clk) begin
    a_dev           <= dev_read;
    s4_dev          <= a_dev;
    s5_dev          <= s4_dev;
    x_dev_read      <= s5_dev;
    s4_exch_address <= a_exch_address;
    s5_exch_address <= s4_exch_address;
    x_exch_address  <= s5_exch_address;
    s4_head         <= a_head;
    s5_head         <= s4_head;
    x_head          <= s5_head;
    x_exch_read     <= exch_read;
    x_link_read     <= link_read;
    x_entry_read    <= entry_read;
  end

  // ECC errors are counted only for words an operation uses.
  logic s2_uses_dev, s5_uses_exch, s5_uses_entry;

  assign s2_uses_dev   = s2.valid && (s2.kind == K_CMD || s2.kind == K_DATAHDR || s2.kind == K_POP
                                   || (TAPE && s2.kind == K_CPL));
  assign s5_uses_exch  = s5.valid && s5.kind != K_LOSS;
  assign s5_uses_entry = s5.valid && s5.kind == K_POP;

  always_ff @(posedge clk) begin
    ecc_corrected <= (s2_uses_dev && dev_ce) || (s5_uses_exch && exch_ce)
                   || (s5_uses_entry && (link_ce || entry_ce))
                   || free_ce || ready_ce || wait_ce;
    ecc_uncorrectable <= (s2_uses_dev && dev_ue) || (s5_uses_exch && exch_ue)
                       || (s5_uses_entry && (link_ue || entry_ue))
                       || free_ue || ready_ue || wait_ue;
  end

  // WRITE HISTORY
  dev_write_t  dev_history  [1:6];
  exch_write_t exch_history [1:3];
  link_write_t link_history [1:3];

  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      for (int i = 1; i <= 6; i++) dev_history[i].write <= 1'b0;
      for (int i = 1; i <= 3; i++) begin
        exch_history[i].write <= 1'b0;
        link_history[i].write <= 1'b0;
      end
    end else begin
      dev_history[1] <= w_dev;
      for (int i = 2; i <= 6; i++) dev_history[i] <= dev_history[i-1];
      exch_history[1] <= w_exch;
      link_history[1] <= w_link;
      for (int i = 2; i <= 3; i++) begin
        exch_history[i] <= exch_history[i-1];
        link_history[i] <= link_history[i-1];
      end
    end
  end

  // FORWARDING MERGE
  dev_t  dm;
  exch_t em;
  link_t lm;

  always_comb begin
    dm = x_dev_read;
    for (int i = 6; i >= 1; i--)
      if (dev_history[i].write && dev_history[i].address == x.dev_ix) dm = dev_history[i].data;
    if (w.valid && w_dev.write && w_dev.address == x.dev_ix) dm = w_dev.data;

    em = x_exch_read;
    for (int i = 3; i >= 1; i--)
      if (exch_history[i].write && exch_history[i].address == x_exch_address) em = exch_history[i].data;
    if (w.valid && w_exch.write && w_exch.address == x_exch_address) em = w_exch.data;

    lm = x_link_read;
    for (int i = 3; i >= 1; i--)
      if (link_history[i].write && link_history[i].address == x_head) lm = link_history[i].data;
    if (w.valid && w_link.write && w_link.address == x_head) lm = w_link.data;
  end

  // DECISIONS
  dev_t               nd;
  exch_t              ne;
  link_t              nl;
  entry_t             nentry;
  logic               dev_write, exch_write, link_write, entry_write;
  logic [ENTRY_W-1:0] link_address, entry_address;
  logic               list_device, free_entry, push_wait;
  logic               make_record, record_dispatch, record_retry;
  logic [CCWIX_W-1:0] record_k;
  logic               make_event;
  event_kind_e        event_kind;
  logic [3:0]         event_status;
  logic [CCWIX_W-1:0] event_k;
  logic [31:0]        event_sense;
  logic               slot_freed, window_event, window_assigned, window_return;
  logic [WIN_W-1:0]   window_number;
  logic               flush_records;
  logic [15:0]        pulse;
  logic               replay;
  logic               head_waits;
  logic [ENTRY_W-1:0] new_entry;
  logic               enqueue;
  logic               early_end;
  logic [3:0]         end_status;
  logic [CCWIX_W-1:0] end_k;
  logic [31:0]        end_sense;
  logic               exch_usable;

  assign exch_usable = em.open && !em.ended;

  always_comb begin
    nd              = dm;
    ne              = em;
    nl              = '0;
    nentry          = '0;
    dev_write       = 1'b0;
    exch_write      = 1'b0;
    link_write      = 1'b0;
    entry_write     = 1'b0;
    link_address    = '0;
    entry_address   = '0;
    list_device     = 1'b0;
    free_entry      = 1'b0;
    push_wait       = 1'b0;
    free_take       = 1'b0;
    make_record     = 1'b0;
    record_dispatch = 1'b0;
    record_retry    = 1'b0;
    record_k        = dm.head_k;
    make_event      = 1'b0;
    event_kind      = EV_STATUS;
    event_status    = ST_GOOD;
    event_k         = x.k;
    event_sense     = '0;
    slot_freed      = 1'b0;
    window_event    = 1'b0;
    window_assigned = 1'b0;
    window_return   = 1'b0;
    window_number   = em.window;
    flush_records   = 1'b0;
    pulse           = '0;
    replay          = 1'b0;
    head_waits      = 1'b0;
    new_entry       = '0;
    enqueue         = 1'b0;
    early_end       = 1'b0;
    end_status      = ST_GOOD;
    end_k           = em.last_k;
    end_sense       = '0;

    if (x.valid) begin
      case (x.kind)

        // COMMAND
        K_CMD: begin
          if (x.first) begin
            if (em.open || !x.dev_ok || x.k != '0) pulse[10] = 1'b1;
            else begin
              ne          = '0;
              ne.open     = 1'b1;
              ne.ox_id    = x.ox_id;
              ne.device   = 9'(x.dev_ix);
              ne.end_seen = !x.ccw[CCWF_CC];
              ne.win_wait = x.ccw[CCWF_CC];
              push_wait   = x.ccw[CCWF_CC];
              new_entry   = {1'b0, x.slot};
              enqueue     = 1'b1;
            end
          end else if (x.retry) begin
            if (!exch_usable || !x.dev_ok || em.device != 9'(x.dev_ix) || !em.first_out)
              pulse[10] = 1'b1;
            else if (em.retry_pending) begin
              early_end  = 1'b1;
              end_status = ST_PROTOCOL;
              end_k      = x.k;
            end else begin
              new_entry = {1'b0, x.slot};
              enqueue   = 1'b1;
            end
          end else begin
            if (!exch_usable || !x.dev_ok || em.device != 9'(x.dev_ix) || x.k > em.limit
                || em.dh_wait || em.end_seen || !em.win_held)
              pulse[10] = 1'b1;
            else if (!free_out_valid)
              pulse[15] = 1'b1;
            else begin
              free_take = 1'b1;
              new_entry = {1'b1, free_out};
              enqueue   = 1'b1;
            end
          end

          if (enqueue) begin
            entry_write   = 1'b1;
            entry_address = new_entry;
            nentry        = '{ccw: x.ccw, buffer: x.buffer};
            dev_write     = 1'b1;
            exch_write    = 1'b1;
            ne.queued     = ne.queued + 1'b1;
            pulse[0]      = 1'b1;

            if (x.retry) begin
              // A retried command goes in front of the head on its reserved entry.
              ne.retry_pending = 1'b1;
              if (dm.busy) begin
                link_write   = 1'b1;
                link_address = new_entry;
                nl           = '{next: dm.head, slot: dm.head_slot, k: dm.head_k, retry: dm.head_retry};
              end else
                nd.tail = new_entry;
              nd.busy       = 1'b1;
              nd.head       = new_entry;
              nd.head_slot  = x.slot;
              nd.head_k     = x.k;
              nd.head_retry = 1'b1;
              list_device   = !dm.listed;
            end else begin
              if (dm.busy) begin
                link_write   = 1'b1;
                link_address = dm.tail;
                nl           = '{next: new_entry, slot: x.slot, k: x.k, retry: 1'b0};
              end else begin
                nd.busy       = 1'b1;
                nd.head       = new_entry;
                nd.head_slot  = x.slot;
                nd.head_k     = x.k;
                nd.head_retry = 1'b0;
                list_device   = !dm.listed && !x.ccw[CCWF_DH];
              end
              nd.tail = new_entry;
              if (x.ccw[CCWF_DH]) begin
                ne.dh_wait  = 1'b1;
                ne.dh_entry = new_entry;
              end
              if (!x.ccw[CCWF_CC] && !x.first) begin
                ne.end_seen = 1'b1;
                if (em.win_held) begin
                  ne.win_held   = 1'b0;
                  window_event  = 1'b1;
                  window_return = 1'b1;
                end
              end
            end
          end
        end

        // DATA HEADER
        K_DATAHDR: begin
          if (!exch_usable || !x.dev_ok || em.device != 9'(x.dev_ix) || !em.dh_wait)
            pulse[10] = 1'b1;
          else begin
            exch_write = 1'b1;
            ne.dh_wait = 1'b0;
            pulse[1]   = 1'b1;
            if (dm.busy && dm.head == em.dh_entry && !dm.listed) begin
              dev_write   = 1'b1;
              list_device = 1'b1;
            end
          end
        end

        // DISPATCH POP
        K_POP: begin
          dev_write = 1'b1;
          if (!dm.busy || dm.head != x_head) begin
            // A retried command took the head after this pop read DEV.
            replay    = 1'b1;
            pulse[11] = 1'b1;
            if (dm.busy) list_device = 1'b1;
            else nd.listed = 1'b0;
          end else begin
            head_waits = exch_usable && em.dh_wait && em.dh_entry == dm.head;
            if (head_waits)
              nd.listed = 1'b0;
            else begin
              exch_write = 1'b1;
              ne.queued  = em.queued - 1'b1;
              free_entry = dm.head[ENTRY_W-1];
              if (exch_usable) begin
                make_record     = 1'b1;
                record_dispatch = 1'b1;
                record_retry    = dm.head_retry;
                nd.dispatches     = dm.dispatches + 1'b1;
                ne.backend      = em.backend + 1'b1;
                pulse[2]        = 1'b1;
                pulse[3]        = dm.head_retry;
                if (dm.head_retry) begin
                  ne.retry_pending = 1'b0;
                  if (TAPE) nd.hold = 1'b0;
                end else begin
                  ne.first_out = 1'b1;
                  if (em.win_held && !em.end_seen) begin
                    ne.limit   = em.limit + 1'b1;
                    make_event = 1'b1;
                    event_kind = EV_CREDIT;
                    event_k    = em.limit + 1'b1;
                    pulse[6]   = 1'b1;
                  end
                end
              end else
                pulse[14] = 1'b1;

              if (dm.head == dm.tail)
                nd.busy = 1'b0;
              else begin
                nd.head       = lm.next;
                nd.head_slot  = lm.slot;
                nd.head_k     = lm.k;
                nd.head_retry = lm.retry;
              end
              if (nd.busy) list_device = 1'b1;
              else nd.listed = 1'b0;
            end
          end
        end

        // COMPLETION
        K_CPL: begin
          if (!em.open || em.backend == '0)
            pulse[15] = 1'b1;
          else begin
            exch_write = 1'b1;
            ne.backend = em.backend - 1'b1;
            pulse[4]   = 1'b1;
            if (!em.ended) begin
              case (x.status)
                CS_OK: begin
                  ne.last_k = x.k;
                  if (em.end_seen && em.queued == '0 && ne.backend == '0 && !em.retry_pending) begin
                    make_event    = 1'b1;
                    event_status  = ST_GOOD;
                    ne.ended      = 1'b1;
                    ne.status     = ST_GOOD;
                    pulse[5]      = 1'b1;
                  end
                end
                CS_RETRY: begin
                  make_event = 1'b1;
                  event_kind = EV_RETRY;
                  pulse[7]   = 1'b1;
                end
                CS_ERROR: begin
                  early_end  = 1'b1;
                  end_status = ST_UNIT_CHECK;
                  end_k      = x.k;
                  end_sense  = x.sense;
                end
                default: ;
              endcase
            end
            if (TAPE && x.dev_ok) begin
              dev_write = 1'b1;
              if (x.status == CS_OK) nd.position = dm.position + 1'b1;
              if (x.status == CS_RETRY || x.status == CS_ERROR) begin
                nd.hold      = 1'b1;
                nd.hold_slot = x_exch_address;
              end
              if (x.status == CS_ABORTED) nd.hold = 1'b0;
            end
          end
        end

        // STATUS ACKNOWLEDGED
        K_ACKED: begin
          if (!em.open || !em.ended) pulse[10] = 1'b1;
          else begin
            exch_write = 1'b1;
            ne.acked   = 1'b1;
          end
        end

        // CONTROL ABORT
        K_ABORT: begin
          if (!exch_usable) pulse[10] = 1'b1;
          else begin
            early_end  = 1'b1;
            end_status = ST_ABORTED;
          end
        end

        // WINDOW ASSIGNMENT
        K_WIN: begin
          window_number = x.window;
          exch_write    = 1'b1;
          ne.win_wait   = 1'b0;
          if (exch_usable && em.win_wait) begin
            ne.win_held     = 1'b1;
            ne.window       = x.window;
            ne.limit        = CCWIX_W'(WINDOW) + CCWIX_W'(em.first_out);
            window_event    = 1'b1;
            window_assigned = 1'b1;
            make_event      = 1'b1;
            event_kind      = EV_CREDIT;
            event_k         = CCWIX_W'(WINDOW) + CCWIX_W'(em.first_out);
            pulse[6]        = 1'b1;
          end else
            window_return = 1'b1;
        end

        // LINK-LOSS START
        K_LOSS: flush_records = x.sweep == SW_BACK_LOSS;

        // SWEEP STEP
        K_SWEEP: begin
          if (em.open) begin
            case (x.sweep)
              SW_FRONT_LOSS:
                if (!(em.ended && em.acked)) begin
                  exch_write = 1'b1;
                  ne.marked  = 1'b1;
                end
              SW_FRONT_UP:
                if (em.marked) begin
                  exch_write = 1'b1;
                  ne.marked  = 1'b0;
                  if (em.ended) begin
                    make_event   = 1'b1;
                    event_status = ST_LINK_ERROR;
                    event_k      = em.last_k;
                    ne.status    = ST_LINK_ERROR;
                    ne.acked     = 1'b0;
                    pulse[5]     = 1'b1;
                  end else begin
                    early_end  = 1'b1;
                    end_status = ST_LINK_ERROR;
                  end
                end
              default:
                if (em.backend != '0) begin
                  exch_write = 1'b1;
                  ne.backend = '0;
                  if (!em.ended) begin
                    early_end  = 1'b1;
                    end_status = ST_LINK_ERROR;
                  end
                end
            endcase
          end
        end

        default: ;
      endcase

      // EARLY END
      if (early_end) begin
        exch_write    = 1'b1;
        ne.ended      = 1'b1;
        ne.acked      = 1'b0;
        ne.status     = end_status;
        make_event    = 1'b1;
        event_kind    = EV_STATUS;
        event_status  = end_status;
        event_k       = end_k;
        event_sense   = end_sense;
        pulse[5]      = 1'b1;
        if (em.win_held) begin
          ne.win_held   = 1'b0;
          window_event  = 1'b1;
          window_return = 1'b1;
        end
        if (ne.backend != '0 && !(x.kind == K_SWEEP && x.sweep == SW_BACK_LOSS)) begin
          make_record = 1'b1;
          pulse[8]    = 1'b1;
        end
      end

      // SLOT FREE CHECK
      if (exch_write && ne.open && ne.ended && ne.acked && ne.queued == '0 && ne.backend == '0
          && !ne.win_wait) begin
        ne         = '0;
        slot_freed = 1'b1;
        pulse[9]   = 1'b1;
      end

      if (list_device) nd.listed = 1'b1;
    end
  end

  // STAGE W
  logic              w_make_record, w_record_dispatch, w_record_retry;
  logic [CCWIX_W-1:0] w_record_k;
  logic [31:0]       w_record_ccw, w_record_buffer, w_record_dispatches;
  logic [15:0]       w_record_ox;
  logic [DEV_W-1:0]  w_record_device;
  logic              w_make_event;
  slice_event_t      w_event;
  logic              w_slot_freed, w_window_event, w_window_assigned, w_window_return;
  logic [WIN_W-1:0]  w_window_number;
  logic [SLOT_W-1:0] w_slot;
  logic              w_flush;
  logic [15:0]       w_pulse;
  logic              w_ecc_corrected, w_ecc_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      w.valid        <= 1'b0;
      w_dev.write    <= 1'b0;
      w_exch.write   <= 1'b0;
      w_link.write   <= 1'b0;
      w_entry_write  <= 1'b0;
      w_free_push    <= 1'b0;
      w_ready_push   <= 1'b0;
      w_wait_push    <= 1'b0;
      w_make_record  <= 1'b0;
      w_make_event   <= 1'b0;
      w_slot_freed   <= 1'b0;
      w_window_event <= 1'b0;
      w_window_return <= 1'b0;
      w_flush        <= 1'b0;
      w_pulse        <= '0;
    end else begin
      w               <= x;
      w_dev.write     <= x.valid && dev_write;
      w_dev.address   <= x.dev_ix;
      w_dev.data      <= nd;
      w_exch.write    <= x.valid && exch_write;
      w_exch.address  <= x_exch_address;
      w_exch.data     <= ne;
      w_link.write    <= x.valid && link_write;
      w_link.address  <= link_address;
      w_link.data     <= nl;
      w_entry_write   <= x.valid && entry_write;
      w_entry_address <= entry_address;
      w_entry         <= nentry;
      w_free_push     <= x.valid && free_entry;
      w_free_entry    <= dm.head[9:0];
      w_ready_push    <= x.valid && list_device;
      w_ready_dev     <= x.dev_ix;
      w_wait_push     <= x.valid && push_wait;
      w_make_record   <= x.valid && make_record;
      w_make_event    <= x.valid && make_event;
      w_slot_freed    <= x.valid && slot_freed;
      w_window_event  <= x.valid && window_event;
      w_window_return <= x.valid && window_return;
      w_flush         <= x.valid && flush_records;
      w_pulse         <= x.valid ? pulse : '0;
    end
    w_record_dispatch <= record_dispatch;
    w_record_retry    <= record_retry;
    w_record_k        <= record_k;
    w_record_ccw      <= x_entry_read.ccw;
    w_record_buffer   <= x_entry_read.buffer;
    w_record_dispatches <= dm.dispatches;
    w_record_ox       <= em.ox_id;
    w_record_device   <= device_number(em.device);
    w_event.kind      <= event_kind;
    w_event.slot      <= x_exch_address;
    w_event.ox_id     <= em.ox_id;
    w_event.status    <= event_status;
    w_event.ccw_index <= event_k;
    w_event.window    <= x.kind == K_WIN ? x.window : em.window;
    w_event.sense     <= event_sense;
    w_event.device    <= device_number(em.device);
    w_window_assigned <= window_assigned;
    w_window_number   <= window_number;
    w_slot            <= x_exch_address;
    w_ecc_corrected   <= ecc_corrected;
    w_ecc_uncorrectable <= ecc_uncorrectable;
  end

  assign wait_push      = w_wait_push;
  assign wait_push_data = w.slot;

  // WINDOW STATE
  always_ff @(posedge clk) begin
    if (rst) window_busy <= '0;
    else begin
      if (w_window_return) window_busy[w_window_number] <= 1'b0;
      if (go_win) window_busy[window_pick] <= 1'b1;
    end
  end

  assign win_valid  = w_window_event;
  assign win_assign = w_window_assigned;
  assign win_window = w_window_number;
  assign win_slot   = w_slot;
  assign free_valid = w_slot_freed;
  assign free_slot  = w_slot;

  // RECORD AND EVENT FIFOS
  record_t w_record, rec_out;

  always_comb begin
    w_record          = '0;
    w_record.dispatch = w_record_dispatch;
    w_record.retry    = w_record_retry;
    w_record.slot     = w_slot;
    w_record.device   = w_record_device;
    w_record.ox_id    = w_record_ox;
    if (w_record_dispatch) begin
      w_record.k        = w_record_k;
      w_record.ccw      = w_record_ccw;
      w_record.buffer   = w_record_buffer;
      w_record.dispatches = w_record_dispatches;
      w_record.cycle    = cycle;
    end
  end

  slice_fifo #(.WIDTH($bits(record_t)), .DEPTH(OUT_DEPTH)) rec_fifo (
    .clk, .rst, .flush(w_flush), .push(w_make_record), .push_data(w_record),
    .out_valid(rec_valid), .out_data(rec_out), .take(rec_ready), .count(rec_count));

  always_comb begin
    rec        = '0;
    rec[31:0]  = {rec_out.dispatch ? REC_DISPATCH : REC_ABORT, 3'b0, rec_out.retry, 12'b0,
                  2'(SLICE), rec_out.slot};
    rec[63:32] = {rec_out.device, rec_out.k};
    rec[95:64] = rec_out.ccw;
    rec[127:96] = rec_out.buffer;
    rec[159:128] = {rec_out.ox_id, 16'b0};
    rec[191:160] = rec_out.dispatches;
    rec[255:224] = rec_out.cycle;
  end

  logic [$clog2(OUT_DEPTH):0] ev_fill;

  slice_fifo #(.WIDTH($bits(slice_event_t)), .DEPTH(OUT_DEPTH)) ev_fifo (
    .clk, .rst, .flush(1'b0), .push(w_make_event), .push_data(w_event),
    .out_valid(ev_valid), .out_data(ev), .take(ev_ready), .count(ev_fill));

  assign ev_count = ev_fill;

  // EVENT PULSES
  always_comb begin
    events     = w_pulse;
    events[12] = w_ecc_corrected;
    events[13] = w_ecc_uncorrectable;
  end
endmodule
