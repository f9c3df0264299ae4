#!/bin/bash
set -euo pipefail
build=${1:-build/hexham_hae}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# chain 5 cut in the middle of a copy of the routed netlist, with one flop's scan input tied low
python3 - "$build/scan_chains.txt" "$build/final.v" "$work/final.v" <<'PYTHON'
import re
import sys

members = [line.split()[1].replace("\\", "") for line in open(sys.argv[1]) if line.split()[0] == "5"]
flop = members[len(members) // 2]
text = open(sys.argv[2]).read()
start = text.index("\\" + flop + " ")
end = text.index(";", start)
cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"no scan input on {flop}")
open(sys.argv[3], "w").write(text[:start] + cell + text[end:])
PYTHON

if BUILD=$build NETLIST=$work/final.v OUTPUT=$work/scan_shift.txt scripts/scan_shift.sh > "$work/run.log" 2>&1; then
  echo "the simulation passed a netlist with a broken chain"
  exit 1
fi
cat "$work/scan_shift.txt"
grep -q '^chain  5 .* FAIL$' "$work/scan_shift.txt"
[ "$(grep -c ' FAIL$' "$work/scan_shift.txt")" -eq 1 ]
grep -q '^scan_shift FAIL: ' "$work/scan_shift.txt"
echo "the simulation failed on the damaged netlist, as it must"
