First synthesis and the sizing parameter
========================================

The first synthesis of the whole RTL at ``LANES`` = 4, at the slow corner with
RVT and LVT cells and every register kept by name, gave 103,078 cells, 21,966
flip-flops and 19,516 um2 (15,113 um2 of standard cells and 4,403 um2 of
macros). This is under the 110,000 cells at which ``LANES`` would drop to 2,
so ``LANES`` stays 4. SLVT cells were not used.

The count is 21% above the plan's 85,000. The 32 FP32 adders take about
37,000 cells and the drain, with three row buffers for one row per cycle, about
12,000. The planned size in the specification was corrected to the
synthesized one, and the die was sized from it, as the plan asks for a count
far from its estimate. Nothing was added or removed to reach a size.

The synthesis estimate met the 952 ps clock with 9 ps to spare. A timing run
on the netlist with ideal clocks and no wires put the worst paths in one FP32
adder's last stage (47 ps of slack), then the vertex-lane adders (67 ps),
the issue unit (124 ps) and ``m_vout_tready`` into the drain (143 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 103,078
   * - Flip-flops
     - 21,966
   * - Area
     - 19,516 um2
   * - Vt share
     - RVT 88.6%, LVT 11.4%, SLVT 0%
   * - Synthesis estimate
     - +9 ps at 952 ps
