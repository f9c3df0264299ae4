The overflow-flag change as an ECO on the routed database of release 1.4
========================================================================

Release 1.5 adds three sticky overflow flags to ``FLAGS`` (interface
specification, Overflow flags). The released sources stay as release 1.4 left
them, so ``make`` rebuilds release 1.4's routed database in
``build/hexham_hae``; ``make eco1`` applies ``eco/overflow_flags.patch`` to a
copy, synthesizes the copy by the released rule and makes the change on a copy
of that database by ``eco/netlist_patch.py`` and ``eco/eco1.tcl``. The block
was not placed or routed anew. Every figure below is from the build of run
``release-11`` (commit ``6f6b917``), whose base and ECO DEF files equal those
of the working build on which the attempts were made, unless a line names
another run.

The patch at gate level
-----------------------

Synthesis of the patched RTL keeps every register of release 1.4 by name and
adds 51 flops: ``sum_of_finite`` of each of the 32 adders, ``sum_overflow`` of
the 8 lanes, the drain's 4 ``lane_overflow_q`` and ``round_overflow``, the
clear-mask bits 4 to 6 and the three sticky flags. The next state of
``s_axil_rdata[7:5]`` changes; those three registers are named by hand in
``eco/changed_registers.txt``, because synthesis and the layout's repairs
restructure the rest of the logic too: 12,862 of 26,575 registers' cones
differed in structure between the released and the first patched synthesis,
with no change of function. The patch
script keys every net of both netlists by its structure (buffers passed
through, inverter pairs cancelled, sizes, flavours and symmetric pins ignored),
copies the cells of the new cones whose logic the routed netlist lacks, and
takes 636 inputs from nets of the routed netlist. The three old next-state
gates of ``s_axil_rdata[7:5]`` (``AO32x1``) are rewired in place as gates of
the new cones, so no cell of release 1.4 is left without loads or removed.

.. list-table:: Cells added by the change, by role and function
   :header-rows: 1

   * - Role
     - Cells
   * - New flops (``SDFHx1``)
     - 51
   * - Logic of the new cones
     - 278: 97 ``OR4``, 43 ``OR3``, 27 ``OR5``, 25 ``INV``, 22 ``OR2``, 20
       ``AND2``, 12 ``AND4``, 9 ``AND3``, 7 ``AO32``, 5 ``NOR2``, 3 ``OA331``,
       2 each of ``AND5``, ``AO21`` and ``NAND2``, 1 each of ``AO222`` and
       ``AO331``
   * - Buffers on the new scan links (``BUFx2``)
     - 51
   * - Repeaters of long change nets
     - 4
   * - Hold buffers
     - 5
   * - Change, total
     - 389
   * - Spare cells (24 kits of 11, with their ties)
     - 264

The exponent tests of the 32 adders (an 8-input all-ones test and the flop's
bit) make most of the ``OR4`` and ``OR5`` cells; the sticky flags' next state
and the read data reuse the register block's decode.

Placement
---------

Each new cell starts at the mean place of the routed cells whose nets it
meets, then of its new neighbours, and the detailed placer legalizes it with
every start cell locked and the fill taken out. 329 cells of the cones moved by
a median of 0.8 um from their first places, at most 11.6 um
(``eco1_g_vertex[2].u_lane.u_pipe.sum_overflow_g3``). New flops join the clock
leaf net of the nearest register of the same clock (at most 24.5 um away; the
tree gains no cell) and the scan enable of the nearest scan flop. Of the
removed fill, 93,881 cells went back in their places and 945 gave room; new
fill is named ``eco1_fill_*``.

.. image:: 21_overflow_eco_cells.png

The picture (``make eco1-picture``) marks the change's cells red and the spares
blue on the routed layout, with the macros grey. Change cells by region of a 4
by 4 grid of the core, columns from west, rows from south:

.. list-table::
   :header-rows: 1

   * - Column
     - Row 0
     - Row 1
     - Row 2
     - Row 3
   * - 0 (edge banks)
     - 1
     - 9
     - 3
     - 6
   * - 1
     - 43
     - 14
     - 14
     - 34
   * - 2
     - 53
     - 19
     - 3
     - 31
   * - 3 (vertex banks)
     - 56
     - 39
     - 14
     - 50

Scan
----

The 51 new flops are shared out so that the sixteen chains hold 1,655 or 1,656
(release 1.4: 1,652 or 1,653): each chain takes at least its share, each flop
the chain nearest to it while that chain has room, and each flop enters before
the nearest stage of its chain. The links are a median of 0.8 um long, but the
shares force some to 92.1 um. The floorplan and scan check passes on the ECO's
DEF (26,492 scan flops on sixteen chains, 24 spare flops without scan and on no
chain), and the scan shift simulation shifts through all sixteen chains of the
ECO's netlist (1,784 shift cycles).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Attempt
     - Result
     - Cause and what followed
   * - New flops stitched before the nearest stage of the shortest chains
     - setup -100.1 ps at the flow's 833 ps, chains within one
     - A new flop's scan input hung on the functional net of an adder's
       ``a1_smaller_man[16]`` with a 90 um wire (21 fF for 2.4). The chains'
       shares were then given to the flops nearest to each chain.
   * - Shares by distance, scan input straight on the stage before
     - setup -15.4 ps, hold -12.5 ps
     - Links of up to 94 um still loaded functional nets (``a2_sum[5]``, 159 ps
       clock to output). Each link now takes its input through a buffer beside
       the stage that follows it. The drain's join of four lanes (-15.4 ps)
       was registered per lane in the RTL, which sets ``BF16_OVF`` one edge
       later; the interface specification bounds it by ``L+1``.
   * - Link buffers, per-lane drain register, ``repair_timing -hold`` with a
       5 ps margin
     - 2,114 hold buffers for 5 pins under the margin
     - The hold pass now buffers only the change's pins under the margin
       (``insert_buffer``, 5 buffers): setup +11.2 ps, hold +5.5 ps.
   * - Sign-off timing of the grade on that layout
     - slack passed, electrical failed: 8 pins over the 0.32 ns slew limit
       (0.381 ns at a scan input fed by a 92 um link, 0.375 ns into the sticky
       flag's join)
     - ``repair_design`` on the change's nets, with every start cell and net
       kept: 4 repeaters. The next sign-off of electrical passed.
   * - The project's equivalence on the change's netlist
     - inconclusive: 86 registers without partner
     - The checker pairs registers by name, and the new flops are named
       ``eco1_*``; its copy of the netlist gives them back their synthesized
       names, and the proof passes in 31 s.

Timing
------

The flow's own timing on the extracted layout, at 833 ps: setup +11.2 ps and
hold +5.5 ps, against +11.4 and +5.6 ps on release 1.4's database. Through the
change's nets, on the hand-off views' parasitics (``make eco1-paths``):

.. list-table::
   :header-rows: 1

   * - Period
     - Setup at SS
     - Hold at FF
   * - 952 ps
     - +148.4 ps (``receive_set[0]`` to ``lane_overflow_q[1]``)
     - +6.5 ps (a scan link from ``sum_of_finite`` to ``count[6][0]``)
   * - 833 ps
     - +29.4 ps (the same path)
     - +6.5 ps

Sign-off of the ECO at the level's clocks (``hexham_hae_eco1``, run
``release-11``) gave SIGNOFF PASS, 30 checks passed. Its frozen check found no
change of ports, pins, pin order, outline, placement or clock tree beyond the
listed new flops and spare flops (75 clock-tree changes allowed by except,
none of the except names unmatched), and its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ``release-11``
   * - ``cells_added``
     - 700 at most
     - 653
   * - ``cells_moved``, ``cells_resized``, ``cells_removed``
     - 0
     - 0, 0, 0
   * - ``nets_rerouted``
     - recorded
     - 1,299 (the script's touched nets: 1,162, so the router moved 137
       others)

Its five worst setup paths per mode and corner are the released ones: at SS
the adders' second stage (``a2_sum[2]`` to ``sum[23]`` of vertex lane 3,
adder 0, +137.8 ps against +137.9 ps in release 1.4), the result stream's
outputs (+200.3 ps), and at TT and FF ``m_vout_tready`` into the output
register. Hold at FF is +5.0 ps in func (a scan input of the issue pool's
row registers, as released) and +4.4 ps in shift (``s_axil_araddr[7]`` into
its port register). The worst shift setup, +8,016.6 ps, ends at a new flop's
scan input (``eco1_u_regs.flag_round_overflow_sticky``).

Sign-off of the ECO at the grade's clocks (``hexham_hae_eco1_1200``, run
``release-11``) gave SIGNOFF PASS, 30 checks passed, with the same frozen
figures (653 cells added, none moved, resized or removed, 1,299 nets rerouted).
Its worst setup at SS is +18.8 ps on the same adder path (+18.9 ps in release
1.4), the result stream's outputs +81.3 ps, and hold as at the level. TT power
is 177.88 mW (177.74 mW in release 1.4) and the worse rail's IR drop 1.82%
(12.8 mV at a vertex bank).

Routing
-------

The change's script routed 1,162 touched nets again (the nets of every new
cell and every rewired pin, listed in ``build/hexham_hae_eco1/nets_touched.txt``);
detailed routing ended with 0 violations in each of its two rounds. The
sign-off found 0 router violations, 0 opens, 0 shorts and 0 DRC violations
beyond the stock blocks' rules (83,900 markers in 17 rules, against 83,648 for
release 1.4), and LVS clean.

Not checked
-----------

* The final overflow of the incremental global route: it reported an
  overflow of 4 on the 1,157 touched nets before its reroute passes and gave
  no figure after them. Detailed routing then ended with no violation.
* The change's layout was judged on its own figures and the sign-off; the
  own checks' failure tests (``make test-own-checks``) were run on release
  1.4's build, not on the ECO's.
