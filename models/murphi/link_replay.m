-- Go-back-N replay of one link direction, with its acknowledgements, NAK and XOFF on the return path.

-- CONFIGURATION
const
  SEQUENCE: 4;                  -- sequence numbers modulo this
  WINDOW: 3;                    -- unacknowledged frames at most
  MESSAGES: 5;                  -- IU frames offered in one run
  WIRE: 2;                      -- frames in flight, each way
  CROSSING: 2;                  -- receiver crossing FIFO entries
  XOFF_FREE: 1;                 -- XOFF while fewer entries than this are free
  PERIODIC_HEADER: true;        -- the receiver repeats its header while idle

type
  Seq: 0..SEQUENCE-1;
  MessageId: 0..MESSAGES-1;
  MessageCount: 0..MESSAGES;
  WireIndex: 0..WIRE-1;
  WireCount: 0..WIRE;
  CrossingCount: 0..CROSSING;

  Frame: record
    seq: Seq;
    good: boolean;              -- CRC passes
    id: MessageId;              -- ghost
  end;

  Header: record                -- a header with a bad CRC is modelled as lost
    ack: Seq;
    nak: boolean;
    xoff: boolean;
  end;

var
  -- TRANSMITTER
  base: MessageCount;           -- oldest unacknowledged
  next: MessageCount;           -- next to transmit
  top: MessageCount;            -- one above the highest transmitted
  xoff_seen: boolean;

  -- WIRES
  forward: array [WireIndex] of Frame;
  forward_count: WireCount;
  backward: array [WireIndex] of Header;
  backward_count: WireCount;

  -- RECEIVER
  expect: Seq;
  nak_armed: boolean;           -- no discard since the last accepted frame
  nak_pending: boolean;
  crossing: CrossingCount;
  last_ack: Seq;                -- ACK field of the last header sent
  last_xoff: boolean;
  delivered: MessageCount;      -- ghost: IUs handed to the engine, in order


function xoff_now(): boolean;
begin
  return CROSSING - crossing < XOFF_FREE;
end;

function current_ack(): Seq;
begin
  return (expect + SEQUENCE - 1) % SEQUENCE;
end;

procedure pop_forward();
begin
  for i: WireIndex do
    if i + 1 < forward_count then forward[i] := forward[i + 1]; endif;
  endfor;
  undefine forward[forward_count - 1];
  forward_count := forward_count - 1;
end;

procedure pop_backward();
begin
  for i: WireIndex do
    if i + 1 < backward_count then backward[i] := backward[i + 1]; endif;
  endfor;
  undefine backward[backward_count - 1];
  backward_count := backward_count - 1;
end;

procedure send_header();
begin
  backward[backward_count].ack := current_ack();
  backward[backward_count].nak := nak_pending;
  backward[backward_count].xoff := xoff_now();
  backward_count := backward_count + 1;
  nak_pending := false;
  last_ack := current_ack();
  last_xoff := xoff_now();
end;


startstate
begin
  base := 0;
  next := 0;
  top := 0;
  xoff_seen := false;
  undefine forward;
  forward_count := 0;
  undefine backward;
  backward_count := 0;
  expect := 0;
  nak_armed := true;
  nak_pending := false;
  crossing := 0;
  last_ack := SEQUENCE - 1;
  last_xoff := false;
  delivered := 0;
end;


-- TRANSMITTER RULES
rule "transmitter sends an IU frame"
  !xoff_seen & next < MESSAGES & next < base + WINDOW & forward_count < WIRE
==>
begin
  forward[forward_count].seq := next % SEQUENCE;
  forward[forward_count].good := true;
  forward[forward_count].id := next;
  forward_count := forward_count + 1;
  next := next + 1;
  if next > top then top := next; endif;
end;

rule "transmitter times out and replays"
  base < top & next != base
==>
begin
  next := base;
end;

rule "transmitter takes a header"
  backward_count > 0
==>
var h: Header; progress: 0..SEQUENCE-1;
begin
  h := backward[0];
  pop_backward();
  progress := (h.ack + 1 + SEQUENCE - base % SEQUENCE) % SEQUENCE;
  if progress > 0 & progress <= top - base then
    base := base + progress;
    if next < base then next := base; endif;
  endif;
  if h.nak then next := base; endif;
  xoff_seen := h.xoff;
end;


-- WIRE FAULTS
ruleset i: WireIndex do
  rule "forward frame corrupted"
    i < forward_count & forward[i].good
  ==>
  begin
    forward[i].good := false;
    undefine forward[i].seq;
    undefine forward[i].id;
  end;

  rule "forward frame lost"
    i < forward_count
  ==>
  begin
    for j: WireIndex do
      if j >= i & j + 1 < forward_count then forward[j] := forward[j + 1]; endif;
    endfor;
    undefine forward[forward_count - 1];
    forward_count := forward_count - 1;
  end;

  rule "header lost"
    i < backward_count
  ==>
  begin
    for j: WireIndex do
      if j >= i & j + 1 < backward_count then backward[j] := backward[j + 1]; endif;
    endfor;
    undefine backward[backward_count - 1];
    backward_count := backward_count - 1;
  end;
endruleset;


-- RECEIVER RULES
rule "receiver takes a frame"
  forward_count > 0
==>
var f: Frame;
begin
  f := forward[0];
  pop_forward();
  if f.good & f.seq = expect & crossing < CROSSING then
    assert f.id = delivered "IU delivered out of order or twice";
    delivered := delivered + 1;
    crossing := crossing + 1;
    expect := (expect + 1) % SEQUENCE;
    nak_armed := true;
  elsif nak_armed then
    nak_pending := true;
    nak_armed := false;
  endif;
end;

rule "engine pops the crossing FIFO"
  crossing > 0
==>
begin
  crossing := crossing - 1;
end;

rule "receiver sends a header"
  backward_count < WIRE
  & (last_ack != current_ack() | nak_pending | last_xoff != xoff_now())
==>
begin
  send_header();
end;

rule "receiver repeats its header"
  PERIODIC_HEADER & backward_count = 0
==>
begin
  send_header();
end;


-- PROPERTIES
invariant "window respected"
  top - base <= WINDOW & base <= next & next <= top;

liveness "every IU delivered and acknowledged"
  delivered = MESSAGES & base = MESSAGES;
