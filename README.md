# Hexham-HAE

Hexham-HAE is the hypergraph two-stage aggregation engine of a GNN inference
accelerator: one flat level, `hexham_hae`, on ASAP7 at 1.05 GHz, with four
hyperedge lanes, four vertex lanes and sixteen `fakeregfile_128x64` two-port
SRAMs. Stage 1 adds each BF16 vertex row, widened to FP32, into the rows of
its hyperedges; stage 2 adds each finished hyperedge row into the rows of its
vertices; the results leave as BF16 rows. Tiles of up to 128 hyperedges and
128 vertices are armed over AXI4-Lite.

![Routed layout: hyperedge banks west, vertex banks east, keep-out at 40% of the width and 35% of the height](doc/layout.png)

## Release 1.1

Release 1.1 is run `release-6`: `make signoff SIGNOFF_FLAGS=--record` in a
clean checkout of commit `6cb6c43`, with an empty build folder and an empty
`HOME`, 8 threads for the flow and 4 sign-off jobs, in 63 minutes. The
machine's memory in use peaked at 29.3 GB of 47 GB, with a CI run beside it for
its first 15 minutes; run `release-5`, alone for its first half, peaked at
28.8 GB. It gave

    SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels, faults, record

**Status: signed off.** `signoff/pending` is empty. CI passed on commit `6cb6c43` (`.ci/run` in a fresh clone with an empty `HOME`, 15 minutes). Every figure below is
from run `release-6` unless the row says otherwise. Run `release-5`, at commit
`f9225c8`, gave the same verdict and the same layout, but CI stopped there at
its equivalence step, whose job was then corrected (runs/10). The release record is
[runs/10_release_1_1.rst](runs/10_release_1_1.rst), and the hand-off report
on both stall enables and both broadcasts is
[runs/11_handoff_report.rst](runs/11_handoff_report.rst).

Release 1.1 closes stage 2 on the evenly spread traces, which release 1.0
left at 0.734 to 0.864 incidences per cycle on four of the bench's eight
`spread` tiles. Each hyperedge bank now has three stage-2 row registers in
place of two, a list is released while the bank reads of its row are still
in flight, and those reads take the read port from about eight incidences
before their list (microarchitecture notes, Release and issue and Measured
throughput). Over eight trace seeds every stage-2 figure of the run is now
1.000 or more. The third register cost about 11,000 cells, so the design
synthesizes to 129,739 cells and starts at 75.53% inside the outline frozen
with the RTL. White-box checks of the row registers, bound into the design,
run in the project's own simulation and in CI; the sign-off bench may not
bind into the design, so it does not hold them (verification manual, Bound
checks).

Release 1.0 is commit `34387e7` (run `release-4`, SIGNOFF OPEN with the
`spread` run pending), and stays buildable from that commit
([runs/07_release_1_0.rst](runs/07_release_1_0.rst)).

## Targets and results

Limits are the specification's.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock 1.05 GHz, setup WNS, func at SS / TT / FF | 0 ps or better | +29.5 / +191.8 / +247.6 ps | sign-off slack |
| Hold WNS, func at SS / TT / FF | 0 ps or better | +20.0 / +14.2 / +7.0 ps | sign-off slack |
| Scan shift 100 MHz, setup WNS at SS / TT / FF | 0 ps or better | +8,154.9 / +8,416.2 / +8,559.0 ps | sign-off slack |
| Scan shift, hold WNS at SS / TT / FF | 0 ps or better | +20.0 / +14.2 / +7.0 ps | sign-off slack |
| Register clock 525 MHz, divided and synchronous | | `lite_clk` on the divider gate | sign-off sdc, clocks |
| Uncertainty setup / hold, 5% derate, 10% on the SRAM | as specified | as specified | sign-off sdc |
| Port budgets: DMA 380 ps, result 475 ps, AXI4-Lite and scan 1.05 ns | locked limits | met, port skew 12.1 ps | sign-off sdc, clocks |
| Outline 1.25:1, fixed at RTL freeze | 35,370 to 35,371 um2 | 210.276 by 168.210 um (35,370.5 um2) | sign-off goals |
| Starting utilization (63% at RTL freeze) | | 75.53% inside the frozen outline, 80.94% routed | own check |
| Keep-out 25 by 25 um at 40% / 35%, M1 to M3 blocked | nothing inside | clean | floorplan check |
| Signal on M1 to M7, power on M8 and M9 | | signal M2 to M7, grid M8 and M9 | sign-off routing, floorplan check |
| Static IR drop per rail, 2.0 mW per SRAM (estimate) | 3% | 1.71% of 0.7 V (12.0 mV, 1.90% of 0.63 V) at 178.3 mW | sign-off ir |
| SLVT share of cells | 28% at most | 2.64% | own check |
| Cells (planned about 85,000) | 170,000 | 129,739 synthesized, 151,859 placed | sign-off size, placement |
| Stage-1 incidences per cycle, workload trace | 0.95 at least | 1.022 | sign-off goals (bench `workload`) |
| Stage-2 incidences per cycle, workload trace | 0.95 at least | 1.013 | sign-off goals (bench `workload`) |
| Stage 1, evenly spread, 1 to 4 ids per vertex | 0.95 at least | 0.984 to 1.020 (0.977 or more over eight seeds) | bench `spread` |
| Stage 2, evenly spread lists of 1 to 4 ids after stage 1 | 0.95 at least | 1.000, 1.024, 1.027, 1.028 (release 1.0: 0.864 for 1 id) | bench `spread` |
| Stage 2, evenly spread lists of 1 to 4 ids, overlapping | 0.95 at least | 1.000, 1.024, 1.027, 1.008 (release 1.0: 0.734 to 0.833) | bench `spread` |
| Hyperedge hand-off without contention | 13 cycles at most | 11 | sign-off goals (bench `handoff`) |
| Stage-2 issue in one cycle | one cycle | one cycle | microarchitecture notes |
| Router violations, DRC, LVS | 0 | 0, 0, clean | sign-off routing, drc, lvs |
| Coverage, lines / branches | 90% / 90% | 100% / 99.5% | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 26 of 30 / 19 of 20 | sign-off mutants |
| Gate-level runs, synthesized and routed netlists | every run | 24 of 24 | sign-off gatesim |
| Scan chains, shift through all 16 | all pass | 16 chains of 1,652 or 1,653 flops | own check |
| Clock skew / slew at typical | 60 ps slew | skew 31.8 ps, slew 36.8 ps | sign-off clocks |
| Hand-off report on both stall enables and broadcasts | report | worst setup +109.9 ps (SS), worst hold +38.5 ps (FF) | own check, [runs/11_handoff_report.rst](runs/11_handoff_report.rst) |

The hand-off report, the clock report at the port registers, the read-back
of the hand-off views, the scan shift and the four-state run are the
project's own scripts (`make own-checks`); each is also run on a damaged
input, where it fails (`make test-own-checks`). The bound checks of the row
registers are seen to fail on four faults (`scripts/test_bound_checks.sh`,
in CI). The synthesized count is 18% above the 110,000 cells for which the
whole sign-off was first planned on this machine; with 4 jobs the whole run
`release-5` fitted in 28.8 GB while alone (40.1 GB once a CI run went on beside
it).

## Open items

`signoff/pending` is empty: every target of the specification is met in run
`release-6`.

Also open or weak:

- Five mutants survive, one of them the adder NaN bit that the verification
  manual argues no input reaches. One of the other four is caught by the
  bound checks of the project's simulation, one (a kept-out write that does
  not end a read's flight) by no run, only by the capture model, and two
  change a rate or a flag that no bench bound is tight enough to see. The
  bench is locked with release 1.0, so no case was added to it.
- Stage 1 on the overlapping trace of one id per vertex is 0.977 on two of
  eight trace seeds, below the 0.984 of seed 1.
- The bound checks run only in the project's simulation: the sign-off's
  design check refuses a bench that binds into the design.
- The project's equivalence run lets an x of the RTL reference take any
  value: the vertex lanes index the 12-register pool with 4 bits, and slots
  12 to 15, never formed, read x. With x held free the checker gave no
  answer on the three-register netlists (tools/README.rst, Equivalence). The
  sign-off's own equivalence check passed on both netlists.
- The capture model keeps two row registers per bank, where the RTL has
  three; it checks the release, hand-over and hold rules at the shorter reuse
  distance.
- The 16 um bump pad of the feed-point model is an assumption about the
  chip's bump array.
- M8 and M9 carry the sign-off's estimated 0.401 ohm per square, and the
  SRAM has a typical-only view, so IR drop, power and every SRAM path are
  estimates. The drop was analysed at 0.7 V and the typical corner's power
  only.
- Flat timing across a hierarchy does not apply: `hexham_hae` is one flat
  level.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off checks of the sources (lock, design, bench, mutants,
coverage), lints the RTL, runs the bench in the simulator with the bound
checks of `checks/` and shows each bound check failing on its fault, runs the
flow at full size through detailed routing, fails on
router violations or negative slack that `signoff/pending` does not list,
holds the placed design to the floorplan and scan targets, runs the
sign-off's early checks on the placed layout and proves the routed netlist
equal to the RTL. Each of the project's own checks also runs once on a
damaged input, where it must fail.

Other targets: `make model` (Murphi models, outside CI), `make sim` (the bench
in the simulator, with the bound checks), `make measure-spread` (the `spread`
run over eight trace seeds with a read-port probe, outside CI), `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make views`, `make own-checks` and `make signoff`.
Results go to `build/hexham_hae/`.

`make signoff` is the release target. From a clean checkout it synthesizes,
lays out and merges the design, writes every hand-off view, runs the
project's own checks and then the whole sign-off. The hand-off views are the
GDS (`final.gds`), the abstract (`views/hexham_hae.lef`), Liberty at SS, TT
and FF (`views/hexham_hae_{ss,tt,ff}.lib`), the routed netlist
(`views/hexham_hae.v`), SPEF at each corner (`views/hexham_hae_{ss,tt,ff}.spef`),
the SDC of each mode (`views/hexham_hae_{func,shift}.sdc`) and the pin order
(`hexham_hae.pins.csv`). Each is read back by the own check `check-views`;
the integration notes say what is read and what is not.

Tools needed: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, KLayout's Python module, Rumur for
`make model`, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions. Everything that
names those four tools lives in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, testbench, simulation models of the SRAM and clock gate, as locked with release 1.0 |
| `checks/` | checks bound into the design for the project's simulation, and the read-port probe |
| `tests/` | faults that the bound checks must catch, and the benches of own checks |
| `model/` | Murphi models of the lane pipeline and the row-pool capture |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages: floorplan, scan, grid, placement, clock tree, routing, views, GDS |
| `scripts/` | the project's own checks and their failure tests |
| `tools/` | tool commands and options, synthesis script, equivalence job, hooks |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | specification, interface, integration notes, microarchitecture notes, design review, verification, model checking |
| `runs/` | run table and records of the runs that decided something |
