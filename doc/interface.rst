Hexham-HAE interface
====================

Hexham-HAE aggregates vertex features over a hypergraph in two stages. A tile
holds up to 128 hyperedges and 128 vertices, each with a row of 16 features.
Stage 1 adds every vertex row into the row of each hyperedge that contains the
vertex. Stage 2 adds every hyperedge row into the row of each vertex that the
hyperedge contains. The vertex rows are then rounded to BF16 and sent out. This
document gives everything that is seen at the ports and in the registers, and
is the reference for the testbench and the reference model.

Ports
-----

All ports are synchronous to ``clk``. The AXI4-Lite port is sampled and driven
only on the edges of the internal register clock (see Clocks).

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Function
   * - ``clk``
     - 1
     - in
     - core clock, 1.05 GHz (0.952 ns)
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, synchronous to ``clk``
   * - ``lite_phase``
     - 1
     - in
     - marks the core edges that are also register clock edges
   * - ``s_vrow_tdata``
     - 256
     - in
     - vertex row, 16 BF16 elements, element ``i`` in bits ``16i+15:16i``
   * - ``s_vrow_tvalid``, ``s_vrow_tready``, ``s_vrow_tlast``
     - 1 each
     - in, out, in
     - vertex row handshake; ``tlast`` on the tile's last row
   * - ``s_vinc_tdata``, ``s_vinc_tkeep``
     - 64, 8
     - in
     - hyperedge ids of one vertex, one 8-bit id per byte, byte ``i`` valid when ``tkeep[i]``
   * - ``s_vinc_tvalid``, ``s_vinc_tready``, ``s_vinc_tlast``
     - 1 each
     - in, out, in
     - ``tlast`` on the last beat of a vertex's id list
   * - ``s_hlist_tdata``, ``s_hlist_tkeep``
     - 64, 8
     - in
     - hyperedge lists for stage 2 (header beat, then vertex ids)
   * - ``s_hlist_tvalid``, ``s_hlist_tready``, ``s_hlist_tlast``
     - 1 each
     - in, out, in
     - ``tlast`` on the last beat of a hyperedge's list
   * - ``m_vout_tdata``
     - 256
     - out
     - result row, 16 BF16 elements, same layout as ``s_vrow_tdata``
   * - ``m_vout_tvalid``, ``m_vout_tready``, ``m_vout_tlast``
     - 1 each
     - out, in, out
     - ``tlast`` on the tile's last result row
   * - ``s_axil_aresetn``
     - 1
     - in
     - register port reset, active low, synchronous to the register clock
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - AXI4-Lite
     - 
     - ``awaddr[7:0]``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bresp[1:0]``,
       ``araddr[7:0]``, ``rdata[31:0]``, ``rresp[1:0]`` and the valid and ready
       of each channel; no ``prot`` signals
   * - ``scan_en``
     - 1
     - in
     - scan shift enable; held at 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - scan chain inputs and outputs; ``scan_out`` is 0 while ``scan_en`` is 0

Every output is driven by a register. Every input is registered at the port
except ``m_vout_tready``, ``s_axil_bready`` and ``s_axil_rready``, which only
decide whether the output registers of their channel hold their value, and
``s_axil_awvalid``, ``s_axil_wvalid`` and ``s_axil_arvalid``, which are also
read directly at the edge where their ready is high to decide whether the
transfer is taken. The address, data and strobe of a taken write are those
registered at the edge before, which AXI4-Lite's rule that a master holds them
with its valid makes equal.

Clocks
------

``clk`` is the core clock. The register clock runs at half its rate and is made
inside the block by a clock gate on ``clk``, so both clocks share one root and
every path between them is timed as an ordinary synchronous path.

``lite_phase`` is registered at the port, and the register's output enables the
gate. A register clock edge therefore falls on core edge ``k+1`` whenever
``lite_phase`` is sampled high at core edge ``k``. The chip drives ``lite_phase``
high in every second core cycle, which gives a 525 MHz register clock whose
rising edges are every second core edge. A testbench drives the AXI4-Lite
inputs after a register clock edge and samples the outputs at the next one.

In scan shift (``scan_en`` high) every clock gate is forced on, the register
clock included, and ``clk`` runs at 100 MHz.

Data formats
------------

A tile has a size ``N`` from 1 to 128. Vertices and hyperedges of the tile are
numbered 0 to ``N-1``. An id is an 8-bit field.

``s_vrow_`` carries exactly ``N`` beats per tile, the row of vertex 0 first.
``tlast`` must be high on row ``N-1`` only. A ``tlast`` on any other row, or a
row ``N-1`` without it, sets ``VROW_LAST``; the rows are still counted by the
tile size.

``s_vinc_`` carries exactly ``N`` packets per tile. Packet ``v`` lists the
hyperedges of vertex ``v``. A packet is one or more beats, the last with
``tlast``. The kept bytes of a beat are ids, taken from byte 0 upwards. A vertex
with no hyperedge is a single beat with ``tkeep`` all zero and ``tlast`` high. An
id may repeat, and each repetition is one more stage-1 update.

``s_hlist_`` carries exactly ``N`` hyperedge lists per tile, for hyperedges 0 to
``N-1`` in ascending order. A list is a header beat, then zero or more beats of
vertex ids in the format of ``s_vinc_``, the last beat with ``tlast``. In the
header, byte 0 is the hyperedge id and byte 1 its degree, the number of stage-1
updates that the hyperedge receives. Bytes 2 to 7 of the header carry the list's
first vertex ids where ``tkeep[7:2]`` marks them, taken from byte 2 upwards.
``tkeep[1:0]`` of a header is ignored. A list of up to six ids can therefore be a
single beat, and an empty list is a header with ``tkeep[7:2]`` zero and
``tlast`` high. Vertex ids in the header and in the beats that follow are taken
in stream order. A header whose id is not the expected hyperedge sets
``HLIST_ID``, and the list is taken for the expected hyperedge.

``m_vout_`` carries exactly ``N`` rows per tile, vertex 0 first, with ``tlast``
on row ``N-1``.

Function
--------

Each stage-1 incidence (vertex ``v`` listed in packet ``v`` with hyperedge
``e``) updates hyperedge row ``H[e]`` with the vertex row ``X[v]`` widened to
FP32. Each stage-2 incidence (vertex ``v`` listed for hyperedge ``e``) updates
vertex row ``Y[v]`` with ``H[e]``. The first update of a row stores the operand
as it is. Each later update stores the element-wise FP32 sum of the row and the
operand. Updates of one row are applied in stream order: stage-1 updates in the
order of ``s_vinc_`` (packet order, then byte order), stage-2 updates in the
order of ``s_hlist_``. Updates of different rows commute.

A hyperedge row that received no update is +0.0 in every element when stage 2
uses it. A vertex row that received no update is sent as +0.0. Every other
result row is ``Y[v]`` rounded to BF16.

Widening a BF16 element appends 16 zero bits. Rounding to BF16 is round to
nearest, ties to even, with these exceptions: a NaN becomes 0x7FC0, and an FP32
value with a zero exponent field becomes a zero of its own sign.

The FP32 sum of ``a`` and ``b``:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - either operand NaN, or +Inf plus -Inf
     - 0x7FC00000
   * - one or two infinities of one sign
     - that infinity
   * - an operand with a zero exponent field
     - taken as a zero of its own sign
   * - both operands zero
     - -0.0 when both are -0.0, else +0.0
   * - exact sum zero, operands not both zero
     - +0.0
   * - otherwise
     - exact sum rounded to 24 bits, ties to even; a magnitude of
       2\ :sup:`128` or more after rounding gives an infinity of the sum's
       sign, and a magnitude below 2\ :sup:`-126` after rounding gives a zero of
       the sum's sign

Tile sequence
-------------

After reset no tile is armed and the three input streams hold ``tready`` low.

1. A write of a size from 1 to 128 to ``TILE_SIZE`` arms a tile.
2. When a tile is armed and no tile is running, the tile starts. ``STATUS.BUSY``
   rises, ``STATUS.ARMED`` falls, and the input streams open. The hyperedge and
   vertex rows of the previous tile are forgotten.
3. Stage 1 and stage 2 run together. A hyperedge's stage-2 list is taken as soon
   as its row is complete (see Hyperedge release), so ``s_hlist_`` stalls while
   the current hyperedge is incomplete.
4. When stage 1 is finished (see Hyperedge release), the last list has been
   taken and every stage-2 update applied, the result rows are sent. They are sent only after all ``N`` rows, ``N``
   packets and ``N`` lists of the tile have been taken, even when every list
   has been released before the last row or packet arrives. The tile ends at
   the transfer of row ``N-1``, and ``STATUS.BUSY`` falls in the following
   cycle.

A size write while a tile runs arms the next tile, which starts when the running
one has ended. A second write before that replaces the armed size, and the tile
then starts with it at ``W+2`` of the later write at the earliest, so a write
taken at the edge after the running tile's last row moves the start by one
edge. A write of 0
or of more than 128 is refused: it sets ``SIZE_ERR``, arms nothing and leaves
``TILE_SIZE`` as it was.

Beats offered after a tile's last beat on a stream are not taken until the next
tile starts. This holds for any number of beats, so a sender that offers more
than ``N`` packets or lists has its surplus taken as the first beats of the
next tile.

The steps fall on these core edges. ``W`` is the edge at which the size write
that armed the tile is taken, ``D`` the edge at which the tile's row ``N-1``
is taken, and ``P`` the edge at which the previous tile's row ``N-1`` was
taken.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``W+1``
     - The tile is armed, and ``ARMED`` reads 1 from this edge on.
   * - ``S``, the later of ``W+2`` and ``P+2``
     - The tile starts, and ``BUSY`` reads 1 from this edge on.
   * - ``S+1``
     - ``ARMED`` reads 0, unless a size write taken at ``S`` or later has armed
       the next tile.
   * - ``S+3``
     - The earliest edge at which a beat of the tile is taken on any stream.
   * - ``D+1``
     - ``BUSY`` reads 0 until the next tile starts.

From the edge after a tile's last beat on a stream until edge ``S+2`` of the
next tile, ``tready`` of that stream is low, whether or not a beat is offered.
``tready`` rises at edge ``S+2`` at the earliest, so the first beat is taken at
``S+3`` or later.
After a core reset the streams stay closed in the same way until edge ``S+2``
of the first tile.

Hyperedge release
-----------------

The degree in a hyperedge's header is the number of stage-1 updates that the
issue waits for. A hyperedge is released to stage 2 when its count of applied
stage-1 updates reaches its degree. It is also released, whatever its count,
once stage 1 is finished: all ``N`` packets of ``s_vinc_`` have been taken, all
their ids dispatched, and every queue and pipeline of stage 1 is empty.

A hyperedge released with a count other than its degree sets ``DEGREE_ERR``. So
does a stage-1 update that reaches a hyperedge after its release. A count below
the degree can only be released once stage 1 is finished, when every update of
the hyperedge has been applied, so the vertices in its list get the results of
the Function section. For a count above the degree, and for an update after the
release, the stage-2 results of the vertices in that hyperedge's list are not
defined. Every other result row stays exact, no stream hangs, and the next tile
is unaffected.

Ids out of range
----------------

An id at or above ``N`` on ``s_vinc_`` or on ``s_hlist_`` (a vertex id) is
dropped and sets ``ID_RANGE``. It makes no update and is not counted.

Registers
---------

Addresses are byte addresses of 32-bit words. ``awaddr[1:0]`` and
``araddr[1:0]`` are ignored. A write acts only on bytes whose ``wstrb`` bit is
set. An address that is not listed answers ``SLVERR`` (2'b10), reads 0, and
its write has no effect. Listed addresses answer ``OKAY``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``TILE_SIZE``
     - read, write
     - 0
     - ``[7:0]`` size of the last accepted write taken since the register port
       left reset, 0 before one (see Resets). A write with ``wstrb[0]`` set
       arms a tile of size ``wdata[7:0]`` (see Tile sequence), and the other
       bits of ``wdata`` are ignored.
   * - 0x04
     - ``STATUS``
     - read
     - 0
     - ``[0]`` ARMED, ``[1]`` BUSY, ``[2]`` CORE_RESET
   * - 0x08
     - ``FLAGS``
     - read, write 1 to clear
     - 0
     - ``[0]`` SIZE_ERR, ``[1]`` ID_RANGE, ``[2]`` DEGREE_ERR, ``[3]`` VROW_LAST,
       ``[4]`` HLIST_ID, ``[5]`` HSUM_OVF, ``[6]`` VSUM_OVF, ``[7]`` BF16_OVF

Unlisted bits read 0. A write to ``STATUS`` answers ``OKAY`` and changes
nothing. A flag
clear acts at the core edge after the write is taken, and a flag that is set in
the same cycle as it is cleared stays set. A flag set at
edge ``F`` therefore stays set after a clear whose write is taken at edge
``F-1`` or earlier, and is cleared by one taken at ``F`` or later. The flags of
a tile are set before its row ``N-1`` is taken, except ``BF16_OVF``, which is set
by the edge at which the row that sets it is taken. For three flags the edge
``F`` is fixed by a port event, and for ``BF16_OVF`` it is bounded by one.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set at edge
   * - ``SIZE_ERR``
     - the register edge at which the refused size write is taken
   * - ``VROW_LAST``
     - ``A+2``, for the row taken at edge ``A``
   * - ``ID_RANGE`` from ``s_vinc_``
     - ``A+3+k``, for the kept id ``k`` (counted from 0) of a beat taken at edge
       ``A``, with the intake otherwise idle as in Throughput and hand-off
   * - ``BF16_OVF``
     - ``L+1`` or earlier, where ``L`` is the edge after which
       ``m_vout_tvalid`` is first high with the row that holds the element, so
       that the row is taken at ``L+1`` or later

The port raises ``awready`` and ``wready`` together when ``awvalid`` and
``wvalid`` are both high, and ``arready`` when ``arvalid`` is high. A write,
``FLAGS`` clears included, is taken and acts only at a register edge at which
``awvalid``, ``wvalid``, ``awready`` and ``wready`` are all high, and a read is
taken only at one at which ``arvalid`` and ``arready`` are both high. A request
that is not taken gets no response, because ``bvalid`` and ``rvalid`` rise only
for a taken transfer. The port answers a write on ``b`` before it takes another,
and a read on ``r`` before it takes another. Reads and writes are independent. A
read taken at a later register edge than a write returns the value that the
write left. ``STATUS`` and ``FLAGS`` show the core's state with at most three
core cycles of delay. A read whose address is taken at edge ``R`` returns their
state after one of the core edges ``R-3`` to ``R``.

Overflow flags
--------------

Three flags report an FP32 or BF16 overflow that the Function section turns into
an infinity. Each is set in any element of the row.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set by
   * - ``HSUM_OVF``
     - a stage-1 update that is not the row's first, whose two operands are
       finite and whose sum is an infinity
   * - ``VSUM_OVF``
     - the same for a stage-2 update
   * - ``BF16_OVF``
     - the rounding of a finite FP32 element of a sent result row to a BF16
       infinity

A finite operand has an exponent field below 255, so an operand with a zero
exponent field is finite. The first update of a row stores its operand and sets
nothing. An infinite or NaN operand, a NaN result and a result flushed to zero
set nothing either. A sum of two finite operands is an infinity exactly when its
magnitude after rounding is 2\ :sup:`128` or more. A finite FP32 value rounds to
a BF16 infinity exactly when its exponent field is 254 and bits 22 to 15 of its
fraction are all ones. A vertex row that received no update in the tile is sent
as +0.0 and sets nothing, whatever the bank holds from an earlier tile.

The stage-1 flag follows from the stage-1 sums, which are exact in every tile. In
a tile where a hyperedge is released with a count above its degree, or gets a
stage-1 update after its release, the stage-2 rows of that hyperedge's vertices
are not defined (see Hyperedge release). ``VSUM_OVF`` and ``BF16_OVF`` are then
not defined for that tile: each may be set or not. This holds whether or not
``DEGREE_ERR`` was already set. A count below the degree leaves every result
exact, and both flags exact with it. A later tile's own overflows set the flags
exactly, and the sticky flags keep what an earlier tile set until they are
cleared.

Like the other flags, the overflow flags are sticky. A write of 1 to the bit
clears it, a core reset clears it, and a register port reset leaves it.
``HSUM_OVF`` and ``VSUM_OVF`` are set before the tile's row ``N-1`` is taken, at an
edge that the lanes' queues decide and no port event fixes. ``BF16_OVF`` is set no
later than the edge at which the row that sets it is taken, as the Registers
section gives it, so a clear taken in the last cycles of a tile can come before
it.

Resets
------

``rst_n`` resets the core: both stages, the banks' row state, the drain, the
armed tile and the flags DEGREE_ERR, ID_RANGE, VROW_LAST, HLIST_ID, HSUM_OVF,
VSUM_OVF and BF16_OVF.
``s_axil_aresetn`` resets the register port: ``TILE_SIZE``, SIZE_ERR and the
channel state. Each reset acts alone, and the other domain keeps running.
``rst_n`` may be low for a single core cycle, and such a pulse is a full core
reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Seen at the ports
   * - ``rst_n`` first sampled low at edge ``t``
     - From edge ``t+1`` the three input ``tready`` and ``m_vout_tvalid`` are low.
       A transfer that completes at edge ``t+1`` or earlier and was not yet
       applied is discarded. From edge ``t+2`` all core state is at reset.
   * - ``rst_n`` first sampled high at edge ``u``
     - The core runs from edge ``u+2``. Its input streams stay closed until a
       tile is armed.
   * - core in reset, register port running
     - ``STATUS`` reads CORE_RESET = 1 for the core's state after edges ``t``
       to ``u``. No write is taken after core edge ``t+2`` until the core is out
       of reset. A write offered meanwhile is held off by ``awready`` and
       ``wready`` and is taken at core edge ``u+4`` at the earliest. A size
       write taken at or before core edge ``t`` arms a tile that the reset then
       clears, like any armed tile. One taken at ``t+1`` or ``t+2``, as the
       core's logic enters reset, arms its tile at core edge ``u+2``, as a write
       taken at ``u+1`` would, so that tile starts at ``u+3`` at the earliest.
       Reads are answered throughout.
   * - ``s_axil_aresetn`` first sampled low at register edge ``t``
     - From register edge ``t+1`` the five AXI4-Lite ready and valid outputs are
       low, and any answer not yet given is dropped. A write taken at
       edge ``t+1`` still acts, so a size write arms its tile and a ``FLAGS``
       write clears its flags, but its answer is dropped. A write whose ready is
       high at ``t+1`` after its valids have fallen, as a master in reset drops
       them, is not taken and has no effect, so ``ARMED``, an armed size and the
       flags stay as they were. ``TILE_SIZE`` reads 0 after the reset, also
       when a size write taken at ``t+1`` has armed its tile. The core keeps its
       armed tile, its running tile and its flags.
   * - ``s_axil_aresetn`` first sampled high at register edge ``u``
     - For a request offered in the cycle after edge ``u``, its ready rises at
       register edge ``u+2``, so the first transfer completes at edge ``u+3``.
   * - both resets, ``rst_n`` as above and ``s_axil_aresetn`` first sampled low
       at register edge ``r``
     - A size write taken at core edge ``t+1`` or ``t+2`` is dropped and arms
       nothing when it is taken at register edge ``r+1`` or earlier and
       ``r+1`` falls at or before core edge ``u``. When the register port leaves
       reset before the core, a read can be taken three register edges after
       ``s_axil_aresetn`` is first sampled high, as above, but a write stays
       held off as in the core's row, until core edge ``u+4`` at the earliest.

Scan
----

In shift mode ``scan_en`` is high, every register of the block is a stage of
one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``, and the stages invert:
a chain of odd length delivers its input inverted. The chain lengths are given
in the scan report of each build. In functional mode ``scan_en`` is low and
``scan_out`` is 0.

Throughput and hand-off
-----------------------

Each stage takes one incidence per cycle when ids spread evenly over the four
banks. The testbench measures stage 1 as kept ids taken on ``s_vinc_`` per core
cycle, and stage 2 as vertex ids taken on ``s_hlist_`` per core cycle, the ids
in headers included, each from the first to the last beat of that stream in a
tile. The stage-2 figure holds for lists offered once every stage-1 update of
their hyperedge has been applied. A list offered earlier waits for its
hyperedge, and the wait is counted. The issue takes one vertex id per cycle,
and an empty list costs one issue cycle. A list of up to six ids can be a
single beat, so ``s_hlist_`` can take one list per cycle.

``s_hlist_`` takes the header of the oldest list that is not yet released and
one more beat, and then holds ``tready`` low until that list is released. A
header does not hold the port when its own list and every earlier list can be
released in the cycle after the header is taken. From the cycle after the
beat that ends list ``N-2`` until the tile's last beat is taken, ``tready`` is
never high in two consecutive cycles, and the same holds on ``s_vinc_`` from
the cycle after the beat that ends packet ``N-2``. For ``N`` = 1 both hold from
the tile's start.

The hand-off of a hyperedge is counted from the edge at which the dispatch
register takes its last stage-1 incidence to the edge at which the issue
register holds its first stage-2 incidence, and is at most 13 cycles without
contention. At the ports, with the intake and the issue otherwise idle and
``s_hlist_`` offering the hyperedge's list and the beats after it in advance,
the dispatch register takes the id in byte ``i`` of an ``s_vinc_`` beat taken at
edge ``A`` at edge ``A+2+i``, and ``s_hlist_`` takes the second beat after the
hyperedge's header 1 cycle after the issue register holds the first incidence.
The hand-off is therefore the port interval less ``3+i``. The tile's last list
has no second beat after its header unless the list is longer than its header,
so its hand-off is not seen at the ports.

Resource conflicts
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - several updates of one row in flight in a lane
     - applied in stream order, each on the sum that includes all earlier ones;
       no stall
   * - tracking read of a bank and a stage-1 update of the same row
     - the row register ends with the final row; order inside the block is free
   * - stage-1 update arriving after its hyperedge's release
     - ``DEGREE_ERR``; stage-2 results of that hyperedge's vertices not defined
   * - size write during a running tile
     - arms the next tile; the running tile keeps its size
   * - two size writes before the next tile starts
     - the later one wins
   * - size write while the core is in reset
     - held off by ``awready`` and ``wready`` until the core is out of reset
   * - clear of a flag in the cycle that sets it
     - the flag stays set
   * - overflow in a tile where a hyperedge gets more updates than its degree,
       or one after its release
     - ``HSUM_OVF`` exact; ``VSUM_OVF`` and ``BF16_OVF`` may be set or not
   * - simultaneous read and write of the register port
     - both taken; a read of the address being written returns either value
