#!/bin/bash
set -euo pipefail
build=${BUILD:-build/hexham_hae}
netlist=${NETLIST:-$build/final.v}
output=${OUTPUT:-$build/xprop.txt}
rtl_files=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
models="tb/macros/ICGx1_ASAP7_75t_R.sv tb/macros/fakeregfile_128x64.sv"
work=${output%.txt}
rm -rf "$work" "$output"
mkdir -p "$work"

fail() {
  echo "xprop FAIL: $*" | tee -a "$output"
  exit 1
}

# one four-state run from an all-X start, judged by its last line
run() {
  local name=$1
  shift
  timeout 300 $SIMULATE xprop_tb "$@" tests/xprop_tb.sv > "$work/$name.log" 2>&1 && status=0 || status=$?
  grep -E '(unknown control output|XPROP)' "$work/$name.log" | sed "s/^/$name: /" >> "$output" || true
  [ $status -eq 0 ] || fail "$name run ended with $status, see $work/$name.log"
  grep -q '^XPROP PASS: ' "$work/$name.log" || fail "$name run printed no pass line, see $work/$name.log"
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command in SIMULATE, which the make include of the tools exports"

# the RTL, then the routed netlist with the cells' functions from Liberty
run rtl $models $rtl_files
[ -s "$netlist" ] || fail "no netlist $netlist"
scripts/cell_models.sh "$netlist" "$work/cells" || fail "no cell models"
run netlist "$work/cells/cells.v" "$work/cells/physical.v" $models "$netlist"
echo "xprop pass: no control output unknown after reset, in the RTL and in $netlist" | tee -a "$output"
