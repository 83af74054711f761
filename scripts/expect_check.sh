# Shared by the tests of the routed-table and report checks. Sourced, not run.
# expect_check TEST CHECK NAME OUTCOME REASON ARGS... runs scripts/CHECK with ARGS into
# $out/NAME.log and counts the result in the caller's passed and failed. An outcome of pass needs
# status 0; an outcome of fail needs status 1 and a line of the log that matches REASON.
expect_check() {
  local test=$1 check=$2 name=$3 outcome=$4 reason=$5 status=0
  shift 5
  echo "$test: $name: $check $*"
  "scripts/$check" "$@" > "$out/$name.log" 2>&1 || status=$?
  if [ "$outcome" = pass ] && [ "$status" -eq 0 ]; then
    echo "$test: $name passed as expected: $(tail -n 1 "$out/$name.log")"
    passed=$((passed + 1))
  elif [ "$outcome" = fail ] && [ "$status" -eq 1 ] && grep -q -- "$reason" "$out/$name.log"; then
    echo "$test: $name failed as expected: $(grep -m 1 -- "$reason" "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "$test: FAIL $name gave status $status, expected to $outcome${reason:+ with '$reason'} (see $out/$name.log)"
    failed=$((failed + 1))
  fi
}
