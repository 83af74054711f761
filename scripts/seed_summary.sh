#!/usr/bin/env bash
# Summary of the place-and-route seeds
# usage: seed_summary.sh BUILD_DIR COMMITTED_SEED OTHER_SEED...
set -uo pipefail

build=$1
shift
committed=$1
passed=0
failed=0
others_passed=0

for seed in "$@"; do
  status_file=$build/pnr-seed-$seed.status
  if [ -f "$status_file" ] && [ "$(cat "$status_file")" = 0 ]; then
    result=met
    passed=$((passed + 1))
    [ "$seed" != "$committed" ] && others_passed=$((others_passed + 1))
  else
    result=FAILED
    failed=$((failed + 1))
  fi
  echo "seed $seed: $result"
  grep -E "^timing_report: " "$build/pnr-seed-$seed.out" 2>/dev/null | sed 's/^/  /'
done

echo "$passed passed, $failed failed"
committed_status=$(cat "$build/pnr-seed-$committed.status" 2>/dev/null || echo missing)
if [ "$committed_status" != 0 ]; then
  echo "seeds: the committed seed $committed fails"
  exit 1
fi
if [ "$others_passed" -eq 0 ]; then
  echo "seeds: no other seed meets timing"
  exit 1
fi
