// Replay testbench of one tape engine slice, with stand-ins for the classifier, back-end and retry manager.
module replay_tb;
  import ficon_pkg::*;

  parameter int VARIANT = VARIANT_TAPE;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic            ready, op_valid, op_ready, cpl_valid, cpl_ready;
  slice_op_t       op;
  completion_t     cpl;
  logic            rec_valid, ev_valid, rec_dropped, ans_taken;
  logic            rec_ready = 1'b1;
  logic            ev_ready = 1'b1;
  logic [255:0]    rec;
  slice_event_t    ev;
  logic            free_valid, win_valid, win_assign;
  logic [9:0]      free_slot, win_slot;
  logic [WIN_W-1:0] win_window;
  logic [31:0]     cycle = 0;
  logic [15:0]     events;
  logic            front_up = 1'b1;
  logic            back_up = 1'b1;
  logic            ans_valid = 1'b0;
  replay_answer_t  ans = '0;

  engine_slice #(.VARIANT(VARIANT), .SLICE(0)) dut (.*);

  // SCOREBOARD
  string test_name;
  int    errors = 0;
  int    now = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("  error at clock %0d: %s", now, text);
  endfunction

  // LOGS
  typedef struct {
    int            at;
    logic [255:0]  word;
    int            tag;        // replay tag given as the record left, -1 for others
    bit            back_down;  // taken while the back-end level was low
  } record_t;

  typedef struct {
    int           at;
    slice_event_t word;
  } event_t;

  record_t records[$];
  record_t requests[$];
  event_t  slice_events[$];
  int      free_at[1024];
  int      free_count[1024];
  int      taken_at[$];
  int      answers_sent = 0;
  int      next_tag = 0;
  int      detect_at = -1;
  logic [31:0] stored_ccw[int];
  logic [31:0] stored_buffer[int];

  // OP AND COMPLETION PORTS
  slice_op_t   op_queue[$];
  completion_t cpl_queue[$];

  assign op_valid  = op_queue.size() != 0;
  assign op        = op_valid ? op_queue[0] : '0;
  assign cpl_valid = cpl_queue.size() != 0;
  assign cpl       = cpl_valid ? cpl_queue[0] : '0;

  // The scheduler's part is played here, giving every dispatch record its tag as it leaves and
  // keeping the store that the retry manager would read.
  always @(posedge clk) begin
    if (!rst) begin
      now++;
      cycle <= cycle + 1;
      if (op_valid && op_ready) void'(op_queue.pop_front());
      if (cpl_valid && cpl_ready) void'(cpl_queue.pop_front());
      if (rec_valid && rec_ready) begin
        record_t r;
        r.at = now;
        r.word = rec;
        r.tag = -1;
        r.back_down = !back_up;
        if (rec[31:28] == REC_REPLAY) requests.push_back(r);
        else begin
          if (rec[31:28] == REC_DISPATCH && back_up) begin
            r.tag = next_tag;
            stored_ccw[next_tag] = rec[95:64] & ~(32'd1 << CCWF_DH);
            stored_buffer[next_tag] = rec[127:96];
            next_tag++;
          end
          records.push_back(r);
        end
      end
      if (ev_valid && ev_ready) slice_events.push_back('{at: now, word: ev});
      if (free_valid) begin
        free_count[free_slot]++;
        free_at[free_slot] = now;
      end
      if (ans_taken) taken_at.push_back(now);
      if (events[13] && detect_at < 0) detect_at = now;
    end
  end

  // CHAINS
  class Chain;
    int slot;
    int ox;
    int device;
    int length;
    logic [31:0] ccw[];
    logic [31:0] buffer[];
    logic [31:0] dh_buffer[];
  endclass

  int front_falls = 0;
  int back_falls = 0;

  function automatic logic [15:0] front_stamp();
    return 16'(front_up ? front_falls : front_falls - 1);
  endfunction

  function automatic Chain make_chain(int slot, int device, int length, int dh_mask = 0);
    Chain x;
    x = new;
    x.slot = slot;
    x.ox = 16'h2000 + slot;
    x.device = device;
    x.length = length;
    x.ccw = new[length];
    x.buffer = new[length];
    x.dh_buffer = new[length];
    for (int k = 0; k < length; k++) begin
      x.ccw[k] = {8'(8'h10 + k), 8'h00, 16'(16'h0100 + 16 * slot + k)};
      if (k != length - 1) x.ccw[k][CCWF_CC] = 1'b1;
      if (dh_mask[k] && k != 0) x.ccw[k][CCWF_DH] = 1'b1;
      x.buffer[k] = 32'h4000_0000 + 256 * slot + k;
      x.dh_buffer[k] = 32'h5000_0000 + 256 * slot + k;
    end
    return x;
  endfunction

  function automatic slice_op_t command_op(Chain x, int k, bit retry);
    slice_op_t o;
    o = '0;
    o.kind      = OP_CMD;
    o.slot      = 10'(x.slot);
    o.first     = k == 0 && !retry;
    o.retry     = retry;
    o.credited  = k != 0 && !retry;
    o.ox_id     = 16'(x.ox);
    o.device    = 16'(x.device);
    o.ccw_index = o.first ? front_stamp() : 16'(k);
    o.command   = x.ccw[k][31:24];
    o.ccw_flags = x.ccw[k][23:16];
    if (retry) o.ccw_flags[CCWF_DH - 16] = 1'b0;
    o.count     = x.ccw[k][15:0];
    o.buffer    = (retry && x.ccw[k][CCWF_DH]) ? x.dh_buffer[k] : x.buffer[k];
    return o;
  endfunction

  function automatic slice_op_t simple_op(op_kind_e kind, Chain x, int k = 0);
    slice_op_t o;
    o = '0;
    o.kind      = kind;
    o.slot      = 10'(x.slot);
    o.ox_id     = 16'(x.ox);
    o.device    = 16'(x.device);
    o.ccw_index = kind == OP_ACKED ? front_stamp() : 16'(k);
    o.buffer    = x.dh_buffer[k];
    return o;
  endfunction

  function automatic void send_abort(Chain x);
    slice_op_t o;
    o = simple_op(OP_ABORT, x);
    op_queue.push_back(o);
  endfunction

  function automatic void send_ack(Chain x);
    op_queue.push_back(simple_op(OP_ACKED, x));
  endfunction

  function automatic void send_resent(Chain x, int k);
    op_queue.push_back(command_op(x, k, 1'b1));
  endfunction

  function automatic void complete(Chain x, int k, logic [3:0] status, logic [31:0] sense = 0);
    completion_t c;
    c.slot      = 10'(x.slot);
    c.ccw_index = 16'(k);
    c.device    = 16'(x.device);
    c.status    = status;
    c.sense     = sense;
    cpl_queue.push_back(c);
  endfunction

  // RECORD AND EVENT QUERIES
  function automatic int count_records(Chain x, logic [3:0] kind, int k = -1, int retry = -1);
    int n = 0;
    foreach (records[i])
      if (records[i].word[9:0] == 10'(x.slot) && records[i].word[31:28] == kind
          && (k < 0 || int'(records[i].word[47:32]) == k)
          && (retry < 0 || records[i].word[RECF_RETRY] == 1'(retry)))
        n++;
    return n;
  endfunction

  function automatic int record_index(Chain x, logic [3:0] kind, int k = -1, int retry = -1, int nth = 0);
    int n = 0;
    foreach (records[i])
      if (records[i].word[9:0] == 10'(x.slot) && records[i].word[31:28] == kind
          && (k < 0 || int'(records[i].word[47:32]) == k)
          && (retry < 0 || records[i].word[RECF_RETRY] == 1'(retry))) begin
        if (n == nth) return i;
        n++;
      end
    return -1;
  endfunction

  function automatic int count_events(Chain x, event_kind_e kind, int status = -1);
    int n = 0;
    foreach (slice_events[i])
      if (slice_events[i].word.slot == 10'(x.slot) && slice_events[i].word.kind == kind
          && (status < 0 || slice_events[i].word.status == 4'(status)))
        n++;
    return n;
  endfunction

  function automatic int event_index(Chain x, event_kind_e kind, int nth = 0);
    int n = 0;
    foreach (slice_events[i])
      if (slice_events[i].word.slot == 10'(x.slot) && slice_events[i].word.kind == kind) begin
        if (n == nth) return i;
        n++;
      end
    return -1;
  endfunction

  function automatic int count_requests(Chain x);
    int n = 0;
    foreach (requests[i])
      if (requests[i].word[9:0] == 10'(x.slot)) n++;
    return n;
  endfunction

  function automatic int request_index(Chain x, int nth = 0);
    int n = 0;
    foreach (requests[i])
      if (requests[i].word[9:0] == 10'(x.slot)) begin
        if (n == nth) return i;
        n++;
      end
    return -1;
  endfunction

  function automatic int tag_of(Chain x, int k, int nth = 0);
    int i;
    i = record_index(x, REC_DISPATCH, k, -1, nth);
    return i < 0 ? -1 : records[i].tag;
  endfunction

  // WAITS
  task automatic settle(int clocks = 150);
    repeat (clocks) @(posedge clk);
  endtask

  task automatic wait_records(Chain x, logic [3:0] kind, int wanted, string what, int limit = 600);
    int waited = 0;
    while (count_records(x, kind) < wanted && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (count_records(x, kind) < wanted)
      fail($sformatf("slot %0d: %s, %0d of %0d records after %0d clocks", x.slot, what, count_records(x, kind), wanted, limit));
  endtask

  task automatic wait_request(Chain x, int wanted = 1, int limit = 400);
    int waited = 0;
    while (count_requests(x) < wanted && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (count_requests(x) < wanted) fail($sformatf("slot %0d: no replay request %0d", x.slot, wanted));
  endtask

  // A chain is admitted, credited and dispatched up to its end. A DH CCW gets its data header.
  task automatic open_chain(Chain x);
    op_queue.push_back(command_op(x, 0, 1'b0));
    wait_records(x, REC_DISPATCH, 1, "first dispatch");
    for (int k = 1; k < x.length; k++) begin
      op_queue.push_back(command_op(x, k, 1'b0));
      if (x.ccw[k][CCWF_DH]) op_queue.push_back(simple_op(OP_DATAHDR, x, k));
    end
    wait_records(x, REC_DISPATCH, x.length, "chain dispatch");
  endtask

  // CS_OK for k0 and CS_RETRY for k1 with k1's own tag, then the request.
  task automatic retry_k1(Chain x);
    complete(x, 0, CS_OK);
    complete(x, 1, CS_RETRY, 32'(tag_of(x, 1)));
    wait_request(x);
  endtask

  // RETRY MANAGER STAND-IN
  // An answer is on the slice's port for one clock, and the next one to the slice waits for its
  // ans_taken, as the retry manager's ready does.
  function automatic replay_answer_t make_answer(Chain x, bit served, int nth = 0);
    replay_answer_t a;
    logic [255:0] r;
    int i, tag;
    i = request_index(x, nth);
    a = '0;
    if (i < 0) begin
      fail($sformatf("slot %0d: answer for a request never made", x.slot));
      return a;
    end
    r = requests[i].word;
    tag = int'(r[223:192]);
    a.slot      = r[9:0];
    a.device    = r[63:48];
    a.ccw_index = r[47:32];
    a.served    = served;
    if (served) begin
      if (!stored_ccw.exists(tag)) fail($sformatf("slot %0d: request tag %0d was never given", x.slot, tag));
      else begin
        a.ccw    = stored_ccw[tag];
        a.buffer = stored_buffer[tag];
      end
    end
    return a;
  endfunction

  task automatic present_answer(replay_answer_t a);
    @(posedge clk) #1;
    ans_valid = 1'b1;
    ans = a;
    answers_sent++;
    @(posedge clk) #1;
    ans_valid = 1'b0;
    ans = '0;
  endtask

  task automatic answer(Chain x, bit served, int nth = 0, int limit = 200);
    int taken, waited;
    taken = taken_at.size();
    present_answer(make_answer(x, served, nth));
    waited = 0;
    while (taken_at.size() == taken && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (taken_at.size() == taken) fail($sformatf("slot %0d: answer not taken within %0d clocks", x.slot, limit));
  endtask

  // CHECKS
  function automatic void check_request(Chain x, int k, int tag, int nth = 0);
    int i;
    logic [255:0] r, expected;
    i = request_index(x, nth);
    if (i < 0) return;
    r = requests[i].word;
    expected = '0;
    expected[31:28]  = REC_REPLAY;
    expected[11:0]   = {2'd0, 10'(x.slot)};
    expected[63:32]  = {16'(x.device), 16'(k)};
    expected[223:192] = 32'(tag);
    if (r != expected) fail($sformatf("slot %0d: request %h, expected %h", x.slot, r, expected));
  endfunction

  // The retried record carries the answer's words.
  function automatic void check_replayed(Chain x, int k, replay_answer_t a, int nth = 0);
    int i;
    i = record_index(x, REC_DISPATCH, k, 1, nth);
    if (i < 0) begin
      fail($sformatf("slot %0d: no retried dispatch %0d of k %0d", x.slot, nth, k));
      return;
    end
    if (records[i].word[95:64] != a.ccw || records[i].word[127:96] != a.buffer)
      fail($sformatf("slot %0d: retried words %h %h, answer %h %h", x.slot, records[i].word[95:64],
                     records[i].word[127:96], a.ccw, a.buffer));
    if (records[i].word[63:48] != 16'(x.device) || records[i].word[159:144] != 16'(x.ox))
      fail($sformatf("slot %0d: retried record device or OX_ID", x.slot));
  endfunction

  function automatic void check_status(Chain x, int status, int k, int sense = -1);
    int i;
    if (count_events(x, EV_STATUS) != 1) begin
      fail($sformatf("slot %0d: %0d statuses, expected one", x.slot, count_events(x, EV_STATUS)));
      return;
    end
    i = event_index(x, EV_STATUS);
    if (slice_events[i].word.status != 4'(status) || slice_events[i].word.ccw_index != 16'(k)
        || slice_events[i].word.ox_id != 16'(x.ox) || (sense >= 0 && slice_events[i].word.sense != 32'(sense)))
      fail($sformatf("slot %0d: status %0d k %0d sense %h, expected %0d k %0d", x.slot, slice_events[i].word.status,
                     slice_events[i].word.ccw_index, slice_events[i].word.sense, status, k));
  endfunction

  function automatic void check_retry_events(Chain x, int wanted, int k = 1);
    int i;
    if (count_events(x, EV_RETRY) != wanted)
      fail($sformatf("slot %0d: %0d retry events, expected %0d", x.slot, count_events(x, EV_RETRY), wanted));
    for (int n = 0; n < count_events(x, EV_RETRY); n++) begin
      i = event_index(x, EV_RETRY, n);
      if (slice_events[i].word.ccw_index != 16'(k) || slice_events[i].word.ox_id != 16'(x.ox))
        fail($sformatf("slot %0d: retry event k %0d", x.slot, slice_events[i].word.ccw_index));
    end
  endfunction

  // One abort record, with nothing of the exchange behind it.
  function automatic void check_abort_last(Chain x);
    int i, last;
    logic [255:0] r;
    if (count_records(x, REC_ABORT) != 1) begin
      fail($sformatf("slot %0d: %0d abort records, expected one", x.slot, count_records(x, REC_ABORT)));
      return;
    end
    i = record_index(x, REC_ABORT);
    r = records[i].word;
    if (r[63:48] != 16'(x.device) || r[159:144] != 16'(x.ox) || r[47:32] != 0 || r[95:64] != 0 || r[127:96] != 0)
      fail($sformatf("slot %0d: abort record fields", x.slot));
    last = -1;
    foreach (records[j]) if (records[j].word[9:0] == 10'(x.slot)) last = j;
    if (last != i) fail($sformatf("slot %0d: a record follows the abort record", x.slot));
    foreach (requests[j])
      if (requests[j].word[9:0] == 10'(x.slot) && requests[j].at > records[i].at)
        fail($sformatf("slot %0d: a request follows the abort record", x.slot));
  endfunction

  function automatic void check_freed(Chain x, int after = 0);
    if (free_count[x.slot] != 1) fail($sformatf("slot %0d: freed %0d times", x.slot, free_count[x.slot]));
    else if (free_at[x.slot] <= after) fail($sformatf("slot %0d: freed at %0d, not after %0d", x.slot, free_at[x.slot], after));
  endfunction

  function automatic void check_not_freed(Chain x);
    if (free_count[x.slot] != 0) fail($sformatf("slot %0d: freed at clock %0d", x.slot, free_at[x.slot]));
  endfunction

  // LINK LEVELS
  task automatic front_fall();
    @(posedge clk) #1;
    front_up = 1'b0;
    front_falls++;
  endtask

  task automatic front_rise();
    slice_op_t o;
    @(posedge clk) #1;
    front_up = 1'b1;
    o = '0;
    o.kind = OP_FRONT_UP;
    o.ccw_index = 16'(front_falls);
    op_queue.push_back(o);
  endtask

  task automatic back_fall(bit with_answer = 1'b0, replay_answer_t a = '0);
    slice_op_t o;
    @(posedge clk) #1;
    back_up = 1'b0;
    back_falls++;
    if (with_answer) begin
      ans_valid = 1'b1;
      ans = a;
      answers_sent++;
    end
    @(posedge clk) #1;
    ans_valid = 1'b0;
    ans = '0;
    cpl_queue.delete();
    o = '0;
    o.kind = OP_BACK_LOSS;
    o.ccw_index = 16'(back_falls);
    op_queue.push_back(o);
  endtask

  task automatic back_rise();
    slice_op_t o;
    @(posedge clk) #1;
    back_up = 1'b1;
    o = '0;
    o.kind = OP_BACK_UP;
    op_queue.push_back(o);
  endtask

  // TESTS
  // A chain of three on device 4 in slot 1 whose k1 waits for a data header.
  Chain a, b, c;

  task automatic test_plain();
    a = make_chain(1, 4, 3, 3'b010);
    open_chain(a);
    for (int k = 0; k < 3; k++) complete(a, k, CS_OK);
    settle();
    check_status(a, ST_GOOD, 2);
    send_ack(a);
    settle();
    check_freed(a);
    if (requests.size() != 0) fail("request without a retry");
  endtask

  task automatic test_served();
    replay_answer_t reply;
    a = make_chain(1, 4, 3, 3'b010);
    open_chain(a);
    retry_k1(a);
    check_request(a, 1, tag_of(a, 1));
    settle(50);
    if (count_records(a, REC_DISPATCH, 1, 1) != 0) fail("retried dispatch before the answer");
    reply = make_answer(a, 1'b1);
    if (reply.ccw[CCWF_DH]) fail("stand-in answer with DH");
    answer(a, 1'b1);
    settle();
    check_replayed(a, 1, reply);
    if (count_records(a, REC_DISPATCH, 1, 1) != 1) fail("retried dispatches of k1 not one");
    complete(a, 1, CS_OK);
    complete(a, 2, CS_OK);
    settle();
    check_retry_events(a, 0);
    check_status(a, ST_GOOD, 2);
    check_not_freed(a);
    send_ack(a);
    settle();
    check_freed(a);
    if (count_records(a, REC_DISPATCH) != 4) fail($sformatf("%0d dispatches, expected N + R = 4", count_records(a, REC_DISPATCH)));
  endtask

  task automatic test_refused();
    int retry_at;
    a = make_chain(1, 4, 3, 3'b010);
    open_chain(a);
    retry_k1(a);
    answer(a, 1'b0);
    settle();
    check_retry_events(a, 1);
    if (count_records(a, REC_DISPATCH, 1, 1) != 0) fail("dispatch for a refused replay");
    retry_at = event_index(a, EV_RETRY);
    if (retry_at >= 0 && slice_events[retry_at].at < taken_at[0]) fail("retry event ahead of the answer");
    send_resent(a, 1);
    settle();
    if (count_records(a, REC_DISPATCH, 1, 1) != 1) fail("re-sent command not dispatched once");
    else begin
      replay_answer_t from_channel;
      from_channel = '0;
      from_channel.ccw = a.ccw[1] & ~(32'd1 << CCWF_DH);
      from_channel.buffer = a.dh_buffer[1];
      check_replayed(a, 1, from_channel);
    end
    complete(a, 1, CS_OK);
    complete(a, 2, CS_OK);
    settle();
    check_status(a, ST_GOOD, 2);
    send_ack(a);
    settle();
    check_freed(a);
    if (count_requests(a) != 1) fail("more than one request");
  endtask

  task automatic test_abort_before();
    a = make_chain(1, 4, 3);
    open_chain(a);
    retry_k1(a);
    send_abort(a);
    settle();
    check_status(a, ST_ABORTED, 0);
    answer(a, 1'b1);
    settle();
    if (count_records(a, REC_DISPATCH, 1, 1) != 0) fail("k dispatched after the abort");
    check_abort_last(a);
    check_retry_events(a, 0);
    complete(a, 2, CS_ABORTED);
    settle(50);
    check_not_freed(a);
    send_ack(a);
    settle();
    check_freed(a);
  endtask

  // The abort follows the answer's issue by 0 to 60 clocks, one chain for each.
  task automatic test_abort_after();
    int offsets[6] = '{0, 3, 6, 10, 20, 60};
    Chain x[6];
    foreach (offsets[i]) begin
      x[i] = make_chain(1 + i, 4 + 4 * i, 3);
      open_chain(x[i]);
      retry_k1(x[i]);
      answer(x[i], 1'b1);
      repeat (offsets[i]) @(posedge clk);
      send_abort(x[i]);
      settle();
      check_status(x[i], ST_ABORTED, 0);
      check_abort_last(x[i]);
      check_retry_events(x[i], 0);
      if (count_records(x[i], REC_DISPATCH, 1, 1) > 1) fail("k1 replayed twice");
      if (offsets[i] == 0 && count_records(x[i], REC_DISPATCH, 1, 1) != 0)
        fail("k1 dispatched although the abort followed its answer at once");
      if (offsets[i] == 60 && count_records(x[i], REC_DISPATCH, 1, 1) != 1)
        fail("k1 not dispatched in the 60 clocks before the abort");
      $display("  offset %0d: %0d retried dispatches", offsets[i], count_records(x[i], REC_DISPATCH, 1, 1));
      if (count_records(x[i], REC_DISPATCH, 1, 1) == 1) complete(x[i], 1, CS_ABORTED);
      complete(x[i], 2, CS_ABORTED);
      send_ack(x[i]);
      settle();
      check_freed(x[i]);
    end
  endtask

  task automatic test_ack_before();
    int ack_done;
    a = make_chain(1, 4, 3);
    open_chain(a);
    retry_k1(a);
    send_abort(a);
    complete(a, 2, CS_ABORTED);
    settle();
    check_status(a, ST_ABORTED, 0);
    send_ack(a);
    settle(300);
    check_not_freed(a);
    ack_done = now;
    answer(a, 1'b1);
    settle();
    check_freed(a, ack_done);
    if (free_count[a.slot] == 1 && taken_at.size() != 0 && free_at[a.slot] < taken_at[0])
      fail("slot freed before the answer was taken");
    if (count_records(a, REC_DISPATCH, 1, 1) != 0) fail("k dispatched for an ended exchange");
    check_abort_last(a);
  endtask

  // The request is held by the retry manager when the back-end falls, so no answer comes.
  task automatic test_back_held();
    int fall_at, up_at, status_at;
    a = make_chain(1, 4, 3);
    open_chain(a);
    retry_k1(a);
    fall_at = now;
    back_fall();
    settle(2500);
    if (count_events(a, EV_STATUS) != 0) fail("status before the back-end return");
    back_rise();
    up_at = now;
    settle(2500);
    check_status(a, ST_LINK_ERROR, 0);
    check_retry_events(a, 0);
    status_at = event_index(a, EV_STATUS);
    if (status_at >= 0 && slice_events[status_at].at < up_at) fail("link error before the return");
    if (count_records(a, REC_DISPATCH, 1, 1) != 0) fail("retried dispatch after the loss");
    if (count_requests(a) != 1) fail("request repeated after the loss");
    if (taken_at.size() != 0) fail("answer taken with none sent");
    send_ack(a);
    settle();
    check_freed(a);
  endtask

  // A refusal sits in the answer link at the fall, so the slice sees it with its level low.
  task automatic test_back_link();
    int up_at;
    a = make_chain(1, 4, 3);
    open_chain(a);
    retry_k1(a);
    back_fall(1'b1, make_answer(a, 1'b0));
    settle(2500);
    back_rise();
    up_at = now;
    settle(2500);
    check_status(a, ST_LINK_ERROR, 0);
    check_retry_events(a, 0);
    if (taken_at.size() != 0) fail($sformatf("answer taken at clock %0d after the fall", taken_at[0]));
    foreach (requests[i]) if (requests[i].back_down) fail("request made with the back-end down");
    send_ack(a);
    settle();
    check_freed(a);
  endtask

  // Slot 1 is served and slot 2 refused while the front link is down.
  task automatic test_front_replay();
    int fall_at, up_at;
    replay_answer_t reply;
    a = make_chain(1, 4, 3);
    b = make_chain(2, 8, 3);
    open_chain(a);
    open_chain(b);
    retry_k1(a);
    retry_k1(b);
    fall_at = now;
    front_fall();
    settle(20);
    reply = make_answer(a, 1'b1);
    answer(a, 1'b1);
    answer(b, 1'b0);
    settle();
    check_replayed(a, 1, reply);
    if (count_records(a, REC_DISPATCH, 1, 1) != 1 || records[record_index(a, REC_DISPATCH, 1, 1)].at > now)
      fail("replay did not go on while the front link was down");
    settle(1500);
    foreach (slice_events[i])
      if (slice_events[i].at > fall_at) fail($sformatf("event kind %0d for slot %0d with the front link down",
                                                      slice_events[i].word.kind, slice_events[i].word.slot));
    front_rise();
    up_at = now;
    settle(2500);
    check_status(a, ST_LINK_ERROR, 0);
    check_status(b, ST_LINK_ERROR, 0);
    check_retry_events(a, 0);
    check_retry_events(b, 0);
    check_abort_last(a);
    check_abort_last(b);
    if (count_records(b, REC_ABORT) == 1 && records[record_index(b, REC_ABORT)].at < up_at)
      fail("abort record of the refused exchange before the front-up sweep");
    if (count_records(b, REC_DISPATCH, 1, 1) != 0) fail("refused replay dispatched");
    complete(a, 1, CS_ABORTED);
    complete(a, 2, CS_ABORTED);
    complete(b, 2, CS_ABORTED);
    send_ack(a);
    send_ack(b);
    settle();
    check_freed(a);
    check_freed(b);
  endtask

  // Device index 5 holds an uncorrectable DEV word, and slot 3's first command finds it.
  task automatic test_ctx_answer();
    bit planted;
    int waited;
    a = make_chain(1, 4, 3);
    b = make_chain(2, 8, 3);
    c = make_chain(3, 20, 1);
    open_chain(a);
    open_chain(b);
    retry_k1(a);
    retry_k1(b);
    planted = dut.dev_table.plant_error(5, 40, 44);
    if (!planted) fail("DEV word not planted");
    op_queue.push_back(command_op(c, 0, 1'b0));
    waited = 0;
    while (detect_at < 0 && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (detect_at < 0) fail("uncorrectable DEV word not detected");
    settle(5);
    answer(a, 1'b1);
    answer(b, 1'b0);
    settle(3000);
    check_status(a, ST_CONTEXT, 0, 32'hECC0_0001);
    check_status(b, ST_CONTEXT, 0, 32'hECC0_0001);
    check_status(c, ST_CONTEXT, 0, 32'hECC0_0001);
    check_retry_events(a, 0);
    check_retry_events(b, 0);
    if (count_records(a, REC_DISPATCH, 1, 1) != 0) fail("served answer dispatched during the recovery");
    check_abort_last(a);
    check_abort_last(b);
    if (count_records(c, REC_DISPATCH) != 0 || count_records(c, REC_ABORT) != 0) fail("record for the detecting chain");
    complete(a, 2, CS_ABORTED);
    complete(b, 2, CS_ABORTED);
    send_ack(a);
    send_ack(b);
    send_ack(c);
    settle(300);
    check_freed(a);
    check_freed(b);
    check_freed(c);
  endtask

  // A second CS_RETRY of k1 arrives while its replay is requested.
  task automatic test_twice_during();
    a = make_chain(1, 4, 3);
    open_chain(a);
    retry_k1(a);
    complete(a, 1, CS_RETRY, 32'(tag_of(a, 1)));
    settle();
    if (count_requests(a) != 1) fail($sformatf("%0d requests for one retry in progress", count_requests(a)));
    check_retry_events(a, 0);
    answer(a, 1'b1);
    settle();
    if (count_records(a, REC_DISPATCH, 1, 1) != 1) fail("replayed k1 not dispatched once");
    send_abort(a);
    settle();
    check_status(a, ST_ABORTED, 0);
    check_abort_last(a);
    check_retry_events(a, 0);
  endtask

  // The replayed k1 gets CS_RETRY again with its own new tag.
  task automatic test_twice_after();
    replay_answer_t first, second;
    a = make_chain(1, 4, 3);
    open_chain(a);
    retry_k1(a);
    first = make_answer(a, 1'b1);
    answer(a, 1'b1);
    settle();
    check_replayed(a, 1, first);
    complete(a, 1, CS_RETRY, 32'(records[record_index(a, REC_DISPATCH, 1, 1)].tag));
    wait_request(a, 2);
    check_request(a, 1, records[record_index(a, REC_DISPATCH, 1, 1)].tag, 1);
    second = make_answer(a, 1'b1, 1);
    answer(a, 1'b1, 1);
    settle();
    check_replayed(a, 1, second, 1);
    complete(a, 1, CS_OK);
    complete(a, 2, CS_OK);
    settle();
    check_retry_events(a, 0);
    check_status(a, ST_GOOD, 2);
    send_ack(a);
    settle();
    check_freed(a);
    if (count_records(a, REC_DISPATCH) != 5) fail("dispatches not N + R = 5");
  endtask

  // A re-sent command with no retry at all.
  task automatic test_resent_none();
    a = make_chain(1, 4, 3);
    open_chain(a);
    complete(a, 0, CS_OK);
    send_resent(a, 1);
    settle();
    check_status(a, ST_PROTOCOL, 1);
    if (count_records(a, REC_DISPATCH, 1, 1) != 0) fail("re-sent command queued");
    check_abort_last(a);
    if (count_requests(a) != 0) fail("request without CS_RETRY");
    complete(a, 1, CS_ABORTED);
    complete(a, 2, CS_ABORTED);
    send_ack(a);
    settle();
    check_freed(a);
  endtask

  task automatic test_resent_requested();
    int status_at;
    a = make_chain(1, 4, 3);
    open_chain(a);
    retry_k1(a);
    send_resent(a, 1);
    settle();
    check_status(a, ST_PROTOCOL, 1);
    check_abort_last(a);
    answer(a, 1'b1);
    settle();
    if (count_records(a, REC_DISPATCH, 1, 1) != 0) fail("k dispatched after the protocol ending");
    complete(a, 2, CS_ABORTED);
    send_ack(a);
    settle();
    check_freed(a);
    check_retry_events(a, 0);
  endtask

  // The command follows the answer's issue at once, while k1 waits in its queue.
  task automatic test_resent_queued();
    a = make_chain(1, 4, 3);
    open_chain(a);
    retry_k1(a);
    answer(a, 1'b1);
    send_resent(a, 1);
    settle();
    check_status(a, ST_PROTOCOL, 1);
    if (count_records(a, REC_DISPATCH, 1, 1) != 0) fail("queued k1 dispatched after the protocol ending");
    check_abort_last(a);
    check_retry_events(a, 0);
    complete(a, 2, CS_ABORTED);
    send_ack(a);
    settle();
    check_freed(a);
  endtask

  // Requests of slots 2 to 6 fill the record FIFO behind held dispatch records, so the op port closes.
  task automatic test_answer_closed();
    Chain filler[$], asking[5];
    replay_answer_t reply;
    int closed, waited, slot;
    a = make_chain(1, 4, 3);
    open_chain(a);
    retry_k1(a);
    foreach (asking[i]) begin
      asking[i] = make_chain(2 + i, 8 + 4 * i, 2);
      open_chain(asking[i]);
    end
    @(posedge clk) #1;
    rec_ready = 1'b0;
    slot = 10;
    for (int i = 0; i < 14; i++) begin
      Chain f;
      f = make_chain(slot + i, 40 + 4 * i, 1);
      filler.push_back(f);
      op_queue.push_back(command_op(f, 0, 1'b0));
    end
    settle(100);
    foreach (asking[i]) complete(asking[i], 0, CS_RETRY, 32'(tag_of(asking[i], 0)));
    c = make_chain(30, 120, 1);
    op_queue.push_back(command_op(c, 0, 1'b0));
    closed = 0;
    waited = 0;
    while (closed < 40 && waited < 400) begin
      @(posedge clk);
      waited++;
      closed = (op_valid && !op_ready) ? closed + 1 : 0;
    end
    if (closed < 40) fail("op port did not close for record room");
    reply = make_answer(a, 1'b1);
    answer(a, 1'b1, 0, 40);
    if (!(op_valid && !op_ready)) fail("op port reopened before the record link moved");
    @(posedge clk) #1;
    rec_ready = 1'b1;
    settle(300);
    foreach (asking[i]) begin
      wait_request(asking[i]);
      answer(asking[i], 1'b1);
    end
    settle(300);
    check_replayed(a, 1, reply);
    foreach (asking[i])
      if (count_records(asking[i], REC_DISPATCH, 0, 1) != 1) fail($sformatf("slot %0d: replayed k0 missing", asking[i].slot));
    foreach (filler[i])
      if (count_records(filler[i], REC_DISPATCH, 0, 0) != 1) fail($sformatf("slot %0d: dispatch missing", filler[i].slot));
    if (count_records(c, REC_DISPATCH) != 1) fail("command held at the closed port not dispatched");
    check_retry_events(a, 0);
  endtask

  // Credits fill the event FIFO with the event link stopped, and a refusal then waits for room.
  task automatic test_answer_room();
    Chain filler[$];
    int closed, waited, taken_before, retry_at;
    a = make_chain(1, 4, 3);
    open_chain(a);
    retry_k1(a);
    @(posedge clk) #1;
    ev_ready = 1'b0;
    for (int i = 0; i < 20; i++) begin
      Chain f;
      f = make_chain(10 + i, 40 + 4 * i, 2);
      filler.push_back(f);
      op_queue.push_back(command_op(f, 0, 1'b0));
    end
    closed = 0;
    waited = 0;
    while (closed < 40 && waited < 600) begin
      @(posedge clk);
      waited++;
      closed = (op_valid && !op_ready) ? closed + 1 : 0;
    end
    if (closed < 40) fail("op port did not close for event room");
    taken_before = taken_at.size();
    present_answer(make_answer(a, 1'b0));
    settle(100);
    if (taken_at.size() != taken_before) fail("answer issued with the event FIFO full");
    @(posedge clk) #1;
    ev_ready = 1'b1;
    waited = 0;
    while (taken_at.size() == taken_before && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (taken_at.size() == taken_before) fail("answer not issued once the event FIFO had room");
    settle(400);
    check_retry_events(a, 1);
    retry_at = event_index(a, EV_RETRY);
    if (retry_at >= 0 && taken_at.size() > taken_before && slice_events[retry_at].at < taken_at[taken_before])
      fail("retry event ahead of the answer's issue");
    foreach (filler[i])
      if (count_events(filler[i], EV_CREDIT) == 0) fail($sformatf("slot %0d: credit lost", filler[i].slot));
  endtask

  // INVARIANTS
  // Every answer is taken at most once, and only REC_DISPATCH, REC_ABORT and REC_REPLAY leave.
  always @(posedge clk)
    if (!rst) begin
      if (taken_at.size() > answers_sent) fail("ans_taken without an answer");
      if (rec_valid && rec_ready && !(rec[31:28] inside {REC_DISPATCH, REC_ABORT, REC_REPLAY}))
        fail($sformatf("record type %h", rec[31:28]));
      if (rec_valid && rec_ready && rec[31:28] == REC_REPLAY && !back_up) fail("request made with the back-end down");
    end

  // A run that hangs fails with its summary line.
  initial begin
    repeat (60000) @(posedge clk);
    fail("time limit");
    $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "served";
    for (int s = 0; s < 1024; s++) begin
      free_count[s] = 0;
      free_at[s] = -1;
    end
    repeat (5) @(posedge clk);
    rst = 1'b0;
    wait (ready);
    begin
      slice_op_t o;
      o = '0;
      o.kind = OP_BACK_UP;
      op_queue.push_back(o);
    end
    settle(2500);
    slice_events.delete();
    $display("%s: start at clock %0d", test_name, now);
    case (test_name)
      "plain":              test_plain();
      "served":             test_served();
      "refused":            test_refused();
      "abort_before":       test_abort_before();
      "abort_after":        test_abort_after();
      "ack_before":         test_ack_before();
      "back_held":          test_back_held();
      "back_link":          test_back_link();
      "front_replay":       test_front_replay();
      "ctx_answer":         test_ctx_answer();
      "twice_during":       test_twice_during();
      "twice_after":        test_twice_after();
      "resent_none":        test_resent_none();
      "resent_requested":   test_resent_requested();
      "resent_queued":      test_resent_queued();
      "answer_closed":      test_answer_closed();
      "answer_room":        test_answer_room();
      default:              fail({"unknown test ", test_name});
    endcase
    $display("  %0d records, %0d requests, %0d events, %0d answers sent, %0d taken",
             records.size(), requests.size(), slice_events.size(), answers_sent, taken_at.size());
    if (errors == 0) $display("PASS %s", test_name);
    else $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end
endmodule
