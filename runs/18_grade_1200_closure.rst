Closing the 1.2 GHz grade on one layout
=======================================

Release 1.3's layout misses the grade by 37.0 ps at SS on 403 endpoints, all
of them in cones of logic that synthesis had mapped for 952 ps (the record of
release 1.3's layout at the grade). This record gives the one change that was
made, the flow aimed at 833 ps, and what it gave at each stage and in the
sign-off at both periods.

Runs and inputs
---------------

- ``grade-a1``: the flow at commit ``aca863c`` with ``FLOW_PERIOD_PS = 833``
  (synthesis and every repair read the functional constraints at 833 ps),
  8 threads, in a build folder of its own. The RTL, the floorplan, the
  threshold flavours and the settings are release 1.3's.
- ``grade-a1-1200`` and ``grade-a1-1050``: ``signoff run --only timing`` (and
  ``slack,electrical,clocks``) on that layout with each level's configuration.
- ``grade-a1-full``: the whole sign-off of the grade on that layout (4 jobs,
  51 minutes), and ``grade-a1-power``: ``--only power,ir`` of the level
  (2 jobs).
- ``grade-a1-power-1200``: ``--only power,ir`` of the grade, after its
  configuration passed the workload the grade's period (commit ``312926b``).
- ``eco-test``: the routed repair stage run once on a copy of ``grade-a1``'s
  routed database with its trigger raised to a hold slack of 10 ps, to see the
  stage repair, route and extract. It was not kept.

Stage by stage
--------------

Placed slack is the flow's own at SS with ideal clocks; congestion counts the
global router's gcells over the adjusted capacity (``scripts/congestion_map.py``).
The flow's routed figures now come from the extraction read back as SPEF
(tools notes, Extracted parasitics).

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.3's flow at 952 ps
     - ``grade-a1`` at 833 ps
   * - synthesized cells (the sign-off's count, without the macros)
     - 108,958
     - 110,943
   * - starting utilization
     - 69.42%
     - 70.14%
   * - placed setup WNS / TNS (ps)
     - +39.8 / 0
     - -73.7 / -1,264.6
   * - global route, gcells over capacity
     - 2,115, no overflow
     - 1,957, no overflow
   * - after the tree and repair, setup / hold (ps)
     - +27.8 / +10.0
     - +12.5 / +10.0
   * - routed and extracted, setup / hold (ps)
     - not read back
     - +11.4 / +5.6
   * - routed repair
     - (no stage)
     - nothing to repair
   * - placed cells, final utilization, SLVT share
     - 130,836, 75.17%, 3.58%
     - 133,248, 76.05%, 2.58%

The 39 endpoints that missed at placement were the issue unit's pool logic
(``slot_lock`` into ``capture_load``, ``capture``, ``fill_load`` and the
release list, -73.8 ps, 14 to 15 cells) and the vertex lanes' read data into
the adders' first stage (-30.1 ps). Both closed in the repairs after the
tree, with no change of their own.

Sign-off timing of ``grade-a1``
-------------------------------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup at 833 ps (ps)
     - setup at 952 ps (ps)
     - hold (ps)
   * - func SS
     - +18.9
     - +137.9
     - +22.6
   * - func TT
     - +120.6
     - +239.6
     - +18.1
   * - func FF
     - +166.8
     - +285.8
     - +5.0
   * - shift SS
     - +8,168.1
     - +8,168.1
     - +22.6
   * - shift TT
     - +8,429.4
     - +8,429.4
     - +18.1
   * - shift FF
     - +8,573.3
     - +8,573.3
     - +5.0

The 952 ps column comes from ``grade-a1-1050`` except shift at TT and FF,
which that run left out; those are from run ``release-10``, whose netlist and
DEF equal ``grade-a1``'s. No endpoint misses at either period. The classes that failed before now keep
this much at 833 ps (endpoints under 40 ps):

.. list-table::
   :header-rows: 1

   * - path class
     - endpoints under 40 ps
     - worst (ps)
     - depth
     - cell (ps)
     - wire (ps)
     - distance (um)
   * - adder third stage, normalize and round
     - 119
     - +18.9
     - 18
     - 666.4
     - 3.8
     - 14.7
   * - adder second stage, alignment shift to sum
     - 74
     - +20.3
     - 18
     - 666.2
     - 3.9
     - 9.1
   * - ``m_vout_tready`` into the drain's output register enables
     - 32
     - +21.9
     - 9
     - 228.9
     - 12.3
     - 61.7
   * - adder first stage
     - 3
     - +31.8
     - 15
     - 615.6
     - 43.7
     - 9.1
   * - stage-2 issue's id, pool and release logic
     - 1
     - +35.7
     - 15
     - 635.5
     - 12.1
     - 32.3

Every other class keeps more than 40 ps. The ``m_vout_tready`` path lost one
cell and 60 ps of cell delay; the adders' stages kept their depth and lost
about 60 ps in faster and larger cells.

Hold at FF fell from +7.7 to +5.0 ps. Its worst endpoints are scan inputs of
the issue pool's row registers, fed by a neighbour in the chain under
another clock gate; they are timed in both modes.

The routed repair stage
-----------------------

The stage found nothing to repair on ``grade-a1``. In ``eco-test`` it was made
to act below 10 ps of hold: it added 2,032 hold buffers and resized 193
cells, routed 4,401 nets again with no router violation left, and raised the
flow's hold to +10.8 ps at a setup of +11.3 ps. Those cells are not in the
layout, because hold is met without them.

The whole sign-off of the grade
-------------------------------

``grade-a1-full`` ended::

   SIGNOFF FAIL hexham_hae_1200 (not signed off): 27 passed; failed: power, ir, record;
   not applicable: frozen, antenna, levels, faults

   fail period/clk: the workload test=workload runs clk at 0.952 ns, and the mode func signs it off
   at 0.833 ns; pass the bench that period in power.workload

The bench takes its clock from the period that ``design.json`` states unless
its ``period_ns`` plusarg gives another, and that plusarg is read first where
it is given twice. The grade's configuration now names the workload as
``test=workload +period_ns=0.833``; ``grade-a1-power-1200`` then passed power
(177.74 mW at TT, the bench's clock at 0.834 ns) and IR drop (1.82% on VSS,
1.50% on VDD). The drop was not run in ``grade-a1-full`` because power
failed, and ``record`` fails until the grade's figures are recorded in
``runs/signoff.csv`` by the release run. Every other check passed, among
them the bench, mutants, coverage, gate-level runs, equivalence, DRC and LVS.

Cost against release 1.3
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``release-9``)
     - ``grade-a1``
   * - synthesized / placed cells
     - 108,958 / 130,836
     - 110,943 / 133,248
   * - starting / final utilization
     - 69.42% / 75.17%
     - 70.14% / 76.05%
   * - TT power on the workload run at 952 ps
     - 159.51 mW
     - 159.94 mW
   * - TT power on the workload run at 833 ps
     - 
     - 177.74 mW
   * - SLVT share
     - 3.58%
     - 2.58%
   * - gcells over capacity
     - 2,115
     - 1,957
   * - IR drop at the 952 ps power, VSS / VDD
     - 1.63% / 1.34%
     - 1.65% / 1.33%
   * - IR drop at the 833 ps power, VSS / VDD
     - 
     - 1.82% / 1.50%

Starting utilization rose 0.72 points and power at the level's period 0.3%,
both inside the bounds of two points and 5%.
