#!/usr/bin/env bash
# Run a command and keep its wall time
# usage: timed.sh SECONDS_FILE COMMAND...
set -uo pipefail

file=$1
shift
rm -f "$file"
start=$(date +%s)
"$@"
status=$?
echo $(($(date +%s) - start)) > "$file"
exit $status
