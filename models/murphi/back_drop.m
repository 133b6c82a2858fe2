-- Record drop of one slice between back-end falls of its level and the loss ops that cover them.

-- CONFIGURATION
const
  FALLS: 4;                     -- falls of the back-end level in one run
  COUNT: 16;                    -- fall count modulus, in the park manager and the slice
  OPS: 4;                       -- loss ops between the park manager and stage W
  ISSUE_LATEST: true;           -- a loss op carries the count when taken, not at its first fall
  MATCH_COUNT: true;            -- only a loss op with the slice's own count ends the drop

type
  Count: 0..COUNT-1;
  FallTotal: 0..FALLS;
  OpIndex: 0..OPS-1;
  OpCount: 0..OPS;

  LossOp: record
    count: Count;
    covers: FallTotal;          -- ghost: falls before the op was taken
  end;

var
  up: boolean;                  -- synchronized level, one register for both units
  falls_left: FallTotal;

  -- PARK MANAGER
  manager_count: Count;
  pending: boolean;
  pending_count: Count;         -- count at the fall that set pending

  -- OP PATH: classifier, op link and the slice up to W
  ops: array [OpIndex] of LossOp;
  ops_count: OpCount;

  -- SLICE
  slice_count: Count;
  dropping: boolean;

  -- GHOST
  falls: FallTotal;
  covered: FallTotal;           -- falls covered by the loss ops that have passed W


startstate
begin
  up := false;
  falls_left := FALLS;
  manager_count := 0;
  pending := false;
  pending_count := 0;
  undefine ops;
  ops_count := 0;
  slice_count := 0;
  dropping := false;
  falls := 0;
  covered := 0;
end;


-- LEVEL
-- Both units register the same level, so each fall is counted in one clock by both.
rule "back-end level falls"
  up & falls_left > 0
==>
begin
  up := false;
  falls_left := falls_left - 1;
  falls := falls + 1;
  manager_count := (manager_count + 1) % COUNT;
  if !pending then pending_count := manager_count; endif;
  pending := true;
  slice_count := (slice_count + 1) % COUNT;
  dropping := true;
end;

rule "back-end level rises"
  !up
==>
begin
  up := true;
end;


-- PARK MANAGER
-- Falls before the op is taken merge into one op.
rule "classifier takes the loss op"
  pending & ops_count < OPS
==>
begin
  ops[ops_count].count := ISSUE_LATEST ? manager_count : pending_count;
  ops[ops_count].covers := falls;
  ops_count := ops_count + 1;
  pending := false;
end;


-- SLICE
rule "loss op passes W"
  ops_count > 0
==>
var op: LossOp;
begin
  op := ops[0];
  for i: OpIndex do
    if i < OPS - 1 then ops[i] := ops[i + 1]; endif;
  endfor;
  undefine ops[OPS - 1];
  ops_count := ops_count - 1;
  if !MATCH_COUNT | op.count = slice_count then dropping := false; endif;
  if op.covers > covered then covered := op.covers; endif;
end;

-- A record made while the link is up and the slice is not dropping goes to the back-end, whose
-- counts the loss op of every earlier fall clears.
rule "slice makes a record"
  up & !dropping
==>
begin
  assert covered = falls "record sent before the loss op of its fall passed";
end;


-- PROPERTIES
invariant "dropping only while a fall is not covered"
  dropping -> covered < falls;

liveness "records flow again"
  !dropping;
