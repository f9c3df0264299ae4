# Hexham-HAE

Hexham-HAE is the hypergraph two-stage aggregation engine of a GNN inference
accelerator: one flat level, `hexham_hae`, on ASAP7 at 1.05 GHz, with four
hyperedge lanes, four vertex lanes and sixteen `fakeregfile_128x64` two-port
SRAMs. Stage 1 adds each BF16 vertex row, widened to FP32, into the rows of
its hyperedges; stage 2 adds each finished hyperedge row into the rows of its
vertices; the results leave as BF16 rows. Tiles of up to 128 hyperedges and
128 vertices are armed over AXI4-Lite.

![Routed layout: hyperedge banks west, vertex banks east, keep-out at 40% of the width and 35% of the height](doc/layout.png)

## Release 1.3

Release 1.3 is run `release-9`: `make signoff SIGNOFF_FLAGS=--record` in a
clean checkout of commit `01036ec`, with an empty build folder and an empty
`HOME`, 8 threads for the flow and 4 sign-off jobs, in 59 minutes, with the
machine's memory in use at 27.3 GiB of 47.2 GiB at its peak. It gave

    SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels, faults, record

**Status: signed off.** `signoff/pending` is empty. Closed in release 1.3:
the area and power split, two kept area changes, TT power below release 1.2's
178.0 mW, slack at SS setup and FF hold no worse. Open: the 63% starting
utilization (69.42% stands, see below). Every figure below is from
run `release-9` unless the row says otherwise. The release record is
[runs/15_release_1_3.rst](runs/15_release_1_3.rst), the area and power split
and the three attempts are in
[runs/14_area_and_power.rst](runs/14_area_and_power.rst), and the hand-off
report on both stall enables and both broadcasts is
[runs/16_handoff_report.rst](runs/16_handoff_report.rst).

Release 1.3 keeps the function, interface, outline, pins and floorplan of
release 1.2 and recovers area and power under release 1.2's locked bench:

- The three row stores (the stage-1 pool's 13 rows, the stage-2 pool's 48
  beats and the drain's 48 row-buffer beats) load through 109 clock gates,
  each with its test enable on `scan_en`, in place of a hold multiplexer on
  every flop (their hold/select cells were 1,677 um2 of release 1.2's 2,690).
- The read lookahead compares three-bit operands in place of an 11-bit
  multiplier for each of the 12 row registers (the issue unit's logic and the
  worst placed path after the gates).
- A third attempt, the vertex lanes' operand as an and-or of a one-hot pick,
  saved 67 um2 and cost placed setup slack; it was not kept.

| Figure | Release 1.2 (`release-8`) | Release 1.3 (`release-9`) |
|---|---|---|
| Synthesized / placed cells | 128,059 / 148,015 | 108,958 / 130,836 |
| Starting / final utilization in the frozen outline | 74.94% / 79.88% | 69.42% / 75.17% |
| Power at TT, workload run | 177.99 mW | 159.51 mW |
| Clock network (share of the total) | 11.88 mW (6.7%) | 6.62 mW (4.2%) |
| Setup WNS func at SS, hold WNS func at FF | +30.6 ps, +5.9 ps | +82.0 ps, +7.7 ps |
| Global-route gcells over capacity (flow) | 1,611 (run `area-base`, release 1.2 rebuilt) | 2,115 |
| Mutants / control mutants | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 |

The 63% starting utilization that the outline was sized for is not reached:
69.42% is the best figure after three attempts. The registers and their scan
flops (9,643 um2, about half of them in the row stores) and the logic that no attempt
could reduce further (the adders' arithmetic 3,036 um2, the vertex lanes'
operand selects about 1,745, the lanes' and the issue unit's control, the
issue pool's write-or-read select 724) leave no room for the 16,659 um2 of
standard cells that 63% allows beside the macros (specification, Floorplan).
The macros are 124.8 mW of the 159.5 mW; the rest fell from 53.2 to 34.7 mW.
CI (`.ci/run` in a fresh clone with an empty `HOME`) passed on the release
commit `01036ec` in 13 minutes, and on `92a6930` and `77a8869`, which add only
documents, run records, the sign-off figures and the layout picture.

Release 1.2 is commit `0f4b039` (run `release-8`, SIGNOFF PASS,
[runs/12_release_1_2.rst](runs/12_release_1_2.rst)). Release 1.1 is commit `6cb6c43` (run `release-6`, SIGNOFF PASS), and release
1.0 is commit `34387e7`; each release stays buildable from its commit
([runs/10_release_1_1.rst](runs/10_release_1_1.rst),
[runs/07_release_1_0.rst](runs/07_release_1_0.rst)).

## Targets and results

Limits are the specification's.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock 1.05 GHz, setup WNS, func at SS / TT / FF | 0 ps or better | +82.0 / +189.3 / +241.4 ps (release 1.2: +30.6 / +198.2 / +245.1) | sign-off slack |
| Hold WNS, func at SS / TT / FF | 0 ps or better | +28.7 / +20.2 / +7.7 ps (release 1.2: +26.5 / +16.7 / +5.9) | sign-off slack |
| Scan shift 100 MHz, setup WNS at SS / TT / FF | 0 ps or better | +8,133.3 / +8,404.9 / +8,553.6 ps | sign-off slack |
| Scan shift, hold WNS at SS / TT / FF | 0 ps or better | +28.7 / +17.3 / +6.5 ps | sign-off slack |
| Register clock 525 MHz, divided and synchronous | | `lite_clk` on the divider gate | sign-off sdc, clocks |
| Uncertainty setup / hold, 5% derate, 10% on the SRAM | as specified | as specified | sign-off sdc |
| Port budgets: DMA 380 ps, result 475 ps, AXI4-Lite and scan 1.05 ns | locked limits | met, port skew 10.7 ps | sign-off sdc, clocks |
| Outline 1.25:1, fixed at RTL freeze | 35,370 to 35,371 um2 | 210.276 by 168.210 um (35,370.5 um2) | sign-off goals |
| Starting utilization (63% at RTL freeze, the target of release 1.3) | 63% | 69.42% inside the frozen outline, 75.17% routed (release 1.2: 74.94%, 79.88%); not met after three attempts | own check |
| Keep-out 25 by 25 um at 40% / 35%, M1 to M3 blocked | nothing inside | clean | floorplan check |
| Signal on M1 to M7, power on M8 and M9 | | signal M2 to M7, grid M8 and M9 | sign-off routing, floorplan check |
| Static IR drop per rail, 2.0 mW per SRAM (estimate) | 3% | 1.63% of 0.7 V (11.4 mV, 1.81% of 0.63 V) at 159.5 mW | sign-off ir |
| Power at TT on the workload run (release 1.3: below release 1.2's 178.0 mW) | below 178.0 mW | 159.51 mW, clock network 6.62 mW (4.2%; release 1.2: 11.88 mW, 6.7%) | sign-off power |
| SLVT share of cells | 28% at most | 3.58% | own check |
| Cells (planned about 85,000) | 170,000 | 108,958 synthesized, 130,836 placed | sign-off size, placement |
| Stage-1 incidences per cycle, workload trace | 0.95 at least | 1.022 | sign-off goals (bench `workload`) |
| Stage-2 incidences per cycle, workload trace | 0.95 at least | 1.013 | sign-off goals (bench `workload`) |
| Stage 1, evenly spread, 1 to 4 ids per vertex | 0.95 at least | 0.984 to 1.020 (0.977 or more over eight seeds, on release 1.1's RTL) | bench `spread` |
| Stage 2, evenly spread lists of 1 to 4 ids after stage 1 | 0.95 at least | 1.000, 1.024, 1.027, 1.028 (release 1.0: 0.864 for 1 id) | bench `spread` |
| Stage 2, evenly spread lists of 1 to 4 ids, overlapping | 0.95 at least | 1.000, 1.024, 1.027, 1.008 (release 1.0: 0.734 to 0.833) | bench `spread` |
| Stage 1 / stage 2, in-order trace, lists of one id offered 22 cycles behind | 0.95 at least | 1.020 / 0.984 | bench `workload` |
| Hyperedge hand-off without contention | 13 cycles at most | 11 | sign-off goals (bench `handoff`) |
| Stage-2 issue in one cycle | one cycle | one cycle | microarchitecture notes |
| Router violations, DRC, LVS | 0 | 0, 0, clean | sign-off routing, drc, lvs |
| Coverage, lines / branches | 90% / 90% | 100% / 99.5% (428 of 430) | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 20 of 20, no new survivor on the new RTL | sign-off mutants |
| Gate-level runs, synthesized and routed netlists | every run | 24 of 24 | sign-off gatesim |
| Scan chains, shift through all 16 | all pass | 16 chains of 1,652 or 1,653 flops, 109 new clock gates forced on by `scan_en` | own check |
| Clock skew / slew at typical | 60 ps slew | skew 26.6 ps, slew 33.7 ps | sign-off clocks |
| Hand-off report on both stall enables and broadcasts | report | worst setup +140.6 ps (SS), worst hold +45.4 ps (FF) | own check, [runs/16_handoff_report.rst](runs/16_handoff_report.rst) |

The hand-off report, the clock report at the port registers, the read-back
of the hand-off views, the scan shift and the four-state run are the
project's own scripts (`make own-checks`); each is also run on a damaged
input, where it fails (`make test-own-checks`). The bound checks of the row
registers are seen to fail on six faults (`scripts/test_bound_checks.sh`,
in CI), the port checks on eleven (`scripts/test_port_faults.sh`) and the
mutant cases on four (`scripts/test_bench_faults.sh`). The synthesized count
(108,958) is within the 110,000 cells for which the whole sign-off was first
planned on this machine; with 4 jobs the whole run `release-9` peaked at
27.3 GiB.

## Open items

`signoff/pending` is empty: every target of the specification is met in run
`release-9`.

Also open or weak:

- Starting utilization is 69.42%, not the 63% that the outline was sized for
  and that release 1.3 aimed at. Three attempts were made
  ([runs/14_area_and_power.rst](runs/14_area_and_power.rst)); what limits the
  figure, by unit, is in the specification (Floorplan) and the release record.
  The clock gates raised the global router's count of gcells over capacity
  from 1,611 to 2,115 (no overflow, no router violation).
- The power figures, like release 1.2's, come from a run without cell delays
  (no glitch power) and from the specification's 2.0 mW a macro; the split by
  unit attributes logic to registers by its cones (`scripts/area_power_split.py`).
- Release 1.3 changes one heuristic: the read lookahead's 11-bit product could
  wrap to a small value for a large distance and degree and mark a register
  urgent; it no longer does. No figure of the bench moved.

- One mutant survives: the register index of the release test of the header
  at the head of the list buffer taken modulo 1 instead of 3. It delays the
  issue of such a list by one cycle and changes no result, flag or figure of
  the bench; no rule of the interface specification bounds that cycle
  (verification manual, Mutants and coverage). The fault that its
  description names, the degree compare alone on another register's count,
  is caught by a case of `errors`.
- The case of refused reads catches its mutant on four sweep offsets of
  register 8 that a search found; a timing change of the RTL can move it out
  of the swept window. On release 1.3's RTL it still fails its fault, at the
  offset-6 tile (tile 205).
- Stage 2 falls to about 0.54 on an evenly spread in-order trace whose lists
  hold one id for hyperedges of degree 4, offered 26 cycles or more behind
  the hyperedges' last updates, because the read lookahead counts a list by
  its degree. A hypergraph's list holds as many ids as its degree, so no
  consistent trace has this shape; the trace is not in the bench, and the
  verification manual (Figures) describes it.
- Stage 1 on the overlapping trace of one id per vertex is 0.977 on two of
  eight trace seeds, below the 0.984 of seed 1 (measured on release 1.1's
  RTL; the spread over seeds was not measured again).
- The bound checks run only in the project's simulation: the sign-off's
  design check refuses a bench that binds into the design.
- The `STATUS` check allows the interface's whole window of three cycles, so
  a `BUSY` edge off by one or two cycles would pass, and the port timeline
  stops at any reset after the one that opens a run. The clears of
  `SIZE_ERR`, `DEGREE_ERR` and `HLIST_ID` are not swept against their sets,
  whose edges are not fixed at the ports (design review, D19). Scan shift is
  not in the bench; the project's scan shift run covers it on the netlist
  (D23).
- The capture model holds three registers but checks two updates on the
  middle hyperedges only without the other registers' reads and the deadlock
  check (model checking manual).
- `stalls` takes 20,811 cycles in the four-state simulator and 18,711 in
  Verilator from the same seed; the cause was not traced.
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
coverage), lints the RTL (a read that can pass an array's end fails lint and
synthesis), runs the bench in the simulator with the bound checks of
`checks/`, shows each bound check, port check and mutant case failing on its
fault in `tests/faults`, runs the flow at full size through detailed routing,
fails on router violations or negative slack that `signoff/pending` does not
list, holds the placed design to the floorplan and scan targets, runs the
sign-off's early checks on the placed layout and proves the synthesized and
the routed netlist equal to the RTL. Each of the project's own checks also
runs once on a damaged input, where it must fail.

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
| `tb/` | reference model, testbench, simulation models of the SRAM and clock gate |
| `checks/` | checks bound into the design for the project's simulation, and the read-port probe |
| `tests/` | faults that the bound checks, port checks and bench cases must catch, and the benches of own checks |
| `model/` | Murphi models of the lane pipeline and the row-pool capture |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout stages: floorplan, scan, grid, placement, clock tree, routing, views, GDS |
| `scripts/` | the project's own checks and their failure tests |
| `tools/` | tool commands and options, synthesis script, equivalence job, hooks |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | specification, interface, integration notes, microarchitecture notes, design review, verification, model checking |
| `runs/` | run table and records of the runs that decided something |
