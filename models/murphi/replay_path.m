-- Resources on the way of a tape replay request and its answer, with two slices and a context recovery.

-- CONFIGURATION
const
  SLICES: 2;
  RECORDS: 2;                   -- record FIFO, record link and scheduler queue of a slice, together
  OPS: 1;                       -- classifier op FIFO, op link and slice op FIFO of a slice, together
  SIDE: 2;                      -- park manager's side link to a slice (main and spare register)
  SWEEP: 2;                     -- abort records that a context sweep writes
  RETRIES: 2;                   -- CS_RETRY completions in a run
  RECOVERIES: 1;                -- uncorrectable words in a run
  PARK_OPS: 1;                  -- acknowledgements that the park manager sends in a run
  ANSWER_LINK: true;            -- answers on a link of their own, else through the side link and op port
  ANSWER_FREE: true;            -- an answer is issued without record room
  QUIET_RECOVERY: true;         -- no request from detection until the op port reopens

type
  Slice: 0..SLICES-1;
  SliceOrNone: 0..SLICES;
  RecordIndex: 0..RECORDS-1;
  RecordCount: 0..RECORDS;
  OpIndex: 0..OPS-1;
  OpCount: 0..OPS;
  SideIndex: 0..SIDE-1;
  SideCount: 0..SIDE;
  SweepCount: 0..SWEEP;
  RetryCount: 0..RETRIES;

  RecordKind: enum {REC_DISPATCH, REC_ABORT, REC_REQUEST};
  OpKind: enum {OP_IU, OP_ACKED, OP_ANSWER};

var
  -- BACK-END
  xoff: boolean;
  retries_left: RetryCount;
  recoveries_left: 0..RECOVERIES;
  park_ops_left: 0..PARK_OPS;

  -- SLICES
  records: array [Slice] of array [RecordIndex] of RecordKind;
  record_count: array [Slice] of RecordCount;
  ops: array [Slice] of array [OpIndex] of OpKind;
  op_count: array [Slice] of OpCount;
  completion: array [Slice] of boolean;     -- a CS_RETRY waits at the slice's completion port
  recovering: array [Slice] of boolean;     -- op port closed
  sweep_left: array [Slice] of SweepCount;
  asked: array [Slice] of RetryCount;       -- requests made, answers not yet issued

  -- SIDE LINKS AND ANSWER LINKS
  side: array [Slice] of array [SideIndex] of OpKind;
  side_count: array [Slice] of SideCount;
  answer: array [Slice] of boolean;         -- answer link and slice answer register, one answer

  -- RETRY MANAGER
  holding: SliceOrNone;                     -- slice of the request in the request register

  -- GHOST
  answered_closed: boolean;                 -- an answer was issued while its slice's op port was closed


-- QUEUES
procedure push_record(s: Slice; kind: RecordKind);
begin
  assert record_count[s] < RECORDS "record FIFO overflow";
  records[s][record_count[s]] := kind;
  record_count[s] := record_count[s] + 1;
end;

procedure pop_record(s: Slice);
begin
  for i: RecordIndex do
    if i + 1 < record_count[s] then records[s][i] := records[s][i + 1]; endif;
  endfor;
  undefine records[s][record_count[s] - 1];
  record_count[s] := record_count[s] - 1;
end;

procedure push_op(s: Slice; kind: OpKind);
begin
  assert op_count[s] < OPS "op FIFO overflow";
  ops[s][op_count[s]] := kind;
  op_count[s] := op_count[s] + 1;
end;

procedure pop_op(s: Slice);
begin
  for i: OpIndex do
    if i + 1 < op_count[s] then ops[s][i] := ops[s][i + 1]; endif;
  endfor;
  undefine ops[s][op_count[s] - 1];
  op_count[s] := op_count[s] - 1;
end;

procedure push_side(s: Slice; kind: OpKind);
begin
  assert side_count[s] < SIDE "side link overflow";
  side[s][side_count[s]] := kind;
  side_count[s] := side_count[s] + 1;
end;

procedure pop_side(s: Slice);
begin
  for i: SideIndex do
    if i + 1 < side_count[s] then side[s][i] := side[s][i + 1]; endif;
  endfor;
  undefine side[s][side_count[s] - 1];
  side_count[s] := side_count[s] - 1;
end;

function room(s: Slice): boolean;
begin
  return record_count[s] < RECORDS;
end;

-- The ready that the scheduler sees. With the side link it is the register and the link's
-- emptiness, sampled a few clocks before the request arrives. With the answer link it is the
-- register and every earlier answer taken, which only the retry manager and the slice change.
function ready(s: Slice): boolean;
begin
  if ANSWER_LINK then
    return holding = SLICES & !answer[s];
  else
    return holding = SLICES & side_count[s] = 0;
  endif;
end;

function answer_has_place(s: Slice): boolean;
begin
  if ANSWER_LINK then
    return !answer[s];
  else
    return side_count[s] < SIDE;
  endif;
end;


-- START
startstate
begin
  xoff := false;
  retries_left := RETRIES;
  recoveries_left := RECOVERIES;
  park_ops_left := PARK_OPS;
  for s: Slice do
    undefine records[s];
    record_count[s] := 0;
    undefine ops[s];
    op_count[s] := 0;
    completion[s] := false;
    recovering[s] := false;
    sweep_left[s] := 0;
    asked[s] := 0;
    undefine side[s];
    side_count[s] := 0;
    answer[s] := false;
  endfor;
  holding := SLICES;
  answered_closed := false;
end;


-- FAR ENDS
rule "back-end raises or lowers XOFF"
  true
==>
begin
  xoff := !xoff;
end;

ruleset s: Slice do

  rule "channel sends an IU to the slice"
    op_count[s] < OPS
  ==>
  begin
    push_op(s, OP_IU);
  end;

  rule "back-end sends CS_RETRY"
    retries_left > 0 & !completion[s]
  ==>
  begin
    retries_left := retries_left - 1;
    completion[s] := true;
  end;

  rule "back-end takes a record"
    record_count[s] > 0 & !xoff & records[s][0] != REC_REQUEST
  ==>
  begin
    pop_record(s);
  end;

endruleset;


-- SLICE
ruleset s: Slice do

  rule "slice finds an uncorrectable word"
    recoveries_left > 0 & !recovering[s]
  ==>
  begin
    recoveries_left := recoveries_left - 1;
    recovering[s] := true;
    sweep_left[s] := SWEEP;
  end;

  rule "context sweep writes an abort record"
    recovering[s] & sweep_left[s] > 0 & room(s)
  ==>
  begin
    push_record(s, REC_ABORT);
    sweep_left[s] := sweep_left[s] - 1;
  end;

  rule "op port reopens"
    recovering[s] & sweep_left[s] = 0
  ==>
  begin
    recovering[s] := false;
  end;

  rule "slice dispatches"
    !recovering[s] & room(s)
  ==>
  begin
    push_record(s, REC_DISPATCH);
  end;

  -- Completions are taken through the fence. The request takes record room, as every operation's
  -- room check does.
  rule "slice takes a CS_RETRY"
    completion[s] & room(s)
  ==>
  begin
    completion[s] := false;
    if !(QUIET_RECOVERY & recovering[s]) then
      push_record(s, REC_REQUEST);
      asked[s] := asked[s] + 1;
    endif;
  end;

  rule "slice takes an op"
    op_count[s] > 0 & !recovering[s] & room(s)
  ==>
  begin
    if ops[s][0] = OP_ANSWER then asked[s] := asked[s] - 1; endif;
    pop_op(s);
  end;

  rule "slice issues an answer"
    ANSWER_LINK & answer[s] & (ANSWER_FREE | room(s))
  ==>
  begin
    answer[s] := false;
    asked[s] := asked[s] - 1;
    if recovering[s] then answered_closed := true; endif;
  end;

endruleset;


-- CLASSIFIER AND PARK MANAGER
ruleset s: Slice do

  rule "park manager sends an acknowledgement"
    park_ops_left > 0 & side_count[s] < SIDE
  ==>
  begin
    park_ops_left := park_ops_left - 1;
    push_side(s, OP_ACKED);
  end;

  rule "classifier puts a side op on the op bus"
    side_count[s] > 0 & op_count[s] < OPS
  ==>
  begin
    push_op(s, side[s][0]);
    pop_side(s);
  end;

endruleset;


-- SCHEDULER AND RETRY MANAGER
-- The scheduler passes over a request head that the retry manager cannot take.
ruleset s: Slice do

  rule "scheduler hands a request to the retry manager"
    record_count[s] > 0 & records[s][0] = REC_REQUEST & ready(s)
  ==>
  begin
    pop_record(s);
    holding := s;
  end;

endruleset;

rule "retry manager sends the answer"
  holding != SLICES & answer_has_place(holding)
==>
begin
  if ANSWER_LINK then
    answer[holding] := true;
  else
    push_side(holding, OP_ANSWER);
  endif;
  holding := SLICES;
end;


-- PROPERTIES
invariant "no answer waits in the retry manager"
  holding = SLICES | answer_has_place(holding);

liveness "every recovery ends and every request is answered"
  forall s: Slice do
    !recovering[s] & asked[s] = 0 & record_count[s] = 0 & !completion[s]
  end
  & holding = SLICES;

cover "an answer issued while its slice recovers"
  answered_closed | !ANSWER_LINK | !ANSWER_FREE | RECOVERIES = 0;

cover "a request at the head with the records full"
  exists s: Slice do
    record_count[s] = RECORDS & records[s][0] = REC_REQUEST & (recovering[s] | RECOVERIES = 0)
  end;
