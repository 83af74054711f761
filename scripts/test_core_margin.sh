#!/usr/bin/env bash
# clk_core margin check on written reports
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/core_margin
out=${BUILD:-build}/core_margin_test
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Run the check, compare its status with the expected one and, for a failure, find its reason
source scripts/expect_check.sh
expect() { expect_check test_core_margin check_core_margin.py "$@"; }

# Derive the other report sets from the one of run 36
derive() {
  local name=$1 seed=$2 program=$3
  mkdir -p "$out/$name"
  cp -r $cases/run36/seed* "$out/$name/"
  python3 -c "import json, sys; path = sys.argv[1]; report = json.load(open(path)); $program
json.dump(report, open(path, 'w'))" "$out/$name/seed$seed/report.json"
}
derive met 4 "report['fmax']['clk_core']['achieved'] = 95.0"
derive global_name 4 "report['fmax']['\$glbnet\$clk_core'] = report['fmax'].pop('clk_core')"
derive no_core 2 "del report['fmax']['clk_core']"
derive no_fmax 3 "del report['fmax']"
derive no_figure 1 "del report['fmax']['clk_core']['achieved']"
mkdir -p "$out/no_report" && cp -r $cases/run36/seed1 $cases/run36/seed2 $cases/run36/seed3 "$out/no_report/"
mkdir -p "$out/unreadable" && cp -r $cases/run36/seed* "$out/unreadable/" && echo '{"fmax": ' > "$out/unreadable/seed2/report.json"

expect run36 fail "FAIL seed 4: clk_core 89.77 MHz, below 95 MHz" $cases/run36 1 2 3 4
expect run36_seeds_1_to_3 pass "" $cases/run36 1 2 3
expect met pass "" "$out/met" 1 2 3 4
expect global_name fail "FAIL seed 4: clk_core 89.77 MHz" "$out/global_name" 1 2 3 4
expect no_core fail "FAIL seed 2: clk_core is missing" "$out/no_core" 1 2 3 4
expect no_fmax fail "FAIL seed 3: the report .* has no fmax section" "$out/no_fmax" 1 2 3 4
expect no_figure fail "FAIL seed 1: unparsed clk_core entry" "$out/no_figure" 1 2 3 4
expect no_report fail "FAIL seed 4: no report" "$out/no_report" 1 2 3 4
expect unreadable fail "FAIL seed 2: unreadable report" "$out/unreadable" 1 2 3 4

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
