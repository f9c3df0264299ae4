Verification
============

``hexham_hae`` is verified at its ports by one self-checking testbench,
``hexham_hae_tb`` in ``tb/hexham_hae_tb.sv``, against the reference model in
``tb/hae_ref_model.sv``. Both were written from the interface specification
alone, without reference to the RTL's internals. Every result row is compared
with the model bit for bit, and the protocol of all five interfaces is checked
in every cycle. The bench has twelve runs, selected by ``+test=NAME``, and
takes ``+seed=N`` (default 1) and ``+period_ns=T`` (default 0.952). It
instantiates the design as ``dut`` with its default parameters and uses no DPI,
no files and no signal inside the design. Every run is at 0.952 ns at both
sign-off levels, except the workload run that gives the 1.2 GHz grade's power,
which the grade's configuration passes ``+period_ns=0.833``; the bench counts
in cycles, so no throughput figure depends on the period.

Reference model
---------------

The package ``hae_ref_model`` holds the number formats and the class
``hae_tile_model``. The model takes one tile as the beats of the three input
streams and computes its result rows and flags. It has no notion of time.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - ``bf16_widen``
     - appends 16 zero bits
   * - ``fp32_add``
     - the sum table of the interface specification. Two normal operands are
       added exactly on a 280-bit grid of the smaller exponent and rounded once
       to 24 bits, ties to even, so the result needs no guard or sticky
       shortcut. Results of 2\ :sup:`128` or more become infinities and results
       below 2\ :sup:`-126` become zeros of the sum's sign.
   * - ``bf16_round``
     - round to nearest, ties to even. NaN gives 0x7FC0, and a zero exponent
       field gives a zero of its own sign.
   * - ``hae_tile_model``
     - parses the packets of ``s_vinc_`` (kept bytes from byte 0 upwards) and
       the lists of ``s_hlist_`` (kept bytes of the header from byte 2 upwards,
       then those of the beats that follow), applies stage 1 in packet and byte order and
       stage 2 in list order, stores the first update of a row and adds the
       later ones, uses +0.0 for a hyperedge that received no update, and sends
       +0.0 for a vertex that received none

The model sets ID_RANGE for an id at or above the tile size on either stream,
HLIST_ID for a header id other than the expected hyperedge, VROW_LAST for a
``tlast`` on any row but the last or a last row without it, and DEGREE_ERR for
a hyperedge whose header degree differs from its count of in-range stage-1
ids. The release rule enters the model only through that comparison: a tile
whose counts equal their degrees must come out exact whatever the order in
which the two stages run. The rows of vertices listed for a hyperedge whose
count ends above its degree are marked undefined, and the bench then checks
their ``tlast`` but not their data. A count below the degree is released once
stage 1 is finished, so the rows of its vertices are compared like any other.

The adder and the rounding were compared with IEEE single-precision addition
in numpy, with subnormal operands and results set to zero of their own sign and
NaN replaced by 0x7FC00000, on 200,000 sums and 100,000 roundings that favour
special values, equal and distant exponents, cancellation, and the edges of the
normal range. They agreed on every case. The comparison is not part of the
repository.

Testbench
---------

The clock period is taken from ``+period_ns``. The bench drives ``lite_phase``
high in every second cycle and derives the register clock edges from it as the
interface specification defines them: a core edge is a register edge when
``lite_phase`` was sampled high at the edge before. Inputs change at falling
edges, and register port inputs only after a register edge. The checks take
every output as it stood at the falling edge before each rising edge, which is
the value that the design's own registers see.

Stimulus comes from a generator seeded by ``+seed``. Runs whose threads share
it only in a fixed order give the same traces in both simulators. In
``stalls`` the register polling draws from it beside the streams, and the run
takes 23 tiles in both simulators but 20,811 cycles in the four-state one and
18,711 in Verilator; ``lite_reset`` differs by two cycles. The order of
threads within a time step, which the two simulators need not share, is the
likely cause; it was not traced. A tile is built as a list of beats for each input
stream, each beat with its own pacing: idle cycles before it, a wait for a beat
of another stream to be taken, or random idle cycles. The beats of a tile are
offered as soon as the tile is queued, so the design must itself hold them off
until the tile's size write is taken and the previous tile has sent its last
row. The last list of a tile is offered only after the tile's last packet has
been taken, and the last packet only after the last row, because the
specification does not say what becomes of a tile's own beats if it drains
before they are taken.

In every run a list header carries none of the list's ids, as many as it can
hold (up to six), or a random number in between, chosen anew for each list
unless a run fixes it. Lists of up to six ids are therefore often a single
beat, and longer lists often start with a header that holds no ids. The header's
``tkeep[1:0]`` and its unkept bytes are random, except in the three-id tile
of ``capture``, whose headers all carry ``tkeep`` 8'h03. In the random tiles the header's
ids stand in random bytes, and now and then a full header is followed by an
empty beat with ``tlast`` instead of carrying ``tlast`` itself.

The flags are followed by a sticky copy in the bench. Flags of tiles that have
sent their last row must be set, flags of tiles still in flight may be set, and
no other flag may be. After a check the bench clears what it may with a write
of ones and reads ``FLAGS`` again.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - result rows
     - every row equal to the model, ``tlast`` on row ``N-1`` only
   * - tile order
     - no beat of a tile taken at or before the edge at which its size write is
       taken, nor before the previous tile's last row
   * - stream protocol
     - ``m_vout_tvalid``, ``tdata`` and ``tlast`` unchanged until taken, and the
       same on the bench's own streams
   * - end of a tile
     - from the edge after the beat that ends packet ``N-2`` on ``s_vinc_``, or
       list ``N-2`` on ``s_hlist_``, up to the tile's last beat on that
       stream, ``tready`` is never high at two edges in a row
   * - AXI4-Lite
     - The address and data of a write are taken at the same register edge. No
       second write or read is taken before the first is answered, and no answer
       comes without a request. ``bvalid``, ``bresp``, ``rvalid``, ``rdata`` and
       ``rresp`` stay unchanged until taken. Listed addresses answer OKAY, others
       SLVERR with a read of 0, and ``TILE_SIZE`` reads the last accepted size.
   * - unknown values
     - after the first reset, no X on the ready and valid outputs, on the data
       and responses while valid, or on ``scan_out``, which must read 0
   * - core reset
     - with ``rst_n`` first sampled low at edge ``t`` and high at ``u``, the
       three input ``tready`` and ``m_vout_tvalid`` are low at edges ``t+2`` to
       ``u+2``. No write is taken at a register edge after ``awready`` was set
       at or after ``t+3`` while the reset lasted.
   * - register port reset
     - with ``s_axil_aresetn`` first sampled low at register edge ``t`` and
       high at ``u``, the five ready and valid outputs are low at register
       edges ``t+2`` to ``u+2``, and answers still open at ``t+2`` never come
   * - closed streams
     - from the edge after a tile's last beat on a stream, and after the reset
       that opens a run, ``tready`` of that stream is low up to edge ``S+2`` of
       the next tile
   * - end of the input
     - no result row of a tile before its last beat on each of the three
       streams has been taken
   * - ``STATUS``
     - a read taken at edge ``R`` returns the timeline's state after one of the
       edges ``R-3`` to ``R``
   * - ``FLAGS``
     - a read taken at edge ``R`` holds the flags of every tile whose row
       ``N-1`` was taken by edge ``R-3`` and which were not cleared since
   * - degree above the count
     - a row listed for such a hyperedge that differs from the model is also
       reported as such
   * - watchdog
     - a run fails after 6,000 cycles without a transfer on any port, or after
       400,000 cycles in all

The stream, ``STATUS`` and ``FLAGS`` checks follow a timeline of the tile
sequence built from port events alone, as the interface specification gives
its edges: a tile is armed at the edge after its size write is taken, starts
at the later of two edges after that write and two edges after the previous
tile's row ``N-1``, shows ``ARMED`` until the edge after its start and ``BUSY``
until the edge after its own row ``N-1``. The timeline runs from the reset of
both domains that opens every run until any later reset. Without it the stream
check keeps a stream closed only up to four edges after the closing tile's row
``N-1``. The ``STATUS`` check is as wide as the specification's delay of three
cycles, while this design answers with the state after edge ``R-1``.

A run prints ``BENCH PASS`` or ``BENCH FAIL`` as its last line, and stops at
the tenth error. Each error names the cycle, the tile, the row and the first
element that differs, or the rule that was broken.

Runs
----

Results are those of the RTL committed with this bench, in Verilator and in the
four-state simulator, with seed 1. The runs also pass with seeds 2 to 9 except
where noted.

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 26

   * - Run
     - Covers
     - Finding or case
     - Result
   * - ``workload``
     - Four tiles of 128 at full rate on every stream: a random evenly spread
       trace of degree 8 on both stages, the overlapping trace (vertex ``v``
       in hyperedges ``v`` to ``v+7`` modulo ``N``), the same shifted so that
       hyperedges complete in order and the stages overlap (``v-7`` to ``v``),
       and a uniformly random trace. A fifth tile has lists of two, two and
       four ids in turn, evenly spread, whose hyperedges are all complete before
       the lists arrive. A sixth tile, the in-order trace with lists of one
       id, has four ids to a vertex. Three updates of every hyperedge come
       first, evenly spread, and the last updates follow in hyperedge order, so
       that the hyperedges complete in order at one per cycle, and every list
       holds one vertex. Fails if any stage of the three evenly spread traces
       or of the in-order trace with lists of one id, or stage 2 of the short
       lists, is below 0.95.
     - R2, R9, S4
     - pass, at 1.022 and 1.013 incidences per cycle, 1.022 and 1.003 or
       better on both overlapping traces, 1.009 on the short lists, and 1.020
       and 0.984 on the in-order trace with lists of one id
   * - ``handoff``
     - Three tiles (32, 24 and 24) in which each packet completes one
       hyperedge with its id in byte ``v mod 8`` and packets come 40 cycles
       apart, so the intake and the issue are otherwise idle. The lists are
       offered in advance, and the last one starts with a header without ids
       so that a second beat follows its header. In the third tile every list
       but the last is cut to six ids and sent as a single beat, so the
       measured beat is a later list's header or second beat. Every hyperedge
       of all four lanes is measured. Fails above 13, and below 1, where
       ``s_hlist_`` took the second beat after a header before that hyperedge
       was complete.
     - hand-off target, C6
     - pass, 11 cycles on every hyperedge, single-beat lists included (9 of
       32, 9 of 24 and 23 of 24 lists are a single beat)
   * - ``hub``
     - A hub hyperedge in every packet and vertex 0 in every list, one id of
       each other bank beside it, with 0, 1 and 2 idle cycles between hub
       updates on the input streams and a tile of mixed gaps. In stage 2 the
       gap is set between headers, wherever the list's ids stand. Checks at
       the ports that the hub recurs every 4, 5 and 6 cycles in both stages.
     - R1
     - pass, with hub updates every 3.84, 5.03 and 6.05 cycles in stage 1
       and 3.87, 5.02 and 6.02 in stage 2
   * - ``banded``
     - Two tiles of 128, evenly spread and of degree 8, whose hyperedges
       complete nearly in order, so tracking reads meet stage-1 traffic. Fails
       if stage 1 falls below 0.95, or if a hand-off under this contention
       exceeds 64 cycles or is below 1.
     - R3
     - pass, with stage 1 at 1.020, stage 2 at 0.942 and 0.943, and a
       hand-off under contention of 46
   * - ``capture``
     - The tile with e0 = {v0, v3} and e1 = {v1, v2}, the same with e4 and e5
       in place of e1, and with the ids held until the lists arrive. A hub
       updated every four cycles in lane 0 while hyperedge 0's list is offered
       one cycle later in each of eight tiles, so the row register moves to the
       hub at every write phase (checked at the ports). Hyperedge 0's id
       stands in the header in all eight tiles or in none. Hyperedge 4 complete
       long before its turn while lane 0 is busy. Complete hyperedges of degree
       1 and 2 issued back to back with their lists piled on one vertex lane.
       Eight tiles, for ``s`` from 0 to 7, in which hyperedge ``s+8`` is
       complete before the list of ``s`` is issued and four hubs keep its
       bank busy. Its list must be released within 64 cycles of the previous
       list's last beat, after which its header is offered at once. Lists of
       two ids, evenly spread, on complete hyperedges, which fail below 0.95.
       Eight tiles, for ``s`` from 0 to 7, in which, after stage 1, the list
       of ``s`` holds one vertex whose lane is idle and ``s+8`` was never
       written. 51 tiles with the stages overlapping, in which the list of
       ``e`` holds one vertex queued behind one to three incidences of the
       list before, and the only update of ``e+8`` is offered on ``s_vinc_``
       so that it is taken from 8 cycles before to 8 cycles after ``e``'s
       header, in steps of one cycle. The run prints the offsets seen at the
       ports. A tile of 128 lists of three ids, each a header with ``tkeep``
       8'h03 and no ``tlast`` and one id beat, after stage 1. Then 46 small
       tiles that drive the counterexamples of the capture model, listed
       below. Then 24 tiles of reads in flight, two for each row register, and
       72 tiles of refused reads, six for each row register, described below.
       The hand-over tiles were written for two row registers per bank, and
       with three they no longer reach the hand-over that they name. Last, 154
       tiles that repeat them with the next row three rows
       on, each group followed by a flag check (Hand-over tiles with three
       registers).
     - R3, R5, R6, S1, S3, C1, C3, C4, C8
     - pass, the busy-bank lists released 3 cycles after the list before
       (8 in the three-register tiles), lists of two ids at 1.000, lists of
       three ids at 1.008
   * - ``errors``
     - Degree too high, degree too low with and without an update after the
       release, ids 130 and 255 on both streams (size 128), ids just beyond
       the size (size 32), a header id mismatch, a ``tlast`` on a middle row
       and a last row without it, each followed by a flag check. A legal tile
       whose last packet comes 60 cycles after the one before and 30 cycles
       after its row while stage 2 waits for hyperedge 120, with no flag
       allowed. Three tiles of lists that issue nothing, each followed eight
       lists later by one that does: an empty list of degree 0, a single-beat
       header whose only ids are at or above the size, and six ids in the
       header followed by a beat that holds only id 255. One tile has its
       lists after stage 1. The quiet lists are hyperedges 0 to 7, on
       registers 0 and 1 of their banks, and with three registers each
       register goes on to the list twelve hyperedges on, which issues. An
       ordinary tile after them. A tile whose lists are offered one at a time
       after stage 1, so that each is released as its header arrives, in
       which hyperedge 4 has one update and degree 3 while hyperedges 8 and
       12, the other rows of its bank, have three updates and degree 3, so
       that another row register of the bank holds a count equal to the
       degree. It is drawn from a copy of the trace generator and run fourth,
       and the tiles after it keep their traces. Last, after a reset of both
       domains, the six tiles of counts above 255 (Counts above 255).
     - R8, S2, C5
     - pass
   * - ``arming``
     - A size of 100 written in the first register cycle after both resets
       gives 100 rows. Sizes 0 and 129 are refused with SIZE_ERR and nothing
       starts, a write without ``wstrb[0]`` arms nothing, and upper data bits
       are ignored. Unlisted addresses, ignored address bits and a write to
       ``STATUS``. A size written during a running tile, two sizes written
       before the next tile starts, and a read of ``TILE_SIZE`` beside a
       write. With every flag set, writes of 1Fh to ``STATUS``, to an unlisted
       address and to ``TILE_SIZE`` must leave every flag set. Then the port
       rules of the tile sequence and of the register port, which also run
       alone as ``+test=ports`` after a reset of both domains, with the
       payload, ``tkeep`` and ``tlast`` of every input random or X while its
       valid is low. Two tiles with degrees above the count in every lane and
       on a hyperedge never written, with ``FLAGS`` read as soon as ``STATUS``
       shows the tile ended. ``STATUS`` polled from before a size write to an
       idle core, and read from 5 edges before to 4 edges after a tile's last
       row, with and without the next tile armed. A size write that replaces
       the armed size, taken from six edges before to the edge after the
       running tile's last row. The next tile's beats
       offered for 100 cycles after a tile ended and before its size write, a
       tile whose last row and empty last packet come 120 cycles after every
       list was offered, and tiles whose packets and lists end with a beat of
       ``tkeep`` zero, with ``STATUS`` polled throughout. Clears of
       ``VROW_LAST`` and of ``ID_RANGE`` swept over eight edges around the edge
       that sets the flag. A size written through byte address 01h with
       ``wstrb`` 0001b, ``FLAGS`` written without ``wstrb[0]`` and cleared at
       byte address 0Bh, sizes 0 and 200 refused beside an armed tile, and a
       write and a read offered while the answer before them is held. Both
       resets in mid tile, released in either order, with a size write and a
       ``STATUS`` read offered at once.
     - R7, D14 to D22
     - pass. ``STATUS`` shows ``BUSY`` to a read taken one edge after the last
       row and 0 from the second edge, so its delay is one cycle. Each flag
       stays set when its set edge is at or after the clear's edge and is
       cleared one edge before.
   * - ``core_reset``
     - ``rst_n`` alone in stage 1 and 2 with all input streams busy, and again
       while rows drain with the next tile armed. A size write held off while
       the core is in reset, and a size write swept over eight edges around the
       start of a reset (taken at or before ``t`` it is cleared, later it arms
       its tile after the reset). Stream beats and a register read in the
       first cycle after the reset, and a one-cycle reset pulse in stage 2.
     - R7, R10, S5
     - pass
   * - ``lite_reset``
     - ``s_axil_aresetn`` alone in mid tile with a read answer held by
       ``rready`` low and a write answer held by ``bready`` low. The running and
       the armed tile go on and the core's flags stay. A read in the first
       register cycle after the reset must be taken at register edge ``u+3``. A
       size write swept over eight edges around a register port reset must arm
       its tile whenever its address and data were taken. Then the 72 cases of
       a register port reset around an offered write (Reset cases).
     - R7, R10
     - pass
   * - ``stalls``
     - Six tiles of random size and shape with random idle cycles on the three
       input streams, ``m_vout_tready`` low half the time, random ``bready``,
       ``rready`` and address-to-data skew, and ``STATUS`` and ``FLAGS`` polled
       throughout. Then, with every ready held high, the smallest and largest
       tiles: size 1 with repeated ids, with an empty packet and with a sparse
       ``tkeep``, size 2, and size 128 random, evenly spread and with twelve
       ids to a vertex. Last, nine tiles with the stages overlapping in which
       the list before ``e`` puts four incidences into the lane of ``e``'s
       only vertex, so that lane's queue is full, while the last of two
       updates of ``e+8`` is taken from 4 cycles before to 12 cycles after
       ``e``'s header. With three row registers per bank ``e+8`` is not the
       next row of ``e``'s register, and ``capture`` repeats these tiles with
       ``e+12``.
     - R4, sizes, C4
     - pass
   * - ``fpspecial``
     - A directed tile with ties above odd and even last bits, subnormals
       stored by a first update and then taken as zero, infinities of one and
       both signs, NaN with a payload, -0 throughout and against +0, exact
       cancellation, overflow, results below the normal range of both signs,
       and BF16 ties including one that rounds to infinity. A tile with NaNs
       of each single payload bit in all sixteen elements, stored and then
       added to, and added to a stored number, in every lane of both stages.
       Two tiles of special and extreme values.
     - FP rules
     - pass
   * - ``spread``
     - Eight evenly spread tiles of 128 in which every vertex has ``n`` ids and
       every list ``n`` ids, for ``n`` from 1 to 4, each packet and each list a
       single beat. In four tiles the stages overlap, and in four the lists
       are offered once stage 1 has ended. Fails if any of the sixteen stage
       figures is below 0.95, after every result row has been checked.
     - R2, S4
     - passes: stage 2 at 1.000 to 1.028 and stage 1 at 0.984 to 1.020 in the
       eight tiles. Over eight trace seeds (``make measure-spread`` on the
       RTL of release 1.7) stage 2 stays at 1.000 or more and stage 1 at
       0.977 or more.

Figures
-------

The stage rates follow the interface specification's definition at the ports.
For one tile, the kept ids of all beats of a stream except the last are divided
by the cycles from the first beat of that stream to the last. A header counts
the ids under its ``tkeep[7:2]``. Because the design may take a few beats ahead
of its dispatch, a rate can exceed 1.

On the random evenly spread and the uniform traces the hyperedges complete in
random order, so the lists are offered 32 cycles after the tile's last packet
is taken and stage 2 is measured on its own. On the two overlapping traces the
lists are offered 24 cycles after hyperedge 0's last packet is taken, so a
stage-2 figure never includes the wait for a hyperedge's first update.

On the in-order trace with lists of one id the lists are offered 22 cycles
after hyperedge 0's last packet is taken, and they trail the last updates by
about that much throughout, because both streams then run at one id per cycle.
A row register then reaches each hyperedge before its last update and takes
the row from that update's writes. Offered 26 cycles or more after it, the RTL
gives a stage-2 figure of about 0.54 on this trace. A register then reaches
each hyperedge only after its last update and must read the row from the bank,
and those reads take the bank's read port from stage 1 only once the list is
next, because the lookahead counts a list by its degree of four, not by its
one id. That trace is not in the bench, and it misses the target.

The tiles of ``spread`` are built from blocks of four rows. In a block, every
four consecutive ids take the four banks and no row repeats a bank. Sixteen
rows form a window that holds one random block under four renamings of the
banks, so that every pair of a row's bank and an id's bank occurs ``n`` times
in each window, on both streams. Vertex ids and hyperedge ids of the same pair
of banks are then joined at random, within the same window in the overlapping
tiles and over the whole tile in the others. The bench checks that each tile
has one beat to a packet and to a list, degree ``n`` everywhere, and the four
banks in every four consecutive ids of both streams.

In the overlapping spread tiles the hyperedges of a window are complete once
its last packet is applied, and the lists are offered 24 cycles after the
packet that completes the first window. As long as stage 2 runs no faster than
stage 1, each window's lists then reach the issue at least 24 cycles after the
window's last packet was taken. In the other spread tiles the lists are offered
64 cycles after the last packet is taken, when stage 1 has ended.

The hand-off is derived from port times with the offsets of the interface
specification: for a hyperedge whose last stage-1 id stands in byte ``i`` of an
``s_vinc_`` beat taken at edge ``A``, and for which the second beat after its
list's header is taken at edge ``B``, the hand-off is ``B - A - 3 - i``. The port
takes a list's header and one more beat and holds the next beat until the list
is released, wherever the list's ids stand. In ``banded`` the hand-off is
measured only for hyperedges whose previous list was taken before their last
packet, and there it includes the queueing of the intake and the lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Trace
     - Bound
   * - ``stage1_incidences_per_cycle``, ``stage2_incidences_per_cycle``
     - ``workload``
     - random evenly spread
     - 0.95 or more
   * - ``overlap_stage1_incidences_per_cycle``, ``overlap_stage2_...``
     - ``workload``
     - ``v`` to ``v+7``
     - 0.95 or more
   * - ``inorder_stage1_incidences_per_cycle``, ``inorder_stage2_...``
     - ``workload``
     - ``v-7`` to ``v``
     - 0.95 or more
   * - ``uniform_stage1_incidences_per_cycle``, ``uniform_stage2_...``
     - ``workload``
     - uniformly random banks
     - none
   * - ``short_lists_stage2_incidences_per_cycle``
     - ``workload``
     - lists of 2, 2 and 4 ids, evenly spread
     - 0.95 or more
   * - ``inorder_one_id_stage1_incidences_per_cycle``, ``inorder_one_id_stage2_...``
     - ``workload``
     - four ids to a vertex, hyperedges complete in order, lists of one id
     - 0.95 or more
   * - ``handoff_cycles``
     - ``handoff``
     - no contention
     - 13 or less
   * - ``banded_stage1_incidences_per_cycle``
     - ``banded``
     - banded
     - 0.95 or more
   * - ``banded0_stage2_...``, ``banded1_stage2_...``, ``banded_handoff_cycles``
     - ``banded``
     - banded
     - hand-off 64 or less
   * - ``stage1_spread_idsN_overlap``, ``stage2_spread_idsN_overlap``
     - ``spread``
     - ``N`` ids to a vertex and to a list, stages overlapping
     - 0.95 or more
   * - ``stage1_spread_idsN_after``, ``stage2_spread_idsN_after``
     - ``spread``
     - ``N`` ids to a vertex and to a list, lists after stage 1
     - 0.95 or more
   * - ``lowdegree_stage2_incidences_per_cycle``
     - ``capture``
     - degree 2, evenly spread lists
     - 0.95 or more
   * - ``three_id_lists_stage2_incidences_per_cycle``
     - ``capture``
     - lists of three ids after a header with ``tkeep`` 8'h03, after stage 1
     - none
   * - ``cycles``
     - every run
     - the run's length
     - none

Run time
--------

The sign-off builds the bench in Verilator and runs each of the twelve runs
once, and its gate-level runs and mutants repeat them, so the twelve must stay
under the 40 s that the sign-off allows them together. In run ``release-13``
they took 3.0 s of the simulator's own processor time at level
``hexham_hae``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Processor time
   * - ``workload``
     - 9,967
     - 0.14 s
   * - ``handoff``
     - 3,625
     - 0.03 s
   * - ``hub``
     - 2,993
     - 0.05 s
   * - ``banded``
     - 2,699
     - 0.06 s
   * - ``capture``
     - 61,067
     - 0.81 s
   * - ``errors``
     - 18,397
     - 0.32 s
   * - ``arming``
     - 17,247
     - 0.38 s
   * - ``core_reset``
     - 6,667
     - 0.17 s
   * - ``lite_reset``
     - 14,581
     - 0.34 s
   * - ``stalls``
     - 18,711
     - 0.25 s
   * - ``fpspecial``
     - 24,805
     - 0.37 s
   * - ``spread``
     - 5,607
     - 0.09 s

``make sim`` runs the same twelve in the four-state simulator, with the bound
checks. The times of the bench as its cases were added are in the run record
of the bench build time.

Seen to fail
------------

Before the RTL existed, the bench was run against a behavioural stand-in
written from the interface specification, which is not part of the repository.
Each of fourteen faults put into it made its run fail: BF16 rounding replaced
by truncation, a first update added to zero instead of stored, the fallback
release on the last row instead of the last packet, ids at or above the size
aliased onto rows, HLIST_ID never set, flag clears ignored, ``s_vrow_tready``
high with no tile, ``m_vout_tvalid`` dropped without ``tready``, writes taken
while the core is in reset, an armed tile kept through a core reset, a size
write taken before ``t+2`` kept, one taken later lost, ``rvalid`` kept through
a register port reset, and the register port's ready outputs raised one edge
early. The sign-off's mutant check covers the RTL. The short-list trace, the
lower hand-off bound, the busy-bank tiles, the flag writes and the NaN payload
tile were each seen to fail on a copy of the RTL with one fault of that check's
kind put in by hand.

Every run fails on result rows against the RTL that took no ids from a list
header, so the header's ids reach every run. The end-of-tile rule failed on
copies of the RTL that took the beats of a tile's last packet, or of its last
list, in consecutive cycles. The spread run's check of its own tiles failed on
a generator that ignored the groups of four.

The hand-over cases were each run against a copy of the RTL with two row
registers per bank and the fault that they target put in by hand. Without the
issue register among the lock sources, every idle-lane tile of ``capture`` gave
wrong rows for the vertex of list ``s``, and so did ``handoff``, ``errors`` and
``stalls``. With the zero fill winning over a write at the same edge, one tile
of the write sweep (two incidences ahead in the lane, packet taken 3 cycles
after the header) sent a row of +0.0 elements, and no other run failed. With
the register handed on only after an issued incidence, ``errors``, ``capture``
and ``stalls`` stopped at the watchdog. With ``s_hlist_`` holding after every
header, the lists of two ids in ``capture`` fell to 0.882. The case of the full
vertex lane was not run against a fault.

Each port check was seen to fail on a copy of the RTL with one fault put in,
kept as a patch in ``tests/faults``. ``scripts/test_port_faults.sh`` (in
``make ci``) runs the port cases alone (``+test=ports``) on a clean copy, which
must pass, and on each patched copy, which must fail with the message of its
check. A run that ends without a verdict fails the script, which takes about
10 s on three threads. The cycles are those of the port cases alone in the
four-state simulator with seed 1, and the last column gives the runs of the
bench before the port rules that failed on the same fault.

.. list-table::
   :header-rows: 1
   :widths: 36 24 12 28

   * - Fault
     - Check that fails
     - Cycle
     - Bench before
   * - ``s_hlist_tready`` high again in the cycle after the last list
     - closed streams
     - 956
     - ten runs, on the end-of-tile rule and the tile order
   * - ``s_vrow_tready`` raised at the edge after the start
     - closed streams
     - 31
     - passes
   * - the drain ends once the last row is loaded, before it is taken
     - ``STATUS``
     - 1,493
     - passes
   * - the tile drains without waiting for stage 1
     - end of the input
     - 4,646
     - passes
   * - a clear of ``VROW_LAST`` wins over a set in the same cycle
     - ``VROW_LAST`` clear sweep
     - 6,631
     - passes
   * - a flag clear acts one edge late
     - ``VROW_LAST`` clear sweep
     - 6,631
     - passes
   * - a clear of ``ID_RANGE`` wins over a set in the same cycle
     - ``ID_RANGE`` clear sweep
     - 7,389
     - passes
   * - stage 1 finished while updates are still in the lanes
     - degree above the count
     - 371
     - ten runs, on result rows and flags
   * - ``DEGREE_ERR`` reported at the next tile start
     - ``FLAGS``
     - 421
     - ``errors``
   * - ``FLAGS`` cleared whatever ``wstrb[0]``
     - writes without ``wstrb[0]``
     - 8,207
     - passes
   * - a tile starts at the edge at which a later size write lands in the
       arm register, so the take clears the new arm
     - closed streams, in the replacing size writes
     - 2,007
     - passes (no run took a size write at that edge)

A register port that took a write while the answer of the one before still
waited on ``bready`` failed every run of both benches on the AXI4-Lite checks,
because it also took the stale request of the write just answered. It is not
kept as a fault. The payload driven while valid is low was not run against a
fault of its own.

Findings of the hand-over review
--------------------------------

The review of the beat-by-beat hand-over of the row registers gave findings C1
to C9, which the design review lists. The bench covers them at the ports as
follows. The cases of C1, C3 and C4 were first written with ``s+8`` and
``e+8``, the next row of a register with two registers per bank, and those
tiles still run in ``capture`` and ``stalls``.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Finding
     - Case
     - Run
   * - C1
     - one vertex with an idle lane in list ``s``, ``s+12`` never written, for
       every row register, after stage 1
     - ``capture`` (three-register idle-handover tiles)
   * - C2
     - lists of one id, evenly spread, with the stages overlapping and after
       stage 1
     - ``spread``
   * - C3
     - the only update of ``e+12`` swept over 17 cycles around ``e``'s header,
       with one to three incidences ahead in the lane
     - ``capture`` (three-register hand-over write tiles)
   * - C4
     - a full vertex lane holding the incidence of ``e`` while the last
       update of ``e+12`` arrives and its list waits
     - ``capture`` (three-register full-lane tiles)
   * - C5
     - an empty list of degree 0, a header with only ids at or above the size,
       and a last beat with only id 255, each eight lists before one that
       issues
     - ``errors`` (quiet-list tiles)
   * - C6
     - single-beat lists in the hand-off measurement
     - ``handoff``
   * - C7
     - cell count
     - not a bench matter
   * - C8
     - (a) lists of three ids as a header with ``tkeep`` 8'h03 and one id
       beat. Part (b) concerns the integration notes, because a header with
       ids under ``tkeep[7:2]`` is legal, and has no bench case.
     - ``capture`` (three-id tile)
   * - C9
     - release once stage 1 is finished whatever the count (degree too high)
       and release at the count
     - ``errors``, every run

Counterexamples of the capture model
------------------------------------

Every counterexample of the row capture model, as the model-checking notes
give it with its port-level stimulus (section Counterexamples), is driven by a
tile of ``capture``. No earlier tile had the exact stimulus, so each one was
added as a tile of its own, or as a sweep where the notes give one. A packet
of model edge ``m`` is offered so that its single beat is taken ``m+3``
cycles after the header of list 0, which is taken at the tile start, and
every list is a single beat. The run prints the model edge of each swept
packet as seen at the ports, and every row and flag is checked as in any
other tile.

Because packets come in vertex order, a swept update cannot be taken at the
edge of the update that the notes place before it. The dirty-bit sweep
therefore starts at edge -2 and holds the update of hyperedge 8 in packet
``m+3`` below edge 1, and the count-captured sweep starts at edge 2 and holds
the second update of hyperedge 16 in packet ``m+3`` below edge 5. The model
cannot read two updates of one bank at the same edge either. In the
count-captured sweep, packet 12 is taken after the swept packet from edge 10
on.

The tiles were written for the two-register traces, in which tile hyperedge 8
took register 0 over from hyperedge 0. With three registers tile hyperedge 8
starts on register 2 with the tile, so each tile has a three-register copy
whose name begins with ``reuse-``. The copy has tile hyperedge 12 in place of 8
and the size raised by four, with list 8 empty. The count-captured copy has
hyperedges 12, 16 and 24 in place of 8, 12 and 16, list 11 in place of list 7,
and size 26. Each copy keeps the sweep of its original, and it is the copies
that drive the traces in the three-register RTL. In the table below, each tile
name stands for the tile and its copy.

The count-captured tiles, and their copies, take the packets that complete
list 7 (list 11) after the swept packet, so the list of model hyperedge 0 is
issued late, and the swept update writes beat 3 15 to 27 edges before the
register takes model hyperedge 3 over. The model's trace has that write at
the hand-over edge. ``reuse-model-count-at-handover`` gets it there: list 11
is complete after vertex 1, and the first update of hyperedge 24 stands in
packet 0 beside that of hyperedge 12.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Model variant
     - Run
     - Case
   * - ``lane_no_history``
     - ``hub``
     - hub updates every 4 cycles, in both stages
   * - ``lane_one_history_entry``
     - ``hub``
     - hub updates every 5 cycles, in both stages
   * - ``capture_no_captured_bit``
     - ``capture``
     - ``model-captured-bit``, edges -3 to 5
   * - ``capture_no_count_captured_bit``
     - ``capture``
     - ``model-count-captured``, edges 2 to 13, and
       ``reuse-model-count-at-handover``, edges -1 to 10
   * - ``capture_no_beat_valid``, ``capture_no_beat_lock``,
       ``capture_lock_before_ra``
     - ``capture``
     - ``model-beat-valid``
   * - ``capture_handover_at_issue``
     - ``capture``
     - ``model-dirty-bit``, edge 7
   * - ``capture_no_dirty_bit``, ``capture_match_ahead_unlock_blind``
     - ``capture``
     - ``model-dirty-bit``, edges 3 to 11
   * - ``capture_locked_write_not_counted``
     - ``capture``
     - ``model-count-copy``, edges 3 to 11
   * - ``capture_early_read``
     - ``capture``
     - ``model-dirty-bit``, edges 1 to 9
   * - ``capture_handover_at_issue_locked_early_read``
     - ``capture``
     - ``model-dirty-bit``, edges -1 to 7
   * - ``capture_stall_holds_queue``
     - ``capture``
     - ``model-stall``
   * - ``capture_read_by_count``
     - ``capture``
     - ``model-dirty-bit``, edges -2 to 5

The two-register tiles were run alone against three copies of the RTL with two
registers per bank, each with one fault put in by hand. With read data taken
over a captured beat, ``model-dirty-bit`` at edge 4 and ``model-count-copy`` at
edges 4 and 5 gave wrong rows. With the zero fill of a beat ignoring its lock,
the run stopped at its tenth error, all of them rows of +0.0 in
``model-beat-valid``, ``model-stall`` and ``model-count-captured`` at edge 2.
With the count copy loaded from the tracker alone, without a beat-3 write at
its own edge, these tiles passed, and the whole ``capture`` run failed only on
DEGREE_ERR set at its end.

Hand-over tiles with three registers
------------------------------------

Each bank has three stage-2 row registers. Hyperedge row ``r`` is held by
register ``r mod 3``, and a register that releases its row goes on to row
``r+3``, so the register of hyperedge ``e`` is next handed to hyperedge
``e+12``. The hand-over tiles of ``capture`` and ``stalls`` were written for
two registers, where that was ``e+8``. With three, ``e+8`` is on another
register, which either tracks it from the tile start or takes it over from
``e-4``, and the tile no longer reaches the hand-over that it names. The
promotion and early-complete tiles name hyperedge 4 as the next row of
register 0. Hyperedge 4 has a register of its own with two registers as well,
so they did not reach a hand-over in either design.

``capture`` therefore ends with a copy of each of these tiles in which
register 0 of a bank, or the register of ``s``, goes on to the row three rows
on. The copies keep the stimulus and the sweep of their originals and are
named after them with the prefix ``reuse-``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 22 44

   * - Tiles
     - Count
     - Hand-over
     - Stimulus
   * - ``reuse-promotion-d``
     - 8
     - 0 to hub 12
     - hub 12 in every packet, list 0 offered ``d`` cycles later in tile
       ``d``, for ``d`` from 0 to 7
   * - ``reuse-early-complete-t``
     - 4
     - 0 to 12
     - hyperedge 12 complete after vertex 2, lane 0 busy with hyperedges 16
       and up, hyperedge 0 complete after packet ``t-1``
   * - ``reuse-busy-bank-slot-s``
     - 12
     - ``s`` to ``s+12``
     - as ``busy-bank-slot``, size 52, for ``s`` from 0 to 11
   * - ``reuse-idle-handover-slot-s``
     - 12
     - ``s`` to ``s+12``
     - as ``idle-handover-slot``, size 28, for ``s`` from 0 to 11
   * - ``reuse-handover-write-b-o``
     - 51
     - ``e`` to ``e+12``
     - as ``handover-write``, size 32, with ``e = 8 + (o+8) mod 12`` so that
       ``e`` runs from 8 to 19 and every register of every bank is swept
   * - ``reuse-full-lane-o``
     - 9
     - ``e`` to ``e+12``
     - as the full-lane tiles of ``stalls``, size 36, ``e`` from 8 to 16
   * - ``reuse-model-...``
     - 58
     - 0 to 12, or 12 to 24
     - the capture model's tiles, and ``reuse-model-count-at-handover``
       (Counterexamples of the capture model)

The promotion copies must release hyperedge 0 one cycle later in each tile,
and the busy-bank copies within 64 cycles of the previous list, as their
originals. The hand-over tiles and the model tiles are run as two groups, and
``FLAGS`` is checked after each.

Where the tiles reach the hand-over was seen in a scratch simulation outside
the repository, with a probe bound into ``hae_issue`` that printed every change
of a register's row and every beat-3 write of the edge lanes, against the
port edges that the testbench recorded. Edges are counted as the testbench
counts its cycles, and a write is counted at the edge at which it is made.
Every one of the 154 copies hands the named register from the old row to the
row three rows on. The same probe on the two-register tiles found that no
hand-over tile of ``capture`` or ``stalls`` hands the register of ``s`` (or
register 0) to the row that the tile names. On a copy of the RTL with two
registers per bank, the original model tiles gave the same figures as their
copies below. There the beat-3 write of the write sweep fell 1 to 17 edges
after the move, that of the full-lane tiles 7 to 22, and the busy-bank lists
were released 12 cycles after the list before.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Tiles
     - Seen at the hand-over
   * - ``reuse-promotion``
     - Register 0 moves to hyperedge 12 5 to 12 cycles after packet 6 is
       taken, one cycle later in each tile, and 1, 2, 3, 0, 1, 2, 3 and 0
       edges after a beat-3 write of the hub, so at each of the four phases
       of its writes twice.
   * - ``reuse-early-complete``
     - Register 0 moves to hyperedge 12 53 to 68 cycles after the header of
       list 0, 32 to 45 cycles after hyperedge 12's last write.
   * - ``reuse-busy-bank-slot``
     - The register moves 7 or 8 cycles after the header of ``s``, 16 to 26
       cycles after the only write of ``s+12``. The list of ``s+12`` is
       released 8 cycles after the list before it.
   * - ``reuse-idle-handover-slot``
     - The register moves 2 or 3 cycles after the header of ``s`` to the
       never-written ``s+12``.
   * - ``reuse-handover-write``
     - Packet 16 is taken from 8 cycles before to 8 after ``e``'s header, and
       the register moves 2 to 12 cycles after that header. The beat-3 write
       of packet 16's update falls from 0 to 17 edges after the move.
   * - ``reuse-full-lane``
     - Packet 16 is taken from 4 cycles before to 12 after ``e``'s header,
       and its beat-3 write falls 2 to 23 edges after the move.
   * - ``reuse-model-captured-bit``
     - The move is at model edge -1, and the only write of hyperedge 12
       falls 10 to 18 edges after it.
   * - ``reuse-model-count-captured``
     - The move is at model edges 33 to 40, and the swept update's beat-3
       write falls 15 to 27 edges before it.
   * - ``reuse-model-count-at-handover``
     - The move is at model edge 17. The first update of hyperedge 24 writes
       beat 3 8 edges before it, and the swept update at the move edge for
       edges -1 to 4, then 1, 1, 2, 3, 4 and 5 edges after it.
   * - ``reuse-model-beat-valid``, ``reuse-model-stall``
     - The move is at model edge 10. In the stall tile the updates of
       hyperedge 12 write beat 3 7 and 21 edges after it.
   * - ``reuse-model-dirty-bit``
     - The move is at model edge 10, and the swept write falls 3 to 13
       edges after it.
   * - ``reuse-model-count-copy``
     - The move is at model edge 10, and the swept write falls 5 to 13
       edges after it.

Three faults of the row registers, kept as patches in ``tests/faults``, were
put into copies of the RTL, and ``capture`` was run on each in the four-state
simulator with the bound checks. The copies run after the two-register tiles,
which fail first, so the run's first testbench error is the same with and
without them. The last column is from a scratch copy of the testbench that
leaves the two-register tiles out, with cycles counted from that run's start.

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 32

   * - Fault
     - First error, before the copies
     - First error, with them
     - The copies alone
   * - zero fill of a never-written row's beat wins over a write at the same
       edge
     - cycle 13,525, result row of ``handover-write-2--4``
     - cycle 13,525
     - cycle 18,883, result row of ``reuse-handover-write-3-7``, 56 cycles
       after the ``zero_flag`` check in the same tile
   * - count copy loaded from the lane's count alone
     - cycle 21,157, ``DEGREE_ERR`` at the end of the two-register tiles
     - cycle 21,157
     - cycle 20,585, ``DEGREE_ERR`` after the hand-over group. The
       ``count_copy`` check fails in four promotion tiles, every busy-bank
       tile, three write tiles, two full-lane tiles and
       ``reuse-model-count-at-handover`` at edges 5 and 6.
   * - the register leaves a released row with reads in flight
     - cycle 15,536, result row of ``handover-write-3--5``
     - cycle 15,536
     - passes, with no bound check message

The two-register tiles catch the first and the third fault at a hand-over
from ``e`` to ``e+12`` that they reach by chance, where ``e+12`` is one of the
rows that the tile fills after ``e+8``. No copy catches the third fault, which
needs a list released while reads of its row are still in flight. A scratch
sweep that took packet 16 up to 28 cycles before the header, so that the
update was written up to 11 edges before the move and had to be read, did not
catch it either. The count-copy fault shows at the ports only as
``DEGREE_ERR``, because the hyperedge is then released once stage 1 is
finished and its rows stay exact.

Reads in flight and refused reads
---------------------------------

A list is released while bank reads of its row register are still in flight,
and a read is refused when a write that the lock keeps out comes at or after
its sampling edge. Two families of ``capture`` tiles drive both cases for
every row register, and ``errors`` and ``workload`` each have one more case of
the release. Each case was seen to fail on a copy of the RTL with one fault of
``tests/faults`` put in, which ``scripts/test_bench_faults.sh`` repeats in
``make ci``.

In the tiles of reads in flight (size 24), hyperedge ``s+12`` of row register
``s`` is written in stage 1, and the list of ``s`` puts four or five vertex
ids into vertex lane 0. The register reaches ``s+12`` only once those
incidences have loaded the old row, and must then read the row from the bank.
The eleven lists between are empty, so the list of ``s+12``, one vertex in an
idle lane, is released while the reads are in flight and issued before they
land. The lists are offered after stage 1. A register that moves on with
those reads in flight leaves the vertex with beat 3 of hyperedge ``s``.

In the tiles of refused reads, the old hyperedge is ``s``, or ``s+12`` for the
four registers whose first row is row 0. Its list puts three vertex ids into
vertex lane 0 and one into lane 3, while the new hyperedge, twelve on, has an
early update and a second one whose packet is taken 6 to 11 cycles after the
old list's header, one tile for each offset. The register of the hyperedge eight on from the old
one reads its own row from the same bank just before, which holds that update
between two beats, and three updates of a hub follow it in the bank. At some
offsets the update's write of beat 3 comes while the old row's incidences
still hold the beat and after the beat's read was sampled, so the read is
refused, and the same write brings the count to the degree. The list of the
new hyperedge, one vertex in an idle lane, must then wait for beat 3 to be
read again. The run prints the offsets seen at the ports. This is the state of
the capture model's counterexample ``capture_count_refused_reads``, a refused
read of beat 3 counted in flight at a release, reached with three registers to
a bank and the RTL's read hold.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Case
     - Fault put in (``tests/faults``)
     - Seen at the ports
   * - reads in flight, ``capture``
     - row register 4 moves on as soon as its list has been issued, with reads
       of the released row in flight
       (``one_register_moves_with_reads_in_flight``)
     - both tiles of register 4 send a row whose beat 3 is hyperedge 4's, and
       so do five of the six tiles of refused reads of that register. The same
       fault in every register (``move_with_reads_in_flight``) fails both
       tiles of every register.
   * - refused reads, ``capture``
     - in row register 8, a kept-out write of beat 3 does not end its read's
       flight (``refused_read_counts_in_flight``)
     - the tiles of register 8 with the packet taken 7 to 10 cycles after the
       header send a row whose beat 3 is the old row's. With the fault in
       every beat of every register, the four tiles at those offsets fail for
       every register, and so do they with the bound checks' fault of a read
       that counts every missing beat in flight (``flight_without_request``).
   * - release on arrival, ``errors``
     - the degree compare of the test of a header at the head of the list
       buffer takes the count of the bank's first row register
       (``degree_compare_on_other_register``)
     - DEGREE_ERR stays clear after the tile, because the count of hyperedge
       12 equals the degree of hyperedge 4
   * - in-order trace with lists of one id, ``workload``
     - the urgency of row register 6 is inverted
       (``urgency_inverted_on_one_register``)
     - stage 2 at 0.575, against 0.984 on the RTL

Row register 6 holds the rows of bank 2 that are 1 modulo 3 (hyperedges 6,
18, and so on to 126). With its urgency inverted it reads each of those rows
at once when it reaches it, before the row's last update, and holds stage 1 of
bank 2 for the four reads instead of taking the row from that update's writes.
Bank 2 falls behind, the lists then reach their row registers after the rows'
last updates, and every register has to read its rows from the bank, which for
lists of one id and degree four starts only one list ahead. In Verilator about
100 tracking reads were made in each bank instead of 14 to 16.

``scripts/test_bench_faults.sh`` copies the RTL and the bench into
``build/bench_faults``, runs ``capture``, ``errors`` and ``workload`` on the
clean copy, each of which must pass, and runs the targeted run on each copy
with one fault put in, which must give ``BENCH FAIL`` with an error of the case
that targets it. A run that times out, cannot run or ends without a verdict
fails the script. It took about 9 s on three threads.

Bound checks
------------

Six checks in ``checks/hae_bound_checks.sv`` watch the stage-2 row registers
from inside the design and report a fault at the edge at which it happens,
where the testbench sees it only when a result row or a flag comes out. They
are clocked by ``clk`` and are off during reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Check
     - Bound into
     - Rule
   * - ``zero_flag``
     - ``hae_issue``
     - A beat of a row register that takes a stage-1 write (``capture_load``
       with the beat unlocked) has its zero flag clear after that edge, and
       keeps it clear as long as the register holds the same row.
   * - ``count_copy``
     - ``hae_edge_lane``
     - In every cycle in which a row register is in its track state, its
       count copy equals the edge lane's count of the register's row. Both
       step at the edge of the row's beat-3 write.
   * - ``operand_row``
     - ``hexham_hae``
     - Every stage-2 operand load reads a beat that holds data of its own
       incidence's hyperedge: a captured write, landed read data or a zero
       flag taken while the register tracked that row.
   * - ``flight``
     - ``hae_issue``
     - An incidence that enters the issue register at edge ``N`` finds every
       beat of its row register present after edge ``N+2``, the last edge
       before it can load beat 0, unless the register has moved on.
   * - ``slot_index``
     - ``hexham_hae``
     - No slot index of 12 or more is formed: not in the issue register, not
       for the current list, not at a vertex queue head, and no edge lane
       chooses a fourth register for a tracking read. The pool has 12 row
       registers under a 4-bit slot index, and its reads give zero past
       the end.
   * - ``own_row``
     - ``hae_issue``
     - A row register that is not idle holds a row of its own (row modulo 3
       equal to its register). Past the tile's last row a register's 5-bit
       row wraps to another register's row (29 + 3 gives 0), and the
       register must then stay idle.

A failure prints ``bound check NAME:`` with the row register, the beat or row,
and the edge after which the state is wrong. Edges are numbered as the
testbench numbers its cycles. With ``+bound_counts`` the operand check prints
how many loads it has checked and how many incidences were pushed to the
third or fourth place of a vertex queue: in ``stalls`` 29,480 loads and 2,236
such pushes, in ``capture`` 33,668 and 2,108, in ``workload`` 16,384 and 459,
in ``spread`` 8,192 and none.

The checks run in the project's own simulation, which adds the file to the
bench's files (``make sim``, in CI). The sign-off bench does not hold them: its
design check refuses a bench that binds into the design ("the bench reaches
inside the design"). The operand check binds into the top, which a flat
netlist has as well, so the file serves RTL runs only.

Each check was seen to fail on a copy of the RTL with one fault put in, kept
as a patch in ``tests/faults``. ``scripts/test_bound_checks.sh`` runs
``capture`` and ``spread`` on a clean copy, which must pass without a check
message, and each patched copy, which must fail with its own check's message
before any testbench error. The edges are from the four-state simulator with
seed 1.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Fault
     - Check fails after edge
     - Testbench first fails
     - Testbench failure
   * - zero fill of a never-written row's beat wins over a write at the same
       edge (review case C3), ``capture``
     - 13,474, ``zero_flag``
     - cycle 13,525
     - result row of one tile of the hand-over write sweep
   * - count copy loaded from the lane's count alone, without the beat-3
       write at its own edge, ``capture``
     - 1,379, ``count_copy``
     - cycle 36,003
     - ``DEGREE_ERR`` read at the end of the run
   * - the register leaves a released row while its reads are in flight,
       ``capture``
     - 15,517, ``operand_row``
     - cycle 15,536
     - result row
   * - a read of one beat counts every missing beat of the row in flight,
       ``spread``
     - 1,682, ``flight``
     - never
     - the run passes: the early release was not caught at the ports
   * - a hyperedge row goes to register row mod 4, which forms slots 12 to
       15, ``capture``
     - 483, ``slot_index``
     - cycle 486
     - an unknown ``tready`` on an input stream
   * - an idle register starts a track on any row inside the tile, so one
       whose row wrapped tracks another register's row (the RTL of release
       1.1), ``capture``
     - 9,168, ``own_row``
     - never
     - the run passes: the wasted track shows at no port

The zero-fill fault shows in the same tile in which the testbench catches it,
51 cycles earlier and with the beat named. The count-copy fault is reported
where the copy first differs, where the testbench had only the flag at the
end of the run. With the flight fault ``spread`` passes, so in that run only
the bound check sees the early release, and ``capture`` fails in its tiles of
refused reads (cycle 25,347). Those tiles also drive the capture model's
counterexample of a release that counts a refused read. With the two
registers per bank of the first layout the fault of the third row failed
``spread`` too; with three, only ``capture`` and ``stalls`` reach it.

Overflow flags
--------------

``FLAGS`` holds ``HSUM_OVF``, ``VSUM_OVF`` and ``BF16_OVF`` (interface
specification, Overflow flags). ``tb/`` keeps the bench of release 1.2 as
released, and the bench that matches the RTL is its copy with
``tests/bench.patch`` applied, which ``make bench-src`` writes to
``build/hexham_hae/src`` and both sign-off levels read. The overflow cases of
that patch were written from the interface specification by someone other than
the RTL's author, and the RTL was not read for them.

The model keeps eight flag bits. ``HSUM_OVF`` and ``VSUM_OVF`` are set by an
add that is not a row's first store, whose two operands have an exponent field
below 255 and whose sum is an infinity. ``BF16_OVF`` is set by a sent row that
got an update in the tile and has a finite element that rounds to a BF16
infinity. In a tile where a hyperedge's count ends above its degree, or an
update reaches it after its release, the model marks ``VSUM_OVF`` and
``BF16_OVF`` as flags that may be set.

Every ``FLAGS`` read of every run is compared on bits 7 to 0 with the sticky
copy of the flags, by the rule of D14. For each row whose model sets
``BF16_OVF``, the flag must be set from edge ``L+1`` of that row unless a clear
of it was taken during the tile. The overflow cases are a run of their own,
``+test=overflow`` (183 tiles, 22,597 cycles), and the sign-off's ``fpspecial``
run takes them after its own cases, since sign-off allows twelve runs.

.. list-table::
   :header-rows: 1

   * - Cases
     - What they hold
   * - Sums near 2\ :sup:`128`
     - In all four lanes, many elements and both signs: 0x7F7FFFFF, that plus
       2\ :sup:`100`, a tie that rounds down to 0x7F7FFFFE and a cancellation
       set nothing; the tie 2\ :sup:`128` - 2\ :sup:`103`, the largest value
       plus half a unit and 2\ :sup:`127` + 2\ :sup:`127` set ``HSUM_OVF`` in
       stage 1 and ``VSUM_OVF`` in stage 2 alone. A stage-2 sum of a stage-1
       sum.
   * - Every adder alone
     - For each stage, lane and adder, one tile whose one update overflows
       there, and one whose sums reach exponent fields 127, 191, 223, 239, 247,
       251, 253 and 254 (all ones with one bit cleared) and must set nothing.
       The flags are read after each tile and cleared.
   * - BF16 boundary
     - 0x7F7F7FFF and the tie 0x7F7E8000 stay finite; 0x7F7F8000 and
       0x7F7F8001 set ``BF16_OVF``, in both stages' rows.
   * - Special operands
     - Infinite and NaN operands, +Inf plus -Inf, zero exponent fields and
       stores of huge values, infinities and NaNs set nothing.
   * - History
     - A row left at 0x7F7F8000 by one tile, the flag cleared, and the row
       sent as +0.0 by the next tile sets nothing (E4). A flag stays set over
       a clean tile until cleared. Two tiles with open flags back to back, a
       clear and a clean tile (F5).
   * - Degree errors
     - A count above the degree, with and without a stage-1 overflow (E3); a
       count below the degree with a stage-2 overflow, which stays exact (F2);
       one hyperedge of degree 1 given sixteen updates of 2\ :sup:`124` (F1).
   * - Clears
     - Writes with ``wstrb`` 1110, a 1Fh clear and a write to ``STATUS`` leave
       the flags; bits 5, 6 and 7 cleared one at a time; a clear through byte
       address 0Bh.
   * - Edge ``L``
     - Reads from ``L-1`` to ``L+4`` and clears from ``L-7`` to ``L+4`` of a
       row that sets ``BF16_OVF`` (F3), and clears offered 4 to 40 cycles
       after the tile's last list, across the edge that sets the flag, whose
       outcome must change once.
   * - End of tile
     - A ``FLAGS`` read swept around the last row of one-vertex tiles for each
       flag.
   * - Resets
     - A core reset in mid tile clears the flags and the next tile is exact; a
       clear taken at register edge ``t+1`` of a register port reset acts
       (F4).

``arming`` gains a tile that sets all three flags, and its writes that must
leave the flags write FFh; the strobe case of the port checks writes FFh and
checks eight bits. The cycle counts of the other runs are unchanged, except
``arming`` (17,135 to 17,247) and ``fpspecial`` (2,213 to 24,805 with the
overflow cases). The tiles of every adder alone came after the first sign-off
draw of mutants left one alive in vertex lane 2: the exponent compare of one
adder with one bit of its constant inverted. Rebuilt for adders 0 and 3 of
that lane, it passed the earlier cases and fails these.

CI runs the fault scripts in the patched copy, and each fault of
``tests/faults`` is caught in its case. Each flag has faults of its own,
applied by ``scripts/test_overflow_faults.sh``, and each fails
``+test=overflow``:

.. list-table::
   :header-rows: 1

   * - Fault
     - First error
   * - ``hsum_flag_from_stage2``
     - cycle 407, a ``FLAGS`` read without ``HSUM_OVF`` of an ended tile
   * - ``vsum_clear_on_hsum_bit``
     - cycle 1,033, ``VSUM_OVF`` still set after its own clear
   * - ``bf16_flag_on_zero_rows``
     - cycle 267, an unknown ``rdata``: in the four-state simulator a bank row
       that was never written reads X, and the flag of a zero row carries it
       to the read. A two-state build fails at the ports on rows that earlier
       tiles left.
   * - ``sum_flags_on_nan``
     - cycle 4,035, ``FLAGS`` 60h after special operands
   * - ``sum_flags_on_store``
     - cycle 4,035, ``FLAGS`` 60h after stores of huge values

Not checked for the change:

* A set of an overflow flag in the cycle of its clear. No port event fixes the
  set edge of ``HSUM_OVF`` or ``VSUM_OVF``, and ``BF16_OVF`` is set long before
  edge ``L`` in these tiles, so a design in which the clear wins would pass.
* Set edges closer than three edges. Reads show the state of one of the three
  edges before them, so a flag set up to two edges late passes.
* ``VSUM_OVF`` and ``BF16_OVF`` of other rows in a tile with an open flag,
  which the specification leaves open for the whole tile.
* The random traces never overflow, so only ``fpspecial``, ``arming`` and the
  overflow cases set the new flags.

Reset cases
-----------

Two cases hold the resets to the interface specification (Resets) where a
reset meets a transfer or an idle lane.

The ``lite_reset`` run ends with 72 cases of a register port reset around an
offered write. A tile of size 3 runs in the background and sets ``VROW_LAST``
and ``ID_RANGE``. A write of 17 to ``TILE_SIZE`` (``wstrb`` 0001) or of FFh to
``FLAGS`` is offered beside a ``STATUS`` read, and ``s_axil_aresetn`` falls at
each of twelve core edges, from two cycles before the valids rise to after the
response. Three masters are taken: one that drops its valids with the reset
pin, between two edges, one that drops them after register edge ``t``, and one
that holds them to ``t+1``. After each case ``STATUS`` must read ``ARMED``
exactly when a size write was taken, ``FLAGS`` must read the tile's flags or 0
after a taken clear, ``TILE_SIZE`` must read 0, and a taken size write must run
its tile of 17 rows, which the model checks. The response checks refuse a
``bvalid`` or ``rvalid`` for a transfer that was not taken. The run fails if
the sweep never met a ready with dropped valids, or a write taken at ``t+1``.

A lane whose queue is empty and whose pipe and drain are idle has its clock
gate off, so only a gate that also runs in reset brings the lane's registers
to their reset values. ``checks/hae_power_up.sv`` sets such a state at time 0
in vertex lane 3 (``+power_up=vertex``: beat 1, queue indices 2, slot locks
and read holds set) or in edge lane 1 (``+power_up=edge``: beat 1, queue
indices 2, track requests and a count step set), checks that the gate is off
at the first edge, and the bench's ``power_up`` run applies both resets and
checks one tile of 32 rows that uses every lane. The run starts every other
register at 0, because in a four-state start an unknown enable clocks the
lane and hides a gate that stays off. The run is not one of the sign-off's
twelve, since it sets registers inside the design.

``scripts/test_reset_faults.sh``, which CI runs, passes the three runs on the
RTL and fails each on its fault:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First error
   * - ``write_taken_on_ready_alone``
     - ``lite_reset``
     - cycle 4,893, a size write with the reset pin falling two cycles after
       its valids rise and the valids dropped with the pin: ``STATUS`` reads
       3, expected 2
   * - ``vertex_lane_gate_off_in_reset``
     - ``power_up``, vertex lane 3
     - cycle 592, row 23 element 0 of the first tile after power-up: 44f6,
       model 44fa
   * - ``edge_lane_gate_off_in_reset``
     - ``power_up``, edge lane 1
     - cycle 569, row 0 element 1 of the first tile after power-up: 44ac,
       model 4498

The cases take ``lite_reset`` from 4,631 to 14,583 cycles. The sign-off's
Verilator build ran the twelve runs in 3.1 s against 2.3 s before, with
other jobs on the machine.

Not checked: the power-up runs of the netlists. The sign-off's gate-level
runs start from three random states and from all ones, which leave a lane's
gate off with non-zero registers only rarely, and the power-up module names
registers of the RTL.

Counts above 255
----------------

A row's count of stage-1 updates is one bit wider than a degree and stops at
256, so a hyperedge with 256 updates differs from degree 255 at its release
and sets ``DEGREE_ERR`` (interface specification, Hyperedge release). The cases
are a run of their own, ``+test=degree_count`` (six tiles of 128, 11,185
cycles), and the sign-off's ``errors`` run takes them after its own cases. Each
tile follows a reset of both domains and a clear of every flag, and ``FLAGS`` is
read 10 or 11 edges after the tile's last row. A read without ``DEGREE_ERR``
fails with the name of its case, before the ``FLAGS`` rule reports the same
read. The rows of the vertices listed for the hyperedge with 256 updates are
not defined and are not compared, and every other row is checked against the
model.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Case
     - Stimulus
   * - A
     - Hyperedge 9 takes two updates in each of packets 0 to 119 and a third in
       packets 0 to 15, and its list of 40 vertices gives degree 255. Every
       other packet holds at most one random id, never 8 or 9, and packet 127
       holds id 8 alone. The other lists match the packets. The lists are
       offered 64 cycles after the last packet is taken.
   * - B
     - As A, with the lists offered from the tile start, so that list 9 waits
       behind list 8 until the last packet.
   * - C
     - A random tile with the same updates of hyperedge 9 and its list of 40
       vertices. The last packet holds ids 3 to 8, so list 9 is released
       together with lists 3 to 8.
   * - D
     - As A for hyperedge 21, the next row of hyperedge 9's register, which
       takes the row over after stage 1 and starts from the edge lane's count.
   * - E
     - As A with degree 0, which a count compared on its low eight bits would
       match.
   * - F
     - Hyperedge 21 with 256 updates and degree 255, while its register holds
       hyperedge 9 until the one update of 9 in packet 120. Packets 120 to 127
       add to rows of bank 1 written once before, which keeps the bank's read
       port busy, so the register's reads of row 21 wait until list 21 is
       next. Lists 10 to 20 are empty but of degree 8, so list 21 becomes the
       current list before its row is complete.

The run prints the port edges of each tile: the size write, the first row and
packet, the 256th update, the last packet, the headers of list 8 and of the
hyperedge's list, the second beat after that header, the last row and the
``FLAGS`` read. With seed 1 the list is released by the test of the header at
the head of the list buffer in A, B and E, by the test of the next list in C
and D, and by the test of the current list in F. Over seeds 1 to 8, B, D and
E move between the head and the next test, and A, C and F keep theirs. This
was seen with a probe bound into the issue unit in a scratch copy, which is not
part of the repository. No case releases the hyperedge by the test of the
header at the port, so no fault narrows that compare alone.

On the RTL of commit ``3b619f7``, whose counts stop at 255, cases A, B, C, D
and F fail with seeds 1 to 9, and E passes, because a count held at 255 still
differs from degree 0. With seed 1, A fails at cycle 1,577 and B at cycle
3,101, each on a ``FLAGS`` read of 00000000.

``scripts/test_count_faults.sh``, which CI runs in the patched copy, passes
the run on the RTL and fails it on each fault below, whose first error must be
the degree check of the case given. A run that times out, cannot run or ends
without a verdict fails the script. It took about 7 s on eight threads. Cases
A to C alone left four of these faults alive, and D, E and F were added for
them.

.. list-table::
   :header-rows: 1
   :widths: 56 10 34

   * - Fault
     - Case
     - First error
   * - the count copy of a row register stops at 255
       (``copy_count_stops_at_255``)
     - A
     - cycle 1,577
   * - the degree compare of the test of the header at the head of the list
       buffer takes a count above 255 as 255 (``head_compare_stops_at_255``)
     - A
     - cycle 1,577
   * - the same in the test of the next list (``next_compare_stops_at_255``)
     - C
     - cycle 6,085
   * - the edge lane's count stops at 255 (``edge_count_stops_at_255``)
     - D
     - cycle 7,681
   * - a row register's start count stops at 255
       (``start_count_stops_at_255``)
     - D
     - cycle 7,681
   * - the four release tests compare the low eight bits of the count
       (``count_compare_low_byte``)
     - E
     - cycle 9,301
   * - the degree compare of the test of the current list takes a count above
       255 as 255 (``current_compare_stops_at_255``)
     - F
     - cycle 11,133

With the copy, the lane's count or the start count stopped at 255, the
``count_copy`` bound check also reports the difference where it first
appears. With the count cases ``errors`` takes 18,397 cycles and 0.32 s of processor
time in the sign-off's Verilator build (run ``release-13``).

Mutants and coverage
--------------------

The sign-off draws 30 mutants and 20 control mutants of the RTL and runs the
whole bench on each. In run ``release-13`` both levels caught 28 of 30 and 20
of 20 (the sign-off proved one other mutant equivalent), and covered 1,089 of
1,089 lines and 433 of 434 branches. Each release's figures are in its run record.

Two mutants survive. The first holds the top bit of the edge lane's count at
0 as the condition of a row register's start count (``count_start`` in the
issue unit). Where the lane holds 256 the register then starts from 257. Any
count with its top bit set differs from every degree and acts the same in
every release test, so no port can show the difference, and no case was added
for it.

The second changes the constant 3 to 1 in one modulo
operator of the synthesized design, the register index of the test of the
header at the head of the list buffer. That operator serves the whole test,
its row compare and present beats as well as its count, and not the degree
compare alone. For a hyperedge whose row is 1 or 2 modulo 3 the test then
looks at the bank's register of rows 0 modulo 3, whose row never matches, so
the list is not released as its header reaches the list parser. The test of
the current list releases it one cycle later with the same rule and the same
compare. Its flag is set as before. A count that differs from the degree is
flagged at that release, and a stage-1 update that completes in the cycle
between is counted there and flagged by the compare instead of by the rule of
updates after a release. Result rows and flags are those of the RTL, and only
the issue of such a list starts a cycle later. The head test decides only when
the parser is empty as the header reaches it. A header that arrives while
another list is issued becomes the next list and is tested by the unchanged
test of the next list, and the hold of ``s_hlist_`` is decided by the
unchanged test of the header at the port. A list delayed this way therefore
sends the lists behind it through the test of the next list, and the delays do
not add up within a tile. At the ports the mutant moves later beats and result
rows by a cycle, which makes five runs 2 to 140 cycles longer over 4 to 228
tiles and changes no figure of the bench. No rule of the interface
specification bounds that cycle. It adds at most one cycle to a hand-off,
which is 11 cycles in ``handoff`` against the limit of 13, and one cycle to a
tile's rate. The draw's description names only the degree compare. That
fault, with the compare alone on the first register's count, is
``degree_compare_on_other_register``, which the tile of a list released on
arrival in ``errors`` catches, along with the false flags that it raises in
six runs.

The unreached branch is the edge lane's count holding at 256
(``count_value``), which needs a 257th update of one row. No tile gives one.

Several cases of the bench were written for mutants that survived earlier
draws. The first three below were put in by hand as the faults named, run
against the bound checks of the project's own simulation, and each case fails
on the sign-off's own build of the mutated design with that mutant switched
on. ``scripts/test_bench_faults.sh`` (CI) fails each case on its fault.

.. list-table::
   :header-rows: 1
   :widths: 38 34 28

   * - Mutant
     - Case
     - Fault by hand
   * - row register 4 moves on with beats still to land (``move_now``)
     - ``capture``, reads in flight and refused reads of register 4. The
       operand check also sees it in ``fpspecial``.
     - ``one_register_moves_with_reads_in_flight``
   * - a write kept out by the lock does not end the flight of beat 3 of row
       register 8
     - ``capture``, refused reads of register 8
     - ``refused_read_counts_in_flight``
   * - the urgency of row register 6 inverted (``track_urgent``)
     - ``workload``, in-order trace with lists of one id
     - ``urgency_inverted_on_one_register``
   * - the register that lets a header whose list can be released at once
       pass without holding ``s_hlist_`` never loaded
     - ``capture``, lists of two ids, whose stage-2 rate falls from 1.000 to
       0.882, below its bound of 0.95
     - none

Three lines of the release logic, those that set ``DEGREE_ERR`` when a
stage-1 update reaches a hyperedge after its release, are reached by a tile
of ``errors`` in which the last update of a hyperedge whose degree is one too
low is taken 20 cycles after its list.

Not checked
-----------

* The design's internal timing in the sign-off bench: when a hyperedge is
  released, which beat a row register captures, or how full a queue is. These
  show there only through exact results and through port timing (the hub's
  recurrence, the promotion sweep, the hand-off and the rates). The bound
  checks above test the row registers from inside, in the project's own
  simulation only.
* A list released while the bank reads of its row are still in flight, in
  the three-register hand-over tiles. Only two-register tiles of ``capture``
  reach it, by chance, and the bound checks see it wherever it occurs.
* Register 2 of each bank after a list that issues nothing. The quiet lists
  of ``errors`` are hyperedges 0 to 7.
* When stage 1 has ended. The spread tiles that wait for it offer their lists
  64 cycles after the last packet is taken.
* ``STATUS``, ``FLAGS`` and closed streams against the timeline after a reset
  other than the one that opens a run. There ``STATUS`` is read only where it
  is settled, and a closed stream is held only to four edges after the closing
  tile's row ``N-1``.
* A flag set in the same cycle as it is cleared, for ``SIZE_ERR``,
  ``DEGREE_ERR`` and ``HLIST_ID``, whose set edges are not fixed at the ports.
  ``VROW_LAST`` and ``ID_RANGE`` are swept in ``arming``.
* The rows of vertices listed for a hyperedge whose count ends above its
  degree, which the interface specification leaves undefined.
* The cycle in which a list whose header reaches an empty list parser starts
  to issue. No rule of the interface specification fixes it, and the surviving
  mutant of the release test moves it by one cycle.
* The in-order trace with lists of one id offered 26 cycles or more after the
  hyperedges' last updates, on which the RTL misses the stage-2 target
  (section Figures).
* The exact register edge at which a write held over a core reset is taken,
  beyond that it comes once the core runs.
* Scan shift. The chains exist only in the stitched netlist, where the
  project's scan shift simulation (``scripts/scan_shift.sh``) shifts through
  all 16. In the bench ``scan_en`` stays low and ``scan_in`` carries random
  values.
* ``lite_phase`` in any pattern other than every second cycle.
* Unknown values in Verilator, which simulates two states. The X checks, and
  the X that ``arming`` drives on idle inputs, act in the four-state simulator
  and in the sign-off's gate-level runs.
