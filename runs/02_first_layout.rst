First layout and first sign-off of the layout
=============================================

The first run of every layout stage on the full netlist (103,078 cells) sized
the die at 210.60 by 168.48 um for 62.96% starting utilization, placed the
macros and pins as the floorplan section of the specification gives them,
stitched sixteen chains of 1,372 and 1,373 flops, and routed with no router
violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Utilization
   * - Placement
     - -7.0 ps (TNS -7.0 ps)
     -
     - 65.7%
   * - Clock tree
     - +21.1 ps
     - +9.9 ps
     -
   * - Routing
     - +21.8 ps
     - +9.0 ps
     - 68%

A sign-off run of the timing, layout, logic and deck groups on that layout
failed three checks:

::

   fail unread_input: 31 unread inputs not listed under [[allow]] ...: s_axil_araddr[0], ...
   fail port_buffers: 156 ports meet logic with no buffer or pad between: s_hlist_tdata[0], ...
   fail hold/shift/SS: -0.068805 ns (at least 0), scan_in[8] to u_regs.s_axil_rdata[16]$_DFFE_PP_/SI
   fail registers: 3085 of 21966 registers' next states differ from the RTL: u_drain.row_buffer[0][0], ...

The unread inputs are the register port's byte offset, upper write data and
their strobes, which the register map ignores; they are now listed under
``[[allow]]`` with that reason. Placement had no port buffers at all, so the
flow now buffers every port before repair. The hold misses sit at the chain
heads in shift mode: the functional constraints hold ``scan_in`` at 0, so the
flow never timed ``scan_in`` into the first flop of a chain. The flow now frees
``scan_in`` against the core clock with no outside delay, which gives those
paths hold repair and leaves their setup to shift mode. The drain's row
buffers, changed by synthesis, are proved by the project's equivalence run and
listed under ``[[retimed]]``.

The same run passed size, placement, grid, macros, crossings, equivalence,
LVS, parasitics, corners, exceptions, constraints, clocks, SDC, routing, DRC
(72,261 markers in 15 rules that stock blocks break too) and power.

After the two flow changes the next run of the layout gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - Placement, setup WNS at SS
     - -7.0 ps
     - +51.7 ps
   * - Routing, setup WNS at SS
     - +21.8 ps
     - +17.3 ps
   * - Routing, hold WNS at FF
     - +9.0 ps
     - +11.2 ps
   * - Design area after routing
     - 22,768 um2
     - 22,840 um2

The shift-mode hold and the port buffers were not yet judged again by
sign-off at that point.
