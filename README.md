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

## Release 1.5

Release 1.5 is run `release-11`: `make signoff SIGNOFF_FLAGS=--record` in a
clean checkout of commit `6f6b917`, with an empty build folder and an empty
`HOME`, 8 threads for the flow and 4 sign-off jobs, in 290 minutes (17,419 s). It
builds release 1.4's layout again and makes the overflow-flag change on it as
an ECO, and signs off four levels from that one build:

    SIGNOFF PASS hexham_hae: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS hexham_hae_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS hexham_hae_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hexham_hae_eco1_1200: 30 passed; not applicable: antenna, levels, faults, record

**Status: signed off at all four levels.**** The design handed off is the ECO's (`hexham_hae_eco1`
at 1.05 GHz and `hexham_hae_eco1_1200` at 1.2 GHz, in
`build/hexham_hae_eco1`); `hexham_hae` and `hexham_hae_1200` sign off the
rebuilt release 1.4 layout, as released. Closed in release 1.5: three sticky
overflow flags in `FLAGS` (`HSUM_OVF`, `VSUM_OVF`, `BF16_OVF`, interface
specification, Overflow flags), made on the routed database of release 1.4
(commit `312926b`) without a new placement or routing, with 24 kits of spare
cells for later metal-only changes. Open: the 63% starting utilization of
release 1.3 (70.14% stands). Every figure below is from run `release-11`
unless the row says otherwise. The change at gate level, its placement,
routing, frozen figures and timing are in
[runs/21_overflow_eco.rst](runs/21_overflow_eco.rst), the release record is
[runs/22_release_1_5.rst](runs/22_release_1_5.rst), and the hand-off report
of the ECO's database at both periods is
[runs/23_handoff_report.rst](runs/23_handoff_report.rst).

The released sources stay as release 1.4 left them. The RTL, bench and model
change is the patch `eco/overflow_flags.patch`, which make applies to a copy in
`build/hexham_hae_eco1/src`; `eco/netlist_patch.py` copies the cones of the 51
new flops and of the three changed read-data registers from the patched
netlist into the released database, reusing every net whose logic it already
has, and `eco/eco1.tcl` places them beside their logic with every released
cell locked, stitches the new flops into the chains, adds the spares and routes
the touched nets again.

| Change against release 1.4 (`release-10`) | Release 1.4 | Release 1.5 (ECO) |
|---|---|---|
| Cells added, change / spares with their ties | | 389 (51 flops, 278 gates, 51 scan-link buffers, 4 repeaters, 5 hold buffers) / 264 |
| Cells moved, resized, removed | | 0, 0, 0 |
| Nets routed again (touched by the change / all that the router moved) | | 1,162 / 1,299 |
| Final utilization | 76.05% | 76.28% |
| Power at TT, workload run at 952 ps / 833 ps | 159.94 / 177.74 mW | 160.06 / 177.88 mW |
| IR drop at the 1.2 GHz power, worse rail / other rail | 1.82% / 1.50% | 1.82% / 1.50% |
| Setup WNS func at SS, 952 ps / 833 ps | +137.9 / +18.9 ps | +137.8 / +18.8 ps |
| Hold WNS func at FF | +5.0 ps | +5.0 ps |
| Mutants caught, all / control (level / grade) | 29 of 30 / 20 of 20 | 96.7% / 100.0%, 96.7% / 100.0% |

CI (`.ci/run` in a fresh clone with an empty `HOME`) passed on the release
commit `6f6b917` in 22 minutes (1,323 s); it runs the flow once, then the
change with its gate on slack and router violations, proves the change's
netlist equal to the patched RTL, runs the patched bench and the change's
faults, and checks the lock of all four levels.

Release 1.4 is commit `312926b` (run `release-10`, SIGNOFF PASS at both
levels, [runs/19_release_1_4.rst](runs/19_release_1_4.rst)); its layout is the
one that `hexham_hae` and `hexham_hae_1200` sign off here. Release 1.3 is
commit `01036ec` (run `release-9`,
[runs/15_release_1_3.rst](runs/15_release_1_3.rst)), release 1.2 is commit
`0f4b039` (run `release-8`), release 1.1 is commit `6cb6c43` (run
`release-6`), and release 1.0 is commit `34387e7`; each release stays
buildable from its commit.

## Targets and results

Limits are the specification's. Measured figures are those of the shipped
design, the ECO's levels `hexham_hae_eco1` and `hexham_hae_eco1_1200`, with
release 1.4's in parentheses where they differ.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock 1.05 GHz (`hexham_hae_eco1`), setup WNS, func at SS / TT / FF | 0 ps or better | +137.8 / +239.5 / +285.7 ps (+137.9 / +239.6 / +285.8) | sign-off slack |
| Core clock 1.2 GHz (`hexham_hae_eco1_1200`), setup WNS, func at SS / TT / FF | 0 ps or better | +18.8 / +120.5 / +166.7 ps (+18.9 / +120.6 / +166.8) | sign-off slack |
| Hold WNS, func at SS / TT / FF, both levels | 0 ps or better | +22.6 / +18.2 / +5.0 ps (+22.6 / +18.1 / +5.0) | sign-off slack |
| Scan shift 100 MHz, setup WNS at SS / TT / FF, both levels | 0 ps or better | +8,016.6 / +8,328.9 / +8,500.0 ps | sign-off slack |
| Scan shift, hold WNS at SS / TT / FF, both levels | 0 ps or better | +22.6 / +16.7 / +4.4 ps (+22.6 / +18.1 / +5.0) | sign-off slack |
| ECO: released ports, pins, pin order, outline, placement and clock tree kept | no change but the listed new flops | no change beyond the 51 new flops and the spare flops, at both ECO levels | sign-off frozen |
| ECO: cells added / moved, resized, removed | 700 at most / 0 | 653 / 0, 0, 0 | sign-off goals |
| Register clock 525 MHz (600 MHz in the grade), divided and synchronous | | `lite_clk` on the divider gate | sign-off sdc, clocks |
| Uncertainty setup / hold, 5% derate, 10% on the SRAM | as specified | as specified, both levels | sign-off sdc |
| Port budgets: DMA 380 ps, result 475 ps, AXI4-Lite and scan 1.05 ns, absolute at both levels | locked limits | met, port skew 12.5 ps | sign-off sdc, clocks |
| Outline 1.25:1, fixed at RTL freeze | 35,370 to 35,371 um2 | 210.276 by 168.210 um (35,370.5 um2) | sign-off goals |
| Starting utilization (63% at RTL freeze, the target of release 1.3) | 63% | 70.14% inside the frozen outline, 76.05% routed (release 1.3: 69.42%, 75.17%); not met | own check |
| Keep-out 25 by 25 um at 40% / 35%, M1 to M3 blocked | nothing inside | clean | floorplan check |
| Signal on M1 to M7, power on M8 and M9 | | signal M2 to M7, grid M8 and M9 | sign-off routing, floorplan check |
| Static IR drop per rail, 2.0 mW per SRAM (estimate) | 3% | 1.65% of 0.7 V (11.5 mV) on the worse rail at 952 ps, 1.82% (12.8 mV) at 833 ps (1.65% and 1.82%) | sign-off ir |
| Power at TT on the workload run | 167.5 mW at 952 ps (release 1.4's bound) | 160.06 mW (clock network 6.65 mW) at 952 ps; 177.88 mW at 833 ps (159.94 and 177.74 mW) | sign-off power |
| SLVT share of cells | 28% at most | 2.57% (3,442 of 133,901) | own check |
| Cells (planned about 85,000) | 170,000 | 111,374 synthesized (patched RTL), 133,901 placed (110,943 and 133,248) | sign-off size, placement |
| Stage-1 incidences per cycle, workload trace | 0.95 at least | 1.022 | sign-off goals (bench `workload`) |
| Stage-2 incidences per cycle, workload trace | 0.95 at least | 1.013 | sign-off goals (bench `workload`) |
| Stage 1, evenly spread, 1 to 4 ids per vertex | 0.95 at least | 0.984 to 1.020 (0.977 or more over eight seeds, on release 1.1's RTL) | bench `spread` |
| Stage 2, evenly spread lists of 1 to 4 ids after stage 1 | 0.95 at least | 1.000, 1.024, 1.027, 1.028 (release 1.0: 0.864 for 1 id) | bench `spread` |
| Stage 2, evenly spread lists of 1 to 4 ids, overlapping | 0.95 at least | 1.000, 1.024, 1.027, 1.008 (release 1.0: 0.734 to 0.833) | bench `spread` |
| Stage 1 / stage 2, in-order trace, lists of one id offered 22 cycles behind | 0.95 at least | 1.020 / 0.984 | bench `workload` |
| Hyperedge hand-off without contention | 13 cycles at most | 11 | sign-off goals (bench `handoff`) |
| Stage-2 issue in one cycle | one cycle | one cycle | microarchitecture notes |
| Router violations, DRC, LVS | 0 | 0, 0, clean | sign-off routing, drc, lvs |
| Coverage, lines / branches | 90% / 90% | 100% / 99.5% (432 of 434), both ECO levels | sign-off coverage |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 20 of 20 at each ECO level, after the bench's new adder tiles; the survivor is release 1.3's | sign-off mutants |
| Gate-level runs, synthesized and routed netlists | every run | 24 of 24 at each ECO level | sign-off gatesim |
| Scan chains, shift through all 16 | all pass | 16 chains of 1,655 or 1,656, 1,784 shift cycles (1,652 or 1,653, 1,781) | own check |
| Clock skew / slew at typical | 60 ps slew | skew 29.5 ps, slew 36.7 ps | sign-off clocks |
| Hand-off report on both stall enables and broadcasts, at both periods | report | worst setup at SS +180.8 ps at 952 ps and +61.8 ps at 833 ps, worst hold at FF +46.8 ps (+180.7, +61.7, +46.8) | own check, [runs/23_handoff_report.rst](runs/23_handoff_report.rst) |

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

`signoff/pending` is empty: every check of the sign-off passes at all four
levels in run `release-11`.

Also open or weak:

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
- The chains' shares force some scan links of the change to 92 um; each
  takes its input through a buffer beside the stage after it, so no functional
  net carries the long wire, and the sign-off's slew and hold pass on them.
- The incremental global route of the change reported an overflow of 4 on its
  1,157 nets before its reroute passes and no figure after them; detailed
  routing ended with no violation, and the sign-off's routing and DRC judge the
  result.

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
at the grade's 833 ps. It then makes the overflow-flag change on that
layout, fails on the change's negative slack or router violations, holds its
DEF to the chain rule, proves its netlist equal to the patched RTL, runs the
patched bench and every fault on the patched copy, and checks the lock of all
four levels. Each of the
project's own checks also runs once on a damaged input, where it must fail.

Other targets: `make model` (Murphi models, outside CI), `make sim` (the bench
in the simulator, with the bound checks), `make measure-spread` (the `spread`
run over eight trace seeds with a read-port probe, outside CI), `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make gds`, `make views`, `make own-checks` and
`make signoff`. Results go to `build/hexham_hae/`. The overflow-flag change has
its own targets in `eco/eco.mk`, with results in `build/hexham_hae_eco1/`:
`make eco1-src` (the patched copy), `eco1-synth`, `eco1-sim`, `eco1` (the
change on the released routed database), `eco1-gds`, `eco1-views`,
`eco1-own-checks`, `eco1-test-own-checks`, `eco1-equivalence`,
`eco1-test-faults`, `eco1-paths` and `eco1-picture`.

`make signoff` is the release target. From a clean checkout it synthesizes,
lays out and merges the design, writes every hand-off view, runs the
project's own checks, makes the overflow-flag change with its own GDS, views
and own checks, and then runs the whole sign-off of each level on that one
build: `hexham_hae` (1.05 GHz) and `hexham_hae_1200` (1.2 GHz) on release
1.4's layout, then `hexham_hae_eco1` and `hexham_hae_eco1_1200` on the
change's. One level alone is `make signoff SIGNOFF_LEVELS=NAME` with one of
those four names (it still builds both layouts), or, on a build that is
already made, `signoff run signoff/NAME.toml`. The flow's period is
`FLOW_PERIOD_PS` (833). The hand-off views are the
GDS (`final.gds`), the abstract (`views/hexham_hae.lef`), Liberty at SS, TT
and FF (`views/hexham_hae_{ss,tt,ff}.lib`), the routed netlist
(`views/hexham_hae.v`), SPEF at each corner (`views/hexham_hae_{ss,tt,ff}.spef`),
the SDC of each mode (`views/hexham_hae_{func,shift}.sdc`, and
`views/hexham_hae_1200_func.sdc` for the grade) and the pin order
(`hexham_hae.pins.csv`). Each is read back by the own check `check-views`;
the integration notes say what is read and what is not. The shipped views are
those of `build/hexham_hae_eco1/`, with the same names.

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
| `eco/` | the overflow-flag change: its patch of RTL, bench and model, its faults, the netlist patch and layout scripts, its make include |
| `scripts/` | the project's own checks and their failure tests |
| `tools/` | tool commands and options, synthesis script, equivalence job, hooks |
| `signoff/` | sign-off configuration of each level and their shared part, the specification's limits, pending items |
| `doc/` | specification, interface, integration notes, microarchitecture notes, design review, verification, model checking |
| `runs/` | run table and records of the runs that decided something |
