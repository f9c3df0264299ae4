Two reset faults, and the design laid out again with the overflow flags
=======================================================================

Release 1.5 shipped two faults that lose or corrupt data after a reset. Both
are mended in the RTL, and the overflow flags, which release 1.5 made as an
ECO patch, are now part of the RTL too, so the block was laid out again in its
frozen outline. The layout's first run left 486 router violations in the
issue unit, and a density cap at placement cleared them. The release run
that signs off the result is recorded in runs/25_release_1_6.rst.

Register writes taken without a handshake
-----------------------------------------

The register block took a write on ``awready`` alone, on the assumption that
the master holds its valids until the transfer. A master in reset drops them
(AMBA AXI and ACE Protocol Specification, A3.1.2 Reset). With the reset pin
falling between the edge that raised the readies and the next one, the write
still acted at that next edge: ``TILE_SIZE`` took the value, the arm request
reached the core, and a ``FLAGS`` write cleared its flags, although no
transfer took place (A3.2.1 Handshake process). A master whose valids fall a
register edge later failed in the same way.

The write is now taken only at an edge where ``awvalid``, ``wvalid`` and the
readies are all high, and ``bvalid`` rises only for a taken write. A read had
the same cause, though no state hangs on it: ``rvalid`` now rises only for a
taken read. A write taken at register edge ``t+1`` of a register port reset
still acts, as the interface specification's Resets table says.

Lane clock gates off through a reset
------------------------------------

The enables of the vertex and edge lanes' clock gates were push, a non-empty
queue, a busy pipe, clear, drain or tracking work. In reset a lane is idle,
so a power-up state with an empty queue count and an idle pipe kept the gate
off for the whole reset, and every register behind it kept its power-up value
although it has a synchronous reset: the beat counter, the queue indices,
slot locks, read holds, the pipe's valid bits and the drain's valids. A lane
that left reset with its beat counter at 1 never wrote beat 0 of its first
row, so the first tile was wrong. A four-state simulation cannot show it,
because an unknown enable clocks the flops there. Both enables now include
the lane's reset. The other clock gates of the block (the intake's rows, the
issue's and the drain's beats) hold data registers without a reset, and the
register clock's gate runs from ``lite_phase`` in every cycle.

Tests
-----

Each fault has a case that fails before the mend and passes after it, in
the patched bench (``tests/bench.patch``) and the project's own runs
(verification manual, Reset cases). ``scripts/test_reset_faults.sh`` applies
the reverse of each mend from ``tests/faults``:

.. code-block:: text

   clean RTL: lite_reset passes
   clean RTL: power_up_vertex passes
   clean RTL: power_up_edge passes
   write_taken_on_ready_alone: ERROR cycle 4893 (4658000): size write with the register port reset
     falling 2 cycles after its valids rise, valids dropped with the pin: STATUS reads 00000003, expected 00000002
   vertex_lane_gate_off_in_reset: ERROR cycle 592 (563000): tile 0 (first-after-power-up) row 23 element 0:
     got 44f6, model 44fa
   edge_lane_gate_off_in_reset: ERROR cycle 569 (541000): tile 0 (first-after-power-up) row 0 element 1:
     got 44ac, model 4498
   each reset fault failed the run that targets it, as it must

The register port cases are in the sign-off's ``lite_reset`` run, so they run
on the RTL and on both netlists at both levels. The power-up runs set
registers inside the design and run only in the project's simulator, on the
RTL.

The layout
----------

Run ``reset-a1`` laid out commit ``4cfcff2`` with the flow of release 1.4.
Synthesis gave 110,413 cells and 26,492 registers (51 more than release 1.4:
the overflow flags' flops), and the starting utilization was 70.00%. Placement
and the tree met timing, but global routing had 3,297 gcells over the adjusted
capacity against 1,957 for release 1.4, and detailed routing stopped after
four rounds with 486 violations, which it reported as fixed by pins and
supply wires::

   [INFO DRT-0199]   Number of violations = 486.
   [WARNING DRT-9910] 486 violations are left after 4 rounds; this call does not close the route.

224 of them lay in one 10 by 10 um box at (120, 90), 242 on M2, most of them
end-of-line rules (232 ``Lef58EolKeepOut``, 107 ``Lef58SpacingEndOfLine``).
That box holds the issue unit's 48 beat gates, their branches of the tree
and the slot registers that drive the 512-bit broadcast to the vertex lanes.
Release 1.4's sources were laid out again by the same flow (run
``reset-base``, commit ``767e7b8``) for a comparison, and gave release 1.4's
figures exactly. In a 16 by 16 um box around the beat gates the two placements
were alike, but the steps of the tree stage (tree, setup and hold repair,
sizing, legalisation) took them apart:

.. list-table:: Cell area in the 16 by 16 um box at (118, 86), um2 of 256
   :header-rows: 1

   * - Run
     - Placed
     - After the tree and repair
     - Gcells over capacity
     - Router violations
   * - ``reset-base`` (release 1.4's sources)
     - 178.7 (70%)
     - 166.9 (65%)
     - 1,957
     - 0
   * - ``reset-a1``
     - 180.6 (71%)
     - 219.9 (86%)
     - 3,297
     - 486
   * - ``reset-a3``
     - 113.5 (44%)
     - 140.2 (55%)
     - 1,580
     - 0

In ``reset-a1`` the box held 305 buffers of the setup repair and 80 tree
buffers beside 211 slot registers and 48 beat gates. No one unit's change
explains the difference; the new logic lies in the lanes, the drain and the
register block, and it moved the placement enough that the repairs after the
tree packed the issue unit instead of spreading it.

Run ``reset-a2`` turned on the placer's routability mode for both global
placements. Its placement log and slack were those of ``reset-a1`` line for
line, since the placer already weighs its routing estimate, so it was stopped
at the route stage.

Run ``reset-a3`` puts a placement blockage with a density cap of 60% over
30 by 30 um around the centre of the 6,144 slot registers before the
incremental placement that follows the scan stitch, and removes it after it
(``flow/place.tcl``; the size and cap are in ``flow/settings.tcl``). The
centre is found from the registers, so the cap follows the issue unit if the
placement moves it::

   place: density cap of 60% over 112.2 80.2 to 142.2 110.2 around 6144 slot registers

.. list-table:: Flow figures at 833 ps, ps
   :header-rows: 1

   * - Stage
     - ``reset-a1``
     - ``reset-a3``
   * - placed setup WNS
     - +33.9
     - +23.0
   * - after the tree, setup / hold
     - +12.5 / +10.0
     - +10.5 / +10.0
   * - global route, gcells over the adjusted capacity
     - 3,297
     - 1,580
   * - detailed route
     - 486 violations
     - 0 violations
   * - routed and extracted, setup / hold
     - not reached
     - +13.2 / +8.4
   * - routed repair
     - not reached
     - nothing to repair

The final utilization is 75.64% (own check, 76.28% in release 1.5's ECO
database), and the SLVT share 4.41% (5,828 of 132,024 cells). The layout
holds no spare cells: release 1.5's 24 kits came with its ECO script, which
the new layout does not run.

Not run: the power-up cases on the netlists, and a layout of the mends alone
without the overflow flags.
