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

  -- a beat that waits for its bank read captures from its unlock (false: from the edge of its read)
  CAPTURE_FROM_UNLOCK: true;

  -- a tracking read is made only for a beat that has passed (false: also for a locked beat, whose read
  -- data is then dropped only if it returns while the beat is still locked)
  READ_AFTER_UNLOCK: true;

  -- read data is also dropped when a write of its beat was kept out by the lock at the read's sampling edge
  EARLY_READ_REFUSAL: false;

  -- a list may be released while the read of its last missing beat returns at that edge
  RELEASE_IN_FLIGHT: false;

  -- read data is dropped for a beat already captured from a write
  CAPTURED_BIT: true;

  -- the same for the count copy
  COUNT_CAPTURED_BIT: true;

  -- release also waits for every beat to be valid
  BEAT_VALID: true;

  -- a beat that a vertex lane still has to read is locked (false: every beat passes at the handover)
  BEAT_LOCK: true;

  -- vertex-lane stages after the head that lock their beat: 2 for RA and RM, 1 for RA only, 0 for none
  LOCK_STAGES: 2;

  -- the register is handed over when the last incidence leaves the issue register (false: when it enters it)
  HANDOVER_AFTER_ISSUE_REGISTER: true;

  -- an incidence in the issue register locks all four beats of its register
  ISSUE_REGISTER_LOCK: false;

  -- an empty vertex queue passes a pushed entry to RA at the edge of the push
  QUEUE_BYPASS: false;

  -- a write of a locked beat marks it dirty
  DIRTY_BIT: true;

  -- a write of a locked beat of the register's row after the lookup still loads the count copy
  COUNT_LOCKED_WRITES: true;

  -- writes are matched against the locks of the edge before, as by a capture decided one cycle ahead
  MATCH_AHEAD: false;

  -- a beat that unlocks at the edge of a write of it is read from the bank
  UNLOCK_SEES_WRITE: true;

  -- s2_stall also holds the vertex queue (false: it holds the issue register only)
  STALL_HOLDS_QUEUE: false;

  -- the bank read is decided by the lane's written bit (false: by the tracker's count)
  READ_IF_WRITTEN: true;

  -- check that the tile can always end (false: data and order only)
  CHECK_END: true;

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

  vertex_op_t: record
    busy: boolean;
    row: hyperedge_t;
    beat: beat_t;
  end;

  issue_register_t: record
    busy: boolean;
    row: hyperedge_t;
  end;

  read_return_t: record
    busy: boolean;
    beat: beat_t;
    refused: boolean;
    data: word_t;
  end;

  count_return_t: record
    busy: boolean;
    count: count_t;
  end;

  beat_state_t: record
    held: boolean;
    dirty: boolean;
    requested: boolean;
    valid: boolean;
    captured: boolean;
    data: word_t;
  end;

  row_register_t: record
    active: boolean;
    row: hyperedge_t;
    written_at_lookup: boolean;
    beats: array[beat_t] of beat_state_t;
    read_return: read_return_t;
    count: count_t;
    count_valid: boolean;
    count_captured: boolean;
    count_return: count_return_t;
  end;

  locks_t: array[register_t] of array[beat_t] of boolean;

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
  issue_register: issue_register_t;

  -- vertex lane queue, entry 0 at the head, then its RA and RM stages
  queue: array[queue_index_t] of hyperedge_t;
  queue_count: queue_count_t;
  vertex_beat: beat_t;
  vertex_ra: vertex_op_t;
  vertex_rm: vertex_op_t;

function idle_lane_op(): lane_op_t;
var op: lane_op_t;
begin
  undefine op;
  op.busy := false;
  return op;
end;

function idle_vertex_op(): vertex_op_t;
var op: vertex_op_t;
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
  return !isundefined(degree[HYPEREDGES - 1]) & stage1_done() & current = HYPEREDGES
         & !issue_register.busy & queue_count = 0 & !vertex_ra.busy & !vertex_rm.busy;
end;

function awaits_read(p: register_t; k: beat_t): boolean;
begin
  return (!pool[p].beats[k].held | (!READ_AFTER_UNLOCK & pool[p].written_at_lookup))
         & !pool[p].beats[k].valid & !pool[p].beats[k].requested;
end;

function needs_read(p: register_t): boolean;
begin
  return pool[p].active & exists k: beat_t do awaits_read(p, k) endexists;
end;

function next_read_beat(p: register_t): beat_t;
var beat: beat_t;
begin
  for k := BEATS - 1 to 0 by -1 do
    if awaits_read(p, k) then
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
  return pool[p].active & pool[p].row = current
         & pool[p].count_valid & pool[p].count >= degree[current]
         & (!BEAT_VALID | forall k: beat_t do
              pool[p].beats[k].valid
              | (RELEASE_IN_FLIGHT & pool[p].read_return.busy & pool[p].read_return.beat = k
                 & !pool[p].beats[k].held & !pool[p].read_return.refused)
            endforall);
end;

-- the register's list has been released, so new references to it may follow
function list_released(p: register_t): boolean;
begin
  return pool[p].row < current | (pool[p].row = current & released());
end;

-- issue waits for the current hyperedge
function issue_waits(): boolean;
begin
  return current < HYPEREDGES & issued = 0 & !released();
end;

-- beats that the vertex lane still has to read, per register
function vertex_locks(): locks_t;
var locks: locks_t;
begin
  for p: register_t do
    for k: beat_t do
      locks[p][k] := false;
    endfor;
  endfor;
  if !BEAT_LOCK then
    return locks;
  endif;

  for i: queue_index_t do
    if i < queue_count then
      for k: beat_t do
        if i > 0 | k >= vertex_beat then
          locks[register_of(queue[i])][k] := true;
        endif;
      endfor;
    endif;
  endfor;
  if ISSUE_REGISTER_LOCK & issue_register.busy then
    for k: beat_t do
      locks[register_of(issue_register.row)][k] := true;
    endfor;
  endif;
  if LOCK_STAGES >= 1 & vertex_ra.busy then
    locks[register_of(vertex_ra.row)][vertex_ra.beat] := true;
  endif;
  if LOCK_STAGES >= 2 & vertex_rm.busy then
    locks[register_of(vertex_rm.row)][vertex_rm.beat] := true;
  endif;
  return locks;
end;

-- every beat stays with the old row until its lock is seen to be clear
procedure retarget(p: register_t; e: hyperedge_t);
begin
  pool[p].active := true;
  pool[p].row := e;
  if READ_IF_WRITTEN then
    pool[p].written_at_lookup := written[e];
  else
    pool[p].written_at_lookup := tracker[e] > 0;
  endif;
  for k: beat_t do
    pool[p].beats[k].held := true;
    pool[p].beats[k].dirty := false;
    pool[p].beats[k].valid := false;
    pool[p].beats[k].requested := false;
    pool[p].beats[k].captured := false;
  endfor;
  undefine pool[p].read_return;
  pool[p].read_return.busy := false;
  undefine pool[p].count;
  pool[p].count_valid := false;
  pool[p].count_captured := false;
  pool[p].count_return.busy := true;
  pool[p].count_return.count := tracker[e];
end;

procedure edge(lane_choice: lane_choice_t; track: track_choice_t; vertex_moves: boolean; other_lane_full: boolean);
var write: lane_op_t;
var lane_read: lane_op_t;
var tracking_read: array[register_t] of read_return_t;
var read_return: array[register_t] of read_return_t;
var count_return: array[register_t] of count_return_t;
var retargeted: array[register_t] of boolean;
var locks: locks_t;
var held_before: locks_t;
var write_locked: boolean;
var e: hyperedge_t;
var k: beat_t;
var t: register_t;
var hold_queue: boolean;
var pushed: boolean;
var read_beat: beat_t;
var queue_was_empty: boolean;
var landed: word_t;
begin
  write := in_flight[READ_TO_WRITE - 1];

  -- the tracking read address was chosen at the edge before, from the state before this edge
  if track > 0 then
    read_beat := next_read_beat(track - 1);
  else
    undefine read_beat;
  endif;
  hold_queue := STALL_HOLDS_QUEUE & issue_waits();
  queue_was_empty := queue_count = 0;
  locks := vertex_locks();
  for p: register_t do
    read_return[p] := pool[p].read_return;
    count_return[p] := pool[p].count_return;
    undefine tracking_read[p];
    tracking_read[p].busy := false;
    retargeted[p] := false;
    for j: beat_t do
      held_before[p][j] := pool[p].active & pool[p].beats[j].held;
    endfor;
  endfor;

  -- locks only fall until the register's list is released
  for p: register_t do
    if pool[p].active & !list_released(p) then
      for j: beat_t do
        assert !(locks[p][j] & !pool[p].beats[j].held) "a handed-over beat was locked again";
      endfor;
    endif;
  endfor;

  -- vertex lane: the operand register samples the beat in RM, RA moves on, the head sends its next beat
  if vertex_rm.busy then
    e := vertex_rm.row;
    t := register_of(e);
    assert is_final(pool[t].beats[vertex_rm.beat].data, e)
      "vertex lane read a beat that is not its hyperedge's final row";
  endif;
  vertex_rm := vertex_ra;
  vertex_ra := idle_vertex_op();
  if vertex_moves & !hold_queue & queue_count > 0 then
    vertex_ra.busy := true;
    vertex_ra.row := queue[0];
    vertex_ra.beat := vertex_beat;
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

  -- issue register into the vertex queue, held by s2_stall while this or another lane's queue is full
  pushed := false;
  if issue_register.busy & queue_count < QUEUE_DEPTH & !other_lane_full then
    queue[queue_count] := issue_register.row;
    queue_count := queue_count + 1;
    pushed := true;
    undefine issue_register;
    issue_register.busy := false;
    if QUEUE_BYPASS & queue_was_empty then
      vertex_ra.busy := true;
      vertex_ra.row := queue[0];
      vertex_ra.beat := 0;
      vertex_beat := 1;
    endif;
  endif;

  -- stage-2 issue, one incidence per edge from a released list
  if !issue_register.busy & current < HYPEREDGES & (issued > 0 | released()) then
    if issued = 0 then
      t := register_of(current);
      for j: beat_t do
        if pool[t].beats[j].valid then
          landed := pool[t].beats[j].data;
        elsif RELEASE_IN_FLIGHT & pool[t].read_return.busy & pool[t].read_return.beat = j then
          landed := pool[t].read_return.data;
        else
          undefine landed;
        endif;
        assert is_final(landed, current) "released row differs from the final row";
        assert degree[current] = 0 | is_final(bank[current][j], current) "released row differs from the bank";
      endfor;
    endif;
    if issued < degree[current] then
      issue_register.busy := true;
      issue_register.row := current;
      issued := issued + 1;
    endif;
    if issued = degree[current] then
      current := current + 1;
      issued := 0;
    endif;
  endif;

  -- a register goes to its next hyperedge once its list is issued
  for p: register_t do
    if !pool[p].active then
      if p < HYPEREDGES then
        retargeted[p] := true;
        retarget(p, p);
      endif;
    elsif pool[p].row < current & pool[p].row + REGISTERS < HYPEREDGES
          & (!HANDOVER_AFTER_ISSUE_REGISTER | !(issue_register.busy & issue_register.row = pool[p].row)) then
      cover "register handed over with its last incidence just queued" pushed & degree[pool[p].row] > 0;
      retargeted[p] := true;
      retarget(p, pool[p].row + REGISTERS);
    endif;
  endfor;

  -- beats whose lock is clear pass to the new row, in order 0 to 3
  for p: register_t do
    if !retargeted[p] & pool[p].active then
      for j: beat_t do
        if pool[p].beats[j].held & !locks[p][j] then
          assert j = 0 | !pool[p].beats[j - 1].held "beats handed over out of order";
          cover "beat 0 handed over while beat 3 of the old row is locked" j = 0 & locks[p][BEATS - 1];
          pool[p].beats[j].held := false;
          if !(read_return[p].busy & read_return[p].beat = j) then
            pool[p].beats[j].requested := false;
          endif;
          if pool[p].written_at_lookup | pool[p].beats[j].dirty
             | (UNLOCK_SEES_WRITE & write.busy & write.row = pool[p].row & write.beat = j) then
            cover "dirty beat read from the bank after its unlock" pool[p].beats[j].dirty & !pool[p].written_at_lookup;
            cover "beat unlocks at the edge of a write of it" write.busy & write.row = pool[p].row & write.beat = j;
          else
            pool[p].beats[j].data.row := pool[p].row;
            pool[p].beats[j].data.count := 0;
            pool[p].beats[j].valid := true;
          endif;
        endif;
      endfor;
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
      k := read_beat;
      pool[t].beats[k].requested := true;
      tracking_read[t].busy := true;
      tracking_read[t].beat := k;
      tracking_read[t].refused := false;
      if write.busy & write.row = pool[t].row & write.beat = k then
        cover "tracking read and write of one beat at one edge" true;
        undefine tracking_read[t].data;
      else
        tracking_read[t].data := bank[pool[t].row][k];
      endif;
    endif;
  endif;

  -- register capture, a write at this edge wins over returning read data
  for p: register_t do
    if !retargeted[p] & read_return[p].busy then
      k := read_return[p].beat;
      if pool[p].beats[k].held | (EARLY_READ_REFUSAL & read_return[p].refused) then
        pool[p].beats[k].requested := false;
      elsif !(CAPTURED_BIT & pool[p].beats[k].captured) then
        pool[p].beats[k].data := read_return[p].data;
        pool[p].beats[k].valid := true;
      endif;
      cover "read data dropped for a captured beat" pool[p].beats[k].captured;
    endif;
    if !retargeted[p] & count_return[p].busy then
      if !(COUNT_CAPTURED_BIT & pool[p].count_captured) then
        pool[p].count := count_return[p].count;
        pool[p].count_valid := true;
      endif;
      cover "count read dropped for a captured count" pool[p].count_captured;
      cover "hyperedge complete before its handover"
        count_return[p].count = degree[pool[p].row] & count_return[p].count > 0;
    endif;

    if pool[p].active & write.busy & write.row = pool[p].row then
      k := write.beat;
      if MATCH_AHEAD then
        write_locked := held_before[p][k] & !retargeted[p];
      else
        write_locked := pool[p].beats[k].held;
      endif;
      write_locked := write_locked | retargeted[p];

      if write_locked then
        cover "write of a locked beat" true;
        if tracking_read[p].busy & tracking_read[p].beat = k then
          tracking_read[p].refused := true;
        endif;
        if DIRTY_BIT then
          pool[p].beats[k].dirty := true;
        endif;
      elsif CAPTURE_FROM_UNLOCK | pool[p].beats[k].valid | pool[p].beats[k].requested then
        pool[p].beats[k].data.row := write.row;
        pool[p].beats[k].data.count := write.ordinal;
        pool[p].beats[k].valid := true;
        pool[p].beats[k].captured := true;
      endif;

      if k = BEATS - 1 & (COUNT_LOCKED_WRITES | !write_locked | retargeted[p]) then
        pool[p].count := write.ordinal;
        pool[p].count_valid := true;
        pool[p].count_captured := true;
      endif;
    endif;

    if !retargeted[p] & pool[p].active then
      pool[p].read_return := tracking_read[p];
      undefine pool[p].count_return;
      pool[p].count_return.busy := false;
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
    pool[p].active := false;
  endfor;
  current := 0;
  issued := 0;
  undefine issue_register;
  issue_register.busy := false;
  undefine queue;
  queue_count := 0;
  vertex_beat := 0;
  vertex_ra := idle_vertex_op();
  vertex_rm := idle_vertex_op();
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
-- a vertex lane sends the beats of an entry on consecutive edges but may wait before beat 0, which stands
-- for readers of the same register in other lanes; other lanes also show as a full queue that stalls issue
ruleset lane_choice: lane_choice_t; track: track_choice_t; vertex_moves: boolean; other_lane_full: boolean do
  rule "edge"
    !isundefined(degree[HYPEREDGES - 1])
    & (head.busy -> (lane_choice = NEXT_BEAT | (lane_choice = IDLE & track > 0)))
    & (!head.busy -> lane_choice != NEXT_BEAT)
    & (lane_choice < NEW_UPDATE | taken[lane_choice - NEW_UPDATE] < degree[lane_choice - NEW_UPDATE])
    & (track > 0 -> (needs_read(track - 1) & (lane_choice = IDLE | store_beat(lane_choice))))
    & (vertex_moves -> queue_count > 0)
    & (queue_count > 0 & vertex_beat > 0 & !(STALL_HOLDS_QUEUE & issue_waits()) -> vertex_moves)
    & (other_lane_full -> issue_register.busy)
  ==>
  begin
    edge(lane_choice, track, vertex_moves, other_lane_full);
  end;
endruleset;

liveness "every hyperedge issued and read by the vertex lane"
  !CHECK_END | all_done();
