#!/bin/bash
set -euo pipefail
source_dir=${1:?source copy with the patched bench}
root=$(pwd)
models="tb/macros/fakeregfile_128x64.sv tb/macros/ICGx1_ASAP7_75t_R.sv"

fail() {
  echo "test_count_faults FAIL: $*"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command in SIMULATE, which the make include of the tools exports"
[ -f "$source_dir/design.json" ] || fail "no source copy in $source_dir"

# each fault with the case of degree_count that must report it first
faults="copy_count_stops_at_255:A head_compare_stops_at_255:A next_compare_stops_at_255:C
        edge_count_stops_at_255:D start_count_stops_at_255:D count_compare_low_byte:E
        current_compare_stops_at_255:F"
for fault in $faults; do
  [ -f "tests/faults/${fault%%:*}.patch" ] || fail "no fault tests/faults/${fault%%:*}.patch"
done

work=$source_dir/build/count_faults
rm -rf "$work"
mkdir -p "$work"
run_count() {
  local name=$1
  local patch=${2:-}
  local copy=$work/$name
  local files
  mkdir -p "$copy"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$source_dir/checks" "$source_dir/design.json" "$copy"
  if [ -n "$patch" ]; then
    patch -s -p1 -d "$copy" < "$patch" || fail "$patch does not apply"
  fi
  files=$(cd "$copy" && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
  (cd "$copy" && timeout 600 $SIMULATE hexham_hae_tb $models $files checks/hae_bound_checks.sv +test=degree_count) \
    > "$work/$name.log" 2>&1 && status=0 || status=$?
  verdict=$(tail -n 1 "$work/$name.log")
  [ $status -ne 124 ] || fail "the degree_count run of $name timed out"
  case "$verdict" in
    "BENCH PASS"|"BENCH FAIL") ;;
    *) tail -n 20 "$work/$name.log"; fail "the degree_count run of $name ended with $status and no verdict" ;;
  esac
}

run_count clean
[ "$verdict" = "BENCH PASS" ] || { grep -m 3 '^ERROR cycle ' "$work/clean.log" || true; fail "the degree_count run on the clean sources did not pass"; }
echo "clean sources: degree_count passes"

# the first error of the bench must be the degree check of the case that targets the fault
for fault in $faults; do
  name=${fault%%:*}
  case_name="case ${fault##*:} ("
  run_count "$name" "$root/tests/faults/$name.patch"
  [ "$verdict" = "BENCH FAIL" ] || fail "the degree_count run passed with $name"
  first=$(grep -m 1 '^ERROR cycle ' "$work/$name.log" || true)
  case "$first" in
    *"degree_count $case_name"*"without DEGREE_ERR") ;;
    *) fail "with $name the first error is not the degree check of $case_name...): ${first:-none}" ;;
  esac
  echo "$name: $first"
done
echo "each count fault made the degree_count run fail in its case, as it must"
