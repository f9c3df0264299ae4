-- read-modify-write pipeline of one lane, one edge per rule firing
-- a word holds the count of updates applied to it, so a lost update shows as a short count

const
  ROWS: 2;
  BEATS: 4;
  UPDATES: 8;

  -- entries of the write history searched by the forwarding compare
  HISTORY_DEPTH: 2;

  -- also compare against A1 to A3
  STAGE_COMPARE: true;

  -- the history shifts at every edge and holds the writes of the last two edges (false: the last two writes)
  HISTORY_EVERY_EDGE: false;

  -- the head may insert a bubble between two beats of one row (a lane held at its head)
  BUBBLE_INSIDE_ROW: true;

type
  row_t: 0..ROWS-1;
  beat_t: 0..BEATS-1;
  count_t: 0..UPDATES;
  ordinal_t: 1..UPDATES;
  history_index_t: 0..1;

  beat_op_t: record
    busy: boolean;
    row: row_t;
    beat: beat_t;
    first: boolean;
    ordinal: ordinal_t;
    data: count_t;
    collided: boolean;
  end;

  write_t: record
    busy: boolean;
    row: row_t;
    beat: beat_t;
    data: count_t;
  end;

  head_t: record
    busy: boolean;
    row: row_t;
    next_beat: beat_t;
    first: boolean;
    ordinal: ordinal_t;
  end;

var
  bank: array[row_t] of array[beat_t] of count_t;
  written: array[row_t] of boolean;
  head: head_t;
  ra: beat_op_t;
  macro_out: beat_op_t;
  rd: beat_op_t;
  a1: beat_op_t;
  a2: beat_op_t;
  a3: beat_op_t;
  history: array[history_index_t] of write_t;
  taken: array[row_t] of count_t;
  total_taken: count_t;

function idle_op(): beat_op_t;
var op: beat_op_t;
begin
  undefine op;
  op.busy := false;
  return op;
end;

function same_word(op: beat_op_t; row: row_t; beat: beat_t): boolean;
begin
  return op.busy & op.row = row & op.beat = beat;
end;

function pipeline_empty(): boolean;
begin
  return !head.busy & !ra.busy & !macro_out.busy & !rd.busy & !a1.busy & !a2.busy & !a3.busy;
end;

function all_taken(): boolean;
begin
  return total_taken = UPDATES;
end;

-- forwarding compare for the word in RD, newest first
function forward(op: beat_op_t): beat_op_t;
var result: beat_op_t;
var matches: 0..5;
begin
  result := op;
  matches := 0;

  if STAGE_COMPARE then
    if same_word(a3, op.row, op.beat) then
      result.data := a3.data;
      matches := matches + 1;
    endif;
    if same_word(a2, op.row, op.beat) then
      result.data := a2.data;
      matches := matches + 1;
    endif;
    if same_word(a1, op.row, op.beat) then
      result.data := a1.data;
      matches := matches + 1;
    endif;
    assert matches = 0 "A1 to A3 compare matched";
  endif;

  for i: history_index_t do
    if i < HISTORY_DEPTH & history[i].busy & history[i].row = op.row & history[i].beat = op.beat then
      if matches = 0 then
        result.data := history[i].data;
        result.collided := false;
        cover "newer history entry selected" i = 0;
        cover "older history entry selected" i = 1;
      endif;
      matches := matches + 1;
    endif;
  endfor;
  assert matches <= 1 "two writes in flight matched one word";

  cover "read data selected" matches = 0 & !op.first;
  return result;
end;

-- adder input: the first update of a row stores its operand
function add(op: beat_op_t): beat_op_t;
var result: beat_op_t;
begin
  result := op;
  if op.first then
    result.data := 1;
  else
    if isundefined(op.data) then
      assert !op.collided "read of a word written at the same edge used";
      assert false "word left from before the tile used";
    endif;
    assert op.data = op.ordinal - 1 "update added to a stale word";
    result.data := op.data + 1;
  endif;
  undefine result.collided;
  return result;
end;

procedure edge(incoming: beat_op_t);
var write: write_t;
var read: beat_op_t;
var next_a1: beat_op_t;
begin
  -- write from A3
  undefine write;
  write.busy := a3.busy;
  if a3.busy then
    write.row := a3.row;
    write.beat := a3.beat;
    write.data := a3.data;
  endif;

  -- read sampled at this edge, X when the same word is written at this edge
  read := ra;
  if ra.busy then
    read.collided := write.busy & write.row = ra.row & write.beat = ra.beat;
    if read.collided | isundefined(bank[ra.row][ra.beat]) then
      undefine read.data;
    else
      read.data := bank[ra.row][ra.beat];
    endif;
  endif;

  -- RD to A1 through the compare
  if rd.busy then
    next_a1 := add(forward(rd));
  else
    next_a1 := idle_op();
  endif;

  -- macro write and history
  if write.busy then
    bank[write.row][write.beat] := write.data;
  endif;
  if write.busy | HISTORY_EVERY_EDGE then
    history[1] := history[0];
    history[0] := write;
  endif;

  a3 := a2;
  a2 := a1;
  a1 := next_a1;
  rd := macro_out;
  macro_out := read;
  ra := incoming;
end;

function head_op(): beat_op_t;
var op: beat_op_t;
begin
  op.busy := true;
  op.row := head.row;
  op.beat := head.next_beat;
  op.first := head.first;
  op.ordinal := head.ordinal;
  undefine op.data;
  return op;
end;

procedure advance_head();
begin
  if head.next_beat = BEATS - 1 then
    undefine head;
    head.busy := false;
  else
    head.next_beat := head.next_beat + 1;
  endif;
end;

startstate
begin
  undefine bank;
  for r: row_t do
    written[r] := false;
    taken[r] := 0;
  endfor;
  total_taken := 0;
  undefine head;
  head.busy := false;
  ra := idle_op();
  macro_out := idle_op();
  rd := idle_op();
  a1 := idle_op();
  a2 := idle_op();
  a3 := idle_op();
  for i: history_index_t do
    undefine history[i];
    history[i].busy := false;
  endfor;
end;

-- next beat of the row at the head
rule "head beat"
  head.busy
==>
begin
  edge(head_op());
  advance_head();
end;

-- no beat this cycle: empty queue, or the lane held inside a row
rule "bubble"
  !head.busy | BUBBLE_INSIDE_ROW
==>
begin
  edge(idle_op());
end;

-- a queue entry for row r reaches the head and sends beat 0
ruleset r: row_t do
  rule "new row"
    !head.busy & !all_taken()
  ==>
  begin
    taken[r] := taken[r] + 1;
    total_taken := total_taken + 1;
    head.busy := true;
    head.row := r;
    head.next_beat := 0;
    head.first := !written[r];
    head.ordinal := taken[r];
    written[r] := true;
    edge(head_op());
    advance_head();
  end;
endruleset;

invariant "every written word holds its row's update count once drained"
  (all_taken() & pipeline_empty())
  -> forall r: row_t do
       forall b: beat_t do
         taken[r] = 0 | (!isundefined(bank[r][b]) & bank[r][b] = taken[r])
       endforall
     endforall;

liveness "all updates written"
  all_taken() & pipeline_empty();
