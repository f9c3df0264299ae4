#!/bin/bash
set -euo pipefail
build=${BUILD:-build/hexham_hae}
netlist=${NETLIST:-$build/final.v}
chain_list=${CHAIN_LIST:-$build/scan_chains.txt}
output=${OUTPUT:-$build/scan_shift.txt}
work=${output%.txt}
chains=16
rm -rf "$work" "$output"
mkdir -p "$work"

fail() {
  echo "scan_shift FAIL: $*" | tee -a "$output"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command in SIMULATE, which the make include of the tools exports"
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$chain_list" ] || fail "no chain list $chain_list"

# the length of each chain, from the list that stitching wrote
awk -v chains=$chains '
  $1 !~ /^[0-9]+$/ || $1 >= chains || NF != 2 { print "unparsed line " NR ": " $0; bad = 1; exit }
  { length_of[$1]++ }
  END {
    if (bad) exit 1
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in length_of)) { print "chain " chain " is not in the list"; exit 1 }
      printf "+length%d=%d\n", chain, length_of[chain]
    }
  }' "$chain_list" > "$work/lengths.txt" || fail "$chain_list: $(tail -n 1 "$work/lengths.txt")"

scripts/cell_models.sh "$netlist" "$work/cells" || fail "no cell models"

# the clock gates' test enables take scan_en, so the project's own model of the gate serves here too
timeout 600 $SIMULATE scan_shift_tb "$work/cells/cells.v" "$work/cells/physical.v" tb/macros/ICGx1_ASAP7_75t_R.sv \
  tb/macros/fakeregfile_128x64.sv "$netlist" tests/scan_shift_tb.sv $(cat "$work/lengths.txt") \
  > "$work/simulation.log" 2>&1 && status=0 || status=$?
grep '^chain ' "$work/simulation.log" > "$output" || true
[ $status -eq 0 ] || fail "the simulation ended with $status, see $work/simulation.log"
summary=$(grep '^SCAN SHIFT PASS: ' "$work/simulation.log") || fail "no pass line in $work/simulation.log"
echo "scan_shift pass: ${summary#SCAN SHIFT PASS: }" | tee -a "$output"
