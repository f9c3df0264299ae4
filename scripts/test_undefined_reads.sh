#!/bin/bash
set -euo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "test_undefined_reads FAIL: $*"
  exit 1
}

[ -n "${LINT_RUN:-}" ] || fail "no lint command in LINT_RUN"
[ -n "${UNDEFINED_READ:-}" ] || fail "no message for a read past an array's end in UNDEFINED_READ"

# lint of a copy of the sources with a read past the row pool's end
cp -r rtl tb design.json "$work"
patch -s -p1 -d "$work" < tests/faults/pool_read_past_end.patch || fail "the patch does not apply"
(cd "$work" && eval "$LINT_RUN") > "$work/lint.log" 2>&1 || { tail -n 20 "$work/lint.log"; fail "lint did not run"; }
found=$(grep -cF "$UNDEFINED_READ" "$work/lint.log" || true)
[ "$found" -gt 0 ] || { tail -n 20 "$work/lint.log"; fail "lint did not report the read past the pool's end"; }
echo "pool_read_past_end: lint reports $found read(s) past an array's end, which fail the lint step"
