#!/bin/bash
set -euo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
models="tb/macros/fakeregfile_128x64.sv tb/macros/ICGx1_ASAP7_75t_R.sv"
checks=checks/hae_bound_checks.sv

fail() {
  echo "test_bound_checks FAIL: $*"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command in SIMULATE, which the make include of the tools exports"

# a bench run on a copy of the sources, with a patch applied when one is given
run_bench() {
  local name=$1
  local test=$2
  local patch=${3:-}
  local copy=$work/$name
  mkdir -p "$copy"
  cp -r rtl tb checks design.json "$copy"
  if [ -n "$patch" ]; then
    patch -s -p1 -d "$copy" < "$patch" || fail "$patch does not apply"
  fi
  local files
  files=$(cd "$copy" && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
  (cd "$copy" && timeout 600 $SIMULATE hexham_hae_tb $models $files $checks +test=$test) > "$work/$name.log" 2>&1 \
    && status=0 || status=$?
}

# first failure of a run: a bound check's message or a testbench error
first_failure() {
  grep -m 1 -E 'bound check [a-z_]+: |^ERROR cycle ' "$1" || true
}

for test in capture spread; do
  run_bench "clean_$test" $test
  log=$work/clean_$test.log
  [ $status -eq 0 ] || { tail -n 20 "$log"; fail "the $test run on the clean sources ended with $status"; }
  [ "$(tail -n 1 "$log")" = "BENCH PASS" ] || { tail -n 20 "$log"; fail "the $test run on the clean sources did not pass"; }
  [ -z "$(first_failure "$log")" ] || fail "the clean sources gave: $(first_failure "$log")"
  echo "clean sources: $test passes without a bound check message"
done

# each fault must be caught first by its own check
for fault in zero_fill_over_write:zero_flag:capture count_copy_without_step:count_copy:capture \
             move_with_reads_in_flight:operand_row:capture flight_without_request:flight:spread \
             slot_index_past_pool:slot_index:capture track_on_wrapped_row:own_row:capture; do
  IFS=: read -r name check test <<< "$fault"
  run_bench "$name" "$test" "tests/faults/$name.patch"
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$work/$name.log")" = "BENCH PASS" ]; then
    fail "the $test run passed with $name"
  fi
  first=$(first_failure "$work/$name.log")
  case "$first" in
    *"bound check $check: "*) ;;
    *) tail -n 20 "$work/$name.log"; fail "the first failure with $name is not the check $check: ${first:-none}" ;;
  esac
  check_edge=$(sed -n 's/.*after edge \([0-9]*\).*/\1/p' <<< "$first")
  bench_line=$(grep -m 1 '^ERROR cycle ' "$work/$name.log" || true)
  bench_cycle=$(sed -n 's/^ERROR cycle \([0-9]*\) .*/\1/p' <<< "$bench_line")
  echo "$name: check $check fails after edge $check_edge, the testbench first at cycle ${bench_cycle:-none}"
done
echo "each bound check failed first on its own fault, as it must"
