Release 1.0: whole sign-off runs release-3 and release-4
========================================================

Release 1.0 is the RTL of the throughput change (runs/05) with the drain's
packed buffers (runs/06). Both runs were ``make signoff SIGNOFF_FLAGS=--record``
in a clean checkout, with an empty build folder and an empty ``HOME``: 8
threads for synthesis and layout, 4 sign-off jobs. The flow is deterministic
at that thread count, and both runs built the same layout.

Run release-3, commit ``1a692f7``
---------------------------------

The flow reached the views and own checks in 11 minutes, and the sign-off took
about 57 more. It failed on one check that ``signoff/pending`` did not list:

::

   FAIL  gatesim      22 of 24 items passed, 3351 s
           fail synth/test=spread: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
           ERROR cycle 5927 (5643000): stage2_spread_ids1_overlap: 0.734 incidences per cycle, below 0.95
   SIGNOFF FAIL hexham_hae (not signed off): 25 passed; failed: gatesim; open: bench, coverage,
   mutants; not applicable: frozen, antenna, levels, faults, record

The gate-level runs repeat every bench run on both netlists, so the ``spread``
run failed there on the same throughput figures as on the RTL. Its eight logs
hold no error but the five figures below 0.95, so its results were exact on
both netlists from every start. The two items were added to
``signoff/pending``, and the hand-off report's script was corrected (the
report had counted a ``scan_out`` gate behind a port buffer as the farthest
load of both broadcasts). Every other figure of release-3 equals release-4's.

Run release-4, commit ``34387e7``
---------------------------------

Since ``1a692f7`` the commits added the two gate-level rows to
``signoff/pending``, the corrected report script and documents; the RTL, constraints and layout scripts are
those of release-3, and the flow built a layout identical to release-3's
(the same DEF, and the same figures in ``runs/signoff.csv``). The whole run,
flow and sign-off, took 61 minutes (270 minutes of processor time):

::

   PASS  size         2 of 2 items passed, 55 s
   PASS  rtl          6 of 6 items passed, 1171 s
   PASS  slack        36 of 36 items passed, 1422 s
   OPEN  gatesim      22 of 24 items passed, 3053 s
   PASS  ir           2 of 2 items passed, 3073 s
   PASS  drc          3 of 3 items passed, 3293 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN hexham_hae (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
   not applicable: frozen, antenna, levels, faults, record

The project's own checks passed in the same build (``own_checks pass: 8
rows``), and ``make test-own-checks`` saw each of them fail on its damaged
input.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +41.2
     - +31.3
   * - func, TT
     - +204.1
     - +20.4
   * - func, FF
     - +255.1
     - +7.7
   * - shift, SS
     - +8,116.1
     - +31.3
   * - shift, TT
     - +8,393.3
     - +20.4
   * - shift, FF
     - +8,544.2
     - +7.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - RTL freeze (release-2)
   * - synthesized cells
     - 114,748
     - 102,719
   * - placed cells
     - 134,252
     - 121,380
   * - registers
     - 23,856
     - 21,966
   * - starting / routed utilization
     - 67.84% / 73.1%
     - 63.07% / 68.0%
   * - static drop, VDD / VSS
     - 1.42% / 1.69% (11.8 mV) of 0.7 V
     - 1.30% / 1.67%
   * - power at the typical corner
     - 173.7 mW
     - 170.9 mW
   * - clock skew / port skew / clock slew
     - 31.3 / 10.9 / 32.6 ps
     - 20.9 / 7.7 / 30.8 ps
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - stage 1 / stage 2, workload
     - 1.022 / 1.013
     - 1.022 / 1.013
   * - hand-off, without contention
     - 11 cycles
     - 11 cycles

The drop is the sign-off's share of 0.7 V; as a share of the slow corner's
0.63 V it is 1.58% and 1.87%. Coverage and mutants were not judged, because
the ``spread`` run fails (``signoff/pending``). On the bench without that run,
at commit ``1a692f7`` and the same RTL, they gave 100% of lines, 99.5% of
branches, and 29 of 30 and 20 of 20 mutants (verification manual, Mutants and
coverage).

Not checked in this run: the antenna rules (the kit has none), flat timing
across levels (one level), and the drop at the slow corner's current.

