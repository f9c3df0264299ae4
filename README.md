# Hexham-HAE

Hexham-HAE is the hypergraph two-stage aggregation engine of a GNN inference
accelerator: one flat level, `hexham_hae`, on ASAP7 at 1.05 GHz and, on the
same layout, as a 1.2 GHz grade (`hexham_hae_1200`), with four
hyperedge lanes, four vertex lanes and sixteen `fakeregfile_128x64` two-port
SRAMs. Stage 1 adds each BF16 vertex row, widened to FP32, into the rows of
its hyperedges; stage 2 adds each finished hyperedge row into the rows of its
vertices; the results leave as BF16 rows. Tiles of up to 128 hyperedges and
128 vertices are armed over AXI4-Lite, whose `FLAGS` register reports range,
protocol and, from release 1.5, arithmetic overflow flags.

![Routed layout: hyperedge banks west, vertex banks east, keep-out at 40% of the width and 35% of the height](doc/layout.png)

The picture is the routed layout of run `release-13` (`make picture`).

## Release 1.7

Release 1.7 is run `release-13`: `make signoff SIGNOFF_FLAGS=--record` in a
clean checkout of commit `e9fcd46` beside the locked folder, with an empty
build folder and an empty `HOME`, 8 threads for the flow and 4 sign-off jobs,
in 135 minutes (8,117 s). It counts each hyperedge's stage-1 updates in 9
bits, saturating at 256, so a hyperedge released with more than 255 updates
against a degree of 255 sets `DEGREE_ERR`, as the interface specification
(Hyperedge release) requires. Both levels are signed off on one layout:

    SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS hexham_hae_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

**Status: signed off at both levels.** `signoff/pending` is empty, and the
project's own checks passed in the same build (`own_checks pass: 9 rows`).
Commits after `e9fcd46` change only a CI check script, documents, records and
the layout picture. The change, its tests, the release run and its comparison
with release 1.6 are in [runs/27_degree_count.rst](runs/27_degree_count.rst),
and the hand-off report of the layout in
[runs/28_handoff_report.rst](runs/28_handoff_report.rst).

Release 1.5's ECO on release 1.4's database, with its patch, scripts and
configurations in `eco/`, runs at its commit `767e7b8` (run `release-11`,
[runs/22_release_1_5.rst](runs/22_release_1_5.rst)).

Release 1.6 is commit `0fadee9` (run `release-12`); release 1.5 is commit
`767e7b8` (run `release-11`); release 1.4 is commit
`312926b` (run `release-10`, [runs/19_release_1_4.rst](runs/19_release_1_4.rst)),
release 1.3 is commit `01036ec` (run `release-9`,
[runs/15_release_1_3.rst](runs/15_release_1_3.rst)), release 1.2 is commit
`0f4b039` (run `release-8`), release 1.1 is commit `6cb6c43` (run
`release-6`), and release 1.0 is commit `34387e7`; each release stays
buildable from its commit.

## Targets and results

Limits are the specification's. Measured figures are those of run
`release-13` (release 1.7, commit `e9fcd46`), except the spread over eight
trace seeds, which `make measure-spread` gave on commit `7e1af33`, whose RTL
and bench are release 1.7's.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock 1.05 GHz (`hexham_hae`), setup WNS, func at SS / TT / FF | 0 ps or better | +142.4 / +240.6 / +285.9 ps | sign-off slack |
| Core clock 1.2 GHz (`hexham_hae_1200`), setup WNS, func at SS / TT / FF | 0 ps or better | +23.4 / +121.6 / +166.9 ps | sign-off slack |
| Hold WNS, func at SS / TT / FF, both levels | 0 ps or better | +26.8 / +17.4 / +6.1 ps | sign-off slack |
| Scan shift 100 MHz, setup WNS at SS / TT / FF, both levels | 0 ps or better | +8,155.2 / +8,417.5 / +8,560.3 ps | sign-off slack |
| Scan shift, hold WNS at SS / TT / FF, both levels | 0 ps or better | +26.8 / +14.0 / +1.8 ps | sign-off slack |
| Register clock 525 MHz (600 MHz in the grade), divided and synchronous | | `lite_clk` on the divider gate | sign-off sdc, clocks |
| Uncertainty setup / hold, 5% derate, 10% on the SRAM | as specified | as specified, both levels | sign-off sdc |
| Port budgets: DMA 380 ps, result 475 ps, AXI4-Lite and scan 1.05 ns, absolute at both levels | locked limits | met, port skew 10.5 ps | sign-off sdc, clocks |
| Outline 1.25:1, fixed at RTL freeze | 35,370 to 35,371 um2 | 210.276 by 168.210 um (35,370.5 um2) | sign-off goals |
| Starting utilization (63% at RTL freeze, the target of release 1.3) | 63% | 70.61% inside the frozen outline, 76.19% routed; not met | own check |
| Keep-out 25 by 25 um at 40% / 35%, M1 to M3 blocked | nothing inside | clean | floorplan check |
| Signal on M1 to M7, power on M8 and M9 | | signal M2 to M7, grid M8 and M9 | sign-off routing, floorplan check |
| Static IR drop per rail, 2.0 mW per SRAM (estimate) | 3% | 1.63% of 0.7 V (11.4 mV) on the worse rail (VSS) at 952 ps, 1.80% (12.6 mV) at 833 ps | sign-off ir |
| Power at TT on the workload run | 167.5 mW at 952 ps (release 1.4's bound) | 160.17 mW (clock network 6.93 mW) at 952 ps; 178.00 mW at 833 ps | sign-off power |
| SLVT share of cells | 28% at most | 3.15%, 4,210 of 133,505 | own check |
| Cells (planned about 85,000) | 170,000 | 112,118 synthesized, 133,505 placed, 26,636 registers | sign-off size, placement |
| Stage-1 incidences per cycle, workload trace | 0.95 at least | 1.022 | sign-off goals (bench `workload`) |
| Stage-2 incidences per cycle, workload trace | 0.95 at least | 1.013 | sign-off goals (bench `workload`) |
| Stage 1, evenly spread, 1 to 4 ids per vertex | 0.95 at least | 0.984 to 1.020; 0.977 or more over eight trace seeds | bench `spread`, `make measure-spread` |
| Stage 2, evenly spread lists of 1 to 4 ids after stage 1 | 0.95 at least | 1.000, 1.024, 1.027, 1.028 | bench `spread` |
| Stage 2, evenly spread lists of 1 to 4 ids, overlapping | 0.95 at least | 1.000, 1.024, 1.027, 1.008; 1.000 or more over eight trace seeds | bench `spread`, `make measure-spread` |
| Stage 1 / stage 2, in-order trace, lists of one id offered 22 cycles behind | 0.95 at least | 1.020 / 0.984 | bench `workload` |
| Hyperedge hand-off without contention | 13 cycles at most | 11 | sign-off goals (bench `handoff`) |
| Stage-2 issue in one cycle | one cycle | one cycle | microarchitecture notes |
| Router violations, DRC, LVS | 0 | 0, 0, clean | sign-off routing, drc, lvs |
| Coverage, lines / branches | 90% / 90% | 100% (1,089 of 1,089) / 99.8% (433 of 434), both levels | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 20 of 20 at each level; the two survivors are under Open items | sign-off mutants |
| Gate-level runs, synthesized and routed netlists | every run | 24 of 24 at each level | sign-off gatesim |
| Register port reset around an offered write, and a lane's power-up state | every case | 72 of 72 cases in `lite_reset` at both levels; `power_up` in vertex lane 3 and edge lane 1 on the RTL | sign-off bench, `scripts/test_reset_faults.sh` |
| `DEGREE_ERR` for a hyperedge with 256 updates | every case | 6 of 6 tiles in `errors` at both levels, bench and gate-level runs | sign-off bench, gatesim, `scripts/test_count_faults.sh` |
| Scan chains, shift through all 16 | all pass | 16 chains of 1,664 or 1,665, 1,793 shift cycles | own check |
| Clock skew / slew at typical | 60 ps slew | skew 27.0 ps, slew 43.6 ps | sign-off clocks |
| Hand-off report on both stall enables and broadcasts, at both periods | report | worst setup at SS +182.5 ps at 952 ps and +63.5 ps at 833 ps, worst hold at FF +34.9 ps | own check, [runs/28_handoff_report.rst](runs/28_handoff_report.rst) |

The hand-off report, the clock report at the port registers, the read-back
of the hand-off views, the scan shift and the four-state run are the
project's own scripts (`make own-checks`); each is also run on a damaged
input, where it fails (`make test-own-checks`). The bound checks of the row
registers are seen to fail on six faults (`scripts/test_bound_checks.sh`,
in CI), the port checks on eleven (`scripts/test_port_faults.sh`), the
mutant cases on four (`scripts/test_bench_faults.sh`), the overflow cases on
five (`scripts/test_overflow_faults.sh`), the cases of counts above 255 on
seven (`scripts/test_count_faults.sh`) and the reset cases on three
(`scripts/test_reset_faults.sh`). With 4 jobs the run `release-10` of two
levels at about this size peaked at 27 GiB.

## Open items

`signoff/pending` is empty: every check of the sign-off passed at both levels in run `release-13` (release 1.7).

Also open or weak:

- Hold at FF in the shift mode is +1.8 ps at both levels, on the register port's input
  `s_axil_awvalid` into `aw_valid_q`, which the flow, timing the functional
  constraints, does not repair against.
- No case of counts above 255 releases its hyperedge by the test of the header
  at the port, so no fault narrows that compare alone. Which release test
  each case reaches was seen only with a probe in a scratch copy, and case F
  reaches the current-list test only through the lanes' read arbitration
  (verification manual, Counts above 255).
- In the sign-off's Verilator runs, the line that gives the port edges of each
  count case prints its joined format string as one large number followed by
  the bare edges, because that simulator does not take a concatenation as a
  format. The four-state simulator prints the line in full, and the checks and
  their failure messages do not use it.
- Two of the sign-off's 30 mutants survive at both levels, and one branch is
  unreached (verification manual, Mutants and coverage). The first survivor
  holds the top bit of the edge lane's count at 0 as the condition of a row
  register's start count (`hae_issue.sv`, `count_start`). It gives 257 where
  the lane holds 256, and any count with its top bit set acts the same in
  every release test, so no port shows it, and no test was added for it. The
  second takes the register index of the release test of the header at the
  head of the list buffer modulo 1 instead of 3. It delays the issue of such
  a list by one cycle and changes no result, flag or figure of the bench, and
  no rule of the interface specification bounds that cycle. The fault that its
  description names, the degree compare alone on another register's count, is
  caught by a case of `errors`. The unreached branch is the lane's count
  holding at 256 (`hae_edge_lane.sv`, `count_value`), which needs a 257th
  update of a row, and no tile gives one.
- The lanes' power-up cases run only on the RTL in the project's simulator,
  from a start of zeros with one lane's registers set: they name registers
  inside the design, so they are not among the sign-off's twelve runs and do
  not run on the netlists. The sign-off's gate-level runs start from three
  random states and from all ones, which rarely leave a lane's gate off with
  non-zero registers.
- The register port reads `s_axil_awvalid`, `s_axil_wvalid` and
  `s_axil_arvalid` directly at the handshake edge; the address, data and
  strobe of a write come from the port registers of the edge before,
  which AXI4-Lite's rule that a master holds them with its valid makes equal.
  A master that changes them under its valid is not checked.
- The layout holds no spare cells for metal-only changes; release 1.5's 24
  kits came with its ECO script.
- The overflow flags' set edges: no port event fixes the edge at which
  `HSUM_OVF` or `VSUM_OVF` is set, and in the bench's tiles `BF16_OVF` is set
  long before its bound `L+1`, so a set that loses to a clear in the same
  cycle would pass, and reads, which show one of the three edges before them,
  would pass a flag set up to two edges late (verification manual, Overflow
  flags). In a tile with a count above a degree, `VSUM_OVF` and `BF16_OVF`
  are open for the whole tile.
- The fault of the drain's zero-row mask is caught in the four-state
  simulator first by an unknown read of `rdata`, since a bank row never
  written reads X there; a two-state build catches it at the ports.
- Starting utilization is 70.61%, not the 63% that the outline was sized for.
  Release 1.3 aimed at 63% in three attempts
  ([runs/14_area_and_power.rst](runs/14_area_and_power.rst)); what limits the
  figure, by unit, is in the specification (Floorplan).
- The grade's margins are thin: +23.4 ps of setup at SS at
  833 ps, and +6.1 ps (func) and +1.8 ps (shift) of hold at FF at both
  levels. The routed repair stage acts only on a negative slack of the flow's
  own timing; it added no cell.
- Up to release 1.3 the flow's routed slack was the global router's estimate,
  because the router's extraction reaches its timer only through SPEF
  ([tools/README.rst](tools/README.rst)); the `routed` figures of earlier rows
  in `runs/README.rst` are such estimates. Sign-off figures were not affected.
- The grade's power runs the bench's workload at 833 ps through its
  `period_ns` plusarg; every other bench run, the gate-level runs and the
  throughput figures run at the 952 ps of `design.json` at both levels, which
  changes no per-cycle figure.
- The power figures come from a run without cell delays (no glitch power) and
  from the specification's 2.0 mW a macro; the split by unit
  ([runs/27_degree_count.rst](runs/27_degree_count.rst)) attributes logic to
  registers by its cones (`scripts/area_power_split.py`).
- The case of refused reads catches its mutant on four sweep offsets of
  register 8 that a search found; a timing change of the RTL can move it out
  of the swept window. On release 1.7's RTL it fails its fault at the
  offset-6 tile (tile 205, `scripts/test_bench_faults.sh` on `7e1af33`).
- Stage 2 falls to about 0.54 on an evenly spread in-order trace whose lists
  hold one id for hyperedges of degree 4, offered 26 cycles or more behind
  the hyperedges' last updates, because the read lookahead counts a list by
  its degree. A hypergraph's list holds as many ids as its degree, so no
  consistent trace has this shape; the trace is not in the bench, and the
  verification manual (Figures) describes it.
- Stage 1 on the overlapping trace of one id per vertex is 0.977 on seeds 5
  and 6 of eight trace seeds, below the 0.984 of seed 1 (`make
  measure-spread` on `7e1af33`).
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
coverage) on the specification's level, and lock, design and bench on the
1.2 GHz grade, which shares the sources; lints the RTL (a read that can pass
an array's end fails lint and synthesis); runs the bench in the simulator with
the bound checks of `checks/`; shows each bound check, port check, mutant
case, overflow-flag case, count case and reset case failing on its fault in
`tests/faults`; runs the flow at full size through detailed routing; fails on
router violations or negative slack that `signoff/pending` does not list;
holds the placed design to the floorplan and scan targets; runs the
sign-off's early checks of both levels on the placed layout; and proves the
synthesized and the routed netlist equal to the RTL. The flow runs once, for
the one layout, at the grade's 833 ps. The bench is the released bench of
`tb/` with `tests/bench.patch` applied (`make bench-src`, in
`build/hexham_hae/src`), and the fault scripts run in that copy. Each of the
project's own checks also runs once on a damaged input, where it must fail.

Other targets: `make model` (Murphi models, outside CI), `make bench-src`
(the patched bench), `make sim` (the bench in the simulator, with the bound
checks), `make measure-spread` (the `spread` run over eight trace seeds with
a read-port probe, outside CI), `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make eco`, `make gds`, `make views`,
`make own-checks`, `make test-own-checks` and `make signoff`. Results go to
`build/hexham_hae/`.

`make signoff` is the release target. From a clean checkout it synthesizes,
lays out and merges the design, writes every hand-off view, runs the
project's own checks, and then runs the whole sign-off of each level on that
one build: `hexham_hae` (1.05 GHz) and `hexham_hae_1200` (1.2 GHz). One level
alone is `make signoff SIGNOFF_LEVELS=NAME`, or, on a build that is already
made, `signoff run signoff/NAME.toml`. The flow's period is `FLOW_PERIOD_PS`
(833). The hand-off views are the GDS (`final.gds`), the abstract
(`views/hexham_hae.lef`), Liberty at SS, TT and FF
(`views/hexham_hae_{ss,tt,ff}.lib`), the routed netlist
(`views/hexham_hae.v`), SPEF at each corner
(`views/hexham_hae_{ss,tt,ff}.spef`), the SDC of each mode
(`views/hexham_hae_{func,shift}.sdc`, and `views/hexham_hae_1200_func.sdc`
for the grade) and the pin order (`hexham_hae.pins.csv`). Each is read back
by the own check `check-views`; the integration notes say what is read and
what is not.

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
| `checks/` | checks bound into the design for the project's simulation, the lanes' power-up state, and the read-port probe |
| `tests/` | the patch of the released bench that holds the overflow-flag and reset cases, faults that the bound checks, port checks and bench cases must catch, and the benches of own checks |
| `model/` | Murphi models of the lane pipeline and the row-pool capture |
| `constraints/` | SDC by mode (`func`, `shift`); the core period comes from each level's configuration |
| `flow/` | layout stages: floorplan, scan, grid, placement, clock tree, routing, routed repair, views, GDS |
| `eco/` | release 1.5's overflow-flag ECO as it runs at commit `767e7b8`: its patch, netlist patch and layout scripts, make include and sign-off configurations; outside the build and CI |
| `scripts/` | the project's own checks and their failure tests |
| `tools/` | tool commands and options, synthesis script, equivalence job, hooks |
| `signoff/` | sign-off configuration of each level and their shared part, the specification's limits, pending items |
| `doc/` | specification, interface, integration notes, microarchitecture notes, design review, verification, model checking |
| `runs/` | run table and records of the runs that decided something |
