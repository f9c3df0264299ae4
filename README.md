# Hexham-HAE

Hexham-HAE is the hypergraph two-stage aggregation engine of a GNN inference
accelerator: one flat level, `hexham_hae`, on ASAP7 at 1.05 GHz, with four
hyperedge lanes, four vertex lanes and sixteen `fakeregfile_128x64` two-port
SRAMs. Stage 1 adds each BF16 vertex row, widened to FP32, into the rows of
its hyperedges; stage 2 adds each finished hyperedge row into the rows of its
vertices; the results leave as BF16 rows. Tiles of up to 128 hyperedges and
128 vertices are armed over AXI4-Lite.

![Routed layout: hyperedge banks west, vertex banks east, keep-out at 40% of the width and 35% of the height](doc/layout.png)

## Release 1.0

Release 1.0 is run `release-4`: `make signoff SIGNOFF_FLAGS=--record` in a
clean checkout of commit `34387e7`, with an empty build folder, 8 threads for
the flow and 4 sign-off jobs, in 61 minutes. It gave

    SIGNOFF OPEN hexham_hae (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

**Status: not signed off.** Every check passed except the four that the
failing `spread` run holds open (bench, coverage, mutants, gatesim): timing
in both modes at SS, TT and FF, the frozen die area, routing, DRC, LVS, IR
drop, equivalence, the register comparison with the RTL, and the project's
own checks. What is open stands in `signoff/pending`: stage 2 runs
below 0.95 incidences per cycle on four of the eight evenly spread traces of
the bench's `spread` run, so that run fails, and coverage, mutants and the
gate-level runs, which need every run to pass, are open with it. The commits
after `34387e7` change only documents and run records. The release record is
[runs/07_release_1_0.rst](runs/07_release_1_0.rst); the hand-off report on
both stall enables and both broadcasts is
[runs/08_handoff_report.rst](runs/08_handoff_report.rst).

## Targets and results

Every figure is from run `release-4` at commit `34387e7`, unless the row says
otherwise. Limits are the specification's.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock 1.05 GHz, setup WNS, func at SS / TT / FF | 0 ps or better | +41.2 / +204.1 / +255.1 ps | sign-off slack |
| Hold WNS, func at SS / TT / FF | 0 ps or better | +31.3 / +20.4 / +7.7 ps | sign-off slack |
| Scan shift 100 MHz, setup WNS at SS / TT / FF | 0 ps or better | +8,116 / +8,393 / +8,544 ps | sign-off slack |
| Scan shift, hold WNS at SS / TT / FF | 0 ps or better | +31.3 / +20.4 / +7.7 ps | sign-off slack |
| Register clock 525 MHz, divided and synchronous | | `lite_clk` on the divider gate | sign-off sdc, clocks |
| Uncertainty setup / hold, 5% derate, 10% on the SRAM | as specified | as specified | sign-off sdc |
| Port budgets: DMA 380 ps, result 475 ps, AXI4-Lite and scan 1.05 ns | locked limits | met, port skew 10.9 ps | sign-off sdc, clocks |
| Outline 1.25:1, fixed at RTL freeze | 35,370 to 35,371 um2 | 210.276 by 168.210 um (35,370.5 um2) | sign-off goals |
| Starting utilization (63% at RTL freeze) | | 67.84% inside the frozen outline, 73.1% routed | own check, sign-off placement |
| Keep-out 25 by 25 um at 40% / 35%, M1 to M3 blocked | nothing inside | clean | floorplan check |
| Signal on M1 to M7, power on M8 and M9 | | signal M2 to M7, grid M8 and M9 | sign-off routing, floorplan check |
| Static IR drop per rail, 2.0 mW per SRAM (estimate) | 3% | 1.69% of 0.7 V (11.8 mV, 1.87% of 0.63 V) at 173.7 mW | sign-off ir |
| SLVT share of cells | 28% at most | 3.38% | own check |
| Cells (planned about 85,000) | 255,000 | 114,748 synthesized, 134,252 placed | sign-off size, placement |
| Stage-1 incidences per cycle, workload trace | 0.95 at least | 1.022 | sign-off goals (bench `workload`) |
| Stage-2 incidences per cycle, workload trace | 0.95 at least | 1.013 | sign-off goals (bench `workload`) |
| Stage 1, evenly spread, 1 to 4 ids per vertex | 0.95 at least | 0.984 to 1.020 | bench `spread` |
| Stage 2, evenly spread lists of 2 to 4 ids after stage 1 | 0.95 at least | 1.024 to 1.028 | bench `spread` |
| Stage 2, evenly spread lists of 1 id after stage 1 | 0.95 at least | **0.864, missed** | bench `spread` (pending) |
| Stage 2, evenly spread lists of 1 to 4 ids, overlapping | 0.95 at least | **0.734, 0.799, 0.825, 0.833, missed** | bench `spread` (pending) |
| Hyperedge hand-off without contention | 13 cycles at most | 11 | sign-off goals (bench `handoff`) |
| Stage-2 issue in one cycle | one cycle | one cycle | microarchitecture notes |
| Router violations, DRC, LVS | 0 | 0, 0, clean | sign-off routing, drc, lvs |
| Coverage, lines / branches | 90% / 90% | 100% / 99.5% without the `spread` run (commit `1a692f7`) | sign-off coverage (pending) |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 20 of 20 without the `spread` run (commit `1a692f7`) | sign-off mutants (pending) |
| Scan chains, shift through all 16 | all pass | 16 chains of 1,491 flops | own check |
| Clock skew / slew at typical | 60 ps slew | skew 31.3 ps, slew 32.6 ps | sign-off clocks |
| Hand-off report on both stall enables and broadcasts | report | worst setup +125.2 ps (SS), worst hold +38.9 ps (FF) | own check, [runs/08_handoff_report.rst](runs/08_handoff_report.rst) |

The hand-off report, the clock report at the port registers, the read-back
of the hand-off views, the scan shift and the four-state run are the
project's own scripts (`make own-checks`); each is also run on a damaged
input, where it fails (`make test-own-checks`). The synthesized count is
about 4% above the 110,000 cells for which the whole sign-off was planned on
this machine; the run fitted with 4 jobs.

## Open items

`signoff/pending` lists, with their figures and causes:

- Stage 2 on evenly spread lists of one id (0.864 after stage 1). A row
  register is reused every 8 cycles and turns round in 7 cycles plus the
  last reader's queue wait. Three attempts raised the figure from 0.476;
  a third register per bank would take about 10,000 cells more.
- Stage 2 on evenly spread lists with the stages overlapping (0.734 to
  0.833). These lists run more than eight hyperedges behind stage 1, so every
  row is read from its bank, and those reads share each bank's read port with
  stage 1's updates, which leave exactly the slots stage 2 needs.
- Coverage, mutants and the gate-level runs of the `spread` run, which need
  every run to pass. Without that run, coverage and mutants pass (table
  above), and every other run passes on both netlists.

Also open or weak:

- One mutant (an accumulator NaN whose only mantissa bit is bit 1) survives;
  the verification manual argues that no input reaches it.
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
coverage),
lints the RTL, runs the flow at full size through detailed routing, fails on
router violations or negative slack that `signoff/pending` does not list,
holds the placed design to the floorplan and scan targets, runs the
sign-off's early checks on the placed layout and proves the routed netlist
equal to the RTL. Each of the project's own checks also runs once on a
damaged input, where it must fail.

Other targets: `make model` (Murphi models, outside CI), `make sim` (the bench
in the simulator), `make synth`, `make floorplan`, `make place`, `make cts`,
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
| `tb/` | reference model, testbench, simulation models of the SRAM and clock gate |
| `model/` | Murphi models of the lane pipeline and the row-pool capture |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages: floorplan, scan, grid, placement, clock tree, routing, views, GDS |
| `scripts/` | the project's own checks and their failure tests |
| `tools/` | tool commands and options, synthesis script, equivalence job, hooks |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | specification, interface, integration notes, microarchitecture notes, design review, verification, model checking |
| `runs/` | run table and records of the runs that decided something |
