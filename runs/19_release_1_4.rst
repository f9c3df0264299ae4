Release 1.4: a 1.2 GHz grade on the same layout, whole sign-off run release-10
==============================================================================

Release 1.4 signs off one layout (one netlist, one GDS, one set of hand-off
views) at two core clock periods: the specification's level ``hexham_hae`` at
952 ps, and the grade ``hexham_hae_1200`` at 833 ps, with the register clock
divided from each. It keeps release 1.3's RTL, bench, outline, pins,
floorplan and threshold flavours (``01036ec``). Release 1.3's layout missed
the grade by 37.0 ps at SS on 403 endpoints in cones of 15 to 22 cells
(runs/17_grade_1200_start.rst), so the flow's synthesis and repairs now aim at
833 ps (runs/18_grade_1200_closure.rst). No RTL changed, so the faults of
``tests/faults``, the mutants and the refused-read case stand as in release
1.3, and the sign-off ran the mutants again at both levels.

Run release-10, commit ``312926b``
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``312926b``
with an empty build folder and an empty ``HOME``, 8 flow threads and 4
sign-off jobs, took 117 minutes (7,042 s): the flow, views and
own checks 6 minutes, the level's sign-off 55 minutes, then the grade's
56 minutes. The machine's memory in use, sampled every 20 s, peaked at
27 GiB of 47.2 GiB. It built the same netlist and DEF as run
``grade-a1`` (equal after their header lines). Its verdicts::

   SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hexham_hae_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff/pending`` was empty, and the locked pending list allows rows under
both names, of which none was needed. The project's own checks passed in the
same build (``own_checks pass: 9 rows``, the hand-off report at both periods
among them); the hand-off record is runs/20_handoff_report.rst. ``make
test-own-checks`` on that build (264 s) failed each own check on its damaged
input, as it must, among them the new case of the grade's view constraints
set to 952 ps (``constraints_1200_func``). CI (``.ci/run``, which
calls ``make ci``) passed in a fresh clone with an empty ``HOME`` on
``312926b`` in 15 minutes (888 s). It runs the flow once, for the one layout,
checks the lock for both levels, and its equivalence steps proved the
synthesized and the routed netlist with every x of the reference free. The
later commits add only documents, run records, the sign-off figures and the
layout picture.

Slack
-----

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps), ``hexham_hae``, 1.3 / 1.4
     - Setup WNS (ps), ``hexham_hae_1200``
     - Hold WNS (ps), 1.3 / 1.4, both levels
   * - func, SS
     - +82.0 / +137.9
     - +18.9
     - +28.7 / +22.6
   * - func, TT
     - +189.3 / +239.6
     - +120.6
     - +20.2 / +18.1
   * - func, FF
     - +241.4 / +285.8
     - +166.8
     - +7.7 / +5.0
   * - shift, SS
     - +8,133.3 / +8,168.1
     - +8,168.1
     - +28.7 / +22.6
   * - shift, TT
     - +8,404.9 / +8,429.4
     - +8,429.4
     - +17.3 / +18.1
   * - shift, FF
     - +8,553.6 / +8,573.3
     - +8,573.3
     - +6.5 / +5.0

Hold does not depend on the period in either mode, and the grade's hold
figures equal the level's. Hold at FF lost 2.7 ps in the functional mode and
1.5 ps in shift; setup at SS at 952 ps gained 55.9 ps.

Worst paths
-----------

The five worst setup endpoints at SS and hold endpoints at FF in the
functional mode, from each level's timing run (``timing/func/*/sta.tsv``,
listed by ``scripts/path_class_table.py --worst 5``). The units are those of
the start and end registers.

``hexham_hae``, setup at SS:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +137.9
     - ``g_vertex[3].u_lane.u_pipe.g_adder[0].u_add.a2_sum[2]``
     - ``...g_adder[0].u_add.sum[23]``
     - vertex lane 3, adder third stage
   * - +139.3
     - ``g_edge[1].u_lane.u_pipe.g_adder[1].u_add.a1_shift[0]``
     - ``...g_adder[1].u_add.a2_sum[15]``
     - edge lane 1, adder second stage
   * - +140.1
     - ``g_edge[3].u_lane.u_pipe.g_adder[0].u_add.a2_sum[15]``
     - ``...g_adder[0].u_add.sum[28]``
     - edge lane 3, adder third stage
   * - +140.4
     - ``g_edge[2].u_lane.u_pipe.g_adder[2].u_add.a1_shift[0]``
     - ``...g_adder[2].u_add.a2_sum[26]``
     - edge lane 2, adder second stage
   * - +140.8
     - ``g_vertex[3].u_lane.u_pipe.g_adder[0].u_add.a1_shift[0]``
     - ``...g_adder[0].u_add.a2_sum[15]``
     - vertex lane 3, adder second stage

``hexham_hae_1200``, setup at SS:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +18.9
     - ``g_vertex[3].u_lane.u_pipe.g_adder[0].u_add.a2_sum[2]``
     - ``...g_adder[0].u_add.sum[23]``
     - vertex lane 3, adder third stage
   * - +20.3
     - ``g_edge[1].u_lane.u_pipe.g_adder[1].u_add.a1_shift[0]``
     - ``...g_adder[1].u_add.a2_sum[15]``
     - edge lane 1, adder second stage
   * - +21.1
     - ``g_edge[3].u_lane.u_pipe.g_adder[0].u_add.a2_sum[15]``
     - ``...g_adder[0].u_add.sum[28]``
     - edge lane 3, adder third stage
   * - +21.4
     - ``g_edge[2].u_lane.u_pipe.g_adder[2].u_add.a1_shift[0]``
     - ``...g_adder[2].u_add.a2_sum[26]``
     - edge lane 2, adder second stage
   * - +21.8
     - ``g_vertex[3].u_lane.u_pipe.g_adder[0].u_add.a1_shift[0]``
     - ``...g_adder[0].u_add.a2_sum[15]``
     - vertex lane 3, adder second stage

The same five endpoints lead at both levels, 119 ps apart, the difference of
the periods; each path stays inside one adder of one lane. The result
stream's ready into the drain's output registers follows at +21.9 ps (32
endpoints under 40 ps, runs/18_grade_1200_closure.rst).

Hold at FF, both levels (the grade's list is the same):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - units
   * - +5.0
     - ``u_issue.g_slot[10].g_data[0].s2_bcast_row_q[16]``
     - ``u_issue.g_slot[0].g_data[3].s2_bcast_row_q[6]`` (scan input)
     - issue row pool, slot 10 to slot 0
   * - +5.1
     - ``u_issue.g_slot[1].g_data[0].s2_bcast_row_q[104]``
     - ``u_issue.g_slot[8].g_data[0].s2_bcast_row_q[104]`` (scan input)
     - issue row pool, slot 1 to slot 8
   * - +5.5
     - ``u_issue.g_slot[10].g_data[0].s2_bcast_row_q[31]``
     - ``u_issue.g_slot[0].g_data[3].s2_bcast_row_q[31]`` (scan input)
     - issue row pool, slot 10 to slot 0
   * - +7.6
     - ``u_issue.g_slot[9].g_data[2].s2_bcast_row_q[72]``
     - ``u_issue.g_slot[8].g_data[2].s2_bcast_row_q[8]`` (scan input)
     - issue row pool, slot 9 to slot 8
   * - +7.6
     - port ``s_vrow_tdata[175]``
     - ``u_intake.row_port_data[175]``
     - west port into the intake

The four worst hold endpoints are links of the scan chains between row
registers of the issue pool under different clock gates, which the
functional mode times as well as shift. In shift mode the fifth is the
AXI4-Lite input ``s_axil_araddr[7]`` into ``u_regs.ar_word_q[5]`` (+7.6 ps).

Figures and cost
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``release-9``)
     - Release 1.4 (``release-10``)
   * - synthesized cells (sign-off count)
     - 108,958
     - 110,943
   * - placed cells
     - 130,836
     - 133,248
   * - registers
     - 26,441
     - 26,441
   * - starting / final utilization (own check)
     - 69.42% / 75.17%
     - 70.14% / 76.05%
   * - cell area, sign-off (without taps)
     - 20,746.5 um2
     - 21,039.5 um2
   * - global-route gcells over capacity (flow, ``scripts/congestion_map.py``)
     - 2,115
     - 1,957
   * - power at TT on the workload run at 952 ps
     - 159.51 mW
     - 159.94 mW
   * - of it the clock network / registers / combinational / macros
     - 6.62 / 16.47 / 11.63 / 124.79 mW
     - 6.62 / 16.41 / 12.12 / 124.79 mW
   * - power at TT on the workload run at 833 ps
     - 
     - 177.74 mW (clock network 7.56, registers 18.73, combinational 13.83, macros 137.63)
   * - IR drop, VDD / VSS, at the 952 ps power
     - 1.34% / 1.63% (11.4 mV)
     - 1.33% / 1.65% (11.5 mV)
   * - IR drop, VDD / VSS, at the 833 ps power
     - 
     - 1.50% / 1.82% (12.7 mV)
   * - clock skew / slew, port skew
     - 26.6 / 33.7 ps, 10.7 ps
     - 29.6 / 35.7 ps, 12.5 ps
   * - SLVT share (own check)
     - 3.58%
     - 2.58% (3,442 of 133,248)
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20 at each level
   * - coverage, lines / branches
     - 100% / 99.5%
     - 100% / 99.5% (428 of 430)
   * - gate-level runs
     - 24 of 24
     - 24 of 24 at each level
   * - hand-off report, worst setup at SS / hold at FF
     - +140.6 / +45.4 ps
     - +180.7 ps at 952 ps, +61.7 ps at 833 ps / +46.8 ps

The grade's bounds: no global-route overflow, router violation or DRC (none);
IR drop within 3% at the 1.2 GHz power (1.82%); starting utilization
within two points of 69.42% (70.14%) and power at 952 ps within 5% of
159.5 mW (159.94 mW, +0.3%). Every bench figure is unchanged (stage 1 1.022,
stage 2 1.013, hand-off 11 cycles).

What stays open or weak
-----------------------

- The 63% starting utilization of release 1.3 stays unmet (70.14%).
- The grade keeps +18.9 ps of setup at SS in the adders' second and third
  stages and the result stream's ready, and hold at FF is +5.0 ps at both
  levels, 2.7 ps less than release 1.3's.
- The one surviving mutant of release 1.3 survives at both levels (the
  verification manual, Mutants and coverage).
- Power and IR drop are estimates (no glitch power, the specification's
  2.0 mW a macro, M8 and M9 at an estimated sheet resistance).
