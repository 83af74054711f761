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
source scripts/expect_check.sh
expect() { expect_check test_crossings check_crossings.py "$@"; }

# Derive the bad tables from the routed one
awk -F '\t' -v OFS='\t' '$3 == "crossing mark" { $4 = "4.500" } { print }' $cases/routed.tsv > "$out/mark_late.tsv"
awk -F '\t' '$3 != "crossing mark"' $cases/routed.tsv > "$out/no_mark.tsv"
awk -F '\t' -v OFS='\t' '$3 == "half-cycle sampler" { $4 = "5.900" } { print }' $cases/routed.tsv > "$out/half_cycle_late.tsv"
awk -F '\t' '$3 != "half-cycle sampler"' $cases/routed.tsv > "$out/no_half_cycle.tsv"
awk -F '\t' -v OFS='\t' '$3 == "same-edge hold" && $7 ~ /link_seen/ { $4 = "0.440" } { print }' $cases/routed.tsv \
  > "$out/link_seen_early.tsv"

expect routed pass "" $cases/routed.tsv $bounds
expect mark_late fail "FAIL clk_core -> clk_link crossing mark 4.50 ns .* over its bound 3.6 ns" "$out/mark_late.tsv" $bounds
expect mark_missing fail "FAIL clk_core -> clk_link crossing mark has no routed row" "$out/no_mark.tsv" $bounds
expect half_cycle_late fail "FAIL clk_bunch -> clk_core half-cycle sampler 5.90 ns .* over its bound 5.7 ns" \
  "$out/half_cycle_late.tsv" $bounds
expect half_cycle_missing fail "FAIL clk_bunch -> clk_core half-cycle sampler has no routed row" "$out/no_half_cycle.tsv" $bounds
expect sampler_early fail "FAIL clk_link -> clk_core same-edge hold 0.44 ns .* below its bound 0.5 ns" \
  "$out/link_seen_early.tsv" $bounds
expect rising_edge_sampler fail "FAIL clk_bunch -> clk_core same-edge hold 0.44 ns .* is not a listed crossing" \
  $cases/routed_seed1.tsv $bounds
expect gray_over_period fail "FAIL clk_eth -> clk_core Gray pointer bound 12.5 ns exceeds the smaller clock period, 8.00 ns" \
  $cases/routed.tsv $cases/bounds_gray_over.tsv
expect clock_without_frequency fail "FAIL clk_eth_rx -> clk_eth Gray pointer bound 8.0 ns, no frequency of clk_eth_rx" \
  $cases/routed.tsv $bounds --lpf constraints/merger.lpf
expect report_half_cycle pass "" $cases/routed.tsv $bounds --report $cases/report_half_cycle.json
expect report_half_cycle_longer fail "FAIL clk_bunch -> clk_core (falling edge): nextpnr reports 1.50 ns, the routed table 1.06 ns" \
  $cases/routed.tsv $bounds --report $cases/report_half_cycle_longer.json
expect no_table fail "FAIL cannot read routed table" $cases/absent.tsv $bounds

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
