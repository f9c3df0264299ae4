Bench build time and the mutants baseline
=========================================

The first sign-off run of the sources passed lock, design and bench, but the
bench took 31 minutes to build in the simulator: the main process of the bench
became one coroutine of 487,080 lines of C++ (a 37 MB file), because every
timed task was inlined at every call site. The RTL alone built in 10 s. The
timed steps and the tile builders moved into classes, whose methods are not
inlined, and the reference model's number-format functions became static class
methods.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench build
     - 1,807 s
     - 25 s
   * - Largest generated file
     - 36.9 MB
     - 0.88 MB
   * - Twelve runs together
     - 1.27 s
     - 1.26 s

The mutants check then stopped before drawing any mutant:

::

   error run: with no mutant on, run test=workload of hexham_hae_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle 31 (29000): write
   response with no write taken

In the RTL run ``s_axil_bvalid`` fell at the register clock edge of its
handshake (27.132 ns); in the netlist that the check builds it fell one
register clock later (29.036 ns). The simulator does not count a class method
as a writer of a module variable, so the hold multiplexer that the netlist
places between ``s_axil_bready`` (set by a run task) and its register was never
evaluated again after the task changed the input, and the register took the
stale value. In the RTL the same input is read inside the clocked process, so
the fault could not show there. Copying the inputs that class code sets
through one ``always`` process fixed the baseline, and the check reached 28 of
30 and 15 of 20 mutants. Tests written for the seven survivors raised that to
29 of 30 and 20 of 20. The last survivor cannot reach the ports, as the
verification manual explains. A mutant keep on the clock gate wrapper, tried
first, made no difference and was dropped.

Run time as the cases were added
--------------------------------

These measurements were taken as cases were added to the bench from release
1.0 to release 1.2. They stood in the verification manual until release 1.7's
figures replaced them there, and "now" in them means the bench of that time.

The times below were taken on this machine while other jobs ran on it, and
vary with the load by about as much as the change. The Verilator figures are
the simulator's own processor time, the least of twelve repetitions of every
run, summed over the runs, with Verilator built by the sign-off's options on
the RTL files. The last column is the wall time of ``make sim`` with one job,
which builds each run in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Bench
     - Verilator runs
     - ``arming``
     - Verilator build
     - ``make sim``, one job
   * - before the port rules
     - 0.92 to 0.97 s
     - 0.06 s
     - 25 to 28 s
     - 8.3 to 9.0 s
   * - with the port rules
     - 0.98 to 1.17 s
     - 0.13 to 0.14 s
     - 28 to 36 s
     - 8.2 to 10.4 s

The port checks left the cycle counts of the other eleven runs as they were,
and ``arming`` takes 15,095 cycles instead of 5,814.

The three-register hand-over tiles were timed the same way, with a load
average of 8 to 11 on the machine. Both Verilator builds used three jobs, and
the last column is the wall time of the twelve runs one after the other in
the four-state simulator on three threads, with the bound checks.

.. list-table::
   :header-rows: 1

   * - Bench
     - Verilator runs
     - ``capture``
     - ``capture`` cycles
     - Verilator build
     - Four-state runs
   * - before the three-register tiles
     - 1.54 s
     - 0.28 to 0.35 s
     - 21,163
     - 51 s
     - 11.4 s
   * - with them
     - 1.99 s
     - 0.60 to 0.65 s
     - 46,483
     - 48 s
     - 11.2 s

The other eleven runs keep their cycle counts. ``capture`` is now the longest
run, and no other run takes more than 0.3 s or 22,000 cycles in Verilator. In
two sign-off bench checks, which ran the twelve runs two at a time,
``capture`` took 0.83 s and 0.70 s, and all twelve 2.5 s of the 40 s that the
sign-off allows.

The cases of reads in flight, refused reads, release on arrival and the
in-order trace with lists of one id raised the twelve runs from about 2.0 s to
about 2.3 s of processor time in Verilator, measured on one build while other
jobs loaded the machine, with ``capture`` at 35,873 cycles before the
three-register tiles were added beside them.
