#!/bin/bash
set -euo pipefail
build=${1:-build/hexham_hae}
design=hexham_hae
work=$(mktemp -d)
[ -n "${PNR:-}" ] || { echo "no layout command in PNR, which the make include of the tools exports"; exit 1; }
trap 'rm -rf "$work"' EXIT

# a build folder of links to the views, with one view at a time replaced by a damaged copy
mkdir "$work/views"
for file in "$build"/views/*; do ln -s "$(realpath "$file")" "$work/views/"; done
for file in final.def final.gds $design.pins.csv; do ln -s "$(realpath "$build/$file")" "$work/"; done

expect_fail() {
  local key=$1 file=$2 what=$3
  if python3 scripts/check_views.py --build "$work" > "$work/check.log" 2>&1; then
    echo "the check passed $what"
    exit 1
  fi
  grep -q "^$key *FAIL " "$work/check_views.txt" || { cat "$work/check_views.txt"; echo "no $key failure for $what"; exit 1; }
  grep "^check views: $key FAIL" "$work/check.log"
  rm "$work/$file"
  ln -s "$(realpath "$build/$file")" "$work/$file"
}

# abstract without one pin
rm "$work/views/$design.lef"
sed '/^  PIN s_vinc_tvalid$/,/^  END s_vinc_tvalid$/d' "$build/views/$design.lef" > "$work/views/$design.lef"
expect_fail abstract views/$design.lef "an abstract without s_vinc_tvalid"

# abstract that blocks the monitor keep-out on M2 again
rm "$work/views/$design.lef"
awk '/^    LAYER M2 ;$/ { print; print "     RECT  0 0 1 1 ;"; print "     RECT  70 45 100 75 ;"; next } { print }' \
  "$build/views/$design.lef" > "$work/views/$design.lef"
expect_fail abstract views/$design.lef "an abstract that blocks the keep-out on M2"

# fast timing view with a pin renamed
rm "$work/views/${design}_ff.lib"
sed 's/pin("rst_n")/pin("rst_x")/' "$build/views/${design}_ff.lib" > "$work/views/${design}_ff.lib"
expect_fail liberty_ff views/${design}_ff.lib "a timing view with rst_x for rst_n"

# slow parasitics of a net that the netlist does not have
rm "$work/views/${design}_ss.spef"
sed 's/^\*1 _000001_$/*1 _no_such_net_/' "$build/views/${design}_ss.spef" > "$work/views/${design}_ss.spef"
expect_fail parasitics_ss views/${design}_ss.spef "parasitics of an unknown net"

# functional constraints on a unit that does not exist
rm "$work/views/${design}_func.sdc"
{ cat "$build/views/${design}_func.sdc"; echo "set_false_path -to [get_cells u_no_such_unit*]"; } > "$work/views/${design}_func.sdc"
expect_fail constraints_func views/${design}_func.sdc "constraints that match no cell"

# the faster grade's constraints at the level's period
rm "$work/views/${design}_1200_func.sdc"
sed 's/^set CORE_PERIOD_PS 833$/set CORE_PERIOD_PS 952/' "$build/views/${design}_1200_func.sdc" > "$work/views/${design}_1200_func.sdc"
expect_fail constraints_1200_func views/${design}_1200_func.sdc "the 1.2 GHz constraints at 952 ps"

# layout with the label of clk moved off its pin
rm "$work/final.gds"
python3 - "$build/final.gds" "$work/final.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
moved = 0
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        if shape.text.string == "clk":
            shape.text = db.Text("clk", db.Trans(shape.text.x + 4000, shape.text.y))
            moved += 1
if moved != 1:
    sys.exit(f"{moved} labels clk found, not one")
layout.write(sys.argv[2])
PYTHON
expect_fail layout final.gds "a layout whose clk label is off its pin"

echo "the check failed on each damaged view, as it must"
