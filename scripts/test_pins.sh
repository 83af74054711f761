#!/usr/bin/env bash
# Pin checker on the committed LPF and on broken copies of it
set -uo pipefail
cd "$(dirname "$0")/.."

lpf=constraints/merger.lpf
out=${BUILD:-build}/top/pin_cases
mkdir -p "$out"
passed=0
failed=0

# Accept the committed LPF
echo "test_pins: committed LPF"
if scripts/check_pins.py "$lpf" > "$out/committed.log" 2>&1; then
  echo "test_pins: committed LPF passes"
  passed=$((passed + 1))
else
  echo "test_pins: FAIL committed LPF rejected"
  cat "$out/committed.log"
  failed=$((failed + 1))
fi

# Reject every broken copy with its own message
for case_file in tests/cases/pins/*.sed; do
  name=$(basename "$case_file" .sed)
  expect=$(sed -n 's/^# expect: //p' "$case_file")
  sed -f "$case_file" "$lpf" > "$out/$name.lpf"
  if cmp -s "$lpf" "$out/$name.lpf"; then
    echo "test_pins: FAIL $name changes nothing"
    failed=$((failed + 1))
    continue
  fi
  if scripts/check_pins.py "$out/$name.lpf" > "$out/$name.log" 2>&1; then
    echo "test_pins: FAIL $name was accepted"
    failed=$((failed + 1))
  elif grep -qF -- "$expect" "$out/$name.log"; then
    echo "test_pins: $name rejected as expected"
    passed=$((passed + 1))
  else
    echo "test_pins: FAIL $name rejected without '$expect'"
    sed 's/^/  /' "$out/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
