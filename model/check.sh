#!/bin/sh
set -eu

model=$1
dir=$2
name=$3
expect=$4
shift 4

mkdir -p "$dir"
cp "$model" "$dir/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: .*;" "$dir/$name.m"; then
    echo "$name: FAIL, no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$dir/$name.m"
done

# one thread where a counterexample is expected, so that the search is breadth first and the trace is the shortest
threads=2
if [ "$expect" != pass ]; then
  threads=1
fi
rumur --quiet --threads "$threads" --deadlock-detection stuck "$dir/$name.m" --output "$dir/$name.c"
gcc -std=c11 -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread

start=$(date +%s%N)
status=0
timeout 300 "$dir/$name" > "$dir/$name.log" 2>&1 || status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s%N)" 'BEGIN { printf "%.1f", (end - start) / 1e9 }')
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$dir/$name.log")

# a time-out or a crash is never taken as the expected result
if [ "$status" -gt 1 ]; then
  echo "$name: FAIL, verifier exit status $status after $seconds s, see $dir/$name.log"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$dir/$name.log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, error found, see $dir/$name.log"
  exit 1
fi

if [ "$status" -eq 1 ] && grep -qF "$expect" "$dir/$name.log"; then
  echo "$name: counterexample as expected ($expect), $states states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\", see $dir/$name.log"
exit 1
