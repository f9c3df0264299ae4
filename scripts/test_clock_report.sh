#!/bin/bash
set -euo pipefail
build=${1:-build/hexham_hae}
work=$(mktemp -d)
[ -n "${PNR:-}" ] || { echo "no layout command in PNR, which the make include of the tools exports"; exit 1; }
trap 'rm -rf "$work"' EXIT

# the hyperedge-list inputs cut from their registers in a copy of the routed database
cat > "$work/damage.tcl" <<TCL
read_db $build/final.odb
set cut 0
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match s_hlist_t* [\$port getName]] && [\$port getIoType] eq "INPUT"} {
    \$port disconnect
    incr cut
  }
}
if {!\$cut} { error "no s_hlist input to cut" }
write_db $work/final.odb
TCL
$PNR "$work/damage.tcl" > "$work/damage.log" 2>&1 || { cat "$work/damage.log"; exit 1; }
ln -s "$(realpath "$build/views")" "$work/views"

if FLOW_BUILD_DIR=$work FLOW_CORNER=ss $PNR scripts/clock_report.tcl > "$work/report.log" 2>&1; then
  echo "the report passed a database whose s_hlist inputs reach no register"
  exit 1
fi
grep 'clock report:' "$work/report.log"
grep -q 'no register on a path from the s_hlist ports' "$work/report.log"
echo "the report failed on the damaged database, as it must"
