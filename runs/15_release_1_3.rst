Release 1.3: area and power recovery, whole sign-off run release-9
==================================================================

Release 1.3 keeps the function, interface, outline, pins and floorplan of
release 1.2 (``0f4b039``) and recovers area and power under the locked bench of
release 1.2. The tables of release 1.2 and the three attempts are in
runs/14_area_and_power.rst; two of the attempts are in the release:

* Clock gates on the three row stores (``827b8e2``), from the hold/select rows
  of the intake row pool (412 um2), the issue row pool (902) and the drain row
  buffer (363). Each of the intake pool's 13 rows, the issue pool's 48 beats
  and the drain's 48 row-buffer beats loads on a clock of its own through the
  existing clock-gate cell, with its test enable on ``scan_en`` and its enable
  from registers. All 109 enable pins are timed endpoints of the sign-off's
  timing in the functional mode: worst setup +156.3 ps at SS
  (``u_issue.g_slot[7].g_data[0]``, from ``slot_lock``), worst hold +130.2 ps
  at FF (``u_intake.g_row[7]``), read from the slack tables of the sign-off's
  timing run.
* The read lookahead's compare (``01036ec``), from the issue unit's other logic
  (808 um2) and attempt 1's worst placed path, which ended at ``track_urgent``:
  a compare of three-bit operands in place of an 11-bit multiplier for each of
  the 12 row registers.

No unit, lane, macro, row register or function was dropped; the register
count stays 26,441.

Run release-9, commit ``01036ec``
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``01036ec``
with an empty build folder and an empty ``HOME``, 8 flow threads and 4
sign-off jobs, took 59 minutes (3,518 s). The machine's memory in use,
sampled every 10 s, peaked at 27.3 GiB of 47.2 GiB; the flow of run
``area-base`` (8 threads) ran beside it from its fifth to its seventh minute.
It built the same netlist and DEF as run ``area-a3`` (SHA-256 equal). It gave

::

   PASS  size         2 of 2 items passed, 55 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  lvs          7 of 7 items passed, 514 s
   PASS  slack        36 of 36 items passed, 1112 s
   PASS  bench        15 of 15 items passed, 1250 s
   PASS  equiv        6 of 6 items passed, 1261 s
   PASS  coverage     3 of 3 items passed, 1676 s
   PASS  power        3 of 3 items passed, 1880 s
   PASS  ir           2 of 2 items passed, 2300 s
   PASS  gatesim      24 of 24 items passed, 2850 s
   PASS  drc          3 of 3 items passed, 3090 s
   PASS  mutants      2 of 2 items passed, 3184 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       47 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels, faults, record

(an excerpt: every other check passed). ``signoff/pending`` was empty. The
project's own checks passed in the same build (``own_checks pass: 8 rows``),
and the hand-off report is runs/16_handoff_report.rst. CI (``.ci/run``, which
calls ``make ci``) passed in a fresh clone with an empty ``HOME`` on
``01036ec`` in 13 minutes (756 s), and on ``92a6930`` (804 s) and ``77a8869``
(778 s), which add only documents, run records, the sign-off figures and the
layout picture; its equivalence steps proved the synthesized and the routed
netlist with every x of the reference free.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps), 1.2 / 1.3
     - Hold WNS (ps), 1.2 / 1.3
   * - func, SS
     - +30.6 / +82.0
     - +26.5 / +28.7
   * - func, TT
     - +198.2 / +189.3
     - +16.7 / +20.2
   * - func, FF
     - +245.1 / +241.4
     - +5.9 / +7.7
   * - shift, SS
     - +8,168.6 / +8,133.3
     - +26.5 / +28.7
   * - shift, TT
     - +8,434.3 / +8,404.9
     - +16.7 / +17.3
   * - shift, FF
     - +8,577.2 / +8,553.6
     - +5.9 / +6.5

Setup at SS gained 51.4 ps and hold at FF 1.8 ps (func) and 0.6 ps (shift).
Setup at TT and FF lost 8.9 and 3.7 ps; the clock's insertion delay rose by
about 15 ps at SS with the tree that now also feeds the 109 gates, and neither
corner limits the design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``release-8``)
     - Release 1.3 (``release-9``)
   * - synthesized cells (sign-off count)
     - 128,059
     - 108,958
   * - placed cells
     - 148,015
     - 130,836
   * - registers
     - 26,441
     - 26,441
   * - starting / final utilization (own check)
     - 74.94% / 79.88%
     - 69.42% / 75.17%
   * - cell area, sign-off (without taps)
     - 22,326.6 um2
     - 20,746.5 um2
   * - global-route gcells over capacity (flow, ``scripts/congestion_map.py``)
     - 1,611 (run ``area-base``)
     - 2,115
   * - power at TT on the workload run
     - 177.99 mW
     - 159.51 mW
   * - of it the clock network (share)
     - 11.88 mW (6.7%)
     - 6.62 mW (4.2%)
   * - of it registers / combinational / macros
     - 30.09 / 11.23 / 124.78 mW
     - 16.47 / 11.63 / 124.79 mW
   * - IR drop, VDD / VSS, of 0.7 V
     - 1.43% / 1.71% (12.0 mV)
     - 1.34% / 1.63% (11.4 mV)
   * - clock skew / slew, port skew
     - 36.6 / 41.1 ps, 8.7 ps
     - 26.6 / 33.7 ps, 10.7 ps
   * - SLVT share
     - 3.05%
     - 3.58%
   * - wire length, router violations, DRC
     - 1,095,741 um, 0, 0
     - 1,077,020 um, 0, 0
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% (1,068) / 99.5% (433 of 435)
     - 100% (1,064) / 99.5% (428 of 430)
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - hand-off report, worst setup at SS / hold at FF
     - +104.1 / +38.9 ps
     - +140.6 / +45.4 ps
   * - stage-1 / stage-2 rate on the workload trace, hand-off
     - 1.022 / 1.013, 11 cycles
     - 1.022 / 1.013, 11 cycles

Every throughput figure of the bench is the same as in release 1.2
(``runs/signoff.csv``). The power covers the same 9,488.6 ns of the workload
run. The macros' 124.8 mW, of which 32 mW is the specification's 2.0 mW a macro,
are 78% of the total and were not changed; without them the block's power fell
from 53.2 to 34.7 mW. The registers' power fell by 13.6 mW, almost all of it in
the three row stores, whose flops now see a clock edge only when they load,
and the clock network's by 5.3 mW.

The target of 63% starting utilization is not reached; 69.42% is the best
figure after three attempts. At 63% the standard cells, scan flops included,
could take 16,659 um2 beside the macros. The registers and their scan flops
alone are 9,643 um2 (7,715 and 1,928), and the row stores hold 12,544 of the
26,441 registers. The logic left is 9,173 um2: the 32 adders' arithmetic
(3,036), the vertex lanes' operand selects (about 1,745, attempt 2 found no
cheaper form), the edge lanes' control (about 907), the issue unit's control
(726) and the issue pool's write-or-read select (724). None of these can go
without dropping a function or a row register.

Checks on the release RTL
-------------------------

* The project's simulation: every bench run with the bound checks passed
  (``make sim``), each bound check failed first on its own fault, each port
  check and each mutant case failed on its fault, and lint failed on the read
  past the pool's end. Every fault of ``tests/faults`` was carried to its new
  lines; the fault on the urgency of row register 6 was rewritten onto the new
  compare.
* The refused-read case of register 8 still catches its fault:
  ``refused_read_counts_in_flight`` fails ``capture`` at tile 205
  (refused-read-8-6).
* Both netlists were proved equivalent to the RTL with every x of the
  reference free (``make equivalence``, on the synthesized and the routed
  netlist of run ``area-a3``, the same files as ``release-9``'s).
* The mutants on the new RTL were run before the release (run
  ``area-a3-check``, ``--only design,bench,mutants,coverage``) and in
  ``release-9``, with the same verdicts: no new survivor (below).

Release 1.3 put clock gates on the three row stores and replaced the read
lookahead's multiplier by a compare of three-bit operands. The sign-off's
mutants and coverage were run on that RTL with the locked bench of release
1.2 (``signoff run --only design,bench,mutants,coverage``, run
``area-a3-check``). Of its thirty mutants and twenty control mutants, three
are in the new gates: the test enable
of a drain row-buffer gate inverted (caught in ``fpspecial``), the lock term
of a stage-2 beat gate's enable stuck at 0 (caught in ``fpspecial``) and the
capture term of another beat gate's enable inverted (control, caught in
``fpspecial``). No new mutant survived, so no case was added for the next
bench. The one survivor is the release test's register index taken modulo 1,
as before (verification manual, Mutants and coverage). Coverage lost four lines and five branches with the
replaced hold logic and multiplier; the two branches left are the same two
saturations. The refused-read case of register 8 still catches its fault on
the new RTL: ``scripts/test_bench_faults.sh`` ran
``refused_read_counts_in_flight`` and ``capture`` failed at tile 205
(refused-read-8-6), the offset-6 tile of register 8, as before. Every fault
of ``tests/faults`` was carried to its new lines, and each still fails its
run (``make ci``).

Tables after
------------

The tables of ``release-9``'s build, from ``scripts/area_power_split.py``, copied
unchanged. Those of release 1.2 are in runs/14_area_and_power.rst.

::

   Area of build/hexham_hae/synth.v by unit and kind, in um2 (generated by scripts/area_power_split.py)

   Synthesized area

   ===================== ========== =========== ========== ========== =========== ========== ==========
   unit                  registers  hold/select arithmetic other      clock gates macros     total     
   ===================== ========== =========== ========== ========== =========== ========== ==========
   intake row pool            970.4         0.0        0.0       12.3         0.0        0.0      982.8
   intake                     184.0        47.1        8.6      101.8         0.0        0.0      341.5
   edge lane 0 adders         164.6        48.6      362.4        0.0         0.0        0.0      575.6
   edge lane 0 control         65.3        20.8        1.4      226.8         0.0        0.0      314.4
   edge lane 0 counts          78.7        30.8        0.0       41.2         0.0        0.0      150.7
   edge lane 0 pipe           132.7         3.0        0.6       20.4         0.0      561.8      718.6
   edge lane 0 queue           13.7         5.5        0.4        4.3         0.0        0.0       23.9
   edge lane 1 adders         164.7        48.8      362.4        0.0         0.0        0.0      575.8
   edge lane 1 control         65.3        20.8        1.3      227.0         0.0        0.0      314.4
   edge lane 1 counts          78.7        30.8        0.0       40.9         0.0        0.0      150.5
   edge lane 1 pipe           132.7         3.0        0.6       20.4         0.0      561.8      718.5
   edge lane 1 queue           13.7         5.5        0.4        4.2         0.0        0.0       23.8
   edge lane 2 adders         164.6        48.1      358.0        0.0         0.0        0.0      570.7
   edge lane 2 control         65.2        20.9        1.3      226.2         0.0        0.0      313.7
   edge lane 2 counts          78.7        30.7        0.2       41.1         0.0        0.0      150.7
   edge lane 2 pipe           132.7         3.0        0.7       20.5         0.0      561.8      718.7
   edge lane 2 queue           13.7         5.4        0.4        4.7         0.0        0.0       24.2
   edge lane 3 adders         164.7        49.1      361.4        0.0         0.0        0.0      575.1
   edge lane 3 control         65.3        20.7        0.2      228.0         0.0        0.0      314.1
   edge lane 3 counts          78.7        30.7        0.2       40.8         0.0        0.0      150.3
   edge lane 3 pipe           132.7         3.1        0.6       20.7         0.0      561.8      719.0
   edge lane 3 queue           13.7         5.4        0.3        5.2         0.0        0.0       24.6
   issue row pool           1,805.6       724.5        0.0       69.1         0.0        0.0    2,599.2
   issue                      347.4       124.5       53.3      725.6         0.0        0.0    1,250.9
   vertex lane 0 adders       164.6        51.8      379.0        0.0         0.0        0.0      595.4
   vertex lane 0 control       79.3        29.3        0.0      436.5         0.0        0.0      545.1
   vertex lane 0 pipe         132.7         1.7        0.6       20.6         0.0      561.8      717.4
   vertex lane 0 queue         13.7         5.6        0.2        4.2         0.0        0.0       23.6
   vertex lane 1 adders       164.6        51.1      380.2        0.0         0.0        0.0      595.9
   vertex lane 1 control       79.3        29.1        0.0      437.7         0.0        0.0      546.1
   vertex lane 1 pipe         132.7         1.7        0.6       20.3         0.0      561.8      717.2
   vertex lane 1 queue         13.7         5.4        0.1        4.1         0.0        0.0       23.3
   vertex lane 2 adders       164.6        52.4      376.5        0.0         0.0        0.0      593.5
   vertex lane 2 control       79.3        29.0        0.0      431.4         0.0        0.0      539.7
   vertex lane 2 pipe         132.7         1.7        0.6       20.3         0.0      561.8      717.2
   vertex lane 2 queue         13.7         5.5        0.2        4.0         0.0        0.0       23.5
   vertex lane 3 adders       164.6        52.9      379.9        0.0         0.0        0.0      597.5
   vertex lane 3 control       79.3        28.8        0.0      438.7         0.0        0.0      546.8
   vertex lane 3 pipe         132.7         1.8        0.6       20.1         0.0      561.8      717.0
   vertex lane 3 queue         13.7         5.5        0.1        3.9         0.0        0.0       23.2
   drain row buffer           895.8        67.3        0.5       91.2         0.0        0.0    1,054.8
   drain                       93.2        33.0        2.2      287.4         0.0        0.0      415.8
   registers                   37.5         8.9        0.2       10.1         0.0        0.0       56.6
   clock network                0.0         0.0        0.0        0.0        31.0        0.0       31.0
   ports only                   0.0         0.0        0.0        1.2         0.0        0.0        1.2
   total                    7,715.3     1,793.4    3,036.3    4,312.8        31.0    4,494.3   21,383.2
   ===================== ========== =========== ========== ========== =========== ========== ==========

   Area added by layout in build/hexham_hae/final.v

   ===================== ========== ========== ========== ==========
   unit                  scan       buffering  resizing   total     
   ===================== ========== ========== ========== ==========
   intake row pool            242.6       28.2        3.3      274.2
   intake                      46.0      129.6        0.5      176.1
   edge lane 0 adders          41.1       22.0        0.6       63.7
   edge lane 0 control         16.1       22.0        0.3       38.4
   edge lane 0 counts          19.7        4.6        0.1       24.4
   edge lane 0 pipe            33.2       28.3        1.4       62.9
   edge lane 0 queue            3.4        0.8        0.0        4.3
   edge lane 1 adders          41.1       27.3        0.3       68.8
   edge lane 1 control         16.1       21.0        0.3       37.4
   edge lane 1 counts          19.7        4.7        0.1       24.4
   edge lane 1 pipe            33.2       35.3        1.6       70.1
   edge lane 1 queue            3.4        1.1        0.0        4.6
   edge lane 2 adders          41.1       24.5        0.1       65.7
   edge lane 2 control         16.1       21.1        0.2       37.4
   edge lane 2 counts          19.7        5.0        0.1       24.8
   edge lane 2 pipe            33.2       24.7        1.4       59.2
   edge lane 2 queue            3.4        0.5        0.0        3.9
   edge lane 3 adders          41.1       26.6        0.3       68.0
   edge lane 3 control         16.1       28.0        0.5       44.7
   edge lane 3 counts          19.7        4.1        0.1       23.8
   edge lane 3 pipe            33.2       26.6        0.8       60.5
   edge lane 3 queue            3.4        2.2        0.0        5.7
   issue row pool             451.4      340.1       11.8      803.3
   issue                       86.8       80.7        2.5      170.1
   vertex lane 0 adders        41.1       23.6        0.3       65.1
   vertex lane 0 control       19.8       59.6       -0.7       78.8
   vertex lane 0 pipe          33.2       30.3        0.5       63.9
   vertex lane 0 queue          3.4        1.1        0.1        4.6
   vertex lane 1 adders        41.1       31.5        0.3       72.9
   vertex lane 1 control       19.8       63.6       -0.8       82.7
   vertex lane 1 pipe          33.2       32.8        0.2       66.3
   vertex lane 1 queue          3.4        1.4        0.0        4.9
   vertex lane 2 adders        41.1       25.0        0.7       66.9
   vertex lane 2 control       19.8       55.4       -1.0       74.2
   vertex lane 2 pipe          33.2       41.6        0.6       75.4
   vertex lane 2 queue          3.4        2.5        0.0        6.0
   vertex lane 3 adders        41.1       39.6        0.7       81.5
   vertex lane 3 control       19.8       55.7       -0.9       74.7
   vertex lane 3 pipe          33.2       32.0        0.2       65.4
   vertex lane 3 queue          3.4        1.0        0.0        4.5
   drain row buffer           223.9      234.9        1.2      460.0
   drain                       23.3       59.7        0.7       83.6
   registers                    9.3       21.0        0.1       30.4
   clock network                0.0      319.4        0.0      319.4
   ports only                   0.0       44.7        0.0       44.7
   removed by layout            0.0     -184.7        0.0     -184.7
   total                    1,927.5    1,901.1       28.9    3,857.5
   ===================== ========== ========== ========== ==========

   Power of build/hexham_hae/final.v from build/signoff/hexham_hae/power/instances.tsv, in mW

   ===================== ========== =========== ========== ========== =========== ========== ============= ==========
   unit                  registers  hold/select arithmetic other      clock gates macros     clock network total     
   ===================== ========== =========== ========== ========== =========== ========== ============= ==========
   intake row pool            0.114       0.000      0.000      0.049       0.000      0.000         0.000      0.163
   intake                     0.784       0.006      0.003      0.135       0.000      0.000         0.000      0.929
   edge lane 0 adders         0.634       0.040      0.086      0.461       0.000      0.000         0.000      1.222
   edge lane 0 control        0.219       0.017      0.000      0.081       0.000      0.000         0.000      0.317
   edge lane 0 counts         0.199       0.001      0.000      0.020       0.000      0.000         0.000      0.220
   edge lane 0 pipe           0.513       0.002      0.001      0.177       0.000     15.595         0.000     16.287
   edge lane 0 queue          0.036       0.001      0.000      0.006       0.000      0.000         0.000      0.042
   edge lane 1 adders         0.650       0.043      0.085      0.500       0.000      0.000         0.000      1.279
   edge lane 1 control        0.216       0.020      0.000      0.084       0.000      0.000         0.000      0.320
   edge lane 1 counts         0.203       0.000      0.000      0.009       0.000      0.000         0.000      0.213
   edge lane 1 pipe           0.519       0.002      0.001      0.185       0.000     15.587         0.000     16.293
   edge lane 1 queue          0.036       0.001      0.000      0.006       0.000      0.000         0.000      0.043
   edge lane 2 adders         0.662       0.045      0.091      0.485       0.000      0.000         0.000      1.283
   edge lane 2 control        0.220       0.018      0.000      0.078       0.000      0.000         0.000      0.316
   edge lane 2 counts         0.201       0.001      0.000      0.010       0.000      0.000         0.000      0.211
   edge lane 2 pipe           0.522       0.001      0.001      0.231       0.000     15.650         0.000     16.405
   edge lane 2 queue          0.036       0.001      0.000      0.005       0.000      0.000         0.000      0.042
   edge lane 3 adders         0.664       0.042      0.085      0.496       0.000      0.000         0.000      1.288
   edge lane 3 control        0.218       0.025      0.000      0.110       0.000      0.000         0.000      0.353
   edge lane 3 counts         0.201       0.000      0.000      0.017       0.000      0.000         0.000      0.219
   edge lane 3 pipe           0.515       0.003      0.001      0.180       0.000     15.632         0.000     16.331
   edge lane 3 queue          0.036       0.001      0.000      0.007       0.000      0.000         0.000      0.044
   issue row pool             0.826       0.731      0.000      1.672       0.000      0.000         0.000      3.230
   issue                      1.523       0.020      0.005      0.192       0.000      0.000         0.000      1.739
   vertex lane 0 adders       0.662       0.055      0.090      0.567       0.000      0.000         0.000      1.374
   vertex lane 0 control      0.268       0.027      0.000      0.194       0.000      0.000         0.000      0.490
   vertex lane 0 pipe         0.518       0.001      0.001      0.167       0.000     15.581         0.000     16.267
   vertex lane 0 queue        0.034       0.001      0.000      0.006       0.000      0.000         0.000      0.041
   vertex lane 1 adders       0.657       0.056      0.086      0.610       0.000      0.000         0.000      1.410
   vertex lane 1 control      0.264       0.026      0.000      0.190       0.000      0.000         0.000      0.481
   vertex lane 1 pipe         0.509       0.001      0.001      0.161       0.000     15.572         0.000     16.244
   vertex lane 1 queue        0.034       0.001      0.000      0.006       0.000      0.000         0.000      0.042
   vertex lane 2 adders       0.660       0.057      0.085      0.589       0.000      0.000         0.000      1.391
   vertex lane 2 control      0.268       0.026      0.000      0.181       0.000      0.000         0.000      0.474
   vertex lane 2 pipe         0.517       0.000      0.001      0.180       0.000     15.589         0.000     16.287
   vertex lane 2 queue        0.034       0.001      0.000      0.006       0.000      0.000         0.000      0.041
   vertex lane 3 adders       0.663       0.053      0.086      0.663       0.000      0.000         0.000      1.466
   vertex lane 3 control      0.262       0.025      0.000      0.186       0.000      0.000         0.000      0.473
   vertex lane 3 pipe         0.507       0.001      0.001      0.155       0.000     15.581         0.000     16.244
   vertex lane 3 queue        0.034       0.001      0.000      0.006       0.000      0.000         0.000      0.041
   drain row buffer           0.317       0.175      0.002      0.228       0.000      0.000         0.000      0.722
   drain                      0.402       0.004      0.000      0.077       0.000      0.000         0.000      0.483
   registers                  0.112       0.000      0.000      0.015       0.000      0.000         0.000      0.127
   clock network              0.000       0.000      0.000      0.000       0.000      0.000         6.623      6.623
   ports only                 0.000       0.000      0.000      0.000       0.000      0.000         0.000      0.000
   total                     16.473       1.535      0.713      9.382       0.000    124.786         6.623    159.511
   ===================== ========== =========== ========== ========== =========== ========== ============= ==========
