#!/bin/bash
set -euo pipefail
build=${1:-build/hexham_hae}
work=$(mktemp -d)
[ -n "${PNR:-}" ] || { echo "no layout command in PNR, which the make include of the tools exports"; exit 1; }
trap 'rm -rf "$work"' EXIT

# the stage-2 stall registers renamed in a copy of the routed database
cat > "$work/damage.tcl" <<TCL
read_db $build/final.odb
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {(^|\.)s2_stall} [\$inst getName] {\1s2_hold} name]} {
    \$inst rename \$name
    incr renamed
  }
}
if {!\$renamed} { error "no s2_stall register to rename" }
write_db $work/final.odb
TCL
$PNR "$work/damage.tcl" > "$work/damage.log" 2>&1 || { cat "$work/damage.log"; exit 1; }
ln -s "$(realpath "$build/views")" "$work/views"

if FLOW_BUILD_DIR=$work FLOW_CORNER=ss $PNR scripts/handoff_report.tcl > "$work/report.log" 2>&1; then
  echo "the report passed a database without s2_stall registers"
  exit 1
fi
grep 'handoff report:' "$work/report.log"
grep -q 'no register is named s2_stall\*' "$work/report.log"
echo "the report failed on the damaged database, as it must"
