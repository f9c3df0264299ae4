Release 1.6: the reset mends and the overflow flags on a new layout, whole sign-off run release-12
==================================================================================================

Release 1.6 mends two reset faults of release 1.5 and lays the design out
again, with the overflow flags in its RTL (runs/24_reset_faults.rst). It signs
off the specification's level, ``hexham_hae`` at 952 ps, and the 1.2 GHz
grade, ``hexham_hae_1200`` at 833 ps, on that one layout.

Run release-12, commit ``0fadee9``
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``0fadee9``
with an empty build folder and an empty ``HOME``, 8 flow threads and 4
sign-off jobs, took 144 minutes (8,655 s): the flow, views and own checks,
then both levels in turn. Its DEF equals that of run ``reset-a3``, the
working build on which the layout was judged (equal after their header
lines). Its verdicts::

   SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hexham_hae_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The grade's run, from its log (the notes left out but the survivor's)::

   PASS  slack        36 of 36 items passed, 1448 s
   PASS  ir           2 of 2 items passed, 2457 s
   PASS  clocks       13 of 13 items passed, 2959 s
   PASS  routing      6 of 6 items passed, 3091 s
   PASS  gatesim      24 of 24 items passed, 3395 s
   PASS  drc          3 of 3 items passed, 3844 s
   PASS  mutants      2 of 2 items passed, 4005 s
           note: survivor 14 (all): rtl/hae_pkg.sv:27: bit 1 of a constant inverted in
           'id[ID_BITS-1:LANE_BITS] % ROW_BITS'(REGISTERS)', in the logic of u_issue.test_differs
   SIGNOFF PASS hexham_hae_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff/pending`` was empty. The project's own checks passed
(``own_checks pass: 9 rows``): the hand-off report at both periods
(runs/26_handoff_report.rst), the clock report at the port registers, the
read-back of every hand-off view, the scan shift through all 16 chains (1,784
cycles) and the four-state run. Starting utilization 70.00%, final 75.64%,
SLVT share 4.41% (5,828 of 132,024 cells).

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone with an
empty ``HOME`` on ``31c47a7`` in 19 minutes (1,135 s), while the release ran
beside it. ``31c47a7`` differs from ``0fadee9`` only in the CI recipe: the
first CI run on ``0fadee9`` failed because its two early sign-off runs were
two makes side by side, which raced on a stage's input hashes
(``mv: cannot stat 'build/hexham_hae/place.inputs.new'``); they now call the
sign-off directly on the placed database. The commits after ``31c47a7``
change only documents and run records.

Sign-off figures
----------------

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - Level, mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``hexham_hae``, func
     - +138.2
     - +238.1
     - +283.9
     - +29.5
     - +20.1
     - +7.5
   * - ``hexham_hae``, shift
     - +8,172.4
     - +8,435.0
     - +8,573.6
     - +27.4
     - +15.3
     - +7.5
   * - ``hexham_hae_1200``, func
     - +19.2
     - +119.1
     - +164.9
     - +29.5
     - +20.1
     - +7.5
   * - ``hexham_hae_1200``, shift
     - +8,172.4
     - +8,435.0
     - +8,573.6
     - +27.4
     - +15.3
     - +7.5

Release 1.5's ECO levels had +137.8 and +18.8 ps of setup at SS and +5.0 ps
of hold at FF.

.. list-table:: Other figures, against release 1.5's ECO levels (run release-11)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - synthesized / placed cells (sign-off count)
     - 111,374 / 133,901
     - 110,397 / 132,024
   * - registers
     - 26,492
     - 26,492
   * - power at TT, workload run, 952 ps / 833 ps
     - 160.06 / 177.88 mW
     - 159.94 / 177.74 mW
   * - IR drop, worse rail, 952 ps / 833 ps power
     - 1.65% / 1.82%
     - 1.64% / 1.81%
   * - clock skew / slew at TT, port skew
     - 29.5 / 36.7 ps, 12.5 ps
     - 29.3 / 33.7 ps, 11.4 ps
   * - coverage, lines / branches
     - 100% / 99.5%
     - 100% / 99.5% (432 of 434)
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24 at each level
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0 (79,737 stock markers), clean
   * - hand-off report, worst setup at SS (952 / 833 ps), worst hold at FF
     - +180.8 / +61.8, +46.8 ps
     - +190.4 / +71.4, +34.8 ps

The mutants' survivor is release 1.3's, in the release test of the header at
the head of the list buffer (verification manual, Mutants and coverage). No
mutant of the draw fell on the lines that the two mends changed; their faults
are the reverse patches of the reset cases.

Not run: the power-up cases on the netlists (verification manual, Reset
cases).
