#!/usr/bin/env bash
# Protocol model runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${PROTO_BUILD:-$root/build/proto}
limit=${PROTO_TIMEOUT:-300}
cflags="-O2 -mcx16"
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "error: $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

passed=0
failed=0

# Build and run one variant, then compare its outcome with the expected one
check() {
  local name=$1 model=$2 edit=$3 expect=$4
  local source=$out/$name.m log=$out/$name.log

  echo "model $name: building"
  if ! sed -e "$edit" "$root/proto/$model" > "$source" \
      || ! grep -q . "$source" \
      || ! rumur --deadlock-detection stuck --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1 \
      || ! cc $cflags -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "model $name: FAIL (build, see $out/$name.rumur.log and $out/$name.cc.log)"
    failed=$((failed + 1))
    return
  fi

  # Run a broken variant on one thread so that it stops at its shortest counterexample
  local threads=()
  [ "$expect" = pass ] || threads=(--threads 1)

  echo "model $name: running (limit ${limit} s)"
  local start=$SECONDS status=0
  timeout "$limit" "$out/$name" --colour off "${threads[@]}" > "$log" 2>&1 || status=$?
  local elapsed=$((SECONDS - start))
  local states rules
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$log" | tail -1)
  rules=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\2/p' "$log" | tail -1)

  if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL (time-out after ${limit} s)"
    failed=$((failed + 1))
    return
  fi
  if [ -z "$states" ]; then
    echo "model $name: FAIL (no state count in $log, exit $status)"
    failed=$((failed + 1))
    return
  fi

  local found
  found=$(grep -m1 -E '^[[:space:]]*(Assertion failed|Invariant .* failed|liveness property .* violated|deadlock)' "$log" | sed 's/^[[:space:]]*//')
  echo "model $name: $states states, $rules rules fired, ${elapsed} s"

  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && [ -z "$found" ]; then
      echo "model $name: PASS (no error found)"
      passed=$((passed + 1))
    else
      echo "model $name: FAIL (${found:-exit $status})"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q -E "$expect" <<< "$found"; then
      echo "model $name: PASS (counterexample: ${found##*: })"
      passed=$((passed + 1))
    else
      echo "model $name: FAIL (expected \"$expect\", got ${found:-exit $status})"
      failed=$((failed + 1))
    fi
  fi
}

check slot          slot.m     's/^  FLAW: 0;/  FLAW: 0;/' pass
check slot_learn    slot.m     's/^  FLAW: 0;/  FLAW: 1;/' "records did not recover|good record carries data"
check slot_recheck  slot.m     's/^  FLAW: 0;/  FLAW: 2;/' "good record carries data of another crossing or orbit"
check slot_unlock   slot.m     's/^  FLAW: 0;/  FLAW: 3;/' "records did not recover after the last fault"
check slot_confirm  slot.m     's/^  FLAW: 0;/  FLAW: 4;/' "good record carries data of another crossing or orbit"
check reg           regproto.m 's/^  FLAW: 0;/  FLAW: 0;/' pass
check reg_sessions  regproto.m 's/^  FLAW: 0;/  FLAW: 1;/' "host request rejected as old|response of another request"
check reg_lifetime  regproto.m 's/^  LIFE: 2;/  LIFE: 3;/' "request executed twice"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
