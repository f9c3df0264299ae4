-- stage-2 row registers of one bank, fed by that bank's stage-1 writes and read by one vertex lane
-- hyperedge i stands for the bank's hyperedge b+4i, and a word holds its row and its count of updates

const
  HYPEREDGES: 3;
  BEATS: 4;
  MAX_DEGREE: 2;
  QUEUE_DEPTH: 4;

  -- row registers of the bank, hyperedge i uses register i mod REGISTERS
  REGISTERS: 2;

  -- edges from a lane's read of a beat to its write
  READ_TO_WRITE: 5;

  -- capture starts at the edge of the retarget (false: at the edge of the first bank read)
  CAPTURE_FROM_RETARGET: false;

  -- read data is dropped for a beat already captured from a write
  CAPTURED_BIT: true;

  -- the same for the count copy
  COUNT_CAPTURED_BIT: true;

  -- release also waits for every beat to be valid
  BEAT_VALID: true;

  -- a register is retargeted only when no queue entry points to it
  REUSE_GUARD: true;

  -- s2_stall also holds the vertex queue (false: it holds new issue only)
  STALL_HOLDS_QUEUE: false;

  -- the bank read is decided by the lane's written bit (false: by the tracker's count)
  READ_IF_WRITTEN: true;

  IDLE: 0;
  NEXT_BEAT: 1;
  NEW_UPDATE: 2;

type
  hyperedge_t: 0..HYPEREDGES-1;
  issue_t: 0..HYPEREDGES;
  register_t: 0..REGISTERS-1;
  track_choice_t: 0..REGISTERS;
  beat_t: 0..BEATS-1;
  count_t: 0..MAX_DEGREE;
  delay_t: 0..READ_TO_WRITE-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  lane_choice_t: IDLE..NEW_UPDATE + HYPEREDGES - 1;

  word_t: record
    row: hyperedge_t;
    count: count_t;
  end;

  lane_op_t: record
    busy: boolean;
    row: hyperedge_t;
    beat: beat_t;
    ordinal: count_t;
  end;

  read_return_t: record
    busy: boolean;
    beat: beat_t;
    data: word_t;
  end;

  count_return_t: record
    busy: boolean;
    count: count_t;
  end;

  register_state_t: enum { REGISTER_FREE, REGISTER_LOADING, REGISTER_TRACKING };

  row_register_t: record
    state: register_state_t;
    row: hyperedge_t;
    requested: array[beat_t] of boolean;
    data: array[beat_t] of word_t;
    valid: array[beat_t] of boolean;
    captured: array[beat_t] of boolean;
    read_return: read_return_t;
    count: count_t;
    count_valid: boolean;
    count_captured: boolean;
    count_return: count_return_t;
  end;

var
  degree: array[hyperedge_t] of count_t;

  -- stage-1 lane and its bank
  bank: array[hyperedge_t] of array[beat_t] of word_t;
  tracker: array[hyperedge_t] of count_t;
  written: array[hyperedge_t] of boolean;
  taken: array[hyperedge_t] of count_t;
  head: lane_op_t;
  in_flight: array[delay_t] of lane_op_t;

  pool: array[register_t] of row_register_t;

  -- stage-2 issue
  current: issue_t;
  issued: count_t;

  -- vertex lane queue, entry 0 at the head
  queue: array[queue_index_t] of hyperedge_t;
  queue_count: queue_count_t;
  vertex_beat: beat_t;

function idle_lane_op(): lane_op_t;
var op: lane_op_t;
begin
  undefine op;
  op.busy := false;
  return op;
end;

function register_of(e: hyperedge_t): register_t;
begin
  return e % REGISTERS;
end;

function stage1_done(): boolean;
begin
  return !head.busy
         & (forall i: delay_t do !in_flight[i].busy endforall)
         & (forall e: hyperedge_t do taken[e] = degree[e] endforall);
end;

function all_done(): boolean;
begin
  return !isundefined(degree[HYPEREDGES - 1]) & stage1_done() & current = HYPEREDGES & queue_count = 0;
end;

function needs_read(p: register_t): boolean;
begin
  return pool[p].state != REGISTER_FREE
         & exists k: beat_t do !pool[p].requested[k] & !pool[p].valid[k] endexists;
end;

function next_read_beat(p: register_t): beat_t;
var beat: beat_t;
begin
  for k := BEATS - 1 to 0 by -1 do
    if !pool[p].requested[k] & !pool[p].valid[k] then
      beat := k;
    endif;
  endfor;
  return beat;
end;

-- the lane's beat at this edge stores its operand and needs no read
function store_beat(lane_choice: lane_choice_t): boolean;
begin
  if lane_choice = NEXT_BEAT then
    return head.ordinal = 1;
  elsif lane_choice >= NEW_UPDATE then
    return taken[lane_choice - NEW_UPDATE] = 0;
  else
    return false;
  endif;
end;

function queue_points_to(e: hyperedge_t): boolean;
begin
  return exists i: queue_index_t do i < queue_count & queue[i] = e endexists;
end;

function is_final(w: word_t; e: hyperedge_t): boolean;
begin
  return !isundefined(w.row) & !isundefined(w.count) & w.row = e & w.count = degree[e];
end;

function released(): boolean;
var p: register_t;
begin
  if current = HYPEREDGES then
    return false;
  endif;
  p := register_of(current);
  return pool[p].state = REGISTER_TRACKING & pool[p].row = current
         & pool[p].count_valid & pool[p].count >= degree[current]
         & (!BEAT_VALID | forall k: beat_t do pool[p].valid[k] endforall);
end;

-- issue waits for the current hyperedge
function s2_stall(): boolean;
begin
  return current < HYPEREDGES & issued = 0 & !released();
end;

procedure retarget(p: register_t; e: hyperedge_t);
var needs_bank: boolean;
begin
  if READ_IF_WRITTEN then
    needs_bank := written[e];
  else
    needs_bank := tracker[e] > 0;
  endif;

  undefine pool[p];
  pool[p].row := e;
  pool[p].read_return.busy := false;
  pool[p].count_return.busy := false;
  pool[p].count_captured := false;
  for k: beat_t do
    pool[p].captured[k] := false;
  endfor;

  if needs_bank then
    pool[p].count_valid := false;
    for k: beat_t do
      pool[p].requested[k] := false;
      pool[p].valid[k] := false;
    endfor;
    if CAPTURE_FROM_RETARGET then
      pool[p].state := REGISTER_TRACKING;
      pool[p].count_return.busy := true;
      pool[p].count_return.count := tracker[e];
    else
      pool[p].state := REGISTER_LOADING;
    endif;
  else
    -- a row without writes starts at +0.0 and tracks from this edge
    pool[p].state := REGISTER_TRACKING;
    pool[p].count := 0;
    pool[p].count_valid := true;
    for k: beat_t do
      pool[p].requested[k] := true;
      pool[p].data[k].row := e;
      pool[p].data[k].count := 0;
      pool[p].valid[k] := true;
    endfor;
  endif;
end;

procedure edge(lane_choice: lane_choice_t; track: track_choice_t; vertex_moves: boolean);
var write: lane_op_t;
var lane_read: lane_op_t;
var tracking_read: array[register_t] of read_return_t;
var count_read: array[register_t] of count_return_t;
var read_return: array[register_t] of read_return_t;
var count_return: array[register_t] of count_return_t;
var retargeted: array[register_t] of boolean;
var e: hyperedge_t;
var k: beat_t;
var t: register_t;
var hold_queue: boolean;
begin
  write := in_flight[READ_TO_WRITE - 1];
  hold_queue := STALL_HOLDS_QUEUE & s2_stall();
  for p: register_t do
    read_return[p] := pool[p].read_return;
    count_return[p] := pool[p].count_return;
    undefine tracking_read[p];
    tracking_read[p].busy := false;
    undefine count_read[p];
    count_read[p].busy := false;
    retargeted[p] := false;
  endfor;

  -- vertex lane takes one beat of its head entry from the row register
  if vertex_moves & !hold_queue & queue_count > 0 then
    e := queue[0];
    t := register_of(e);
    assert pool[t].state = REGISTER_TRACKING & pool[t].valid[vertex_beat] & is_final(pool[t].data[vertex_beat], e)
      "vertex lane read a beat that is not its hyperedge's final row";
    if vertex_beat = BEATS - 1 then
      for i: queue_index_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      vertex_beat := 0;
    else
      vertex_beat := vertex_beat + 1;
    endif;
  endif;

  -- stage-2 issue, one incidence per edge
  if current < HYPEREDGES & (issued > 0 | released()) then
    if issued = 0 then
      t := register_of(current);
      for j: beat_t do
        assert pool[t].valid[j] & is_final(pool[t].data[j], current) "released row differs from the final row";
        assert degree[current] = 0 | is_final(bank[current][j], current) "released row differs from the bank";
      endfor;
    endif;
    if issued < degree[current] & queue_count < QUEUE_DEPTH then
      queue[queue_count] := current;
      queue_count := queue_count + 1;
      issued := issued + 1;
    endif;
    if issued = degree[current] then
      current := current + 1;
      issued := 0;
    endif;
  endif;

  -- registers freed and retargeted to their next hyperedge not yet issued
  for p: register_t do
    if pool[p].state = REGISTER_FREE then
      if p < HYPEREDGES then
        retargeted[p] := true;
        retarget(p, p);
      endif;
    elsif pool[p].row < current & pool[p].row + REGISTERS < HYPEREDGES then
      if !REUSE_GUARD | !queue_points_to(pool[p].row) then
        retargeted[p] := true;
        retarget(p, pool[p].row + REGISTERS);
      endif;
      cover "register held for queued entries" !retargeted[p];
    endif;
  endfor;

  -- lane read port: a lane beat, a tracking read, or both when the beat stores
  lane_read := idle_lane_op();
  if lane_choice = NEXT_BEAT then
    lane_read := head;
    if head.beat = BEATS - 1 then
      head := idle_lane_op();
    else
      head.beat := head.beat + 1;
    endif;
  elsif lane_choice >= NEW_UPDATE then
    e := lane_choice - NEW_UPDATE;
    taken[e] := taken[e] + 1;
    written[e] := true;
    lane_read.busy := true;
    lane_read.row := e;
    lane_read.beat := 0;
    lane_read.ordinal := taken[e];
    head := lane_read;
    head.beat := 1;
  endif;

  if track > 0 then
    t := track - 1;
    if !retargeted[t] then
      cover "tracking read in the slot of a storing beat" lane_choice != IDLE;
      cover "lane held inside a row for a tracking read" lane_choice = IDLE & head.busy;
      k := next_read_beat(t);
      pool[t].requested[k] := true;
      tracking_read[t].busy := true;
      tracking_read[t].beat := k;
      if write.busy & write.row = pool[t].row & write.beat = k then
        cover "tracking read and write of one beat at one edge" true;
        undefine tracking_read[t].data;
      else
        tracking_read[t].data := bank[pool[t].row][k];
      endif;
      if pool[t].state = REGISTER_LOADING then
        -- tracking starts at the edge of the first read, count copy read at the same edge
        pool[t].state := REGISTER_TRACKING;
        count_read[t].busy := true;
        count_read[t].count := tracker[pool[t].row];
      endif;
    endif;
  endif;

  -- register capture, a write at this edge wins over returning read data
  for p: register_t do
    if !retargeted[p] & read_return[p].busy then
      k := read_return[p].beat;
      if !(CAPTURED_BIT & pool[p].captured[k]) then
        pool[p].data[k] := read_return[p].data;
        pool[p].valid[k] := true;
      endif;
      cover "read data dropped for a captured beat" pool[p].captured[k];
    endif;
    if !retargeted[p] & count_return[p].busy then
      if !(COUNT_CAPTURED_BIT & pool[p].count_captured) then
        pool[p].count := count_return[p].count;
        pool[p].count_valid := true;
      endif;
      cover "count read dropped for a captured count" pool[p].count_captured;
      cover "hyperedge complete before tracking began"
        count_return[p].count = degree[pool[p].row] & count_return[p].count > 0;
    endif;
    if pool[p].state = REGISTER_TRACKING & write.busy & write.row = pool[p].row then
      pool[p].data[write.beat].row := write.row;
      pool[p].data[write.beat].count := write.ordinal;
      pool[p].valid[write.beat] := true;
      pool[p].captured[write.beat] := true;
      if write.beat = BEATS - 1 then
        pool[p].count := write.ordinal;
        pool[p].count_valid := true;
        pool[p].count_captured := true;
      endif;
    endif;
    if !retargeted[p] & pool[p].state != REGISTER_FREE then
      pool[p].read_return := tracking_read[p];
      pool[p].count_return := count_read[p];
    endif;
  endfor;

  -- bank write and tracker count, the count moves with the last beat
  if write.busy then
    bank[write.row][write.beat].row := write.row;
    bank[write.row][write.beat].count := write.ordinal;
    if write.beat = BEATS - 1 then
      tracker[write.row] := write.ordinal;
    endif;
  endif;

  for i := READ_TO_WRITE - 1 to 1 by -1 do
    in_flight[i] := in_flight[i - 1];
  endfor;
  in_flight[0] := lane_read;
end;

startstate
begin
  undefine degree;
  undefine bank;
  for e: hyperedge_t do
    tracker[e] := 0;
    written[e] := false;
    taken[e] := 0;
  endfor;
  head := idle_lane_op();
  for i: delay_t do
    in_flight[i] := idle_lane_op();
  endfor;
  for p: register_t do
    undefine pool[p];
    pool[p].state := REGISTER_FREE;
  endfor;
  current := 0;
  issued := 0;
  undefine queue;
  queue_count := 0;
  vertex_beat := 0;
end;

-- degrees of the tile, one hyperedge at a time before the first edge
ruleset e: hyperedge_t; d: count_t do
  rule "degree"
    isundefined(degree[e]) & (e = 0 | !isundefined(degree[e - 1]))
  ==>
  begin
    degree[e] := d;
  end;
endruleset;

-- a busy head either sends its next beat or is held for a tracking read
ruleset lane_choice: lane_choice_t; track: track_choice_t; vertex_moves: boolean do
  rule "edge"
    !isundefined(degree[HYPEREDGES - 1])
    & (head.busy -> (lane_choice = NEXT_BEAT | (lane_choice = IDLE & track > 0)))
    & (!head.busy -> lane_choice != NEXT_BEAT)
    & (lane_choice < NEW_UPDATE | taken[lane_choice - NEW_UPDATE] < degree[lane_choice - NEW_UPDATE])
    & (track > 0 -> (needs_read(track - 1) & (lane_choice = IDLE | store_beat(lane_choice))))
  ==>
  begin
    edge(lane_choice, track, vertex_moves);
  end;
endruleset;

liveness "every hyperedge issued and read by the vertex lane"
  all_done();
