-- stage-2 row registers of one bank, fed by that bank's stage-1 writes and read by one vertex lane
-- hyperedge i stands for the bank's hyperedge b+4i, and a word holds its row and its count of updates

const
  HYPEREDGES: 4;
  BEATS: 4;
  MAX_DEGREE: 2;
  QUEUE_DEPTH: 4;

  -- row registers of the bank, hyperedge i uses register i mod REGISTERS
  REGISTERS: 3;

  -- total degree of the hyperedges whose register takes no other hyperedge of the model
  SPACER_UPDATES: 1;

  -- edges from a lane's read of a beat to its write
  READ_TO_WRITE: 5;

  -- edges from the sampling of a tracking read to the edge at which its data lands in the register
  READ_LATENCY: 2;

  -- a beat that waits for its bank read captures from its unlock (false: from the edge of its read)
  CAPTURE_FROM_UNLOCK: true;

  -- a tracking read is made only for a beat that has passed (false: also for a locked beat, whose read
  -- data is then dropped only if it returns while the beat is still locked)
  READ_AFTER_UNLOCK: false;

  -- a read of a locked beat is made only once no reader of the old row loads the beat after its data lands,
  -- and its data is then taken whatever the lock (false: data that lands on a locked beat is dropped)
  READ_HOLD: true;

  -- the read hold covers the issue register and the queue behind the head (false: the head only)
  HOLD_BEHIND_HEAD: true;

  -- the read hold allows for a head that waits before its beat 0 (false: the head sends beat 0 at the next
  -- edge, as a lone vertex lane would)
  HOLD_HEAD_WAITS: true;

  -- read data is also dropped when a write of its beat was kept out by the lock at or after the read's
  -- sampling edge
  EARLY_READ_REFUSAL: true;

  -- a list may be released while reads of its missing beats, sampled at an earlier edge, are in flight
  RELEASE_IN_FLIGHT: true;

  -- a read sampled at the edge of the release also counts as in flight
  RELEASE_ON_NEW_READ: false;

  -- a read whose data a kept-out write has refused still counts as in flight
  COUNT_REFUSED_READS: false;

  -- read data is dropped for a beat already captured from a write
  CAPTURED_BIT: true;

  -- the same for the count copy
  COUNT_CAPTURED_BIT: true;

  -- release also waits for every beat to be valid
  BEAT_VALID: true;

  -- a beat that a vertex lane still has to read is locked (false: every beat passes at the handover)
  BEAT_LOCK: true;

  -- vertex-lane stages after the head that lock their beat: 2 for RA and RM, 1 for RA only, 0 for none
  LOCK_STAGES: 1;

  -- the register is handed over when the last incidence leaves the issue register (false: when it enters it)
  HANDOVER_AFTER_ISSUE_REGISTER: false;

  -- the handover also waits for every beat of the old row to be valid, so for its reads in flight
  MOVE_WHEN_VALID: true;

  -- an incidence in the issue register locks all four beats of its register
  ISSUE_REGISTER_LOCK: true;

  -- an empty vertex queue passes a pushed entry to RA at the edge of the push
  QUEUE_BYPASS: true;

  -- a write of a locked beat marks it dirty
  DIRTY_BIT: true;

  -- a write of a locked beat of the register's row after the lookup still loads the count copy
  COUNT_LOCKED_WRITES: true;

  -- writes are matched against the locks of the edge before, as by a capture decided one cycle ahead
  MATCH_AHEAD: false;

  -- a beat that unlocks at the edge of a write of it is read from the bank
  UNLOCK_SEES_WRITE: true;

  -- the lane's head may also be held inside a row for a read of a register that has moved on to a row beyond
  -- the model
  OTHER_READS: true;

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
  read_index_t: 0..READ_LATENCY-1;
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

  tracking_read_t: record
    busy: boolean;
    register: register_t;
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

  -- tracking reads of the lane's read port, entry 0 sampled at the last edge
  reads: array[read_index_t] of tracking_read_t;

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

function idle_read(): tracking_read_t;
var read: tracking_read_t;
begin
  undefine read;
  read.busy := false;
  return read;
end;

function register_of(e: hyperedge_t): register_t;
begin
  return e % REGISTERS;
end;

-- the hyperedge's register takes no other hyperedge of the model
function spacer(e: hyperedge_t): boolean;
begin
  return e < REGISTERS & e + REGISTERS >= HYPEREDGES;
end;

-- the spacers take SPACER_UPDATES updates at most, and the degrees are chosen in order of hyperedge
function degree_allowed(e: hyperedge_t; d: count_t): boolean;
var updates: 0..MAX_DEGREE * HYPEREDGES;
begin
  if !spacer(e) then
    return true;
  endif;
  updates := d;
  for i: hyperedge_t do
    if i < e & spacer(i) then
      updates := updates + degree[i];
    endif;
  endfor;
  return updates <= SPACER_UPDATES;
end;

-- an incidence of row e reads a register that has moved on to a later row
function older_row(e: hyperedge_t): boolean;
var p: register_t;
begin
  p := register_of(e);
  return pool[p].active & pool[p].row != e;
end;

-- a register has issued its last row of the model and tracks a row beyond it, which may have bank reads
function beyond_model(): boolean;
begin
  return exists p: register_t do
           pool[p].active & pool[p].row < current & pool[p].row + REGISTERS >= HYPEREDGES
         endexists;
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

-- beats of each register that a reader of an older row may load after the edge at which a read sampled at
-- the next edge lands, where RA and RM load before that edge
function read_holds(): locks_t;
var holds: locks_t;
var p: register_t;
begin
  for q: register_t do
    for k: beat_t do
      holds[q][k] := false;
    endfor;
  endfor;

  for i: queue_index_t do
    if i < queue_count & older_row(queue[i]) & (i = 0 | HOLD_BEHIND_HEAD) then
      p := register_of(queue[i]);
      -- a head that has started sends beat k after k - vertex_beat edges and loads it two edges later
      for k: beat_t do
        if i > 0 | (vertex_beat = 0 & HOLD_HEAD_WAITS) | STALL_HOLDS_QUEUE
           | k + 2 > vertex_beat + READ_LATENCY then
          holds[p][k] := true;
        endif;
      endfor;
    endif;
  endfor;
  if HOLD_BEHIND_HEAD & issue_register.busy & older_row(issue_register.row) then
    for k: beat_t do
      holds[register_of(issue_register.row)][k] := true;
    endfor;
  endif;
  return holds;
end;

-- beats of each register that a reader of an older row loads after this edge
function older_loads(): locks_t;
var loads: locks_t;
var p: register_t;
begin
  for q: register_t do
    for k: beat_t do
      loads[q][k] := false;
    endfor;
  endfor;

  for i: queue_index_t do
    if i < queue_count & older_row(queue[i]) then
      p := register_of(queue[i]);
      for k: beat_t do
        if i > 0 | k >= vertex_beat then
          loads[p][k] := true;
        endif;
      endfor;
    endif;
  endfor;
  if issue_register.busy & older_row(issue_register.row) then
    for k: beat_t do
      loads[register_of(issue_register.row)][k] := true;
    endfor;
  endif;
  if vertex_ra.busy & older_row(vertex_ra.row) then
    loads[register_of(vertex_ra.row)][vertex_ra.beat] := true;
  endif;
  return loads;
end;

function awaits_read(p: register_t; k: beat_t): boolean;
var holds: locks_t;
begin
  if !pool[p].active | pool[p].beats[k].valid | pool[p].beats[k].requested then
    return false;
  endif;
  if READ_HOLD then
    holds := read_holds();
    if holds[p][k] then
      return false;
    endif;
  endif;
  return !pool[p].beats[k].held
         | (!READ_AFTER_UNLOCK & pool[p].written_at_lookup)
         | (!READ_AFTER_UNLOCK & READ_HOLD & pool[p].beats[k].dirty);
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

-- a tracking read that a release may count as a beat on its way
function counts_as_flight(read: tracking_read_t; p: register_t; k: beat_t): boolean;
begin
  return read.busy & read.register = p & read.beat = k
         & (COUNT_REFUSED_READS | !read.refused)
         & (READ_HOLD | !pool[p].beats[k].held);
end;

-- new_read is the read sampled at this edge, if any
function flight_of(p: register_t; k: beat_t; new_read: tracking_read_t): tracking_read_t;
var flight: tracking_read_t;
begin
  flight := idle_read();
  if RELEASE_IN_FLIGHT then
    for i: read_index_t do
      if counts_as_flight(reads[i], p, k) then
        flight := reads[i];
      endif;
    endfor;
    if RELEASE_ON_NEW_READ & counts_as_flight(new_read, p, k) then
      flight := new_read;
    endif;
  endif;
  return flight;
end;

function has_flight(p: register_t; k: beat_t; new_read: tracking_read_t): boolean;
var flight: tracking_read_t;
begin
  flight := flight_of(p, k, new_read);
  return flight.busy;
end;

function released(new_read: tracking_read_t): boolean;
var p: register_t;
begin
  if current = HYPEREDGES then
    return false;
  endif;
  p := register_of(current);
  return pool[p].active & pool[p].row = current
         & pool[p].count_valid & pool[p].count >= degree[current]
         & (!BEAT_VALID | forall k: beat_t do
              pool[p].beats[k].valid | has_flight(p, k, new_read)
            endforall);
end;

-- the register's list has been released, so new references to it may follow
function list_released(p: register_t): boolean;
begin
  return pool[p].row < current | (pool[p].row = current & released(idle_read()));
end;

-- issue waits for the current hyperedge
function issue_waits(): boolean;
begin
  return current < HYPEREDGES & issued = 0 & !released(idle_read());
end;

-- beats that the vertex lane still has to read, per register, from every row or from older rows only
function vertex_locks(older_only: boolean): locks_t;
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
    if i < queue_count & (!older_only | older_row(queue[i])) then
      for k: beat_t do
        if i > 0 | k >= vertex_beat then
          locks[register_of(queue[i])][k] := true;
        endif;
      endfor;
    endif;
  endfor;
  if ISSUE_REGISTER_LOCK & issue_register.busy & (!older_only | older_row(issue_register.row)) then
    for k: beat_t do
      locks[register_of(issue_register.row)][k] := true;
    endfor;
  endif;
  if LOCK_STAGES >= 1 & vertex_ra.busy & (!older_only | older_row(vertex_ra.row)) then
    locks[register_of(vertex_ra.row)][vertex_ra.beat] := true;
  endif;
  if LOCK_STAGES >= 2 & vertex_rm.busy & (!older_only | older_row(vertex_rm.row)) then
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
  for i: read_index_t do
    if reads[i].busy & reads[i].register = p then
      reads[i] := idle_read();
    endif;
  endfor;
  undefine pool[p].count;
  pool[p].count_valid := false;
  pool[p].count_captured := false;
  pool[p].count_return.busy := true;
  pool[p].count_return.count := tracker[e];
end;

procedure edge(lane_choice: lane_choice_t; track: track_choice_t; vertex_moves: boolean; other_lane_full: boolean);
var write: lane_op_t;
var lane_read: lane_op_t;
var new_read: tracking_read_t;
var landing: tracking_read_t;
var earlier_reads: array[read_index_t] of tracking_read_t;
var flight: tracking_read_t;
var count_return: array[register_t] of count_return_t;
var retargeted: array[register_t] of boolean;
var locks: locks_t;
var older_locks: locks_t;
var loads: locks_t;
var held_before: locks_t;
var write_locked: boolean;
var lands_here: boolean;
var all_valid: boolean;
var e: hyperedge_t;
var k: beat_t;
var t: register_t;
var hold_queue: boolean;
var pushed: boolean;
var queue_was_empty: boolean;
var landed: word_t;
begin
  write := in_flight[READ_TO_WRITE - 1];
  landing := reads[READ_LATENCY - 1];

  -- the tracking read address was chosen at the edge before, from the state before this edge
  new_read := idle_read();
  if track > 0 then
    t := track - 1;
    k := next_read_beat(t);
    new_read.busy := true;
    new_read.register := t;
    new_read.beat := k;
    new_read.refused := false;
    if write.busy & write.row = pool[t].row & write.beat = k then
      undefine new_read.data;
    else
      new_read.data := bank[pool[t].row][k];
    endif;
  endif;

  hold_queue := STALL_HOLDS_QUEUE & issue_waits();
  queue_was_empty := queue_count = 0;
  locks := vertex_locks(false);
  older_locks := vertex_locks(true);
  loads := older_loads();
  for p: register_t do
    count_return[p] := pool[p].count_return;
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
    cover "beat held for the old row with an incidence of another register queued"
      REGISTERS = 1
      | ((exists j: beat_t do older_locks[p][j] endexists)
         & (exists i: queue_index_t do i < queue_count & register_of(queue[i]) != p endexists));
  endfor;

  -- vertex lane: the operand register samples the beat in RM, RA moves on, the head sends its next beat
  if vertex_rm.busy then
    e := vertex_rm.row;
    t := register_of(e);
    assert !(pool[t].active & pool[t].row = e & !pool[t].beats[vertex_rm.beat].valid)
      "vertex lane loaded a beat before its read data landed";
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

  -- stage-2 issue, one incidence per edge from a released list, and a beat on its way is checked by its read data
  if !issue_register.busy & current < HYPEREDGES & (issued > 0 | released(new_read)) then
    if issued = 0 then
      t := register_of(current);
      for j: beat_t do
        flight := flight_of(t, j, new_read);
        cover "list released with a read in flight" !RELEASE_IN_FLIGHT | (!pool[t].beats[j].valid & flight.busy);
        if pool[t].beats[j].valid then
          landed := pool[t].beats[j].data;
        elsif flight.busy then
          landed := flight.data;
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

  -- a register goes to its next hyperedge once its list is issued, and read data landing at that edge still
  -- fills the old row
  for p: register_t do
    if !pool[p].active then
      if p < HYPEREDGES then
        retargeted[p] := true;
        retarget(p, p);
      endif;
    elsif pool[p].row < current & pool[p].row + REGISTERS < HYPEREDGES
          & (!HANDOVER_AFTER_ISSUE_REGISTER | !(issue_register.busy & issue_register.row = pool[p].row)) then
      lands_here := MOVE_WHEN_VALID & landing.busy & landing.register = p
                    & !(EARLY_READ_REFUSAL & landing.refused) & (READ_HOLD | !pool[p].beats[landing.beat].held)
                    & !pool[p].beats[landing.beat].valid;
      all_valid := forall j: beat_t do
                     pool[p].beats[j].valid | (lands_here & landing.beat = j)
                   endforall;
      -- with more than one register, a register moves on at most once, from the row that it took at the tile
      -- start, so it never waits for a read
      cover "register waits for read data after its list is issued" REGISTERS > 1 | !MOVE_WHEN_VALID | !all_valid;
      cover "register handed over at the edge at which its last read lands"
        REGISTERS > 1 | !MOVE_WHEN_VALID | (all_valid & lands_here);
      if !MOVE_WHEN_VALID | all_valid then
        cover "register handed over with its last incidence just queued" pushed & degree[pool[p].row] > 0;
        if lands_here then
          pool[p].beats[landing.beat].data := landing.data;
          landing := idle_read();
        endif;
        if landing.busy & landing.register = p then
          landing := idle_read();
        endif;
        retargeted[p] := true;
        retarget(p, pool[p].row + REGISTERS);
      endif;
    endif;
  endfor;

  -- beats whose lock is clear pass to the new row, in order 0 to 3
  for p: register_t do
    if !retargeted[p] & pool[p].active then
      for j: beat_t do
        if pool[p].beats[j].held & !older_locks[p][j] then
          assert j = 0 | !pool[p].beats[j - 1].held "beats handed over out of order";
          cover "beat 0 handed over while beat 3 of the old row is locked" j = 0 & locks[p][BEATS - 1];
          pool[p].beats[j].held := false;
          if !READ_HOLD & !(exists i: read_index_t do
                               reads[i].busy & reads[i].register = p & reads[i].beat = j
                             endexists) then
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

  if new_read.busy then
    t := new_read.register;
    if retargeted[t] then
      new_read := idle_read();
    else
      cover "tracking read and write of one beat at one edge"
        write.busy & write.row = pool[t].row & write.beat = new_read.beat;
      cover "tracking read in the slot of a storing beat" lane_choice != IDLE;
      cover "lane held inside a row for a tracking read" lane_choice = IDLE & head.busy;
      cover "read of a beat that a reader of the old row still locks"
        READ_AFTER_UNLOCK | pool[t].beats[new_read.beat].held;
      pool[t].beats[new_read.beat].requested := true;
    endif;
  endif;

  -- register capture, a write at this edge wins over landing read data
  for p: register_t do
    write_locked := false;
    if pool[p].active & write.busy & write.row = pool[p].row then
      if MATCH_AHEAD then
        write_locked := held_before[p][write.beat] & !retargeted[p];
      else
        write_locked := pool[p].beats[write.beat].held;
      endif;
      write_locked := write_locked | retargeted[p];
    endif;

    if !retargeted[p] & landing.busy & landing.register = p then
      k := landing.beat;
      if READ_HOLD then
        assert !loads[p][k] "read data landed on a beat that a reader of an older row still loads";
      endif;
      if (pool[p].beats[k].held & !READ_HOLD) | (EARLY_READ_REFUSAL & landing.refused)
         | (READ_HOLD & write_locked & write.beat = k) then
        pool[p].beats[k].requested := false;
      elsif !(CAPTURED_BIT & pool[p].beats[k].captured) then
        cover "read data landed on a beat that its own list locks" !READ_HOLD | locks[p][k];
        pool[p].beats[k].data := landing.data;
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
      if write_locked then
        cover "write of a locked beat" true;
        if new_read.busy & new_read.register = p & new_read.beat = k then
          new_read.refused := true;
        endif;
        for i: read_index_t do
          if i + 1 < READ_LATENCY & reads[i].busy & reads[i].register = p & reads[i].beat = k then
            reads[i].refused := true;
          endif;
        endfor;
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
      undefine pool[p].count_return;
      pool[p].count_return.busy := false;
    endif;
  endfor;

  cover "read refused by a write at its sampling edge" READ_AFTER_UNLOCK | (new_read.busy & new_read.refused);

  earlier_reads := reads;
  for i: read_index_t do
    if i > 0 then
      reads[i] := earlier_reads[i - 1];
    endif;
  endfor;
  reads[0] := new_read;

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
  for i: read_index_t do
    reads[i] := idle_read();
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
    isundefined(degree[e]) & (e = 0 | !isundefined(degree[e - 1])) & degree_allowed(e, d)
  ==>
  begin
    degree[e] := d;
  end;
endruleset;

-- a busy head either sends its next beat or is held for a tracking read, which may be one of a row beyond the model
-- a vertex lane sends the beats of an entry on consecutive edges but may wait before beat 0, which stands
-- for readers of the same register in other lanes; other lanes also show as a full queue that stalls issue
ruleset lane_choice: lane_choice_t; track: track_choice_t; vertex_moves: boolean; other_lane_full: boolean do
  rule "edge"
    !isundefined(degree[HYPEREDGES - 1])
    & (head.busy -> (lane_choice = NEXT_BEAT | (lane_choice = IDLE & (track > 0 | (OTHER_READS & beyond_model())))))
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
