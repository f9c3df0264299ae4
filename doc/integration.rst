Hexham-HAE integration notes
============================

Hexham-HAE is delivered as one hard block, ``hexham_hae``, placed 16 times on
the chip. These notes give what chip integration needs beyond the interface
and the specification.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/hexham_hae/views/``, and ``make gds`` the merged GDS.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - Layout
     - ``final.gds``
     - the SRAMs stay black boxes, to be merged from the kit at the top
   * - Abstract
     - ``views/hexham_hae.lef``
     - M1 to M9 blocked over the whole block; pins on M4 to M7
   * - Timing
     - ``views/hexham_hae_{ss,tt,ff}.lib``
     - one corner a session, functional mode only, the block's 5% derates
       included
   * - Netlist
     - ``views/hexham_hae.v``
     - routed, without fill, decap and tap cells
   * - Parasitics
     - ``views/hexham_hae_{ss,tt,ff}.spef``
     - one set of RC rules, so the three differ only in rounding
   * - Constraints
     - ``views/hexham_hae_func.sdc``, ``views/hexham_hae_shift.sdc``
     - the block's own, by mode
   * - Pin order
     - ``hexham_hae.pins.csv``
     - port, edge, layer and position of every pin

The timing views carry the block's derates, so a top that derates the block
again counts them twice, which errs on the safe side. Scan ports have no arcs
in them.

Placement and floorplan
-----------------------

The block is 210.276 by 168.210 um. The DMA streams enter on the west edge
(M4 and M6), the result stream leaves on the east edge (M4 and M6), and the
clock, resets, ``lite_phase``, AXI4-Lite and scan pins sit on the south edge
(M5 and M7) in a 20 um channel at the centre. The neighbouring gather DMA is
expected to abut the west edge and the vector unit to sit across a channel of
about 50 um on the east. The 25 by 25 um keep-out for the process and thermal
monitor is at 40% of the width and 35% of the height; the block has no cell
there and no wire on M1 to M3, and the top must place the monitor into it.

Clocks and resets
-----------------

``clk`` is the only clock pin. The port budgets count from the mean clock
arrival at the block's port registers, so the top must balance the block's
clock against the DMA and the vector unit by that arrival. The clock report
(``make clock-report``) gives it for every interface: about 262 ps after the
``clk`` pin at SS and 195 ps at TT, with at most 8 ps of spread. ``lite_phase`` must
be high in every second core cycle and must mark the edges on which the chip's
own 525 MHz register clock rises, so that the AXI4-Lite master and the block
agree on the register clock's phase.

``rst_n`` and ``s_axil_aresetn`` are synchronous to ``clk`` and to the register
clock. Each can be applied alone, as the interface describes.

Power
-----

The block's grid ends on M9, with straps 1.6 um wide and 5.44 um apart for
each net. The chip's bump array must feed each net on M9 at points no more
than 50 um apart, as ``signoff/hexham_hae.power.toml`` lists them for the
block's own analysis. The block's static drop is held to 3% on each rail with
2.0 mW for every SRAM. In a hierarchy the drops of the levels add, so the
chip's share of the supply budget must leave room for the block's 3%.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, 1,372 or 1,373 flops
each, balanced by location. The ASAP7 scan flop has only an inverted output, so
a chain of odd length delivers its input inverted; the chain lengths and
inversions of each build are in ``build/hexham_hae/scan_chains.rpt``.
``scan_out`` is 0 while ``scan_en`` is 0. Shift is timed at 100 MHz.

Estimates
---------

Every figure that rests on the SRAM's typical-only view, and the IR drop,
which takes 0.401 ohm per square on M8 and M9 where the kit's technology LEF
gives none, is an estimate.
