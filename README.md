# Hexham-HAE

Hexham-HAE is the hypergraph two-stage aggregation engine of a GNN inference
accelerator: one flat level, `hexham_hae`, on ASAP7 at 1.05 GHz and, on the
same layout, as a 1.2 GHz grade (`hexham_hae_1200`), with four
hyperedge lanes, four vertex lanes and sixteen `fakeregfile_128x64` two-port
SRAMs. Stage 1 adds each BF16 vertex row, widened to FP32, into the rows of
its hyperedges; stage 2 adds each finished hyperedge row into the rows of its
vertices; the results leave as BF16 rows. Tiles of up to 128 hyperedges and
128 vertices are armed over AXI4-Lite.

![Routed layout: hyperedge banks west, vertex banks east, keep-out at 40% of the width and 35% of the height](doc/layout.png)

## Release 1.4

Release 1.4 is run `release-10`: `make signoff SIGNOFF_FLAGS=--record` in a
clean checkout of commit `312926b`, with an empty build folder and an empty
`HOME`, 8 threads for the flow and 4 sign-off jobs, in 117 minutes (7,042 s),
with the machine's memory in use at 27 GiB of 47.2 GiB at its peak. It signs
off one layout (one netlist, one GDS, one set of hand-off views) at two core
clock periods and gave

    SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS hexham_hae_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

**Status: signed off at both levels.** `signoff/pending` is empty. Closed in
release 1.4: the 1.2 GHz grade `hexham_hae_1200` (core clock 833 ps, register
clock 1,666 ps), signed off on the same build as the specification's level
`hexham_hae` (952 ps), whose every target of release 1.3 is still met. Open:
the 63% starting utilization of release 1.3 (70.14% stands). Every figure
below is from run `release-10` unless the row says otherwise. The release
record is [runs/19_release_1_4.rst](runs/19_release_1_4.rst); where release
1.3's layout failed the grade, and why, is in
[runs/17_grade_1200_start.rst](runs/17_grade_1200_start.rst), the change and
its stages in [runs/18_grade_1200_closure.rst](runs/18_grade_1200_closure.rst),
and the hand-off report at both periods in
[runs/20_handoff_report.rst](runs/20_handoff_report.rst).

Release 1.4 keeps release 1.3's RTL, bench, outline, pins, floorplan and
threshold flavours. Release 1.3's layout missed the grade by 37.0 ps at SS on
403 endpoints, all in cones of 15 to 22 cells with at most 18 ps of wire, so
the one change is the flow's target: synthesis and every repair now aim at
833 ps, and the 952 ps period is read only by the level's own sign-off. The
functional constraints take the period from each sign-off configuration
(`signoff/hexham_hae.toml`, `signoff/hexham_hae_1200.toml`). The flow also
reads its routed extraction back before it reports, and gained a routed
repair stage, which found nothing to repair.

| Figure | Release 1.3 (`release-9`) | Release 1.4 (`release-10`) |
|---|---|---|
| Synthesized / placed cells | 108,958 / 130,836 | 110,943 / 133,248 |
| Starting / final utilization in the frozen outline | 69.42% / 75.17% | 70.14% / 76.05% |
| Power at TT, workload run at 952 ps | 159.51 mW | 159.94 mW |
| Power at TT, workload run at 833 ps | not run | 177.74 mW |
| Setup WNS func at SS, 952 ps / 833 ps | +82.0 / -37.0 ps (run `base-1200`) | +137.9 / +18.9 ps |
| Hold WNS func at FF | +7.7 ps | +5.0 ps |
| SLVT share | 3.58% | 2.58% |
| Global-route gcells over capacity (flow) | 2,115 | 1,957 |
| IR drop, VSS, at 952 ps / 833 ps power | 1.63% / not run | 1.65% / 1.82% |

Starting utilization rose 0.72 points and power at 952 ps 0.3%, inside
the bounds of two points and 5% that the grade was given. CI (`.ci/run` in a
fresh clone with an empty `HOME`) passed on the release commit `312926b` in
15 minutes (888 s); the flow ran once in it, for the one layout.

Release 1.3 is commit `01036ec` (run `release-9`, SIGNOFF PASS,
[runs/15_release_1_3.rst](runs/15_release_1_3.rst)). Release 1.2 is commit
`0f4b039` (run `release-8`, [runs/12_release_1_2.rst](runs/12_release_1_2.rst)),
release 1.1 is commit `6cb6c43` (run `release-6`), and release 1.0 is commit
`34387e7`; each release stays buildable from its commit.

## Targets and results

Limits are the specification's.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock 1.05 GHz (`hexham_hae`), setup WNS, func at SS / TT / FF | 0 ps or better | +137.9 / +239.6 / +285.8 ps (release 1.3: +82.0 / +189.3 / +241.4) | sign-off slack |
| Core clock 1.2 GHz (`hexham_hae_1200`), setup WNS, func at SS / TT / FF | 0 ps or better | +18.9 / +120.6 / +166.8 ps (release 1.3's layout: -37.0 at SS, run `base-1200`) | sign-off slack |
| Hold WNS, func at SS / TT / FF, both levels | 0 ps or better | +22.6 / +18.1 / +5.0 ps (release 1.3: +28.7 / +20.2 / +7.7) | sign-off slack |
| Scan shift 100 MHz, setup WNS at SS / TT / FF, both levels | 0 ps or better | +8,168.1 / +8,429.4 / +8,573.3 ps | sign-off slack |
| Scan shift, hold WNS at SS / TT / FF, both levels | 0 ps or better | +22.6 / +18.1 / +5.0 ps (release 1.3: +28.7 / +17.3 / +6.5) | sign-off slack |
| Register clock 525 MHz (600 MHz in the grade), divided and synchronous | | `lite_clk` on the divider gate | sign-off sdc, clocks |
| Uncertainty setup / hold, 5% derate, 10% on the SRAM | as specified | as specified, both levels | sign-off sdc |
| Port budgets: DMA 380 ps, result 475 ps, AXI4-Lite and scan 1.05 ns, absolute at both levels | locked limits | met, port skew 12.5 ps | sign-off sdc, clocks |
| Outline 1.25:1, fixed at RTL freeze | 35,370 to 35,371 um2 | 210.276 by 168.210 um (35,370.5 um2) | sign-off goals |
| Starting utilization (63% at RTL freeze, the target of release 1.3) | 63% | 70.14% inside the frozen outline, 76.05% routed (release 1.3: 69.42%, 75.17%); not met | own check |
| Keep-out 25 by 25 um at 40% / 35%, M1 to M3 blocked | nothing inside | clean | floorplan check |
| Signal on M1 to M7, power on M8 and M9 | | signal M2 to M7, grid M8 and M9 | sign-off routing, floorplan check |
| Static IR drop per rail, 2.0 mW per SRAM (estimate) | 3% | 1.65% of 0.7 V (11.5 mV) on VSS, 1.33% on VDD at 952 ps; 1.82% (12.7 mV) on VSS, 1.50% on VDD at 833 ps | sign-off ir |
| Power at TT on the workload run (release 1.4: within 5% of release 1.3's 159.5 mW at 952 ps) | 167.5 mW at 952 ps | 159.94 mW (clock network 6.62 mW, 4.1%) at 952 ps; 177.74 mW (clock network 7.56 mW) at 833 ps | sign-off power |
| SLVT share of cells | 28% at most | 2.58% (3,442 of 133,248) | own check |
| Cells (planned about 85,000) | 170,000 | 110,943 synthesized, 133,248 placed | sign-off size, placement |
| Stage-1 incidences per cycle, workload trace | 0.95 at least | 1.022 | sign-off goals (bench `workload`) |
| Stage-2 incidences per cycle, workload trace | 0.95 at least | 1.013 | sign-off goals (bench `workload`) |
| Stage 1, evenly spread, 1 to 4 ids per vertex | 0.95 at least | 0.984 to 1.020 (0.977 or more over eight seeds, on release 1.1's RTL) | bench `spread` |
| Stage 2, evenly spread lists of 1 to 4 ids after stage 1 | 0.95 at least | 1.000, 1.024, 1.027, 1.028 (release 1.0: 0.864 for 1 id) | bench `spread` |
| Stage 2, evenly spread lists of 1 to 4 ids, overlapping | 0.95 at least | 1.000, 1.024, 1.027, 1.008 (release 1.0: 0.734 to 0.833) | bench `spread` |
| Stage 1 / stage 2, in-order trace, lists of one id offered 22 cycles behind | 0.95 at least | 1.020 / 0.984 | bench `workload` |
| Hyperedge hand-off without contention | 13 cycles at most | 11 | sign-off goals (bench `handoff`) |
| Stage-2 issue in one cycle | one cycle | one cycle | microarchitecture notes |
| Router violations, DRC, LVS | 0 | 0, 0, clean | sign-off routing, drc, lvs |
| Coverage, lines / branches | 90% / 90% | 100% / 99.5% (428 of 430), both levels | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 20 of 20 at each level; the survivor is release 1.3's | sign-off mutants |
| Gate-level runs, synthesized and routed netlists | every run | 24 of 24 at each level | sign-off gatesim |
| Scan chains, shift through all 16 | all pass | 16 chains, 1,781 shift cycles | own check |
| Clock skew / slew at typical | 60 ps slew | skew 29.6 ps, slew 35.7 ps | sign-off clocks |
| Hand-off report on both stall enables and broadcasts, at both periods | report | worst setup at SS +180.7 ps at 952 ps and +61.7 ps at 833 ps, worst hold at FF +46.8 ps | own check, [runs/20_handoff_report.rst](runs/20_handoff_report.rst) |

The hand-off report, the clock report at the port registers, the read-back
of the hand-off views, the scan shift and the four-state run are the
project's own scripts (`make own-checks`); each is also run on a damaged
input, where it fails (`make test-own-checks`). The bound checks of the row
registers are seen to fail on six faults (`scripts/test_bound_checks.sh`,
in CI), the port checks on eleven (`scripts/test_port_faults.sh`) and the
mutant cases on four (`scripts/test_bench_faults.sh`). The synthesized count
(110,943) is about the 110,000 cells for which the whole sign-off was first
planned on this machine; with 4 jobs the run `release-10` of both levels
peaked at 27 GiB.

## Open items

`signoff/pending` is empty: every check of the sign-off passes at both levels
in run `release-10`.

Also open or weak:

- Starting utilization is 70.14%, not the 63% that the outline was sized for
  and that release 1.3 aimed at (69.42% there, after three attempts,
  [runs/14_area_and_power.rst](runs/14_area_and_power.rst)). Synthesis at
  833 ps added 1,985 cells; what limits the figure, by unit, is in
  the specification (Floorplan) and release 1.3's record.
- The grade's margins are thin: +18.9 ps of setup at SS at 833 ps (the
  adders' second and third stages and the result stream's ready), and hold at
  FF fell from +7.7 to +5.0 ps at both levels (scan inputs of the issue pool's
  row registers). The routed repair stage acts only on a negative slack of the
  flow's own timing; it added no cell.
- Up to release 1.3 the flow's routed slack was the global router's estimate,
  because the router's extraction reaches its timer only through SPEF
  ([tools/README.rst](tools/README.rst)); the `routed` figures of earlier rows
  in `runs/README.rst` are such estimates. Sign-off figures were not affected.
- The grade's power runs the bench's workload at 833 ps through its
  `period_ns` plusarg; every other bench run, the gate-level runs and the
  throughput figures run at the 952 ps of `design.json` at both levels, which
  changes no per-cycle figure.
- The power figures come from a run without cell delays (no glitch power) and
  from the specification's 2.0 mW a macro; the split by unit of release 1.3
  attributes logic to registers by its cones (`scripts/area_power_split.py`).
- One mutant survives: the register index of the release test of the header
  at the head of the list buffer taken modulo 1 instead of 3. It delays the
  issue of such a list by one cycle and changes no result, flag or figure of
  the bench; no rule of the interface specification bounds that cycle
  (verification manual, Mutants and coverage). The fault that its
  description names, the degree compare alone on another register's count,
  is caught by a case of `errors`.
- The case of refused reads catches its mutant on four sweep offsets of
  register 8 that a search found; a timing change of the RTL can move it out
  of the swept window. On release 1.3's RTL, which release 1.4 keeps, it still
  fails its fault, at the offset-6 tile (tile 205).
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
the routed netlist equal to the RTL. The flow runs once, for the one layout,
at the grade's 833 ps; the lock is checked for both levels. Each of the
project's own checks also runs once on a damaged input, where it must fail.

Other targets: `make model` (Murphi models, outside CI), `make sim` (the bench
in the simulator, with the bound checks), `make measure-spread` (the `spread`
run over eight trace seeds with a read-port probe, outside CI), `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make gds`, `make views`, `make own-checks` and
`make signoff`. Results go to `build/hexham_hae/`.

`make signoff` is the release target. From a clean checkout it synthesizes,
lays out and merges the design, writes every hand-off view, runs the
project's own checks and then the whole sign-off of each level on that one
build: `hexham_hae` (1.05 GHz) and then `hexham_hae_1200` (1.2 GHz). One
level alone is `make signoff SIGNOFF_LEVELS=hexham_hae` or
`make signoff SIGNOFF_LEVELS=hexham_hae_1200`, or, on a build that is already
made, `signoff run signoff/hexham_hae.toml` or
`signoff run signoff/hexham_hae_1200.toml`. The flow's period is
`FLOW_PERIOD_PS` (833). The hand-off views are the
GDS (`final.gds`), the abstract (`views/hexham_hae.lef`), Liberty at SS, TT
and FF (`views/hexham_hae_{ss,tt,ff}.lib`), the routed netlist
(`views/hexham_hae.v`), SPEF at each corner (`views/hexham_hae_{ss,tt,ff}.spef`),
the SDC of each mode (`views/hexham_hae_{func,shift}.sdc`, and
`views/hexham_hae_1200_func.sdc` for the grade) and the pin order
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
| `constraints/` | SDC by mode (`func`, `shift`); the core period comes from each level's configuration |
| `flow/` | layout stages: floorplan, scan, grid, placement, clock tree, routing, routed repair, views, GDS |
| `scripts/` | the project's own checks and their failure tests |
| `tools/` | tool commands and options, synthesis script, equivalence job, hooks |
| `signoff/` | sign-off configuration of each level and their shared part, the specification's limits, pending items |
| `doc/` | specification, interface, integration notes, microarchitecture notes, design review, verification, model checking |
| `runs/` | run table and records of the runs that decided something |
