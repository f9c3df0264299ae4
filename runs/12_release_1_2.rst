Release 1.2: whole sign-off runs release-7 and release-8
========================================================

Release 1.2 keeps the function, interface and floorplan of release 1.1
(``6cb6c43``) and closes three weak points of it: reads of the row pool that
could pass its end, surviving mutants without a case at the ports, and port
rules that no run checked. Three RTL changes came with it, each with its
reason:

* The vertex lanes read the 12-register stage-2 pool with a 4-bit slot, and
  the edge lanes their three registers with a 2-bit choice. Synthesis warned
  that five reads could pass an array's end (x in simulation, any value in the
  netlist), and the equivalence job needed every x of the reference left free
  to prove the netlists. The reads now select the bank first and the register
  by compare, and a slot of 12 or more reads zero. Lint and synthesis fail on
  such a read, and the job proves both netlists with ``golden_x: free``.
* The port checks found a size write lost: taken at the edge after the running
  tile's last row, with a tile armed, it reached the arm register at the edge
  at which the armed tile started, and the take cleared it. The tile control
  now waits one edge while a request lands, as the interface specification
  (Tile sequence) has the later size replace the armed one.
* The three-register capture model's review found that a row register that
  moves on from row 29, 30 or 31 wraps to row 0, 1 or 2, another register's
  row, and the idle state then started a track of it. ``workload`` and
  ``capture`` reach it in their full tiles; no port shows it. Only a
  register's first row now leaves the idle state.

No register was added. Synthesis and placement, at 8 threads:

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesized cells (synthesis log / sign-off count)
     - Placed worst setup slack at SS
   * - release 1.1, ``6cb6c43``
     - 129,755 / 129,739
     - +26.6 ps
   * - total pool reads, ``aa240a9``
     - 128,347
     - +32.6 ps
   * - and the armed tile's start, ``7b41b4b``
     - 128,275
     - +27.9 ps
   * - and the idle register, ``98de149`` (release 1.2)
     - 128,075 / 128,059
     - +11.9 ps

The routed setup slack of the flow's own report went from +17.6 to +14.5 ps
and its hold slack from +11.2 to +5.5 ps; the sign-off figures are below.

Run release-7, commit ``d941d52``
---------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout with an empty
build folder and an empty ``HOME``, 8 flow threads and 4 sign-off jobs, took
73 minutes (4,375 s), with a CI run beside it for its first 18 minutes; the
machine's memory in use peaked at 31.2 GB of 47 GB. It failed one check:

::

   FAIL  gatesim      12 of 24 items passed, 3399 s
           fail synth/test=workload: fails from seed3: BENCH FAIL, after: ERROR cycle 2 (1000): result row sent with no tile expected
   SIGNOFF FAIL hexham_hae (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, levels, faults, record

Every run of the synthesized netlist failed with its registers started from
random values (seed 3), at cycle 2: ``m_vout_tvalid`` came up high from its
random start before the edge after ``rst_n`` was first sampled low, where the
interface specification (Resets) leaves it undefined, and the bench, whose
``m_vout_tready`` was high, took it as a result row. The routed netlist and the
other seeds passed; release 1.1's netlists happened to start with it low. The
bench now holds ``m_vout_tready`` low until its checks start after the opening
reset (``0f4b039``), which changes no trace of the RTL runs. The rebuilt
gate-level bench then passed ``workload``, ``errors`` and ``arming`` on the
synthesized netlist at seed 3 before the next run.

Run release-8, commit ``0f4b039``
---------------------------------

The same command in a clean checkout of ``0f4b039``, with an empty build
folder and an empty ``HOME``, 8 flow threads and 4 sign-off jobs, took
73 minutes (4,354 s); the machine's memory in use peaked at
31.2 GB of 47 GB, with a CI run beside it for its first 17 minutes. It
built the same netlist and DEF as ``release-7`` (SHA-256 equal).

::

   PASS  size         2 of 2 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 467 s
   PASS  bench        15 of 15 items passed, 472 s
   PASS  lvs          7 of 7 items passed, 789 s
   PASS  coverage     3 of 3 items passed, 864 s
   PASS  slack        36 of 36 items passed, 1509 s
   PASS  ir           2 of 2 items passed, 3071 s
   PASS  gatesim      24 of 24 items passed, 3395 s
   PASS  drc          3 of 3 items passed, 3795 s
   PASS  mutants      2 of 2 items passed, 3897 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       47 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff/pending`` was empty. The project's own checks passed in the same
build (``own_checks pass: 8 rows``). CI (``.ci/run``, which calls ``make ci``)
passed on ``0f4b039`` in a fresh clone with an empty ``HOME`` in 17
minutes; its equivalence steps proved the synthesized and the routed netlist
with every x of the reference free.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps), 1.1 / 1.2
     - Hold WNS (ps), 1.1 / 1.2
   * - func, SS
     - +29.5 / +30.6
     - +20.0 / +26.5
   * - func, TT
     - +191.8 / +198.2
     - +14.2 / +16.7
   * - func, FF
     - +247.6 / +245.1
     - +7.0 / +5.9
   * - shift, SS
     - +8,154.9 / +8,168.6
     - +20.0 / +26.5
   * - shift, TT
     - +8,416.2 / +8,434.3
     - +14.2 / +16.7
   * - shift, FF
     - +8,559.0 / +8,577.2
     - +7.0 / +5.9

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release-6``)
     - Release 1.2 (``release-8``)
   * - synthesized cells (sign-off count)
     - 129,739
     - 128,059
   * - placed cells
     - 151,859
     - 148,015
   * - starting / final utilization
     - 75.53% / 80.94%
     - 74.94% / 79.88%
   * - registers
     - 26,441
     - 26,441
   * - IR drop, VDD / VSS, of 0.7 V
     - 1.39% / 1.71% (12.0 mV)
     - 1.43% / 1.71% (12.0 mV)
   * - power at TT on the workload run
     - 178.3 mW
     - 178.0 mW
   * - clock skew / slew, port skew
     - 31.8 / 36.8 ps, 12.1 ps
     - 36.6 / 41.1 ps, 8.7 ps
   * - SLVT share
     - 2.64%
     - 3.05%
   * - wire length, router violations, DRC
     - 1,107,557 um, 0, 0
     - 1,095,741 um, 0, 0
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% (1,048) / 99.5% (427 of 429)
     - 100% (1,068) / 99.5% (433 of 435)
   * - hand-off report, worst setup at SS / hold at FF
     - +109.9 / +38.5 ps
     - +104.1 / +38.9 ps

The workload run is longer by its new in-order trace with lists of one id, so
the power figure covers 9,489 ns of activity against 8,839 ns.

Mutants
-------

The draw of ``release-8`` holds 27 of release 1.1's mutants at moved lines and
three new ones in the vertex lanes' rewritten selects, all caught. The adder's
NaN bit, a survivor of release 1.1, is no longer drawn. One mutant survives:
the register index of the test of the header at the head of the list buffer
taken modulo 1 instead of 3. It delays the issue of such a list by a cycle and
changes no result, flag or figure of the bench, and no rule of the interface
specification bounds that cycle (verification manual, Mutants and coverage).
The survivors of release 1.1 and the cases that now catch them:

.. list-table::
   :header-rows: 1

   * - Survivor of release 1.1
     - Caught in release 1.2 by
   * - row register 4 moves on with beats still to land
     - ``capture``, reads in flight of register 4
   * - a kept-out write does not end the flight of a beat of register 8
     - ``capture``, refused reads of register 8
   * - urgency of row register 6 inverted
     - ``workload``, in-order trace with lists of one id (stage 2 0.575 with
       the mutant, 0.984 without)
   * - release test's register index modulo 1
     - survives, with the argument above
   * - bit 1 of an adder's NaN test
     - not drawn

The hand-off report of the run is ``runs/13_handoff_report.rst``.
