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
