#!/usr/bin/env bash
# the gate passes on the routed log and fails on copies with a violation, a negative slack or a lost line
set -euo pipefail
log=${1:-build/hexham_hae/logs/eco.log}
stage=${2:-eco}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
: > "$scratch/pending"

python3 scripts/flow_gate.py "$log" "$stage" "$scratch/pending"

# an ECO that repaired nothing takes the router's figures from the routed log beside it
sed 's/Number of violations = [0-9]*\./Number of violations = 3./' "$log" > "$scratch/violations.log"
sed 's/Number of violations = [0-9]*\./Number of violations = 3./' "$(dirname "$log")/route.log" > "$scratch/route.log"
sed "s/^$stage: setup worst slack [-0-9.]* ps/$stage: setup worst slack -12.5 ps/" "$log" > "$scratch/setup.log"
grep -v "^$stage: hold worst slack" "$log" > "$scratch/no_hold.log"
for bad in violations setup no_hold; do
  if python3 scripts/flow_gate.py "$scratch/$bad.log" "$stage" "$scratch/pending"; then
    echo "test_flow_gate: $bad was not caught"
    exit 1
  fi
done

echo "flow_router_violations  a listed miss passes" > "$scratch/pending"
python3 scripts/flow_gate.py "$scratch/violations.log" "$stage" "$scratch/pending"
echo "test_flow_gate: passed"
