Hexham-HAE integration notes
============================

Hexham-HAE is delivered as one hard block, ``hexham_hae``, placed 16 times on
the chip. These notes give what chip integration needs beyond the interface
and the specification.

Build
-----

The design handed off is the layout of ``build/hexham_hae``, which ``make gds
views`` builds from the sources, with the overflow flags in its RTL. The same
layout is signed off at 1.05 GHz (``hexham_hae``) and as the 1.2 GHz grade
(``hexham_hae_1200``). It holds no spare cells. Release 1.5's database, an
ECO on release 1.4's with 24 kits of spare cells, is built by ``eco/`` at
commit ``767e7b8``, and its pins, pin order, outline and macro places are
those of this layout as well.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/hexham_hae/views/``, and ``make gds`` the merged GDS.
``make check-views``, which ``make signoff`` runs with the other own checks,
reads each view back with the tool that reads it at the top and fails on any
error or warning of the read, and on any difference listed below. Its results
are in ``build/hexham_hae/check_views.txt``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back and compared
     - Not checked
   * - Layout
     - ``final.gds``
     - By KLayout. One top cell ``hexham_hae`` whose box is the die, every
       cell master of the netlist placed as often as in the netlist, and a
       label on its pin at the place of each row of the pin order.
     - The SRAMs are empty cells, to be merged from the kit at the top. DRC
       and LVS are left to the sign-off run.
   * - Abstract
     - ``views/hexham_hae.lef``
     - By the router. Its size is the die, its signal pins are the ports of
       the netlist and the rows of the pin order, with the same direction,
       edge, layer and place. It has ``VDD`` and ``VSS``, blocks M4 to M9
       over the whole block, and leaves the monitor's keep-out open on the
       device layers and M1 to M3.
     - The abstract is not compared with the layout (no LVS of the LEF).
   * - Timing
     - ``views/hexham_hae_{ss,tt,ff}.lib``
     - By the router's timer. One library with the one cell ``hexham_hae``,
       whose pins are the ports, linked as an instance on the abstract, with
       a setup and a hold check at ``clk`` on every input that has a load and
       an arc from ``clk`` to every output.
     - Delays are not compared with flat timing. Scan ports have no arcs,
       and neither have the unused inputs ``s_axil_araddr[1:0]``,
       ``s_axil_awaddr[1:0]``, ``s_axil_wdata[31:8]`` and
       ``s_axil_wstrb[3:1]``, which have no load.
   * - Netlist
     - ``views/hexham_hae.v``
     - By the router, linked on the kit's LEF and Liberty with no missing
       cell and no cell input on no net.
     - It holds no fill, decap or tap cell. ``make equivalence`` proves the
       router's ``final.v`` equal to the RTL, not this file.
   * - Parasitics
     - ``views/hexham_hae_{ss,tt,ff}.spef``
     - By the router's timer, onto the netlist, with no unknown name. Every
       driven net is annotated except those whose driver has no load or lies
       on no net (unused carry outputs of adder cells).
     - The three are written with one set of RC rules, so they differ only
       in rounding. No other extractor is compared.
   * - Constraints
     - ``views/hexham_hae_func.sdc`` (1.05 GHz level),
       ``views/hexham_hae_1200_func.sdc`` (1.2 GHz grade),
       ``views/hexham_hae_shift.sdc``
     - By the router's timer, on the netlist as after the clock tree, with
       no error and no object that matches nothing, and each functional file
       with its grade's core period (952 or 833 ps).
     - Nothing is timed here. The sign-off run times both modes.
   * - Pin order
     - ``hexham_hae.pins.csv``
     - Port, edge, layer and position of every pin, compared with the
       abstract, the netlist and the layout's labels.
     -

The timing views are written one corner a session, in the functional mode,
and carry the block's 5% derates. One set of timing views serves both grades,
since the block's arcs do not depend on the period; the top picks the
functional constraints of its grade, which differ only in the first line
(``set CORE_PERIOD_PS``). A top that derates the block again counts
them twice, which errs on the safe side.

Placement and floorplan
-----------------------

The block is 210.276 by 168.210 um. The DMA streams enter on the west edge
(M4 and M6), the result stream leaves on the east edge (M4 and M6), and the
clock, resets, ``lite_phase``, AXI4-Lite and scan pins sit on the south edge
(M5 and M7) in a 20 um channel at the centre. The neighbouring gather DMA is
expected to abut the west edge and the vector unit to sit across a channel of
about 50 um on the east. The 25 by 25 um keep-out for the process and thermal
monitor is at 40% of the width and 35% of the height; the block has no cell
there and no wire on M1 to M3, and the top must place the monitor into it. The
abstract leaves the keep-out open on the device layers and on M1 to M3, and
blocks M4 to M9 over the whole block.

Stream format
-------------

A list header of ``s_hlist_`` carries up to six vertex ids in bytes 2 to 7,
marked by ``tkeep[7:2]``, as the interface specification gives it. A sender
that drives ``tkeep`` all ones on headers, as AXI4-Stream does where ``tkeep``
is not used, sends six ids that it did not mean. The gather DMA must therefore
clear ``tkeep[7:2]`` on a header that carries no ids, or put the list's first
ids there.

Clocks and resets
-----------------

``clk`` is the only clock pin. The port budgets count from the mean clock
arrival at the block's port registers, so the top must balance the block's
clock against the DMA and the vector unit by that arrival. The clock report
(``make clock-report``) gives it for every interface. In run ``release-13``
the mean arrival was 278.8 to 293.4 ps after the ``clk`` pin at SS, 209.4 to
218.5 ps at TT and 170.7 to 177.6 ps at FF, with at most 13.3 ps of spread
within an interface (the ``s_vrow_`` input registers at SS). The tree is the
same at both grades.
``lite_phase`` must
be high in every second core cycle and must mark the edges on which the chip's
own register clock (525 MHz, or 600 MHz in the 1.2 GHz grade) rises, so that the AXI4-Lite master and the block
agree on the register clock's phase.

``rst_n`` and ``s_axil_aresetn`` are synchronous to ``clk`` and to the register
clock. Each can be applied alone, as the interface describes.

Power
-----

The block's grid ends on M9, with straps 1.6 um wide and 5.44 um apart for
each net. The chip's bump array must feed each net on M9 at points no more
than 50 um apart, as ``signoff/hexham_hae.power.toml`` lists them for the
block's own analysis. The block's static drop is held to 3% on each rail with
2.0 mW for every SRAM. The sign-off analysis takes the drop as a share of
0.7 V, the supply of the kit's typical corner, at which it also computes the
power. In run ``release-13`` (commit ``e9fcd46``) the worst drop was 10.0 mV
on VDD and 11.4 mV on VSS at the 1.05 GHz level's 160.2 mW, that is 1.42% and
1.63% of 0.7 V, or 1.58% and 1.81% of 0.63 V, the supply of the
specification's slow corner. At the 1.2 GHz grade's 178.0 mW it was 11.2 mV
and 12.6 mV, 1.60% and 1.80% of 0.7 V, or 1.78% and 2.00% of 0.63 V. All are
within 3%. The drop at the slow corner itself was not analysed: its current
would differ from the typical one. In a hierarchy the drops of the levels add, so the
chip's share of the supply budget must leave room for the block's 3%.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, balanced by
location. The ASAP7 scan flop has only an inverted output, so a chain of odd
length delivers its input inverted. In run ``release-13`` chains 1, 2, 8 and
11 hold 1,664 flops and deliver their input as it went in, and the other
twelve hold 1,665 and deliver it inverted. A pattern is loaded in 1,665 shift
cycles, and the project's scan shift run passes a test pattern through all 16
chains in 1,793. The chain lengths and inversions of each build are in
``build/hexham_hae/scan_chains.rpt``.
``scan_out`` is 0 while ``scan_en`` is 0. Shift is timed at 100 MHz.

Estimates
---------

Every figure that rests on the SRAM's typical-only view, and the IR drop,
which takes 0.401 ohm per square on M8 and M9 where the kit's technology LEF
gives none, is an estimate.
