#!/usr/bin/env bash
# Register bus route check on written tables
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/boundary
bounds=constraints/boundary_routes.tsv
out=${BUILD:-build}/boundary_test
mkdir -p "$out"
passed=0
failed=0

# Run the check on one table and compare its status with the expected one
expect() {
  local name=$1 outcome=$2 status=0
  shift 2
  scripts/check_boundary_routes.py "$@" > "$out/$name.log" 2>&1 || status=$?
  if { [ "$outcome" = pass ] && [ "$status" -eq 0 ]; } || { [ "$outcome" = fail ] && [ "$status" -eq 1 ]; }; then
    echo "test_boundary_routes: $name gave status $status as expected"
    passed=$((passed + 1))
  else
    echo "test_boundary_routes: FAIL $name gave status $status, expected to $outcome (see $out/$name.log)"
    failed=$((failed + 1))
  fi
}

# Derive the bad tables from the routed one
head -n 40 $cases/routed.tsv > "$out/truncated.tsv"
awk -F '\t' -v OFS='\t' '$1 == 5 && $2 == "return-answer" { $3 = "8.120" } { print }' $cases/routed.tsv > "$out/over.tsv"
awk -F '\t' -v OFS='\t' '$1 == 2 && $2 == "far-node" { NF = 6 } { print }' $cases/routed.tsv > "$out/short.tsv"
awk -F '\t' -v OFS='\t' '$1 == 7 && $2 == "group-reg" { $4 = "n/a" } { print }' $cases/routed.tsv > "$out/unparsed.tsv"
awk -F '\t' -v OFS='\t' '$1 == 0 && $2 == "unit_status-far" { $5 = 0 } { print }' $cases/routed.tsv > "$out/no_endpoint.tsv"
{ cat $cases/routed.tsv; grep -P '^3\tnode-select\t' $cases/routed.tsv; } > "$out/duplicate.tsv"
sed 's/^6\tfar-node\t/6\tfar-nodes\t/' $cases/routed.tsv > "$out/renamed_hop.tsv"

expect routed pass $cases/routed.tsv $bounds
expect truncated fail "$out/truncated.tsv" $bounds
expect over_bound fail "$out/over.tsv" $bounds
expect short_line fail "$out/short.tsv" $bounds
expect unparsed_figure fail "$out/unparsed.tsv" $bounds
expect no_endpoint fail "$out/no_endpoint.tsv" $bounds
expect duplicate_row fail "$out/duplicate.tsv" $bounds
expect renamed_hop fail "$out/renamed_hop.tsv" $bounds
expect no_table fail $cases/absent.tsv $bounds
expect report_elsewhere pass $cases/routed.tsv $bounds --report $cases/report_longer.json
expect report_same_path pass $cases/routed.tsv $bounds --report $cases/report_same.json
expect report_shorter fail $cases/routed.tsv $bounds --report $cases/report_shorter.json
expect report_disagrees fail $cases/routed.tsv $bounds --report $cases/report_disagree.json
expect report_without_paths fail $cases/routed.tsv $bounds --report $cases/report_empty.json

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
