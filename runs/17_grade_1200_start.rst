Release 1.3's layout at the 1.2 GHz grade
==========================================

The 1.2 GHz grade (``hexham_hae_1200``) is the same layout timed with the core
clock at 833 ps and the register clock at 1,666 ps. Before anything was
changed, release 1.3's routed layout was timed at these periods by the
sign-off's own timing configuration of the grade, to find where it fails and
why.

Runs and inputs
---------------

- Layout: the flow at commit ``4fb2337`` (RTL, constraints and flow of release
  1.3), 8 threads, into an empty build folder. Its netlist and DEF are those of
  release 1.3 (108,958 synthesized cells, 130,836 placed).
- ``base-1200``: ``signoff run signoff/hexham_hae_1200.toml --only timing`` on
  that layout, with the grade's configuration (the functional constraints read
  with ``CORE_PERIOD_PS = 833``).
- ``base-1050``: the same with ``signoff/hexham_hae.toml`` (952 ps), which
  passed its 36 slack items with the figures of release 1.3.
- Path classes: ``scripts/path_class_table.py`` groups the sign-off's own
  endpoint slacks (``timing/func/SS/sta.tsv`` of ``base-1200``) by start and end
  unit. The logic depth, cell and wire delay and the distance of each class's
  worst path come from ``scripts/path_classes.tcl``, which times the same DEF
  with the sign-off's SS parasitics in the router's own timer. Its slacks are
  up to 4.5 ps worse than the sign-off's, so only the slacks of the sign-off
  are given.

Where the grade fails
---------------------

Only setup at SS in the functional mode fails::

   fail setup/func/SS: -0.036973 ns (at least 0), m_vout_tready to u_drain.m_vout_tdata[139]$_DFFE_PP_/D;
        403 of 54264 endpoints miss, by 4.608 ns in all

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - failing endpoints
     - hold WNS (ps)
   * - func SS
     - -37.0
     - -4,607.8
     - 403
     - +28.7
   * - func TT
     - +70.3
     - 0
     - 0
     - +20.2
   * - func FF
     - +122.4
     - 0
     - 0
     - +7.7
   * - shift SS
     - +8,133.3
     - 0
     - 0
     - +28.7
   * - shift TT
     - +8,404.9
     - 0
     - 0
     - +17.3
   * - shift FF
     - +8,553.6
     - 0
     - 0
     - +6.5

Hold does not depend on the period here, so every hold figure equals release
1.3's. The failing endpoints at func SS fall into these classes:

.. list-table::
   :header-rows: 1

   * - path class (start unit to end unit)
     - endpoints
     - worst (ps)
     - total (ps)
     - depth
     - cell (ps)
     - wire (ps)
     - distance (um)
   * - result-stream ``m_vout_tready`` into the drain's output register enables
     - 149
     - -37.0
     - -2,219.8
     - 10
     - 288.9
     - 11.4
     - 27.0
   * - adder second stage, alignment shift to sum (70 edge-lane and 62
       vertex-lane endpoints)
     - 132
     - -35.8
     - -1,518.2
     - 17
     - 725.4
     - 5.1
     - 9.0
   * - stage-1 stall enable ``s_vrow_tready`` and dispatch, from an edge lane's
       operand read pointer
     - 3
     - -31.8
     - -42.8
     - 19
     - 663.6
     - 2.0
     - 15.2
   * - adder third stage, normalize and round
     - 81
     - -20.3
     - -532.6
     - 22
     - 699.1
     - 4.7
     - 8.4
   * - stage-2 issue's id, pool and release logic
     - 13
     - -19.2
     - -88.5
     - 19
     - 688.0
     - 8.4
     - 8.0
   * - adder first stage, from the forwarding select
     - 11
     - -18.1
     - -88.3
     - 19
     - 691.7
     - 17.7
     - 29.1
   * - stage-2 issue into the edge lanes' read tracking
     - 11
     - -15.8
     - -96.6
     - 18
     - 626.1
     - 2.3
     - 8.2
   * - inside an edge lane (write address to the count)
     - 1
     - -13.6
     - -13.6
     - 15
     - 660.3
     - 4.3
     - 13.9
   * - intake (id unpack to the id buffer)
     - 2
     - -5.9
     - -7.5
     - 15
     - 654.7
     - 9.1
     - 24.6

The classes that the specification's known risks name pass at 833 ps, with
their worst setup slack at SS: the stage-2 issue's count, compare and enable
(``s2_stall``) +77.0 ps, the row-store clock-gate enables +28.7 ps, the
hyperedge-row broadcast +479.6 ps and the vertex-row broadcast +583.8 ps.
Port paths other than ``m_vout_tready`` keep +57.6 ps (inputs) and +50.7 ps
(outputs), and scan shift over 8 ns.

Cause
-----

Every failing class is logic depth, not wire. The worst paths inside the
lanes and the issue unit spend 626 to 725 ps in 15 to 22 cells and at most
18 ps in wires, over 8 to 29 um. The ``m_vout_tready`` path spends 289 ps in
10 cells and 11 ps in wires after its 475 ps input budget. Synthesis and every
repair had aimed at 952 ps, so these cones were built just fast enough for
that period. No placement or buffering change reaches a path whose wires take
2 to 4% of its delay.

Change chosen
-------------

The flow's target is moved to the grade's period: synthesis and every repair
of the flow read the functional constraints at 833 ps, and the 952 ps period is
read only by the level's own sign-off. This serves every class above, since
each is a cone that synthesis maps for the period it is given. The threshold
flavours stay as they were (RVT and LVT in synthesis, SLVT only where the
repairs choose it), sizing and placement are left to the flow, and no RTL
changes. The outcome is in the record of the grade's closure.
