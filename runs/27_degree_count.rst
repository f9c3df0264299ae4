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
26,636 registers, final utilization 76.65% by the sign-off's placement check
(76.19% by the project's own check, which counts the standard cells and macros
over the core without fill, decap and tap cells), power at TT on the workload run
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

Comparison with release 1.6
---------------------------

Release 1.6 is run ``release-12`` at commit ``0fadee9``. Utilization is the
project's own check in both columns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``release-12``)
     - Release 1.7 (``release-13``)
   * - Setup WNS func at SS / TT / FF, 952 ps
     - +138.2 / +238.1 / +283.9 ps
     - +142.4 / +240.6 / +285.9 ps
   * - Setup WNS func at SS / TT / FF, 833 ps
     - +19.2 / +119.1 / +164.9 ps
     - +23.4 / +121.6 / +166.9 ps
   * - Hold WNS func at SS / TT / FF, both levels
     - +29.5 / +20.1 / +7.5 ps
     - +26.8 / +17.4 / +6.1 ps
   * - Scan shift setup WNS at SS / TT / FF, both levels
     - +8,172.4 / +8,435.0 / +8,573.6 ps
     - +8,155.2 / +8,417.5 / +8,560.3 ps
   * - Scan shift hold WNS at SS / TT / FF, both levels
     - +27.4 / +15.3 / +7.5 ps
     - +26.8 / +14.0 / +1.8 ps
   * - Synthesized / placed cells, registers
     - 110,397 / 132,024, 26,492
     - 112,118 / 133,505, 26,636
   * - Starting / final utilization
     - 70.00% / 75.64%
     - 70.61% / 76.19%
   * - SLVT share
     - 4.41%, 5,828 of 132,024
     - 3.15%, 4,210 of 133,505
   * - Power at TT, workload run, 952 ps / 833 ps
     - 159.94 / 177.74 mW
     - 160.17 / 178.00 mW
   * - IR drop, worse rail, 952 ps / 833 ps power
     - 1.64% / 1.81%
     - 1.63% / 1.80%
   * - Clock skew / slew at TT, port skew
     - 29.3 / 33.7 ps, 11.4 ps
     - 27.0 / 43.6 ps, 10.5 ps
   * - Scan chains, shift cycles
     - 12 of 1,656 and 4 of 1,655, 1,784
     - 12 of 1,665 and 4 of 1,664, 1,793
   * - Coverage, lines / branches
     - 100% / 99.5% (432 of 434)
     - 100% / 99.8% (433 of 434)
   * - Mutants, all / control, at each level
     - 29 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Hand-off report, setup at SS at 952 / 833 ps, hold at FF
     - +190.4 / +71.4 ps, +34.8 ps
     - +182.5 / +63.5 ps, +34.9 ps
   * - Gate-level runs
     - 24 of 24 at each level
     - 24 of 24 at each level
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

Mutants and coverage by release
-------------------------------

The sign-off's figures of each release's bench, with the rows before release
1.1 taken on a copy of the design description whose bench left out
``spread``. Release 1.1 is the first release whose whole bench passed.

.. list-table::
   :header-rows: 1

   * - Bench
     - All mutants
     - Control mutants
     - Lines
     - Branches
   * - before the hand-over cases, without ``spread``
     - 29 of 30
     - 19 of 20
     - 99.7 %
     - 99.3 %
   * - with them, without ``spread``
     - 29 of 30
     - 20 of 20
     - 100 %
     - 99.5 %
   * - with the capture model's cases, commit ``1a692f7`` of release 1.0,
       without ``spread``
     - 29 of 30
     - 20 of 20
     - 100 % (1,009 of 1,009)
     - 99.5 % (423 of 425)
   * - release 1.1, every run, run ``release-6``
     - 26 of 30
     - 19 of 20
     - 100 % (1,048 of 1,048)
     - 99.5 % (427 of 429)
   * - release 1.2, every run, run ``release-8``
     - 29 of 30
     - 20 of 20
     - 100 % (1,068 of 1,068)
     - 99.5 % (433 of 435)
   * - release 1.3, every run, run ``area-a3-check`` at ``01036ec``
     - 29 of 30
     - 20 of 20
     - 100 % (1,064 of 1,064)
     - 99.5 % (428 of 430)
   * - release 1.6, every run with the reset cases, run ``release-12``
     - 29 of 30
     - 20 of 20
     - 100 % (1,088 of 1,088)
     - 99.5 % (432 of 434)
   * - release 1.7, every run with the count cases, run ``release-13``
     - 28 of 30
     - 20 of 20
     - 100 % (1,089 of 1,089)
     - 99.8 % (433 of 434)

Up to release 1.6 the two unreached branches were the saturation of a row's
count of updates at 255, in the edge lane's count and in a row register's
starting count. In release 1.7 the one unreached branch is the edge lane's
count holding at 256.

Area and power by unit
----------------------

``scripts/area_power_split.py`` on run ``release-13``'s synthesized and routed
netlists, with the sign-off's per-instance power table of level
``hexham_hae`` and the specification's 2.0 mW a macro (``--macro-mw 2.0``).
The tables are its output, copied unchanged (paths shortened to the build
folder). The specification's Floorplan section takes its figures from them.

::

   Area of build/hexham_hae/synth.v by unit and kind, in um2 (generated by scripts/area_power_split.py)

   Synthesized area

   ===================== ========== =========== ========== ========== =========== ========== ==========
   unit                  registers  hold/select arithmetic other      clock gates macros     total     
   ===================== ========== =========== ========== ========== =========== ========== ==========
   intake row pool            970.4         0.0        0.0       12.1         0.0        0.0      982.6
   intake                     184.0        46.6        9.9      106.8         0.0        0.0      347.4
   edge lane 0 adders         165.8        49.8      376.4        0.0         0.0        0.0      592.1
   edge lane 0 control         65.2        20.6        0.2      229.1         0.0        0.0      315.1
   edge lane 0 counts          88.4        34.4        0.5       44.4         0.0        0.0      167.6
   edge lane 0 pipe           133.0         3.1        0.6       22.1         0.0      561.8      720.6
   edge lane 0 queue           13.7         5.5        0.3        4.5         0.0        0.0       24.1
   edge lane 1 adders         165.8        50.5      380.7        0.0         0.0        0.0      597.0
   edge lane 1 control         65.2        20.6        0.2      228.7         0.0        0.0      314.7
   edge lane 1 counts          88.4        34.4        0.5       44.1         0.0        0.0      167.4
   edge lane 1 pipe           133.0         3.1        0.6       22.2         0.0      561.8      720.7
   edge lane 1 queue           13.7         5.4        0.3        4.7         0.0        0.0       24.1
   edge lane 2 adders         165.7        49.9      379.9        0.0         0.0        0.0      595.5
   edge lane 2 control         65.2        20.6        0.5      229.7         0.0        0.0      316.1
   edge lane 2 counts          88.4        34.4        0.5       44.5         0.0        0.0      167.7
   edge lane 2 pipe           133.0         3.2        0.7       21.9         0.0      561.8      720.7
   edge lane 2 queue           13.7         5.4        0.3        4.4         0.0        0.0       23.9
   edge lane 3 adders         165.9        49.2      383.5        0.0         0.0        0.0      598.6
   edge lane 3 control         65.2        20.8        0.5      227.8         0.0        0.0      314.3
   edge lane 3 counts          88.4        34.4        0.5       44.5         0.0        0.0      167.7
   edge lane 3 pipe           133.0         3.0        0.6       22.2         0.0      561.8      720.7
   edge lane 3 queue           13.7         5.4        0.4        4.3         0.0        0.0       23.8
   issue row pool           1,805.6       733.1        0.0       69.9         0.0        0.0    2,608.6
   issue                      351.3       126.4       55.9      775.0         0.0        0.0    1,308.6
   vertex lane 0 adders       165.9        53.4      401.7        0.0         0.0        0.0      621.0
   vertex lane 0 control       79.3        29.6        0.0      446.5         0.0        0.0      555.5
   vertex lane 0 pipe         133.0         1.8        0.6       21.5         0.0      561.8      718.7
   vertex lane 0 queue         13.7         5.4        0.2        4.3         0.0        0.0       23.6
   vertex lane 1 adders       165.8        53.2      397.8        0.0         0.0        0.0      616.8
   vertex lane 1 control       79.3        29.8        0.0      438.9         0.0        0.0      548.0
   vertex lane 1 pipe         133.0         1.8        0.6       21.5         0.0      561.8      718.7
   vertex lane 1 queue         13.7         5.4        0.0        4.4         0.0        0.0       23.5
   vertex lane 2 adders       165.9        50.9      405.5        0.0         0.0        0.0      622.3
   vertex lane 2 control       79.3        29.1        0.1      447.5         0.0        0.0      556.0
   vertex lane 2 pipe         133.0         1.9        0.6       21.4         0.0      561.8      718.7
   vertex lane 2 queue         13.7         5.4        0.2        4.5         0.0        0.0       23.8
   vertex lane 3 adders       165.8        53.0      405.3        0.0         0.0        0.0      624.2
   vertex lane 3 control       79.3        30.4        0.0      443.0         0.0        0.0      552.7
   vertex lane 3 pipe         133.0         1.7        0.6       21.3         0.0      561.8      718.5
   vertex lane 3 queue         13.7         5.6        0.1        3.9         0.0        0.0       23.2
   drain row buffer           895.8        67.2        0.6       90.7         0.0        0.0    1,054.3
   drain                       94.7        38.7        2.3      279.3         0.0        0.0      415.0
   registers                   39.2         9.6        0.0       12.3         0.0        0.0       61.0
   clock network                0.0         0.0        0.0        0.0        31.0        0.0       31.0
   ports only                   0.0         0.0        0.0        1.2         0.0        0.0        1.2
   total                    7,772.7     1,834.0    3,209.8    4,425.2        31.0    4,494.3   21,767.0
   ===================== ========== =========== ========== ========== =========== ========== ==========

   Area added by layout in build/hexham_hae/final.v

   ===================== ========== ========== ========== ==========
   unit                  scan       buffering  resizing   total     
   ===================== ========== ========== ========== ==========
   intake row pool            242.6       30.4        3.6      276.6
   intake                      46.0      139.8       -0.0      185.7
   edge lane 0 adders          41.4       19.1       -0.3       60.2
   edge lane 0 control         16.1       26.8        0.1       42.9
   edge lane 0 counts          22.1        3.7        0.2       25.9
   edge lane 0 pipe            33.2       27.0        1.1       61.4
   edge lane 0 queue            3.4        1.0        0.0        4.4
   edge lane 1 adders          41.4       21.9       -0.7       62.6
   edge lane 1 control         16.1       29.8        0.1       46.0
   edge lane 1 counts          22.1        3.4        0.1       25.6
   edge lane 1 pipe            33.2       27.5        1.9       62.7
   edge lane 1 queue            3.4        1.4        0.0        4.8
   edge lane 2 adders          41.4       20.0       -0.6       60.8
   edge lane 2 control         16.1       27.2        0.1       43.4
   edge lane 2 counts          22.1        4.6        0.1       26.8
   edge lane 2 pipe            33.2       29.2        1.1       63.5
   edge lane 2 queue            3.4        0.4        0.0        3.9
   edge lane 3 adders          41.4       25.6       -0.5       66.5
   edge lane 3 control         16.1       36.0        0.2       52.3
   edge lane 3 counts          22.1        3.6        0.1       25.8
   edge lane 3 pipe            33.2       28.0        1.5       62.8
   edge lane 3 queue            3.4        1.9        0.0        5.4
   issue row pool             451.4      367.6       10.4      829.4
   issue                       87.7       80.8        2.2      170.7
   vertex lane 0 adders        41.4       31.0        0.0       72.4
   vertex lane 0 control       19.8       65.7       -0.0       85.5
   vertex lane 0 pipe          33.2       39.9        0.7       73.8
   vertex lane 0 queue          3.4        1.3        0.1        4.8
   vertex lane 1 adders        41.4       27.8        0.1       69.2
   vertex lane 1 control       19.8       65.4       -1.0       84.2
   vertex lane 1 pipe          33.2       35.2        0.5       68.9
   vertex lane 1 queue          3.4        1.8        0.0        5.3
   vertex lane 2 adders        41.4       26.8       -0.3       68.0
   vertex lane 2 control       19.8       53.4       -0.5       72.8
   vertex lane 2 pipe          33.2       35.3        0.5       69.1
   vertex lane 2 queue          3.4        0.9        0.0        4.3
   vertex lane 3 adders        41.4       30.1       -0.5       71.0
   vertex lane 3 control       19.8       56.1       -0.3       75.7
   vertex lane 3 pipe          33.2       39.6        0.2       73.0
   vertex lane 3 queue          3.4        0.9        0.0        4.4
   drain row buffer           223.9      200.7        1.9      426.6
   drain                       23.6       53.5        0.1       77.2
   registers                    9.8       18.6        0.1       28.5
   clock network                0.0      325.1        0.0      325.1
   ports only                   0.0       44.8        0.0       44.8
   removed by layout            0.0     -258.4        0.0     -258.4
   total                    1,941.8    1,852.3       22.6    3,816.6
   ===================== ========== ========== ========== ==========

   Power of build/hexham_hae/final.v from build/signoff/hexham_hae/power/instances.tsv, in mW

   ===================== ========== =========== ========== ========== =========== ========== ============= ==========
   unit                  registers  hold/select arithmetic other      clock gates macros     clock network total     
   ===================== ========== =========== ========== ========== =========== ========== ============= ==========
   intake row pool            0.114       0.000      0.000      0.058       0.000      0.000         0.000      0.172
   intake                     0.782       0.006      0.004      0.148       0.000      0.000         0.000      0.940
   edge lane 0 adders         0.645       0.042      0.088      0.468       0.000      0.000         0.000      1.243
   edge lane 0 control        0.217       0.015      0.000      0.091       0.000      0.000         0.000      0.323
   edge lane 0 counts         0.224       0.001      0.000      0.009       0.000      0.000         0.000      0.234
   edge lane 0 pipe           0.515       0.001      0.001      0.192       0.000     15.598         0.000     16.307
   edge lane 0 queue          0.035       0.001      0.000      0.005       0.000      0.000         0.000      0.042
   edge lane 1 adders         0.656       0.044      0.093      0.508       0.000      0.000         0.000      1.301
   edge lane 1 control        0.213       0.015      0.000      0.092       0.000      0.000         0.000      0.320
   edge lane 1 counts         0.228       0.001      0.000      0.009       0.000      0.000         0.000      0.238
   edge lane 1 pipe           0.521       0.002      0.001      0.170       0.000     15.584         0.000     16.278
   edge lane 1 queue          0.036       0.001      0.000      0.007       0.000      0.000         0.000      0.044
   edge lane 2 adders         0.653       0.040      0.092      0.491       0.000      0.000         0.000      1.277
   edge lane 2 control        0.217       0.015      0.000      0.084       0.000      0.000         0.000      0.317
   edge lane 2 counts         0.227       0.001      0.000      0.017       0.000      0.000         0.000      0.245
   edge lane 2 pipe           0.519       0.002      0.001      0.181       0.000     15.626         0.000     16.328
   edge lane 2 queue          0.036       0.001      0.000      0.005       0.000      0.000         0.000      0.042
   edge lane 3 adders         0.664       0.042      0.093      0.530       0.000      0.000         0.000      1.329
   edge lane 3 control        0.219       0.017      0.000      0.095       0.000      0.000         0.000      0.331
   edge lane 3 counts         0.227       0.001      0.000      0.009       0.000      0.000         0.000      0.236
   edge lane 3 pipe           0.522       0.003      0.001      0.192       0.000     15.640         0.000     16.357
   edge lane 3 queue          0.036       0.001      0.000      0.007       0.000      0.000         0.000      0.044
   issue row pool             0.824       0.670      0.000      1.736       0.000      0.000         0.000      3.230
   issue                      1.545       0.019      0.006      0.215       0.000      0.000         0.000      1.786
   vertex lane 0 adders       0.668       0.056      0.091      0.581       0.000      0.000         0.000      1.396
   vertex lane 0 control      0.271       0.021      0.000      0.202       0.000      0.000         0.000      0.494
   vertex lane 0 pipe         0.515       0.001      0.001      0.199       0.000     15.592         0.000     16.308
   vertex lane 0 queue        0.035       0.001      0.000      0.006       0.000      0.000         0.000      0.042
   vertex lane 1 adders       0.667       0.055      0.100      0.611       0.000      0.000         0.000      1.434
   vertex lane 1 control      0.263       0.021      0.000      0.191       0.000      0.000         0.000      0.474
   vertex lane 1 pipe         0.514       0.001      0.001      0.174       0.000     15.577         0.000     16.266
   vertex lane 1 queue        0.034       0.001      0.000      0.007       0.000      0.000         0.000      0.042
   vertex lane 2 adders       0.666       0.053      0.095      0.639       0.000      0.000         0.000      1.454
   vertex lane 2 control      0.263       0.020      0.000      0.182       0.000      0.000         0.000      0.464
   vertex lane 2 pipe         0.512       0.000      0.001      0.162       0.000     15.585         0.000     16.260
   vertex lane 2 queue        0.034       0.001      0.000      0.006       0.000      0.000         0.000      0.041
   vertex lane 3 adders       0.666       0.053      0.093      0.668       0.000      0.000         0.000      1.480
   vertex lane 3 control      0.258       0.024      0.000      0.198       0.000      0.000         0.000      0.480
   vertex lane 3 pipe         0.511       0.001      0.001      0.176       0.000     15.589         0.000     16.277
   vertex lane 3 queue        0.034       0.001      0.000      0.005       0.000      0.000         0.000      0.040
   drain row buffer           0.317       0.158      0.002      0.225       0.000      0.000         0.000      0.702
   drain                      0.405       0.005      0.000      0.080       0.000      0.000         0.000      0.491
   registers                  0.118       0.000      0.000      0.014       0.000      0.000         0.000      0.132
   clock network              0.000       0.000      0.000      0.000       0.000      0.000         6.927      6.927
   ports only                 0.000       0.000      0.000      0.000       0.000      0.000         0.000      0.000
   total                     16.627       1.410      0.764      9.646       0.000    124.792         6.927    160.166
   ===================== ========== =========== ========== ========== =========== ========== ============= ==========

Spread over eight trace seeds
-----------------------------

``make measure-spread`` on commit ``7e1af33``, whose RTL and bench equal those
of ``e9fcd46``, ran the spread run for trace seeds 1 to 8 with the read-port
probe. Every run passed. The first lines of its summary
(``scripts/spread_summary.py``)::

   figure                        min    mean   by seed 1 2 3 4 5 6 7 8
   stage1_spread_ids1_overlap   0.977  0.982  0.984 0.984 0.984 0.984 0.977 0.977 0.984 0.984
   stage1_spread_ids2_overlap   1.016  1.016  1.016 1.016 1.016 1.016 1.016 1.016 1.016 1.016
   stage1_spread_ids3_overlap   1.011  1.018  1.011 1.019 1.019 1.019 1.019 1.019 1.019 1.019
   stage1_spread_ids4_overlap   1.006  1.017  1.020 1.020 1.006 1.020 1.020 1.018 1.014 1.018
   stage1_spread_ids1_after     0.984  0.984  0.984 0.984 0.984 0.984 0.984 0.984 0.984 0.984
   stage1_spread_ids2_after     1.016  1.016  1.016 1.016 1.016 1.016 1.016 1.016 1.016 1.016
   stage1_spread_ids3_after     1.019  1.019  1.019 1.019 1.019 1.019 1.019 1.019 1.019 1.019
   stage1_spread_ids4_after     1.020  1.020  1.020 1.020 1.020 1.020 1.020 1.020 1.020 1.020
   stage2_spread_ids1_overlap   1.000  1.000  1.000 1.000 1.000 1.000 1.000 1.000 1.000 1.000
   stage2_spread_ids2_overlap   1.024  1.024  1.024 1.024 1.024 1.024 1.024 1.024 1.024 1.024
   stage2_spread_ids3_overlap   1.013  1.018  1.027 1.013 1.013 1.013 1.027 1.013 1.013 1.027
   stage2_spread_ids4_overlap   1.000  1.012  1.008 1.024 1.000 1.018 1.016 1.008 1.002 1.020
   stage2_spread_ids1_after     1.000  1.000  1.000 1.000 1.000 1.000 1.000 1.000 1.000 1.000
   stage2_spread_ids2_after     1.024  1.024  1.024 1.024 1.024 1.024 1.024 1.024 1.024 1.024
   stage2_spread_ids3_after     1.027  1.027  1.027 1.027 1.027 1.027 1.027 1.027 1.027 1.027
   stage2_spread_ids4_after     1.028  1.028  1.028 1.028 1.028 1.028 1.028 1.028 1.028 1.028

Seed 1 gives the figures of the bench's own ``spread`` run. The lowest are
0.977 in stage 1 (one id per vertex, overlapping, seeds 5 and 6) and 1.000 in
stage 2, the same as on release 1.1's RTL.

The twelve bench runs also passed with trace seeds 2 to 9 in the four-state
simulator on the same commit (96 runs), as the verification manual (Runs)
states.
