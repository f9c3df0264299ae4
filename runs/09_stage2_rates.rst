Stage-2 rates: the spread run at RTL and three layouts
======================================================

Release 1.0 missed 0.95 incidences per cycle in stage 2 on four of the eight
tiles of the bench's ``spread`` run: 0.864 on lists of one id after stage 1,
and 0.734, 0.799, 0.825 and 0.833 on lists of one to four ids with the stages
overlapping. A probe bound into the design for measurement only
(``checks/hae_measure.sv``, ``make measure-spread``) counted each bank's read
port, the stage-2 cycles spent issuing or waiting, and the wait of each
incidence in its vertex queue. It showed two causes. On one-id lists the
release waited for all four bank reads to land, so a register turned round in
``7+w`` cycles where it was needed every 8. On the overlapping lists, reads of
a register's next row got a read slot only when stage 1 left one, and became
urgent only once the list itself waited; the trace of one bank showed a
row's last beat waiting 24 cycles for a slot.

The three approaches of the microarchitecture notes (Measured throughput) were
each measured at RTL over eight trace seeds before any layout. Each step below
that changed the netlist was then synthesized and taken through the flow to
detailed routing on eight threads, inside the frozen outline, to judge the
added cells at placement and global route before the whole sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Placed util.
     - Placed WNS
     - Tree WNS / hold
     - Routed WNS / hold
     - Over capacity
     - DRC
   * - release 1.0 (run ``release-4``)
     - 114,764
     - 71.0%
     - +14.0
     - 
     - +31.2 / +7.3
     - 455
     - 0
   * - release on reads in flight, read lookahead, stores free the port,
       per-lane dispatch hold, two registers (``45af0ab``)
     - 118,800
     - 71.9%
     - +25.4
     - +17.0 / +10.0
     - +15.6 / +9.4
     - 2,296
     - 0
   * - and a third register per bank (``29be1a2``)
     - 129,976
     - 79.6%
     - +19.9
     - +20.1 / +10.0
     - +10.4 / +9.6
     - not kept
     - 0
   * - the same with the release-1.0 stage-1 hold and store slots, run
       ``dry-1.1`` (``5bac319`` with the read-back fixes below)
     - 129,755
     - 79.0%
     - +26.6
     - +28.2 / +10.0
     - +17.6 / +11.2
     - 1,887
     - 0

Cells are the synthesis log's count. Slack is in ps, setup at SS and hold at FF
as the flow estimates them. "Over capacity" counts the gcells that the global
router reports over the adjusted capacity of a layer; the router adds that
every such edge still has free tracks, and none overflowed. Run ``dry-1.1``
started at 75.53% utilization inside the frozen outline and ended at 80.94%
(own check), against 67.84% and 73.1% in release 1.0.

The congestion map of run ``dry-1.1`` (``scripts/congestion_map.py`` on
``5_congestion.rpt``, gcells over capacity per tile of 15.0 by 21.0 um, north
up) puts the added load in the middle of the die, between the two banks of
macros, where the issue unit and the row registers sit:

::

   1887 gcells over the adjusted capacity, by at most 5 tracks
      0    0    9    1    0   21   26    4    8    0   17    0    0    0
      0    0   55    4    0  118  111   62   47    8  116    0    0    0
      0    0    0    0    0   31   33  103   32   43   27    1    0    0
      0    0    0    0    1   97  104  113   79   77   12    0    0    0
      0    0    0    0    0   37   58   55   64   32    4    0    0    0
      0    0    1    0    0    0    1    0    1   11    1    0    0    0
      0    0   66   79    0   24   24    0    0    0    0    0    0    0
      0    0   36    6    0   19    8    0    0    0    0    0    0    0

Release 1.0 had 455 such gcells in the same places, at most 74 to a tile.
Detailed routing ended with no violation in every step. The paths that the
third register lengthens were read in the hand-off report of run ``dry-1.1``
at SS: the operand select from ``s2_bcast_row`` into the vertex lanes' operand
registers had +235.8 ps of setup slack (6,144 registers, 46,672 loads), and
the stall enables +163.0 ps (``s1_stall``) and +109.9 ps (``s2_stall``).

With three registers, the port freed for stores that pass an empty queue and
the per-lane dispatch hold raised no figure over the eight seeds, so they were
taken out again: the first put the written-bit lookup on the read-port path,
and the second deepened the stall register's logic.

The first whole sign-off of run ``dry-1.1`` stopped in the project's own
read-back of the hand-off views: two full adders of the new netlist leave
their carry output unused, and the parasitics read-back counted those pins,
which lie on no net, as loaded drivers without parasitics. The read-back now
leaves out a pin on no net, and it still failed on each of its damaged inputs
(``scripts/test_check_views.sh``). The second start passed the own checks:

::

   starting_utilization   figure   inside the frozen outline 75.53%
   final_utilization      figure                      80.94%
   slvt_share             pass     28% at most        2.64% (4003 of 151859)
   check_views            pass                        10 reads
   handoff_report         pass                        4 groups of registers at SS and FF
   scan_shift             pass                        16 chains, 1781 shift cycles
