# Hexham-HAE

Hexham-HAE is the hypergraph two-stage aggregation engine of a GNN inference
accelerator: one flat level, `hexham_hae`, on ASAP7 at 1.05 GHz, with four
hyperedge lanes, four vertex lanes and sixteen `fakeregfile_128x64` two-port
SRAMs. Stage 1 adds each BF16 vertex row, widened to FP32, into the rows of
its hyperedges; stage 2 adds each finished hyperedge row into the rows of its
vertices; the results leave as BF16 rows. Tiles of up to 128 hyperedges and
128 vertices are armed over AXI4-Lite.

![Routed layout: hyperedge banks west, vertex banks east, keep-out at 40% of the width and 35% of the height](doc/layout.png)

**Status: not signed off.** FIGURES_STATUS

## Targets and results

FIGURES_TABLE

## Open items

OPEN_ITEMS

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
| `doc/` | specification, interface, microarchitecture notes, design review, verification, model checking |
| `runs/` | run table and records of the runs that decided something |
