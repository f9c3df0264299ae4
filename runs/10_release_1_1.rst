Release 1.1: whole sign-off runs release-5 and release-6
========================================================

Release 1.1 is the RTL of the stage-2 rate change (runs/09): three row
registers per bank, a list released while the bank reads of its row are in
flight, and those reads urgent from about eight incidences before their list.
Run ``release-5`` was ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit ``f9225c8``, with an empty build folder and an empty
``HOME``: 8 threads for synthesis and layout, 4 sign-off jobs. The flow is
deterministic at that thread count; run ``dry-1.1`` (runs/09) built the same
netlist and the same DEF, and gave the same figures.

The whole run, flow and sign-off, took 62 minutes (3,696 s). A sampler read
the machine's memory in use every 5 s: it peaked at 28.8 GB of 47 GB while the
run was alone, in its first 32 minutes, which hold the flow, LVS, equivalence
and the timing corners, and at 40.1 GB after a CI run was started beside it.
Run ``dry-1.1``, with nothing else of size on the machine, peaked at 28.7 GB
over its whole length.

::

   PASS  size         2 of 2 items passed, 54 s
   PASS  bench        15 of 15 items passed, 413 s
   PASS  equiv        6 of 6 items passed, 460 s
   PASS  lvs          7 of 7 items passed, 468 s
   PASS  coverage     3 of 3 items passed, 664 s
   PASS  slack        36 of 36 items passed, 1331 s
   PASS  rtl          6 of 6 items passed, 1344 s
   PASS  ir           2 of 2 items passed, 2658 s
   PASS  gatesim      24 of 24 items passed, 2841 s
   PASS  drc          3 of 3 items passed, 3068 s
   PASS  mutants      2 of 2 items passed, 3336 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       45 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff/pending`` was empty. The project's own checks passed in the same
build (``own_checks pass: 8 rows``).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +29.5
     - +20.0
   * - func, TT
     - +191.8
     - +14.2
   * - func, FF
     - +247.6
     - +7.0
   * - shift, SS
     - +8,154.9
     - +20.0
   * - shift, TT
     - +8,416.2
     - +14.2
   * - shift, FF
     - +8,559.0
     - +7.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``release-4``)
     - Release 1.1 (``release-5``)
   * - synthesized cells (sign-off count)
     - 114,748
     - 129,739
   * - placed cells
     - 134,252
     - 151,859
   * - starting / final utilization
     - 67.84% / 73.1%
     - 75.53% / 80.94%
   * - registers
     - 23,856
     - 26,441
   * - IR drop, VDD / VSS, of 0.7 V
     - 1.42% / 1.69%
     - 1.39% / 1.71% (9.7 / 12.0 mV)
   * - power at TT on the workload run
     - 173.7 mW
     - 178.3 mW
   * - clock skew / slew, port skew
     - 31.3 / 32.6 ps, 10.9 ps
     - 31.8 / 36.8 ps, 12.1 ps
   * - SLVT share
     - 3.38%
     - 2.64%
   * - mutants caught, all / control
     - not judged (``spread`` failed)
     - 26 of 30 / 19 of 20
   * - coverage, lines / branches
     - not counted (``spread`` failed)
     - 100% / 99.5%
   * - stage 2, spread, one id after stage 1
     - 0.864
     - 1.000
   * - stage 2, spread, one to four ids overlapping
     - 0.734, 0.799, 0.825, 0.833
     - 1.000, 1.024, 1.027, 1.008

The hand-off report of the run is ``runs/11_handoff_report.rst``. Five mutants
survive. The verification manual (Mutants and coverage) gives the cases that
release 1.2 added for three of them and the argument for the register index of
the release test. The fifth forces bit 1 of an adder's NaN test on a stored row
to zero. A stored row is a widened BF16 value, whose low 16 bits are zero, or a
sum, whose NaN is 0x7FC00000, so no input can reach that bit with the exponent
all ones, and the mutant cannot be seen at the ports. Release 1.2's draw no
longer holds it.

CI on commit ``f9225c8`` ran beside the sign-off and failed in its last step:
the equivalence checker gave no answer on the routed netlist of 151,859 cells
after 15 minutes ("INCONCLUSIVE: no relation between the registers was
found"), where the sign-off's own equivalence check of both netlists passed
(``equiv``, 6 of 6). A bisection over the commits of the change placed the
cause in the third register: the vertex lanes select from the pool of 12 row
registers with a 4-bit slot index, so the reference reads x at slots 12 to 15,
which the design never forms. The equivalence job now lets an x of the
reference take any value, and proves both netlists in under a minute
(tools/README.rst, Equivalence). That job is not an input of ``make signoff``,
so the run was made again on the commit that holds it, as ``release-6``.

Run release-6, commit ``6cb6c43``
---------------------------------

Since ``f9225c8`` the commits changed the equivalence job, documents and run
records; the RTL, constraints and layout scripts are those of ``release-5``.
Run ``release-6`` was made in the same way, in 63 minutes, and built the
same netlist and DEF (the same SHA-256 as ``release-5``), with the same figures
in ``runs/signoff.csv`` and the same verdict:

::

   SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels, faults, record

The machine's memory in use peaked at 29.3 GB, while CI ran beside the run for
its first 15 minutes; the run took 63 minutes against the 62 of ``release-5``.
CI (``.ci/run``, which calls ``make ci``) passed on commit ``6cb6c43`` in a fresh
clone with an empty ``HOME``, in 15 minutes, beside the sign-off run; its
equivalence step proved the routed netlist.

