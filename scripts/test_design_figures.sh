#!/bin/bash
set -euo pipefail
build=${1:-build/hexham_hae}
floorplan=${2:-$build/2_floorplan.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# every second logic cell of a copy of the final layout swapped to its SLVT twin. the copy ends with the
# components, which is all that the check reads
python3 - "$build/final.def" "$work/final.def" <<'PYTHON'
import re
import sys

swapped = 0
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        match = re.match(r"^(\s*- \S+ )(\S+)_ASAP7_75t_(R|L)( .*)$", line, re.S)
        if match and not match.group(2).startswith(("FILLER", "DECAP", "TAPCELL")):
            swapped += 1
            if swapped % 2:
                line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
        target.write(line)
        if line.startswith("END COMPONENTS"):
            break
if swapped < 1000:
    sys.exit("too few cells to swap")
PYTHON

if python3 scripts/design_figures.py --build "$build" --floorplan "$floorplan" --final "$work/final.def" --output "$work/own_checks.txt" \
    --with "$work/missing_check.txt" > "$work/run.log" 2>&1; then
  echo "the check passed a layout with half its cells in SLVT"
  exit 1
fi
cat "$work/own_checks.txt"
grep -q '^slvt_share  *FAIL ' "$work/own_checks.txt"
grep -q '^missing_check.txt  *FAIL .*could not read' "$work/own_checks.txt"
grep -q '^own_checks FAIL: slvt_share missing_check.txt$' "$work/own_checks.txt"
echo "the check failed on the damaged layout and the missing result, as it must"
