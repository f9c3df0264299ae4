#!/bin/sh
set -e
build=${1:-build/hexham_hae}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# one left bank macro turned from MY to R0 and one flop moved into the keep-out
python3 - "$build/3_place.def" "$work/damaged.def" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"(fakeregfile_128x64 \+ FIXED \( \d+ \d+ \)) FN ;", r"\1 N ;", text, count=1)
keepout = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \)", text)
text = re.sub(r"(SDFHx1_ASAP7_75t_R \+ PLACED \()( \d+ \d+ )(\))",
              lambda m: f"{m.group(1)} {int(keepout.group(1)) + 5000} {int(keepout.group(2)) + 5130} {m.group(3)}",
              text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON
if python3 scripts/check_floorplan.py --build "$build" --placed "$work/damaged.def" > "$work/check.txt"; then
  echo "the check passed a damaged layout"
  exit 1
fi
cat "$work/check.txt"
grep -q "^FAIL  no cell or macro in the keep-out (1 found" "$work/check.txt"
grep -q "^FAIL  edge bank [0-3]: R0 at" "$work/check.txt"
echo "the check failed on the damaged layout, as it must"

# a floorplan that no longer matches the frozen outline
sed 's/^set die_width .*/set die_width 205.0/' flow/settings.tcl > "$work/settings.tcl"
if python3 scripts/check_floorplan.py --build "$build" --settings "$work/settings.tcl" > "$work/die.txt"; then
  echo "the check passed a die other than the frozen outline"
  exit 1
fi
grep -q "^FAIL  die 210.276 x 168.210 um, frozen outline 205.000" "$work/die.txt"
echo "the check failed on a die other than the frozen outline, as it must"

# a layout with spare cells: one spare flop that loses its prefix, and one of a scan kind
if [ -n "${2:-}" ]; then
  sed -e '0,/- spare_\(\S*\)_dffhqnx1 /s//- unlisted_\1_dffhqnx1 /' \
    -e '0,/\(- spare_\S*_dffhqnx1\) DFFHQNx1_ASAP7_75t_R/s//\1 SDFHx1_ASAP7_75t_R/' "$2" > "$work/spares.def"
  if python3 scripts/check_floorplan.py --build "$build" --placed "$work/spares.def" --spare-prefix spare_ > "$work/spares.txt"; then
    echo "the check passed a spare flop without its prefix and one of a scan kind"
    exit 1
  fi
  grep -q "^FAIL  1 flops without scan outside the spare cells (spare_\*), such as unlisted_" "$work/spares.txt"
  grep -q "^FAIL  23 spare flops (spare_\*), 1 of a scan kind or on a chain" "$work/spares.txt"
  echo "the check failed on the misnamed and the scan-kind spare flop, as it must"
fi
