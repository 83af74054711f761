#!/usr/bin/env bash
# Input window check on written tables
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/window
out=${BUILD:-build}/window_test
mkdir -p "$out"
passed=0
failed=0

# Run the check on one table and compare its status with the expected one
expect() {
  local name=$1 outcome=$2 routed=$3 bounds=$4 status=0
  scripts/check_input_window.py "$routed" "$bounds" > "$out/$name.log" 2>&1 || status=$?
  if { [ "$outcome" = pass ] && [ "$status" -eq 0 ]; } || { [ "$outcome" = fail ] && [ "$status" -eq 1 ]; }; then
    echo "test_input_window: $name gave status $status as expected"
    passed=$((passed + 1))
  else
    echo "test_input_window: FAIL $name gave status $status, expected to $outcome (see $out/$name.log)"
    failed=$((failed + 1))
  fi
}

expect routed pass $cases/routed.tsv constraints/input_window.tsv
expect tight_bound fail $cases/routed.tsv $cases/bounds_tight.tsv
expect missing_register fail $cases/routed_missing.tsv constraints/input_window.tsv
expect wrong_clock fail $cases/routed_clock.tsv constraints/input_window.tsv
expect data_ahead_of_clock fail $cases/routed_early.tsv constraints/input_window.tsv
expect short_line fail $cases/routed_short.tsv constraints/input_window.tsv
expect no_table fail $cases/absent.tsv constraints/input_window.tsv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
