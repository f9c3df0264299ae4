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
the bank's row registers with their count copies, the issue, and one vertex
lane with a queue of four entries. Hyperedge ``i`` of the model stands for the
bank's hyperedge ``b+4i`` and uses row register ``i mod 2``. Degrees are chosen
before the first edge, and the stage-1 updates of all hyperedges arrive in any
order.

* A stage-1 update reads beats 0 to 3 at consecutive edges and writes each beat
  five edges after its read. The first update of a row stores and needs no
  read. The completion tracker takes the new count at the edge at which beat 3
  is written.
* A register is retargeted to its next hyperedge once its own has been issued.
  If the lane's written bit of that row is clear, the register starts at +0.0
  with every beat valid and a count of 0, and tracks from that edge. Otherwise
  it reads the beats that are not yet valid, lowest first, one per edge, and
  tracks from the edge of the first read. The count copy is read at that same
  edge.
* A tracking read takes the lane's read port at an edge where the lane sends no
  beat, sends a storing beat, or holds its head inside a row for the read.
* While tracking, the register captures every write to its row and sets the
  beat's captured bit. The write of beat 3 also loads the count copy and sets
  its captured bit. Read data returns one edge after its read and is dropped
  for a captured beat. A write at the edge at which read data returns takes
  precedence.
* A hyperedge is released when its count copy is valid and at least its degree
  and every beat is valid. The issue then writes one incidence per edge into the
  vertex queue.
* The vertex lane reads beats 0 to 3 of the register for its head entry, at any
  edge it chooses. A register is freed at the edge at which the last queued
  entry that points to it reads beat 3.

The model checks that a released row equals the hyperedge's final row and the
bank's final row, that the vertex lane reads only its own hyperedge's final
row, and that from every state the end of the tile (every hyperedge issued and
read) can still be reached. Cover points show that the model reaches each of
these cases: a tracking read and a write of one beat at the same edge, read data
dropped for a captured beat and for a captured count, a hyperedge complete
before tracking began, a register held for queued entries, a tracking read in
the slot of a storing beat, and a head held inside a row for a tracking read.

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
     - 1.5 s
   * - ``lane_no_stage_compare``
     - no A1 to A3 compare
     - no error found
     - 36,889
     - 0.4 s
   * - ``capture``
     - 3 hyperedges of degree 0 to 2, 2 registers, queue of 4
     - no error found
     - 128,993
     - 11 s
   * - ``capture_from_retarget``
     - capture starts at the retarget edge
     - no error found
     - 130,977
     - 14 s
   * - ``capture_one_register``
     - 1 register per bank
     - no error found
     - 125,564
     - 7 s
   * - ``capture_degree_3``
     - degrees 0 to 3
     - no error found
     - 888,004
     - 89 s

Times are for the verifier alone on two threads. Generating and compiling each
verifier takes about 4 s more, and the whole target about 3.5 minutes.

Counterexamples
---------------

Each variant changes one constant of a model, and ``make model`` expects its
counterexample. The traces below are those of the breadth-first runs. Edges
are counted from the first edge of the tile.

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
     - Hyperedge 2's update writes beats 0 to 3 at edges 6 to 9. Its register
       reads beat 2 at edge 8, the edge at which beat 2 is written. The write is
       captured, and the X from the read overwrites it at edge 9. The row is
       released at edge 10 with beat 2 undefined (design review, R5).
     - ``+test=capture``, hyperedge switch swept against a hub update stream
   * - ``capture_no_count_captured_bit``, count read never dropped
     - Register 0 is retargeted to hyperedge 2 at edge 22. Its first read and
       the count read are sampled at edge 23, where beat 3 of hyperedge 2's
       second update is written. The count copy captures 2, then the read returns
       1 at edge 24 and overwrites it. Hyperedge 2 is never released (design
       review, R6).
     - ``+test=capture``, first tracking read at the edge of the last beat 3
       write
   * - ``capture_no_beat_valid``, release on the count alone
     - Hyperedge 2's only update writes beat 3 at edge 9, the edge of the first
       tracking read, so the count copy reaches the degree at once. The row is
       released at edge 10 while beats 0 to 2 are still to be read.
     - ``+test=capture``, hyperedge complete before its tracking read, idle
       vertex lane
   * - ``capture_read_by_count``, read decided by a count above 0
     - Hyperedge 2's update has written beats 0 to 2 (edges 11 to 13) when
       register 0 is freed at edge 14, but its count is still 0. No read is made,
       beat 3 is captured, and the row is released with beats 0 to 2 at +0.0.
     - ``+test=capture``, register freed between the beat 0 and beat 3 writes
       of its next hyperedge
   * - ``capture_no_reuse_guard``, register freed at the last issue
     - Hyperedge 0 is issued at edge 10, and register 0 moves to hyperedge 2 at
       the same edge. The vertex lane takes beat 0 for hyperedge 0 at edge 11 and
       reads hyperedge 2's row.
     - ``+test=capture``, vertex queue holding entries of a hyperedge when the
       next one of its register is due
   * - ``capture_stall_holds_queue``, ``s2_stall`` also holds the vertex queue
     - The stall holds the queue while the issue waits, so hyperedge 0's two
       entries are still queued when hyperedge 1 is issued at edge 18. The issue
       then waits for hyperedge 2, whose register is held by those entries, and
       the tile cannot end.
     - ``+test=capture``, same stimulus, which hangs until the watchdog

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
* The bank read is decided by the lane's written bit, which is set no later
  than the first read of the row's first update. The completion count cannot be
  used, because it moves only with beat 3.
* Capture may start at the retarget edge or at the first bank read. Both pass.
* Read data that returns at the edge of a captured write of the same beat is
  dropped.
* A hyperedge is released only when its count reaches the degree and all four
  beats are valid.
* A row register is freed only after every queued incidence that points to it
  has taken beat 3. This holds with one or two registers per bank.
* ``s2_stall`` holds new issue only. Holding the vertex-lane queues or the row
  capture with it deadlocks the tile, whatever the number of registers, because
  a held queue keeps its registers held.

What the models leave out
-------------------------

The lane model leaves out the FP32 values and the store-or-add choice beyond a
per-row written bit, the input queue behind its head, the drain's read port,
and the tile start, which happens once.

The capture model covers one bank and one vertex lane. The other banks and
lanes only change which edges are free, and the model lets every edge be free
or busy. It leaves out the release at the end of stage 1, the ``DEGREE_ERR``
flag and degrees that differ from the update count, the registered form of
"count reaches degree", the broadcast register, and FP32 values. It checks that
the tile can always end, not that it ends under every order of traffic, so the
model does not show that tracking reads get a read slot under a continuous
stage-1 stream. Throughput and the hand-off limit are measured by the
testbench, not here.
