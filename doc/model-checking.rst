Model checking
==============

Two places in Hexham-HAE read state that the same pipeline writes a few cycles
later: the read-modify-write pipeline of a lane, and the stage-2 row registers
of a bank, which fill from the bank's stage-1 writes. Each has a Murphi model in
``model/``, written cycle by cycle with one rule firing per clock edge, at the
smallest sizes at which updates collide. Data is abstract. A word holds the
count of updates applied to it, so a lost, repeated or reordered update shows as
a wrong count.

``make model`` runs both models and their variants outside CI. It needs rumur
(Debian package ``rumur``, version 2025.02.02) and gcc. The verifier that rumur
generates is compiled with ``gcc -std=c11 -O2 -mcx16`` and runs on two threads,
or on one where a counterexample is expected, so that the search is breadth
first and the trace is the shortest. Idle fields are undefined in every state.
A run passes only when the verifier ends with "No error found", and a variant
passes only when the verifier stops with its expected error. A missing tool, a
crash or a run longer than 300 s fails the target. Logs and traces are written
to ``build/hexham_hae/model/NAME.log``.

Lane pipeline
-------------

``model/hae_lane.m`` holds one lane with the stages of the specification
(section Lane pipeline), the bank's read and write ports, the forwarding
compare and the write history. For a beat whose read is sampled at edge ``s``,
the model uses this schedule:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``s-1``
     - RA takes the row and beat from the head of the queue
   * - ``s``
     - the macro samples the read
   * - ``s+1``
     - RD captures the read data, and the compare runs in the following cycle
   * - ``s+2`` to ``s+4``
     - A1, A2 and A3 are loaded
   * - ``s+5``
     - the A3 output is written into the macro and enters the write history

This places the write of an update five edges after its read, as in the
hand-off schedule (beat 3 read at edge 5, written at edge 10). While a word is
in RD, a write made at edge ``s`` or ``s+1`` is held only in the write history,
a write at ``s+2`` to ``s+4`` is in A3, A2 or A1, and a write before ``s`` is in
the read data. A read and a write of one word at the same edge return an
undefined value, and the bank's contents at tile start are undefined.

The head of the queue offers, at every edge, the next beat of its row, a bubble,
or beat 0 of a new update of either row. Bubbles may fall inside a row, which
covers a head held for a tracking read. Every recurrence of a row is therefore
explored, including 4, 5 and 6 cycles (0, 1 and 2 idle cycles between the two
updates). The model checks that:

* an update that is not the first of its row is never given an undefined word,
  whether from a same-edge read and write or from the previous tile,
* the j-th update of a row adds to the word written by update j-1, which checks
  both data and order,
* once all updates have drained, every beat of a written row holds the row's
  update count,
* from every state, a state with all updates written can still be reached,
  which is the deadlock check.

The model also asserts that the A1 to A3 compare never matches and that at most
one history entry matches the word in RD. Both held in every state.

Row capture
-----------

``model/hae_capture.m`` holds one bank's stage-1 lane as a stream of writes,
the bank's three row registers with their count copies, the stage-2 issue
register, and one vertex lane with a queue of four entries and its RA and RM
stages. Hyperedge ``i`` of the model stands for the bank's hyperedge ``b+4i``
and uses row register ``i mod 3``, as in the RTL. The model has four
hyperedges, the fewest at which a register is reused: hyperedge 3 takes
register 0 over from hyperedge 0, and hyperedges 1 and 2 are the only rows of
registers 1 and 2. Degrees are chosen before the first edge, and the stage-1
updates of all hyperedges arrive in any order. The constants of the model
select the rules below, and their defaults are those of the RTL.

Hyperedges 0 and 3 take degrees 0 to 2. Hyperedges 1 and 2 together take at
most one update (``SPACER_UPDATES``), because with degrees 0 to 2 on all four
hyperedges the search does not fit the limit of ``make model``. In that size
``capture`` had explored 16 million states after 1,080 s on two threads
without ending, and ``capture_end`` reached 7.3 million states, against 392,142
with two registers, and was stopped in its deadlock check after 12 minutes.

The smaller size keeps the collisions of the hand-over, which all fall on
register 0. Every rule of the model acts on one register at a time, and
registers 1 and 2 reach register 0 in three ways only. Their updates and
tracking reads take slots of the stage-1 lane, their incidences take places in
the vertex queue ahead of those of hyperedge 3, and their lists take issue
cycles between lists 0 and 3. The free choices of the model already delay each
of these by any number of edges: the lane may idle at any edge between updates
and is held inside a row for the reads of a register beyond the model, the
issue register may be stalled at any edge, which also holds back lists 1 and
2, and the vertex lane may wait before beat 0 of any entry. With one update,
one of the two lists still holds an incidence that is queued between the
readers of the old row and those of the new row, and a cover point shows it
queued while beats are held for the old row. ``capture_spacer_updates_2``
allows two updates, as the one hyperedge between the rows of a register had
with two registers per bank, and passes without the other registers' reads
and the deadlock check. Every counterexample below is found with hyperedges 1
and 2 at degree 0, except the three liveness paths, which give one of them one
update.

* A stage-1 update reads beats 0 to 3 in order and writes each beat five edges
  after its read. The first update of a row stores and needs no read. The
  completion tracker takes the new count at the edge at which beat 3 is
  written.
* A hyperedge is released when its count copy is valid and at least its degree,
  and every beat is valid or has a bank read in flight that was sampled at an
  earlier edge and has not been refused. The issue then loads one incidence
  per edge into the issue register, which writes it into the vertex queue at
  the next edge. ``s2_stall`` holds the issue register while the queue is full,
  and at any edge at which the model lets another vertex lane's queue be full.
* The vertex lane sends the four beats of its head entry on consecutive edges
  through RA and RM, and the operand register samples the row register's beat
  at the edge at which the beat leaves RM. The lane may wait before beat 0 of an
  entry. This wait stands for readers of the same register in other lanes,
  which also read beats 0 to 3 on consecutive edges, so the locks of all lanes
  together fall in the same pattern as those of one lane that starts later. An
  entry pushed into an empty queue passes to RA at the edge of the push.
* A register is handed over to its next hyperedge once the last incidence of
  its list has entered the issue register, or its list without incidences has
  been released, and every beat of the old row is valid. Read data that lands
  at that edge still fills the old row. At the handover the register looks up
  the row's written bit and reads the tracker's count, which returns one edge
  later, and every beat is still held for the old row.
* A beat is locked while the issue register or an entry behind the head of the
  vertex queue holds an incidence of the register, while the head entry has
  not yet sent the beat, and while RA holds it. At the first edge at which no incidence of the old row
  locks a held beat, it passes to the new row. It then becomes +0.0, unless the
  written bit was set at the lookup or the beat is dirty.
* A stage-1 write of the register's row is captured by a beat that has passed
  and is kept out of a held beat, which it marks dirty. A beat-3 write loads the
  count copy and sets its captured bit in both cases.
* A tracking read takes the lane's read port at an edge where the lane sends no
  beat, sends a storing beat, or holds its head inside a row for the read. It
  reads the lowest beat that is not valid and has no read in flight, if the
  written bit was set at the lookup or the beat is dirty, and is chosen at the
  edge before its sampling. Its data lands two edges after the sampling. A read
  of a held beat is made only when no incidence of the old row loads the beat
  after the data lands (the read hold), so the data is taken whatever the lock.
  A read that is in flight when a write of its beat is kept out is refused and
  made again. Read data is also dropped for a beat that a write has captured,
  and a write at the edge at which read data lands takes precedence.
* Once a register has issued its last hyperedge of the model and tracks a row
  beyond it, the lane's head may also be held inside a row at any edge, which
  stands for that register's tracking reads.

The RTL decides a release in the cycle before its release register is set, and
a read that its edge lane requests in cycle ``c`` lands in the row register at
edge ``c+4``. The model has neither the release register nor the request
register, so both paths are one edge shorter. A read counts as in flight only
from the edge after its sampling, so it was chosen at least one cycle before
the release is decided, as in the RTL. Such a read lands at the release edge
``r`` or the edge after, and the first incidence loads beat 0 into the operand
register at edge ``r+3``. The margin of two edges is that of the RTL, where
the read lands at edge ``d+3`` at the latest and the load takes place at edge
``d+5`` after a decision in cycle ``d``.

The model checks that:

* a released row equals the hyperedge's final row and the bank's final row,
  where a beat in flight is checked by the data of its read,
* the vertex lane reads only its own hyperedge's final row, so no beat passes
  to the new row before the last reader of the old row has sampled it,
* a beat of the register's current row is valid when the vertex lane loads it,
  which holds only if every read in flight at the release lands at least one
  edge before the first load,
* read data never lands on a beat that an incidence of an older row still
  loads after the landing edge,
* beats pass to the new row in order 0 to 3, and a beat that has passed is not
  locked again before the new list is released,
* from every state, the end of the tile (every hyperedge issued and read) can
  still be reached, which is the deadlock check.

Cover points show that the model reaches each of these cases, and rumur
counts a cover point that is never reached as an error:

* a beat written while it is locked,
* a beat that unlocks at the edge of a write of it,
* a dirty beat of a row without writes at the lookup, read after its unlock,
* beat 0 passing to the new row while beat 3 of the old row is still locked,
* a register handed over at the edge at which its last incidence is queued,
* a tracking read and a write of one beat at the same edge, and a read that
  such a write refuses,
* a read of a beat that an incidence of the old row still locks,
* a list released with a read in flight, and read data landing on a beat that
  the list's own incidences lock,
* with one register, a register that waits for read data after its list has
  been issued, and one handed over at the edge at which its last read lands,
* read data dropped for a captured beat, and a count read dropped for a
  captured count,
* a hyperedge complete before its register is handed over,
* a tracking read in the slot of a storing beat, and a head held inside a row
  for a tracking read,
* a beat held for the old row while an incidence of another register is
  queued.

Before lists were released with reads in flight, the planned rules held. A
list waited for every beat to be valid, and a register was handed over as the
last incidence left the issue register, which locked nothing. A pushed entry
reached RA one edge after the push, the lock held through RM, tracking reads
started at the unlock of their beat, and read data landed one edge after the
read. The other registers' reads were not modelled. The constants keep these
rules as options, and the runs marked planned in the tables below start from
them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Size and change
     - Result
     - States
     - Time
   * - ``lane``
     - 2 rows of 4 beats, 8 updates
     - no error found
     - 36,889
     - 0.5 s
   * - ``lane_history_every_edge``
     - history holds the writes of the last two edges
     - no error found
     - 105,213
     - 1.4 s
   * - ``lane_no_stage_compare``
     - no A1 to A3 compare
     - no error found
     - 36,889
     - 0.4 s
   * - ``capture``
     - 4 hyperedges, 3 registers, degrees 0 to 2 and one update on
       hyperedges 1 and 2 together, queue of 4, without the deadlock check
     - no error found
     - 1,110,889
     - 68.9 s
   * - ``capture_end``
     - as ``capture``, without the other registers' reads, with the deadlock
       check
     - no error found
     - 263,613
     - 74.5 s
   * - ``capture_one_register``
     - 1 register per bank, 3 hyperedges, handed over twice, with the
       deadlock check
     - no error found
     - 293,368
     - 34.7 s
   * - ``capture_degree_3``
     - degrees 0 to 3 on hyperedges 0 and 3, as ``capture_end`` without the
       deadlock check
     - no error found
     - 1,349,011
     - 80.8 s
   * - ``capture_spacer_updates_2``
     - two updates on hyperedges 1 and 2 together, as ``capture_end``
       without the deadlock check
     - no error found
     - 1,530,213
     - 95.1 s
   * - ``capture_release_on_new_read``
     - a read sampled at the release edge also counts, without the deadlock
       check
     - no error found
     - 1,112,872
     - 69.4 s
   * - ``capture_read_latency_3``
     - read data lands three edges after the read, without the deadlock check
     - no error found
     - 1,832,638
     - 117.1 s
   * - ``capture_planned``
     - the planned configuration, sizes as ``capture``, with the deadlock
       check
     - no error found
     - 218,142
     - 51.4 s
   * - ``capture_from_bank_read``
     - planned, a beat that waits for its read captures from the read
     - no error found
     - 270,144
     - 68.8 s
   * - ``capture_planned_one_register``
     - planned, 1 register per bank, 3 hyperedges, handed over twice
     - no error found
     - 303,535
     - 27.6 s
   * - ``capture_lock_through_ra``
     - planned, the lock ends when the beat leaves RA
     - no error found
     - 233,818
     - 49.9 s
   * - ``capture_match_ahead``
     - planned, writes matched against the locks of the edge before
     - no error found
     - 219,168
     - 48.1 s
   * - ``capture_unlock_blind``
     - planned, the unlock does not see a write at its own edge
     - no error found
     - 218,142
     - 51.2 s
   * - ``capture_handover_at_issue_locked``
     - planned, handover as the last incidence enters the issue register, which
       locks all four beats, queue bypass, lock through RA
     - no error found
     - 170,162
     - 36.9 s
   * - ``capture_early_read_refused``
     - as above, with tracking reads of locked beats whose data is dropped
       after a write kept out at the read's sampling edge, and a release that
       counts a read landing at its own edge
     - no error found
     - 554,876
     - 155.5 s

Times are for the verifier alone, on two threads, on a machine shared with
other jobs. Generating and compiling each verifier takes about 4 s more, and
the whole target, 38 runs with the counterexamples below, took 1,771 s. The
deadlock check takes most of each capture run that has it. The ``capture``
configuration with the deadlock check passes too, with 1,110,889 states in
361 s, which is past the limit of 300 s of ``make model``. With three
registers no property fails on the default or the planned configuration, and
every variant stops at the error that it gave with two.

The variants stop at their first error, on one thread. The states are those
explored up to the error, and the error is the model's own message.

.. list-table::
   :header-rows: 1

   * - Run
     - Error
     - States
     - Time
   * - ``lane_one_history_entry``
     - read of a word written at the same edge used
     - 64
     - 0.0 s
   * - ``lane_no_history``
     - word left from before the tile used
     - 46
     - 0.0 s
   * - ``capture_move_at_issue``
     - vertex lane read a beat that is not its hyperedge's final row
     - 94,051
     - 4.8 s
   * - ``capture_count_refused_reads``
     - released row differs from the final row
     - 388,451
     - 40.3 s
   * - ``capture_read_latency_3_new_read``
     - vertex lane loaded a beat before its read data landed
     - 1,148,267
     - 123.9 s
   * - ``capture_hold_head_only``
     - read data landed on a beat that a reader of an older row still loads
     - 29,907
     - 2.9 s
   * - ``capture_hold_without_wait``
     - read data landed on a beat that a reader of an older row still loads
     - 245,068
     - 26.0 s
   * - ``capture_no_captured_bit``
     - released row differs from the final row
     - 6,078
     - 0.3 s
   * - ``capture_no_count_captured_bit``
     - liveness property
     - 218,165
     - 68.0 s
   * - ``capture_no_beat_valid``
     - released row differs from the final row
     - 11,015
     - 0.8 s
   * - ``capture_no_beat_lock``
     - vertex lane read a beat that is not its hyperedge's final row
     - 13,544
     - 1.0 s
   * - ``capture_lock_before_ra``
     - vertex lane read a beat that is not its hyperedge's final row
     - 12,918
     - 1.0 s
   * - ``capture_handover_at_issue``
     - a handed-over beat was locked again
     - 9,289
     - 0.7 s
   * - ``capture_no_dirty_bit``
     - released row differs from the final row
     - 43,586
     - 3.5 s
   * - ``capture_early_read``
     - released row differs from the final row
     - 153,279
     - 11.6 s
   * - ``capture_handover_at_issue_locked_early_read``
     - released row differs from the final row
     - 62,297
     - 4.4 s
   * - ``capture_locked_write_not_counted``
     - liveness property
     - 222,203
     - 91.3 s
   * - ``capture_match_ahead_unlock_blind``
     - released row differs from the final row
     - 46,077
     - 3.6 s
   * - ``capture_stall_holds_queue``
     - liveness property
     - 62,582
     - 45.8 s
   * - ``capture_read_by_count``
     - released row differs from the final row
     - 38,586
     - 2.9 s

Counterexamples
---------------

Each variant changes one or two constants of a model, or of the planned
configuration of the capture model, and ``make model`` expects its
counterexample. The traces below are those of the breadth-first
runs, and for a liveness failure the path to a state from which the tile
cannot end. Edges are counted from the first edge of the model.

For the capture runs of the planned configuration, hyperedge ``i`` of the
model is tile hyperedge ``4i`` in bank 0, except where the run names others.
Stage-1 updates come from vertices 0, 4, 8 and on, so that every stage-2
incidence is queued in vertex lane 0, and every other vertex has an empty
packet. Other hyperedges below the size have
degree 0 and an empty list, and all lists are offered from the tile start. An
update whose beat 0 the model reads at edge ``m`` has its id in byte 0 of an
``s_vinc_`` beat taken at edge ``m-4``, from the hand-off schedule. The RTL
places its own tracking reads and may differ from the model by a cycle inside,
so a run sweeps the named packet over the window given, one tile per edge, and
checks the results at ``m_vout_`` and the flags after each tile.

The traces are those of the three-register model. Apart from the three
liveness paths, each is the trace of the two-register model at the same edges,
with hyperedge 2 of that model now hyperedge 3 and hyperedges 1 and 2 empty.
The testbench tiles in the last column were written for the two-register
traces, in which model hyperedge 2 was tile hyperedge 8 and took register 0
over from hyperedge 0. In the three-register RTL, tile hyperedge 8 is row 2 and
starts on register 2 with the tile, so these tiles no longer reach the
hand-over of register 0 that the traces describe. Each tile therefore has a
copy for three registers, which uses tile hyperedge 12 for model hyperedge 3,
with the size raised by four and list 8 empty, and the verification manual
(Hand-over tiles with three registers) gives the edges at which the copies
reach the hand-over.

.. list-table::
   :header-rows: 1

   * - Run and change
     - Trace
     - Testbench run
   * - ``lane_no_history``, no write history
     - Row 0 recurs after 4 cycles. Update B reads beat 0 at edge 6, and update A
       writes it at edge 7. B adds to the word of the previous tile, and A's
       update is lost (design review, R1).
     - ``+test=hub``, hub hyperedge with no bubble
   * - ``lane_one_history_entry``, one history entry
     - Row 0 recurs after 5 cycles. B reads beat 0 at edge 7, the edge at which
       A writes it, and gets X. By the time B is in RD, A's write of beat 1 at
       edge 8 has pushed beat 0 out of the history.
     - ``+test=hub``, one-cycle bubble
   * - ``capture_no_captured_bit``, read data never dropped
     - Hyperedges 0, 1 and 2 have no update, and register 0 is handed over to
       hyperedge 3 at edge 3, after the first read of hyperedge 3's only update
       at edge 1.
       Beats 0 and 1 are captured from the writes at edges 6 and 7. The tracking
       read of beat 2 is sampled at edge 8, where beat 2 is written, and its
       undefined data overwrites the captured write at edge 9. The row is
       released at edge 10 with beat 2 undefined (design review, R5).
     - Size 9, v0 = {8} at edge -3, lists 0 and 4 empty, 8 = [v0]. Sweep v0
       over edges -3 to 5.
   * - ``capture_no_count_captured_bit``, count read never dropped
     - Hyperedges 0 to 3 have degrees 2, 1, 0 and 2. Hyperedge 0's second
       incidence enters the issue register at edge 15, where another lane's
       full queue holds it at edges 16 to 20. Register 0 is handed over at
       edge 21, as the incidence is queued and as the second update of
       hyperedge 3 writes beat 3. The count copy captures 2, and the count
       read returns 1 at edge 22 and overwrites it. Hyperedge 3 is never
       released (design review, R6).
     - Model hyperedges 0, 1 and 2 are tile hyperedges 8, 12 and 16. Size 18,
       v0 = {8} at -3, v4 = {16} at 1, v8 = {16} at 5, v12 = {12} at
       10, and hyperedge 7 = [v1, v5, v9, v13, v17] from packets {7} of those
       vertices, so that vertex lane 1 is full while list 8 is issued. Lists 8
       = [v0], 12 = [v12], 16 = [v4, v8]. Sweep v8 over edges 1 to 13.
   * - ``capture_no_beat_valid``, release on the count alone
     - Register 0 is handed over to hyperedge 3, of degree 0, at edge 11, while
       hyperedge 0's incidence is queued. The count read returns 0 at edge 12,
       and hyperedge 3 is released at edge 13 with every beat still held for
       hyperedge 0.
     - Size 9, v0 = {0} at -3, lists 0 = [v0], 4 and 8 empty.
   * - ``capture_no_beat_lock``, every beat passes at the handover
     - Hyperedge 0's update is written at edges 6 to 9, its incidence is queued
       at edge 11 and register 0 goes to hyperedge 3, which has no write. All
       four beats become +0.0 at edge 12, and the vertex lane reads +0.0 of
       hyperedge 3 for beat 0 of hyperedge 0 at edge 14.
     - Same as ``capture_no_beat_valid``, with an idle vertex lane 0.
   * - ``capture_lock_before_ra``, the lock ends when the head has sent the beat
     - As above, but beat 0 passes at edge 13, when it has left the head and
       is in RA, and becomes +0.0. The operand register samples it at edge 14.
     - Same stimulus.
   * - ``capture_handover_at_issue``, handover when the last incidence enters
       the issue register
     - Register 0 is handed over at edge 10, as hyperedge 0's incidence enters
       the issue register, which no lane reports as a reader. All four beats
       pass to hyperedge 3 at edge 11, the edge at which the incidence is
       queued and locks them again.
     - Size 9, v0 = {0} at -3, v4 = {8} at 7, lists 0 = [v0], 4 empty, 8 =
       [v4].
   * - ``capture_no_dirty_bit``, writes of a locked beat ignored
     - Register 0 is handed over at edge 11, when hyperedge 3's written bit is
       still clear, because its only update reads beat 0 at that edge. The
       update writes beats 0 to 3 at edges 16 to 19, each one edge before the
       beat unlocks, while the vertex lane reads hyperedge 0. Without the dirty
       bit every beat becomes +0.0 at edges 17 to 20, and the row is released
       as +0.0.
     - Size 9, v0 = {0} at -3, v4 = {8} at 7, lists 0 = [v0], 4 empty, 8 =
       [v4]. Sweep v4 over edges 3 to 11.
   * - ``capture_locked_write_not_counted``, a locked beat-3 write does not
       load the count copy
     - Hyperedges 0 to 3 have degrees 2, 0, 1 and 2. Hyperedge 0's second
       incidence enters the issue register at edge 15, where another lane's
       full queue holds it at edges 16 to 18. Register 0 is handed over at edge
       19, as the incidence is queued and as the first update of hyperedge 3
       writes beat 3, so the count copy starts at 1. The second update writes
       beats 0 to 3 at edges 22 to 25 while the incidence locks them, beat 3
       while the vertex lane has beat 3 of hyperedge 0 in RM. The count copy
       stays at 1, and hyperedge 3 is never released.
     - Size 9, v0 = {0} at -3, v4 = {8} at 7, v8 = {4} at 11, lists 0 = [v0],
       4 = [v8], 8 = [v4]. Sweep v4 over edges 3 to 11.
   * - ``capture_early_read``, tracking reads of a written row start at the
       handover, as before the change, and read data is dropped only while its
       beat is locked
     - Hyperedge 3's update reads beat 0 at edge 9, and register 0 is handed
       over at edge 11 with the written bit set. The read of beat 0 at edge 12
       returns while the beat is locked and is dropped. The repeated read is
       sampled at edge 14, where beat 0 is written while locked and marked
       dirty, and its undefined data returns at edge 15, the edge at which beat
       0 unlocks, and is taken.
     - Size 9, v0 = {0} at -3, v4 = {8} at 5, lists 0 = [v0], 4 empty, 8 =
       [v4]. Sweep v4 over edges 1 to 9.
   * - ``capture_handover_at_issue_locked_early_read``, as
       ``capture_handover_at_issue_locked``, with reads as in
       ``capture_early_read``
     - Hyperedge 3's update reads beat 0 at edge 7. Register 0 is handed over
       at edge 10, as hyperedge 0's incidence enters the issue register, with
       the written bit set. The incidence is queued at edge 11 and passes to RA.
       Hyperedge 3 writes beats 0 to 3 at edges 12 to 15 while they are locked,
       and the tracking read of each beat is sampled at the edge of its write.
       Each read returns at the edge at which its beat unlocks, 13 to 16, and
       its undefined data is taken.
     - Size 9, v0 = {0} at -3, v4 = {8} at 3, lists 0 = [v0], 4 empty, 8 =
       [v4]. Sweep v4 over edges -1 to 7.
   * - ``capture_match_ahead_unlock_blind``, the write match uses the lock of
       the edge before, and the unlock ignores a write at its own edge
     - As in ``capture_no_dirty_bit``, but the vertex lane waits one edge, so
       hyperedge 3 writes beats 0 to 3 at edges 16 to 19, exactly as each beat
       unlocks. The match still sees the beat locked and marks it dirty, the
       unlock sees no dirty bit, and each beat becomes +0.0.
     - Same stimulus and sweep, which also moves the writes by one edge
       against the unlocks.
   * - ``capture_stall_holds_queue``, ``s2_stall`` also holds the vertex queue
     - Hyperedges 0 to 3 have degrees 2, 0, 1 and 0. Another lane's full
       queue holds hyperedge 0's second incidence in the issue register until
       it is queued at edge 19, where register 0 is handed over to hyperedge
       3. From edge 20 the issue waits for hyperedge 2, whose update reads
       beat 0 at that edge, and the stall holds the vertex queue with that
       incidence at its head before beat 0. The edge that releases hyperedge 2
       also makes the issue wait for hyperedge 3, so the head sends beat 0 at
       most. Beats 1 to 3 of register 0 stay locked, hyperedge 3 can never be
       released, and the tile cannot end.
     - Size 17, v0 = {0} at -3, v4 = {4} at 1, v8 = {8} at 5, v12 = {4} at 9,
       v16 = {8} at 19, lists 0 = [v0], 4 = [v4, v12], 8 = [v8, v16]. It
       passes with the stall as planned and would hang until the watchdog.
   * - ``capture_read_by_count``, read decided by a count above 0
     - Hyperedge 3's update writes beat 0 at edge 10, before register 0 is
       handed over at edge 11 with a count of 0. Beats 1 to 3 are written while
       locked and are read, but beat 0 is neither dirty nor read and becomes
       +0.0 at edge 15.
     - Size 9, v0 = {0} at -3, v4 = {8} at 1, lists 0 = [v0], 4 empty, 8 =
       [v4]. Sweep v4 over edges -3 to 5.

The runs below check the release with reads in flight on the default
configuration. Their traces depend on the placement of tracking reads and of
the other registers' reads, which the testbench does not control, so the last
column gives what was seen when the rule was taken out of the RTL and all
twelve testbench runs were repeated.

.. list-table::
   :header-rows: 1

   * - Run and change
     - Trace
     - Testbench
   * - ``capture_move_at_issue``, one register, handed over as the last
       incidence enters the issue register with reads still in flight
     - With three hyperedges, hyperedges 0, 1 and 2 have degrees 1, 1 and 0
       and share register 0.
       The register moves to hyperedge 1 at edge 10 with the written bit set,
       and hyperedge 1's only update writes beats 0 to 3 at edges 11 to 14
       while hyperedge 0's incidence locks them. Their reads are sampled at
       edges 12 to 15. Hyperedge 1 is released at edge 16 with beats 2 and 3
       in flight, and the register moves on to hyperedge 2 at the same edge,
       which drops both reads. At edge 21 the vertex lane loads beat 2 of
       hyperedge 1 and finds hyperedge 0's row.
     - Driven. The ``capture``, ``stalls`` and ``spread`` runs fail.
   * - ``capture_count_refused_reads``, a refused read still counts as in
       flight
     - Hyperedges 0 to 3 have degrees 2, 0, 0 and 1. Register 0 moves to
       hyperedge 3 at edge 15, as hyperedge 0's second incidence enters the
       issue register, with the written bit set. Hyperedge 3's only update is
       held inside its row at edge 17 for a read of register 1 or 2, both
       moved on to rows beyond the model, so it writes beats 0 to 3 at edges
       19, 20, 21 and 23, each while the second incidence locks the beat. The
       reads of beats 0 to 3 are sampled at edges 20 to 23, and the read of
       beat 3 meets the write at its own edge and is refused. The count copy
       reaches 1 at edge 23, and the list is released at edge 24 with beat 3
       counted in flight and its read data undefined.
     - Driven by the refused-read tiles of ``capture`` (verification
       manual, Reads in flight and refused reads): with a kept-out write
       ending the beat's flight, four of the six tiles of row register 8
       fail on their result rows. The bound check of in-flight beats
       reports the case in any run that reaches it.
   * - ``capture_read_latency_3_new_read``, read data lands three edges after
       the read, and a read sampled at the release edge counts
     - Hyperedges 0 to 3 have degrees 2, 0, 0 and 2. Register 0 moves to
       hyperedge 3 at edge 15, and the second update of hyperedge 3, held
       inside its row at edge 17, writes beats 0 and 1 at edges 20 and 21
       while they are locked and beats 2 and 3 at edges 23 and 24 after they
       have passed. The read of beat 0 sampled at edge 20 is refused. The
       list is released at edge 25 with beat 1 in flight and with the repeated
       read of beat 0 sampled at that edge. Its data lands at edge 28, the
       edge at which the operand register loads beat 0.
     - Not an RTL rule. The bound check of in-flight beats checks the
       margin.
   * - ``capture_hold_head_only``, the read hold leaves out the issue
       register and the queue behind the head
     - Hyperedges 0 to 3 have degrees 1, 0, 0 and 1. Register 0 moves to
       hyperedge 3 at edge 10, as hyperedge 0's incidence enters the issue
       register, and another lane's full queue holds the incidence there at
       edge 11. The read of beat 0 is sampled at edge 11 and lands at edge 13,
       while the incidence holds beat 0 in RA.
     - Driven. With the issue register left out of the RTL's read hold,
       every run but ``banded`` fails.
   * - ``capture_hold_without_wait``, the read hold takes the head to send
       beat 0 at the next edge
     - Hyperedges 0 to 3 have degrees 2, 0, 0 and 1. Hyperedge 0's second
       incidence reaches the head of the vertex queue at edge 18 and waits
       before beat 0 at edges 19 and 20. The read of beat 0 is sampled at edge
       19 and lands at edge 21, with the incidence still at the head.
     - No RTL counterpart. A vertex lane of the RTL never waits, and the
       read hold is the union of the holds of all lanes.

The bound check of in-flight beats (``hae_flight_check``, bound into
``hae_issue``) follows every incidence that enters the issue register. One that
enters at edge ``N`` loads beat 0 at edge ``N+3`` at the earliest, so the check
reports a row register that lacks a beat of the incidence's row after edge
``N+2``. A register that has moved on to its next row is not checked, because
it moved with every beat present. The check was silent in all twelve testbench
runs of the RTL, and stays silent when it asks for every beat after edge
``N+1``, which is the latest landing that the release rule gives. After edge
``N`` it found a beat still in flight 214 times, mostly in the ``spread``,
``banded`` and ``capture`` runs, so the testbench reaches the release with
reads in flight at the latest edge. With the RTL changed to release a list on
its count alone, or to count a beat as in flight before its read was requested,
it reported missing beats in five runs each, where the testbench failed in
three runs and in one. These figures are of the two-register RTL. With three
registers the check is silent in all twelve runs, and the second of those
faults is kept as a patch that the check must catch (verification manual,
Bound checks).

Findings for the specification
------------------------------

* The write history needs exactly two entries, the writes made at the read's
  sampling edge and at the next edge. One entry fails at a recurrence of 5
  cycles, none at 4 cycles, and two pass for every pattern of bubbles. The
  history may shift at every write or at every edge.
* With four beats per row, the previous update of a word is at least four
  cycles ahead, so it is already in the write history or in the read data when
  the word reaches RD. The A1 to A3 compare never matches, and the lane passes
  without it. The compare can be left out of the RTL. If it is kept, no test can
  reach it and its mutants will survive.
* The two history entries never hold the same word, because the two newest
  writes of a lane are different beats. The compare needs no priority between
  them.
* A held head inserts a bubble at RA, and RD, A1 to A3 and the write continue.
  A stall that froze every lane register and both macro enables would leave the
  model's state unchanged, and would be correct only if the macro kept its read
  data while its read enable is low.
* The count copy takes the tracker's new count, not an increment, so the
  captured bit rule applies to it exactly as to a beat.
* Read data that returns at the edge of a captured write of the same beat is
  dropped.
* A hyperedge is released only when its count reaches the degree and every
  beat is valid or on its way from a bank read of its own row. With beats
  handed over one by one, a list that is complete by its count can otherwise be
  released while the old row still holds beats.
* A register is handed over only at the edge at which the last incidence of
  its list is written into a vertex queue. The incidence in the issue register
  holds no lock, so a handover at the edge at which it enters the issue
  register lets beats pass for one cycle. Either the handover waits for the
  queue write, or the issue register locks all four beats of its register as
  a lane's queue entry does. Both pass, the second with the queue bypass and a
  lock that ends as the beat leaves RA.
* A beat must stay locked until the edge at which the operand register samples
  it, which is the edge at which it leaves RM. A lock held through RM, as
  planned, holds one edge longer than needed and passes. A lock that ends when
  the beat leaves the head fails.
* The written bit is looked up at the handover edge as it stands before that
  edge. An update whose first read is at that edge writes five edges later and
  is captured or marks its beats dirty, so nothing is lost. The bank read at
  unlock is decided by the written bit or the dirty bit, not by the count,
  because a beat written before the lookup is neither dirty nor counted.
* A write of a locked beat must mark it dirty, and a beat-3 write of a locked
  beat must still load the count copy.
* The count read at the handover needs the captured bit. With two registers
  its case arises only when ``s2_stall`` holds the last incidence in the issue
  register, so that the handover falls on a beat-3 write of the next row, and
  the counterexample with three registers takes the same way.
* Where the write match is made a cycle ahead, as from A2, it sees the lock of
  the edge before the write. A beat that unlocks at the edge of that write then
  finds the write neither captured nor yet dirty. The unlock must treat a write
  of the beat at its own edge as dirty and read the beat from the bank. With
  this rule both forms of the match pass, and without it only the match against
  the current lock passes.
* In the planned configuration a tracking read is made only for a beat that
  has passed to the new row, so the edge lane's reads of a written row start
  beat by beat at the unlocks and not all at the handover. Read data of a read
  sampled while its beat was locked must be dropped even if the beat has
  unlocked when the data returns, because a write of the beat at or after the
  sampling edge was marked dirty and not captured. A read may be made while
  its beat is locked if a write of the locked beat at or after its sampling
  edge refuses its data and the beat is read again.
* Capture of a beat that waits for its bank read may start at its unlock or at
  the edge of its read. Both pass.
* Beats pass to the new row in order 0 to 3, and no beat is locked again
  before the new list is released. Both hold in every reachable state, with
  one and with three registers, as they did with two.
* ``s2_stall`` holds the issue register only. Holding the vertex-lane queues
  with it deadlocks the tile, because a held queue keeps the beats of its
  register locked and the next list can never be released.
* A list may be released while bank reads of its register are in flight, if
  each was sampled at an edge before the release (requested at least one cycle
  before the decision in the RTL) and has not been refused. Such a read lands
  two edges before the first incidence loads beat 0. A read that a kept-out
  write has refused must not count, because the list can then be released
  with an undefined beat.
* A read sampled at the edge of the release could also count. It lands one
  edge before the first load, and the run passes. A read path one edge longer
  also passes with reads counted from the edge after their sampling, but not
  with both, so the RTL has one edge of margin.
* A register whose list was released with reads in flight moves on only once
  every beat is valid. Read data that lands at the edge of the move belongs to
  the old row. A register that moves on as the last incidence enters the issue
  register drops the reads, and the vertex lane reads a stale beat.
* A tracking read of a locked beat may be made once no incidence of an older
  row loads the beat after its data lands. The hold must cover an incidence
  held in the issue register, the entries behind the head, and the readers of
  every vertex lane, because any of them can load the beat later. With such
  holds read data needs no lock check when it lands, and it may land on a beat
  that only the released list's own incidences lock.

What the models leave out
-------------------------

The lane model leaves out the FP32 values and the store-or-add choice beyond a
per-row written bit, the input queue behind its head, the drain's read port,
and the tile start, which happens once.

The capture model covers one bank, four hyperedges and one vertex lane. The
other banks and lanes show only as free edges in the stage-1 lane, as waits
before beat 0 of a vertex entry and as a full queue that stalls the issue
register at any edge. With three registers only register 0 is handed over,
once, and hyperedges 1 and 2 take one update between them, or two in
``capture_spacer_updates_2``. The runs with one register have three
hyperedges, and the register is handed over twice. Register 0 starts its
first row with the tile and never has bank reads for it, so the handover of a
register with reads in flight is checked only with one register. The other
registers' reads for rows beyond the model appear only as a head held inside a
row, once such a register has issued its last row of the model. The model
leaves out the move of a register past the last row of the tile, the list
parser and ``s_hlist_``, the release at the end of
stage 1, the ``DEGREE_ERR`` flag and degrees that differ from the update
count, the release and request registers, the broadcast register, the zero
flags as separate bits (a +0.0 beat is a word of count 0) and FP32 values. The
scheduling of tracking reads, the lookahead urgency of the RTL included, is a
free choice at every edge. The capture match and the unlock act on the same
edge, and the one-cycle-ahead match of the RTL is modelled only through
``MATCH_AHEAD``. A lock acts at the edge after the lane state that sets it. A
lock that is registered on its way and predicted a cycle or two ahead to make
up for that is correct only if it ends at the same edge, which the model does
not check.

The read hold of the model is derived from its own vertex lane, and is coarser
than the RTL's holds by queue place, which the model does not check. The
tracking read takes the lowest missing beat, and a held beat can be read at
the earliest when the head sends it, so no reachable state has a write kept
out at the edge after a read's sampling, and that refusal is not checked. In
the RTL, the bound check of in-flight beats reports a release that counts such
a read.

With the other registers' reads, the deadlock check takes 361 s, so
``capture`` and the runs built on it check data and order only, and
``capture_end`` checks that the tile can always end without those reads.
``capture_degree_3`` and ``capture_spacer_updates_2`` leave out both, and were
not run with them.
The model checks that the tile can always end, not that it ends under every
order of traffic, so it does not show that tracking reads get a read slot
under a continuous stage-1 stream. Throughput, the turnaround of a register
and the hand-off limit are measured by the testbench, not here.
