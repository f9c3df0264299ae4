Hexham-HAE specification
========================

Hexham-HAE is the hypergraph two-stage aggregation engine of the GNN inference
accelerator. It is one flat level, ``hexham_hae``, on ASAP7 at 1.05 GHz, with
about 85,000 standard cells and sixteen ``fakeregfile_128x64`` two-port SRAMs.
The chip holds 16 instances, each fed by its gather DMA and drained by its
vector unit. What is seen at the ports and registers is given in the interface
document, and this document describes how the block is built.

Function
--------

A tile holds up to 128 hyperedges and 128 vertices with 16 features each.
Stage 1 adds each vertex row into the rows of its hyperedges. Stage 2 adds each
finished hyperedge row into the rows of its vertices. The vertex rows are then
rounded to BF16 and sent on the result stream. Both stages run at the same
time: a hyperedge is handed to stage 2 as soon as its last stage-1 update has
been written.

Sizing parameter
----------------

``LANES`` sets the number of lanes per stage. It is 4, the planned value. The
accepted range is 2 to 4, but 3 is not built because the lane and the bank row
are bit fields of an id (lane ``e[1:0]``, row ``e[6:2]``). ``LANES`` would be 2
only if the first synthesis at 4 gave more than 110,000 cells, the most that
sign-off was then planned to fit on this machine in one level. The first
synthesis at 4 gave 103,078 cells, so ``LANES`` stays 4. The design now
synthesizes to 112,118 cells by the sign-off's count (run ``release-13``), and
a whole sign-off of both levels with 4 jobs peaked at 27 GiB of the machine's
47 GiB (run ``release-10``, at about the same size).

The planned size of about 85,000 cells is corrected to the synthesized one.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells, first synthesis
   * - 32 FP32 adders
     - about 37,000
   * - Drain, three row buffers for one row per cycle
     - about 12,000
   * - Lanes without their adders, intake, issue, registers
     - about 54,000
   * - Total, with 21,966 flip-flops, 16 macros and 9 clock gates
     - 103,078

The standard-cell area is 15,113 um2 before the scan swap and 16,715 um2
after it, and the macros add 4,494 um2. SLVT cells are not used.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - ``hae_intake``
     - 1
     - Skid buffers on ``s_vrow_`` and ``s_vinc_``, the stage-1 row pool, and
       dispatch of one incidence per cycle into the queue of the lane that owns
       its hyperedge.
   * - ``hae_edge_lane``
     - 4
     - Input queue, BF16 to FP32 widening, read-modify-write of its hyperedge
       bank with four FP32 adders, per-row update counts and written bits.
   * - ``hae_issue``
     - 1
     - Skid buffer on ``s_hlist_``, the stage-2 row pool, count copies, the
       release rule, and issue of one incidence per cycle into the queue of the
       vertex lane that owns the vertex.
   * - ``hae_vertex_lane``
     - 4
     - Input queue and read-modify-write of its vertex bank with four FP32
       adders. Read port for the drain.
   * - ``hae_drain``
     - 1
     - Reads vertex rows in order, rounds them to BF16 and drives the result
       stream.
   * - ``hae_regs``
     - 1
     - AXI4-Lite registers on the register clock, tile arming and sticky flags.
   * - ``hae_fp32_add``
     - 32
     - Three-stage FP32 adder with round to nearest even and flush to zero.
   * - ``hae_sram_2p``
     - 16
     - Wrapper of one ``fakeregfile_128x64``.
   * - ``hae_clock_gate``
     - 118
     - Wrapper of the kit's ICG cell: one per lane, the register clock
       divider, and one per row or beat of the three row stores (13 in the
       stage-1 pool, 48 in the stage-2 pool, 48 in the drain's row buffers).
   * - ``hae_reset``
     - 2
     - Port register and replicas of one domain's reset.

Banks
-----

Each lane owns a bank of two macros side by side, so a bank word is 128 bits,
four FP32 elements. A 512-bit FP32 row takes four consecutive words, and row
``r`` of a bank occupies words ``4r`` to ``4r+3``. A bank holds 32 rows, and
four banks hold the 128 hyperedges (or vertices) of a tile. One update of a row
takes a lane four cycles, one beat per cycle, so four lanes give one incidence
per cycle when ids spread evenly over the banks.

Lane pipeline
-------------

Both lane kinds use the same read-modify-write pipeline, one 128-bit beat per
cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - IN
     - Head of the input queue: row index, pool pointer, beat number, and the
       beat's operand from the row pool.
   * - RA
     - Read address and read enable registers of the beat.
   * - RD
     - The macro returns the word one edge after sampling the read, into the
       read data register. The forwarding compare selects the newest value of
       that word among the read data and every write still in flight.
   * - A1 to A3
     - Four FP32 adders. The first update of a row stores the operand instead
       of the sum.
   * - WR
     - The A3 result drives the macros' write address, data and enable.

A beat of one row returns every four cycles when a hub hyperedge recurs back to
back, and after five or six cycles when the lane has idled in between. The
writes made at the edge that samples a read and at the next edge are in no
pipeline register by the time that read is in RD. Each lane therefore keeps its
last two writes in a write history, and the forwarding select takes, newest
first, history entry 0, history entry 1 and the read data. A word recurs at most
once in four beats, so A1 to A3 never hold the word that is in RD, and no
compare is built for them; an assertion in the pipe checks it. Nothing stalls on
a repeated row. The model checking notes show that removing either history
entry loses an update.

Stage-2 row pool and release
----------------------------

Stage 2 takes hyperedges in ascending order, so the next hyperedge of each bank
is known in advance. Each bank has three row registers that track its three
lowest hyperedges not yet issued. A register starts tracking at the edge at which its
first bank read is sampled, and from that edge it captures every stage-1 write
to its row. A per-beat captured bit discards read data for a beat that a write
at or after the read's sampling edge has already supplied. The bank is read
only for a row that already had writes before tracking began. Such reads use
read slots that the lane's updates do not need, and take the port from stage 1
from about eight incidences before their list is reached. The count copy
follows the same capture rule.

A hyperedge is released when every beat of its row register is valid or has
its bank read in flight, and either its count reaches or passes its degree or
stage 1 is finished as the interface document defines. A read in flight lands
before any incidence of the released list can load its beat. A row register
takes its next hyperedge once the last incidence of its list has entered the
issue register and every beat is valid. Its beats change over one at a time. A
write or a zero fill reaches a beat only once no queued or issuing incidence
will still read it, and a bank read of the beat is started early enough that
its data lands just after the last such read, so that a register turns round
within the 8 cycles that lists of one id allow.
``s2_stall`` stops new issue only, never the queues or the capture.

Hand-off
--------

Hand-off is counted from the edge at which the dispatch register takes a
hyperedge's last stage-1 incidence to the edge at which the issue register
holds its first stage-2 incidence. The limit is 13 cycles without contention.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - Dispatch register takes the last incidence of hyperedge ``e``
   * - 1
     - Lane queue entry, beat 0 read address
   * - 2 to 5
     - Macro reads beats 0 to 3
   * - 3 to 6
     - Read data and forwarding, beats 0 to 3
   * - 4 to 9
     - A1 to A3 for the four beats
   * - 10
     - Beat 3 written and captured by the row register; the count reaches the
       degree
   * - 11
     - Issue register holds the first stage-2 incidence of ``e``

An empty lane queue passes an entry on in the cycle in which it is written, and
no broadcast register can be added without a new count here.

Long nets
---------

.. list-table::
   :header-rows: 1

   * - Net
     - Source
     - Sinks
   * - ``s1_stall``
     - stage-1 backpressure enable in ``hae_intake``, one copy per edge lane
     - dispatch and unpack registers and the queue pushes; 38 loads through
       3 repeaters in run ``release-13``
   * - ``s2_stall``
     - stage-2 issue enable in ``hae_issue``, one copy per vertex lane
     - issue and unpack registers and the vertex queue pushes; 42 loads
       through 7 repeaters in run ``release-13``
   * - ``s1_bcast_row``
     - stage-1 row pool, 13 rows of 256 bits
     - four hyperedge lanes
   * - ``s2_bcast_row``
     - stage-2 row pool, 12 rows of 512 bits
     - four vertex lanes

Both stall enables are computed one cycle ahead from registered state and
replicated, one copy per lane. ``s2_stall`` stops new issue only, so the vertex
queues, the lanes and the row captures never wait for it, and the release
decision is a register of its own, also computed one cycle ahead. Both broadcasts are register to register in one
cycle. The registers keep these names, so the hand-off report finds them by
query in the routed database.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - port ``clk``
     - 0.952 ns
     - func
   * - ``lite_clk``
     - output of the divider clock gate, every second ``clk`` edge
     - 1.904 ns
     - func
   * - ``scan_clk``
     - port ``clk``
     - 10.0 ns
     - shift

The divider gate is enabled by the port register of ``lite_phase``. Both clocks
share one root, so there is one clock tree and no asynchronous crossing. In
``shift`` mode ``scan_en`` is 1, every clock gate is forced on by its test
enable, and ``clk`` runs at 100 MHz. In ``func`` mode ``scan_en`` is 0.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a core path has 952 ps. Less 30 ps of
setup uncertainty, 5% derate on cells and nets (about 45 ps), a flop's
clock-to-output and setup (about 60 ps) and local skew (about 25 ps), about
790 ps remain for logic. The macro's clock-to-output is 218 ps, or 240 ps with
its 10% derate for a typical-only view, so its read data goes straight into a
register. Placed timing at the slow corner, with scan flops, clock gates,
derates and uncertainty in, must be within 5% of the period (WNS no worse than
-48 ps) before the flow goes past placement. Hold is met at the fast corner.

Port budgets count from the mean clock arrival at the port registers:
380 ps on the DMA streams (west), 475 ps on the result stream (east) and
1.05 ns on the AXI4-Lite port against the register clock (south). Scan ports
have 1.05 ns in shift mode only.

1.2 GHz grade
-------------

The same layout is also signed off as a faster grade, ``hexham_hae_1200``,
into which the chip's dies are sorted. Only the two functional periods change:

.. list-table::
   :header-rows: 1

   * - Clock
     - Level ``hexham_hae``
     - Grade ``hexham_hae_1200``
   * - ``core_clk``
     - 0.952 ns
     - 0.833 ns
   * - ``lite_clk``
     - 1.904 ns
     - 1.666 ns
   * - ``scan_clk``
     - 10.0 ns
     - 10.0 ns

Every other target is the level's: uncertainty, derates, the port budgets
(absolute, since the neighbours' delays do not scale with this block's clock),
IR drop, layers, the cell ceiling, throughput, hand-off and the die. At 833 ps
a core path keeps about 680 ps for logic after the same deductions as above,
and a path from ``m_vout_tready`` keeps 328 ps after its 475 ps budget and the
uncertainty. The functional constraints read the core period from
``CORE_PERIOD_PS``: each sign-off configuration sets its own, and the flow
maps and repairs at 833 ps, so one netlist and one layout serve both.

Floorplan
---------

The die is a 1.25:1 rectangle, sized for 63% starting utilization on the netlist
of the RTL freeze and fixed from then on. The floorplan takes the frozen width
and height, and the starting utilization follows from the netlist. Data enters
on the west, crosses the core and leaves on the east. The table gives the sizing
at the RTL freeze.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after the scan swap
     - 16,682 um2
   * - Sixteen macros of 8.36 by 33.6 um
     - 4,494 um2
   * - Core for 63%
     - 33,613 um2
   * - Core height, square root of 33,613 / 1.25, in 0.27 um rows
     - 607 rows, 163.89 um
   * - Core width, 1.25 times the height, in 0.054 um sites
     - 204.876 um
   * - Core margins (x, y)
     - 2.70 um, 2.16 um
   * - Die
     - 210.276 by 168.210 um, 35,371 um2
   * - Starting utilization
     - 63.07%
   * - Bank channel, (204.876 - 8 x 8.36 - 2 x 0.036 - 20.0) / 4
     - 29.43 um
   * - Centre channel (the remainder)
     - 20.20 um
   * - Middle band, 163.89 - 2 x 33.6
     - 96.7 um

The two gaps of 0.036 um keep the M1 to M3 obstructions of back-to-back macros
apart. The die is larger than the plan's estimate of 185 by 148 um because the
netlist is. The outline was fixed at RTL freeze, from the netlist of the frozen
RTL (102,995 cells).

The design starts at 70.61% in this outline and ends at 76.19% after
routing, by the project's own check (run ``release-13``: 112,118 synthesized
cells by the sign-off's count, 133,505 placed). The 63% that the outline was
sized for was not reached in three attempts at area recovery (the run records
of area and power and of release 1.3). At 63% the standard cells, scan flops
included, could take 16,659 um2 beside the macros. The 26,636 registers and
their scan flops alone are 9,715 um2, and 12,544 of the registers are the
three row stores. The logic beside them is 9,500 um2: the 32 adders'
arithmetic (3,210), the vertex lanes' operand selects (about 1,776), the
edge lanes' control (about 915), the issue unit's control (775) and the issue
pool's write-or-read select (733), as the split by unit in the run record of
release 1.7 gives them.

The sixteen macros stand upright in two rows, flush with the north and south
core edges. The west half holds the hyperedge banks (lanes 0 and 1 north,
lanes 2 and 3 south), and the east half the vertex banks in the same order.
The two macros of a bank face each other, the left one mirrored (MY), so both
pin edges face the channel between them, where the lane's logic sits. Banks of
neighbouring lanes stand back to back. Both rows use the same channel width, so
the banks line up. The middle band holds the intake at the west, the issue unit
and row registers at the centre and the drain at the east. A channel at the
south centre holds the register port, the clock divider, the reset registers
and the south pins.

The 25 by 25 um keep-out for the process and thermal monitor is centred at 40%
of the width and 35% of the height, at (84.11, 58.87) um, 10.6 um above the
south macro row. It is a hard placement blockage with
routing blocked on M1 to M3, so the routes that cross it use M4 and above.

West and east pins are on M4 and M6, south pins on M5 and M7. Signal routing
uses M1 to M7, and the power grid M8 and M9.

The issue unit's 6,144 slot registers, their 48 beat gates and the buffers of
the 512-bit broadcast to the vertex lanes gather in the middle band, and the
repairs after the clock tree add more area there than anywhere else. The
placement after the scan stitch caps the density at 60% over 30 by 30 um
around the registers' centre, so that the tree and its repairs leave the
router room (run record of the reset faults).

Power grid
----------

Straps on M8 and M9 cover the core, reached from the cell rails through via
stacks, and a macro grid on M5 joins the macros' M4 supply pins. Each rail is
fed on M9 at points 50 um apart, as the chip's bump array feeds it. Static IR
drop must stay within 3% on each rail with 2.0 mW added for every macro. The
kit's technology LEF gives no resistance for M8 and M9, so the flow's own
analysis takes 0.401 ohm per square for them, as for M7. That figure is an
estimate.

The budget is 3% of 0.7 V, 21 mV on each rail. The flow's estimate on the first
placed design, at default switching activity, was 54 mW in the cells and 2.0 mW in each
macro, 86 mW in all, or 123 mA on each rail.

.. list-table::
   :header-rows: 1

   * - Part
     - Choice
     - Reason
   * - M9 straps
     - 1.6 um wide, 5.44 um apart for each net
     - under the 1.805 um width of the two-cut rule, and 5.44 + 1.6 um is less
       than the 8.36 um macro width, so both rails cross every macro and channel
   * - M8 straps
     - 0.08 um wide, one for each net between every pair of rails
     - the rails' via stacks keep their spacing to them
   * - Via stacks
     - two cuts a level, at every crossing of a rail and an M9 strap of its net
     - about 44 ohm a stack, 4 uA a stack
   * - Macro grid
     - M5 straps 0.216 um wide, 1.944 um apart, over the macros' M4 supply pins
     - joined to M8
   * - Feed points
     - a bump every 50 um for each net, the nets offset by half a pitch
     - a bump is a 16 um pad that joins the M9 straps of its net beneath it

The pad of 16 um is an assumption about the chip's bump array. With one feed
point at the centre of each bump instead, the first placed design dropped 1.46%
on VDD and 1.75% on VSS in the flow's analysis, against 0.89% and 1.02% with
the pads. The drop of the release layout is in the integration notes (Power).

Scan and test
-------------

Every flip-flop is a scan flop, stitched into sixteen chains by location after
the first global placement. The ASAP7 scan flop has no reset pin and only an
inverted output, so resets are synchronous and chains invert. Each
``scan_out`` bit is gated by ``scan_en``, so it is constant in functional mode.
The clock gates' test enables take ``scan_en``.

Overflow flags
--------------

The overflow flags ``HSUM_OVF``, ``VSUM_OVF`` and ``BF16_OVF`` are taken from
registers, so no new load falls on the adders' rounding logic, whose second and
third stages hold the grade's worst paths.

Each adder registers, beside its sum, whether the add had two finite operands
and was no store (``sum_of_finite``, from the A2 flags). With that bit set, a
sum whose exponent field is all ones can only be an infinity from rounding. Each
lane's pipe joins its four adders' tests with the write valid of A3 into one
pulse on the free-running clock (``sum_overflow``), so the pulse ends even when
the lane clock stops. The edge lanes' pulses set ``HSUM_OVF`` and the vertex
lanes' ``VSUM_OVF``. The drain tests the returned data register beside the
rounding: a finite element rounds to a BF16 infinity exactly when its bits 30 to
15 are 16'hfeff, and a row sent as +0.0 is masked by its zero flag. Each lane's
test is registered beside its bank (``lane_overflow_q``), because the banks lie
in the four corners of the core, and then joined into ``round_overflow``. The
register block keeps the three sticky flags and three more clear-mask bits.

The flags take 51 flops, and three bits of the read data
(``s_axil_rdata[7:5]``) carry them.

Memories
--------

Each ``fakeregfile_128x64`` has one read port and one write port, 128 words of
64 bits, a bit write mask and separate read and write clocks, both on the core
clock. The kit ships only a typical Liberty view and no usable model, so the
project's model is written from the Liberty pin list. A read of a word written
at the same edge returns X in that model, because the RTL must never rely on
it. Figures that rest on the typical-only view are estimates, and the macro
carries a 10% timing derate.

Port environment
----------------

Every input is driven by a ``BUFx4_ASAP7_75t_R``, the port buffer of the
neighbouring block or of the chip's controllers, and ``clk`` by the same cell
at the leaf of the chip's clock tree. Each output drives the receiving port
buffer (about 0.5 fF) and the wire to it, at about 0.19 fF per um on M4 to M7.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Delay (max, min)
     - Output load
   * - ``s_vrow_*``, ``s_vinc_*``, ``s_hlist_*``
     - west, neighbour adjacent (about 20 um of wire)
     - ``core_clk``
     - 380 ps, 0
     - 5 fF
   * - ``m_vout_*``
     - east, vector unit across a channel (about 50 um)
     - ``core_clk``
     - 475 ps, 0
     - 10 fF
   * - ``s_axil_*``
     - south
     - ``lite_clk``
     - 1.05 ns, 0
     - 10 fF
   * - ``rst_n``, ``lite_phase``
     - south
     - ``core_clk``
     - 475 ps, 0
     -
   * - ``scan_in``, ``scan_out``
     - south
     - ``scan_clk``, shift mode only
     - 1.05 ns, 0
     - 10 fF

``rst_n`` and ``lite_phase`` come from the chip's reset and clock controllers
and go straight into a port register, so half of the core period is given to
the outside. In shift mode every functional port is timed against
``scan_clk`` with the scan ports' 1.05 ns, because the tester drives and
samples all pins at the shift rate.

In functional mode ``scan_en`` is held at 0. Stitching puts an AND with
``scan_en`` before each ``scan_out``, so ``scan_out`` is constant 0 and has no
timed path. ``scan_in`` reaches only the scan inputs of the first flop of each
chain, which ``scan_en`` deselects, and is held at 0 in functional timing so
that the shift budget, which does not fit in the core period, times no path.
