#!/bin/bash
set -euo pipefail
mkdir -p build
work=$(mktemp -d build/reset_faults.XXXXXX)
trap 'rm -rf "$work"' EXIT
models="tb/macros/fakeregfile_128x64.sv tb/macros/ICGx1_ASAP7_75t_R.sv"
checks="checks/hae_bound_checks.sv checks/hae_power_up.sv"

fail() {
  echo "test_reset_faults FAIL: $*"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command in SIMULATE, which the make include of the tools exports"
[ -n "${SIMULATE_ZERO_START:-}" ] \
  || fail "no simulator command in SIMULATE_ZERO_START, which the make include of the tools exports"
command -v patch > /dev/null || fail "no patch command"
for file in $checks; do
  [ -f "$file" ] || fail "no $file in $(pwd)"
done
grep -q '"power_up"' tb/hexham_hae_tb.sv || fail "the bench in $(pwd)/tb has no power_up run and is not the patched bench"

# One run on a copy of the sources, with a fault applied when one is given. The register port run starts
# from X, and the power-up runs start every register at 0, because an unknown clock enable would hide a
# gate that stays off. Sets verdict to PASS or FAIL, and first to the run's first error line.
run_bench() {
  local name=$1
  local run=$2
  local patch=${3:-}
  local copy=$work/$name
  local log=$work/$name.log
  local simulate
  local plusargs
  local status
  local files
  case $run in
    lite_reset)
      simulate=$SIMULATE
      plusargs="+test=lite_reset"
      ;;
    power_up_vertex|power_up_edge)
      simulate=$SIMULATE_ZERO_START
      plusargs="+test=power_up +power_up=${run#power_up_}"
      ;;
    *) fail "no run $run" ;;
  esac
  mkdir -p "$copy"
  cp -r rtl tb checks design.json "$copy"
  if [ -n "$patch" ]; then
    [ -f "$patch" ] || fail "no fault $patch"
    patch -s -p1 -d "$copy" < "$patch" || fail "$patch does not apply"
  fi
  files=$(cd "$copy" \
    && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
  (cd "$copy" && timeout 600 $simulate hexham_hae_tb $models $files $checks $plusargs) < /dev/null > "$log" 2>&1 \
    && status=0 || status=$?
  [ $status -ne 124 ] || fail "the $run run of $name timed out"
  case "$(tail -n 1 "$log")" in
    "BENCH PASS") verdict=PASS ;;
    "BENCH FAIL") verdict=FAIL ;;
    *) tail -n 20 "$log"; fail "the $run run of $name ended with $status and no verdict" ;;
  esac
  first=$(grep -m 1 '^ERROR' "$log" || true)
  if [ $verdict = PASS ] && { [ $status -ne 0 ] || [ -n "$first" ]; }; then
    verdict=FAIL
  fi
}

for run in lite_reset power_up_vertex power_up_edge; do
  run_bench "clean_$run" $run
  [ $verdict = PASS ] || { tail -n 20 "$work/clean_$run.log"; fail "the $run run on the clean RTL did not pass"; }
  echo "clean RTL: $run passes"
done

# each fault must fail the run that targets it, first with the message of the check that targets it
while IFS='|' read -r fault run message; do
  run_bench "$fault" $run "tests/faults/$fault.patch"
  [ $verdict = FAIL ] || fail "the $run run passed with $fault"
  grep -q -E "$message" <<< "$first" \
    || { grep -m 5 '^ERROR' "$work/$fault.log" || true; fail "the $run run failed with $fault, not first on: $message"; }
  echo "$fault: $first"
done <<'EOF'
write_taken_on_ready_alone|lite_reset|write with the register port reset falling .*(: (STATUS|FLAGS) reads|\)$)
vertex_lane_gate_off_in_reset|power_up_vertex|\(first-after-power-up\) row [0-9]+ |bound check [a-z_]+:
edge_lane_gate_off_in_reset|power_up_edge|\(first-after-power-up\) row [0-9]+ |bound check [a-z_]+:
EOF
echo "each reset fault failed the run that targets it, as it must"
