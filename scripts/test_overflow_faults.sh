#!/bin/bash
# The faults of the released sources, carried to the patched copy and run by the released fault scripts there,
# and one fault of each overflow flag, which the overflow run must catch. Run from the repository's root with the
# patched copy built: bash eco/test_faults.sh build/hexham_hae_eco1/src
set -euo pipefail
source_dir=${1:?patched copy}
root=$(pwd)
models="tb/macros/fakeregfile_128x64.sv tb/macros/ICGx1_ASAP7_75t_R.sv"

fail() {
  echo "eco test_faults FAIL: $*"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command in SIMULATE, which the make include of the tools exports"
[ -f "$source_dir/design.json" ] || fail "no patched copy in $source_dir"

# released faults, by the released scripts, on the patched sources
for script in test_bench_faults.sh test_port_faults.sh test_bound_checks.sh; do
  (cd "$source_dir" && bash "$root/scripts/$script") || fail "$script on the patched copy"
done

# the overflow flags' own faults
work=$source_dir/build/flag_faults
rm -rf "$work"
mkdir -p "$work"
run_overflow() {
  local name=$1
  local patch=${2:-}
  local copy=$work/$name
  mkdir -p "$copy"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$source_dir/checks" "$source_dir/design.json" "$copy"
  if [ -n "$patch" ]; then
    patch -s -p1 -d "$copy" < "$patch" || fail "$patch does not apply to the patched copy"
  fi
  files=$(cd "$copy" && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
  (cd "$copy" && timeout 600 $SIMULATE hexham_hae_tb $models $files checks/hae_bound_checks.sv +test=overflow) \
    > "$work/$name.log" 2>&1 && status=0 || status=$?
  verdict=$(tail -n 1 "$work/$name.log")
  [ $status -ne 124 ] || fail "the overflow run of $name timed out"
  case "$verdict" in
    "BENCH PASS"|"BENCH FAIL") ;;
    *) tail -n 20 "$work/$name.log"; fail "the overflow run of $name ended with $status and no verdict" ;;
  esac
}

run_overflow clean
[ "$verdict" = "BENCH PASS" ] || fail "the overflow run on the patched copy did not pass"
echo "patched copy: overflow passes"
for patch in eco/faults/*.patch; do
  name=$(basename "$patch" .patch)
  run_overflow "$name" "$root/$patch"
  [ "$verdict" = "BENCH FAIL" ] || fail "the overflow run passed with $name"
  echo "$name: $(grep -m 1 '^ERROR cycle ' "$work/$name.log" || echo 'failed without an error line')"
done
echo "each overflow-flag fault made the overflow run fail, as it must"
