Throughput change: layouts of each step
=======================================

A review of the RTL freeze against the requirement of one incidence per cycle
on every evenly spread trace found stage 1 at 0.815 with one id per vertex and
stage 2 at 0.43 to 0.82 on lists of one and two ids. The change grew the
stage-1 row pool from 8 to 13 rows, let a list header carry the list's first
six ids, and handed the stage-2 row registers over beat by beat with early
bank reads (microarchitecture notes, Stage-2 row pool and Open points). Each
step was synthesized and taken through the flow to detailed routing on eight
threads, inside the outline frozen at the RTL freeze, to see whether the
larger netlist still closes there before the whole sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Start util.
     - Placed WNS
     - Routed WNS / hold
     - Router DRC
   * - RTL freeze (run ``release-2``)
     - 102,995
     - 63.07%
     - +51.7
     - +17.3 / +11.2
     - 0
   * - 13-row pool
     - 107,667
     - 66.38%
     - +26.8
     - +13.7 / +7.8
     - 0
   * - and header ids, beat-by-beat hand-over
     - 112,963
     - 67.14%
     - +24.9
     - +8.1 / +1.9
     - 0
   * - and early bank reads, packed drain buffers (the merged RTL)
     - 114,764
     - 67.84%
     - +14.0
     - +31.2 / +7.3
     - 0

Slack is in ps, setup at SS and hold at FF as the flow estimates them. Every
step routed with no global-route overflow and no router violation. The
placed utilization of the merged RTL is 71.0%. The sign-off timing of that
layout (``signoff run --only slack,electrical``) gave:

::

   PASS  electrical   13 of 13 items passed, 1232 s
   PASS  slack        36 of 36 items passed, 1236 s
   figures: period_ns=0.952 setup_slack_ns=0.041197 hold_slack_ns=0.007667

Worst setup slack in ``func`` was +41.2, +204.1 and +255.1 ps at SS, TT and
FF, and worst hold slack +31.3, +20.4 and +7.7 ps. Shift setup was +8,116 ps
at SS. No change to the constraints or the layout scripts was needed, so the
release run was started from this RTL.

Figures of the evenly spread traces from the testbench's ``spread`` run, on
the RTL of each step:

.. list-table::
   :header-rows: 1

   * - Trace
     - Freeze
     - Pool and header ids
     - Hand-over
     - Early reads (merged)
   * - stage 1, one id per vertex
     - 0.74
     - 0.98
     - 0.98
     - 0.984
   * - stage 2, lists of one id, after stage 1
     - 0.43
     - 0.48
     - 0.72
     - 0.864
   * - stage 2, lists of two ids, after stage 1
     - 0.79
     - 0.86
     - 1.02
     - 1.024
   * - stage 2, lists of one to four ids, overlapping
     - 0.41 to 0.79
     - 0.47 to 0.79
     - 0.68 to 0.83
     - 0.734 to 0.833

The freeze column was measured with the old header format, with no ids in
the headers. A fourth step, releasing a list while its last bank read is in
the macro, gave 0.847 on lists of one id after stage 1 and 0.77 to 0.85
overlapping for about 1,800 more cells, and was not kept. What limits the
remaining figures is given in the microarchitecture notes (Open points), and
the misses are listed in ``signoff/pending``.
