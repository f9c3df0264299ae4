Release 1.5: overflow flags by ECO on release 1.4's layout, whole sign-off run release-11
=========================================================================================

Release 1.5 ships the overflow-flag change (interface specification, Overflow
flags), made as an ECO on the routed database of release 1.4 (``312926b``).
The released sources, constraints, flow and the configurations of
``hexham_hae`` and ``hexham_hae_1200`` are unchanged, so the run rebuilds
release 1.4's layout and signs it off as released, then makes the change on it
and signs off ``hexham_hae_eco1`` (952 ps) and ``hexham_hae_eco1_1200``
(833 ps). The change itself is recorded in runs/21_overflow_eco.rst.

Run release-11, commit ``6f6b917``
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``6f6b917``
with an empty build folder and an empty ``HOME``, 8 flow threads and 4
sign-off jobs, took 290 minutes (17,419 s): the flow, the change, views and own checks of
both layouts, then the four levels in turn. Its base and ECO DEF files equal those of the working build on which the
change was made (equal after their header lines), and its base DEF equals that
of run ``release-10``. Its verdicts::

   SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hexham_hae_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hexham_hae_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS hexham_hae_eco1_1200: 30 passed; not applicable: antenna, levels, faults, record

``signoff/pending`` was empty, and the locked pending list allows rows under
all four names, of which none was needed.

The project's own checks passed on both layouts (``own_checks pass: 9 rows``
each, the hand-off report at both periods among them; the ECO's floorplan and
chain check passed as well). ``make eco1-test-own-checks`` on the working build,
whose layout is the same, failed each own check on its damaged input, as it
must. ``eco/test_faults.sh`` ran every fault of ``tests/faults`` on the patched
copy with the released fault scripts, and each was caught in its case; each of
the five flag faults failed the overflow run.

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone with an
empty ``HOME`` on ``6f6b917`` in 22 minutes (1,323 s). The commits after it
add only documents, run records and the sign-off figures, and one change to
the failure tests of two own checks and of the hand-off record's text, which
were run as above.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hexham_hae`` (release 1.4's layout)
     - ``hexham_hae_eco1``
   * - Setup WNS func at SS / TT / FF
     - +137.9 / +239.6 / +285.8 ps
     - +137.8 / +239.5 / +285.7 ps
   * - Hold WNS func at SS / TT / FF
     - +22.6 / +18.1 / +5.0 ps
     - +22.6 / +18.2 / +5.0 ps
   * - Hold WNS shift at FF
     - +5.0 ps
     - +4.4 ps
   * - Power at TT, 952 ps
     - 159.94 mW
     - 160.06 mW
   * - IR drop, worse rail
     - 1.65%
     - 1.65%
   * - Cells synthesized / placed
     - 110,943 / 133,248
     - 111,374 / 133,901
   * - Utilization (sign-off)
     - 76.51%
     - 76.74%
   * - Clock skew / slew
     - 29.6 / 35.7 ps
     - 29.5 / 36.7 ps

At the grade (``hexham_hae_1200`` against ``hexham_hae_eco1_1200``): setup at SS
+18.9 and +18.8 ps, TT power 177.74 and 177.88 mW, IR drop 1.82% at both.

Mutants and coverage
--------------------

At each ECO level 29 of 30 mutants were caught (96.7%) and 20 of 20 of
the control mutants; the survivor is release 1.3's (``test_differs``). An
earlier draw on the first patched bench left one more in the new logic, which
the adder tiles of the overflow cases now catch (verification manual, Overflow
flags). Coverage is 100% of lines (1,088) and 99.5% of branches (432 of 434).

Not run
-------

* The scan chains of the spare flops: they are on no chain by design.
* The final overflow of the change's incremental global route, which the
  router does not report after its reroute passes (runs/21_overflow_eco.rst).
