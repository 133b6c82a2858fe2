// Unit testbench of the engine slice: channel, classifier and back-end agents with a scoreboard.
module slice_tb;
  import ficon_pkg::*;

  parameter int VARIANT = VARIANT_DISK;
  localparam bit TAPE    = VARIANT == VARIANT_TAPE;
  localparam int DEVICES = devices(VARIANT) / SLICES;
  localparam int MAX_EXCHANGES = 4096;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic            ready, op_valid, op_ready, cpl_valid, cpl_ready;
  slice_op_t       op;
  completion_t     cpl;
  logic            rec_valid, rec_ready, ev_valid, ev_ready;
  logic [255:0]    rec;
  slice_event_t    ev;
  logic            free_valid, win_valid, win_assign;
  logic [9:0]      free_slot, win_slot;
  logic [WIN_W-1:0] win_window;
  logic [31:0]     cycle;
  logic [15:0]     events;
  logic            front_up = 1'b1;
  logic            back_up = 1'b1;
  logic            rec_dropped;
  logic            ans_valid = 1'b0;
  replay_answer_t  ans = '0;
  logic            ans_taken;

  engine_slice #(.VARIANT(VARIANT), .SLICE(0)) dut (.*);

  // SCENARIO KNOBS
  string test_name;
  int    exchanges_total, concurrency, max_length, dh_percent;
  int    retry_permille, error_permille, abort_permille;
  int    device_span, rec_stall_percent, ev_stall_percent, ack_delay, cpl_latency;
  int    op_idle_percent;  // clocks in which the classifier offers no op
  int    front_loss_at, back_loss_at, ecc_at, listed_at, protocol_case, timeout;
  int    context_at;       // clock of a planted uncorrectable word, 0 for none
  int    back_loss_delay;  // clocks from detection, or from the front-up op, to a back-end loss, -1 for none
  int    back_outage_clocks;  // clocks from that loss to the back-end's return
  string context_store;    // dev, exch, link, entry, free, ready, wait, op, state, count or lost
  int    context_code;     // expected sense byte of every ST_CONTEXT, 0 to leave unchecked
  int    min_rate_x10;     // required CCWs/s in units of 100 k at 75 MHz, 0 for none
  bit    slot_reuse;

  // SCOREBOARD
  int errors = 0;
  int unsigned now = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("  error at clock %0d: %s", now, text);
  endfunction

  class Exchange;
    int id;
    int ox;
    int device;
    int length;
    bit dh[];
    int ccw_word[];
    int buffer[];
    int dh_buffer[];
    int slot = -1;
    int next_k = 0;
    bit dh_due = 0;
    int limit = 0;
    bit started = 0;
    bit ended = 0;
    bit ack_queued = 0;
    bit freed = 0;
    bit abort_sent = 0;
    bit unit_check_seen = 0;
    bit link_loss_expected = 0;
    bit back_held = 0;        // open at the back-end loss, link error after the return
    bit back_refused = 0;     // first command during the outage, link error at once
    int statuses = 0;
    int status = -1;
    int resends_allowed = 0;  // front-loss marks that found a status made and not acknowledged
    int status_k = -1;
    int retry_queue[$];
    int first_dispatches[];
    int retry_requests[];
    int retry_dispatches[];
    int next_first = 0;
    int pushed_first = 0;     // first dispatches at the slice's record push
    int last_credit = -1;
    int completions_ok = 0;
    int ack_time = 0;
    int offered = -1;         // first clock its first command is offered
    int dispatched = -1;      // clock of its first record at the port
    bit open_at_fall = 0;     // open without status at a back-end fall
    bit opened_in_race = 0;   // first command between that fall and its loss op
    bit front_marked = 0;     // open and not acknowledged at a front loss
    bit front_wait = 0;       // acknowledged only after a status made after the return
    int statuses_made = 0;    // statuses pushed in W
    int made_before_up = 0;   // of those, made before the front-up op was taken
    bit behind_loss = 0;      // FIRST command delivered after the slice took the front loss
    int behind_taken = -1;    // clock the slice took that FIRST command
    int behind_freed = -1;
    int windows_held = 0;
    bit lost = 0;             // state lost in both EXCH code words, no status expected
  endclass

  Exchange exchange[MAX_EXCHANGES];
  int      exchanges_started = 0;
  int      slot_owner[1024];
  int      free_slots[$];
  int      active[$];
  int      device_sequence[DEVICES];
  bit      sequence_resync[DEVICES];
  bit      status_pushed[1024];
  longint  delivery_order[DEVICES];
  longint  last_dispatch_order[DEVICES];
  int      statuses_seen = 0, records_seen = 0, credits_seen = 0, retries_seen = 0;
  int      front_marks = 0, resends_allowed = 0, resends_seen = 0;
  int      ecc_corrected_seen = 0, ecc_uncorrectable_seen = 0, replays_seen = 0, dropped_seen = 0;
  int      ccws_dispatched = 0;
  int      context_statuses = 0, recoveries = 0, fenced_dispatches = 0;
  bit      channel_stopped = 0, backend_stopped = 0, front_down = 0;
  int      first_op_time = -1, last_status_time = 0;
  bit      side_busy = 1;
  bit      back_outage = 0;       // between the loss and the return ops in the op queue
  bit      back_swept = 0;        // from the loss op in W to back_down cleared
  bit      back_returned = 0;     // return op in effect, back_down cleared
  bit      back_down_seen = 1;    // back_down a clock earlier
  int      back_held_count = 0, back_refused_count = 0;
  int      back_loss_time = -1, back_loss_taken = -1, records_dropped = 0;
  int      back_up_taken = -1;    // clock of the first return op at the port

  // OP PORT
  typedef struct {
    slice_op_t op;
    int        exchange;
    int        k;
    bit        is_command;
  } op_item_t;

  op_item_t op_queue[$];
  completion_t cpl_queue[$];

  function automatic slice_op_t blank_op(op_kind_e kind);
    slice_op_t o;
    o = '0;
    o.kind = kind;
    return o;
  endfunction

  // LOSS PENDING
  // A loss op carries the count of back-end falls when the park manager's op was taken. The
  // bench keeps the counts without a modulus, so a record may reach the back-end only when the
  // last loss op in W was taken after every fall so far, however many falls it waited behind.
  int back_falls = 0;          // level falls
  int back_falls_due = 0;      // falls counted as pending, from the edge after each
  int back_falls_covered = 0;  // falls covered by the last loss op in W
  int loss_ops_taken[$];       // falls covered by each loss op in the slice, oldest first
  int loss_ops_passed = 0;     // loss ops in W
  logic back_loss_pending;

  assign back_loss_pending = back_falls_due > back_falls_covered;

  function automatic slice_op_t loss_op(int falls);
    slice_op_t o;
    o = blank_op(OP_BACK_LOSS);
    o.ccw_index = CCWIX_W'(falls % (1 << BACK_FALL_W));
    return o;
  endfunction

  // The item keeps the unbounded count in k.
  function automatic void push_loss(int falls);
    op_queue.push_back('{op: loss_op(falls), exchange: -1, k: falls, is_command: 0});
  endfunction

  // FRONT-LOSS COUNT
  // As the park manager, the bench counts the falls of the front level it drives, stamps first commands
  // and acknowledgements with the count, the one before the fall while the level is low, and gives the
  // up op the count of its return.
  int front_falls = 0;

  function automatic logic [15:0] front_stamp();
    return 16'(front_up ? front_falls : front_falls - 1);
  endfunction

  // The level changes just after an edge, clear of the slice's sampling.
  task automatic front_level_fall();
    #1;
    front_up = 1'b0;
    front_falls++;
  endtask

  task automatic front_level_rise();
    slice_op_t o;
    #1;
    front_up = 1'b1;
    o = blank_op(OP_FRONT_UP);
    o.ccw_index = 16'(front_falls);
    op_queue.push_back('{op: o, exchange: -1, k: 0, is_command: 0});
  endtask

  function automatic void send_command(Exchange x, int k, bit retry);
    op_item_t item;
    item.op           = blank_op(OP_CMD);
    item.op.slot      = 10'(x.slot);
    item.op.first     = k == 0 && !retry;
    item.op.retry     = retry;
    item.op.credited  = k != 0 && !retry;
    item.op.ox_id     = 16'(x.ox);
    item.op.device    = 16'(x.device);
    item.op.ccw_index = item.op.first ? front_stamp() : 16'(k);
    item.op.command   = x.ccw_word[k][31:24];
    item.op.ccw_flags = x.ccw_word[k][23:16];
    if (retry) item.op.ccw_flags[CCWF_DH] = 1'b0;
    item.op.count     = x.ccw_word[k][15:0];
    item.op.buffer    = (retry && x.dh[k]) ? x.dh_buffer[k] : x.buffer[k];
    item.exchange     = x.id;
    item.k            = k;
    item.is_command   = !retry;
    op_queue.push_back(item);
  endfunction

  function automatic void send_simple(op_kind_e kind, Exchange x, int k);
    op_item_t item;
    item.op           = blank_op(kind);
    item.exchange     = -1;
    item.k            = k;
    item.is_command   = 0;
    if (x != null) begin
      item.op.slot      = 10'(x.slot);
      item.op.ox_id     = 16'(x.ox);
      item.op.device    = 16'(x.device);
      item.op.ccw_index = kind == OP_ACKED ? front_stamp() : 16'(k);
      item.op.buffer    = x.dh_buffer[k];
      item.exchange     = x.id;
    end
    op_queue.push_back(item);
  endfunction

  // CHANNEL AND CLASSIFIER AGENT
  function automatic void start_exchange(int forced_length = 0, int forced_device = -1, int forced_slot = -1);
    Exchange x;
    int length;
    x = new;
    x.id = exchanges_started;
    x.ox = 16'h1000 + exchanges_started;
    x.device = forced_device >= 0 ? forced_device : 4 * ($urandom % device_span);
    length = (max_length <= 1) ? 1 : 1 + ($urandom % max_length);
    if (min_rate_x10 != 0) length = max_length;
    if (forced_length != 0) length = forced_length;
    x.length = length;
    x.dh = new[length];
    x.ccw_word = new[length];
    x.buffer = new[length];
    x.dh_buffer = new[length];
    x.first_dispatches = new[length];
    x.retry_requests = new[length];
    x.retry_dispatches = new[length];
    for (int k = 0; k < length; k++) begin
      x.dh[k] = ($urandom % 100) < dh_percent;
      x.ccw_word[k] = {8'(8'h02 + k), 8'h00, 16'(k * 7 + x.id)};
      if (k != length - 1) x.ccw_word[k][CCWF_CC] = 1'b1;
      if (x.dh[k]) x.ccw_word[k][CCWF_DH] = 1'b1;
      x.buffer[k] = 32'h4000_0000 + x.id * 256 + k;
      x.dh_buffer[k] = 32'h5000_0000 + x.id * 256 + k;
    end
    if (forced_slot >= 0)
      foreach (free_slots[i])
        if (free_slots[i] == forced_slot) begin
          free_slots.delete(i);
          free_slots.push_front(forced_slot);
          break;
        end
    x.slot = free_slots.pop_front();
    slot_owner[x.slot] = x.id;
    x.started = 1;
    if (back_outage) begin
      x.back_refused = 1;
      x.link_loss_expected = 1;
      back_refused_count++;
    end
    exchange[x.id] = x;
    active.push_back(x.id);
    exchanges_started++;
    send_command(x, 0, 0);
    x.next_k = 1;
    x.dh_due = x.dh[0];
  endfunction

  // One IU per call from a randomly chosen exchange, in the classifier's per-exchange order.
  function automatic void channel_step();
    int n;
    int start;
    if (channel_stopped || op_queue.size() >= 2) return;
    n = active.size();
    if ((n < concurrency) && exchanges_started < exchanges_total && free_slots.size() != 0
        && ($urandom % 4 == 0 || n == 0)) begin
      start_exchange();
      return;
    end
    if (n == 0) return;
    start = $urandom % n;
    for (int i = 0; i < n; i++) begin
      Exchange x;
      x = exchange[active[(start + i) % n]];
      if (x.ended) continue;
      if (abort_permille != 0 && !x.abort_sent && x.next_k > 1 && ($urandom % 1000) < abort_permille) begin
        x.abort_sent = 1;
        send_simple(OP_ABORT, x, 0);
        return;
      end
      if (x.retry_queue.size() != 0) begin
        send_command(x, x.retry_queue.pop_front(), 1);
        return;
      end
      if (x.dh_due) begin
        send_simple(OP_DATAHDR, x, x.next_k - 1);
        x.dh_due = 0;
        return;
      end
      if (x.next_k < x.length && x.next_k < x.limit) begin
        send_command(x, x.next_k, 0);
        x.dh_due = x.dh[x.next_k];
        x.next_k++;
        return;
      end
    end
  endfunction

  // BACK-END AGENT
  typedef struct {
    int slot;
    int k;
    bit retry;
    int device;
    int arrival;
  } held_t;

  held_t backend_queue[DEVICES][$];
  int    hold_exchange_k[int];    // slot -> k awaited after CS_RETRY, -1 after CS_ERROR
  int    device_hold[DEVICES];    // tape: slot holding the device, -1 none
  int    backend_rr = 0;
  int    backend_outstanding[1024];
  int    force_retry_slot = -1;

  function automatic void complete(held_t r, logic [3:0] status, int sense);
    completion_t c;
    c.slot      = 10'(r.slot);
    c.ccw_index = 16'(r.k);
    c.device    = 16'(r.device);
    c.status    = status;
    c.sense     = sense;
    cpl_queue.push_back(c);
    backend_outstanding[r.slot]--;
  endfunction

  function automatic void backend_step();
    if (backend_stopped || cpl_queue.size() >= 2) return;
    for (int i = 0; i < DEVICES; i++) begin
      int d;
      d = (backend_rr + i) % DEVICES;
      for (int j = 0; j < backend_queue[d].size(); j++) begin
        held_t r;
        bit waiting;
        r = backend_queue[d][j];
        waiting = hold_exchange_k.exists(r.slot) && !(r.retry && hold_exchange_k[r.slot] == r.k);
        if (TAPE && device_hold[d] != -1 && !(r.retry && device_hold[d] == r.slot)) waiting = 1;
        if (waiting) continue;
        if (now < r.arrival + cpl_latency) break;
        backend_queue[d].delete(j);
        backend_rr = d + 1;
        if (r.retry && hold_exchange_k.exists(r.slot)) begin
          hold_exchange_k.delete(r.slot);
          device_hold[d] = -1;
        end
        begin
          int roll;
          roll = $urandom % 1000;
          if (roll < retry_permille || (r.slot == force_retry_slot && !r.retry)) begin
            hold_exchange_k[r.slot] = r.k;
            if (TAPE) device_hold[d] = r.slot;
            complete(r, CS_RETRY, 0);
          end else if (roll < retry_permille + error_permille) begin
            hold_exchange_k[r.slot] = -1;
            if (TAPE) device_hold[d] = r.slot;
            complete(r, CS_ERROR, 32'hE000_0000 + r.k);
          end else
            complete(r, CS_OK, 0);
        end
        return;
      end
    end
  endfunction

  function automatic void backend_abort(int slot);
    for (int d = 0; d < DEVICES; d++) begin
      for (int j = 0; j < backend_queue[d].size(); j++)
        if (backend_queue[d][j].slot == slot) begin
          complete(backend_queue[d][j], CS_ABORTED, 0);
          backend_queue[d].delete(j);
          j--;
        end
      if (device_hold[d] == slot) device_hold[d] = -1;
    end
    if (hold_exchange_k.exists(slot)) hold_exchange_k.delete(slot);
  endfunction

  function automatic void backend_drop_all();
    for (int d = 0; d < DEVICES; d++) begin
      backend_queue[d].delete();
      device_hold[d] = -1;
    end
    hold_exchange_k.delete();
    cpl_queue.delete();
    for (int s = 0; s < 1024; s++) backend_outstanding[s] = 0;
  endfunction

  // RECORD CHECKS
  int abort_records[1024];

  function automatic void check_record(logic [255:0] r);
    int slot, k, device;
    bit retry;
    Exchange x;
    slot   = int'(r[9:0]);
    retry  = r[RECF_RETRY];
    device = int'(r[63:48]);
    k      = int'(r[47:32]);
    if (r[11:10] != 2'd0) fail("record names another slice");
    if (slot_owner[slot] < 0) begin
      fail($sformatf("record for free slot %0d", slot));
      return;
    end
    x = exchange[slot_owner[slot]];
    if (x.back_held || x.back_refused)
      fail($sformatf("record for slot %0d, whose exchange the back-end loss ended", slot));
    if (device != x.device) fail($sformatf("record device %0d, exchange device %0d", device, x.device));
    if (r[159:144] != 16'(x.ox)) fail("record OX_ID");
    if (r[31:28] == REC_ABORT) begin
      abort_records[slot]++;
      if (r[95:64] != 0 || r[127:96] != 0 || r[191:160] != 0 || r[47:32] != 0)
        fail("abort record fields not zero");
      backend_abort(slot);
      return;
    end
    if (r[31:28] != REC_DISPATCH) begin
      fail("record type");
      return;
    end
    records_seen++;
    if (k >= x.length) begin
      fail($sformatf("record k %0d beyond chain of %0d", k, x.length));
      return;
    end
    if (r[95:64] != 32'(x.ccw_word[k]) && !(retry && r[95:64] == (32'(x.ccw_word[k]) & ~(32'd1 << CCWF_DH))))
      fail($sformatf("record CCW word %h, sent %h", r[95:64], x.ccw_word[k]));
    if (r[127:96] != 32'(x.dh[k] ? x.dh_buffer[k] : x.buffer[k])) fail("record buffer index");
    // Records flushed at a back-end loss were counted by the slice but never seen here.
    if (sequence_resync[device / 4] && int'(r[191:160]) > device_sequence[device / 4])
      device_sequence[device / 4] = int'(r[191:160]);
    sequence_resync[device / 4] = 0;
    if (int'(r[191:160]) != device_sequence[device / 4])
      fail($sformatf("device %0d sequence %0d, expected %0d", device, r[191:160], device_sequence[device / 4]));
    device_sequence[device / 4]++;
    if (retry) begin
      if (x.retry_dispatches[k] >= x.retry_requests[k]) fail($sformatf("retried dispatch of k %0d not requested", k));
      x.retry_dispatches[k]++;
    end else begin
      if (k != x.next_first) fail($sformatf("slot %0d first dispatch k %0d, expected %0d", slot, k, x.next_first));
      x.next_first = k + 1;
      x.first_dispatches[k]++;
    end
    ccws_dispatched++;
    backend_outstanding[slot]++;
    backend_queue[device / 4].push_back('{slot: slot, k: k, retry: retry, device: device, arrival: now});
  endfunction

  // EVENT CHECKS
  function automatic void check_event(slice_event_t e);
    Exchange x;
    if (slot_owner[e.slot] < 0) begin
      fail($sformatf("event for free slot %0d", e.slot));
      return;
    end
    x = exchange[slot_owner[e.slot]];
    if (x.lost) fail($sformatf("event kind %0d for slot %0d, whose state was lost", e.kind, e.slot));
    if (e.ox_id != 16'(x.ox)) fail("event OX_ID");
    case (e.kind)
      EV_CREDIT: begin
        credits_seen++;
        if (int'(e.ccw_index) <= x.last_credit) fail("credit limit not increasing");
        if (int'(e.ccw_index) > x.pushed_first + WINDOW)
          fail($sformatf("credit %0d above D + W = %0d", e.ccw_index, x.pushed_first + WINDOW));
        x.last_credit = int'(e.ccw_index);
        x.limit = int'(e.ccw_index);
      end
      EV_RETRY: begin
        retries_seen++;
        x.retry_requests[e.ccw_index]++;
        if (!x.ended) x.retry_queue.push_back(int'(e.ccw_index));
      end
      default: begin
        // Only a status made before a front loss and not acknowledged is sent again, once for
        // each loss and as ST_LINK_ERROR.
        if (x.statuses >= 1 && (x.statuses > x.resends_allowed || e.status != ST_LINK_ERROR))
          fail($sformatf("status %0d for slot %0d after status %0d, %0d resends allowed by front losses and %0d taken",
                         e.status, e.slot, x.status, x.resends_allowed, x.statuses - 1));
        else if (x.statuses >= 1) resends_seen++;
        statuses_seen++;
        x.statuses++;
        x.status = int'(e.status);
        x.status_k = int'(e.ccw_index);
        last_status_time = now;
        if (e.device != 16'(x.device)) fail("status device");
        if (e.status == ST_GOOD && e.ccw_index != 16'(x.length - 1))
          fail($sformatf("good status k %0d, chain end %0d", e.ccw_index, x.length - 1));
        if (e.status == ST_UNIT_CHECK && e.sense != 32'hE000_0000 + 32'(e.ccw_index))
          fail("unit check sense");
        if (e.status == ST_LINK_ERROR && !x.link_loss_expected) fail("unexpected link error status");
        if (x.front_wait && front_up_seen && x.statuses > x.made_before_up) x.front_wait = 0;
        if ((x.back_held || x.back_refused) && e.status != ST_LINK_ERROR)
          fail($sformatf("status %0d for slot %0d, whose exchange the back-end loss ended", e.status, e.slot));
        if (x.back_refused && e.ccw_index != 0) fail("link error of a refused first command with k not 0");
        if (e.status == ST_PROTOCOL && protocol_case == 0) fail("unexpected protocol status");
        if (e.status == ST_ABORTED && !x.abort_sent) fail("aborted status without an abort");
        if (e.status == ST_CONTEXT) context_statuses++;
        if (context_code != 0 && e.status == ST_CONTEXT && e.sense != {24'hECC000, 8'(context_code)})
          fail($sformatf("context status for slot %0d with sense %h", e.slot, e.sense));
        if (context_code != 0 && e.status != ST_CONTEXT && e.status != ST_GOOD
            && !(x.link_loss_expected && e.status == ST_LINK_ERROR))
          fail($sformatf("status %0d for slot %0d in a context test", e.status, e.slot));
        x.ended = 1;
        x.ack_time = now + ack_delay;
        x.ack_queued = 0;
      end
    endcase
  endfunction

  // Internal pushes give D when the slice decides a credit, and the order of a
  // status against the records of its exchange.
  always @(posedge clk)
    if (!rst) begin
      if (dut.w_make_record && dut.w_record.dispatch) begin
        if (status_pushed[dut.w_record.slot])
          fail($sformatf("dispatch for slot %0d after its status", dut.w_record.slot));
        if (!dut.w_record.retry && slot_owner[dut.w_record.slot] >= 0)
          exchange[slot_owner[dut.w_record.slot]].pushed_first++;
      end
      if (dut.w_make_event && dut.w_event.kind == EV_STATUS) status_pushed[dut.w_event.slot] = 1;
      if (free_valid) status_pushed[free_slot] = 0;

      // Front-loss sweep step in X. A status already made for its slot and not acknowledged
      // ahead of the loss op may be sent again.
      if (dut.x_is.mark) begin
        front_marks++;
        if (slot_owner[dut.x.slot] >= 0 && status_pushed[dut.x.slot]) begin
          Exchange marked;
          marked = exchange[slot_owner[dut.x.slot]];
          if (!marked.ack_queued) begin
            marked.resends_allowed++;
            resends_allowed++;
          end
        end
      end

      // Every exchange without a status when the loss op reaches W is held for a link error
      // after the return, and nothing is dispatched until the return op takes effect.
      if (dut.w_flush) begin
        back_swept = 1;
        loss_ops_passed++;
        if (loss_ops_taken.size() == 0) fail("loss op in W that the op port never took");
        else back_falls_covered = loss_ops_taken.pop_front();
        if (back_loss_taken < 0) back_loss_taken = int'(now);
        foreach (active[i]) begin
          Exchange x;
          x = exchange[active[i]];
          if (!status_pushed[x.slot] && !x.back_refused) begin
            x.back_held = 1;
            back_held_count++;
          end
        end
      end
      if (back_swept && dut.w_make_record && dut.w_record.dispatch)
        fail($sformatf("dispatch for slot %0d during the back-end outage", dut.w_record.slot));
      if (dut.w_make_event && dut.w_event.kind == EV_STATUS && slot_owner[dut.w_event.slot] >= 0
          && exchange[slot_owner[dut.w_event.slot]].back_held && !back_returned)
        fail($sformatf("link error for slot %0d before the back-end return", dut.w_event.slot));
      else if (back_swept && !dut.back_down) back_swept = 0;

      // The return op can wait in the slice's op input for a whole loss sweep, so the return
      // counts from the clock in which it clears back_down, not from the op port.
      if (back_down_seen && !dut.back_down) back_returned = 1;
      back_down_seen = dut.back_down;
    end

  // RECORD DROPS
  // Sampled between edges, where the testbench's link level and loss flag have settled.
  always @(negedge clk)
    if (!rst) begin
      if (rec_dropped && !dut.w_make_record) fail("record drop pulse without a record");
      if (dut.w_make_record && !back_up && !rec_dropped) fail("record made with the back-end down and not dropped");
      if (rec_dropped && back_up && !back_loss_pending) fail("record dropped with the back-end up and no loss op pending");
    end

  // ONE POP PER DEVICE
  // The pop decision relies on a device having at most one dispatch pop between S0 and W, so a pop
  // that enters S0 while another pop of its device is in flight fails the run.
`define SLICE_TB_SAME_POP(stage) (dut.stage.valid && dut.stage.kind == dut.issue.kind && dut.stage.dev_ix == dut.issue.dev_ix)
  int second_pops = 0;

  always @(posedge clk)
    if (!rst && dut.picked[2]) begin
      if (`SLICE_TB_SAME_POP(s1) || `SLICE_TB_SAME_POP(s2) || `SLICE_TB_SAME_POP(s3) || `SLICE_TB_SAME_POP(s4) ||
          `SLICE_TB_SAME_POP(s5) || `SLICE_TB_SAME_POP(m) || `SLICE_TB_SAME_POP(x) || `SLICE_TB_SAME_POP(w)) begin
        second_pops++;
        fail($sformatf("second dispatch pop of device index %0d entered S0 with one in flight", dut.issue.dev_ix));
      end
    end
`undef SLICE_TB_SAME_POP

  // FREE CHECK
  function automatic void check_free(int slot);
    Exchange x;
    if (slot_owner[slot] < 0) begin
      fail($sformatf("free of unused slot %0d", slot));
      return;
    end
    x = exchange[slot_owner[slot]];
    if (!x.ack_queued) fail($sformatf("slot %0d freed before its acknowledgement", slot));
    if (backend_outstanding[slot] != 0 && !backend_stopped)
      fail($sformatf("slot %0d freed with %0d CCWs at the back-end", slot, backend_outstanding[slot]));
    x.freed = 1;
    slot_owner[slot] = -1;
    // A freed slot is taken again first in some tests, as a parked exchange would take it.
    if (slot_reuse) free_slots.push_front(slot);
    else free_slots.push_back(slot);
    foreach (active[i])
      if (active[i] == x.id) begin
        active.delete(i);
        break;
      end
  endfunction

  // ACKNOWLEDGEMENTS
  function automatic void ack_step();
    if (front_down || op_queue.size() >= 2) return;
    foreach (active[i]) begin
      Exchange x;
      x = exchange[active[i]];
      if (x.ended && !x.ack_queued && now >= x.ack_time && !x.front_wait) begin
        x.ack_queued = 1;
        send_simple(OP_ACKED, x, 0);
        return;
      end
    end
  endfunction

  // DRIVERS
  bit op_offered = 1'b1;

  assign op_valid  = op_queue.size() != 0 && op_offered;
  assign op        = op_valid ? op_queue[0].op : '0;
  assign cpl_valid = cpl_queue.size() != 0;
  assign cpl       = cpl_valid ? cpl_queue[0] : '0;

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      now++;
      context_port_step();
      if (op_valid && op.kind == OP_CMD && op.first && op_queue[0].exchange >= 0) begin
        Exchange offered;
        offered = exchange[op_queue[0].exchange];
        if (offered != null && offered.offered < 0) offered.offered = int'(now);
      end
      if (op_valid && op_ready && op.kind == OP_BACK_UP && back_up_taken < 0) back_up_taken = int'(now);
      if (op_valid && op_ready && op.kind == OP_BACK_LOSS) loss_ops_taken.push_back(op_queue[0].k);
      if (op_valid && op_ready) begin
        if (first_op_time < 0 && op.kind == OP_CMD) first_op_time = now;
        op_queue.pop_front();
      end
      if (cpl_valid && cpl_ready) cpl_queue.pop_front();
      if (rec_valid && rec_ready) begin
        // A back-end that returns before the loss op reaches the slice has no state for the
        // records made before, and the loss op then clears the counts they stand for.
        if (back_loss_pending)
          fail($sformatf("record for slot %0d sent to the back-end after its loss and before the loss op reached W",
                         rec[9:0]));
        check_record(rec);
        if (slot_owner[int'(rec[9:0])] >= 0) begin
          Exchange dispatched;
          dispatched = exchange[slot_owner[int'(rec[9:0])]];
          if (dispatched != null && dispatched.dispatched < 0) dispatched.dispatched = int'(now);
        end
      end
      if (rec_dropped) records_dropped++;
      if (ev_valid && ev_ready) check_event(ev);
      if (free_valid) check_free(int'(free_slot));
      if (events[12]) ecc_corrected_seen++;
      if (events[13]) ecc_uncorrectable_seen++;
      if (events[11]) replays_seen++;
      if (events[10]) dropped_seen++;
      ack_step();
      channel_step();
      backend_step();
      rec_ready <= !backend_stopped && ($urandom % 100) >= rec_stall_percent;
      ev_ready  <= ($urandom % 100) >= ev_stall_percent;
      // Drawn only when used, so the other tests keep their random sequence
      if (op_idle_percent != 0 && !(op_valid && !op_ready)) op_offered <= ($urandom % 100) >= op_idle_percent;
    end
  end

  // ECC INJECTION
  // Flip one data bit of a live EXCH word and one of the DEV word of device 0, then a
  // double flip in the spare bits of the EXCH word that the next exchange takes.
  task automatic inject_ecc();
    int slot;
    // Traffic pauses first, so that no operation in flight rewrites the flipped word.
    channel_stopped = 1;
    backend_stopped = 1;
    repeat (100) @(posedge clk);
    slot = -1;
    foreach (active[i])
      if (!exchange[active[i]].ended) slot = exchange[active[i]].slot;
    if (slot >= 0) dut.exch_table.memory[slot][5] ^= 1'b1;
    dut.dev_table.memory[0][3] ^= 1'b1;
    if (free_slots.size() != 0) begin
      dut.exch_table.memory[free_slots[0]][72 + 60] ^= 1'b1;
      dut.exch_table.memory[free_slots[0]][72 + 61] ^= 1'b1;
    end
    $display("  injected ECC errors (live slot %0d, idle slot %0d)", slot, free_slots[0]);
    channel_stopped = 0;
    backend_stopped = 0;
  endtask

  // A double flip of the listed and busy bits of device 0's DEV word while the device waits in READY
  // with pops held back. The word is uncorrectable and used as read, so the next command for the
  // device finds its queue empty and lists it a second time.
  task automatic plant_listed();
    localparam int LISTED = 1 + CCWIX_W + SLOT_W;
    int commands;
    channel_stopped = 1;
    backend_stopped = 1;
    repeat (200) @(posedge clk);
    if (!dut.dev_table.memory[0][LISTED] || !dut.dev_table.memory[0][LISTED + 1] || !dut.ready_out_valid)
      fail("planted listing: device 0 not listed and busy in READY with pops held");
    dut.dev_table.memory[0][LISTED]     ^= 1'b1;
    dut.dev_table.memory[0][LISTED + 1] ^= 1'b1;
    $display("  flipped the listed and busy bits of device 0");
    commands = 0;
    channel_stopped = 0;
    while (commands == 0) begin
      @(posedge clk);
      if (events[0]) commands++;
    end
    repeat (20) @(posedge clk);
    backend_stopped = 0;
  endtask

  // CONTEXT ERRORS
  // A recovery starts when the fence rises, and no dispatch record may be made while its sweep runs.
  bit fence_q = 0;

  always @(posedge clk)
    if (!rst) begin
      fence_q <= dut.ctx_fence;
      if (dut.ctx_fence && !fence_q) recoveries++;
      if (dut.ctx_sweeping && dut.w_make_record && dut.w_record.dispatch) begin
        fenced_dispatches++;
        fail("dispatch record made during a context sweep");
      end
    end

  // Detection is the first uncorrectable event pulse. From the clock after it the op port must stay
  // closed for the sweep, 1,024 clocks plus one for each completion taken and each clock the event
  // or record port stalls, and it must open again within 32 clocks of that, as the top-level test
  // ecc checks.
  int context_detect = -1, context_reopen = -1, context_waiting = -1;
  int context_completions = 0, context_event_stalls = 0, context_record_stalls = 0;
  int context_early_ops = 0, context_first_early = -1;

  function automatic void context_port_step();
    if (context_at == 0 || context_store == "op") return;
    if (context_detect < 0) begin
      if (events[13]) context_detect = int'(now);
      return;
    end
    if (context_reopen >= 0) return;
    if (cpl_valid && cpl_ready) context_completions++;
    if (ev_valid && !ev_ready) context_event_stalls++;
    // Records wait for the link only while it is up. The slice drops them while it is down.
    if (rec_valid && !rec_ready && back_up) context_record_stalls++;
    if (op_valid && op_ready) begin
      if (int'(now) - context_detect < 1020) begin
        context_early_ops++;
        if (context_first_early < 0) context_first_early = int'(now) - context_detect;
      end else begin
        context_reopen = int'(now);
      end
    end else if (op_valid && context_waiting < 0) begin
      context_waiting = int'(now);
    end
  endfunction

  function automatic void context_port_checks();
    int bound;
    if (context_at == 0 || context_store == "op") return;
    $display("  op port: detection at clock %0d, reopened %0d clocks later, first op waiting at %0d, %0d completions, %0d event stalls and %0d record stalls meanwhile",
             context_detect, context_reopen < 0 ? -1 : context_reopen - context_detect,
             context_waiting < 0 ? -1 : context_waiting - context_detect, context_completions, context_event_stalls,
             context_record_stalls);
    if (context_detect < 0) begin
      fail("no uncorrectable event pulse");
      return;
    end
    if (context_early_ops != 0)
      fail($sformatf("op port took %0d ops during the context sweep, the first %0d clocks after detection",
                     context_early_ops, context_first_early));
    if (context_waiting < 0) begin
      fail("scenario not reached: no op waited at the op port during the context sweep");
      return;
    end
    bound = context_detect + 1024 + context_completions + context_event_stalls + context_record_stalls + 32;
    if (context_waiting > bound) bound = context_waiting + 4;
    if (context_reopen < 0 || context_reopen > bound)
      fail($sformatf("op port closed %0d clocks after detection, at most %0d expected",
                     context_reopen < 0 ? int'(now) - context_detect : context_reopen - context_detect,
                     bound - context_detect));
  endfunction

  // EXCH bits planted in
  localparam int STATE_BIT       = 143;  // acked, with open two bits up
  localparam int COUNT_BIT       = 34;   // a bit of the count
  localparam int DH_WAIT_BIT     = 130;
  localparam int UPPER_CHECK_BIT = 154;  // first check bit of the upper code word, as plant_error numbers it

  // The traffic stops as in the ECC tests, a double error is planted in a word that the next
  // operations read, and the traffic resumes. An op test sends OP_CONTEXT for one open exchange.
  task automatic plant_context();
    bit planted;
    int place, head, attempts;
    channel_stopped = 1;
    backend_stopped = 1;
    repeat (200) @(posedge clk);
    planted = 0;
    attempts = 0;
    while (!planted && attempts < 50) begin
      head = int'(dut.dev_table.memory[0][50:40]);
      case (context_store)
        "dev":   planted = dut.dev_table.plant_error(0, 40, 44);
        "exch":  foreach (active[i])
                   if (!planted && !exchange[active[i]].ended && exchange[active[i]].pushed_first != 0)
                     planted = dut.exch_table.plant_error(exchange[active[i]].slot, UPPER_CHECK_BIT, UPPER_CHECK_BIT + 3);
        "link":  planted = dut.ready_out_valid && dut.dev_table.memory[0][28] && dut.link_table.plant_error(head, 1, 2);
        "entry": planted = dut.ready_out_valid && dut.dev_table.memory[0][28] && dut.entry_table.plant_error(head, 0, 33);
        "free":  planted = dut.free_queue.plant_error(1, 0, 1);
        "ready": planted = dut.ready_queue.plant_error(1, 0, 2);
        "wait":  planted = dut.wait_queue.plant_error(1, 0, 9);
        "state", "count", "lost":
                 foreach (active[i])
                   if (!planted && !exchange[active[i]].ended && exchange[active[i]].pushed_first != 0)
                     planted = plant_state(exchange[active[i]]);
        "op":    foreach (active[i])
                   if (!planted && !exchange[active[i]].ended && exchange[active[i]].started) begin
                     op_item_t item;
                     item.op        = blank_op(OP_CONTEXT);
                     item.op.slot   = 10'(exchange[active[i]].slot);
                     item.op.buffer = 32'hECC0_0009;
                     item.exchange  = -1;
                     item.k         = 0;
                     item.is_command = 0;
                     op_queue.push_back(item);
                     planted = 1;
                     $display("  OP_CONTEXT for slot %0d", exchange[active[i]].slot);
                   end
        default: fail({"unknown store ", context_store});
      endcase
      if (!planted) begin
        // Let a little traffic in and try again.
        channel_stopped = 0;
        repeat (20) @(posedge clk);
        channel_stopped = 1;
        repeat (100) @(posedge clk);
      end
      attempts++;
    end
    if (!planted) fail({"no word to plant in for ", context_store});
    else $display("  planted an uncorrectable %s word", context_store);
    channel_stopped = 0;
    repeat (40) @(posedge clk);
    backend_stopped = 0;
  endtask

  // SLOT STATE
  // The open, ended and acknowledged bits are bits 143 to 145 of the upper code word, with a copy in
  // bits 31 to 33 of the lower one, which also holds the count (bits 34 to 49). Flipping bits 143 and
  // 145 makes the upper code word uncorrectable and changes the state it reads whichever of the three
  // bits is the open bit. A slot that has never been used gets the same flips, so that the sweep reads
  // it open. A lower code word in error starts a recovery when the exchange waits for its data header,
  // so the count test takes an exchange that does not.
  int state_slot = -1, free_probe = -1;

  function automatic bit plant_state(Exchange x);
    if (context_store == "count" && dut.exch_table.memory[x.slot][dut.exch_table.code_position(DH_WAIT_BIT)])
      return 0;
    if (context_store != "count" && !dut.exch_table.plant_error(x.slot, STATE_BIT, STATE_BIT + 2)) return 0;
    if (context_store != "state" && !dut.exch_table.plant_error(x.slot, COUNT_BIT, COUNT_BIT + 9)) return 0;
    state_slot = x.slot;
    for (int s = 0; s < 1024; s++) abort_records[s] = 0;
    if (context_store == "state") begin
      bit used [1024];
      for (int i = 0; i < exchanges_started; i++) used[exchange[i].slot] = 1;
      foreach (free_slots[i])
        if (!used[free_slots[i]] && free_slots[i] > free_probe) free_probe = free_slots[i];
      if (free_probe < 0 || !dut.exch_table.plant_error(free_probe, STATE_BIT, STATE_BIT + 2)) fail("no plant in a free slot");
    end
    if (context_store == "lost") begin
      x.lost = 1;
      foreach (active[i])
        if (active[i] == x.id) begin
          active.delete(i);
          break;
        end
    end
    $display("  planted in the EXCH word of slot %0d%s", x.slot,
             free_probe >= 0 ? $sformatf(" and of free slot %0d", free_probe) : "");
    return 1;
  endfunction

  // After the recovery the next exchange takes the free slot that the sweep read as open.
  task automatic reuse_free_probe();
    wait (context_reopen >= 0);
    foreach (free_slots[i])
      if (free_slots[i] == free_probe) begin
        free_slots.delete(i);
        free_slots.push_front(free_probe);
        break;
      end
  endtask

  function automatic void state_checks();
    bit reused;
    if (state_slot < 0) return;
    if (context_store != "count" && abort_records[state_slot] != 1)
      fail($sformatf("%0d abort records for slot %0d after the plant, 1 expected", abort_records[state_slot], state_slot));
    if (context_store == "lost" && slot_owner[state_slot] < 0) fail($sformatf("slot %0d freed after its state was lost", state_slot));
    if (free_probe >= 0) begin
      reused = 0;
      for (int i = 0; i < exchanges_started; i++)
        if (exchange[i].slot == free_probe && exchange[i].freed && exchange[i].status == ST_GOOD) reused = 1;
      if (!reused) fail($sformatf("free slot %0d was not admitted to and ended ST_GOOD after the recovery", free_probe));
    end
  endfunction

  // LINK LOSSES
  task automatic front_loss();
    channel_stopped = 1;
    front_down = 1;
    foreach (active[i]) begin
      Exchange x;
      x = exchange[active[i]];
      if (!x.ack_queued) x.link_loss_expected = 1;
    end
    front_level_fall();
    if (behind_test) behind_probes();
    repeat (3000) @(posedge clk);
    front_level_rise();
    // The channel abandons every open exchange and waits for its link error status.
    foreach (active[i]) begin
      Exchange x;
      x = exchange[active[i]];
      if (x.link_loss_expected) x.retry_queue.delete();
      if (x.link_loss_expected) x.ended = 1;
    end
    repeat (1200) @(posedge clk);
    front_down = 0;
    channel_stopped = 0;
    $display("  front link lost and restored");
  endtask

  // The level changes just after an edge, clear of the checks on either edge. A record may still
  // leave at the first edge after a fall, as the engine's record link takes one a clock after
  // its level falls and then clears it, so the loss counts as pending from just after that edge.
  task automatic back_level_fall_now();
    backend_stopped = 1;
    if (back_up) back_falls++;
    back_up = 1'b0;
    back_returned = 0;
    @(posedge clk) #1;
    back_falls_due = back_falls;
    backend_drop_all();
    for (int d = 0; d < DEVICES; d++) sequence_resync[d] = 1;
    foreach (active[i]) exchange[active[i]].link_loss_expected = 1;
  endtask

  task automatic back_level_fall();
    @(posedge clk) #1;
    back_level_fall_now();
  endtask

  // The channel goes on during the outage, so first commands reach the slice between the loss
  // and the return ops and must end at once.
  task automatic back_loss();
    #1;
    back_level_fall_now();
    push_loss(back_falls);
    back_outage = 1;
    wait (dut.sweep_active);
    wait (!dut.sweep_active);
    repeat (3000) @(posedge clk);
    back_up = 1'b1;
    op_queue.push_back('{op: blank_op(OP_BACK_UP), exchange: -1, k: 0, is_command: 0});
    back_outage = 0;
    wait (back_returned);
    backend_stopped = 0;
    $display("  back-end link lost and restored, %0d exchanges held, %0d first commands refused",
             back_held_count, back_refused_count);
    if (back_held_count == 0 || back_refused_count == 0) fail("back-end loss reached no exchange");
  endtask

  // A back-end loss that meets a sweep or a recovery. The loss op waits in the op port until the
  // sweep in progress ends, and it must reach the slice before the link can return: a back-end
  // outage lasts at least 1 us of clock and a 68 us training scan, 5,175 engine clocks.
  localparam int BACK_OUTAGE_MIN = 5175;

  task automatic back_loss_now();
    #1;
    back_loss_time = int'(now);
    back_level_fall_now();
    push_loss(back_falls);
    back_outage = 1;
    $display("  back-end link lost at clock %0d", back_loss_time);
  endtask

  // The record link opens with the level, as in the engine, whether or not the loss op has
  // reached the slice.
  task automatic back_return();
    back_up = 1'b1;
    backend_stopped = 0;
    op_queue.push_back('{op: blank_op(OP_BACK_UP), exchange: -1, k: 0, is_command: 0});
    back_outage = 0;
    $display("  back-end link restored at clock %0d, loss op in W %0d clocks after the loss, %0d records dropped, %0d exchanges held, %0d first commands refused",
             now, back_loss_taken < 0 ? -1 : back_loss_taken - back_loss_time, records_dropped,
             back_held_count, back_refused_count);
  endtask

  function automatic void back_loss_checks();
    if (back_loss_time < 0) begin
      fail("scenario not reached: no back-end loss");
      return;
    end
    if (back_loss_taken < 0 || back_loss_taken - back_loss_time > BACK_OUTAGE_MIN)
      fail($sformatf("loss op reached W %0d clocks after the back-end loss, more than the shortest outage of %0d",
                     back_loss_taken < 0 ? -1 : back_loss_taken - back_loss_time, BACK_OUTAGE_MIN));
  endfunction

  // RETURN SWEEP AT ENGINE START
  // A CCW that arrives after a link returns waits at most one clock for the return sweep
  // (specification, "Latency"), so a first command may take one clock more than on the idle slice.
  localparam int SWEEP_MARGIN  = 1;
  localparam int PROBE_SPACING = 101;  // odd to meet both phases of the sweep's turn, and longer than a probe's exchange

  int sweep_probes[$], idle_probes[$];
  int sweep_began = -1, sweep_ended = -1;

  task automatic start_sweep_probe();
    int idle_worst, idle_best, sweep_worst, met;
    Exchange x;

    // Probes during the sweep
    fork
      begin
        wait (dut.sweep_active);
        sweep_began = int'(now);
        wait (!dut.sweep_active);
        sweep_ended = int'(now);
      end
    join_none
    op_queue.push_back('{op: blank_op(OP_BACK_UP), exchange: -1, k: 0, is_command: 0});
    start_exchange(1, 4);
    sweep_probes.push_back(exchanges_started - 1);
    wait (dut.sweep_active);
    while (dut.sweep_active) begin
      repeat (PROBE_SPACING) @(posedge clk);
      if (!dut.sweep_active) break;
      start_exchange(1, 4 * (sweep_probes.size() + 1));
      sweep_probes.push_back(exchanges_started - 1);
    end

    // Probes on the idle slice
    repeat (PROBE_SPACING) @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      start_exchange(1, 4 * (sweep_probes.size() + i + 1));
      idle_probes.push_back(exchanges_started - 1);
      repeat (PROBE_SPACING) @(posedge clk);
    end

    // Bound
    idle_worst = 0;
    idle_best = 1 << 30;
    foreach (idle_probes[i]) begin
      x = exchange[idle_probes[i]];
      if (x.dispatched < 0 || x.offered < 0) begin
        fail($sformatf("idle probe on slot %0d never dispatched", x.slot));
        continue;
      end
      if (x.dispatched - x.offered > idle_worst) idle_worst = x.dispatched - x.offered;
      if (x.dispatched - x.offered < idle_best) idle_best = x.dispatched - x.offered;
    end
    sweep_worst = 0;
    met = 0;
    foreach (sweep_probes[i]) begin
      int latency;
      bit met_sweep;
      x = exchange[sweep_probes[i]];
      if (x.dispatched < 0 || x.offered < 0) begin
        fail($sformatf("sweep probe on slot %0d never dispatched", x.slot));
        continue;
      end
      latency = x.dispatched - x.offered;
      met_sweep = sweep_ended < 0 || x.offered < sweep_ended;
      if (met_sweep) met++;
      if (!x.ended || x.status != ST_GOOD)
        fail($sformatf("sweep probe on slot %0d ended %0d with status %0d", x.slot, x.ended, x.status));
      if (latency > sweep_worst) sweep_worst = latency;
      $display("  sweep probe %0d: offered %0d clocks after the return op, %sdispatched after %0d clocks",
               i, x.offered - back_up_taken, met_sweep ? "in the sweep, " : "", latency);
      if (latency > idle_worst + SWEEP_MARGIN)
        fail($sformatf("first command on slot %0d took %0d clocks in the return sweep, idle slice %0d, margin %0d",
                       x.slot, latency, idle_worst, SWEEP_MARGIN));
    end
    x = exchange[sweep_probes[0]];
    $display("  start sweep: first command dispatched %0d clocks after the return op (%0d from its offer), sweep worst %0d, idle %0d to %0d, bound %0d, sweep from %0d to %0d clocks after the return op",
             x.dispatched - back_up_taken, x.dispatched - x.offered, sweep_worst, idle_best, idle_worst,
             idle_worst + SWEEP_MARGIN, sweep_began - back_up_taken, sweep_ended - back_up_taken);
    if (x.offered != back_up_taken + 1 || sweep_began < 0 || sweep_ended < 0)
      fail("scenario not reached: first command not offered in the clock after the return op, or no return sweep");
    if (met < 2) fail($sformatf("scenario not reached: %0d probes met the sweep", met));
    exchanges_total = exchanges_started;
  endtask

  // Front link lost and restored with the channel stopped, and the back-end lost a few clocks
  // after the front-up sweep starts, while it ends exchanges that need abort records.
  task automatic back_loss_in_sweep();
    channel_stopped = 1;
    front_down = 1;
    foreach (active[i]) begin
      Exchange x;
      x = exchange[active[i]];
      if (!x.ack_queued) x.link_loss_expected = 1;
    end
    front_level_fall();
    repeat (3000) @(posedge clk);
    front_level_rise();
    foreach (active[i]) begin
      Exchange x;
      x = exchange[active[i]];
      if (x.link_loss_expected) x.retry_queue.delete();
      if (x.link_loss_expected) x.ended = 1;
    end
    wait (dut.sweep_active && dut.sweep_shared && !dut.front_down);
    repeat (back_loss_delay) @(posedge clk);
    $display("  front-up sweep at slot %0d, record FIFO %0d words", dut.sweep_index, dut.rec_count);
    back_loss_now();
    channel_stopped = 0;
    repeat (back_outage_clocks) @(posedge clk);
    back_return();
    front_down = 0;
  endtask

  // The back-end lost a few clocks after an uncorrectable word is detected.
  task automatic back_loss_in_recovery();
    wait (context_detect >= 0);
    repeat (back_loss_delay) @(posedge clk);
    back_loss_now();
    repeat (back_outage_clocks) @(posedge clk);
    back_return();
  endtask

  // TWO FALLS BEFORE ONE LOSS OP
  // The park manager offers its ops to the classifier only in clocks free of IUs, and a second
  // fall before the first loss op is taken leaves one loss op pending. Here the level falls and
  // rises twice before that op arrives, then a long outage follows once traffic has run again.
  localparam int TWICE_OUTAGE = 150, TWICE_GAP = 150, TWICE_OP_DELAY = 150;

  int twice_drops_up = 0, twice_return_index = -1, twice_after_return = 0;
  int twice_sent_at_fall = 0, twice_queued_at_fall = 0;
  bit twice_quiet = 0;

  always @(posedge clk)
    if (!rst) begin
      if (rec_dropped && back_up) twice_drops_up++;
      // Held exchanges stay quiet until the return sweep has begun.
      if (twice_quiet && dut.w_make_event && dut.w_event.kind == EV_STATUS && slot_owner[dut.w_event.slot] >= 0
          && exchange[slot_owner[dut.w_event.slot]].back_held)
        fail($sformatf("status for slot %0d before the return sweep", dut.w_event.slot));
    end

  task automatic back_level_rise();
    @(posedge clk) #1;
    back_up = 1'b1;
    backend_stopped = 0;
  endtask

  function automatic void back_twice_start();
    foreach (active[i]) begin
      Exchange x;
      x = exchange[active[i]];
      twice_sent_at_fall += backend_outstanding[x.slot];
      twice_queued_at_fall += x.next_k - x.pushed_first;
    end
    back_loss_time = int'(now);
    $display("  back-end level falls at clock %0d, %0d CCWs at the back-end, %0d delivered and not dispatched",
             now, twice_sent_at_fall, twice_queued_at_fall);
    if (twice_sent_at_fall == 0 || twice_queued_at_fall == 0)
      fail("scenario not reached: no CCW at the back-end or queued at the first fall");
  endfunction

  // A later outage with its own loss op, once traffic has run again
  task automatic back_twice_last();
    repeat (4000) @(posedge clk);
    back_loss_taken = -1;
    back_loss_time = int'(now);
    back_level_fall();
    push_loss(back_falls);
    back_outage = 1;
    repeat (3000) @(posedge clk);
    back_return();
    wait (back_returned);
    twice_after_return = exchanges_started;
  endtask

  task automatic back_twice();
    int drops_first_rise;
    back_twice_start();

    back_level_fall();
    repeat (TWICE_OUTAGE) @(posedge clk);
    back_level_rise();
    repeat (TWICE_GAP) @(posedge clk);
    drops_first_rise = twice_drops_up;
    back_level_fall();
    repeat (TWICE_OUTAGE) @(posedge clk);
    back_level_rise();
    repeat (TWICE_OP_DELAY) @(posedge clk);
    $display("  records dropped with the link up: %0d after the first return, %0d after the second",
             drops_first_rise, twice_drops_up - drops_first_rise);
    if (drops_first_rise == 0 || twice_drops_up == drops_first_rise)
      fail("scenario not reached: no record made while the link was up before the loss op");
    if (!back_loss_pending) fail("loss op reached W before it was sent");
    foreach (active[i]) exchange[active[i]].link_loss_expected = 1;
    push_loss(back_falls);
    op_queue.push_back('{op: blank_op(OP_BACK_UP), exchange: -1, k: 0, is_command: 0});
    wait (!back_loss_pending);
    $display("  merged loss op in W at clock %0d, %0d clocks after the first fall", back_loss_taken,
             back_loss_taken - back_loss_time);
    twice_quiet = 1;
    wait (back_returned);
    twice_return_index = exchanges_started;
    $display("  return op in effect at clock %0d, %0d exchanges held", now, back_held_count);
    wait (dut.sweep_active && dut.sweep_shared);
    twice_quiet = 0;
    if (back_held_count == 0) fail("scenario not reached: the merged loss op held no exchange");

    back_twice_last();
  endtask

  // TWO FALLS WITH TWO LOSS OPS
  // Once the classifier has taken the first loss op, a second fall gets a loss op of its own.
  // The first op can then reach W during the second outage, and the slice must go on dropping
  // records until the second op has passed W, also after the link has returned.
  localparam int OPS_SECOND_DELAY = 1500;

  bit ops_second_due = 0;
  int ops_made_up = 0, ops_sent = 0, ops_first_up = -1;

  always @(posedge clk)
    if (!rst && ops_second_due) begin
      if (dut.w_make_record && back_up) begin
        ops_made_up++;
        if (ops_first_up < 0) ops_first_up = int'(now);
      end
      if (rec_valid && rec_ready) ops_sent++;
    end

  task automatic back_twice_ops();
    int second_fall, second_rise, first_falls, passed_before;
    back_twice_start();

    back_level_fall();
    first_falls = back_falls;
    repeat (TWICE_OUTAGE) @(posedge clk);
    back_level_rise();
    repeat (TWICE_GAP) @(posedge clk);
    back_level_fall();
    second_fall = int'(now);

    // First loss and return ops. The first loss op was taken before the second fall, so it
    // carries the count of the first.
    if (!back_loss_pending) fail("loss op reached W before it was sent");
    foreach (active[i]) exchange[active[i]].link_loss_expected = 1;
    passed_before = loss_ops_passed;
    push_loss(first_falls);
    op_queue.push_back('{op: blank_op(OP_BACK_UP), exchange: -1, k: 0, is_command: 0});
    wait (loss_ops_passed > passed_before);
    $display("  first loss op in W at clock %0d, %0d clocks after the second fall", back_loss_taken,
             back_loss_taken - second_fall);
    if (back_up) fail("scenario not reached: the link returned before the first loss op reached W");
    if (!back_loss_pending) fail("first loss op covered the second fall");
    ops_second_due = 1;
    twice_quiet = 1;
    fork
      begin
        wait (back_returned);
        wait (dut.sweep_active && dut.sweep_shared);
        twice_quiet = 0;
        $display("  first return sweep at clock %0d, %0d exchanges held", now, back_held_count);
      end
      begin
        repeat (TWICE_OUTAGE) @(posedge clk);
        back_level_rise();
        second_rise = int'(now);
      end
    join
    if (back_held_count == 0) fail("scenario not reached: the first loss op held no exchange");

    // Second loss and return ops, with the link up
    repeat (OPS_SECOND_DELAY) @(posedge clk);
    foreach (active[i]) exchange[active[i]].link_loss_expected = 1;
    back_returned = 0;
    push_loss(back_falls);
    op_queue.push_back('{op: blank_op(OP_BACK_UP), exchange: -1, k: 0, is_command: 0});
    wait (!back_loss_pending);
    ops_second_due = 0;
    $display("  second loss op in W at clock %0d, %0d clocks after the second return", now, int'(now) - second_rise);
    $display("  with the link up before it: %0d records made, %0d sent to the back-end, first made at clock %0d",
             ops_made_up, ops_sent, ops_first_up);
    if (ops_made_up == 0) fail("scenario not reached: no record made with the link up before the second loss op");
    twice_quiet = 1;
    twice_return_index = exchanges_started;
    wait (back_returned);
    wait (dut.sweep_active && dut.sweep_shared);
    twice_quiet = 0;

    back_twice_last();
  endtask

  // One ST_LINK_ERROR for each exchange held or refused, and every other exchange completes.
  function automatic void back_twice_checks();
    int normal_after_return, normal_after_last;
    normal_after_return = 0;
    normal_after_last = 0;
    for (int i = 0; i < exchanges_started; i++) begin
      Exchange x;
      x = exchange[i];
      if (x.back_held || x.back_refused) begin
        if (x.statuses != 1 || x.status != ST_LINK_ERROR)
          fail($sformatf("exchange %0d (slot %0d) of an outage: %0d statuses, last %0d", i, x.slot, x.statuses, x.status));
      end else begin
        if (x.statuses != 1 || x.status != ST_GOOD)
          fail($sformatf("exchange %0d (slot %0d) outside the outages: %0d statuses, last %0d", i, x.slot, x.statuses, x.status));
        if (i >= twice_return_index && i < twice_after_return) normal_after_return++;
        if (i >= twice_after_return) normal_after_last++;
      end
    end
    $display("  %0d and %0d exchanges completed after the two returns, %0d slots free",
             normal_after_return, normal_after_last, free_slots.size());
    if (twice_return_index < 0 || normal_after_return == 0 || normal_after_last == 0)
      fail("scenario not reached: no traffic completed after a return");
    if (free_slots.size() != 1024) fail($sformatf("%0d slots free at the end", free_slots.size()));
  endfunction

  // MANY FALLS BEHIND ONE LOSS OP
  // The first fall's loss op is taken at once and then waits, as it can behind a front-up sweep
  // that the front link's XOFF holds, while 16 further falls and returns follow, each with a
  // loss op and a return op taken after it. With a 4-bit count the first op would carry the
  // slice's count after the last fall. The outages and the gaps between them are compressed to
  // 150 clocks, against at least 5,175 engine clocks for a real outage. Once the level is up
  // for good the ops are offered in order, a loss and return pair at a time, with traffic
  // between the pairs as the classifier passes the IUs that it took between them.
  localparam int MANY_FALLS = 17, MANY_PAIR_GAP = 300;

  bit many_watch = 0;
  int many_made_up = 0, many_sent = 0;

  always @(posedge clk)
    if (!rst && many_watch) begin
      if (dut.w_make_record && back_up) many_made_up++;
      if (rec_valid && rec_ready) many_sent++;
    end

  task automatic back_many_falls();
    int op_falls[$];
    int passed_before, held_before, in_w;
    back_twice_start();

    for (int i = 0; i < MANY_FALLS; i++) begin
      if (i != 0) repeat (TWICE_GAP) @(posedge clk);
      back_level_fall();
      op_falls.push_back(back_falls);
      repeat (TWICE_OUTAGE) @(posedge clk);
      back_level_rise();
    end
    repeat (TWICE_OP_DELAY) @(posedge clk);
    $display("  %0d falls and returns by clock %0d, %0d records dropped with the link up", back_falls, now,
             twice_drops_up);
    if (twice_drops_up == 0) fail("scenario not reached: no record made while the link was up before the loss ops");

    // Pairs in order
    foreach (op_falls[i]) begin
      foreach (active[j]) exchange[active[j]].link_loss_expected = 1;
      back_returned = 0;
      passed_before = loss_ops_passed;
      held_before = back_held_count;
      push_loss(op_falls[i]);
      op_queue.push_back('{op: blank_op(OP_BACK_UP), exchange: -1, k: 0, is_command: 0});
      wait (loss_ops_passed > passed_before);
      in_w = int'(now);
      if (i == 0) many_watch = 1;
      if (i == op_falls.size() - 1) many_watch = 0;
      if (i != op_falls.size() - 1 && !back_loss_pending)
        fail($sformatf("loss op %0d of %0d covered every fall", i + 1, op_falls.size()));
      twice_quiet = 1;
      wait (back_returned);
      wait (dut.sweep_active && dut.sweep_shared);
      twice_quiet = 0;
      wait (!dut.sweep_active);
      $display("  loss op %0d (count %0d) in W at clock %0d, %0d exchanges held, return sweep ended at clock %0d",
               i + 1, op_falls[i], in_w, back_held_count - held_before, now);
      if (i != op_falls.size() - 1) repeat (MANY_PAIR_GAP) @(posedge clk);
    end
    twice_return_index = exchanges_started;
    $display("  from the first loss op in W to the last with the link up: %0d records made, %0d sent to the back-end",
             many_made_up, many_sent);
    if (many_made_up == 0) fail("scenario not reached: no record made between the first and the last loss op");

    back_twice_last();
  endtask

  // SEVERAL FALLS UNDER ONE LOSS OP
  // Falls and returns before the park manager takes its pending op leave one loss op with the
  // latest count, taken here after the last return and passing W with the link up. The drop
  // must end there. The outages are compressed as in back_many_falls.
  localparam int MERGED_FALLS = 6, MERGED_FLOW = 2000;

  task automatic back_merged_many();
    int passed_before, sent_before;
    back_twice_start();

    for (int i = 0; i < MERGED_FALLS; i++) begin
      if (i != 0) repeat (TWICE_GAP) @(posedge clk);
      back_level_fall();
      repeat (TWICE_OUTAGE) @(posedge clk);
      back_level_rise();
    end
    repeat (TWICE_OP_DELAY) @(posedge clk);
    $display("  %0d falls and returns by clock %0d, %0d records dropped with the link up", back_falls, now,
             twice_drops_up);
    if (twice_drops_up == 0) fail("scenario not reached: no record made while the link was up before the loss op");

    // One op for every fall
    foreach (active[i]) exchange[active[i]].link_loss_expected = 1;
    passed_before = loss_ops_passed;
    push_loss(back_falls);
    op_queue.push_back('{op: blank_op(OP_BACK_UP), exchange: -1, k: 0, is_command: 0});
    wait (loss_ops_passed > passed_before);
    if (back_loss_pending) fail("merged loss op left a fall uncovered");
    sent_before = records_seen;
    twice_quiet = 1;
    wait (back_returned);
    wait (dut.sweep_active && dut.sweep_shared);
    twice_quiet = 0;
    twice_return_index = exchanges_started;
    repeat (MERGED_FLOW) @(posedge clk);
    $display("  merged loss op (count %0d) in W at clock %0d, %0d exchanges held, %0d dispatch records sent in %0d clocks after the return sweep began",
             back_falls, back_loss_taken, back_held_count, records_seen - sent_before, MERGED_FLOW);
    if (records_seen == sent_before) fail("no record reached the back-end after the merged loss op");

    back_twice_last();
  endtask

  // DATA-HEADER WAIT OF A LOST EXCHANGE
  // Two exchanges open at a front loss each leave a CCW with DH at the head of their device,
  // one delivered before the loss op and one just after it, and neither data header comes.
  // A first command for each device after the return may wait one clock more than one on an
  // idle slice, the clock that the return sweep can take, and is measured while the sweep is
  // still below the lost exchanges' slots.
  localparam int LOST_SLOT_AFTER = 1000, LOST_SLOT_BEFORE = 1001;

  int first_taken[1024], first_pushed[1024], taken_sweep_index[1024], window_releases[1024];

  initial
    for (int s = 0; s < 1024; s++) begin
      first_taken[s] = -1;
      first_pushed[s] = -1;
    end

  always @(posedge clk)
    if (!rst) begin
      if (op_valid && op_ready && op.kind == OP_CMD && op.first) begin
        first_taken[op.slot] = int'(now);
        taken_sweep_index[op.slot] = dut.sweep_active && dut.sweep_shared ? int'(dut.sweep_index) : -1;
      end
      if (dut.w_make_record && dut.w_record.dispatch && first_taken[dut.w_record.slot] >= 0
          && first_pushed[dut.w_record.slot] < 0)
        first_pushed[dut.w_record.slot] = int'(now);
      if (win_valid && !win_assign) window_releases[win_slot]++;
    end

  task automatic data_header_hold();
    Exchange idle, after_loss, before_loss, first_after[2];
    int idle_path, bound;
    channel_stopped = 1;
    repeat (200) @(posedge clk);

    start_exchange(1, 8);
    idle = exchange[exchanges_started - 1];
    repeat (200) @(posedge clk);
    idle_path = first_pushed[idle.slot] - first_taken[idle.slot];
    bound = idle_path + 1;
    $display("  first command on an idle slice dispatched %0d clocks after the slice took it", idle_path);

    start_exchange(3, 0, LOST_SLOT_AFTER);
    after_loss = exchange[exchanges_started - 1];
    start_exchange(3, 4, LOST_SLOT_BEFORE);
    before_loss = exchange[exchanges_started - 1];
    foreach (after_loss.dh[k]) begin
      after_loss.dh[k] = k == 1;
      before_loss.dh[k] = k == 1;
      after_loss.ccw_word[k][CCWF_DH] = k == 1;
      before_loss.ccw_word[k][CCWF_DH] = k == 1;
    end
    while (after_loss.next_first == 0 || after_loss.limit < 2 || before_loss.next_first == 0 || before_loss.limit < 2)
      @(posedge clk);
    send_command(before_loss, 1, 0);
    before_loss.next_k = 2;
    repeat (100) @(posedge clk);

    front_down = 1;
    foreach (active[i])
      if (!exchange[active[i]].ack_queued) exchange[active[i]].link_loss_expected = 1;
    front_level_fall();
    send_command(after_loss, 1, 0);
    after_loss.next_k = 2;
    repeat (3000) @(posedge clk);
    front_level_rise();
    foreach (active[i])
      if (exchange[active[i]].link_loss_expected) exchange[active[i]].ended = 1;
    wait (dut.sweep_active && dut.sweep_shared && !dut.front_down);

    start_exchange(1, 0);
    first_after[0] = exchange[exchanges_started - 1];
    repeat (100) @(posedge clk);
    start_exchange(1, 4);
    first_after[1] = exchange[exchanges_started - 1];
    repeat (3000) @(posedge clk);
    foreach (first_after[i]) begin
      int slot, waited;
      slot = first_after[i].slot;
      waited = first_pushed[slot] - first_taken[slot];
      $display("  device %0d: first command after the return dispatched %0d clocks after the slice took it (bound %0d), return sweep then at slot %0d",
               first_after[i].device, first_pushed[slot] < 0 ? -1 : waited, bound, taken_sweep_index[slot]);
      if (first_pushed[slot] < 0) fail($sformatf("first command on device %0d after the return not dispatched", first_after[i].device));
      else if (waited > bound)
        fail($sformatf("first command on device %0d after the return waited %0d clocks, bound %0d",
                       first_after[i].device, waited, bound));
      if (taken_sweep_index[slot] < 0 || taken_sweep_index[slot] >= LOST_SLOT_AFTER)
        fail("scenario not reached: no return sweep, or it had passed the lost exchanges");
    end
    front_down = 0;
    channel_stopped = 0;
    repeat (4000) @(posedge clk);
    lost_exchange_checks(after_loss);
    lost_exchange_checks(before_loss);
  endtask

  // One ST_LINK_ERROR, one window release, and the CCW with DH never dispatched.
  function automatic void lost_exchange_checks(Exchange x);
    if (x.statuses != 1 || x.status != ST_LINK_ERROR)
      fail($sformatf("lost exchange in slot %0d: %0d statuses, last %0d", x.slot, x.statuses, x.status));
    if (window_releases[x.slot] != 1)
      fail($sformatf("lost exchange in slot %0d: window released %0d times", x.slot, window_releases[x.slot]));
    if (x.first_dispatches[1] != 0) fail($sformatf("lost exchange in slot %0d: CCW 1 dispatched without its data header", x.slot));
  endfunction

  // LINK BACK BEFORE ITS LOSS OP
  // The level falls and returns before the loss op reaches the slice, as when the op waits in
  // the op port behind a sweep or a recovery. Traffic runs throughout, so records are made with
  // the link down, with it up again before the op is taken, and while the op is in the pipeline.
  // Each of them must be dropped. Every exchange open at the fall or opened before the op ends
  // with one status and sends nothing more to the back-end, and a first command between the
  // loss and return ops is ended by its own operation.
  localparam int RACE_OUTAGE = 300, RACE_UP = 300, RACE_STARTS = 3, RACE_RETURN_GAP = 200;
  localparam int RACE_QUEUED = 16;

  bit race_watch = 0, race_port_watch = 0;
  int race_ops_before = 0, race_rise_time = -1, race_return_index = -1, race_late_refusals = 0;
  int race_made[3], race_dropped[3];  // link down, link up before the op is taken, op taken to W

  always @(negedge clk)
    if (!rst && race_watch && (back_loss_pending || !back_up)) begin
      int part;
      part = !back_up ? 0 : (loss_ops_passed + loss_ops_taken.size() == race_ops_before) ? 1 : 2;
      if (dut.w_make_record) race_made[part]++;
      if (rec_dropped) race_dropped[part]++;
      if (dut.w_make_record && !rec_dropped)
        fail("record made between the back-end fall and its loss op in W, and not dropped");
    end

  // Nested conditions, because a guarded object access in one condition has crashed Verilator.
  always @(posedge clk)
    if (!rst && race_port_watch) begin
      if (rec_valid && rec_ready && slot_owner[int'(rec[9:0])] >= 0) begin
        Exchange x;
        x = exchange[slot_owner[int'(rec[9:0])]];
        if (x.open_at_fall || x.opened_in_race)
          fail($sformatf("record for slot %0d sent to the back-end after the fall that its exchange was open at",
                         rec[9:0]));
      end
      if (dut.w_make_event && dut.w_event.kind == EV_STATUS && slot_owner[dut.w_event.slot] >= 0) begin
        Exchange x;
        x = exchange[slot_owner[dut.w_event.slot]];
        if (x.back_refused && !dut.back_down) begin
          race_late_refusals++;
          fail($sformatf("link error of the first command in slot %0d made after the return op", dut.w_event.slot));
        end
      end
    end

  task automatic race_fall();
    #1;
    race_ops_before = loss_ops_passed + loss_ops_taken.size();
    race_watch = 1;
    back_loss_time = int'(now);
    back_loss_taken = -1;
    back_level_fall_now();
    foreach (active[i])
      if (!status_pushed[exchange[active[i]].slot]) exchange[active[i]].open_at_fall = 1;
    race_port_watch = 1;
    $display("  back-end level falls at clock %0d", back_loss_time);
  endtask

  task automatic race_level_rise();
    back_level_rise();
    race_rise_time = int'(now);
    $display("  back-end level up again at clock %0d, %0d records made and %0d dropped since the fall",
             race_rise_time, race_made[0], race_dropped[0]);
  endtask

  // The op carries the count of every fall so far. The exchanges whose first commands are
  // ahead of it are open at the op, and a first command behind it is refused.
  task automatic race_push_loss(int first_opened);
    for (int i = first_opened; i < exchanges_started; i++) exchange[i].opened_in_race = 1;
    foreach (active[i]) exchange[active[i]].link_loss_expected = 1;
    push_loss(back_falls);
    back_outage = 1;
    start_exchange();
  endtask

  task automatic race_return();
    wait (!back_loss_pending);
    race_watch = 0;
    $display("  loss op in W at clock %0d, %0d clocks after the fall and %0d after the level returned",
             back_loss_taken, back_loss_taken - back_loss_time, back_loss_taken - race_rise_time);
    $display("  records made and dropped: %0d and %0d with the link down, %0d and %0d with it up before the op was taken, %0d and %0d from then to W",
             race_made[0], race_dropped[0], race_made[1], race_dropped[1], race_made[2], race_dropped[2]);
    repeat (RACE_RETURN_GAP) @(posedge clk);
    op_queue.push_back('{op: blank_op(OP_BACK_UP), exchange: -1, k: 0, is_command: 0});
    back_outage = 0;
    race_return_index = exchanges_started;
    wait (back_returned);
    $display("  return op in effect at clock %0d, %0d exchanges held, %0d first commands refused", now,
             back_held_count, back_refused_count);
  endtask

  task automatic back_return_first();
    int first_opened;
    race_fall();
    first_opened = exchanges_started;
    for (int i = 0; i < RACE_STARTS; i++) begin
      repeat (RACE_OUTAGE / RACE_STARTS) @(posedge clk);
      start_exchange();
    end
    race_level_rise();
    for (int i = 0; i < RACE_STARTS; i++) begin
      repeat (RACE_UP / RACE_STARTS) @(posedge clk);
      start_exchange();
    end
    race_push_loss(first_opened);
    race_return();
  endtask

  // The level falls just after an uncorrectable word is found, with as many first commands
  // ahead of the loss op as the classifier's op FIFO holds while the op port is closed. It
  // returns once the context sweep has passed half of the slots with CCWs at the back-end,
  // so that the sweep makes abort records with the link down and with it up again.
  task automatic ctx_return_first();
    int first_opened, middle;
    int sent_slots[$];
    wait (context_detect >= 0);
    repeat (2) @(posedge clk);
    foreach (active[i])
      if (backend_outstanding[exchange[active[i]].slot] != 0) sent_slots.push_back(exchange[active[i]].slot);
    sent_slots.sort();
    middle = sent_slots.size() == 0 ? 0 : sent_slots[sent_slots.size() / 2];
    race_fall();
    first_opened = exchanges_started;
    for (int i = 0; i < RACE_QUEUED; i++) start_exchange();
    race_push_loss(first_opened);
    wait (dut.ctx_sweeping);
    wait (int'(dut.sweep_index) > middle || !dut.ctx_sweeping);
    $display("  %0d slots with CCWs at the back-end at the fall, context sweep past slot %0d", sent_slots.size(), middle);
    race_level_rise();
    race_return();
  endtask

  function automatic void return_first_checks();
    int open_at_fall, opened, held, ended_before, refused, after_return;
    open_at_fall = 0;
    opened = 0;
    held = 0;
    ended_before = 0;
    refused = 0;
    after_return = 0;
    for (int i = 0; i < exchanges_started; i++) begin
      Exchange x;
      x = exchange[i];
      if (x.open_at_fall) open_at_fall++;
      if (x.opened_in_race) opened++;
      // A status made before the loss op reached W stands: ST_CONTEXT from the recovery, or a
      // completion that the slice took before the fall. An exchange opened after the fall has
      // nothing at the back-end and no recovery to end it.
      if (x.open_at_fall || x.opened_in_race) begin
        if (x.statuses == 1 && x.back_held && x.status == ST_LINK_ERROR) held++;
        else if (x.statuses == 1 && !x.back_held && !x.opened_in_race) ended_before++;
        else
          fail($sformatf("exchange %0d (slot %0d) open at the back-end loss: %0d statuses, last %0d, held %0d",
                         i, x.slot, x.statuses, x.status, x.back_held));
      end
      if (x.back_refused) refused++;
      if (i >= race_return_index && !x.back_refused && x.statuses == 1 && x.status == ST_GOOD) after_return++;
    end
    $display("  %0d exchanges open at the fall and %0d opened before the loss op: %0d held for ST_LINK_ERROR, %0d ended by their own status before the op; %0d first commands refused, %0d exchanges completed after the return",
             open_at_fall, opened, held, ended_before, refused, after_return);
    if (race_made[0] + race_made[1] + race_made[2] != race_dropped[0] + race_dropped[1] + race_dropped[2])
      fail("records made and dropped between the fall and the loss op differ");
    if (race_made[0] == 0 || race_made[1] == 0 || race_made[2] == 0)
      fail("scenario not reached: a part of the interval made no record");
    if (race_rise_time < 0 || back_loss_taken <= race_rise_time)
      fail("scenario not reached: the loss op reached W before the level returned");
    if (open_at_fall == 0 || opened == 0 || held == 0 || refused == 0 || after_return == 0)
      fail("scenario not reached: no exchange open across the loss, none held, none refused or none completed after the return");
    if (race_late_refusals != 0) fail($sformatf("%0d refused first commands ended after the return op", race_late_refusals));
    if (free_slots.size() != 1024) fail($sformatf("%0d slots free at the end", free_slots.size()));
  endfunction

  // FRONT LOSS WITH A STATUS IN FLIGHT
  // A front loss resets the transmitter with every frame still unacknowledged, so the channel
  // never acknowledges a status made before the loss. Here an exchange marked at the loss is
  // acknowledged only after a status made once the front-up op has been taken, and the loss
  // comes in the clock after a final status is made. Every status made and not acknowledged
  // before the loss must come again as ST_LINK_ERROR once the front-up sweep has run.
  bit strict_front_acks = 0;
  bit front_up_seen = 0, front_down_q = 0;
  int front_resend_id = -1;

  always @(posedge clk)
    if (!rst && (strict_front_acks || behind_test)) begin
      if (dut.w_make_event && dut.w_event.kind == EV_STATUS && slot_owner[dut.w_event.slot] >= 0)
        exchange[slot_owner[dut.w_event.slot]].statuses_made++;
      front_down_q <= dut.front_down;
      if (front_down_q && !dut.front_down && !front_up_seen) begin
        front_up_seen = 1;
        foreach (active[i]) exchange[active[i]].made_before_up = exchange[active[i]].statuses_made;
      end
    end

  task automatic front_loss_resend();
    Exchange last;
    int waiting;
    do @(negedge clk);
    while (!(dut.w_make_event && dut.w_event.kind == EV_STATUS && dut.w_event.status == ST_GOOD
             && slot_owner[dut.w_event.slot] >= 0));
    last = exchange[slot_owner[dut.w_event.slot]];
    front_resend_id = last.id;
    @(posedge clk) #1;
    foreach (active[i])
      if (!exchange[active[i]].ack_queued) begin
        exchange[active[i]].front_marked = 1;
        exchange[active[i]].front_wait = 1;
      end
    $display("  front loss at clock %0d, the clock after the status of slot %0d was made", now, last.slot);
    fork
      front_loss();
      begin
        wait (front_up_seen);
        wait (!dut.sweep_active);
        repeat (20) @(posedge clk);
        wait (dut.ev_count == 0 && !ev_valid);
        repeat (10) @(posedge clk);
        waiting = 0;
        // Each exchange still waiting fails, and its old status is acknowledged so the run can end.
        foreach (active[i])
          if (exchange[active[i]].front_wait) begin
            Exchange x;
            x = exchange[active[i]];
            waiting++;
            fail($sformatf("slot %0d: no ST_LINK_ERROR by the end of the front-up sweep, %0d status made before the loss",
                           x.slot, x.made_before_up));
            x.front_wait = 0;
          end
        $display("  front-up sweep ended at clock %0d, %0d exchanges left without a status after the return", now, waiting);
      end
    join
  endtask

  // Every exchange marked at the loss ends with one ST_LINK_ERROR after the return, sent
  // again when a status had been made before.
  function automatic void front_resend_checks();
    int marked, required, sent;
    marked = 0;
    required = 0;
    sent = 0;
    for (int i = 0; i < exchanges_started; i++) begin
      Exchange x;
      x = exchange[i];
      if (!x.front_marked) continue;
      marked++;
      required += x.resends_allowed;
      if (x.resends_allowed != 0) sent += x.statuses - 1;
      if (x.statuses != 1 + x.resends_allowed || x.status != ST_LINK_ERROR)
        fail($sformatf("exchange %0d (slot %0d) marked at the front loss with %0d statuses made and not acknowledged: %0d statuses, last %0d",
                       i, x.slot, x.resends_allowed, x.statuses, x.status));
    end
    $display("  %0d exchanges marked at the front loss, %0d of them with a status made and not acknowledged, %0d sent again",
             marked, required, sent);
    if (front_resend_id < 0 || required == 0) fail("scenario not reached: no status made before the front loss");
    else if (exchange[front_resend_id].resends_allowed == 0)
      fail($sformatf("scenario not reached: the status of slot %0d, made in the clock before the loss, needs no resend",
                     exchange[front_resend_id].slot));
  endfunction

  // FIRST COMMANDS BEHIND THE FRONT LOSS
  // A FIRST command still inside the classifier when the loss is taken reaches the slice after its
  // level has fallen. The channel has ended that exchange on its own, so it must send nothing before
  // the front-up op, then get exactly one ST_LINK_ERROR, and free its slot and window once that
  // status is acknowledged. The probes are a chain with CC set on CCW 0, a single CCW and a chain
  // with DH on CCW 1. The channel sends none of their later IUs.
  localparam int BEHIND_DEVICE = 4 * (DEVICES - 4);

  bit behind_test = 0;
  int behind_probe_ids[$];
  int behind_loss_taken = -1, behind_up_taken = -1;

  function automatic void behind_probes();
    int lengths[3] = '{4, 1, 3};
    int saved_dh;
    saved_dh = dh_percent;
    dh_percent = 0;
    foreach (lengths[i]) begin
      Exchange x;
      start_exchange(lengths[i], BEHIND_DEVICE + 4 * i);
      x = exchange[exchanges_started - 1];
      if (i == 2) begin
        x.dh[1] = 1'b1;
        x.ccw_word[1][CCWF_DH] = 1'b1;
      end
      x.behind_loss = 1;
      x.link_loss_expected = 1;
      x.front_wait = 1;
      behind_probe_ids.push_back(x.id);
    end
    dh_percent = saved_dh;
  endfunction

  // Sampled between edges, where the ops and events of the next edge have settled. An op counts
  // as taken when the slice issues it from its op FIFO, because the bench can push and pop an op
  // at the port within one edge.
  always @(negedge clk)
    if (!rst && behind_test) begin
      if (dut.front_fall && behind_loss_taken < 0) behind_loss_taken = int'(now);
      if (dut.op_in_take && dut.op_in.kind == OP_FRONT_UP && behind_up_taken < 0) behind_up_taken = int'(now);
      if (dut.op_in_take && dut.op_in.kind == OP_CMD && dut.op_in.first && slot_owner[dut.op_in.slot] >= 0) begin
        Exchange x;
        x = exchange[slot_owner[dut.op_in.slot]];
        if (x.behind_loss && x.behind_taken < 0) x.behind_taken = int'(now);
      end
      if (dut.w_make_event && slot_owner[dut.w_event.slot] >= 0) begin
        Exchange x;
        x = exchange[slot_owner[dut.w_event.slot]];
        if (x.behind_loss) behind_event(x, dut.w_event);
      end
      if (win_valid && slot_owner[win_slot] >= 0) begin
        Exchange x;
        x = exchange[slot_owner[win_slot]];
        if (x.behind_loss) begin
          x.windows_held += win_assign ? 1 : -1;
          $display("  probe slot %0d: window %0d %s at clock %0d", x.slot, win_window,
                   win_assign ? "assigned" : "released", now);
        end
      end
      if (free_valid && slot_owner[free_slot] >= 0) begin
        Exchange x;
        x = exchange[slot_owner[free_slot]];
        if (x.behind_loss) x.behind_freed = int'(now);
      end
    end

  function automatic void behind_event(Exchange x, slice_event_t e);
    string what;
    what = e.kind == EV_CREDIT ? $sformatf("credit L %0d", e.ccw_index)
         : e.kind == EV_RETRY ? $sformatf("retry of k %0d", e.ccw_index)
         : $sformatf("status %0d k %0d", e.status, e.ccw_index);
    if (dut.front_down) $display("  probe slot %0d: %s made at clock %0d, before the front-up op", x.slot, what, now);
    else $display("  probe slot %0d: %s made at clock %0d, after the front-up op", x.slot, what, now);
    if (e.kind != EV_STATUS)
      fail($sformatf("probe slot %0d: %s for an exchange the channel ended at the front loss", x.slot, what));
    else if (dut.front_down)
      fail($sformatf("probe slot %0d: %s made before the front-up op", x.slot, what));
    else if (e.status != ST_LINK_ERROR)
      fail($sformatf("probe slot %0d: %s after the front-up op, ST_LINK_ERROR expected", x.slot, what));
  endfunction

  function automatic void behind_checks();
    if (behind_probe_ids.size() == 0 || behind_loss_taken < 0 || behind_up_taken < 0) begin
      fail("scenario not reached: no probe, or the slice took no front loss or front-up op");
      return;
    end
    $display("  front loss taken at clock %0d, front-up op at clock %0d", behind_loss_taken, behind_up_taken);
    foreach (behind_probe_ids[i]) begin
      Exchange x;
      string kind;
      x = exchange[behind_probe_ids[i]];
      kind = "";
      if (x.length > 1 && x.dh[1]) kind = ", DH on CCW 1";
      $display("  probe slot %0d (%0d CCWs%s): FIRST taken at clock %0d, %0d first dispatches, %0d statuses, last %0d, %0d windows held, freed at clock %0d",
               x.slot, x.length, kind, x.behind_taken, x.next_first,
               x.statuses, x.status, x.windows_held, x.behind_freed);
      if (x.behind_taken <= behind_loss_taken || x.behind_taken >= behind_up_taken)
        fail($sformatf("scenario not reached: probe slot %0d taken at clock %0d, not between the loss and up ops",
                       x.slot, x.behind_taken));
      if (x.statuses != 1 || x.status != ST_LINK_ERROR)
        fail($sformatf("probe slot %0d: %0d statuses, last %0d, exactly one ST_LINK_ERROR expected",
                       x.slot, x.statuses, x.status));
      if (x.behind_freed < 0) fail($sformatf("probe slot %0d never freed", x.slot));
      if (x.windows_held != 0) fail($sformatf("probe slot %0d still holds its window", x.slot));
    end
  endfunction

  // PROTOCOL CASES
  // A second retried command, and a retried command no retry event asked for,
  // must each end their exchange with ST_PROTOCOL and never be dispatched twice.
  // An abort with a wrong OX_ID goes first and must be dropped, as must a command
  // at the credit limit, which is exclusive.
  task automatic protocol_cases();
    Exchange twice, unasked;
    channel_stopped = 1;
    repeat (200) @(posedge clk);
    start_exchange(3);
    twice = exchange[exchanges_started - 1];
    force_retry_slot = twice.slot;
    start_exchange(3);
    unasked = exchange[exchanges_started - 1];
    // The channel is stopped, so a data header drawn for CCW 0 is sent here.
    if (twice.dh_due) send_simple(OP_DATAHDR, twice, 0);
    if (unasked.dh_due) send_simple(OP_DATAHDR, unasked, 0);
    twice.dh_due = 0;
    unasked.dh_due = 0;
    repeat (300) @(posedge clk);
    if (twice.retry_requests[0] != 1 || twice.ended) fail("protocol case: no retry requested for CCW 0");
    twice.retry_queue.delete();
    begin
      op_item_t stray;
      stray.op          = blank_op(OP_ABORT);
      stray.op.slot     = 10'(twice.slot);
      stray.op.ox_id    = 16'(twice.ox ^ 16'h0800);
      stray.op.device   = 16'(twice.device);
      stray.exchange    = -1;
      stray.k           = 0;
      stray.is_command  = 0;
      op_queue.push_back(stray);
    end
    send_command(twice, 0, 1);
    send_command(twice, 0, 1);
    if (unasked.limit < WINDOW) fail("protocol case: no credit for the second exchange");
    begin
      op_item_t beyond;
      int dropped_before;
      beyond.op           = blank_op(OP_CMD);
      beyond.op.slot      = 10'(unasked.slot);
      beyond.op.credited  = 1'b1;
      beyond.op.ox_id     = 16'(unasked.ox);
      beyond.op.device    = 16'(unasked.device);
      beyond.op.ccw_index = 16'(unasked.limit);
      beyond.op.ccw_flags = 8'h40;
      beyond.exchange     = -1;
      beyond.k            = 0;
      beyond.is_command   = 0;
      dropped_before = dropped_seen;
      op_queue.push_back(beyond);
      repeat (40) @(posedge clk);
      if (dropped_seen == dropped_before) fail("command at the credit limit was not dropped");
    end
    send_command(unasked, 0, 1);
    repeat (300) @(posedge clk);
    force_retry_slot = -1;
    if (twice.status != ST_PROTOCOL || twice.status_k != 0)
      fail($sformatf("second retry gave status %0d k %0d", twice.status, twice.status_k));
    if (unasked.status != ST_PROTOCOL || unasked.status_k != 0)
      fail($sformatf("unasked retry gave status %0d k %0d", unasked.status, unasked.status_k));
    if (twice.retry_dispatches[0] > 1 || unasked.retry_dispatches[0] != 0)
      fail("protocol case: a rejected retry was dispatched");
    $display("  protocol cases: slots %0d and %0d ended with ST_PROTOCOL", twice.slot, unasked.slot);
    channel_stopped = 0;
  endtask

  // FRONT-LOSS COUNT
  // The slice registers the front level and counts its falls modulo 2^16. First commands,
  // acknowledgements and up ops carry a count in the CCW index. These tests drive the level, give
  // every op its count and acknowledge their own exchanges, so an acknowledgement that frees a slot
  // without matching its latest status fails the free check.
  int fl_count = 0;       // falls of the level, modulo 2^16

  task automatic fl_fall();
    @(posedge clk) #1;
    front_up = 1'b0;
    fl_count = (fl_count + 1) % 65536;
    front_down = 1;
    foreach (active[i])
      if (!exchange[active[i]].ack_queued) begin
        Exchange x;
        x = exchange[active[i]];
        x.link_loss_expected = 1;
        if (x.statuses != 0) x.resends_allowed++;
      end
  endtask

  task automatic fl_rise();
    @(posedge clk) #1;
    front_up = 1'b1;
    front_down = 0;
  endtask

  function automatic void fl_up_op(int count);
    slice_op_t o;
    o = blank_op(OP_FRONT_UP);
    o.ccw_index = CCWIX_W'(count);
    op_queue.push_back('{op: o, exchange: -1, k: 0, is_command: 0});
  endfunction

  // An acknowledgement that matches the slot's latest status sets ack_queued, so only it may free the slot.
  function automatic void fl_ack(Exchange x, int count, bit matching);
    op_item_t item;
    item.op           = blank_op(OP_ACKED);
    item.op.slot      = 10'(x.slot);
    item.op.ox_id     = 16'(x.ox);
    item.op.device    = 16'(x.device);
    item.op.ccw_index = CCWIX_W'(count);
    item.exchange     = -1;
    item.k            = 0;
    item.is_command   = 0;
    if (matching) x.ack_queued = 1;
    op_queue.push_back(item);
  endfunction

  function automatic Exchange fl_open(int length, int device, int count, int slot = -1);
    Exchange x;
    start_exchange(length, device, slot);
    x = exchange[exchanges_started - 1];
    op_queue[op_queue.size() - 1].op.ccw_index = CCWIX_W'(count);
    x.front_wait = 1;
    return x;
  endfunction

  task automatic fl_settle(int clocks);
    repeat (clocks) @(posedge clk);
  endtask

  task automatic fl_wait_statuses(Exchange x, int count, int limit, string what);
    int start;
    start = int'(now);
    while (x.statuses < count && int'(now) - start < limit) @(posedge clk);
    if (x.statuses < count)
      fail($sformatf("%s: slot %0d has %0d statuses after %0d clocks, %0d expected", what, x.slot, x.statuses, limit, count));
  endtask

  task automatic fl_expect_free(Exchange x, bit freed, string what);
    fl_settle(300);
    if (x.freed != freed) fail($sformatf("%s: slot %0d %s", what, x.slot, freed ? "not freed" : "freed"));
  endtask

  // The slice's level falls, stays down for the front-loss sweep, rises, and the up op follows.
  task automatic fl_outage(int up_count);
    fl_fall();
    fl_settle(2000);
    fl_rise();
    fl_settle(20);
    if (up_count >= 0) fl_up_op(up_count);
  endtask

  function automatic void fl_status_is(Exchange x, int code, string what);
    if (x.status != code) fail($sformatf("%s: slot %0d ended with status %0d, %0d expected", what, x.slot, x.status, code));
  endfunction

  // The slot's count is replaced by the slice's count with every status that the channel can
  // acknowledge: a good status made before a fall, then made again by the sweep, a marked open
  // exchange ended by the sweep, an exchange's own status, and a marked exchange that ends while
  // the link is down, which makes no status and keeps its first command's count until the sweep.
  task automatic fl_count_replace();
    Exchange a, b, c, e;
    channel_stopped = 1;
    a = fl_open(1, 0, 0);
    fl_wait_statuses(a, 1, 2000, "good status");
    fl_outage(1);
    fl_wait_statuses(a, 2, 4000, "good status made again by the sweep");
    fl_ack(a, 0, 0);
    fl_expect_free(a, 0, "acknowledgement of the good status after the sweep made it again");
    fl_ack(a, 1, 1);
    fl_expect_free(a, 1, "acknowledgement with the count of the sweep's status");

    b = fl_open(2, 4, 1);
    fl_settle(500);
    fl_outage(2);
    fl_wait_statuses(b, 1, 4000, "marked open exchange");
    fl_status_is(b, ST_LINK_ERROR, "marked open exchange");
    fl_ack(b, 1, 0);
    fl_expect_free(b, 0, "acknowledgement with the first command's count");
    fl_ack(b, 2, 1);
    fl_expect_free(b, 1, "acknowledgement with the count of the sweep's status");

    c = fl_open(1, 8, 2);
    fl_wait_statuses(c, 1, 2000, "own status");
    fl_status_is(c, ST_GOOD, "own status");
    fl_ack(c, 2, 1);
    fl_expect_free(c, 1, "acknowledgement of the own status");

    backend_stopped = 1;
    e = fl_open(1, 12, 2);
    fl_settle(200);
    fl_fall();
    backend_stopped = 0;
    fl_settle(2000);
    if (e.statuses != 0) fail($sformatf("slot %0d: status %0d made by a marked exchange that ended while the link was down", e.slot, e.status));
    fl_rise();
    fl_settle(20);
    fl_up_op(3);
    fl_wait_statuses(e, 1, 4000, "marked exchange ended during the outage");
    fl_status_is(e, ST_LINK_ERROR, "marked exchange ended during the outage");
    fl_ack(e, 2, 0);
    fl_expect_free(e, 0, "acknowledgement with the first command's count");
    fl_ack(e, 3, 1);
    fl_expect_free(e, 1, "acknowledgement with the count of the sweep's status");
    $display("  count_replace: four slots freed only by their latest status's count, %0d falls", fl_count);
  endtask

  // An acknowledgement with an older count is dropped: for an ended slot whose status was made
  // again, for a free slot, and for a slot reused by an exchange that is open or has ended since.
  task automatic fl_ack_old_count();
    Exchange a, b;
    channel_stopped = 1;
    a = fl_open(1, 0, 0);
    fl_wait_statuses(a, 1, 2000, "good status");
    fl_outage(1);
    fl_wait_statuses(a, 2, 4000, "good status made again by the sweep");
    fl_ack(a, 0, 0);
    fl_expect_free(a, 0, "older acknowledgement of an ended slot");
    fl_ack(a, 1, 1);
    fl_expect_free(a, 1, "acknowledgement with the slot's count");
    fl_ack(a, 0, 0);
    fl_ack(a, 1, 0);
    fl_settle(300);

    b = fl_open(2, 4, 1, a.slot);
    fl_settle(500);
    if (b.last_credit < 0) fail($sformatf("slot %0d: no credit for an exchange opened with the current count", b.slot));
    fl_ack(b, 0, 0);
    fl_ack(b, 1, 0);
    fl_expect_free(b, 0, "acknowledgements for an open exchange");
    send_command(b, 1, 0);
    b.next_k = 2;
    fl_wait_statuses(b, 1, 2000, "good status of the reused slot");
    fl_ack(b, 0, 0);
    fl_expect_free(b, 0, "older acknowledgement of the reused slot's status");
    fl_ack(b, 1, 1);
    fl_expect_free(b, 1, "acknowledgement with the reused slot's count");
    $display("  ack_old_count: slots %0d and %0d freed only by their own count", a.slot, b.slot);
  endtask

  // An up op with an older count belongs to a return that a later fall has undone, and an up op
  // with the slice's count while the level is down is dropped too. Only the right one sweeps.
  task automatic fl_up_old_count();
    Exchange xs [$];
    int made;
    channel_stopped = 1;
    for (int i = 0; i < 8; i++) xs.push_back(fl_open(2, 4 * i, 0));
    fl_settle(800);
    fl_outage(-1);
    fl_outage(1);
    fl_settle(2000);
    foreach (xs[i]) made += xs[i].statuses;
    if (made != 0) fail($sformatf("%0d statuses after an up op with the count of an undone return", made));
    fl_fall();
    fl_settle(200);
    fl_up_op(3);
    fl_settle(2000);
    made = 0;
    foreach (xs[i]) made += xs[i].statuses;
    if (made != 0) fail($sformatf("%0d statuses after an up op taken while the level was down", made));
    fl_rise();
    fl_settle(20);
    fl_up_op(3);
    foreach (xs[i]) begin
      fl_wait_statuses(xs[i], 1, 4000, "sweep of the up op with the slice's count");
      fl_status_is(xs[i], ST_LINK_ERROR, "sweep of the up op with the slice's count");
    end
    foreach (xs[i]) fl_ack(xs[i], 3, 1);
    fl_settle(500);
    foreach (xs[i]) if (!xs[i].freed) fail($sformatf("slot %0d not freed by its acknowledgement", xs[i].slot));
    $display("  up_old_count: up ops of counts 1 and 3 (level down) dropped, count 3 swept %0d slots", xs.size());
  endtask

  // A fall abandons the front-up sweep in progress. The next up op with the new count sweeps every
  // slot again: it ends the exchanges the first sweep had not reached and makes again the statuses
  // it had made, which are now unacknowledged statuses of an older count.
  task automatic fl_sweep_abandon();
    Exchange xs [$];
    int first_sweep [$], made, fall_at, late, twice;
    channel_stopped = 1;
    for (int i = 0; i < 300; i++) xs.push_back(fl_open(2, 4 * (i % DEVICES), 0));
    wait (op_queue.size() == 0);
    fl_settle(2000);
    ev_stall_percent = 85;
    fl_outage(1);
    fall_at = int'(now);
    while (made < 40 && int'(now) - fall_at < 20000) begin
      @(posedge clk);
      made = 0;
      foreach (xs[i]) made += xs[i].statuses;
    end
    fl_fall();
    fall_at = int'(now);
    ev_stall_percent = 0;
    fl_settle(200);
    made = 0;
    foreach (xs[i]) made += xs[i].statuses;
    fl_settle(1800);
    late = 0;
    foreach (xs[i]) late += xs[i].statuses;
    if (late != made) fail($sformatf("%0d statuses made from 200 clocks after the fall to the return, the sweep was not abandoned", late - made));
    fl_rise();
    foreach (xs[i]) first_sweep.push_back(xs[i].statuses);
    fl_settle(20);
    fl_up_op(2);
    fall_at = int'(now);
    late = 0;
    while (late < xs.size() && int'(now) - fall_at < 20000) begin
      @(posedge clk);
      late = 0;
      foreach (xs[i]) late += xs[i].statuses > first_sweep[i] ? 1 : 0;
    end
    fl_settle(1000);
    twice = 0;
    foreach (xs[i]) begin
      if (xs[i].statuses != first_sweep[i] + 1)
        fail($sformatf("slot %0d: %0d statuses, %0d before the second sweep", xs[i].slot, xs[i].statuses, first_sweep[i]));
      fl_status_is(xs[i], ST_LINK_ERROR, "second sweep");
      twice += first_sweep[i];
    end
    if (twice == 0 || twice == xs.size()) fail($sformatf("scenario not reached: %0d of %0d slots swept before the fall", twice, xs.size()));
    foreach (xs[i]) fl_ack(xs[i], 1, 0);
    fl_settle(500);
    foreach (xs[i]) if (xs[i].freed) fail($sformatf("slot %0d freed by an acknowledgement of the first sweep's count", xs[i].slot));
    foreach (xs[i]) fl_ack(xs[i], 2, 1);
    fl_settle(1000);
    foreach (xs[i]) if (!xs[i].freed) fail($sformatf("slot %0d not freed by its acknowledgement", xs[i].slot));
    $display("  sweep_abandon: fall at clock %0d after %0d statuses, %0d slots ended again by the second sweep", fall_at, twice, xs.size());
  endtask

  // A first command with an older count delivered after the front-up sweep has passed its slot ends
  // at once with ST_LINK_ERROR, one delivered ahead of the sweep is ended by it, and neither sends
  // a credit. A first command with the current count opens normally.
  task automatic fl_first_late();
    Exchange held, early, ahead, after_sweep, current;
    int up_at;
    channel_stopped = 1;
    held = fl_open(2, 0, 0, 2);
    fl_settle(500);
    fl_outage(1);
    up_at = int'(now);
    fl_settle(300);
    early = fl_open(2, 4, 0, 5);
    ahead = fl_open(2, 8, 0, 1000);
    early.link_loss_expected = 1;
    ahead.link_loss_expected = 1;
    fl_settle(3000);
    after_sweep = fl_open(2, 12, 0, 6);
    after_sweep.link_loss_expected = 1;
    current = fl_open(2, 16, 1, 7);
    fl_settle(1000);
    fl_wait_statuses(held, 1, 10, "open exchange reached by the sweep");
    fl_wait_statuses(early, 1, 10, "first command behind the sweep");
    fl_wait_statuses(ahead, 1, 10, "first command ahead of the sweep");
    fl_wait_statuses(after_sweep, 1, 10, "first command after the sweep");
    fl_status_is(held, ST_LINK_ERROR, "open exchange reached by the sweep");
    fl_status_is(early, ST_LINK_ERROR, "first command behind the sweep");
    fl_status_is(ahead, ST_LINK_ERROR, "first command ahead of the sweep");
    fl_status_is(after_sweep, ST_LINK_ERROR, "first command after the sweep");
    if (early.status_k != 0 || after_sweep.status_k != 0) fail("link error of a late first command with k not 0");
    if (early.last_credit >= 0 || ahead.last_credit >= 0 || after_sweep.last_credit >= 0)
      fail("credit for a first command with an older count");
    if (current.last_credit < 0 || current.statuses != 0)
      fail($sformatf("first command with the current count: credit %0d, %0d statuses", current.last_credit, current.statuses));
    send_command(current, 1, 0);
    current.next_k = 2;
    fl_wait_statuses(current, 1, 2000, "first command with the current count");
    fl_status_is(current, ST_GOOD, "first command with the current count");
    fl_ack(held, 1, 1);
    fl_ack(early, 1, 1);
    fl_ack(ahead, 1, 1);
    fl_ack(after_sweep, 1, 1);
    fl_ack(current, 1, 1);
    fl_settle(500);
    $display("  first_late: up op at clock %0d, late first commands in slots 5, 1000 and 6 ended with ST_LINK_ERROR", up_at);
  endtask

  // An ending made in the clocks around a fall: a chain-end completion, and a late first command
  // ended at once. The fall is placed 0 to 11 clocks after the operation enters S1, so it lands
  // from S2 to beyond W. The status builder discards every event made from the fall on, so each
  // exchange must get a status from the front-up sweep after the return and be freed by its count.
  task automatic fl_fall_after_s1(int kind, int slot, int delay);
    int start;
    start = int'(now);
    while (!(dut.s1.valid && int'(dut.s1.kind) == kind && int'(dut.s1.slot) == slot) && int'(now) - start < 3000)
      @(posedge clk);
    if (int'(now) - start >= 3000) fail($sformatf("scenario not reached: no operation of kind %0d for slot %0d", kind, slot));
    repeat (delay) @(posedge clk);
    fl_fall();
  endtask

  task automatic fl_return_and_free(Exchange x, string what);
    int made;
    fl_settle(2000);
    made = x.statuses;
    fl_rise();
    fl_settle(20);
    fl_up_op(fl_count);
    fl_wait_statuses(x, made + 1, 6000, what);
    fl_status_is(x, ST_LINK_ERROR, what);
    fl_ack(x, fl_count, 1);
    fl_expect_free(x, 1, what);
  endtask

  task automatic fl_end_at_fall();
    Exchange ended, late;
    channel_stopped = 1;
    for (int delay = 0; delay < 12; delay++) begin
      backend_stopped = 1;
      ended = fl_open(1, 4 * (delay % 8), fl_count);
      fl_settle(200);
      backend_stopped = 0;
      fl_fall_after_s1(7, ended.slot, delay);
      fl_return_and_free(ended, $sformatf("completion %0d clocks ahead of the fall", delay));

      fl_settle(3000);
      late = fl_open(1, 4 * (delay % 8), (fl_count + 65535) % 65536, 40 + delay);
      late.link_loss_expected = 1;
      fl_fall_after_s1(0, late.slot, delay);
      fl_return_and_free(late, $sformatf("late first command %0d clocks ahead of the fall", delay));
      fl_settle(3000);
    end
    $display("  end_at_fall: 24 endings with the fall 0 to 11 clocks after S1, each made again after the return, %0d falls", fl_count);
  endtask

  // The count wraps: 65,535 quick falls take it to 16'hFFFF, and two more fall through 0 to 1.
  // Each compare must treat a count that differs as older.
  task automatic fl_count_wrap();
    Exchange b, c;
    channel_stopped = 1;
    for (int i = 0; i < 65535; i++) begin
      @(posedge clk) #1;
      front_up = 1'b0;
      fl_count = (fl_count + 1) % 65536;
      repeat (2) @(posedge clk);
      #1 front_up = 1'b1;
      repeat (2) @(posedge clk);
    end
    fl_settle(3000);
    fl_up_op(65535);
    fl_settle(2000);
    b = fl_open(2, 0, 65535);
    fl_settle(500);
    if (b.last_credit < 0 || b.statuses != 0)
      fail($sformatf("count 16'hFFFF: exchange not opened normally (credit %0d, %0d statuses)", b.last_credit, b.statuses));
    fl_outage(65535);
    fl_settle(2000);
    if (b.statuses != 0) fail("status after an up op of count 16'hFFFF once the count had wrapped to 0");
    fl_up_op(0);
    fl_wait_statuses(b, 1, 4000, "sweep after the wrap");
    fl_status_is(b, ST_LINK_ERROR, "sweep after the wrap");
    fl_ack(b, 65535, 0);
    fl_expect_free(b, 0, "acknowledgement of count 16'hFFFF after the wrap");
    fl_ack(b, 0, 1);
    fl_expect_free(b, 1, "acknowledgement of count 0 after the wrap");
    c = fl_open(2, 4, 0);
    fl_settle(500);
    if (c.last_credit < 0) fail("count 0 after the wrap: exchange not opened normally");
    fl_outage(1);
    fl_wait_statuses(c, 1, 4000, "sweep of count 1");
    fl_ack(c, 1, 1);
    fl_expect_free(c, 1, "acknowledgement of count 1");
    $display("  count_wrap: 65,537 falls, count now %0d", fl_count);
  endtask

  // COMPLETIONS OF A FOREIGN DEVICE
  // A completion of a device that is not of the slice (device bits 1..0 not the slice number, or a
  // device past the last) reads the DEV word of device index device[8:2] in the tape image, here device
  // 0's, and must neither count it nor write it back. Device 0's word holds a planted correctable and
  // then uncorrectable error, which device 0's next command must count, the uncorrectable one with a
  // recovery. The disk image reads no DEV word for a completion.
  task automatic ctx_cpl_foreign();
    channel_stopped = 1;
    fl_settle(200);
    for (int pass = 0; pass < 2; pass++) begin
      Exchange own;
      bit uncorrectable, planted;
      int fixed_before, failed_before, recoveries_before, start;
      logic [255:0] word_before;
      uncorrectable = pass == 1;
      planted = uncorrectable ? dut.dev_table.plant_error(0, 40, 44) : dut.dev_table.plant_error(0, 40);
      if (!planted) fail("no plant in the DEV word of device 0");
      word_before       = 256'(dut.dev_table.memory[0]);
      fixed_before      = ecc_corrected_seen;
      failed_before     = ecc_uncorrectable_seen;
      recoveries_before = recoveries;

      // Completions of devices 1 and devices(VARIANT) for a free slot
      for (int i = 0; i < 2; i++) begin
        completion_t c;
        c = '0;
        c.slot      = 10'(1000 + i);
        c.device    = i == 0 ? 16'd1 : 16'(devices(VARIANT));
        c.status    = CS_OK;
        cpl_queue.push_back(c);
        fl_settle(50);
      end
      fl_settle(100);
      if (ecc_corrected_seen != fixed_before || ecc_uncorrectable_seen != failed_before || recoveries != recoveries_before)
        fail($sformatf("%s word: foreign completions counted %0d corrected and %0d uncorrectable and started %0d recoveries",
                       uncorrectable ? "uncorrectable" : "correctable", ecc_corrected_seen - fixed_before,
                       ecc_uncorrectable_seen - failed_before, recoveries - recoveries_before));
      if (256'(dut.dev_table.memory[0]) != word_before)
        fail($sformatf("%s word: DEV word of device 0 rewritten by a foreign completion",
                       uncorrectable ? "uncorrectable" : "correctable"));

      // Device 0's own command. The back-end holds its CCW, so the sweep ends the exchange first.
      if (uncorrectable) begin
        context_code = 1;
        backend_stopped = 1;
      end
      start_exchange(1, 0);
      own = exchange[exchanges_started - 1];
      fl_wait_statuses(own, 1, 4000, "command of device 0");
      backend_stopped = 0;
      start = int'(now);
      while (!own.freed && int'(now) - start < 4000) @(posedge clk);
      if (!own.freed) fail($sformatf("slot %0d of device 0's exchange never freed", own.slot));
      if (uncorrectable) begin
        if (ecc_uncorrectable_seen == failed_before || recoveries != recoveries_before + 1)
          fail($sformatf("uncorrectable word: device 0's command counted %0d and started %0d recoveries, at least 1 and 1 expected",
                         ecc_uncorrectable_seen - failed_before, recoveries - recoveries_before));
        fl_status_is(own, ST_CONTEXT, "command of device 0 after an uncorrectable DEV word");
      end else begin
        if (ecc_corrected_seen == fixed_before || ecc_uncorrectable_seen != failed_before || recoveries != recoveries_before)
          fail($sformatf("correctable word: device 0's command counted %0d corrected and %0d uncorrectable and started %0d recoveries, at least 1, 0 and 0 expected",
                         ecc_corrected_seen - fixed_before, ecc_uncorrectable_seen - failed_before, recoveries - recoveries_before));
        fl_status_is(own, ST_GOOD, "command of device 0 after a correctable DEV word");
      end
      fl_settle(200);
    end
    context_code = 0;
    $display("  ctx_cpl_foreign: %0d corrected, %0d uncorrectable, %0d recoveries", ecc_corrected_seen,
             ecc_uncorrectable_seen, recoveries);
  endtask

  // END-OF-TEST CHECKS
  function automatic void final_checks();
    int open_slots;
    open_slots = 0;
    for (int i = 0; i < exchanges_started; i++) begin
      Exchange x;
      x = exchange[i];
      if (x.lost) continue;
      if (!x.ended) fail($sformatf("exchange %0d (slot %0d) never ended", i, x.slot));
      else if (!x.freed) fail($sformatf("exchange %0d (slot %0d) never freed: status %0d, %0d sent of %0d, %0d first dispatches, limit %0d",
                                        i, x.slot, x.status, x.next_k, x.length, x.next_first, x.limit));
      if ((x.back_held || x.back_refused) && x.status != ST_LINK_ERROR)
        fail($sformatf("exchange %0d (slot %0d) of the back-end outage ended with status %0d", i, x.slot, x.status));
      if (x.status == ST_GOOD) begin
        for (int k = 0; k < x.length; k++) begin
          if (x.first_dispatches[k] != 1)
            fail($sformatf("exchange %0d k %0d dispatched first %0d times", i, k, x.first_dispatches[k]));
          if (x.retry_dispatches[k] != x.retry_requests[k])
            fail($sformatf("exchange %0d k %0d retried %0d of %0d", i, k, x.retry_dispatches[k], x.retry_requests[k]));
        end
      end
    end
    if (dut.window_busy != '0) fail($sformatf("windows still busy: %b", dut.window_busy));
    if (dut.rec_count != 0 || dut.ev_count != 0) fail("output FIFOs not empty");
  endfunction

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    context_store = "";
    exchanges_total = 50; concurrency = 8; max_length = 4; dh_percent = 25;
    retry_permille = 0; error_permille = 0; abort_permille = 0;
    device_span = 16; rec_stall_percent = 0; ev_stall_percent = 0; op_idle_percent = 0;
    ack_delay = 10; cpl_latency = 6; front_loss_at = 0; back_loss_at = 0; ecc_at = 0; listed_at = 0;
    protocol_case = 0; timeout = 200000; min_rate_x10 = 0; slot_reuse = 0;
    context_at = 0; context_store = ""; context_code = 0;
    back_loss_delay = -1; back_outage_clocks = 20000;
    case (test_name)
      "basic":    begin exchanges_total = 20; concurrency = 1; device_span = 1; end
      "rate":     begin exchanges_total = 1; concurrency = 1; device_span = 1; max_length = 2000;
                        dh_percent = 100; cpl_latency = 12; min_rate_x10 = 72; end
      "hotspot":  begin exchanges_total = 600; concurrency = 64; device_span = 1; max_length = 8;
                        rec_stall_percent = 20; ev_stall_percent = 20; slot_reuse = 1; ack_delay = 0; end
      "uniform":  begin exchanges_total = 1500; concurrency = 200; device_span = DEVICES; max_length = 8;
                        rec_stall_percent = 10; ev_stall_percent = 10; end
      "retry":    begin exchanges_total = 400; concurrency = 32; device_span = 4; max_length = 8;
                        retry_permille = 60; slot_reuse = 1; end
      "error":    begin exchanges_total = 400; concurrency = 32; device_span = 4; max_length = 8;
                        error_permille = 40; retry_permille = 20; end
      "abort":    begin exchanges_total = 400; concurrency = 32; device_span = 2; max_length = 8;
                        abort_permille = 30; cpl_latency = 30; end
      "frontloss": begin exchanges_total = 300; concurrency = 40; device_span = 8; max_length = 8;
                        front_loss_at = 3000; cpl_latency = 20; end
      "backloss": begin exchanges_total = 300; concurrency = 40; device_span = 8; max_length = 8;
                        back_loss_at = 3000; cpl_latency = 40; end
      "ecc":      begin exchanges_total = 200; concurrency = 16; device_span = 1; max_length = 6;
                        ecc_at = 2500; end
      "protocol": begin exchanges_total = 40; concurrency = 4; device_span = 2; protocol_case = 1; end
      "ecc_listed": begin exchanges_total = 100; concurrency = 16; device_span = 1; max_length = 8;
                        dh_percent = 0; listed_at = 1500; timeout = 20000; end
      "ctx_dev", "ctx_exch", "ctx_link", "ctx_entry":
                  begin exchanges_total = 300; concurrency = 24; device_span = 2; max_length = 8;
                        context_at = 2000; end
      "ctx_state", "ctx_count", "ctx_lost":
                  begin exchanges_total = 300; concurrency = 24; device_span = 2; max_length = 8;
                        context_at = 2000; timeout = 40000; end
      "ctx_free": begin exchanges_total = 300; concurrency = 24; device_span = 4; max_length = 8;
                        dh_percent = 0; context_at = 2000; end
      "ctx_ready": begin exchanges_total = 400; concurrency = 64; device_span = DEVICES; max_length = 4;
                        dh_percent = 0; context_at = 2000; end
      "ctx_wait": begin exchanges_total = 300; concurrency = 64; device_span = 8; max_length = 8;
                        dh_percent = 0; context_at = 2000; end
      "ctx_op":   begin exchanges_total = 200; concurrency = 16; device_span = 4; max_length = 8;
                        context_at = 2000; end
      "back_sweep": begin exchanges_total = 600; concurrency = 200; device_span = DEVICES; max_length = 8;
                        retry_permille = 400; cpl_latency = 20; front_loss_at = 3000; back_loss_delay = 4; end
      "ctx_backloss", "ctx_backrace":
                  begin exchanges_total = 600; concurrency = 200; device_span = 64; max_length = 8;
                        cpl_latency = 300; context_at = 2000; context_store = "dev"; back_loss_delay = 2;
                        if (test_name == "ctx_backrace") back_outage_clocks = 300; end
      "back_reset": begin exchanges_total = 600; concurrency = 40; device_span = 8; max_length = 8;
                        cpl_latency = 20; end
      "start_sweep": begin exchanges_total = 20; dh_percent = 0; end
      "ctx_records": begin exchanges_total = 300; concurrency = 48; device_span = 16; max_length = 8;
                        rec_stall_percent = 85; context_at = 2000; context_store = "dev"; end
      "back_twice", "back_twice_ops":
                  begin exchanges_total = 400; concurrency = 40; device_span = 2; max_length = 48;
                        cpl_latency = 40; end
      "back_merged_many":
                  begin exchanges_total = 400; concurrency = 40; device_span = 2; max_length = 48;
                        cpl_latency = 40; end
      "back_many_falls":
                  begin exchanges_total = 1000; concurrency = 40; device_span = 2; max_length = 48;
                        cpl_latency = 40; end
      "dh_hold":  begin exchanges_total = 5; concurrency = 4; device_span = 2; dh_percent = 0;
                        cpl_latency = 20; end
      "back_return_first":
                  begin exchanges_total = 400; concurrency = 40; device_span = 16; max_length = 48;
                        cpl_latency = 40; end
      "ctx_return_first":
                  begin exchanges_total = 600; concurrency = 200; device_span = 64; max_length = 8;
                        cpl_latency = 300; context_at = 2000; context_store = "dev"; end
      "front_first": begin exchanges_total = 150; concurrency = 24; device_span = 8; max_length = 8;
                        front_loss_at = 3000; cpl_latency = 20; behind_test = 1; timeout = 60000; end
      "front_resend": begin exchanges_total = 300; concurrency = 40; device_span = 8; max_length = 8;
                        front_loss_at = 3000; cpl_latency = 20; ack_delay = 200; strict_front_acks = 1; end
      "count_replace", "ack_old_count", "up_old_count", "first_late":
                  begin exchanges_total = 0; dh_percent = 0; cpl_latency = 20; timeout = 100000; end
      "end_at_fall":
                  begin exchanges_total = 0; dh_percent = 0; cpl_latency = 20; timeout = 250000; end
      "sweep_abandon":
                  begin exchanges_total = 0; dh_percent = 0; cpl_latency = 20; timeout = 150000; end
      "count_wrap":
                  begin exchanges_total = 0; dh_percent = 0; cpl_latency = 20; timeout = 400000; end
      "ctx_cpl_foreign":
                  begin exchanges_total = 0; dh_percent = 0; cpl_latency = 20; timeout = 40000; end
      "ctx_port": begin exchanges_total = 400; concurrency = 48; device_span = 16; max_length = 8;
                        ev_stall_percent = 30; op_idle_percent = 70; context_at = 2000; context_store = "dev"; end
      default: begin
        $display("slice_tb: unknown test %s", test_name);
        $display("FAIL %s", test_name);
        $finish;
      end
    endcase

    if (context_at != 0 && context_store == "") context_store = test_name.substr(4, test_name.len() - 1);

    for (int s = 0; s < 1024; s++) begin
      slot_owner[s] = -1;
      free_slots.push_back(s);
      backend_outstanding[s] = 0;
    end
    for (int d = 0; d < DEVICES; d++) device_hold[d] = -1;

    rec_ready = 1'b0;
    ev_ready  = 1'b0;
    repeat (5) @(posedge clk);
    // The slice takes the back-end as down from reset until its first return op. The
    // back_reset test runs traffic before it, and the others wait for its sweep.
    if (test_name == "back_reset") begin
      back_up = 1'b0;
      backend_stopped = 1;
      back_outage = 1;
    end else channel_stopped = 1;
    rst = 1'b0;
    wait (ready);
    if (test_name == "start_sweep") start_sweep_probe();
    else if (test_name != "back_reset") begin
      op_queue.push_back('{op: blank_op(OP_BACK_UP), exchange: -1, k: 0, is_command: 0});
      wait (back_returned);
      repeat (20) @(posedge clk);
      wait (!dut.sweep_active);
      channel_stopped = 0;
    end

    fork
      begin
        if (test_name == "back_reset") begin
          repeat (1000) @(posedge clk);
          back_return();
          if (back_refused_count == 0) fail("scenario not reached: no first command before the first return op");
        end
        if (front_loss_at != 0 && back_loss_delay >= 0) begin
          repeat (front_loss_at) @(posedge clk);
          back_loss_in_sweep();
        end else if (front_loss_at != 0) begin
          repeat (front_loss_at) @(posedge clk);
          if (strict_front_acks) front_loss_resend();
          else front_loss();
        end
        if (back_loss_at != 0) begin repeat (back_loss_at) @(posedge clk); back_loss(); end
        if (ecc_at != 0) begin repeat (ecc_at) @(posedge clk); inject_ecc(); end
        if (listed_at != 0) begin repeat (listed_at) @(posedge clk); plant_listed(); end
        if (context_at != 0) begin
          case (context_store)
            "dev": context_code = 1;  "exch": context_code = 2;  "link": context_code = 3;
            "entry": context_code = 4; "free": context_code = 5; "ready": context_code = 6;
            "wait": context_code = 7;  "op": context_code = 9;
            "state", "count", "lost": context_code = 2;
            default: ;
          endcase
          repeat (context_at) @(posedge clk);
          if (back_loss_delay >= 0)
            fork
              plant_context();
              back_loss_in_recovery();
            join
          else if (test_name == "ctx_return_first")
            fork
              plant_context();
              ctx_return_first();
            join
          else plant_context();
          if (context_store == "state") reuse_free_probe();
        end
        if (protocol_case != 0) begin repeat (1500) @(posedge clk); protocol_cases(); end
        if (test_name == "dh_hold") data_header_hold();
        if (test_name == "back_twice") begin repeat (3000) @(posedge clk); back_twice(); end
        if (test_name == "back_twice_ops") begin repeat (3000) @(posedge clk); back_twice_ops(); end
        if (test_name == "back_many_falls") begin repeat (3000) @(posedge clk); back_many_falls(); end
        if (test_name == "back_merged_many") begin repeat (3000) @(posedge clk); back_merged_many(); end
        if (test_name == "back_return_first") begin repeat (3000) @(posedge clk); back_return_first(); end
        case (test_name)
          "count_replace": fl_count_replace();
          "ack_old_count": fl_ack_old_count();
          "up_old_count":  fl_up_old_count();
          "sweep_abandon": fl_sweep_abandon();
          "first_late":    fl_first_late();
          "end_at_fall":   fl_end_at_fall();
          "count_wrap":    fl_count_wrap();
          "ctx_cpl_foreign": ctx_cpl_foreign();
          default: ;
        endcase
        side_busy = 0;
      end
    join_none

    while (now < timeout) begin
      @(posedge clk);
      if (exchanges_started >= exchanges_total && active.size() == 0 && op_queue.size() == 0
          && !side_busy) break;
    end
    repeat (50) @(posedge clk);
    final_checks();

    $display("  %0d exchanges, %0d dispatches, %0d statuses, %0d credits, %0d retries, %0d replays, ECC %0d corrected %0d uncorrectable, %0d second pops, %0d clocks",
             exchanges_started, ccws_dispatched, statuses_seen, credits_seen, retries_seen, replays_seen,
             ecc_corrected_seen, ecc_uncorrectable_seen, second_pops, now);
    if (now >= timeout) fail("time-out");
    if (ecc_at != 0 && (ecc_corrected_seen == 0 || ecc_uncorrectable_seen == 0))
      fail("injected ECC errors were not reported");
    if (context_at != 0) begin
      $display("  context test %s: %0d recoveries, %0d ST_CONTEXT, %0d uncorrectable", context_store,
               recoveries, context_statuses, ecc_uncorrectable_seen);
      if (context_store == "count") begin
        if (recoveries != 0 || context_statuses != 0)
          fail($sformatf("%0d recoveries and %0d context statuses for a count code word alone", recoveries, context_statuses));
      end else begin
        if (context_statuses == 0) fail("no ST_CONTEXT status");
        if (context_store == "op" ? (recoveries != 0 || context_statuses != 1) : recoveries != 1)
          fail($sformatf("%0d recoveries and %0d context statuses", recoveries, context_statuses));
        context_port_checks();
      end
      if (context_store != "op" && ecc_uncorrectable_seen == 0) fail("uncorrectable word not counted");
      state_checks();
    end
    if (front_marks != 0)
      $display("  front loss: %0d sweep steps, %0d statuses made and not acknowledged, %0d sent again",
               front_marks, resends_allowed, resends_seen);
    if (back_loss_delay >= 0) back_loss_checks();
    if (test_name == "back_twice" || test_name == "back_twice_ops" || test_name == "back_many_falls"
        || test_name == "back_merged_many")
      back_twice_checks();
    if (test_name == "back_return_first" || test_name == "ctx_return_first") return_first_checks();
    if (strict_front_acks) front_resend_checks();
    if (behind_test) behind_checks();
    if (min_rate_x10 != 0) begin
      real clocks_per_ccw, rate;
      clocks_per_ccw = real'(last_status_time - first_op_time) / real'(ccws_dispatched);
      rate = 75.0 / clocks_per_ccw;
      $display("  rate: %0d CCWs in %0d clocks, %.2f clocks per CCW, %.2f M CCWs/s at 75 MHz",
               ccws_dispatched, last_status_time - first_op_time, clocks_per_ccw, rate);
      if (rate * 10.0 < real'(min_rate_x10)) fail($sformatf("rate %.2f M/s below %0d.%0d M/s", rate, min_rate_x10 / 10, min_rate_x10 % 10));
    end
    if (errors == 0) $display("PASS %s", test_name);
    else $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end
endmodule
