# Hexham-HAE

Hexham-HAE is the hypergraph two-stage aggregation engine of a GNN inference
accelerator: one flat level, `hexham_hae`, on ASAP7 at 1.05 GHz, with four
hyperedge lanes, four vertex lanes and sixteen `fakeregfile_128x64` two-port
SRAMs. Stage 1 adds each BF16 vertex row, widened to FP32, into the rows of
its hyperedges; stage 2 adds each finished hyperedge row into the rows of its
vertices; the results leave as BF16 rows. Tiles of up to 128 hyperedges and
128 vertices are armed over AXI4-Lite.

![Routed layout: hyperedge banks west, vertex banks east, keep-out at 40% of the width and 35% of the height](doc/layout.png)

**Status: not signed off.** The layout below comes from `make signoff` at commit `61280c3` (run
`release-2`). The whole sign-off run on it was still going when this was
written; the previous whole run (`release-1`, on an identical layout) passed
every check that it finished, failed `ir` on a stale feed point, which
`61280c3` fixes, and was stopped before gatesim, mutants, routing, drc and
goals had finished. See [runs/](runs/README.rst).

## Targets and results

Figures are from run `release-2` (flow and own checks) and `release-1`
(sign-off checks), as noted; bench figures are from the testbench runs of
`release-1`. Limits are the specification's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, setup WNS | 0 ps or better | +17.3 ps (router's timer); sign-off's slack check passed 36 of 36 | release-2, release-1 |
| Hold at FF, WNS | 0 ps or better | +11.2 ps (router's timer) | release-2 |
| Shift mode, 100 MHz, hold WNS | 0 ps or better | met (slack check 36 of 36) | release-1 |
| Register clock 525 MHz, divided, synchronous | generated clock | `lite_clk` on the divider gate, edges 1 2 5 | constraints |
| Uncertainty setup / hold | 30 / 8 ps | 30 / 8 ps | constraints |
| Port budgets (DMA 380 ps, result 475 ps, AXI4-Lite and scan 1.05 ns) | locked limits | sdc check 20 of 20 | release-1 |
| Outline 1.25:1 at 63% starting utilization | 63% | 210.276 by 168.210 um, 63.07% | release-2 floorplan |
| Keep-out 25 by 25 um at 40% / 35%, M1 to M3 blocked | no cell inside | clean | floorplan check |
| Signal layers M1 to M7, power M8 and M9 | | M2 to M7 signal, M8 and M9 grid | floorplan check, routing |
| Static IR drop per rail, 2.0 mW per macro | 3% | 1.69% (first layout's run) | sign-off ir, before the feed point fix |
| SLVT share of cells | 28% at most | 3.09% | own check, release-2 |
| Cells (planned 85,000, ceiling 170,000) | 1.5 x 170,000 | 102,995 synthesized, 121,380 placed | release-2 |
| Stage-1 incidences per cycle, evenly spread | 0.95 at least | 1.022 | bench `workload` |
| Stage-2 incidences per cycle, evenly spread | 0.95 at least | 1.013 | bench `workload` |
| Hyperedge hand-off without contention | 13 cycles at most | 11 | bench `handoff` |
| Router violations | 0 | 0 | release-2 |
| Global-route overflow | 0 | 0 | release-2 |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.2% | sign-off coverage, func1 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | sign-off mutants, mutkill |
| Scan chains, shift through all 16 | pass | 16 chains of 1,372 and 1,373 flops | own check, release-2 |
| Hand-off report: stall enables and broadcasts | report | worst setup +92.5 ps (SS), worst hold +40.4 ps (FF) | own check, release-2 |

RTL freeze: the RTL is frozen at commit `b83a9d5`. Since then an RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

## Open items

- The whole sign-off run on the final layout (`release-2`) had not finished
  when this was written, so the design is not yet signed off.
- Stage 2 runs below one incidence per cycle on lists of one or two ids and
  on empty lists (0.77 on plain two-id lists), because a header costs an
  issue cycle there. The targets' evenly spread trace is not affected.
- One mutant (an accumulator NaN whose only mantissa bit is bit 1) survives;
  the verification manual shows that no input reaches it.
- The 16 um bump pad of the feed-point model is an assumption about the
  chip's bump array; with one point per bump the placed design dropped 1.46%
  and 1.75%.
- M8 and M9 carry the sign-off's estimated 0.401 ohm per square, and the
  SRAM has a typical-only view, so IR drop and every SRAM path are
  estimates.
- Flat timing across a hierarchy does not apply: `hexham_hae` is one flat
  level.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off checks of the sources (lock, design, bench, mutants,
coverage),
lints the RTL, runs the flow at full size through detailed routing, fails on
router violations or negative slack that `signoff/pending` does not list,
holds the placed design to the floorplan and scan targets, runs the
sign-off's early checks on the placed layout and proves the routed netlist
equal to the RTL. Each of the project's own checks also runs once on a
damaged input, where it must fail.

Other targets: `make model` (Murphi models, outside CI), `make sim` (the bench
in the simulator), `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make views` (LEF, Liberty and SPEF per corner,
netlist, SDC, pin order), `make own-checks` and `make signoff` (everything
from a clean checkout to GDS, the sign-off run and the own checks). Results go
to `build/hexham_hae/`.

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
| `tb/` | reference model, testbench, simulation models of the SRAM and clock gate |
| `model/` | Murphi models of the lane pipeline and the row-pool capture |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages: floorplan, scan, grid, placement, clock tree, routing, views, GDS |
| `scripts/` | the project's own checks and their failure tests |
| `tools/` | tool commands and options, synthesis script, equivalence job, hooks |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | specification, interface, integration notes, microarchitecture notes, design review, verification, model checking |
| `runs/` | run table and records of the runs that decided something |
