Counts above 255, and the design laid out again
===============================================

Release 1.6 left ``DEGREE_ERR`` clear for a hyperedge that received more than
255 stage-1 updates against a degree of 255, when its list was released after
the 256th update. The interface specification (Hyperedge release) asks for the
flag whenever a hyperedge is released with a count other than its degree, and
ids may repeat in a packet (Data formats), so a tile of 128 vertices can give
one hyperedge far more updates than a degree byte holds. The counts are now
one bit wider, and the block was laid out again from the new RTL in its frozen
outline. The release run of this layout, ``release-13`` at commit
``e9fcd46``, signed off both levels (below).

Cause
-----

The edge lane's count of a row was 8 bits and stopped at 255, and so did the
row register's copy and its start value in the issue unit. A count of 256 or
more therefore read 255, and the release test (``test_differs``) compared it
equal with a degree of 255. The check of late updates only covers updates that
arrive after the release. In the failing tile the lane made 256 beat-3 writes
of hyperedge 9's row before list 9 was released from the head of the list
buffer with a count of 255, a degree of 255 and stage 1 finished, so neither
the head test's mismatch nor a late update was raised. A list released between
the 255th and the 256th update was flagged, because the 256th update then
arrived after the release.

Mend
----

A count is now 9 bits (``COUNT_BITS``) and holds once its top bit is set, so
it stops at 256, which differs from every degree. This holds for the edge
lane's count of each of its 32 rows, the row register's copy and its start
value. The release tests of the current list, the next list, the header at
the head of the list buffer and the header at the port, and the read
lookahead's count condition, compare the count with the degree widened by a
zero bit. The count-copy bound check follows the width. Synthesis gave 144
registers more (26,636), for the 128 lane counts and 12 row register copies
and their pipeline bit, and 112,134 cells (110,413 for release 1.6's RTL).

The throughput figures of the bench (``workload``, ``handoff``, ``spread``)
are unchanged on the new RTL: 1.022 and 1.013 incidences per cycle on the
workload trace, a hand-off of 11 cycles, and the same spread figures.

Tests
-----

The patched bench runs six tiles of 256 updates (verification manual, Counts
above 255), alone as ``+test=degree_count`` and at the end of the sign-off's
``errors`` run. On the RTL of release 1.6 (``3b619f7``) cases A, B, C, D and
F fail at every seed from 1 to 9; with seed 1::

   ERROR cycle 1577 (1501000): degree_count case A (hyperedge 9, 256 updates against degree 255,
     lists after stage 1): FLAGS read taken at edge 1575 gave 00000000, without DEGREE_ERR
   ERROR cycle 3101 (2952000): degree_count case B (hyperedge 9, 256 updates against degree 255,
     lists from the tile start): FLAGS read taken at edge 3099 gave 00000000, without DEGREE_ERR

Case E (degree 0) passes there, because a count held at 255 differs from 0;
it is there for a compare on the low eight bits. ``scripts/test_count_faults.sh``
fails the run on seven faults in ``tests/faults``, each bringing the limit of
255 back in one place (the lane's count, the copy, the start value, the
compares of the head, next and current tests, and all four tests on the low
byte). Cases A to C alone left four of them alive, and cases D to F were
added for them. No case releases a list by the test of the header at the
port. Two earlier faults on the count lines, ``count_copy_without_step`` and
``degree_compare_on_other_register``, were carried to the 9-bit lines and
still fail their runs.

Layout, run count-a1
--------------------

``make eco`` at ``83584ab`` with release 1.6's flow, the density cap around
the issue unit's slot registers included, 8 threads, about 4 minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``release-12``)
     - count-a1
   * - synthesized cells, registers
     - 110,413, 26,492
     - 112,134, 26,636
   * - starting utilization
     - 70.00%
     - 70.61%
   * - placed setup (flow, 833 ps)
     - +23.0
     - -22.0 ps (TNS -30.5 ps)
   * - tree setup / hold
     - +10.5 / +10.0
     - +20.0 / +10.0
   * - routed setup / hold
     - +13.2 / +8.4
     - +17.5 / +6.2
   * - gcells over the adjusted capacity (no overflow)
     - 1,580
     - 2,701
   * - router violations
     - 0
     - 0
   * - design area, final
     - 25,552 um2 (76%)
     - 25,738 um2 (77%)

The placement's miss was repaired after the tree, and the routed repair stage
found nothing to repair. The sign-off's slack group at 833 ps on this build
(``signoff run signoff/hexham_hae_1200.toml --only slack``, run
count-a1-slack) passed: setup +23.4 ps at SS, hold +6.1 ps at FF in func and
+1.8 ps at FF in shift. The worst hold is the register port's input
``s_axil_awvalid`` into ``aw_valid_q`` under the shift mode's input budget,
which the flow, timing the functional constraints, does not repair against.
It was left as it is: it passes, and no repair was made for margin alone.

The release run's DEF equals count-a1's after their header lines, and its
flow, views and the project's own checks passed (``own_checks pass: 9
rows``).

Release run release-13, commit ``e9fcd46``
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``e9fcd46``
beside the locked folder, with an empty build folder and an empty ``HOME``, 8
flow threads and 4 sign-off jobs. The flow, views and own checks took about
5 minutes and the level ``hexham_hae`` about 70 (``mutants`` ended at
3,770 s)::

   PASS  mutants      2 of 2 items passed, 3770 s
           note: survivor 3 (all): rtl/hae_issue.sv:284: g_edge[0].u_lane.query_count[8] stuck at 0 as the
           condition of 'assign count_start = query_count[BANK][PARITY][COUNT_BITS-1] ? query_count[BANK][PARITY]',
           in the logic of u_issue.g_slot[8].count_start
           note: survivor 14 (all): rtl/hae_pkg.sv:31: bit 1 of a constant inverted in
           'id[ID_BITS-1:LANE_BITS] % ROW_BITS'(REGISTERS)', in the logic of u_issue.test_differs
   SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels, faults, record

The level ``hexham_hae_1200`` followed it; the whole run took 135 minutes
(8,117 s)::

   PASS  slack        36 of 36 items passed, 1965 s
   PASS  mutants      2 of 2 items passed, 3919 s
   SIGNOFF PASS hexham_hae_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

At 833 ps the worst setup is +23.4 ps at SS, +121.6 ps at TT and +166.9 ps
at FF in func; hold and shift equal those of ``hexham_hae`` below. Power at
TT is 178.00 mW and the IR drop 1.80% on the worse rail. The mutants, coverage
and gate-level figures equal those of ``hexham_hae``. ``signoff/pending`` was
empty.

.. list-table:: Worst slack of ``hexham_hae`` (952 ps), ps
   :header-rows: 1

   * - Mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +142.4
     - +240.6
     - +285.9
     - +26.8
     - +17.4
     - +6.1
   * - shift
     - +8,155.2
     - +8,417.5
     - +8,560.3
     - +26.8
     - +14.0
     - +1.8

Other figures of the level: 112,118 synthesized and 133,505 placed cells,
26,636 registers, final utilization 76.65%, power at TT on the workload run
160.17 mW (clock network 6.93 mW), IR drop 1.63% on the worse rail, clock skew
27.0 ps and slew 43.6 ps at TT, port skew 10.5 ps, coverage 100% of lines and
433 of 434 branches, mutants 28 of 30 and control 20 of 20, gate-level runs 24
of 24, router violations 0, DRC 0, LVS clean.

The new survivor, mutant 3, gives a row register a start count of 257 where
the lane counts 256. Any count with its top bit set acts the same in every
release test, so no port shows it, and no case was added for it. The
unreached branch is the edge lane's count holding at 256, which needs a 257th
update of one row.

The hand-off report of the new layout at both periods is in
runs/28_handoff_report.rst (worst setup at SS of the four groups +182.5 ps at
952 ps and +63.5 ps at 833 ps, worst hold at FF +34.9 ps, from the release
run's build). ``runs/signoff.csv`` holds the rows
that run ``release-13`` recorded for both levels.
