Design review
=============

The plan was read against the requirements by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was shown
with a concrete failing case, and the plan was changed before design work
started. Findings R1 to R13 come from the first reading, S1 to S5 from a second
reading of the plan. The last column names the test or run that covers the
finding. Bench runs are named by their plusarg (``+test=NAME``), and the Murphi
models are described in the model-checking notes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A hub hyperedge recurs back to back in one lane. An update reads beat 0
       while the previous update's write of that beat has left the adder and is
       held in no register, so the earlier update is lost. With one idle cycle
       the read and the write meet at one edge, where the macro returns X.
     - high
     - Each lane keeps its last two writes in a write history. The forwarding
       compare covers A1 to A3 and the history, newest first.
     - Lane model (rows recurring after 4, 5 and 6 cycles); ``hub`` with 0, 1
       and 2 cycle bubbles.
   * - R2
     - One-entry lane inputs behind in-order dispatch. Banks 0,0,1,1,2,2,3,3
       take 20 cycles for 8 incidences.
     - high
     - Lane input queues of at least four entries, pointing into a shared row
       pool. The evenly spread trace is defined per four consecutive
       incidences.
     - ``workload``: both stage figures at 0.95 or more.
   * - R3
     - Stage-2 row fetch and stage-1 read-modify-write share each bank's read
       port. Either stage 1 loses throughput or hand-off grows to hundreds of
       cycles.
     - high
     - The stage-2 row pool tracks each bank's next hyperedge and captures the
       stage-1 write stream. The bank is read only for a row written before
       tracking began.
     - ``banded``: stage-1 rate and hand-off.
   * - R4
     - Ready inputs registered at the port let a row or a response be sent
       twice.
     - medium
     - ``m_vout_tready``, ``s_axil_bready`` and ``s_axil_rready`` only hold their
       output registers.
     - ``stalls`` with ready held high and with random stalls, under protocol
       assertions.
   * - R5
     - A read and a write of one beat at the same edge. The read data lands one
       edge later and overwrites the captured write with stale data.
     - medium
     - A per-beat captured bit discards read data for a beat that a write at or
       after the read's sampling edge has supplied.
     - Capture model; ``capture`` (hyperedge switch swept against a hub).
   * - R6
     - The prefetch register read the next hyperedge before its stage-1 writes
       and did not capture them, so e1 of e0 = {v0, v3}, e1 = {v1, v2} was
       sent stale. The count copy had the same race.
     - high
     - Capture starts at the edge at which the first read is sampled, for the
       row and for the count copy.
     - ``capture``: the directed tile, and a hub promoted at each write phase.
   * - R7
     - The tile size was sampled at reset exit, before software could write it.
       Size 0 never produced a last row.
     - high
     - A write of ``TILE_SIZE`` arms the next tile. Size 0 or above 128 is
       refused with SIZE_ERR.
     - ``arming``; ``lite_reset``.
   * - R8
     - "Count equals degree" hangs on inconsistent input, and id 130 aliases
       onto hyperedge 2.
     - high
     - Release when the count reaches the degree, or when stage 1 is finished.
       Mismatch and ids at or above the tile size set flags.
     - ``errors``: degree too high and too low, ids 130 and 255.
   * - R9
     - A sizing rule that picks 3 lanes caps each stage at 0.75.
     - high
     - ``LANES`` is 4, or 2 above 110,000 cells. Three is not built.
     - Cell count of the first synthesis; ``workload`` figures.
   * - R10
     - A reset registered at the port reaches the logic two edges later while
       ready is still high, so a beat enters a buffer that is being cleared.
     - medium
     - Ready and valid output registers are reset from the port register one
       stage ahead and released after the last replica.
     - ``core_reset`` and ``lite_reset``, each with an access in the first cycle
       after the reset ends.
   * - R11
     - The south macro row needed 202.9 um in a 185 um die.
     - high
     - The lane channel width is derived from the core width, the same in both
       rows.
     - Floorplan stage and the floorplan check.
   * - R12
     - Scan ports timed against the core clock in functional mode fail by about
       180 ps, because ``scan_out`` comes from a functional flop.
     - medium
     - Scan ports are timed in shift mode only. ``scan_out`` is gated by
       ``scan_en`` and is constant in functional mode.
     - Functional-mode timing with no unconstrained endpoint (sign-off
       ``constrained``).
   * - R13
     - The kit gives no resistance for M8 and M9, so the flow's drop analysis
       stops or sees a lossless grid.
     - medium
     - The flow's own analysis uses 0.401 ohm per square on M8 and M9, as an
       estimate. Strap width, pitch and cuts are derived from the 3% budget.
     - Drop analysis on the placed database, then sign-off ``ir``.
   * - S1
     - A stage-2 row register is reloaded while vertex-lane queue entries still
       point to it, so a vertex takes the next hyperedge's row. Holding the
       register with ``s2_stall`` would deadlock.
     - high
     - A row register's beat is reused only after every queued incidence
       that points to it has read that beat (beat by beat since the
       throughput change). ``s2_stall`` blocks new issue only.
     - Capture model; ``capture`` (low-degree hyperedges back to back).
   * - S2
     - The end-of-tile release fires while ids of the last vertex are still on
       their way, so a legal tile sets DEGREE_ERR.
     - high
     - The fallback release waits until all ``N`` id packets are taken and
       dispatched and every stage-1 queue and pipeline is empty.
     - ``errors``: ids 30 cycles after their row, no flag allowed.
   * - S3
     - A hyperedge completed before tracking began is issued before its bank
       read has returned.
     - high
     - Release needs the count condition and every beat of the row register
       valid.
     - Capture model; ``capture`` (hyperedge completed long before its turn).
   * - S4
     - Tracking reads take read slots that stage 1 needs, so an overlapping
       degree-8 trace runs stage 1 at 0.89.
     - medium
     - Tracking reads use read slots that the lane does not need.
     - ``workload`` (overlapping degree-8 trace).
   * - S5
     - A ``TILE_SIZE`` write during a core-only reset is answered OKAY but its
       arming is lost.
     - medium
     - Writes are held off while the core is in reset.
     - ``core_reset`` (write during and in the first cycle after the reset).

Outcome of the second reading
-----------------------------

The cases of the second reading were in hand before the RTL was written, so
the RTL was built with their fixes, and each was then run on the design as it
stands.

.. list-table::
   :header-rows: 1

   * - Id
     - Outcome
   * - S1
     - Built in: two row registers per bank, each reused only after its last
       queued incidence has read beat 3. The capture model finds the fault
       without the guard, and ``capture`` passes. The throughput change hands
       a register over beat by beat under the same guard for each beat (C1 to
       C4 below).
   * - S2
     - Built in: the fallback release waits for all ``N`` packets, their
       dispatch and empty stage-1 queues and pipelines. ``errors`` with ids 30
       cycles after their row passes with no flag.
   * - S3
     - Built in: release needs every beat of the row register present. The
       capture model finds the fault without it, and ``capture`` passes.
   * - S4
     - Built in: tracking reads take idle and first-update read slots. The
       overlapping degree-8 trace in ``workload`` runs stage 1 at 1.022 and
       stage 2 at 1.003 incidences per cycle.
   * - S5
     - Fixed. Writes were held off while the core was in reset, but a size
       write taken at the edge at which the core's logic entered reset was
       answered and its arming dropped. The core's copy of the arm toggle now
       holds while the core alone is in reset, so that write arms its tile
       when the core runs again. ``core_reset`` sweeps a size write across the
       edges of the reset.

Review of the throughput change
-------------------------------

After the RTL freeze, stage 1 ran at 0.815 incidences per cycle with one id per
vertex, and stage 2 at 0.43 to 0.82 on evenly spread lists of one and two ids.
The change that followed grew the stage-1 row pool, let a list header carry
the list's first ids, and handed each stage-2 row register to its next row beat
by beat. The changed plan was read against the requirements by one reviewer
who had no part in it and was given only the requirements and the plan.
Findings C1 to C9 are that reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A list of one id whose vertex lane is idle, followed by a list whose
       row was never written. The lock, registered a cycle ahead, misses the
       incidence still in the issue register, so the register's beats are
       zero-filled before the incidence reads them.
     - high
     - The issue register locks every beat of its row, and the lane locks
       and read holds cover an incidence entering the issue register.
     - ``capture``: twelve tiles, one for each row register, each list of one
       id followed by a never-written row three rows on.
   * - C2
     - Lists of one id reuse a register every 8 cycles, and its turnaround is
       longer. A third register per bank costs about 10,000 cells.
     - high
     - In release 1.0 none within the cell budget: early bank reads raised the
       figure from 0.718 to 0.864 after stage 1. Release 1.1 releases a list on
       reads in flight and has a third register per bank (D1 to D13): 1.000.
     - ``spread``
   * - C3
     - A stage-1 write lands on a never-written row's beat at the edge at
       which the beat unlocks, and the zero fill overwrites it.
     - medium
     - The zero fill skips a beat with a write at the same edge, and that
       write clears the zero flag.
     - ``capture``: the only update of the next row swept from 8 cycles
       before to 8 after the list's header (a fault that lets the zero fill
       win is caught by one tile of the sweep).
   * - C4
     - Tracking reads of locked beats return while the beats are still
       locked, are refused, and are never asked for again, so the list hangs.
     - medium
     - A read is requested only for a beat that the read hold has freed, and a
       refused read is asked for again.
     - ``capture``: a full vertex queue while the next row's last update
       arrives, under the watchdog.
   * - C5
     - A list that issues no incidence (an empty list, or one whose ids are
       all out of range) never hands its register over, and the stream hangs.
     - medium
     - The hand-over follows the parser's end of the list, not an incidence.
     - ``errors``: an empty list, a list of out-of-range ids, and a list
       ending in a beat of one out-of-range id, each followed by its
       register's next list.
   * - C6
     - With one-beat lists, "the beat after the first id beat" is the next
       list's header, taken before the release, so a hand-off measured at the
       ports from that text is wrong.
     - medium
     - The interface counts to the second beat after the hyperedge's header.
     - ``handoff``: a tile of one-beat lists, 11 cycles on every
       hyperedge.
   * - C7
     - The cells of the change were never added up, and the margin to the
       budget is smaller than the spread between synthesis runs.
     - medium
     - Each step was synthesized. The design has 114,764 cells, about 4% over
       the planned 110,000, which the README states.
     - Synthesis of each step (microarchitecture notes)
   * - C8
     - A header without ids and without ``tlast`` costs an unpack cycle if
       every header goes to the unpack register, and a sender that drives
       ``tkeep`` all ones on headers now sends six ids.
     - low
     - A header goes to the unpack register only when ``tkeep[7:2]`` is not
       zero. The integration notes state the ``tkeep`` rule for the sender.
     - ``capture``: 128 lists of three ids as an empty header and one id
       beat, 1.008 incidences per cycle; integration notes.
   * - C9
     - The release rule as worded lets a list go with locked beats.
     - low
     - The rule reads: every beat present, and the count reaching the degree
       or stage 1 finished.
     - ``capture``, ``spread``

Review of the release on reads in flight
----------------------------------------

Release 1.0 left stage 2 at 0.734 to 0.864 incidences per cycle on four of the
eight evenly spread traces. The change releases a list while bank reads of its
row are in flight, gives those reads the read port ahead of need, and (after
this reading) gives each bank a third row register. The plan of the release on
reads in flight, with two registers per bank, was read against the
requirements by one reviewer who was given only the requirements and the
changed plan, and who worked four cases through it edge by edge: a one-id list
whose incidence waits as long as the vertex queue allows, a register reused
while its old row is still read, a list released while stage 1 writes its row,
and tile end and reset during a hand-over. Findings D1 to D13 are that reading.
Where a finding is about the plan's wording and the RTL already held the rule,
the column Fix says so.

The bound checks named below are those of the verification manual (Bound
checks). The operand check tests every stage-2 operand load of every run
against the row that its beat holds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A one-id list whose incidence waits ``w = 3``: the next row's beats
       land at the edges at which the old incidence loads the old beats, so
       the spacing of 8 holds with no margin. The plan's "a queue of four
       bounds ``w`` at 3" is false: ``w`` reaches 12 behind three entries.
     - medium
     - Wording. An operand register samples the beat before the landing edge,
       so the old value is loaded. The notes now give ``w`` as measured (0 to
       3 on the spread run) and the queue's bound of 12; with three registers
       a one-id list reuses a register every 12 cycles.
     - Operand check in every run; ``stalls`` fills the vertex queues
       (2,228 incidences pushed to the third or fourth place).
   * - D2
     - The read hold had no "or pushed" clause for the third and fourth
       queue places, so a new row's beat 0 could land under an old load.
     - high
     - Wording. The vertex lane holds all four beats for an incidence pushed
       behind the second place, as for one already there. The hold table
       now says so.
     - Operand check in every run, with 459 to 2,228 pushes to the third or
       fourth place in ``workload``, ``capture``, ``errors`` and ``stalls``.
   * - D3
     - A never-written row whose first write the old row's lock keeps out:
       the zero fill would make the beat present and the re-read would be
       discarded, so the row goes out as +0.0 with no flag.
     - high
     - Wording. A write that the lock keeps out cancels the beat's pending
       zero fill, and the beat is read from the bank once it is free. The
       notes now state this rule.
     - ``capture``: the only update of the next row swept across the
       list's header (review case C3); zero-flag and operand checks; the
       capture model's dirty-bit runs.
   * - D4
     - Release on stage 1 finished while the row's last update is still
       being written.
     - none
     - Stage 1 is finished only with no update in RA to A3, so every write is
       made by the decision edge.
     - ``spread`` (after stage 1), ``capture``.
   * - D5
     - An update after the list's release gives its vertices a mix of
       values.
     - medium
     - None needed. ``DEGREE_ERR`` is set, and the interface specification
       leaves those vertices' results undefined.
     - ``errors``: a late update, with the flag.
   * - D6
     - A write kept out while a read of its beat is in flight ends the
       flight; a release resting on such a flight would need three reads in
       two port slots, so it cannot happen.
     - low
     - None needed. A kept-out write ends the flight in the same cycle, and
       the release waits for the re-read.
     - Capture model (release on reads in flight, with early read refusal).
   * - D7
     - Tile end and core reset during a hand-over: the state of the row
       registers and their per-beat bits after either is not stated.
     - medium
     - Wording. Reset and tile start set every register idle and clear its
       flight bits and its wait to move on. The notes now state this.
     - ``core_reset`` (reset swept across a running tile), every run's tile
       sequence.
   * - D8
     - A flight bit left set when the register moves on would stop the next
       row's read or count it in flight.
     - medium
     - Wording. Flight bits are cleared at the init edge, and a beat that
       becomes present ends its flight.
     - Operand check in every run; capture model.
   * - D9
     - The move-on rule for an empty list, which has no last incidence.
     - medium
     - Wording. The register moves on once the empty list is released and its
       one issue cycle has passed.
     - ``handoff`` (an empty last list), ``capture`` (empty headers and the
       release of an empty list 0), ``errors`` (an empty list of degree 0).
   * - D10
     - The lookahead "``d`` times the degree below 8" gives lists of eight
       ids or more no lookahead.
     - medium
     - The next list's register is always urgent.
     - ``workload``: the degree-8 trace keeps 1.003 to 1.013 in stage 2;
       ``hub`` passes.
   * - D11
     - The notes contradicted themselves on stores that pass an empty
       queue, the new path through the written-bit lookup had no timing
       figure, and the per-lane dispatch hold was overstated.
     - medium
     - With three registers neither change raised a figure, so both were
       taken out and the text is as in release 1.0.
     - ``make measure-spread`` (microarchitecture notes, Measured
       throughput).
   * - D12
     - With two registers the lowest of eight trace seeds was 0.948 in both
       stages, below 0.95.
     - medium
     - A third row register per bank. Over the eight seeds stage 2 is now
       1.000 or more and stage 1 0.977 or more.
     - ``spread``; ``make measure-spread``.
   * - D13
     - Sentences no longer true: each beat read at most once, the bound on
       ``w``, two figure tables from different designs, the flight bit's
       meaning.
     - low
     - Wording, in the notes.
     - None needed.

Review of the bench's port rules
--------------------------------

For release 1.2 the testbench of release 1.1 was reviewed against the
requirements and the interface specification for port and register rules that
no run checked, in the order in which an integrator's system meets them.
Nothing was simulated for the review. Findings D14 to D23 are that review. Each
finding was then given a case or a check, in ``arming`` or in every run, or a
reason to stay open, and the interface specification was given the edges that
the checks need where it stated none (Tile sequence and Registers). The checks
are those of the verification manual (Testbench).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D14
     - ``STATUS`` was compared only where settled: never as 2h while one tile
       runs with nothing armed, never near a size write or the last row, and
       the poll of ``stalls`` masked it, so a ``BUSY`` that read "running and
       armed", a late fall of ``BUSY`` or a delay beyond three cycles passed.
     - medium
     - Every ``STATUS`` read is compared with the tile sequence's state after
       one of the three edges before it, and every ``FLAGS`` read must hold the
       flags of the tiles ended three edges before it.
     - Every run from its opening reset; ``arming`` (reads swept over a size
       write and over the last row, polls in mid tile, ``FLAGS`` at the first
       read after ``BUSY`` falls); the polled reads of ``stalls``.
   * - D15
     - Every tile held its last packet until its last row was taken and its
       last list until its last packet, so a tile that ends while its own
       last row or packet is still outside was never driven.
     - medium
     - The interface specification states that the result rows follow all
       ``N`` rows, packets and lists, and the bench checks it for every tile.
     - ``arming``: the last row and an empty last packet 120 cycles after every
       list, then a second tile; every run.
   * - D16
     - Payload, ``tkeep`` and ``tlast`` held their last values while valid was
       low, so a design that used them without their valid passed.
     - medium
     - ``arming`` drives random values or X on every input whose valid is low.
     - ``arming``, with X in the four-state simulator only.
   * - D17
     - No write or read was offered while the answer before it waited, so the
       rule of one outstanding access per direction was never exercised.
     - low
     - A size write and a ``TILE_SIZE`` read each offered while ``bready`` or
       ``rready`` holds the previous answer for eight register cycles.
     - ``arming``, under the AXI4-Lite checks.
   * - D18
     - No packet, and no list with id beats, ended with a beat of ``tkeep``
       zero and ``tlast``, as width converters send.
     - medium
     - Tiles in which every packet and every list with id beats ends with such
       a beat, packet ``N-1`` and list ``N-2`` included.
     - ``arming`` (two tiles), under the result, flag and end-of-tile checks.
   * - D19
     - A ``FLAGS`` clear never met the set of the same flag, so neither the
       same-cycle rule nor the edge at which a clear acts was seen.
     - medium
     - The set edges of ``VROW_LAST`` and ``ID_RANGE`` are given at the ports.
       A clear of each is swept over eight edges around its set.
     - ``arming``. ``SIZE_ERR``, ``DEGREE_ERR`` and ``HLIST_ID`` have no set
       edge at the ports and stay unswept.
   * - D20
     - Both resets were never asserted together in mid tile, nor released in
       either order.
     - medium
     - Both resets in mid tile, released register port first (``STATUS`` must
       read 4h, the held size write arms its tile once the core runs) and core
       first (the read is taken at register edge ``u+3``).
     - ``arming``, under the reset checks.
   * - D21
     - Writes used ``wstrb`` 4'hF and word addresses, apart from one
       ``TILE_SIZE`` write with 4'hE.
     - low
     - A size written through byte address 01h with ``wstrb`` 0001b, two
       ``FLAGS`` writes without ``wstrb[0]`` that must clear nothing, and a
       clear at byte address 0Bh.
     - ``arming``.
   * - D22
     - Refused sizes were written only while the core was idle.
     - low
     - Sizes 0 and 200 written while a tile runs and the next is armed.
       ``STATUS`` must read 3h, ``TILE_SIZE`` the armed size, and the armed
       tile must run with its own size.
     - ``arming``.
   * - D23
     - No run enters scan shift at the ports.
     - low
     - None in the bench: the RTL has no chains, which are stitched after
       placement.
     - Scan shift simulation through all 16 chains of the netlist
       (``scripts/scan_shift.sh``).

Two more findings came from the work on these checks and on the capture model
with three registers, and changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D24
     - A size write taken at the edge after the running tile's last row, with
       a tile already armed, reached the arm register at the edge at which the
       armed tile started, and the take one edge later cleared it: the tile
       ran with the earlier size, and the later one, answered OKAY and read
       back in ``TILE_SIZE``, armed nothing. Found by the port checks.
     - high
     - The tile control waits one edge while a size request lands, so the
       later size replaces the armed one (interface specification, Tile
       sequence).
     - ``arming``: a replacing size write taken from six edges before to the
       edge after the running tile's last row;
       ``tests/faults/size_write_lost_at_start.patch``.
   * - D25
     - A row register that moved on from row 29, 30 or 31 went idle with a
       5-bit row of 0, 1 or 2, and the idle state started a track of that row,
       which belongs to another register: wasted tracking reads at the end of
       every full tile, with no effect at the ports. Found while the capture
       model was given three registers.
     - low
     - Only a register's first row leaves the idle state.
     - Bound check ``own_row`` in the project's simulation;
       ``tests/faults/track_on_wrapped_row.patch``.

Review of the overflow-flag change
----------------------------------

Release 1.5 adds three overflow flags to ``FLAGS`` and is made as an ECO on the
routed database of release 1.4. The change request was read once against the
requirements, the interface specification, the RTL of the register block, the
adders and the drain, the scan scripts and the sign-off's rules for ECOs
(findings E1 to E4, fixed in the request). The change's interface
specification was then read by a reviewer who had only it and the requirements
(findings F1 to F5). Each fix is in the interface specification or in the ECO's
configuration, and the runs named are those of the verification manual
(Release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Goals on ``cells_added`` and ``nets_rerouted`` sized on the change alone
       fail once the same script adds spare cells and their ties, and the
       router moves nets that the change does not touch.
     - high
     - ``cells_added`` counts the change, the scan-link buffers, the spares
       with their ties and an allowance of 56 hold and repair buffers;
       ``nets_rerouted`` is recorded without a bound.
     - The goals of both ECO levels in sign-off.
   * - E2
     - New flops joined to the nearest chain make one chain 1,659 long beside
       chains of 1,652, and an unstitched spare scan flop breaks "every scan
       flop on a chain".
     - medium
     - The new flops are shared out so that the chains stay within one of each
       other. Spare flops are of a kind without scan, on no chain, and the
       chain rule names their prefix.
     - The floorplan and scan check on the ECO's DEF (chains 1,655 to 1,656)
       and the scan shift simulation of the ECO's netlist.
   * - E3
     - In a tile whose hyperedge gets more updates than its degree, stage 2
       can take its row before or after the extra update reaches infinity, so
       ``VSUM_OVF`` of a later vertex sum may or may not be set.
     - medium
     - ``VSUM_OVF`` and ``BF16_OVF`` are not defined in such a tile, and the
       model gives them as flags that may be set.
     - ``overflow``: count above the degree, with and without a stage-1
       overflow.
   * - E4
     - A vertex row that got no update in tile k+1 is sent as +0.0, but the
       drain still reads the bank's word from tile k, so a test at the rounding
       sets ``BF16_OVF`` for a zero row.
     - medium
     - A row sent as +0.0 sets nothing. The drain masks the test with the
       row's zero flag.
     - ``overflow``: a row left at 0x7F7F8000 by one tile, the flag cleared,
       the row unwritten in the next; ``tests/faults/bf16_flag_on_zero_rows.patch``.
   * - F1
     - Step 4 of the tile sequence waited only for the lists, so after an early
       release the last stage-1 update could overflow after row ``N-1`` had
       been taken, against the rule that a tile's flags are set before it.
     - high
     - Step 4 now waits for stage 1 to finish as well, which the RTL already
       did.
     - ``overflow``: one hyperedge of degree 1 given sixteen updates of
       2\ :sup:`124`.
   * - F2
     - A tile with a count below a degree sets ``DEGREE_ERR`` but keeps exact
       results, yet the first wording left ``VSUM_OVF`` and ``BF16_OVF`` open
       in every tile with ``DEGREE_ERR``.
     - medium
     - Only a count above the degree or an update after the release leaves the
       two flags open.
     - ``overflow``: count below the degree with a stage-2 overflow.
   * - F3
     - The edge that bounds ``BF16_OVF`` could be read as the first edge at
       which ``m_vout_tvalid`` is high or the first at which it is sampled
       high, so a clear just before the last row had two outcomes.
     - medium
     - Edge ``L`` is defined once, as the edge after which ``m_vout_tvalid`` is
       first high with the row, and the flag is set by ``L+1``.
     - ``overflow``: reads from ``L-1`` to ``L+4`` and clears from ``L-7`` to
       ``L+4``.
   * - F4
     - A ``FLAGS`` clear taken at register edge ``t+1`` of a register port
       reset had no stated outcome.
     - medium
     - Every write taken at ``t+1`` acts, and only its answer is dropped.
     - ``overflow``: a clear at ``t+1`` of a register port reset.
   * - F5
     - A second tile with a count above its degree found ``DEGREE_ERR``
       already set, and "a later tile is unaffected" suggested that its
       overflow flags read 0.
     - low
     - The open flags follow the tile's own degree errors, and sticky flags keep
       what an earlier tile set until cleared.
     - ``overflow``: two such tiles back to back, then a clear and a clean
       tile.

Reset faults of release 1.5
---------------------------

Two faults at the ports after a reset were found in release 1.5's RTL and are
mended in release 1.6. Neither changes the architecture. The interface
specification's open outcomes around the resets were made definite at the
same time (Resets, Registers).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A tile of size 3 runs, a write of 17 to ``TILE_SIZE`` is offered, and
       ``s_axil_aresetn`` falls with the master's valids after the edge that
       raised the readies. At the next edge the write acts without a
       transfer: ``ARMED`` reads 1 and a tile of 17 rows follows. A withdrawn
       ``FLAGS`` write clears flags.
     - high
     - A write is taken only where both valids and both readies are high, and
       ``bvalid`` and ``rvalid`` rise only for a taken transfer.
     - ``lite_reset``: the reset at each of twelve edges around a size and a
       flags write, for three masters;
       ``tests/faults/write_taken_on_ready_alone.patch``.
   * - G2
     - A power-up state leaves a vertex lane's queue count at 0 and its pipe
       idle, so its clock gate stays off through the core reset and its beat
       counter keeps 1. The first tile's result rows carry beats that were
       never written.
     - high
     - Reset enables the vertex and edge lanes' clock gates.
     - ``power_up`` from a start of zeros in vertex lane 3 and edge lane 1;
       ``tests/faults/vertex_lane_gate_off_in_reset.patch`` and
       ``tests/faults/edge_lane_gate_off_in_reset.patch``.
