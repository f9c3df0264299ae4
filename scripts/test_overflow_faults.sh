#!/bin/bash
set -euo pipefail
source_dir=${1:?source copy with the patched bench}
root=$(pwd)
models="tb/macros/fakeregfile_128x64.sv tb/macros/ICGx1_ASAP7_75t_R.sv"

fail() {
  echo "test_overflow_faults FAIL: $*"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command in SIMULATE, which the make include of the tools exports"
[ -f "$source_dir/design.json" ] || fail "no source copy in $source_dir"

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
    patch -s -p1 -d "$copy" < "$patch" || fail "$patch does not apply"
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
[ "$verdict" = "BENCH PASS" ] || fail "the overflow run on the clean sources did not pass"
echo "clean sources: overflow passes"
for patch in tests/faults/bf16_flag_on_zero_rows.patch tests/faults/hsum_flag_from_stage2.patch \
             tests/faults/sum_flags_on_nan.patch tests/faults/sum_flags_on_store.patch \
             tests/faults/vsum_clear_on_hsum_bit.patch; do
  name=$(basename "$patch" .patch)
  run_overflow "$name" "$root/$patch"
  [ "$verdict" = "BENCH FAIL" ] || fail "the overflow run passed with $name"
  echo "$name: $(grep -m 1 '^ERROR cycle ' "$work/$name.log" || echo 'failed without an error line')"
done
echo "each overflow-flag fault made the overflow run fail, as it must"
