#!/bin/bash
set -euo pipefail
mkdir -p build
work=$(mktemp -d build/port_faults.XXXXXX)
trap 'rm -rf "$work"' EXIT
models="tb/macros/fakeregfile_128x64.sv tb/macros/ICGx1_ASAP7_75t_R.sv"

fail() {
  echo "test_port_faults FAIL: $*"
  exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command in SIMULATE, which the make include of the tools exports"

# one bench run on a copy of the RTL, with a fault applied when one is given; sets verdict to PASS or FAIL
run_bench() {
  local name=$1
  local test=$2
  local patch=${3:-}
  local copy=$work/$name
  local log=$work/$name.log
  local status
  local files
  mkdir -p "$copy"
  cp -r rtl tb design.json "$copy"
  if [ -n "$patch" ]; then
    patch -s -p1 -d "$copy" < "$patch" || fail "$patch does not apply"
  fi
  files=$(cd "$copy" && python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
  (cd "$copy" && timeout 300 $SIMULATE hexham_hae_tb $models $files +test=$test) > "$log" 2>&1 \
    && status=0 || status=$?
  [ $status -ne 124 ] || fail "the $test run of $name timed out"
  case "$(tail -n 1 "$log")" in
    "BENCH PASS") verdict=PASS ;;
    "BENCH FAIL") verdict=FAIL ;;
    *) tail -n 20 "$log"; fail "the $test run of $name ended with $status and no verdict" ;;
  esac
  if [ $verdict = PASS ] && [ $status -ne 0 ]; then
    tail -n 20 "$log"
    fail "the $test run of $name passed but ended with $status"
  fi
}

run_bench clean ports
[ $verdict = PASS ] || { grep -m 5 '^ERROR' "$work/clean.log"; fail "the ports run on the clean RTL did not pass"; }
echo "clean RTL: ports passes"

# each fault must fail the run with the message of the check that it targets
while IFS='|' read -r name message; do
  run_bench "$name" ports "tests/faults/$name.patch"
  log=$work/$name.log
  [ $verdict = FAIL ] || fail "the ports run passed with $name"
  first=$(grep -m 1 -E "$message" "$log" || true)
  [ -n "$first" ] || { grep -m 5 '^ERROR' "$log"; fail "the ports run failed with $name, but not on: $message"; }
  echo "$name: $first"
done <<'EOF'
list_ready_after_last_list|s_hlist_tready high at edge
row_ready_at_tile_start|s_vrow_tready high at edge
drain_done_before_last_transfer|STATUS read taken at edge
drain_without_stage1|sent its first result row before its last
flag_clear_over_set|flag 3 reads 0 after a clear
flag_clear_one_edge_late|flag 3 reads 0 after a clear
stage1_done_with_updates_in_lanes|listed for a hyperedge whose degree is above its count, differs
degree_flag_at_next_start|FLAGS read taken at edge [0-9]+ gave [01]+, without
id_range_clear_over_set|flag 1 reads 0 after a clear
flags_clear_without_strobe|after writes without wstrb\[0\]
size_write_lost_at_start|s_vrow_tready high at edge
EOF
echo "each port check failed on its own fault, as it must"
