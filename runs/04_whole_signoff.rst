Whole sign-off run release-2
============================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the design from a clean build
folder at commit ``61280c3`` (synthesis, every layout stage, GDS, views and
the project's own checks) and ran the whole sign-off on it, on four cores, in
66 minutes. It gave SIGNOFF PASS with both modes (``func``, ``shift``) timed at
SS, TT and FF; its figures are in ``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +36.5
     - +35.6
   * - func, TT
     - +194.6
     - +21.6
   * - func, FF
     - +242.6
     - +9.7
   * - shift, SS
     - +8,150.5
     - +35.6
   * - shift, TT
     - +8,413.6
     - +21.6
   * - shift, FF
     - +8,554.6
     - +9.7

Other figures of the run: static drop 1.67% (11.7 mV) at 170.9 mW of
workload power, clock skew 20.9 ps and port skew 7.7 ps, clock slew 30.8 ps,
102,719 logic cells synthesized and 121,380 placed, utilization 68.0%, 0 DRC
violations beyond the 72,865 markers of the 15 rules that stock blocks break,
coverage 99.7% of lines and 99.2% of branches, mutants 29 of 30 and 20 of 20.

The run before it (``release-1``, commit ``097354e``, the same layout) had
failed ``ir``:

::

   error drop/VDD: power.sources: ['M9', 207.7, 28.907] lies on no wire of VDD

The feed points had been copied by hand into the configuration from a build
whose die was 0.3 um wider. They now come from a committed copy of the grid
stage's own list, which a ``[[rebuilt]]`` entry holds to the built one, and
``release-2`` passed ``rebuilt`` and ``ir``. ``release-1`` was stopped before
gatesim, mutants and drc had ended, once the fix was in.

Not judged by this run: antennas (the kit has no antenna rules), flat timing
across levels (one flat level), and the SRAM, whose typical-only view makes
every path through it and the IR drop estimates.
