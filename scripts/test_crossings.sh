#!/usr/bin/env bash
# Clock crossing check on written tables
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/crossings
bounds=constraints/crossings.tsv
out=${BUILD:-build}/crossings_test
mkdir -p "$out"
passed=0
failed=0

# Run the check, compare its status with the expected one and, for a failure, find its reason
expect() {
  local name=$1 outcome=$2 reason=$3 status=0
  shift 3
  echo "test_crossings: $name: check_crossings.py $*"
  scripts/check_crossings.py "$@" > "$out/$name.log" 2>&1 || status=$?
  if [ "$outcome" = pass ] && [ "$status" -eq 0 ]; then
    echo "test_crossings: $name passed as expected: $(tail -n 1 "$out/$name.log")"
    passed=$((passed + 1))
  elif [ "$outcome" = fail ] && [ "$status" -eq 1 ] && grep -q -- "$reason" "$out/$name.log"; then
    echo "test_crossings: $name failed as expected: $(grep -m 1 -- "$reason" "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "test_crossings: FAIL $name gave status $status, expected to $outcome${reason:+ with '$reason'} (see $out/$name.log)"
    failed=$((failed + 1))
  fi
}

expect routed pass "" $cases/routed.tsv $bounds
expect mark_late fail "FAIL clk_core -> clk_link crossing mark 4.50 ns .* over its bound 3.6 ns" \
  $cases/routed_mark_late.tsv $bounds
expect mark_missing fail "FAIL clk_core -> clk_link crossing mark has no routed row" $cases/routed_no_mark.tsv $bounds
expect sampler_early fail "FAIL clk_bunch -> clk_core same-edge hold 0.44 ns .* below its bound 0.5 ns" \
  $cases/routed_seed1.tsv $bounds
expect gray_over_period fail "FAIL clk_eth -> clk_core Gray pointer bound 12.5 ns exceeds the smaller clock period, 8.00 ns" \
  $cases/routed.tsv $cases/bounds_gray_over.tsv
expect clock_without_frequency fail "FAIL clk_eth_rx -> clk_eth Gray pointer bound 8.0 ns, no frequency of clk_eth_rx" \
  $cases/routed.tsv $bounds --lpf constraints/merger.lpf
expect no_table fail "FAIL cannot read routed table" $cases/absent.tsv $bounds

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
