# Hexham-HAE

Hexham-HAE is the hypergraph two-stage aggregation engine of a GNN inference
accelerator: one flat level, `hexham_hae`, on ASAP7 at 1.05 GHz, with four
hyperedge lanes, four vertex lanes and sixteen `fakeregfile_128x64` two-port
SRAMs. Stage 1 adds each BF16 vertex row, widened to FP32, into the rows of
its hyperedges; stage 2 adds each finished hyperedge row into the rows of its
vertices; the results leave as BF16 rows. Tiles of up to 128 hyperedges and
128 vertices are armed over AXI4-Lite.

![Routed layout: hyperedge banks west, vertex banks east, keep-out at 40% of the width and 35% of the height](doc/layout.png)

**Status: signed off.** `make signoff` at commit `61280c3` rebuilt the design
from a clean build folder and the whole sign-off run on it gave
`SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels,
faults, record` (run `release-2`, [runs/04_whole_signoff.rst](runs/04_whole_signoff.rst),
figures in [runs/signoff.csv](runs/signoff.csv)). The project's own checks
passed in the same build. RTL freeze: the RTL is frozen at commit `b83a9d5`;
since then an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Targets and results

Every figure is from run `release-2` at commit `61280c3`. Limits are the
specification's.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock 1.05 GHz, setup WNS, func at SS / TT / FF | 0 ps or better | +36.5 / +194.6 / +242.6 ps | sign-off slack |
| Hold WNS, func at SS / TT / FF | 0 ps or better | +35.6 / +21.6 / +9.7 ps | sign-off slack |
| Scan shift 100 MHz, setup / hold WNS at SS | 0 ps or better | +8,150 / +35.6 ps | sign-off slack |
| Register clock 525 MHz, divided and synchronous | | `lite_clk` on the divider gate | sign-off sdc, clocks |
| Uncertainty setup / hold, 5% derate, 10% on the SRAM | as specified | as specified | sign-off sdc |
| Port budgets: DMA 380 ps, result 475 ps, AXI4-Lite and scan 1.05 ns | locked limits | met, port skew 7.7 ps | sign-off sdc, clocks |
| Outline 1.25:1 at 63% starting utilization | 63% | 210.276 by 168.210 um (35,371 um2), 63.07% | own check |
| Keep-out 25 by 25 um at 40% / 35%, M1 to M3 blocked | nothing inside | clean | floorplan check |
| Signal on M1 to M7, power on M8 and M9 | | signal M2 to M7, grid M8 and M9 | sign-off routing, floorplan check |
| Static IR drop per rail, 2.0 mW per SRAM (estimate) | 3% | 1.67% at 170.9 mW | sign-off ir |
| SLVT share of cells | 28% at most | 3.09% | own check |
| Cells (planned about 85,000) | 255,000 | 102,719 synthesized, 121,380 placed | sign-off size, placement |
| Stage-1 incidences per cycle, evenly spread trace | 0.95 at least | 1.022 | sign-off goals (bench `workload`) |
| Stage-2 incidences per cycle, evenly spread trace | 0.95 at least | 1.013 | sign-off goals (bench `workload`) |
| Hyperedge hand-off without contention | 13 cycles at most | 11 | sign-off goals (bench `handoff`) |
| Router violations, DRC, LVS | 0 | 0, 0, clean | sign-off routing, drc, lvs |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.2% | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 20 of 20 | sign-off mutants |
| Scan chains, shift through all 16 | all pass | 16 chains of 1,372 and 1,373 flops | own check |
| Clock skew / slew at typical | 60 ps slew | skew 20.9 ps, slew 30.8 ps | sign-off clocks |
| Hand-off report on both stall enables and broadcasts | report | worst setup +92.5 ps (SS), worst hold +40.4 ps (FF) | own check |

The hand-off report, the clock report at the port registers, the scan shift
and the four-state run are the project's own scripts (`make own-checks`);
each is also run on a damaged input, where it fails (`make test-own-checks`).

## Open items

Nothing is pending in `signoff/pending`. What remains open or weak:

- Stage 2 runs below one incidence per cycle on lists of one or two ids and
  on empty lists (0.77 on plain two-id lists), because a header costs an
  issue cycle there. The evenly spread trace of the targets is not affected.
- One mutant (an accumulator NaN whose only mantissa bit is bit 1) survives;
  the verification manual shows that no input reaches it.
- The 16 um bump pad of the feed-point model is an assumption about the
  chip's bump array; with one point per bump the placed design dropped 1.46%
  and 1.75%.
- M8 and M9 carry the sign-off's estimated 0.401 ohm per square, and the
  SRAM has a typical-only view, so IR drop, power and every SRAM path are
  estimates.
- The sign-off's register-by-register RTL comparison cannot follow
  synthesis in the drain, which is listed under `[[retimed]]`; the
  equivalence run proves the netlist equal to the RTL.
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
