-- Cycle model of the engine slice pipeline for one device, with its tables, forwarding and FIFOs.

-- CONFIGURATION
const
  TAPE: false;                  -- completions also read and write DEV
  SLOTS: 2;
  POOL: 1;                      -- pool entries after the reserved ones
  OPS: 3;                       -- op-port and completion operations in one run
  DEV_HISTORY: 7;               -- write history depth per table
  SLOT_HISTORY: 4;              -- EXCH, LINK and ENTRY

-- STAGES
const
  DEV_READ: 1;                  -- S0: DEV address, one clock after the pick in P
  SLOT_READ: 4;                 -- A: EXCH, LINK and ENTRY addresses
  MERGE: 7;                     -- M
  DECIDE: 8;                    -- X
  WRITE: 9;                     -- W
  STAGES: 10;
  ENTRIES: SLOTS + POOL;
  NO_ENTRY: SLOTS + POOL;
  DEPTH: 7;

type
  Stage: 0..STAGES-1;
  SlotId: 0..SLOTS-1;
  EntryId: 0..ENTRIES-1;
  EntryRef: 0..ENTRIES;
  Count: 0..ENTRIES;
  Age: 1..DEPTH;
  OpCount: 0..OPS;
  Kind: enum {OP_NONE, OP_FIRST, OP_CMD, OP_CMD_DH, OP_DATAHDR, OP_RETRY, OP_POP, OP_EXCH, OP_COMPLETION};

  DevWord: record
    head: EntryRef;
    head_slot: SlotId;
    tail: EntryRef;
    listed: boolean;
    version: boolean;           -- stands for the tape fields
  end;

  ExchWord: record
    open: boolean;
    queued: Count;
    pending: EntryRef;          -- entry waiting for its data header
    reserved_busy: boolean;
    version: boolean;           -- stands for counts, credits and state
  end;

  LinkWord: record
    next: EntryRef;
    next_slot: SlotId;
  end;

  Writes: record
    dev: boolean;
    dev_word: DevWord;
    exch: boolean;
    exch_at: SlotId;
    exch_word: ExchWord;
    link: boolean;
    link_at: EntryId;
    link_word: LinkWord;
    entry: boolean;
    entry_at: EntryId;
    entry_word: boolean;        -- stands for the CCW word and buffer index
  end;

  Operation: record
    kind: Kind;
    slot: SlotId;
    datum: boolean;
    dev_read: DevWord;          -- S0, raw
    exch_at: SlotId;
    exch_read: ExchWord;        -- E1
    link_at: EntryId;
    link_read: LinkWord;
    entry_read: boolean;
    dev_merged: DevWord;        -- M
    exch_merged: ExchWord;
    link_merged: LinkWord;
    entry_merged: boolean;
    out: Writes;                -- decided in X, written in W
    free_push: EntryRef;
    ready_push: boolean;
  end;

var
  pipe: array [Stage] of Operation;
  history: array [Age] of Writes;

  -- TABLES
  dev: DevWord;
  exch: array [SlotId] of ExchWord;
  link: array [EntryId] of LinkWord;
  entry: array [EntryId] of boolean;

  -- FIFOS
  ready: boolean;
  ready_incoming: boolean;
  free: array [EntryId] of boolean;
  free_incoming: EntryRef;

  -- SEQUENTIAL REFERENCE
  golden_dev: DevWord;
  golden_exch: array [SlotId] of ExchWord;
  golden_link: array [EntryId] of LinkWord;
  golden_entry: array [EntryId] of boolean;
  order: array [EntryId] of EntryId;      -- queue order a sequential engine keeps
  order_count: Count;
  issued: OpCount;


-- TABLE ACCESS
function reads_dev(k: Kind): boolean;
begin
  return k != OP_EXCH & (k != OP_COMPLETION | TAPE);
end;

function newest_dev(raw: DevWord; w: Writes; depth: 0..DEPTH): DevWord;
begin
  if w.dev then return w.dev_word; endif;
  for a: Age do
    if a <= depth then
      if history[a].dev then return history[a].dev_word; endif;
    endif;
  endfor;
  return raw;
end;

function newest_exch(raw: ExchWord; at: SlotId; w: Writes; depth: 0..DEPTH): ExchWord;
begin
  if w.exch then
    if w.exch_at = at then return w.exch_word; endif;
  endif;
  for a: Age do
    if a <= depth then
      if history[a].exch then
        if history[a].exch_at = at then return history[a].exch_word; endif;
      endif;
    endif;
  endfor;
  return raw;
end;

function newest_link(raw: LinkWord; at: EntryId; w: Writes; depth: 0..DEPTH): LinkWord;
begin
  if w.link then
    if w.link_at = at then return w.link_word; endif;
  endif;
  for a: Age do
    if a <= depth then
      if history[a].link then
        if history[a].link_at = at then return history[a].link_word; endif;
      endif;
    endif;
  endfor;
  return raw;
end;

function newest_entry(raw: boolean; at: EntryId; w: Writes; depth: 0..DEPTH): boolean;
begin
  if w.entry then
    if w.entry_at = at then return w.entry_word; endif;
  endif;
  for a: Age do
    if a <= depth then
      if history[a].entry then
        if history[a].entry_at = at then return history[a].entry_word; endif;
      endif;
    endif;
  endfor;
  return raw;
end;

function no_writes(): Writes;
var w: Writes;
begin
  undefine w;
  w.dev := false;
  w.exch := false;
  w.link := false;
  w.entry := false;
  return w;
end;

function bubble(): Operation;
var op: Operation;
begin
  undefine op;
  op.kind := OP_NONE;
  op.out := no_writes();
  return op;
end;

function pop_in_flight(): boolean;
begin
  return exists i: Stage do pipe[i].kind = OP_POP end;
end;


-- SEQUENTIAL QUEUE
procedure order_append(e: EntryId);
begin
  order[order_count] := e;
  order_count := order_count + 1;
end;

procedure order_head(e: EntryId);
begin
  for i: EntryId do
    if ENTRIES - 1 - i >= 1 & ENTRIES - 1 - i <= order_count then
      order[ENTRIES - 1 - i] := order[ENTRIES - 2 - i];
    endif;
  endfor;
  order[0] := e;
  order_count := order_count + 1;
end;

procedure order_pop();
begin
  for i: EntryId do
    if i + 1 < order_count then order[i] := order[i + 1]; endif;
  endfor;
  undefine order[order_count - 1];
  order_count := order_count - 1;
end;


-- DECISIONS IN X
procedure list_device(var d: DevWord; var op: Operation);
begin
  if !d.listed then
    d.listed := true;
    op.ready_push := true;
  endif;
end;

procedure append(var d: DevWord; var op: Operation; e: EntryId; s: SlotId);
begin
  if d.head = NO_ENTRY then
    d.head := e;
    d.head_slot := s;
  else
    op.out.link := true;
    op.out.link_at := d.tail;
    op.out.link_word.next := e;
    op.out.link_word.next_slot := s;
  endif;
  d.tail := e;
end;

procedure decide(var op: Operation);
var d: DevWord; x: ExchWord; l: LinkWord; n: boolean; e: EntryRef; h: EntryId; found: boolean;
begin
  op.out := no_writes();
  op.free_push := NO_ENTRY;
  op.ready_push := false;

  -- FINAL CHOICE AGAINST W
  if reads_dev(op.kind) then
    d := newest_dev(op.dev_merged, pipe[WRITE].out, 0);
    assert d = golden_dev "DEV read differs from sequential execution";
  endif;
  x := newest_exch(op.exch_merged, op.exch_at, pipe[WRITE].out, 0);
  assert x = golden_exch[op.exch_at] "EXCH read differs from sequential execution";
  if op.kind = OP_POP then
    l := newest_link(op.link_merged, op.link_at, pipe[WRITE].out, 0);
    n := newest_entry(op.entry_merged, op.link_at, pipe[WRITE].out, 0);
    assert l = golden_link[op.link_at] | op.link_at = d.tail "LINK read differs from sequential execution";
    assert n = golden_entry[op.link_at] "ENTRY read differs from sequential execution";
  endif;

  switch op.kind
  case OP_FIRST:
    if !x.open then
      x.open := true;
      x.queued := 1;
      x.pending := NO_ENTRY;
      x.reserved_busy := true;
      x.version := !x.version;
      op.out.entry := true;
      op.out.entry_at := op.slot;
      op.out.entry_word := op.datum;
      if d.head = NO_ENTRY then list_device(d, op); endif;
      append(d, op, op.slot, op.slot);
      order_append(op.slot);
      op.out.dev := true;
      op.out.exch := true;
    endif;

  case OP_CMD, OP_CMD_DH:
    e := NO_ENTRY;
    for i: EntryId do
      if e = NO_ENTRY & free[i] then e := i; endif;
    endfor;
    if x.open & x.pending = NO_ENTRY & e != NO_ENTRY then
      free[e] := false;
      assert !(exists i: EntryId do i < order_count & order[i] = e end) "FREE gave out a queued entry";
      x.queued := x.queued + 1;
      if op.kind = OP_CMD_DH then x.pending := e; endif;
      op.out.entry := true;
      op.out.entry_at := e;
      op.out.entry_word := op.datum;
      if d.head = NO_ENTRY & op.kind = OP_CMD then list_device(d, op); endif;
      append(d, op, e, op.slot);
      order_append(e);
      op.out.dev := true;
      op.out.exch := true;
    endif;

  case OP_DATAHDR:
    if x.open & x.pending != NO_ENTRY then
      e := x.pending;
      x.pending := NO_ENTRY;
      op.out.entry := true;
      op.out.entry_at := e;
      op.out.entry_word := op.datum;
      if d.head = e then list_device(d, op); endif;
      op.out.dev := true;
      op.out.exch := true;
    endif;

  case OP_RETRY:
    if x.open & !x.reserved_busy then
      x.queued := x.queued + 1;
      x.reserved_busy := true;
      op.out.entry := true;
      op.out.entry_at := op.slot;
      op.out.entry_word := op.datum;
      if d.head != NO_ENTRY then
        op.out.link := true;
        op.out.link_at := op.slot;
        op.out.link_word.next := d.head;
        op.out.link_word.next_slot := d.head_slot;
      else
        d.tail := op.slot;
      endif;
      d.head := op.slot;
      d.head_slot := op.slot;
      list_device(d, op);
      order_head(op.slot);
      op.out.dev := true;
      op.out.exch := true;
    endif;

  case OP_POP:
    if d.head != op.dev_read.head then
      op.ready_push := true;     -- replay: the head moved after the raw read
    else
      h := d.head;
      if x.pending = h then
        d.listed := false;
        op.out.dev := true;
      else
        assert order_count > 0 & order[0] = h "dispatch out of queue order";
        assert n = golden_entry[h] "dispatch record from a stale ENTRY word";
        order_pop();
        x.queued := x.queued - 1;
        if h < SLOTS then
          x.reserved_busy := false;
        else
          op.free_push := h;
        endif;
        if h = d.tail then
          d.head := NO_ENTRY;
          d.tail := NO_ENTRY;
          d.listed := false;
        else
          d.head := l.next;
          d.head_slot := l.next_slot;
          op.ready_push := true;
        endif;
        op.out.dev := true;
        op.out.exch := true;
      endif;
    endif;

  case OP_EXCH:
    if x.open then
      x.version := !x.version;
      op.out.exch := true;
    endif;

  case OP_COMPLETION:
    if x.open then
      x.version := !x.version;
      op.out.exch := true;
      if TAPE then
        d.version := !d.version;
        op.out.dev := true;
      endif;
    endif;
  endswitch;

  -- SEQUENTIAL STATE FOLLOWS
  if op.out.dev then
    op.out.dev_word := d;
    golden_dev := d;
  endif;
  if op.out.exch then
    op.out.exch_at := op.exch_at;
    op.out.exch_word := x;
    golden_exch[op.exch_at] := x;
  endif;
  if op.out.link then golden_link[op.out.link_at] := op.out.link_word; endif;
  if op.out.entry then golden_entry[op.out.entry_at] := op.out.entry_word; endif;

  -- READ WORDS ARE DEAD AFTER X
  undefine op.datum;
  undefine op.dev_read;
  undefine op.exch_read;
  undefine op.link_read;
  undefine op.entry_read;
  undefine op.dev_merged;
  undefine op.exch_merged;
  undefine op.link_merged;
  undefine op.entry_merged;
  undefine op.exch_at;
  undefine op.link_at;
  undefine op.slot;
end;


-- ONE CLOCK
procedure clock(k: Kind; s: SlotId);
var op: Operation; w: Writes;
begin
  -- FIFO OUTPUTS
  if ready_incoming then
    assert !ready "device pushed into READY twice";
    ready := true;
    ready_incoming := false;
  endif;
  if free_incoming != NO_ENTRY then
    free[free_incoming] := true;
    free_incoming := NO_ENTRY;
  endif;

  -- P PICK
  op := bubble();
  if k != OP_NONE then
    op.kind := k;
    op.slot := s;
    op.datum := issued % 2 = 1;
    if k = OP_POP then
      assert ready & !pop_in_flight() "second dispatch pop of one device";
      ready := false;
    else
      issued := issued + 1;
    endif;
  endif;
  for i: Stage do
    if STAGES - 1 - i >= 1 then pipe[STAGES - 1 - i] := pipe[STAGES - 2 - i]; endif;
  endfor;
  pipe[0] := op;

  -- S0 DEV READ
  if pipe[DEV_READ].kind != OP_NONE then
    if reads_dev(pipe[DEV_READ].kind) then pipe[DEV_READ].dev_read := dev; endif;
  endif;

  -- A AND E1 READS
  if pipe[SLOT_READ].kind != OP_NONE then
    alias a: pipe[SLOT_READ] do
      if a.kind = OP_POP then
        assert a.dev_read.head != NO_ENTRY "dispatch pop of an empty queue";
        a.exch_at := a.dev_read.head_slot;
        a.link_at := a.dev_read.head;
        a.link_read := link[a.link_at];
        a.entry_read := entry[a.link_at];
      else
        a.exch_at := a.slot;
      endif;
      a.exch_read := exch[a.exch_at];
    end;
  endif;

  -- M MERGE
  if pipe[MERGE].kind != OP_NONE then
    alias m: pipe[MERGE] do
      if reads_dev(m.kind) then
        m.dev_merged := newest_dev(m.dev_read, pipe[WRITE].out, DEV_HISTORY - 1);
      endif;
      m.exch_merged := newest_exch(m.exch_read, m.exch_at, pipe[WRITE].out, SLOT_HISTORY - 1);
      if m.kind = OP_POP then
        m.link_merged := newest_link(m.link_read, m.link_at, pipe[WRITE].out, SLOT_HISTORY - 1);
        m.entry_merged := newest_entry(m.entry_read, m.link_at, pipe[WRITE].out, SLOT_HISTORY - 1);
      endif;
    end;
  endif;

  -- X DECIDE
  if pipe[DECIDE].kind != OP_NONE then
    decide(pipe[DECIDE]);
  endif;

  -- W WRITE
  w := no_writes();
  if pipe[WRITE].kind != OP_NONE then
    w := pipe[WRITE].out;
    if w.dev then dev := w.dev_word; endif;
    if w.exch then exch[w.exch_at] := w.exch_word; endif;
    if w.link then link[w.link_at] := w.link_word; endif;
    if w.entry then entry[w.entry_at] := w.entry_word; endif;
    if pipe[WRITE].ready_push then
      assert !ready & !ready_incoming "device pushed into READY twice";
      ready_incoming := true;
    endif;
    free_incoming := pipe[WRITE].free_push;
  endif;
  for a: Age do
    if DEPTH - a + 1 >= 2 then history[DEPTH - a + 1] := history[DEPTH - a]; endif;
  endfor;
  history[1] := w;
  pipe[WRITE] := bubble();
end;

function busy(): boolean;
begin
  return exists i: Stage do pipe[i].kind != OP_NONE end;
end;


startstate
var d: DevWord; x: ExchWord;
begin
  for i: Stage do pipe[i] := bubble(); endfor;
  for a: Age do history[a] := no_writes(); endfor;
  d.head := NO_ENTRY;
  d.head_slot := 0;
  d.tail := NO_ENTRY;
  d.listed := false;
  d.version := false;
  dev := d;
  golden_dev := d;
  x.open := false;
  x.queued := 0;
  x.pending := NO_ENTRY;
  x.reserved_busy := false;
  x.version := false;
  for s: SlotId do
    exch[s] := x;
    golden_exch[s] := x;
  endfor;
  for e: EntryId do
    link[e].next := NO_ENTRY;
    link[e].next_slot := 0;
    golden_link[e] := link[e];
    entry[e] := false;
    golden_entry[e] := false;
    free[e] := e >= SLOTS;
  endfor;
  ready := false;
  ready_incoming := false;
  free_incoming := NO_ENTRY;
  undefine order;
  order_count := 0;
  issued := 0;
end;


-- CLOCK RULES
ruleset k: Kind; s: SlotId do
  rule "clock with an operation issued"
    k != OP_NONE & k != OP_POP & issued < OPS & (k = OP_COMPLETION -> TAPE)
  ==>
  begin
    clock(k, s);
  end;
endruleset;

rule "clock with a dispatch pop issued"
  (ready | ready_incoming) & !pop_in_flight()
==>
begin
  clock(OP_POP, 0);
end;

rule "clock with nothing issued"
  busy() | ready_incoming | free_incoming != NO_ENTRY
==>
begin
  clock(OP_NONE, 0);
end;


-- PROPERTIES
invariant "a listed device is in READY or being popped"
  !busy() & !ready_incoming -> (golden_dev.listed = ready)
  & (golden_dev.head != NO_ENTRY & golden_exch[golden_dev.head_slot].pending != golden_dev.head
     -> golden_dev.listed);

invariant "tables match sequential execution when idle"
  !busy()
  -> (dev = golden_dev & exch = golden_exch & entry = golden_entry & link = golden_link);
