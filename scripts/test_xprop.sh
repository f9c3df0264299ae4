#!/bin/bash
set -euo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the write response code left out of the register port's reset in a copy of the RTL
python3 - rtl/hae_regs.sv "$work/hae_regs.sv" <<'PYTHON'
import sys

text = open(sys.argv[1]).read()
reset = "      s_axil_bvalid <= 1'b0;\n      s_axil_bresp <= OKAY;\n"
if text.count(reset) != 1:
    sys.exit("no reset of s_axil_bresp to take out")
open(sys.argv[2], "w").write(text.replace(reset, "      s_axil_bvalid <= 1'b0;\n"))
PYTHON
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

if RTL_FILES=${rtl_files/rtl\/hae_regs.sv/$work/hae_regs.sv} OUTPUT=$work/xprop.txt scripts/xprop.sh > "$work/run.log" 2>&1; then
  echo "the simulation passed an RTL whose bresp has no reset"
  exit 1
fi
cat "$work/xprop.txt"
grep -q '^rtl: .*unknown control output: .* bresp xx ' "$work/xprop.txt"
grep -q '^xprop FAIL: rtl run' "$work/xprop.txt"
echo "the simulation failed on the damaged RTL, as it must"
