-- Message-level model of exchange admission, credits, reordering, dispatch, retry and link loss.

-- CONFIGURATION
const
  TAPE: false;                  -- back-end holds the device (tape) or the exchange (disk)
  EXCHANGES: 2;
  SLOTS: 2;
  PARK: 1;
  W: 2;                         -- credit window in CCWs
  WINDOWS: 1;
  DH_MODULO: 2;                 -- a data header carries k modulo this, at least W
  LENGTH0: 3;
  LENGTH1: 2;
  LENGTH2: 1;
  DH_EXCHANGE: 0;               -- the one CCW that waits for a data header
  DH_CCW: 1;
  RETRIES: 1;                   -- budgets of far-end events in one run
  ERRORS: 1;
  ABORTS: 1;
  FRONT_LOSSES: 1;
  BACK_LOSSES: 1;
  ACK_IN_ORDER: true;           -- final-status acknowledgements travel behind earlier IUs
  ABORT_ON_HOLD: true;          -- abort record also when the back-end may hold for the exchange
  WINDOW_TO_DISPATCH: true;     -- a window is kept until its chain end is dispatched
  LOSS_ENDS_HELD: true;         -- a back-end loss also ends an exchange with a retry pending
  BACK_LOSS_ENDS_ALL: true;     -- a back-end loss ends every open exchange
  BACK_REFUSE: true;            -- a first command during a back-end outage is ended at once
  QUIET_BACK_MARKED: true;      -- the link error of a back-end loss waits for the link's return
  BACK_RULE_CHECKED: true;      -- ghost checks of the back-end loss rule
  QUIET_MARKED: true;           -- a marked exchange sends nothing until the sweep reaches it
  LOST_DH_ENDS: true;           -- the pop ends a marked exchange whose head waits for its data header
  HOLD_DH: true;                -- a credited command with DH leaves the reorder buffer only with its data header
  REPLAY: false;                -- tape: a CS_RETRY is replayed from the retry manager's store
  STORE: 1;                     -- entries of the replay store ring
  STORE_DROPS: false;           -- a store write can be lost to a park write
  REPLAY_CHECKED: true;         -- an entry is served only while it holds the request's tag
  REFUSAL_TO_SLICE: true;       -- a refusal goes back to the slice, which asks the channel
  REPLAY_ENDED_DROPPED: true;   -- an answer for an ended exchange queues nothing
  REPLAY_HOLDS_SLOT: true;      -- a slot is not freed while its replay is requested
  LOSS_CLEARS_REPLAY: true;     -- the sweep at a back-end loss clears a replay whose request was lost
  LOSS_CLEARS_ANSWERS: true;    -- the answer link is cleared at a back-end loss
  INSIDE: 0;                    -- IUs taken from the front link that have not passed the classifier
  OPS_IN_ORDER: true;           -- front link ops enter the classifier's input behind earlier IUs
  OPS_DELAYED: false;           -- out-of-order front link ops join the classifier's output at any time
  RETURN_AFTER_LOSS_OP: false;  -- the link returns only once the loss op has passed the slice
  LOSS_COUNT: false;            -- IUs and slots carry the front-loss count, and the slice marks by it
  ACK_BY_STATUS_COUNT: true;    -- an acknowledgement needs the count of its slot's latest status
  OLD_FIRST_ENDED: true;        -- a first command with an older count takes no slot
  UP_OP_COUNTED: true;          -- an up op starts the sweep only with the slice's own count
  LATE_TAKE: false;             -- IUs on the link at a front loss can enter the engine until it returns
  STAMP_BEFORE_FALL: true;      -- an IU taken while the link is down gets the count from before the fall
  MARK_IN_LOSS: false;          -- a first command taken between the loss and up ops is marked
  PARK_STATUSES: 1;             -- places in the park manager's status FIFO
  PARK_STATUS_HELD: true;       -- the park manager offers no status while the front level is low
  LOST_PARK_STATUS_EXCUSED: true;  -- a park status lost with the link at a fall is not owed again

-- SIZES
const
  MAXLENGTH: 3;
  LINKQ: 2;                     -- messages in flight per link direction
  ENTRIES: SLOTS + WINDOWS * W;
  BACKEND: SLOTS * (W + 2);
  FRONT_IN: LINKQ + SLOTS;      -- acknowledgements ride in headers and take no IU space
  NONE_SLOT: SLOTS;
  NONE_WINDOW: WINDOWS;
  NONE_CCW: MAXLENGTH;
  TOTAL_CCWS: LENGTH0 + LENGTH1 + LENGTH2;
  MAXTAG: TOTAL_CCWS + RETRIES; -- dispatch records in a run
  INSIDE_PLACES: INSIDE + 2 * FRONT_LOSSES + 1;

type
  Exchange: 0..EXCHANGES-1;
  SlotId: 0..SLOTS-1;
  RxId: 0..SLOTS;               -- SLOTS stands for 16'hFFFF
  Ccw: 0..MAXLENGTH-1;
  CcwOrNone: 0..MAXLENGTH;
  Limit: 0..MAXLENGTH+W;        -- L counts the CCWs the channel may have sent
  Window: 0..WINDOWS-1;
  WindowOrNone: 0..WINDOWS;
  Phase: 0..W-1;
  QueueIndex: 0..ENTRIES-1;
  QueueCount: 0..ENTRIES;
  BackendIndex: 0..BACKEND-1;
  BackendCount: 0..BACKEND;
  LinkIndex: 0..LINKQ-1;
  LinkCount: 0..LINKQ;
  InIndex: 0..FRONT_IN-1;
  InCount: 0..FRONT_IN;
  AckIndex: 0..SLOTS-1;
  AckCount: 0..SLOTS;
  ParkIndex: 0..PARK-1;
  ParkCount: 0..PARK;
  Sequence: 0..TOTAL_CCWS+1;
  Tally: 0..3;
  Arrival: 0..EXCHANGES;
  Tag: 0..MAXTAG;
  StoreIndex: 0..STORE-1;
  InsideIndex: 0..INSIDE_PLACES-1;
  InsideCount: 0..INSIDE_PLACES;
  LossCount: -1..FRONT_LOSSES;  -- -1 only for a slot ended at a back-end loss before any front loss
  ParkStatusIndex: 0..PARK_STATUSES-1;
  ParkStatusCount: 0..PARK_STATUSES;

  StatusCode: enum {ST_GOOD, ST_UNIT_CHECK, ST_BUSY, ST_LINK_ERROR, ST_ABORTED, ST_PROTOCOL};
  InKind: enum {IN_CMD, IN_DATAHDR, IN_CONTROL, IN_ACK, IN_FRONT_LOSS, IN_FRONT_UP};
  OutKind: enum {OUT_STATUS, OUT_CREDIT, OUT_RETRY};
  RecordKind: enum {REC_DISPATCH, REC_ABORT};
  CompletionStatus: enum {CS_OK, CS_ERROR, CS_RETRY, CS_ABORTED};
  ChannelState: enum {CH_IDLE, CH_OPEN, CH_DONE};
  SlotState: enum {SL_FREE, SL_OPEN, SL_ENDED};
  HoldKind: enum {HOLD_NONE, HOLD_RETRY, HOLD_ERROR};

  ParkStatus: record
    ox: Exchange;
    status: StatusCode;
  end;

  InboundIu: record
    kind: InKind;
    ox: Exchange;
    rx: RxId;
    k: Ccw;
    first: boolean;
    retry: boolean;
    window: Window;
    losses: LossCount;          -- front losses before its reception, or the number of a loss op
  end;

  OutboundIu: record
    kind: OutKind;
    ox: Exchange;
    rx: RxId;
    value: Limit;               -- L of a credit, k of a retry
    status: StatusCode;
    window: Window;
  end;

  BackendRecord: record
    kind: RecordKind;
    slot: SlotId;
    ox: Exchange;               -- ghost: the exchange that owned the slot
    k: Ccw;
    retry: boolean;
    tag: Tag;                   -- replay tag, word 6
  end;

  Completion: record
    slot: SlotId;
    ox: Exchange;               -- ghost
    k: Ccw;
    status: CompletionStatus;
    tag: Tag;                   -- word 2 of a CS_RETRY with REPLAY
  end;

  -- A store entry stands for the CCW word and buffer index of the record with its tag, which the
  -- model names by the exchange and k of that record.
  StoreEntry: record
    tag: Tag;
    ox: Exchange;
    k: Ccw;
  end;

  ReplayRequest: record
    slot: SlotId;
    ox: Exchange;               -- ghost
    k: Ccw;
    tag: Tag;
  end;

  ReplayAnswer: record
    slot: SlotId;
    ox: Exchange;               -- ghost
    k: Ccw;
    served: boolean;            -- the store's command, else refused
    command_ox: Exchange;       -- ghost: whose command the store gave
    command_k: Ccw;
  end;

  QueueEntry: record
    slot: SlotId;
    ox: Exchange;               -- ghost
    k: Ccw;
    ready: boolean;
    retry: boolean;
  end;

  SlotContext: record
    state: SlotState;
    ox: Exchange;
    next: CcwOrNone;            -- next command to deliver
    await_dh: boolean;          -- data header of next-1 is expected first
    queued: QueueCount;
    backend: BackendCount;
    dispatched: Limit;          -- D
    target: Limit;
    granted: Limit;             -- L last sent
    window: WindowOrNone;
    waiting: boolean;           -- on the window wait list
    chain_end: boolean;         -- chain-end CCW delivered
    retry_k: CcwOrNone;
    retry_send: boolean;
    hold: boolean;              -- back-end may be holding for this exchange
    held_k: CcwOrNone;          -- CCW whose retry the back-end waits for
    status: StatusCode;
    status_pending: boolean;
    status_sent: boolean;
    acked: boolean;
    abort_pending: boolean;
    marked: boolean;            -- open at a front loss, ended by the sweep after the link returns
    back_marked: boolean;       -- ended at a back-end loss, status held until the link returns
    replay_k: CcwOrNone;        -- replay requested for this CCW, answer not yet taken
    losses: LossCount;          -- count of its first command, then of its latest ending status
  end;

  ChannelContext: record
    state: ChannelState;
    command_sent: array [Ccw] of boolean;
    dh_sent: array [Ccw] of boolean;
    limit: Limit;
    window: Window;
    rx: RxId;
    retry_k: CcwOrNone;
    aborting: boolean;
    repeat: boolean;            -- one ST_LINK_ERROR may still come after a front loss
  end;

  Ghost: record
    dispatches: array [Ccw] of Tally;
    retries: array [Ccw] of Tally;
    first_dispatched: CcwOrNone;
    executed: CcwOrNone;        -- CCWs completed with CS_OK at the back-end
    sequence: array [Ccw] of Sequence;
    arrival: Arrival;           -- order in which its FIRST reached the classifier
    back_lost: boolean;         -- open at a back-end loss
    back_started: boolean;      -- admitted while the back-end link was down
    epoch: LossCount;           -- front losses before the channel started it
    owed: boolean;              -- open at a front loss with its first command inside the engine, no status since
  end;

var
  -- LINKS
  front_up: boolean;
  back_up: boolean;
  front_in: array [InIndex] of InboundIu;
  front_in_count: InCount;
  front_out: array [LinkIndex] of OutboundIu;
  front_out_count: LinkCount;
  ack_path: array [AckIndex] of SlotId;
  ack_path_ox: array [AckIndex] of Exchange;
  ack_path_count: AckCount;
  back_out: array [LinkIndex] of BackendRecord;
  back_out_count: LinkCount;
  back_in: array [LinkIndex] of Completion;
  back_in_count: LinkCount;
  requests: array [LinkIndex] of ReplayRequest;   -- slice to retry manager, with the records
  request_count: LinkCount;
  answers: array [LinkIndex] of ReplayAnswer;     -- retry manager to slice, on the slice's own answer link
  answer_count: LinkCount;
  inside: array [InsideIndex] of InboundIu;       -- receive crossing and classifier input, in order
  inside_count: InsideCount;
  link_ops: array [0..2*FRONT_LOSSES] of InKind;  -- out-of-order front link ops not yet on the op bus
  link_op_losses: array [0..2*FRONT_LOSSES] of LossCount;
  link_op_count: 0..2*FRONT_LOSSES+1;

  -- CHANNEL
  channel: array [Exchange] of ChannelContext;

  -- CLASSIFIER
  park: array [ParkIndex] of InboundIu;
  park_count: ParkCount;
  reorder: array [Window] of array [Phase] of array [boolean] of InboundIu;  -- [boolean]: data header
  reorder_valid: array [Window] of array [Phase] of array [boolean] of boolean;
  sweep: array [Exchange] of boolean;     -- parked at a front loss, ST_LINK_ERROR owed
  slice_front_up: boolean;                -- the front-up op has passed since the last loss op
  slice_losses: LossCount;                -- front loss ops passed
  park_status: array [ParkStatusIndex] of ParkStatus;
  park_status_count: ParkStatusCount;

  -- SLICE
  slots: array [SlotId] of SlotContext;
  queue: array [QueueIndex] of QueueEntry;
  queue_count: QueueCount;
  owner: array [Window] of RxId;
  wait_list: array [SlotId] of SlotId;
  wait_count: 0..SLOTS;
  front_due: array [SlotId] of boolean;   -- not yet passed by the front-up sweep
  back_due: array [SlotId] of boolean;    -- not yet passed by the back-end return sweep

  -- RETRY MANAGER
  store: array [StoreIndex] of StoreEntry;
  store_valid: array [StoreIndex] of boolean;
  tag_count: Tag;

  -- BACK-END
  backend: array [BackendIndex] of BackendRecord;
  backend_count: BackendCount;
  hold: array [SlotId] of HoldKind;
  hold_k: array [SlotId] of CcwOrNone;
  aborted: array [SlotId] of boolean;       -- an abort record came, its CCWs not yet completed

  -- BUDGETS AND GHOSTS
  retries_left: 0..RETRIES;
  errors_left: 0..ERRORS;
  aborts_left: 0..ABORTS;
  front_losses_left: 0..FRONT_LOSSES;
  back_losses_left: 0..BACK_LOSSES;
  ghost: array [Exchange] of Ghost;
  delivered_sequence: Sequence;
  executed_sequence: Sequence;
  arrivals: Arrival;
  admitted: Arrival;            -- arrival number of the last admitted exchange, plus one


-- CHAIN SHAPE
function chain_length(x: Exchange): Ccw;
begin
  if x = 0 then return LENGTH0 - 1; endif;
  if x = 1 then return LENGTH1 - 1; endif;
  return LENGTH2 - 1;
end;

function has_dh(x: Exchange; k: Ccw): boolean;
begin
  return x = DH_EXCHANGE & k = DH_CCW;
end;

function last_ccw(x: Exchange; k: Ccw): boolean;
begin
  return k = chain_length(x);
end;


-- LINK QUEUES
function in_flight_dh(x: Exchange): boolean;
begin
  for i: InIndex do
    if i < front_in_count then
      if front_in[i].kind = IN_DATAHDR & front_in[i].ox = x then return true; endif;
    endif;
  endfor;
  if INSIDE > 0 & OPS_IN_ORDER then
    for i: InsideIndex do
      if i < inside_count then
        if inside[i].kind = IN_DATAHDR & inside[i].ox = x then return true; endif;
      endif;
    endfor;
  endif;
  return false;
end;

procedure push_in(iu: InboundIu);
begin
  assert front_in_count < FRONT_IN "front inbound overflow";
  front_in[front_in_count] := iu;
  front_in_count := front_in_count + 1;
end;

procedure pop_in();
begin
  for i: InIndex do
    if i < FRONT_IN - 1 then front_in[i] := front_in[i + 1]; endif;
  endfor;
  undefine front_in[FRONT_IN - 1];
  front_in_count := front_in_count - 1;
end;

procedure push_inside(iu: InboundIu);
begin
  assert inside_count < INSIDE_PLACES "engine inbound overflow";
  inside[inside_count] := iu;
  inside_count := inside_count + 1;
end;

procedure pop_inside();
begin
  for i: InsideIndex do
    if i < INSIDE_PLACES - 1 then inside[i] := inside[i + 1]; endif;
  endfor;
  undefine inside[INSIDE_PLACES - 1];
  inside_count := inside_count - 1;
end;

-- Ordered link ops take a place in the classifier's input like an IU. Out-of-order ones wait
-- beside it for the op bus.
procedure issue_link_op(kind: InKind; n: LossCount);
var op: InboundIu;
begin
  if OPS_IN_ORDER then
    undefine op;
    op.kind := kind;
    op.losses := n;
    push_inside(op);
  else
    link_ops[link_op_count] := kind;
    link_op_losses[link_op_count] := n;
    link_op_count := link_op_count + 1;
  endif;
end;

procedure pop_link_op();
begin
  for i: 0..2*FRONT_LOSSES do
    if i + 1 < link_op_count then
      link_ops[i] := link_ops[i + 1];
      link_op_losses[i] := link_op_losses[i + 1];
    endif;
  endfor;
  undefine link_ops[2 * FRONT_LOSSES];
  undefine link_op_losses[2 * FRONT_LOSSES];
  link_op_count := link_op_count - 1;
end;

procedure push_out(kind: OutKind; ox: Exchange; rx: RxId; value: Limit; status: StatusCode; window: WindowOrNone);
var iu: OutboundIu;
begin
  assert front_out_count < LINKQ "front outbound overflow";
  undefine iu;
  iu.kind := kind;
  iu.ox := ox;
  iu.rx := rx;
  iu.value := value;
  iu.status := status;
  if window != NONE_WINDOW then iu.window := window; endif;
  front_out[front_out_count] := iu;
  front_out_count := front_out_count + 1;
end;

procedure pop_out();
begin
  for i: LinkIndex do
    if i < LINKQ - 1 then front_out[i] := front_out[i + 1]; endif;
  endfor;
  undefine front_out[LINKQ - 1];
  front_out_count := front_out_count - 1;
end;

-- PARK MANAGER STATUSES
-- With the count rule a busy status, a refusal and the ending of an old park head wait in the park
-- manager's status FIFO. One made with the link up and the FIFO empty goes straight to the link,
-- which is the FIFO passed in one step.
procedure park_status_push(ox: Exchange; status: StatusCode);
begin
  if !LOSS_COUNT then
    if front_up then push_out(OUT_STATUS, ox, NONE_SLOT, 0, status, NONE_WINDOW); endif;
  elsif front_up & park_status_count = 0 then
    push_out(OUT_STATUS, ox, NONE_SLOT, 0, status, NONE_WINDOW);
  else
    assert park_status_count < PARK_STATUSES "park manager's status FIFO overflow";
    park_status[park_status_count].ox := ox;
    park_status[park_status_count].status := status;
    park_status_count := park_status_count + 1;
  endif;
end;

procedure pop_park_status();
begin
  for i: ParkStatusIndex do
    if i < PARK_STATUSES - 1 then park_status[i] := park_status[i + 1]; endif;
  endfor;
  undefine park_status[PARK_STATUSES - 1];
  park_status_count := park_status_count - 1;
end;

-- The classifier holds a first command at its head while the FIFO has no room.
function first_held(iu: InboundIu): boolean;
begin
  return LOSS_COUNT & iu.kind = IN_CMD & iu.first & park_status_count = PARK_STATUSES;
end;

procedure pop_ack();
begin
  for i: AckIndex do
    if i + 1 < ack_path_count then
      ack_path[i] := ack_path[i + 1];
      ack_path_ox[i] := ack_path_ox[i + 1];
    endif;
  endfor;
  undefine ack_path[SLOTS - 1];
  undefine ack_path_ox[SLOTS - 1];
  ack_path_count := ack_path_count - 1;
end;

procedure push_record(rec: BackendRecord);
begin
  assert back_out_count < LINKQ "back-end outbound overflow";
  back_out[back_out_count] := rec;
  back_out_count := back_out_count + 1;
end;

procedure pop_record();
begin
  for i: LinkIndex do
    if i < LINKQ - 1 then back_out[i] := back_out[i + 1]; endif;
  endfor;
  undefine back_out[LINKQ - 1];
  back_out_count := back_out_count - 1;
end;

procedure push_completion(s: SlotId; ox: Exchange; k: Ccw; status: CompletionStatus);
begin
  assert back_in_count < LINKQ "back-end inbound overflow";
  back_in[back_in_count].slot := s;
  back_in[back_in_count].ox := ox;
  back_in[back_in_count].k := k;
  back_in[back_in_count].status := status;
  back_in_count := back_in_count + 1;
end;

procedure pop_completion();
begin
  for i: LinkIndex do
    if i < LINKQ - 1 then back_in[i] := back_in[i + 1]; endif;
  endfor;
  undefine back_in[LINKQ - 1];
  back_in_count := back_in_count - 1;
end;

procedure push_request(s: SlotId; k: Ccw; tag: Tag);
begin
  assert request_count < LINKQ "replay request overflow";
  requests[request_count].slot := s;
  requests[request_count].ox := slots[s].ox;
  requests[request_count].k := k;
  requests[request_count].tag := tag;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: LinkIndex do
    if i < LINKQ - 1 then requests[i] := requests[i + 1]; endif;
  endfor;
  undefine requests[LINKQ - 1];
  request_count := request_count - 1;
end;

procedure pop_answer();
begin
  for i: LinkIndex do
    if i < LINKQ - 1 then answers[i] := answers[i + 1]; endif;
  endfor;
  undefine answers[LINKQ - 1];
  answer_count := answer_count - 1;
end;

function answer_waits(served: boolean): boolean;
begin
  for i: LinkIndex do
    if i < answer_count then
      if answers[i].served = served then return true; endif;
    endif;
  endfor;
  return false;
end;

function refusal_for_marked(): boolean;
begin
  for i: LinkIndex do
    if i < answer_count then
      if !answers[i].served & slots[answers[i].slot].marked then return true; endif;
    endif;
  endfor;
  return false;
end;


-- DEVICE QUEUE
procedure queue_push(s: SlotId; k: Ccw; ready: boolean; retry: boolean; at_head: boolean);
begin
  assert queue_count < ENTRIES "device queue out of entries";
  if at_head then
    for i: QueueIndex do
      if ENTRIES - 1 - i >= 1 & ENTRIES - 1 - i <= queue_count then
        queue[ENTRIES - 1 - i] := queue[ENTRIES - 2 - i];
      endif;
    endfor;
    queue[0].slot := s;
    queue[0].ox := slots[s].ox;
    queue[0].k := k;
    queue[0].ready := ready;
    queue[0].retry := retry;
  else
    queue[queue_count].slot := s;
    queue[queue_count].ox := slots[s].ox;
    queue[queue_count].k := k;
    queue[queue_count].ready := ready;
    queue[queue_count].retry := retry;
  endif;
  queue_count := queue_count + 1;
  slots[s].queued := slots[s].queued + 1;
end;

procedure queue_remove(index: QueueIndex);
begin
  for i: QueueIndex do
    if i >= index & i < ENTRIES - 1 then queue[i] := queue[i + 1]; endif;
  endfor;
  undefine queue[ENTRIES - 1];
  queue_count := queue_count - 1;
end;

procedure queue_free_slot(s: SlotId);
var i: 0..ENTRIES;
begin
  i := 0;
  while i < queue_count do
    if queue[i].slot = s then
      queue_remove(i);
      slots[s].queued := slots[s].queued - 1;
    else
      i := i + 1;
    endif;
  endwhile;
  assert slots[s].queued = 0 "queued count out of step with the queue";
end;


-- CREDIT WINDOWS
procedure clear_reorder(w: Window);
begin
  for p: Phase do
    for h: boolean do
      reorder_valid[w][p][h] := false;
      undefine reorder[w][p][h];
    endfor;
  endfor;
end;

procedure assign_window(s: SlotId; w: Window);
begin
  owner[w] := s;
  slots[s].window := w;
  slots[s].target := slots[s].dispatched + W;
end;

procedure release_window(s: SlotId);
var w: Window;
begin
  if slots[s].window != NONE_WINDOW then
    w := slots[s].window;
    slots[s].window := NONE_WINDOW;
    owner[w] := NONE_SLOT;
    clear_reorder(w);
    if wait_count > 0 then
      assign_window(wait_list[0], w);
      slots[wait_list[0]].waiting := false;
      for i: SlotId do
        if i + 1 < wait_count then wait_list[i] := wait_list[i + 1]; endif;
      endfor;
      undefine wait_list[SLOTS - 1];
      wait_count := wait_count - 1;
    endif;
  endif;
end;

procedure leave_wait_list(s: SlotId);
var i: 0..SLOTS;
begin
  if slots[s].waiting then
    i := 0;
    while wait_list[i] != s do i := i + 1; endwhile;
    while i + 1 < wait_count do
      wait_list[i] := wait_list[i + 1];
      i := i + 1;
    endwhile;
    undefine wait_list[wait_count - 1];
    wait_count := wait_count - 1;
    slots[s].waiting := false;
  endif;
end;

procedure want_window(s: SlotId);
var found: boolean;
begin
  found := false;
  for w: Window do
    if !found & owner[w] = NONE_SLOT then
      assign_window(s, w);
      found := true;
    endif;
  endfor;
  if !found then
    wait_list[wait_count] := s;
    wait_count := wait_count + 1;
    slots[s].waiting := true;
  endif;
end;


-- EXCHANGE LIFE
procedure mark_slot(s: SlotId; n: LossCount);
begin
  if INSIDE > 0 then
    assert ghost[slots[s].ox].epoch < n "exchange opened after the return marked at a front loss";
  endif;
  slots[s].marked := true;
end;

procedure check_good_end(s: SlotId);
var x: Exchange;
begin
  x := slots[s].ox;
  for k: Ccw do
    if k <= chain_length(x) then
      assert ghost[x].dispatches[k] = 1 + ghost[x].retries[k] "ST_GOOD without exactly N + R dispatches";
    endif;
  endfor;
end;

procedure end_exchange(s: SlotId; status: StatusCode);
begin
  if status = ST_GOOD then check_good_end(s); endif;
  slots[s].state := SL_ENDED;
  slots[s].status := status;
  slots[s].status_pending := true;
  slots[s].status_sent := false;
  queue_free_slot(s);
  leave_wait_list(s);
  release_window(s);
  slots[s].retry_k := NONE_CCW;
  slots[s].retry_send := false;
  slots[s].target := slots[s].granted;
  if slots[s].backend > 0 | (ABORT_ON_HOLD & slots[s].hold) then
    slots[s].abort_pending := true;
  endif;
end;

-- A sweep after a return ends a marked open exchange and makes the status of a marked ended one
-- again, both as ST_LINK_ERROR.
procedure sweep_slot(s: SlotId);
begin
  if LOSS_COUNT then slots[s].losses := slice_losses; endif;
  if slots[s].state = SL_OPEN then
    end_exchange(s, ST_LINK_ERROR);
  else
    slots[s].status := ST_LINK_ERROR;
    slots[s].status_pending := true;
    slots[s].status_sent := false;
  endif;
  slots[s].marked := false;
  slots[s].back_marked := false;
end;

procedure open_slot(s: SlotId; iu: InboundIu);
begin
  assert ghost[iu.ox].arrival >= admitted "exchanges admitted out of arrival order";
  admitted := ghost[iu.ox].arrival + 1;
  undefine slots[s];
  slots[s].state := SL_OPEN;
  slots[s].ox := iu.ox;
  slots[s].next := 1;
  slots[s].await_dh := false;
  slots[s].queued := 0;
  slots[s].backend := 0;
  slots[s].dispatched := 0;
  slots[s].target := 0;
  slots[s].granted := 0;
  slots[s].window := NONE_WINDOW;
  slots[s].waiting := false;
  slots[s].chain_end := last_ccw(iu.ox, 0);
  slots[s].retry_k := NONE_CCW;
  slots[s].retry_send := false;
  slots[s].hold := false;
  slots[s].held_k := NONE_CCW;
  slots[s].status_pending := false;
  slots[s].status_sent := false;
  slots[s].acked := false;
  slots[s].abort_pending := false;
  slots[s].marked := false;
  slots[s].back_marked := false;
  slots[s].replay_k := NONE_CCW;
  ghost[iu.ox].sequence[0] := delivered_sequence;
  delivered_sequence := delivered_sequence + 1;
  queue_push(s, 0, true, false, false);
  if !slots[s].chain_end then want_window(s); endif;
  if BACK_REFUSE & !back_up then end_exchange(s, ST_LINK_ERROR); endif;

  -- A one-pass front-up sweep that has passed the slot does not come back to it, so the slice ends
  -- the exchange at once.
  if LOSS_COUNT then
    slots[s].losses := iu.losses;
    if iu.losses < slice_losses then
      mark_slot(s, slice_losses);
      if slice_front_up & !front_due[s] then sweep_slot(s); endif;
    endif;
  endif;
  if MARK_IN_LOSS & slice_losses > 0 & !slice_front_up then mark_slot(s, slice_losses); endif;
end;

procedure try_free(s: SlotId);
begin
  if slots[s].state = SL_ENDED & slots[s].acked & slots[s].queued = 0
     & slots[s].backend = 0 & !slots[s].abort_pending
     & (REPLAY_HOLDS_SLOT -> slots[s].replay_k = NONE_CCW) then
    undefine slots[s];
    slots[s].state := SL_FREE;
  endif;
end;


-- DELIVERY TO THE SLICE
procedure deliver(s: SlotId; iu: InboundIu);
var found: boolean;
begin
  assert iu.ox = slots[s].ox "IU of one exchange delivered to another in the same slot";
  if iu.kind = IN_CMD then
    assert iu.k = slots[s].next & !slots[s].await_dh "command delivered out of chain order";
    ghost[iu.ox].sequence[iu.k] := delivered_sequence;
    delivered_sequence := delivered_sequence + 1;
    queue_push(s, iu.k, !has_dh(iu.ox, iu.k), false, false);
    slots[s].next := iu.k + 1;
    slots[s].await_dh := has_dh(iu.ox, iu.k);
    if last_ccw(iu.ox, iu.k) then
      slots[s].chain_end := true;
      slots[s].target := slots[s].granted;
      if !WINDOW_TO_DISPATCH then release_window(s); endif;
    endif;
  else
    assert slots[s].await_dh & iu.k + 1 = slots[s].next "data header delivered out of order";
    found := false;
    for i: QueueIndex do
      if i < queue_count then
        if queue[i].slot = s & queue[i].k = iu.k & !queue[i].retry then
          queue[i].ready := true;
          found := true;
        endif;
      endif;
    endfor;
    assert found "data header for a CCW not in the queue";
    slots[s].await_dh := false;
  endif;
end;

function expected(s: SlotId; data_header: boolean; k: Ccw): boolean;
begin
  if data_header then
    return slots[s].await_dh & k + 1 = slots[s].next;
  else
    return !slots[s].await_dh & k = slots[s].next;
  endif;
end;

-- The classifier holds a credited command with DH until its data header is in the reorder buffer,
-- then delivers the two in one step.
function held_for_dh(s: SlotId; k: Ccw): boolean;
begin
  return HOLD_DH & has_dh(slots[s].ox, k) & !reorder_valid[slots[s].window][k % W][true];
end;

procedure drain_reorder(s: SlotId);
var w: Window; p: Phase; h: boolean; k: Ccw;
begin
  while true do
    if slots[s].state != SL_OPEN | slots[s].window = NONE_WINDOW then return; endif;
    w := slots[s].window;
    h := slots[s].await_dh;
    if h then
      k := slots[s].next - 1;
    elsif slots[s].next <= chain_length(slots[s].ox) then
      k := slots[s].next;
    else
      return;
    endif;
    p := k % W;
    if !reorder_valid[w][p][h] then return; endif;
    if !h & held_for_dh(s, k) then return; endif;
    assert reorder[w][p][h].k = k "reorder-buffer entry holds another CCW";
    deliver(s, reorder[w][p][h]);
    reorder_valid[w][p][h] := false;
    undefine reorder[w][p][h];
  endwhile;
end;

procedure classify_credited(iu: InboundIu);
var s: SlotId; p: Phase; h: boolean; oldest: Limit; k: Limit;
begin
  assert iu.rx != NONE_SLOT "credited IU without an RX_ID";
  s := iu.rx;
  if slots[s].state != SL_OPEN then
    return;                     -- free or ended slot: dropped and counted
  endif;
  assert iu.ox = slots[s].ox "stale IU accepted by a reused slot";
  assert slots[s].window = iu.window "IU with the wrong credit window";
  h := iu.kind = IN_DATAHDR;

  -- A data header carries only k modulo DH_MODULO. The classifier widens it against the oldest
  -- data header still owed, and iu.k, the channel's full k, is a ghost that checks the result.
  if h then
    oldest := slots[s].next;
    if slots[s].await_dh then oldest := oldest - 1; endif;
    k := oldest + (iu.k % DH_MODULO + DH_MODULO - oldest % DH_MODULO) % DH_MODULO;
    assert k = iu.k "data header widened to another CCW";
  endif;

  assert iu.k < slots[s].granted "IU beyond the credit limit";
  if expected(s, h, iu.k) & (h | !held_for_dh(s, iu.k)) then
    deliver(s, iu);
    drain_reorder(s);
  else
    p := iu.k % W;
    assert !reorder_valid[iu.window][p][h] "two IUs for one reorder-buffer entry";
    reorder[iu.window][p][h] := iu;
    reorder_valid[iu.window][p][h] := true;

    -- data header frees its command
    if HOLD_DH & h then drain_reorder(s); endif;
  endif;
end;

procedure classify_first(iu: InboundIu);
var placed: boolean;
begin
  -- A first command with an older count takes no slot. Its link error leaves after the return, and
  -- the far end drops it.
  if LOSS_COUNT & OLD_FIRST_ENDED & iu.losses < slice_losses then
    if INSIDE > 0 then
      assert ghost[iu.ox].epoch < slice_losses "exchange opened after the return marked at a front loss";
    endif;
    park_status_push(iu.ox, ST_LINK_ERROR);
    return;
  endif;

  ghost[iu.ox].arrival := arrivals;
  arrivals := arrivals + 1;
  placed := false;
  if park_count = 0 then
    for s: SlotId do
      if !placed & slots[s].state = SL_FREE then
        if !back_up then ghost[iu.ox].back_started := true; endif;
        open_slot(s, iu);
        placed := true;
      endif;
    endfor;
  endif;
  if !placed then
    if park_count < PARK then
      park[park_count] := iu;
      park_count := park_count + 1;
    else
      park_status_push(iu.ox, ST_BUSY);
    endif;
  endif;
end;

procedure classify_retry(iu: InboundIu);
var s: SlotId;
begin
  s := iu.rx;
  if slots[s].state != SL_OPEN then return; endif;
  assert iu.ox = slots[s].ox "retried command accepted by a reused slot";
  assert slots[s].retry_k = iu.k "retried command that was not requested";
  slots[s].retry_k := NONE_CCW;
  queue_push(s, iu.k, true, true, true);
end;

procedure take_ack(s: SlotId; ox: Exchange);
begin
  assert slots[s].state = SL_ENDED & slots[s].status_sent "acknowledgement of no final status";
  assert slots[s].ox = ox "acknowledgement credited to another exchange";
  slots[s].acked := true;
  try_free(s);
end;

-- The rule before its review. An acknowledgement with an older count frees a marked slot, and one
-- for a free slot is dropped.
procedure take_old_ack(s: SlotId; ox: Exchange);
begin
  if !ACK_BY_STATUS_COUNT then
    if slots[s].state = SL_FREE then return; endif;
    assert slots[s].ox = ox "old acknowledgement reaches another exchange in a reused slot";
  endif;
  assert slots[s].state = SL_ENDED & slots[s].ox = ox "acknowledgement of no final status";
  if slots[s].marked then
    slots[s].acked := true;
    slots[s].marked := false;
    slots[s].back_marked := false;
    try_free(s);
  endif;
end;

-- Each status that the channel can acknowledge was made at one count, and the slot keeps the count
-- of its latest one. An acknowledgement with any other count is dropped, a free slot included.
procedure take_counted_ack(s: SlotId; ox: Exchange; n: LossCount);
begin
  if slots[s].state = SL_ENDED & slots[s].losses = n then
    assert slots[s].ox = ox "acknowledgement credited to another exchange";
    assert slots[s].status_sent "acknowledgement of no final status";
    slots[s].acked := true;
    slots[s].marked := false;
    slots[s].back_marked := false;
    try_free(s);
  endif;
end;

-- A served answer goes to the head of the device queue like a re-sent command. A refused one
-- makes the slice ask the channel, through its own retry event.
procedure take_answer(a: ReplayAnswer);
var s: SlotId;
begin
  s := a.slot;
  assert slots[s].state != SL_FREE & slots[s].ox = a.ox "replay answer for another exchange in a reused slot";
  assert slots[s].replay_k = a.k "replay answer that was not requested";
  slots[s].replay_k := NONE_CCW;
  if slots[s].state = SL_OPEN | !REPLAY_ENDED_DROPPED then
    if a.served then
      assert a.command_ox = a.ox & a.command_k = a.k "replay carries another CCW's command";
      queue_push(s, a.k, true, true, true);
    elsif slots[s].state = SL_OPEN then
      slots[s].retry_k := a.k;
      slots[s].retry_send := true;
    endif;
  endif;
  try_free(s);
end;


-- FRONT LINK OPS
procedure take_front_loss(n: LossCount);
var kept: ParkCount;
begin
  slice_losses := n;
  slice_front_up := false;
  if LOSS_COUNT then
    for s: SlotId do
      front_due[s] := false;
      back_due[s] := false;
    endfor;
  endif;
  for s: SlotId do
    if slots[s].state = SL_OPEN | (slots[s].state = SL_ENDED & !slots[s].acked) then
      if !LOSS_COUNT then
        mark_slot(s, n);
      elsif slots[s].losses < n then
        mark_slot(s, n);
      endif;
    endif;
  endfor;

  kept := 0;
  for i: ParkIndex do
    if i < park_count then
      if LOSS_COUNT & (OLD_FIRST_ENDED | park[i].losses >= n) then
        park[kept] := park[i];
        kept := kept + 1;
      else
        if INSIDE > 0 then
          assert ghost[park[i].ox].epoch < n "exchange opened after the return marked at a front loss";
        endif;
        if !(LOSS_COUNT & OLD_FIRST_ENDED) then sweep[park[i].ox] := true; endif;
      endif;
    endif;
  endfor;
  for i: ParkIndex do
    if i >= kept then undefine park[i]; endif;
  endfor;
  park_count := kept;
end;

-- Only a slot that can still be marked behind the sweep needs its pass modelled. Without a back-end
-- loss or the admission of an older first command that is a slot marked at the up op.
procedure take_front_up(n: LossCount);
begin
  if !(LOSS_COUNT & UP_OP_COUNTED) | n = slice_losses then
    slice_front_up := true;
    if LOSS_COUNT then
      for s: SlotId do
        front_due[s] := (slots[s].state != SL_FREE & slots[s].marked) | BACK_LOSSES > 0 | !OLD_FIRST_ENDED;
      endfor;
    endif;
  endif;
end;


-- BACK-END
function backend_held(r: BackendRecord): boolean;
var blocked: boolean;
begin
  blocked := aborted[r.slot];
  for s: SlotId do
    if hold[s] != HOLD_NONE then
      if TAPE | s = r.slot then
        if !(hold[s] = HOLD_RETRY & r.slot = s & r.retry & r.k = hold_k[s]) then
          blocked := true;
        endif;
      endif;
    endif;
  endfor;
  return blocked;
end;

function backend_next(): BackendCount;
var chosen: BackendCount;
begin
  chosen := BACKEND;
  for i: BackendIndex do
    if chosen = BACKEND & i < backend_count then
      if !backend_held(backend[i]) then chosen := i; endif;
    endif;
  endfor;
  return chosen;
end;

procedure backend_remove(index: BackendIndex);
begin
  for i: BackendIndex do
    if i >= index & i < BACKEND - 1 then backend[i] := backend[i + 1]; endif;
  endfor;
  undefine backend[BACKEND - 1];
  backend_count := backend_count - 1;
end;

function abort_completions(s: SlotId): BackendCount;
var n: BackendCount;
begin
  n := 0;
  for i: BackendIndex do
    if i < backend_count then
      if backend[i].slot = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;


-- START
startstate
begin
  front_up := true;
  back_up := true;
  front_in_count := 0;
  front_out_count := 0;
  ack_path_count := 0;
  back_out_count := 0;
  back_in_count := 0;
  undefine front_in;
  undefine front_out;
  undefine ack_path;
  undefine ack_path_ox;
  undefine back_out;
  undefine back_in;
  request_count := 0;
  answer_count := 0;
  undefine requests;
  undefine answers;
  undefine store;
  for i: StoreIndex do store_valid[i] := false; endfor;
  tag_count := 0;
  undefine inside;
  inside_count := 0;
  undefine link_ops;
  undefine link_op_losses;
  link_op_count := 0;
  slice_front_up := true;
  slice_losses := 0;
  undefine park_status;
  park_status_count := 0;

  for x: Exchange do
    channel[x].state := CH_IDLE;
    for k: Ccw do
      channel[x].command_sent[k] := false;
      channel[x].dh_sent[k] := false;
      ghost[x].dispatches[k] := 0;
      ghost[x].retries[k] := 0;
    endfor;
    channel[x].limit := 0;
    undefine channel[x].window;
    channel[x].rx := NONE_SLOT;
    channel[x].retry_k := NONE_CCW;
    channel[x].aborting := false;
    channel[x].repeat := false;
    ghost[x].first_dispatched := 0;
    ghost[x].executed := 0;
    undefine ghost[x].sequence;
    undefine ghost[x].arrival;
    ghost[x].back_lost := false;
    ghost[x].back_started := false;
    ghost[x].epoch := 0;
    ghost[x].owed := false;
    sweep[x] := false;
  endfor;

  undefine park;
  park_count := 0;
  undefine reorder;
  for w: Window do
    owner[w] := NONE_SLOT;
    for p: Phase do
      for h: boolean do reorder_valid[w][p][h] := false; endfor;
    endfor;
  endfor;

  for s: SlotId do
    undefine slots[s];
    slots[s].state := SL_FREE;
    hold[s] := HOLD_NONE;
    hold_k[s] := NONE_CCW;
    aborted[s] := false;
    front_due[s] := false;
    back_due[s] := false;
  endfor;
  undefine queue;
  queue_count := 0;
  undefine wait_list;
  wait_count := 0;
  undefine backend;
  backend_count := 0;

  retries_left := RETRIES;
  errors_left := ERRORS;
  aborts_left := ABORTS;
  front_losses_left := FRONT_LOSSES;
  back_losses_left := BACK_LOSSES;
  delivered_sequence := 0;
  executed_sequence := 0;
  arrivals := 0;
  admitted := 0;
end;


-- CHANNEL RULES
ruleset x: Exchange do

  rule "channel starts an exchange"
    channel[x].state = CH_IDLE & front_up & front_in_count < LINKQ
  ==>
  var iu: InboundIu;
  begin
    undefine iu;
    iu.kind := IN_CMD;
    iu.ox := x;
    iu.rx := NONE_SLOT;
    iu.k := 0;
    iu.first := true;
    iu.retry := false;
    push_in(iu);
    channel[x].state := CH_OPEN;
    channel[x].command_sent[0] := true;
    if INSIDE > 0 then ghost[x].epoch := FRONT_LOSSES - front_losses_left; endif;
  end;

  ruleset k: Ccw do
    rule "channel sends a credited command"
      channel[x].state = CH_OPEN & !channel[x].aborting & front_up & front_in_count < LINKQ
      & k >= 1 & k <= chain_length(x) & k < channel[x].limit & !channel[x].command_sent[k]
    ==>
    var iu: InboundIu;
    begin
      undefine iu;
      iu.kind := IN_CMD;
      iu.ox := x;
      iu.rx := channel[x].rx;
      iu.k := k;
      iu.first := false;
      iu.retry := false;
      iu.window := channel[x].window;
      push_in(iu);
      channel[x].command_sent[k] := true;
    end;

    rule "channel sends a data header"
      channel[x].state = CH_OPEN & !channel[x].aborting & front_up & front_in_count < LINKQ
      & has_dh(x, k) & channel[x].command_sent[k] & !channel[x].dh_sent[k]
    ==>
    var iu: InboundIu;
    begin
      undefine iu;
      iu.kind := IN_DATAHDR;
      iu.ox := x;
      iu.rx := channel[x].rx;
      iu.k := k;
      iu.first := false;
      iu.retry := false;
      iu.window := channel[x].window;
      push_in(iu);
      channel[x].dh_sent[k] := true;
    end;
  endruleset;

  rule "channel re-sends a retried command"
    channel[x].state = CH_OPEN & !channel[x].aborting & channel[x].retry_k != NONE_CCW
    & front_up & front_in_count < LINKQ
  ==>
  var iu: InboundIu;
  begin
    undefine iu;
    iu.kind := IN_CMD;
    iu.ox := x;
    iu.rx := channel[x].rx;
    iu.k := channel[x].retry_k;
    iu.first := false;
    iu.retry := true;
    push_in(iu);
    channel[x].retry_k := NONE_CCW;
  end;

  rule "channel aborts an exchange"
    channel[x].state = CH_OPEN & !channel[x].aborting & channel[x].rx != NONE_SLOT
    & aborts_left > 0 & front_up & front_in_count < LINKQ
  ==>
  var iu: InboundIu;
  begin
    undefine iu;
    iu.kind := IN_CONTROL;
    iu.ox := x;
    iu.rx := channel[x].rx;
    iu.k := 0;
    iu.first := false;
    iu.retry := false;
    push_in(iu);
    channel[x].aborting := true;
    channel[x].retry_k := NONE_CCW;
    aborts_left := aborts_left - 1;
  end;

endruleset;

rule "channel receives an outbound IU"
  front_out_count > 0
==>
var iu: OutboundIu; x: Exchange; ack: InboundIu;
begin
  iu := front_out[0];
  pop_out();
  x := iu.ox;
  switch iu.kind
  case OUT_CREDIT:
    assert channel[x].state = CH_OPEN "credit for an exchange the channel does not hold";
    assert iu.value > channel[x].limit "credit limit not increasing";
    assert channel[x].rx = NONE_SLOT | channel[x].rx = iu.rx "credit with another RX_ID";
    channel[x].limit := iu.value;
    channel[x].window := iu.window;
    channel[x].rx := iu.rx;
  case OUT_RETRY:
    assert channel[x].state = CH_OPEN "retry for an exchange the channel does not hold";
    assert channel[x].command_sent[iu.value] "retry of a CCW never sent";
    assert channel[x].retry_k = NONE_CCW "second retry while one is pending";
    channel[x].rx := iu.rx;
    if !channel[x].aborting then channel[x].retry_k := iu.value; endif;
  case OUT_STATUS:
    if LOSS_COUNT then ghost[x].owed := false; endif;
    if BACK_RULE_CHECKED & (ghost[x].back_lost | ghost[x].back_started) & channel[x].state = CH_OPEN then
      assert iu.status = ST_LINK_ERROR "exchange of a back-end outage ended without link error";
      assert !ghost[x].back_lost | back_up | front_losses_left < FRONT_LOSSES
        "link error of a back-end loss sent before the link returned";
    endif;
    if channel[x].state = CH_OPEN then
      if iu.status = ST_GOOD then
        for k: Ccw do
          if k <= chain_length(x) then
            assert channel[x].command_sent[k] "ST_GOOD before every command was sent";
          endif;
        endfor;
      endif;
      channel[x].state := CH_DONE;
      channel[x].retry_k := NONE_CCW;
    else
      assert channel[x].state = CH_DONE & channel[x].repeat
        & (iu.status = ST_LINK_ERROR | (iu.status = ST_BUSY & iu.rx = NONE_SLOT))
        "status for an exchange the channel does not hold";
      channel[x].repeat := false;
    endif;
    if iu.rx != NONE_SLOT then
      if ACK_IN_ORDER then
        undefine ack;
        ack.kind := IN_ACK;
        ack.ox := x;
        ack.rx := iu.rx;
        ack.k := 0;
        ack.first := false;
        ack.retry := false;
        push_in(ack);
      else
        ack_path[ack_path_count] := iu.rx;
        ack_path_ox[ack_path_count] := x;
        ack_path_count := ack_path_count + 1;
      endif;
    endif;
  endswitch;
end;


-- CLASSIFIER RULES
procedure classify(iu: InboundIu);
var s: SlotId;
begin
  switch iu.kind
  case IN_CMD:
    if iu.first then
      classify_first(iu);
    elsif iu.retry then
      classify_retry(iu);
    else
      classify_credited(iu);
    endif;
  case IN_DATAHDR:
    classify_credited(iu);
  case IN_CONTROL:
    s := iu.rx;
    if slots[s].state = SL_OPEN then
      assert slots[s].ox = iu.ox "abort accepted by a reused slot";
      end_exchange(s, ST_ABORTED);
    endif;
  case IN_ACK:
    if LOSS_COUNT & ACK_BY_STATUS_COUNT then
      take_counted_ack(iu.rx, iu.ox, iu.losses);
    elsif LOSS_COUNT & iu.losses < slice_losses then
      take_old_ack(iu.rx, iu.ox);
    else
      take_ack(iu.rx, iu.ox);
    endif;
  case IN_FRONT_LOSS:
    take_front_loss(iu.losses);
  case IN_FRONT_UP:
    take_front_up(iu.losses);
  endswitch;
end;

rule "classifier takes an inbound IU"
  INSIDE = 0 & front_in_count > 0 & front_out_count < LINKQ & !first_held(front_in[0])
==>
var iu: InboundIu;
begin
  iu := front_in[0];
  pop_in();
  classify(iu);
end;

-- The front-loss count is taken where the IU enters the engine. Without LATE_TAKE an IU on the link
-- at the loss is lost with it. With it the IU can still be taken until the link returns, and nothing
-- new arrives in that time, so it gets the count from before the fall.
rule "engine takes an inbound IU from the link"
  INSIDE > 0 & front_in_count > 0 & inside_count < INSIDE
==>
var iu: InboundIu;
begin
  iu := front_in[0];
  pop_in();
  iu.losses := FRONT_LOSSES - front_losses_left;
  if LATE_TAKE & STAMP_BEFORE_FALL & !front_up then iu.losses := iu.losses - 1; endif;
  if LOSS_COUNT & LATE_TAKE & !front_up & iu.kind = IN_CMD & iu.first then
    ghost[iu.ox].owed := true;
  endif;
  push_inside(iu);
end;

rule "classifier takes an IU or link op from its input"
  INSIDE > 0 & inside_count > 0 & front_out_count < LINKQ & !first_held(inside[0])
==>
var iu: InboundIu;
begin
  iu := inside[0];
  pop_inside();
  classify(iu);
end;

rule "front link op joins the classifier's output"
  link_op_count > 0
==>
begin
  if link_ops[0] = IN_FRONT_LOSS then
    take_front_loss(link_op_losses[0]);
  else
    take_front_up(link_op_losses[0]);
  endif;
  pop_link_op();
end;

ruleset s: SlotId do
  rule "classifier resumes a parked exchange"
    park_count > 0 & slots[s].state = SL_FREE
    & !(LOSS_COUNT & OLD_FIRST_ENDED & park[0].losses < slice_losses)
  ==>
  begin
    open_slot(s, park[0]);
    for i: ParkIndex do
      if i + 1 < park_count then park[i] := park[i + 1]; endif;
    endfor;
    undefine park[park_count - 1];
    park_count := park_count - 1;
  end;
endruleset;

-- Counts in the park never decrease from head to tail, so after a fall the older ones are at the head.
rule "park manager ends a parked head with an older count"
  LOSS_COUNT & OLD_FIRST_ENDED & park_count > 0 & front_up
  & park_status_count < PARK_STATUSES & front_out_count < LINKQ
  & park[0].losses < slice_losses
==>
begin
  if INSIDE > 0 then
    assert ghost[park[0].ox].epoch < slice_losses "exchange opened after the return marked at a front loss";
  endif;
  park_status_push(park[0].ox, ST_LINK_ERROR);
  for i: ParkIndex do
    if i + 1 < park_count then park[i] := park[i + 1]; endif;
  endfor;
  undefine park[park_count - 1];
  park_count := park_count - 1;
end;

rule "park manager offers a status"
  park_status_count > 0 & (PARK_STATUS_HELD -> front_up) & (front_up -> front_out_count < LINKQ)
==>
begin
  if front_up then
    push_out(OUT_STATUS, park_status[0].ox, NONE_SLOT, 0, park_status[0].status, NONE_WINDOW);
  endif;
  pop_park_status();
end;

rule "acknowledgement reaches the engine on its own path"
  ack_path_count > 0
==>
var s: SlotId; x: Exchange;
begin
  s := ack_path[0];
  x := ack_path_ox[0];
  pop_ack();
  take_ack(s, x);
end;


-- SLICE RULES
-- With REPLAY every tape dispatch record takes the next tag, and its command goes into the store
-- entry of that tag as the record leaves. A park write in the same clock can take the write port.
ruleset lost: boolean do
  rule "slice dispatches the head of the device queue"
    queue_count > 0 & queue[0].ready & back_up & back_out_count < LINKQ
    & (lost -> TAPE & REPLAY & STORE_DROPS)
  ==>
  var e: QueueEntry; rec: BackendRecord; x: Exchange; i: StoreIndex;
  begin
    e := queue[0];
    queue_remove(0);
    x := e.ox;
    assert !BACK_RULE_CHECKED | !(ghost[x].back_lost | ghost[x].back_started)
      "CCW dispatched for an exchange of a back-end outage";
    assert slots[e.slot].state = SL_OPEN "CCW dispatched for an ended exchange";
    slots[e.slot].queued := slots[e.slot].queued - 1;
    slots[e.slot].backend := slots[e.slot].backend + 1;
    if e.retry then
      assert ghost[x].dispatches[e.k] < 1 + ghost[x].retries[e.k] "retried dispatch that was not requested";
    else
      assert e.k = ghost[x].first_dispatched "first dispatches out of chain order";
      ghost[x].first_dispatched := ghost[x].first_dispatched + 1;
      slots[e.slot].dispatched := slots[e.slot].dispatched + 1;
      if slots[e.slot].window != NONE_WINDOW & !slots[e.slot].chain_end then
        slots[e.slot].target := slots[e.slot].dispatched + W;
      endif;
      if WINDOW_TO_DISPATCH & last_ccw(x, e.k) then release_window(e.slot); endif;
    endif;
    ghost[x].dispatches[e.k] := ghost[x].dispatches[e.k] + 1;
    undefine rec;
    rec.kind := REC_DISPATCH;
    rec.slot := e.slot;
    rec.ox := x;
    rec.k := e.k;
    rec.retry := e.retry;
    if TAPE & REPLAY then
      rec.tag := tag_count;
      if !lost then
        i := tag_count % STORE;
        store[i].tag := tag_count;
        store[i].ox := x;
        store[i].k := e.k;
        store_valid[i] := true;
      endif;
      tag_count := tag_count + 1;
    endif;
    push_record(rec);
  end;
endruleset;

-- The channel ended an exchange open at a front loss, so the data header that its head waits for
-- never comes. The pop ends it at once, quiet until the front-up sweep reaches its slot.
rule "slice ends a marked exchange whose head waits for its data header"
  LOST_DH_ENDS & queue_count > 0 & !queue[0].ready
  & slots[queue[0].slot].state = SL_OPEN & slots[queue[0].slot].marked
==>
var s: SlotId;
begin
  s := queue[0].slot;
  assert channel[slots[s].ox].state != CH_OPEN & !in_flight_dh(slots[s].ox)
    "exchange ended while its data header can still come";
  end_exchange(s, ST_LINK_ERROR);
end;

ruleset s: SlotId do

  rule "slice sends a credit"
    slots[s].state = SL_OPEN & slots[s].window != NONE_WINDOW & slots[s].target > slots[s].granted
    & (QUIET_MARKED -> !slots[s].marked) & front_up & front_out_count < LINKQ
  ==>
  begin
    push_out(OUT_CREDIT, slots[s].ox, s, slots[s].target, ST_GOOD, slots[s].window);
    slots[s].granted := slots[s].target;
  end;

  rule "slice sends a retry request"
    slots[s].state = SL_OPEN & slots[s].retry_send & (QUIET_MARKED -> !slots[s].marked)
    & front_up & front_out_count < LINKQ
  ==>
  begin
    push_out(OUT_RETRY, slots[s].ox, s, slots[s].retry_k, ST_GOOD, NONE_WINDOW);
    slots[s].retry_send := false;
  end;

  -- With the count rule the status builder discards a status made while the front link is down.
  rule "slice sends ending status"
    slots[s].state = SL_ENDED & slots[s].status_pending & (QUIET_MARKED -> !slots[s].marked)
    & (QUIET_BACK_MARKED -> !slots[s].back_marked)
    & (LOSS_COUNT | front_up) & (front_up -> front_out_count < LINKQ)
  ==>
  begin
    if front_up then push_out(OUT_STATUS, slots[s].ox, s, 0, slots[s].status, NONE_WINDOW); endif;
    slots[s].status_pending := false;
    slots[s].status_sent := true;
  end;

  rule "slice sends an abort record"
    slots[s].state = SL_ENDED & slots[s].abort_pending & back_up & back_out_count < LINKQ
  ==>
  var rec: BackendRecord;
  begin
    undefine rec;
    rec.kind := REC_ABORT;
    rec.slot := s;
    rec.ox := slots[s].ox;
    push_record(rec);
    slots[s].abort_pending := false;
    slots[s].hold := false;
    slots[s].held_k := NONE_CCW;
    try_free(s);
  end;

endruleset;

rule "slice takes a completion"
  back_in_count > 0
==>
var c: Completion; s: SlotId;
begin
  c := back_in[0];
  pop_completion();
  s := c.slot;
  assert slots[s].state != SL_FREE "completion for a free slot";
  assert slots[s].ox = c.ox "completion credited to the wrong exchange";
  assert slots[s].backend > 0 "completion with nothing at the back-end";
  slots[s].backend := slots[s].backend - 1;
  switch c.status
  case CS_OK:
    if c.k = slots[s].held_k then
      slots[s].hold := false;
      slots[s].held_k := NONE_CCW;
    endif;
    if slots[s].state = SL_OPEN & last_ccw(c.ox, c.k) then end_exchange(s, ST_GOOD); endif;
  case CS_RETRY:
    slots[s].hold := true;
    slots[s].held_k := c.k;
    if slots[s].state = SL_OPEN then
      assert slots[s].retry_k = NONE_CCW & slots[s].replay_k = NONE_CCW "second retry while one is pending";
      if TAPE & REPLAY then
        slots[s].replay_k := c.k;
        push_request(s, c.k, c.tag);
      else
        slots[s].retry_k := c.k;
        slots[s].retry_send := true;
      endif;
    endif;
  case CS_ERROR:
    slots[s].hold := true;
    if slots[s].state = SL_OPEN then end_exchange(s, ST_UNIT_CHECK); endif;
  case CS_ABORTED:
    assert slots[s].state = SL_ENDED "CCW aborted for an open exchange";
  endswitch;
  try_free(s);
end;

-- RETRY MANAGER RULES
-- The manager reads the entry that the request's tag names and serves it only while it still holds
-- that tag. It takes a request only once the slice has taken every earlier answer, so the answer
-- always has a place on the slice's answer link, which nothing else uses.
rule "retry manager answers a replay request"
  request_count > 0 & answer_count = 0
  & (REFUSAL_TO_SLICE | front_out_count < LINKQ)
==>
var r: ReplayRequest; i: StoreIndex; a: ReplayAnswer;
begin
  r := requests[0];
  pop_request();
  i := r.tag % STORE;
  undefine a;
  a.slot := r.slot;
  a.ox := r.ox;
  a.k := r.k;
  a.served := false;
  if store_valid[i] then
    if store[i].tag = r.tag | !REPLAY_CHECKED then
      a.served := true;
      a.command_ox := store[i].ox;
      a.command_k := store[i].k;
    endif;
  endif;
  if a.served | REFUSAL_TO_SLICE then
    answers[answer_count] := a;
    answer_count := answer_count + 1;
  else
    -- Without REFUSAL_TO_SLICE the manager hands the retry event to the status builder itself,
    -- and the slice takes the channel's re-sent command as if it had asked.
    slots[r.slot].replay_k := NONE_CCW;
    slots[r.slot].retry_k := r.k;
    if front_up then
      push_out(OUT_RETRY, r.ox, r.slot, r.k, ST_GOOD, NONE_WINDOW);
    endif;
  endif;
end;

rule "slice takes a replay answer"
  answer_count > 0
==>
var a: ReplayAnswer;
begin
  a := answers[0];
  pop_answer();
  take_answer(a);
end;

rule "parked exchange gets its link-error status"
  front_up & front_out_count < LINKQ & exists x: Exchange do sweep[x] end
==>
var done: boolean;
begin
  done := false;
  for x: Exchange do
    if !done & sweep[x] then
      push_out(OUT_STATUS, x, NONE_SLOT, 0, ST_LINK_ERROR, NONE_WINDOW);
      sweep[x] := false;
      done := true;
    endif;
  endfor;
end;


-- BACK-END RULES
rule "back-end receives a record"
  back_out_count > 0
==>
var rec: BackendRecord;
begin
  rec := back_out[0];
  pop_record();
  if rec.kind = REC_DISPATCH then
    assert backend_count < BACKEND "back-end record store overflow";
    backend[backend_count] := rec;
    backend_count := backend_count + 1;
  else
    aborted[rec.slot] := abort_completions(rec.slot) > 0;
    hold[rec.slot] := HOLD_NONE;
    hold_k[rec.slot] := NONE_CCW;
  endif;
end;

-- The CCWs of an aborted exchange are completed with CS_ABORTED as the link takes them. Taking
-- the abort record only with room for all of them at once stopped the back-end for good when an
-- exchange had three records there and the device was held for another exchange's retry.
ruleset s: SlotId do
  rule "back-end completes an aborted CCW"
    aborted[s] & back_in_count < LINKQ
  ==>
  var i: 0..BACKEND;
  begin
    i := 0;
    while backend[i].slot != s do i := i + 1; endwhile;
    push_completion(s, backend[i].ox, backend[i].k, CS_ABORTED);
    backend_remove(i);
    aborted[s] := abort_completions(s) > 0;
  end;
endruleset;

ruleset result: CompletionStatus do
  rule "back-end executes a CCW"
    backend_next() != BACKEND & back_in_count < LINKQ & result != CS_ABORTED
    & (result = CS_RETRY -> retries_left > 0) & (result = CS_ERROR -> errors_left > 0)
  ==>
  var i: BackendIndex; r: BackendRecord; x: Exchange;
  begin
    i := backend_next();
    r := backend[i];
    x := r.ox;
    assert r.k = ghost[x].executed "back-end executes an exchange out of chain order";
    if TAPE then
      assert ghost[x].sequence[r.k] >= executed_sequence "tape device executes out of delivered order";
      executed_sequence := ghost[x].sequence[r.k];
    endif;
    backend_remove(i);
    hold[r.slot] := HOLD_NONE;
    hold_k[r.slot] := NONE_CCW;
    switch result
    case CS_OK:
      ghost[x].executed := ghost[x].executed + 1;
    case CS_RETRY:
      retries_left := retries_left - 1;
      ghost[x].retries[r.k] := ghost[x].retries[r.k] + 1;
      hold[r.slot] := HOLD_RETRY;
      hold_k[r.slot] := r.k;
    case CS_ERROR:
      errors_left := errors_left - 1;
      hold[r.slot] := HOLD_ERROR;
    endswitch;
    push_completion(r.slot, x, r.k, result);
    if TAPE & REPLAY & result = CS_RETRY then back_in[back_in_count - 1].tag := r.tag; endif;
  end;
endruleset;


-- LINK LOSS RULES
-- OWED STATUSES
-- An exchange open at a front loss whose first command has left the link for the engine is owed
-- a status after the return. The channel takes only one status after a loss for an exchange it has
-- ended, so a second one fails there. A park status lost with the link at the fall is not made again.
function first_on_link(x: Exchange): boolean;
begin
  for i: InIndex do
    if i < front_in_count then
      if front_in[i].kind = IN_CMD & front_in[i].first & front_in[i].ox = x then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure owe_statuses();
begin
  for x: Exchange do
    if channel[x].state = CH_OPEN & !first_on_link(x) then ghost[x].owed := true; endif;
  endfor;
  if LOST_PARK_STATUS_EXCUSED then
    for i: LinkIndex do
      if i < front_out_count then
        if front_out[i].kind = OUT_STATUS & front_out[i].rx = NONE_SLOT then
          ghost[front_out[i].ox].owed := false;
        endif;
      endif;
    endfor;
  endif;
end;

rule "front link lost"
  front_up & front_losses_left > 0
==>
begin
  if LOSS_COUNT then owe_statuses(); endif;
  front_losses_left := front_losses_left - 1;
  front_up := false;
  if !LATE_TAKE then
    undefine front_in;
    front_in_count := 0;
  endif;
  undefine front_out;
  front_out_count := 0;
  undefine ack_path;
  undefine ack_path_ox;
  ack_path_count := 0;

  for x: Exchange do
    if channel[x].state = CH_OPEN then
      channel[x].state := CH_DONE;
      channel[x].retry_k := NONE_CCW;
    endif;
    channel[x].repeat := channel[x].state = CH_DONE;
  endfor;

  if INSIDE > 0 & (OPS_IN_ORDER | OPS_DELAYED) & !LOSS_COUNT then
    issue_link_op(IN_FRONT_LOSS, FRONT_LOSSES - front_losses_left);
  else
    take_front_loss(FRONT_LOSSES - front_losses_left);
  endif;
end;

rule "front link up"
  !front_up & (RETURN_AFTER_LOSS_OP -> slice_losses = FRONT_LOSSES - front_losses_left)
==>
begin
  front_up := true;
  if LATE_TAKE then
    undefine front_in;
    front_in_count := 0;
  endif;
  if INSIDE > 0 & (OPS_IN_ORDER | OPS_DELAYED) then
    issue_link_op(IN_FRONT_UP, FRONT_LOSSES - front_losses_left);
  else
    take_front_up(FRONT_LOSSES - front_losses_left);
  endif;
end;

-- The sweep after the link returns takes one slot at a time, in any order against the traffic
-- that the link now carries. With the count rule it passes each slot once from an up op with the
-- slice's count, while the slice takes the link as up whatever the link does, and a status it makes
-- takes the slice's count.
ruleset s: SlotId do
  rule "link-loss sweep reaches a marked slot"
    !LOSS_COUNT & front_up & slice_front_up & slots[s].state != SL_FREE & slots[s].marked
  ==>
  begin
    sweep_slot(s);
  end;

  rule "front-up sweep passes a slot"
    LOSS_COUNT & slice_front_up & front_due[s]
  ==>
  begin
    front_due[s] := false;
    if slots[s].state != SL_FREE & slots[s].marked then sweep_slot(s); endif;
  end;
endruleset;

function count_sweep_due(): boolean;
begin
  return LOSS_COUNT & exists s: SlotId do front_due[s] | back_due[s] end;
end;

-- A loss or return op waits in the slice's op port for a count sweep in progress.
rule "back-end link lost"
  back_up & back_losses_left > 0 & !count_sweep_due()
==>
begin
  -- Requests still with the records, and any the manager holds, are lost with them. The answer
  -- link is cleared too, because an answer on it is not ordered against the loss op.
  if LOSS_CLEARS_ANSWERS then
    undefine answers;
    answer_count := 0;
  endif;
  undefine requests;
  request_count := 0;

  back_losses_left := back_losses_left - 1;
  back_up := false;
  undefine back_out;
  back_out_count := 0;
  undefine back_in;
  back_in_count := 0;
  undefine backend;
  backend_count := 0;
  for s: SlotId do
    hold[s] := HOLD_NONE;
    hold_k[s] := NONE_CCW;
    aborted[s] := false;
  endfor;

  for s: SlotId do
    if slots[s].state = SL_OPEN then ghost[slots[s].ox].back_lost := true; endif;
  endfor;

  for s: SlotId do
    if slots[s].state != SL_FREE then
      if slots[s].state = SL_OPEN & BACK_LOSS_ENDS_ALL then
        end_exchange(s, ST_LINK_ERROR);
        if LOSS_COUNT then
          slots[s].losses := slice_losses - 1;
          slots[s].marked := true;
        else
          slots[s].back_marked := true;
        endif;
      elsif slots[s].state = SL_OPEN & (slots[s].backend > 0 | (LOSS_ENDS_HELD & slots[s].hold)) then
        end_exchange(s, ST_LINK_ERROR);
      endif;
      slots[s].backend := 0;
      slots[s].hold := false;
      slots[s].held_k := NONE_CCW;
      slots[s].abort_pending := false;
      if LOSS_CLEARS_REPLAY then slots[s].replay_k := NONE_CCW; endif;
      try_free(s);
    endif;
  endfor;
end;

-- The return sweep of the count rule starts only once the slice has taken the front link's return.
-- Only a slot marked now can need it, because the next back-end loss waits for it to end.
rule "back-end link up"
  !back_up & !count_sweep_due()
==>
begin
  back_up := true;
  if LOSS_COUNT & slice_front_up then
    for s: SlotId do back_due[s] := slots[s].state != SL_FREE & slots[s].marked; endfor;
  endif;
end;

-- The return sweep after a back-end loss releases the held link errors one slot at a time. While
-- a front loss is pending the sweep of the front link does it instead.
ruleset s: SlotId do
  rule "back-end return sweep reaches a marked slot"
    back_up & front_up & slice_front_up & slots[s].state != SL_FREE & slots[s].back_marked & !slots[s].marked
  ==>
  begin
    slots[s].back_marked := false;
  end;

  rule "back-end return sweep passes a slot"
    LOSS_COUNT & back_due[s]
  ==>
  begin
    back_due[s] := false;
    if slots[s].state != SL_FREE & slots[s].marked then sweep_slot(s); endif;
  end;
endruleset;


-- PROPERTIES
function queued_total(): 0..SLOTS*ENTRIES;
var n: 0..SLOTS*ENTRIES;
begin
  n := 0;
  for s: SlotId do
    if slots[s].state != SL_FREE then n := n + slots[s].queued; endif;
  endfor;
  return n;
end;

invariant "queue count matches the slots"
  queue_count = queued_total();

invariant "a slot is marked exactly while its count is older and its status unacknowledged"
  !LOSS_COUNT
  | forall s: SlotId do
      slots[s].state = SL_FREE
      | slots[s].marked = (slots[s].losses < slice_losses & (slots[s].state = SL_OPEN | !slots[s].acked))
    end;

function engine_idle(): boolean;
begin
  return front_up & front_in_count = 0 & front_out_count = 0 & inside_count = 0 & link_op_count = 0
    & park_count = 0 & park_status_count = 0
    & (forall s: SlotId do slots[s].state = SL_FREE end)
    & (forall x: Exchange do !sweep[x] end);
end;

invariant "an exchange open at a front loss without its status after the return"
  !LOSS_COUNT | !engine_idle()
  | forall x: Exchange do !ghost[x].owed end;

invariant "credited CCW with DH queued without its data header"
  !HOLD_DH
  | forall i: QueueIndex do
      i >= queue_count | queue[i].ready | queue[i].retry | queue[i].k = 0
    end;

invariant "a window has one owner"
  forall w: Window do
    owner[w] = NONE_SLOT | (slots[owner[w]].state != SL_FREE & slots[owner[w]].window = w)
  end;

liveness "every exchange ends and every slot is freed"
  (forall x: Exchange do channel[x].state = CH_DONE end)
  & (forall s: SlotId do slots[s].state = SL_FREE end)
  & park_count = 0 & queue_count = 0 & backend_count = 0
  & request_count = 0 & answer_count = 0
  & inside_count = 0 & link_op_count = 0 & park_status_count = 0
  & (forall s: SlotId do hold[s] = HOLD_NONE end);

cover "a replay served from the store"
  !(TAPE & REPLAY) | answer_waits(true);

cover "a replay refused by the store"
  !(TAPE & REPLAY) | answer_waits(false) | !REFUSAL_TO_SLICE;

cover "a refusal for an exchange marked at a front loss"
  !(TAPE & REPLAY) | FRONT_LOSSES = 0 | refusal_for_marked() | !REFUSAL_TO_SLICE;

cover "one CCW retried twice"
  !(TAPE & REPLAY) | RETRIES < 2
  | exists x: Exchange do exists k: Ccw do ghost[x].retries[k] = 2 end end;

cover "a first command taken before a front loss still inside the engine after it"
  INSIDE = 0
  | exists i: InsideIndex do
      i < inside_count & inside[i].kind = IN_CMD & inside[i].first
      & inside[i].losses < FRONT_LOSSES - front_losses_left
    end;

cover "an exchange of the return open before its up op has passed"
  INSIDE = 0 | !OPS_DELAYED
  | exists s: SlotId do
      slots[s].state != SL_FREE & ghost[slots[s].ox].epoch > 0
      & (slice_losses < ghost[slots[s].ox].epoch | !slice_front_up)
    end;

cover "an acknowledgement taken before a front loss still inside the engine after the next"
  !LOSS_COUNT | FRONT_LOSSES < 2 | INSIDE < 3
  | exists i: InsideIndex do
      i < inside_count & inside[i].kind = IN_ACK & inside[i].losses + 1 < slice_losses
    end;

cover "an up op still on its way after a later front loss"
  !LOSS_COUNT | FRONT_LOSSES < 2 | !OPS_DELAYED
  | exists i: 0..2*FRONT_LOSSES do
      i < link_op_count & link_ops[i] = IN_FRONT_UP & link_op_losses[i] < slice_losses
    end;

function held_at_loss(): boolean;
var k: CcwOrNone;
begin
  for s: SlotId do
    if slots[s].state = SL_OPEN & slots[s].marked & slots[s].window != NONE_WINDOW then
      k := slots[s].next;
      if k <= chain_length(slots[s].ox) then
        if has_dh(slots[s].ox, k) & reorder_valid[slots[s].window][k % W][false] then return true; endif;
      endif;
    endif;
  endfor;
  return false;
end;

cover "a credited command held for its data header at a front loss"
  !HOLD_DH | FRONT_LOSSES = 0 | DH_CCW > chain_length(DH_EXCHANGE) | held_at_loss();

cover "a park status held while the front link is down"
  !LOSS_COUNT | (!front_up & park_status_count > 0);

cover "a first command held for room in the park's status FIFO"
  !LOSS_COUNT | !OLD_FIRST_ENDED
  | (inside_count > 0 & first_held(inside[0]));

cover "a parked head with an older count after the return"
  !LOSS_COUNT | !OLD_FIRST_ENDED | SLOTS >= EXCHANGES
  | (front_up & park_count > 0 & park[0].losses < slice_losses);

cover "an exchange ended at a back-end loss quiet for its count"
  !LOSS_COUNT | BACK_LOSSES = 0
  | exists s: SlotId do slots[s].state = SL_ENDED & slots[s].marked & ghost[slots[s].ox].back_lost end;
