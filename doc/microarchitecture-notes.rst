Hexham-HAE microarchitecture notes
==================================

These notes describe the datapath as built: the lanes, the two row pools, the
issue unit and the hyperedge hand-off. What is seen at the ports is specified in
the interface specification, and these notes only add what the RTL does inside.

Units and hierarchy
-------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_core_reset``
     - ``hae_reset``
     - core reset port register and one replica for each unit and lane
   * - ``u_lite_clock_gate``
     - ``hae_clock_gate``
     - register clock, enabled by the registered ``lite_phase``
   * - ``u_regs``
     - ``hae_regs``
     - AXI4-Lite registers and the core side of tile arming and flags
   * - ``u_tile_control``
     - ``hae_tile_control``
     - tile start, tile size, start of the drain, ``STATUS.BUSY``
   * - ``u_intake``
     - ``hae_intake``
     - ``s_vrow_`` port register, stage-1 row pool (``s1_bcast_row``, 13 row
       clock gates ``g_row[i].u_row_gate``), ``s_vinc_`` buffer
       (``hae_stream_buffer``), unpack and dispatch registers, ``s1_stall``
   * - ``g_edge[l].u_lane``
     - ``hae_edge_lane``
     - clock gate, input queue (``hae_lane_queue``), read-modify-write pipe
       (``hae_rmw_pipe`` with two ``hae_sram_2p`` and four ``hae_fp32_add``),
       written bits, update counts, tracking reads
   * - ``u_issue``
     - ``hae_issue``
     - ``s_hlist_`` buffer and list parser, stage-2 row pool
       (``s2_bcast_row``, 48 beat clock gates ``g_slot[s].g_data[k].u_beat_gate``),
       release test, issue register, ``s2_stall``
   * - ``g_vertex[l].u_lane``
     - ``hae_vertex_lane``
     - clock gate, input queue, read-modify-write pipe, written bits, drain
       read port
   * - ``u_drain``
     - ``hae_drain``
     - result rows on ``m_vout_``; three sets of row buffers (48 beat clock
       gates ``g_set[s].g_lane[l].g_beat[k].u_beat_gate``)

Every lane runs on its own gated clock. The gate is enabled while an entry is
pushed or queued, while any pipe stage, write history entry or tracking read is
valid, during a drain read, in the cycle of the tile-start clear, and while
the lane is in reset, since the registers behind the gate are reset
synchronously. The macros take the ungated core clock.

The three row stores load one row or beat at a time, so each row of the
stage-1 pool, each 128-bit beat of the stage-2 pool and each 64-bit beat of the
drain's row buffers loads on a clock of its own, through a clock gate whose
enable is the store's write enable, in place of a hold multiplexer in front of
every flop (109 gates). Every enable comes from registers through a few
gates, is timed at the gate's enable pin, and the test enable takes
``scan_en``, as the lanes' gates do. The flops keep their hierarchical names
under the gate's generate scope (``g_row[i].s1_bcast_row_q``,
``g_slot[s].g_data[k].s2_bcast_row_q``,
``g_set[s].g_lane[l].g_beat[k].row_buffer_q``).

Lane pipeline
-------------

Both lane kinds use ``hae_rmw_pipe``. A lane takes its queue in order and issues
the four beats of the head entry on consecutive cycles, one beat per cycle. An
empty queue passes a pushed entry to the read address register in the cycle in
which it is written. The table counts edges from the edge ``R`` that loads the
beat's read address.

.. list-table::
   :header-rows: 1

   * - Stage
     - Loaded at
     - Work
   * - IN
     - before ``R``
     - head of the queue, or the entry being pushed into an empty queue
   * - RA
     - ``R``
     - read address and enable, beat address, store flag, pool pointer
   * - RM
     - ``R+1``
     - the macro samples the read; the word is compared with the word in A3
       and with history entry 0
   * - RD
     - ``R+2``
     - read data register, the two forwarding flags, operand register loaded
       from the row pool broadcast
   * - A1 to A3
     - ``R+3`` to ``R+5``
     - four FP32 adders; a store beat passes the operand
   * - WR
     - ``R+6``
     - A3 drives the macro write port; the write enters the history and is
       seen by the stage-2 row pool

The forwarding select in RD takes, newest first, history entry 0 (the write at
``R+2``), history entry 1 (the write at ``R+1``) and the read data. These are
exactly the writes at or after the read's sampling edge that the read cannot
see. A word recurs at most once in four beats, so A1 to A3 never hold the word
that is in RD, and no compare is built for them. An assertion in the pipe checks
this. A row that recurs after five or six cycles is covered by history entry 1
or by the macro itself.

The first update of a row in a tile stores. The lane sets the row's written bit
when the entry enters the queue and keeps the store flag in the entry, so that
later entries of the same row add. The written bits are cleared at tile start.
An entry that passes an empty queue is treated as a reading update for the read
port and the backpressure logic, to keep the written-bit lookup off those
paths. Its read is not used.

The edge lane keeps a 9-bit update count for each of its 32 rows, saturating
at 256. The count of a row is read and incremented from the A2 stage and written
at the edge of the beat-3 write, which is safe because beat 3 of one row recurs
at most every four cycles.

Stage-1 row pool and dispatch
-----------------------------

The pool holds thirteen 256-bit BF16 rows (``s1_bcast_row``), written in
vertex order through a one-hot write select and used as a ring. Packet ``v`` on ``s_vinc_`` uses the row
of vertex ``v``. An entry is freed in order once its packet has been dispatched
and no dispatch register, queue entry or operand stage of any edge lane points
to it. ``s_vrow_tready`` is raised only when a free entry is certain two edges
later. Each edge lane selects its 64-bit beat from the pool's 52 beats into its
operand register and widens it to FP32. The select is decoded into 52 one-hot
bits at the RM edge, so that the beats reach the operand register through an
and-or tree, which synthesizes to about 4,700 fewer cells than an indexed
multiplexer of the same width.

The unpack register takes an ``s_vinc_`` beat from the buffer and hands the
lowest kept id to the dispatch register in each cycle. An id at or above the
tile size is dropped with ``ID_RANGE`` and costs one cycle. A packet with no ids
also costs one cycle. ``s1_stall`` is a register, one copy per edge lane, set
when any edge-lane queue will be full at the next edge. It holds the dispatch
and unpack registers and the queue pushes.

Stage 1 is finished when all ``N`` packets have been dispatched, the id buffer,
unpack and dispatch registers are empty, and every edge lane has an empty queue
and no update in RA to A3.

Stage-2 row pool
----------------

Each bank has three 512-bit row registers. Hyperedge ``e`` of row ``r = e/4``
always uses register ``r mod 3`` of bank ``e[1:0]``, so the three registers of
a bank take the bank's hyperedges in turn in ascending order, and each tracks
a row up to eleven hyperedges ahead of the list being issued.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - idle
     - no hyperedge below the tile size is left for this register
   * - init
     - one cycle; the register takes its row's count from the edge lane and
       starts the bank reads of a written row
   * - track
     - captures writes and read data until the last incidence of its list
       has entered the issue register and all four beats are present; at that
       edge it takes the hyperedge three rows on, or goes idle when that
       hyperedge lies beyond the tile

A register captures every stage-1 write of its row from the edge at which init
ends, and its count copy takes the lane's count after that edge. The row's
written bit is looked up in the cycle before init, from the edge lane's written
bits rotated by three rows. An entry that reaches the edge lane after the lookup
writes its row at least six edges later, so all its writes are captured. A row
whose written bit was clear gets every beat present with a zero flag, so it is
broadcast as +0.0 until a write replaces a beat. A row that was written starts
with no beat present and asks its edge lane for reads of all four beats in the
init cycle.

The register moves on while the vertex lanes still read the old row, so the
data, present bit and zero flag of each beat are handed over one by one. A beat
is locked while any incidence will still load it into a vertex lane's operand
register:

.. list-table::
   :header-rows: 1

   * - Incidence
     - Beats locked
   * - in the issue register, now or after the next edge
     - all four
   * - queued in a vertex lane behind the head, or pushed behind it
     - all four
   * - head of a vertex lane, issuing beat ``b``
     - the beats above ``b``

Each vertex lane registers its locks, and the issue unit registers their OR
with its own, so a lock bit that is clear in a cycle means that no operand
register loads that beat after the next edge. A locked beat takes no write and
no zero flag. A write of a locked beat is still counted, and the beat is then
read from the bank. A beat of a row that was never written becomes present with
its zero flag in the cycle in which it is free, unless a write arrives at the
same edge, which then wins. A write that the lock keeps out cancels the zero
fill of its beat, and the beat is read from the bank once it is free. A released list's own incidences also lock beats
whose reads are still in flight, and their read data must land there, so the
lock only keeps out writes and zero flags. Read data of a new row is kept off
beats that an older row's incidences still load by the read hold below.

Bank reads do not wait for the lock. A read requested in cycle ``c`` is sampled
by the macro at edge ``c+2`` and its data enters the row register at ``c+4``, so
it may be requested once no operand register loads the old beat after ``c+4``.
A vertex lane never stalls, so the edge at which an entry loads each beat
follows from its place in the queue. A head issuing beat ``j`` in cycle ``x``
loads beat ``k`` at ``x+3+k-j``, the entry behind it at ``x+7+k-j``, and each
later entry four edges after the one before it. A second set of bits per beat, the read hold, is formed
like the lock and seen by the edge lane two edges after the lane computes it
(one edge for the issue unit's own part). A beat is held while:

.. list-table::
   :header-rows: 1

   * - Incidence
     - Beats held
   * - in the issue register in a cycle of ``s2_stall``, or entering it before
       one
     - all four
   * - entering the issue register, or pushed from it in this cycle, into a
       queue where it starts ``d`` cycles later
     - beats ``k`` with ``k >= 2-d`` when entering, ``k >= 3-d`` when pushed
   * - in a vertex lane behind the entry that follows the head, or pushed to
       such a place
     - all four
   * - the entry behind a head issuing beat ``j``, or pushed to that place
     - beats ``j`` and above
   * - head of a vertex lane
     - none

A hold bit that is clear in cycle ``c`` therefore means that no operand register
loads that beat after ``c+4``, which is also the lock's meaning in cycle ``c+3``.
Read data therefore never lands on a beat that an older row's incidence can
still load, and a bound check of the bench tests every operand load against
the row its beat holds. A read can now be sampled while its beat is still locked, so a
write that the lock keeps out can be made at or after the sampling edge. Read
data is refused when a write of its beat was kept out at its sampling edge or
at the edge after, and a write at the landing edge wins as before. The kept-out
write has already asked for the beat again, and that read is sampled after it.
With these two rules the present bit rule below holds unchanged. No beat is
overwritten while a lane can still load it, because writes and zero flags wait
for the lock and read data for the hold.

One present bit per beat serves as the captured bit. A write sets it and always
wins over read data at the same edge, and read data is taken only for a beat
that is not present, so data read before or at the edge of a later write never
overwrites that write. A beat is read again only after a refused read, and read
data carries its row, so a late read for a register that has moved on is
discarded.

The capture and read-data matches are made one cycle ahead, from the edge lane's
A2 stage and from the tag of the read while it is in the macro, so that the
128-bit load enables of the row registers and the release logic start from
registers.

The edge lane places tracking reads in read slots that its updates do not need:
idle cycles and the beats of first updates, which store. A tracking read takes
priority over the lane's next reading update when its register is urgent:

- its list is the current one, waits, and its count condition holds,
- its list is the next one, or
- its hyperedge lies ``d`` lists ahead of the current one, with ``d`` times the
  current list's degree below 8. Such a product needs both factors below 8, so
  the compare takes their low three bits once both are below 8, in place of an
  11-bit multiplier per row register.

Eight incidences at one per cycle cover the four reads of a row, one more set
of four for another register of the bank, and the release decided a cycle
ahead. Lists of eight ids or more still get the next list's reads ahead. An
empty current list makes every tracking register of the bank urgent for its
one issue cycle. Among the registers of a bank that want the port, an urgent
one goes first, and otherwise the one with the oldest row. The lookahead was
measured at 6, 8 and 10 incidences with the spread run over eight seeds, with
two registers per bank: at 6 the overlapping lists of three ids fell to 0.918
in stage 2, at 10 the lists of two ids fell to 0.898 in stage 1, because reads
of rows that stage 1 has not finished are wasted.

Release and issue
-----------------

``s_hlist_`` beats go through a buffer to a parser with a current list, a next
list, an unpack register and a waiting register for the following id beat. A
header's ids (``tkeep[7:2]``, with ``tkeep[1:0]`` forced to zero) go with the
header as an id beat of its list: into the unpack register when the header
becomes the current list, and into the waiting register when it becomes the
next list, so a header with ids waits for a free waiting register. The waiting
register lets the next header reach the parser while the current list still
has ids to issue, so a header costs no issue cycle and single-beat lists can
follow one another in consecutive cycles.

A list is released when its row register tracks the list's hyperedge, every
beat will be present after the edge or has its bank read in flight, and either
the count copy after the edge reaches or passes the degree or stage 1 is
finished. A read requested in cycle ``c`` is seen by the issue unit in cycle
``c+1`` and lands at edge ``c+4``. Released in cycle ``D >= c+1``, the list's
first incidence is in the issue register at edge ``D+2``, and passing an empty
vertex queue it loads beat ``k`` at edge ``D+5+k`` at the earliest, so every
beat in flight lands at least one edge before any incidence loads it. A write
that the lock keeps out ends the beat's flight, because its read data will be
refused and the beat read again. The register moves on to its next row only
once all four beats are present, so no read of a released row lands after the
register has left it. For an empty list the register moves on once the list
is released and its one issue cycle has passed. Flight bits are cleared at the
init edge, at tile start and at reset, and a beat that becomes present ends its
flight, so no flight outlives its row.

Lists are released in order. The decision is registered one cycle ahead, so that the release register
and the issue register change on consecutive edges. A released list whose count
differs from its degree sets ``DEGREE_ERR``, and so does any beat-3 write to a
hyperedge below the oldest unreleased list.

The issue register takes the lowest kept vertex id of the unpack register in
each cycle in which its list is released. ``s2_stall`` is a register, one copy
per vertex lane, set when any vertex queue will be full at the next edge. It
holds only the issue and unpack registers. The vertex queues, the lanes and the
row register captures never stop for it.

After the header of the oldest unreleased list, ``s_hlist_`` takes one more beat
and then holds ``tready`` low until that list is released. A header whose list
can be released when it arrives does not hold the port. Beats of the tile's last
packet and of its last list are taken one at a time, because ``tready`` for the
next beat is decided before the ``tlast`` of the current one is seen.

Stage 2 is finished when all ``N`` lists have been parsed, the parser and issue
registers are empty and every vertex lane has an empty queue and no update in
flight. The drain starts when both stages are finished.

Hand-off schedule
-----------------

Edges are counted from the edge at which the dispatch register takes the
hyperedge's last stage-1 incidence, with the lane, the row register and the
issue unit otherwise idle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - dispatch register takes the last incidence of ``e``
   * - 1
     - lane queue entry written, read address of beat 0
   * - 2 to 5
     - macro reads beats 0 to 3
   * - 3 to 6
     - read data and forwarding, beats 0 to 3
   * - 4 to 9
     - A1 to A3 for the four beats
   * - 7 to 10
     - beats 0 to 3 written and captured by the row register; at 10 the count
       copy reaches the degree
   * - 10
     - release register set (decided in the cycle before from the registered
       capture of beat 3)
   * - 11
     - issue register holds the first stage-2 incidence of ``e``
   * - 12
     - ``s_hlist_`` takes the second beat after ``e``'s header

At the ports the dispatch register takes byte ``i`` of an ``s_vinc_`` beat taken
at edge ``A`` at edge ``A+2+i``: the port register at ``A``, the unpack
register at ``A+1``. With these two offsets the hand-off is the port interval
less ``3+i``.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Structure
     - Size
     - Reason
   * - lane input queue
     - 4 entries, the head in progress included
     - a lane takes 4 cycles an incidence, and evenly spread traffic brings one
       incidence per 4 cycles in bursts of up to two; the degree-8 trace
       filled all four entries once
   * - stage-1 row pool
     - 13 rows of 256 bits
     - at one id per vertex each incidence holds its own row, so at one
       incidence per cycle the pool must hold as many rows as cycles a row
       lives. A row is written from the port register, its packet is unpacked
       and dispatched, the lane reads its four beats, the entry is freed in
       order and ``s_vrow_tready``, decided two edges ahead, refills it: about
       10 cycles without waiting. On the evenly spread trace a lane receives
       its incidences 1 to 7 cycles apart and serves each in 4, and in-order
       freeing adds the wait of earlier rows, so the mean life measured 12.4
       cycles (12 rows gave 0.96 to 0.98 incidences per cycle, 13 rows 1.00)
   * - stage-2 row pool
     - 3 rows of 512 bits per bank
     - lists of one id reuse a register every 12 cycles. Handed over beat by
       beat and released on reads in flight, it turns round in
       ``max(12, 5+w)`` cycles, where ``w`` is the cycles that the last
       incidence of the old list waits in its vertex queue. On the spread
       run ``w`` was 0 to 3, each in about a quarter of the one-id incidences;
       a queue of four lets it reach 12 behind three entries. With two
       registers, the 8-cycle reuse left ``w`` no room beyond 3, and the
       overlapping lists of two to four ids found no row to read ahead in
       7 to 10 % of the read slots (see Measured throughput)
   * - flight bits
     - 4 per row register (48)
     - one bit per beat whose bank read was requested and will land before a
       released list loads it
   * - beat locks and read holds
     - for each kind, 4 bits per row register in each vertex lane (192
       registers) and 4 in the issue unit (48), plus 4 bits of read requests
       per register (48)
     - one bit per beat that an operand register may still load, registered
       twice so that the 128-bit load enables and the read requests start from
       registers
   * - ``s_vinc_`` and ``s_hlist_`` buffers
     - port register and 2 entries
     - ``tready`` is decided one cycle ahead, so a full-rate stream needs one
       entry beyond the port register and the second covers a stalled consumer
   * - list parser
     - current list, next header, unpack and waiting registers
     - the next list's header and first id beat are held while the current
       list issues, so lists of one beat follow one per cycle

Decisions beyond the plan
-------------------------

.. list-table::
   :header-rows: 1

   * - Decision
     - Reason
   * - no forwarding compare against A1 to A3
     - a word recurs at most once in four beats, so the compare could never
       match; an assertion checks it
   * - written bit set as an entry enters the lane queue, store flag kept in
       the entry
     - keeps the 32-to-1 written-bit lookup off the issue path; the row
       register's read decision only becomes more cautious
   * - an entry passing an empty queue reads the bank even if it stores
     - keeps the written-bit lookup off the read port and backpressure paths
   * - counts 9 bits wide, saturating at 256, compared with the degree
       widened by a zero bit
     - a hyperedge can receive more updates than a degree can express, and a
       count above 255 must still differ from every degree
   * - counts and row register captures taken from A2, one cycle ahead
     - the 128-bit load enables and the release test start from registers
   * - row register chosen by the row modulo 3
     - three registers per bank take hyperedges in turn, so no search is
       needed; the modulo of a 5-bit row is a small table
   * - one present bit per beat, no separate captured bit
     - a capture wins over read data, and read data is taken only for a beat
       that is not present
   * - read data tagged with its row
     - a read issued for a register's previous hyperedge can land after the
       register has moved on
   * - tracking reads take priority over the lane's updates from about eight
       incidences before their list is reached
     - the reads of a row then finish before its list is current; earlier
       priority reads rows that stage 1 has not finished and wastes port
       slots, later priority makes the list wait
   * - a list is released with bank reads of its row still in flight
     - removes the four edges of read latency from each register's turnaround,
       which one-id lists need to keep a register every 8 cycles
   * - ``s2_stall`` covers full vertex queues only; the release is a separate
       register
     - the issue register still passes the last incidence of a list while the
       next list waits
   * - one beat after the header of the oldest unreleased list, except when
       the list is releasable on arrival
     - gives a fixed port offset for the hand-off and lets released lists
       stream
   * - last packet and last list taken one beat at a time
     - ``tready`` must fall right after the tile's last beat
   * - stage-1 pool freed in order, write select one-hot
     - the pool is a ring in vertex order; the one-hot select keeps the
       256-bit write enables to one gate
   * - sparse ``tkeep`` taken lowest byte first
     - byte ``i`` is dispatched at ``A+2+j``, with ``j`` its rank among the
       kept bytes
   * - an empty list waits for its release
     - a later update of its hyperedge must still set ``DEGREE_ERR``
   * - a row register moves on when its list's last incidence enters the
       issue register and its four beats are present, and the issue register
       locks every beat of its row
     - one edge earlier than waiting for the incidence to leave, with the
       same guarantee, since the incidence reaches a lane no sooner; a read
       still in flight for a released row must land before the register
       leaves the row
   * - tracking reads wait for a read hold that looks four edges ahead, writes
       for the lock
     - a read's data lands four edges after its request, so the read can start
       while the old beat is still loaded; read data sampled at or before a
       write that the lock kept out is refused and the beat read again
   * - drain starts when both stages are finished
     - a stage-1 packet still outstanding must not be taken into the next tile

Trial figures
-------------

A throwaway harness drove small and full tiles through the RTL with the
project's macro and clock-gate models, and checked every result row against
integer-exact sums. Figures are measured at the ports as the interface
specification defines them. The traces table is of the RTL freeze, before the
throughput changes, and its traces are the harness's own; the testbench's
figures of the design as built are under Measured throughput.

.. list-table::
   :header-rows: 1

   * - Trace
     - Stage 1
     - Stage 2
   * - vertex ``v`` in hyperedges ``v`` to ``v+7``, degree 8, ids shuffled in
       groups of four, stages overlapping
     - 1.007
     - 0.976
   * - evenly spread, one id per vertex
     - 1.000
     -
   * - evenly spread, two to four ids per vertex
     - 1.02
     -
   * - evenly spread lists of one, two, three and four ids, after stage 1
     -
     - 0.77, 1.02, 1.03, 1.03
   * - evenly spread lists of one, two, three and four ids, overlapping,
       hyperedges complete in blocks of four
     -
     - 0.66, 0.94, 0.96, 0.97
   * - uniformly random banks, degree 8
     - 0.76
     -

The hand-off measured 11 cycles on every hyperedge without contention, also
with the header carrying the list's first ids, and at most 46 cycles in the
banded trace, where hyperedges complete two to three cycles apart.

A trial synthesis at the slow corner gave about 113,000 cells and 23,700
registers with registers free to merge. Of these about 37,000 cells are the 32
adders and about 12,000 the drain, against the plan's 85,000 in all. The count
moves by about 1,500 cells between runs of nearly the same logic, because the
adders sit at the clock period and take what the timing repair gives them.

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Registers
   * - eight pool rows, one header beat per list, registers handed over whole
     - 102,995
     - 21,966
   * - 13 pool rows with a one-hot beat select
     - 107,667
     - 23,480
   * - header carries the first six ids
     - 109,834
     - 23,480
   * - registers handed over beat by beat
     - 112,963
     - 23,688
   * - the same with 12 pool rows
     - 110,146
     - 23,415
   * - reads requested before the unlock, written bit looked up a cycle ahead
     - 112,615
     - 23,856
   * - release on reads in flight, read lookahead, two registers per bank
     - 118,800
     - 23,928
   * - three registers per bank (release 1.1)
     - 129,755
     - 26,441

Twelve pool rows gave 0.948 incidences per cycle on the testbench's evenly
spread trace of one id per vertex with the stages overlapping, so the pool
keeps 13. Looking up the next row's written bit through a select on the
lookup row cost about 2,500 cells more than a second lookup in the rotated
written bits, and a one-hot select of the vertex lanes' stage-2 operand gave
no fewer cells than the indexed select, so neither was kept.

Measured throughput
-------------------

``make measure-spread`` runs the testbench's spread run for eight trace seeds
with a probe bound into the design, which counts each hyperedge bank's read
port while both stages run. Seed 1 is the testbench's own trace. The release
1.7 columns come from a run on its RTL and bench (run record of release 1.7).

.. list-table::
   :header-rows: 1

   * - Trace
     - Release 1.0, seed 1
     - Release 1.0, lowest of eight seeds
     - Release 1.7, seed 1
     - Release 1.7, lowest of eight seeds
   * - stage 2 after stage 1, lists of one id
     - 0.864
     - 0.747
     - 1.000
     - 1.000
   * - stage 2 overlapping, lists of one, two, three and four ids
     - 0.734, 0.799, 0.825, 0.833
     - 0.734, 0.799, 0.802, 0.826
     - 1.000, 1.024, 1.027, 1.008
     - 1.000, 1.024, 1.013, 1.000
   * - stage 1 overlapping, one, two, three and four ids per vertex
     - 0.984, 1.016, 1.008, 1.006
     - 0.984, 1.016, 1.005, 0.994
     - 0.984, 1.016, 1.011, 1.020
     - 0.977, 1.016, 1.011, 1.006

The other figures of the run, stage 2 after stage 1 for two to four ids and
stage 1 after, stayed at 0.984 to 1.028 for every seed.

Three approaches were derived and measured with the spread run at RTL, each
over eight seeds, before any layout:

a) The row register was decoupled from the vertex-queue wait by releasing a
   list on bank reads in flight (Release and issue). Its turnaround fell from
   ``max(8, 7+w)`` to ``max(8, 5+w)`` cycles, which covers every ``w`` measured
   on the spread run, and lists of one id after stage 1 went from 0.864 to
   1.000 with 32 flight bits instead of a third register.
b) Each bank's read port was shared ahead of need: tracking reads take the
   port from about eight incidences before their list, with the oldest row
   first. On the overlapping lists of two to four ids, stage 2 rose from 0.80
   to 0.83 to 0.96 to 1.02, but with two registers per bank 7 to 10 % of the
   read slots found no row to read ahead, and stage 1 fell to 0.948 on one
   seed.
c) A third register per bank lets the registers track rows further ahead, so
   more rows are captured as stage 1 writes them and fewer are read back, and
   gives the reads of (b) rows to work on. The probe counts the stage-1
   updates made while both stages run by how far their hyperedge lies ahead
   of the current list: 10 to 15 % lie within 8, in reach of two registers,
   and a further 15 to 17 % within 12, in reach of three.

.. list-table::
   :header-rows: 1

   * - Design, measured in order
     - Stage 2 overlapping, seed 1
     - Stage 2, lowest of eight seeds
     - Stage 1 overlapping, lowest of eight seeds
   * - release 1.0
     - 0.734, 0.799, 0.825, 0.833
     - 0.734
     - 0.984
   * - (b) reads urgent from three lists ahead
     - 0.799, 0.876, 0.948, 0.958
     - not measured
     - not measured
   * - and (a) release on reads in flight
     - 0.901, 0.944, 0.972, 0.958
     - not measured
     - not measured
   * - and stores that pass an empty queue free the read port, lookahead of
       eight incidences, dispatch held per lane, oldest row first
     - 1.000, 0.988, 0.974, 0.971
     - 0.948
     - 0.948
   * - and (c) a third register per bank
     - 1.000, 1.024, 1.027, 1.008
     - 1.000
     - 0.977
   * - the same without the port freed for passing stores and without the
       per-lane dispatch hold (the design)
     - 1.000, 1.024, 1.027, 1.008
     - 1.000
     - 0.977

With three registers, freeing the port for stores that pass an empty queue
and holding dispatch per lane raised no figure, so both were taken out again.
Without the lookahead of (b), the lowest stage-2 figure over the seeds fell to
0.977, and without the release of (a) to 0.979, so both stay.

.. list-table:: Read port while both stages run, seed 1, share of the cycles, mean of the four banks
   :header-rows: 1

   * - Overlapping tile
     - Stage-1 reads
     - Unused reads of stores
     - Stage-2 reads
     - Store beats without a read
     - Idle
     - Updates held for stage 2
   * - one id, release 1.0
     - 0.0 %
     - 5.6 %
     - 68.6 %
     - 24.2 %
     - 1.6 %
     - 0.0 %
   * - one id, release 1.7
     - 0.0 %
     - 4.2 %
     - 93.4 %
     - 2.5 %
     - 0.0 %
     - 1.7 %
   * - two ids, release 1.0
     - 49.8 %
     - 1.4 %
     - 34.4 %
     - 14.1 %
     - 0.3 %
     - 0.7 %
   * - two ids, release 1.7
     - 49.5 %
     - 1.4 %
     - 45.3 %
     - 3.7 %
     - 0.1 %
     - 0.8 %
   * - three ids, release 1.0
     - 65.0 %
     - 0.7 %
     - 24.1 %
     - 9.5 %
     - 0.7 %
     - 2.0 %
   * - three ids, release 1.7
     - 65.2 %
     - 0.7 %
     - 25.7 %
     - 7.9 %
     - 0.5 %
     - 1.3 %
   * - four ids, release 1.0
     - 72.6 %
     - 0.7 %
     - 17.7 %
     - 8.8 %
     - 0.3 %
     - 2.1 %
   * - four ids, release 1.7
     - 73.5 %
     - 0.5 %
     - 15.9 %
     - 8.8 %
     - 1.2 %
     - 0.7 %

At ``n`` ids per vertex and per list, both stages at one incidence per cycle
fill each bank's read port exactly: stage 1 reads ``(n-1)/n`` of the slots,
since a first update stores, and stage 2 reads four beats for every ``4n``
incidences. With three registers stage 2 reads less than that share at three
and four ids, because more rows are captured as they are written, and stage 1
is held for it in under 2 % of the cycles.

With the third register the design of release 1.1 synthesized to 129,755
cells, 18% above the 110,000 for which sign-off was planned on this machine.
The third register accounted for about 11,000 of them: 2,048 data registers,
the vertex lanes' operand select from 48 beats in place of 32, and a third of
the issue unit's capture and release logic more. The clock gates on the row
stores saved 17,825 cells in release 1.3 (run record of area and power), and
release 1.7 synthesizes to 112,118 cells by the sign-off's count (run
``release-13``).
