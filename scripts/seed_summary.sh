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
over_time=0

# Each seed should place and route within an hour on the build host
time_bar=3600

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
  grep -E "^(pnr_time|timing_report|check_input_window): |^check_boundary_routes: (worst hop|FAIL)" \
    "$build/pnr-seed-$seed.out" 2>/dev/null | sed 's/^/  /'

  # Compare placement and routing with the time bar
  times=$(sed -n 's/^pnr_time: .* placement \([0-9]*\) s, routing \([0-9]*\) s$/\1 \2/p' "$build/pnr-seed-$seed.out" 2>/dev/null | tail -1)
  if [ -z "$times" ]; then
    echo "  seed $seed: no placement and routing time"
    over_time=$((over_time + 1))
  elif [ $(( ${times% *} + ${times#* } )) -gt $time_bar ]; then
    echo "  seed $seed: placement and routing took $(( ${times% *} + ${times#* } )) s, over $time_bar s"
    over_time=$((over_time + 1))
  fi
done

echo "$passed passed, $failed failed"
echo "$over_time of $# seeds over the time bar of $time_bar s or without a time"
committed_status=$(cat "$build/pnr-seed-$committed.status" 2>/dev/null || echo missing)
if [ "$committed_status" != 0 ]; then
  echo "seeds: the committed seed $committed fails"
  exit 1
fi
if [ "$others_passed" -eq 0 ]; then
  echo "seeds: no other seed meets timing"
  exit 1
fi
