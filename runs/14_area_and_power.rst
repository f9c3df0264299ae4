Area and power of release 1.2, and three area attempts
======================================================

This record gives where the area and the power of release 1.2 go, by unit, as the
first step of the area and power recovery in the frozen outline. The tables below
were written by ``scripts/area_power_split.py`` (its definitions of unit and kind
are in its header) and are copied here unchanged.

Runs and inputs
---------------

- Layout: the flow at commit ``7775c8f`` (RTL of release 1.2, ``0f4b039``), 8
  threads, rebuilt into an empty build folder; its routed layout is that of
  release 1.2. Synthesized netlist ``synth.v``, routed netlist ``final.v``.
- Power: ``signoff run signoff/hexham_hae.toml --only power`` on that layout
  (run ``area-base-power``): 177.99 mW at TT over 9,488.6 ns of the workload run,
  of which clock 11.88, sequential 30.09, combinational 11.23 and macros
  124.78 mW (the sign-off's figures). Its per-instance table gives the power
  table; the specification's 2.0 mW a macro (``power.macro_mw``) is added to
  each macro's row by ``--macro-mw 2.0``.
- Areas are LEF outlines, so the synthesized total (23,236.1 um2) is 91 um2
  above synthesis's own Liberty figure (23,144.8 um2), all of it in the macros.

What the tables show
--------------------

- Starting utilization 74.94% is 20,670 um2 of standard cells (18,742 from
  synthesis and 1,928 from scan) and 4,494 um2 of macros in a core of
  33,577 um2. The 63% that the outline was sized for is 21,153 um2, so about
  4,010 um2 of standard cells (19%) would have to go.
- Hold and select cells (the cell driving each register's D pin) are
  2,690 um2; 1,677 um2 of them sit in the three row stores: the issue row pool
  (902), the intake row pool (412) and the drain row buffer (363). Their
  registers load one row or beat at a time under a write enable, so a clock
  gate per row or beat removes the hold multiplexer.
- Scan adds 1,928 um2 (0.073 um2 a flop) and layout's buffering 1,634 um2, of
  which 183 um2 is the clock tree.
- The lanes' adders (8 x about 580 um2) and the vertex lanes' operand selects
  (about 435 um2 of other logic a lane) are the largest logic; neither was
  changed.
- Power without the macros is 53.2 mW: registers 30.1 mW (mostly clock-pin
  power of flops that hold), clock network 11.9 mW.

Three attempts
--------------

Each attempt was measured at placement and global route, as the record of
stage-2 rates did, with the flow at 8 threads in a build folder of its own,
and taken to detailed routing to see its routed slack. The figures of
release 1.2 are those of run ``area-base``, the flow rebuilt at ``3cdff50``
(release 1.2's RTL) on this machine; they equal those of the build above.
Starting utilization is the floorplan's, with scan flops, over the core of
33,577 um2. Placed slack is the flow's own at SS, and congestion counts the
global router's gcells over the adjusted capacity
(``scripts/congestion_map.py``).

.. list-table::
   :header-rows: 1

   * - run, commit
     - synthesized cells / area (synthesis)
     - starting / placed utilization
     - placed worst setup (SS)
     - gcells over capacity
     - routed worst setup / hold (flow)
   * - ``area-base``, ``3cdff50`` (release 1.2)
     - 128,075 / 23,144.8 um2
     - 74.94% / 78.6%
     - +11.9 ps
     - 1,611
     - +14.5 / +5.5 ps
   * - ``area-a1``, ``827b8e2``: clock gates on the row stores
     - 110,250 / 21,449.5 um2
     - 69.89% / 73.1%
     - +15.5 ps
     - 2,620
     - +45.6 / +3.9 ps
   * - ``area-a2``, ``e3829f1`` (on ``827b8e2``): operand pick, not kept
     - 109,505 / 21,382.4 um2
     - 69.69% / 73.0%
     - -1.1 ps
     - 3,132
     - +30.5 / -0.8 ps
   * - ``area-a3``, ``01036ec`` (on ``827b8e2``): lookahead compare, kept
     - 108,974 / 21,292.0 um2
     - 69.42% / 72.8%
     - +39.8 ps
     - 2,115
     - +66.5 / +7.2 ps

Attempt 1, clock gates on the row stores (hold/select of the intake row pool
412, the issue row pool 902 and the drain row buffer 363 um2). The intake's 13
pool rows, the issue pool's 48 beats of 128 bits and the drain's 48 beats of
64 bits each load on a clock of their own, through the existing clock-gate
cell with its test enable on ``scan_en`` (109 gates). It saves 1,695 um2 and
17,825 cells at the same register count. The issue pool keeps 724 um2 of
select: a beat loads either the bank's write data or its read data, and both
can arrive in one cycle for different registers of a bank. The global router's
count rose by about 1,000 gcells, most of them around the issue pool at the
centre. Kept (``827b8e2``).

Attempt 2, the vertex lanes' operand select (other logic of each vertex lane's
control, about 435 um2). The operand was a 12-way select of whole 512-bit rows
followed by a 4-way select of the beat; the attempt made it an and-or of the 48
beats under a one-hot pick of slot and beat, as the edge lanes' select of the
stage-1 pool is built. Synthesis already mapped the old form to nearly the
same cells: each lane's other logic went from 434 to 432 um2, the whole design
lost 67 um2 (0.2 points of starting utilization), and placed setup fell to
-1.1 ps, with 500 more gcells over capacity and a routed hold of -0.8 ps. Not
kept; its commit ``e3829f1`` is not on the main line.

Attempt 3, the read lookahead's compare (other logic of the issue unit,
808 um2, and the worst placed path of attempt 1, which ends at
``track_urgent``). Each of the 12 row registers compared an 11-bit product of
its distance and the current degree with 8. A product below 8 needs both
factors below 8, so the compare now takes the low three bits of each once both
are. The 11-bit product also wrapped to a small value for a large distance and
degree, which marked a register urgent that was not; that no longer happens.
The bench's figures are unchanged, every run and every fault of
``tests/faults`` gave the same verdicts. It saves 157 um2, and placed setup
rose from +15.5 to +39.8 ps with about 500 fewer gcells over capacity. Kept
(``01036ec``).

After three attempts the starting utilization is 69.42%, not 63%. What limits
it is in the tables of the release record (runs/15_release_1_3.rst): the
registers and their scan flops are 9,643 um2 of the 16,659 um2 of standard
cells that 63% would leave beside the macros, and half of those registers
are the three row stores. The logic left (9,173 um2) is mostly the 32 adders'
arithmetic (3,036 um2), the vertex lanes' operand selects (about 1,745), the
issue unit's control (726), the edge lanes' control (about 907) and the issue
pool's write-or-read select (724), none of which attempt 2 or 3 could reduce
further without dropping a function.


Tables
------

::

   Area of build/hexham_hae/synth.v by unit and kind, in um2 (generated by scripts/area_power_split.py)
   
   Synthesized area
   
   ===================== ========== =========== ========== ========== =========== ========== ==========
   unit                  registers  hold/select arithmetic other      clock gates macros     total     
   ===================== ========== =========== ========== ========== =========== ========== ==========
   intake row pool            970.4       412.4        0.0      127.2         0.0        0.0    1,510.0
   intake                     184.0        47.3        8.7      101.8         0.0        0.0      341.8
   edge lane 0 adders         164.6        49.0      359.0        0.0         0.0        0.0      572.6
   edge lane 0 control         65.2        20.9        1.7      226.1         0.0        0.0      313.9
   edge lane 0 counts          78.7        30.7        0.2       40.7         0.0        0.0      150.4
   edge lane 0 pipe           132.7         3.0        0.7       20.1         0.0      561.8      718.3
   edge lane 0 queue           13.7         5.6        0.3        4.5         0.0        0.0       24.1
   edge lane 1 adders         164.6        49.1      364.2        0.0         0.0        0.0      577.9
   edge lane 1 control         65.2        20.9        1.3      225.7         0.0        0.0      313.1
   edge lane 1 counts          78.7        30.8        0.0       41.1         0.0        0.0      150.6
   edge lane 1 pipe           132.7         3.1        0.7       20.1         0.0      561.8      718.4
   edge lane 1 queue           13.7         5.4        0.3        4.7         0.0        0.0       24.2
   edge lane 2 adders         164.6        49.6      359.0        0.0         0.0        0.0      573.2
   edge lane 2 control         65.2        20.9        1.5      226.9         0.0        0.0      314.5
   edge lane 2 counts          78.7        30.9        0.2       40.1         0.0        0.0      149.9
   edge lane 2 pipe           132.7         3.1        0.7       20.2         0.0      561.8      718.5
   edge lane 2 queue           13.7         5.5        0.3        4.4         0.0        0.0       23.9
   edge lane 3 adders         164.7        49.4      363.6        0.0         0.0        0.0      577.6
   edge lane 3 control         65.2        20.8        0.0      228.1         0.0        0.0      314.1
   edge lane 3 counts          78.7        30.9        0.2       40.8         0.0        0.0      150.5
   edge lane 3 pipe           132.7         2.9        0.6       20.7         0.0      561.8      718.7
   edge lane 3 queue           13.7         5.4        0.3        4.4         0.0        0.0       23.8
   issue row pool           1,805.6       902.3        0.0      623.8         0.0        0.0    3,331.8
   issue                      347.5       126.6      112.1      797.3         0.0        0.0    1,383.4
   vertex lane 0 adders       164.6        52.2      377.9        0.0         0.0        0.0      594.7
   vertex lane 0 control       79.3        30.2        0.0      434.1         0.0        0.0      543.6
   vertex lane 0 pipe         132.7         1.7        0.6       20.1         0.0      561.8      716.9
   vertex lane 0 queue         13.7         5.6        0.2        4.1         0.0        0.0       23.6
   vertex lane 1 adders       164.7        52.1      381.0        0.0         0.0        0.0      597.7
   vertex lane 1 control       79.3        29.8        0.0      432.8         0.0        0.0      541.9
   vertex lane 1 pipe         132.7         1.7        0.6       20.1         0.0      561.8      716.9
   vertex lane 1 queue         13.7         5.4        0.2        4.0         0.0        0.0       23.3
   vertex lane 2 adders       164.5        53.0      376.3        0.0         0.0        0.0      593.9
   vertex lane 2 control       79.3        29.4        0.0      432.9         0.0        0.0      541.6
   vertex lane 2 pipe         132.7         1.7        0.6       20.5         0.0      561.8      717.3
   vertex lane 2 queue         13.7         5.5        0.1        4.1         0.0        0.0       23.4
   vertex lane 3 adders       164.6        52.8      381.2        0.0         0.0        0.0      598.6
   vertex lane 3 control       79.3        29.8        0.0      438.8         0.0        0.0      547.9
   vertex lane 3 pipe         132.7         1.7        0.6       20.1         0.0      561.8      716.9
   vertex lane 3 queue         13.7         5.5        0.1        3.9         0.0        0.0       23.2
   drain row buffer           895.8       362.6        0.8      285.1         0.0        0.0    1,544.2
   drain                       93.3        33.5        2.1      286.7         0.0        0.0      415.6
   registers                   37.5         9.0        0.2        9.7         0.0        0.0       56.3
   clock network                0.0         0.0        0.0        0.0         2.4        0.0        2.4
   ports only                   0.0         0.0        0.0        1.2         0.0        0.0        1.2
   total                    7,715.2     2,689.5    3,098.0    5,236.7         2.4    4,494.3   23,236.1
   ===================== ========== =========== ========== ========== =========== ========== ==========
   
   Area added by layout in build/hexham_hae/final.v
   
   ===================== ========== ========== ========== ==========
   unit                  scan       buffering  resizing   total     
   ===================== ========== ========== ========== ==========
   intake row pool            242.6       58.9        2.3      303.9
   intake                      46.0      119.5        0.0      165.5
   edge lane 0 adders          41.1       30.8        0.7       72.6
   edge lane 0 control         16.1       21.2        0.1       37.4
   edge lane 0 counts          19.7        4.1        0.0       23.8
   edge lane 0 pipe            33.2       23.6        1.1       57.8
   edge lane 0 queue            3.4        0.7        0.0        4.2
   edge lane 1 adders          41.1       24.6        0.6       66.3
   edge lane 1 control         16.1       20.8        0.2       37.1
   edge lane 1 counts          19.7        3.2        0.0       22.9
   edge lane 1 pipe            33.2       30.1        1.8       65.1
   edge lane 1 queue            3.4        1.9        0.0        5.3
   edge lane 2 adders          41.1       25.9        0.5       67.5
   edge lane 2 control         16.1       20.4        0.2       36.6
   edge lane 2 counts          19.7        2.5        0.1       22.3
   edge lane 2 pipe            33.2       22.6        1.1       56.8
   edge lane 2 queue            3.4        0.5        0.0        3.9
   edge lane 3 adders          41.1       28.1        0.9       70.2
   edge lane 3 control         16.1       20.5        0.1       36.7
   edge lane 3 counts          19.7        3.3        0.0       23.0
   edge lane 3 pipe            33.2       34.4        1.1       68.7
   edge lane 3 queue            3.4        0.9        0.0        4.4
   issue row pool             451.4      359.4        8.8      819.6
   issue                       86.8       90.7        2.9      180.4
   vertex lane 0 adders        41.1       30.7        0.4       72.2
   vertex lane 0 control       19.8       49.6       -1.1       68.3
   vertex lane 0 pipe          33.2       38.2        0.2       71.6
   vertex lane 0 queue          3.4        1.0        0.0        4.4
   vertex lane 1 adders        41.1       21.0        0.6       62.8
   vertex lane 1 control       19.8       64.1       -1.2       82.7
   vertex lane 1 pipe          33.2       36.4        0.2       69.7
   vertex lane 1 queue          3.4        1.8        0.0        5.3
   vertex lane 2 adders        41.1       23.6        0.8       65.5
   vertex lane 2 control       19.8       48.4       -1.2       67.1
   vertex lane 2 pipe          33.2       38.7        0.5       72.4
   vertex lane 2 queue          3.4        2.1        0.0        5.6
   vertex lane 3 adders        41.1       25.4        0.4       66.8
   vertex lane 3 control       19.8       49.9       -1.2       68.5
   vertex lane 3 pipe          33.2       41.0        0.2       74.4
   vertex lane 3 queue          3.4        0.8        0.0        4.3
   drain row buffer           223.9      137.6        1.5      363.0
   drain                       23.3       49.8       -0.0       73.0
   registers                    9.3       18.6        0.1       28.1
   clock network                0.0      183.2        0.0      183.2
   ports only                   0.0       44.7        0.0       44.7
   removed by layout            0.0     -220.6        0.0     -220.6
   total                    1,927.5    1,634.4       22.8    3,584.8
   ===================== ========== ========== ========== ==========
   
   Power of build/hexham_hae/final.v from /var/cache/hexham/so/base_power/power/instances.tsv, in mW
   
   ===================== ========== =========== ========== ========== =========== ========== ============= ==========
   unit                  registers  hold/select arithmetic other      clock gates macros     clock network total     
   ===================== ========== =========== ========== ========== =========== ========== ============= ==========
   intake row pool            3.897       0.006      0.000      0.080       0.000      0.000         0.000      3.983
   intake                     0.783       0.006      0.003      0.136       0.000      0.000         0.000      0.929
   edge lane 0 adders         0.635       0.039      0.082      0.475       0.000      0.000         0.000      1.232
   edge lane 0 control        0.221       0.018      0.000      0.077       0.000      0.000         0.000      0.317
   edge lane 0 counts         0.199       0.001      0.000      0.009       0.000      0.000         0.000      0.208
   edge lane 0 pipe           0.511       0.002      0.001      0.178       0.000     15.606         0.000     16.299
   edge lane 0 queue          0.035       0.001      0.000      0.004       0.000      0.000         0.000      0.040
   edge lane 1 adders         0.650       0.044      0.086      0.507       0.000      0.000         0.000      1.287
   edge lane 1 control        0.215       0.021      0.000      0.084       0.000      0.000         0.000      0.321
   edge lane 1 counts         0.202       0.001      0.000      0.009       0.000      0.000         0.000      0.212
   edge lane 1 pipe           0.519       0.002      0.001      0.180       0.000     15.591         0.000     16.293
   edge lane 1 queue          0.036       0.001      0.000      0.006       0.000      0.000         0.000      0.043
   edge lane 2 adders         0.645       0.041      0.085      0.485       0.000      0.000         0.000      1.256
   edge lane 2 control        0.219       0.017      0.000      0.078       0.000      0.000         0.000      0.314
   edge lane 2 counts         0.201       0.001      0.000      0.008       0.000      0.000         0.000      0.209
   edge lane 2 pipe           0.515       0.001      0.001      0.197       0.000     15.642         0.000     16.356
   edge lane 2 queue          0.036       0.001      0.000      0.004       0.000      0.000         0.000      0.041
   edge lane 3 adders         0.656       0.041      0.082      0.545       0.000      0.000         0.000      1.323
   edge lane 3 control        0.216       0.020      0.000      0.087       0.000      0.000         0.000      0.324
   edge lane 3 counts         0.201       0.001      0.000      0.009       0.000      0.000         0.000      0.211
   edge lane 3 pipe           0.514       0.003      0.001      0.192       0.000     15.626         0.000     16.336
   edge lane 3 queue          0.036       0.001      0.000      0.005       0.000      0.000         0.000      0.042
   issue row pool             7.361       0.022      0.000      1.905       0.000      0.000         0.000      9.288
   issue                      1.527       0.020      0.009      0.241       0.000      0.000         0.000      1.797
   vertex lane 0 adders       0.671       0.057      0.084      0.576       0.000      0.000         0.000      1.389
   vertex lane 0 control      0.265       0.021      0.000      0.175       0.000      0.000         0.000      0.462
   vertex lane 0 pipe         0.507       0.001      0.001      0.186       0.000     15.579         0.000     16.273
   vertex lane 0 queue        0.035       0.001      0.000      0.006       0.000      0.000         0.000      0.041
   vertex lane 1 adders       0.661       0.057      0.082      0.604       0.000      0.000         0.000      1.403
   vertex lane 1 control      0.262       0.021      0.000      0.179       0.000      0.000         0.000      0.462
   vertex lane 1 pipe         0.506       0.001      0.001      0.178       0.000     15.576         0.000     16.261
   vertex lane 1 queue        0.034       0.001      0.000      0.008       0.000      0.000         0.000      0.042
   vertex lane 2 adders       0.654       0.054      0.090      0.593       0.000      0.000         0.000      1.390
   vertex lane 2 control      0.264       0.020      0.000      0.179       0.000      0.000         0.000      0.463
   vertex lane 2 pipe         0.509       0.000      0.001      0.169       0.000     15.584         0.000     16.263
   vertex lane 2 queue        0.034       0.001      0.000      0.005       0.000      0.000         0.000      0.040
   vertex lane 3 adders       0.659       0.053      0.086      0.648       0.000      0.000         0.000      1.445
   vertex lane 3 control      0.260       0.020      0.000      0.181       0.000      0.000         0.000      0.461
   vertex lane 3 pipe         0.507       0.001      0.001      0.181       0.000     15.580         0.000     16.270
   vertex lane 3 queue        0.034       0.001      0.000      0.005       0.000      0.000         0.000      0.040
   drain row buffer           3.683       0.004      0.002      0.433       0.000      0.000         0.000      4.122
   drain                      0.403       0.004      0.000      0.085       0.000      0.000         0.000      0.493
   registers                  0.112       0.000      0.000      0.014       0.000      0.000         0.000      0.126
   clock network              0.000       0.000      0.000      0.000       0.000      0.000        11.881     11.881
   ports only                 0.000       0.000      0.000      0.000       0.000      0.000         0.000      0.000
   total                     30.091       0.626      0.699      9.906       0.000    124.785        11.881    177.989
   ===================== ========== =========== ========== ========== =========== ========== ============= ==========
   
