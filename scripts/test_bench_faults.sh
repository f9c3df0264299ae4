#!/bin/bash
set -euo pipefail
work=build/bench_faults
rm -rf "$work"
mkdir -p "$work"
models="tb/macros/fakeregfile_128x64.sv tb/macros/ICGx1_ASAP7_75t_R.sv"

fail() {
  echo "test_bench_faults FAIL: $*"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command in SIMULATE, which the make include of the tools exports"

# a bench run on a copy of the sources, with a patch applied when one is given; its verdict is the bench's last
# line, and a run that ends otherwise, times out or cannot start has none
run_bench() {
  local name=$1
  local test=$2
  local patch=${3:-}
  local copy=$work/$name
  local files
  mkdir -p "$copy"
  cp -r rtl tb design.json "$copy"
  if [ -n "$patch" ]; then
    patch -s -p1 -d "$copy" < "$patch" || fail "$patch does not apply"
  fi
  files=$(cd "$copy" && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
  (cd "$copy" && timeout 600 $SIMULATE hexham_hae_tb $models $files +test=$test) > "$work/$name.log" 2>&1 \
    && status=0 || status=$?
  verdict=$(tail -n 1 "$work/$name.log")
  [ $status -ne 124 ] || { tail -n 20 "$work/$name.log"; fail "the $test run of $name timed out"; }
  case "$verdict" in
    "BENCH PASS"|"BENCH FAIL") ;;
    *) tail -n 20 "$work/$name.log"; fail "the $test run of $name ended with $status and no verdict" ;;
  esac
}

# each run passes on the clean sources
for test in capture errors workload; do
  run_bench "clean_$test" $test
  [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] || { tail -n 20 "$work/clean_$test.log"; fail "the $test run on the clean sources did not pass"; }
  echo "clean sources: $test passes"
done

# and fails on each fault, in the case that targets it
for fault in "one_register_moves_with_reads_in_flight:capture:(read-in-flight-" \
             "refused_read_counts_in_flight:capture:(refused-read-" \
             "urgency_inverted_on_one_register:workload:trace inorder-one-id, stage 2" \
             "degree_compare_on_other_register:errors:list released on arrival"; do
  IFS=: read -r name test case <<< "$fault"
  run_bench "$name" "$test" "tests/faults/$name.patch"
  [ "$verdict" = "BENCH FAIL" ] || fail "the $test run passed with $name"
  first=$(grep '^ERROR cycle ' "$work/$name.log" | grep -m 1 -F "$case" || true)
  [ -n "$first" ] || { grep -m 3 '^ERROR cycle ' "$work/$name.log" || true; fail "with $name the $test run failed, but not in its case ($case)"; }
  echo "$name: $first"
done
echo "each bench fault made its run fail, as it must"
