#!/usr/bin/env bash
# Run a flow stage when its inputs change
# usage: run_stage.sh OUTPUT INPUT... -- COMMAND...
set -euo pipefail

output=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "run_stage: no command for $output" >&2
  exit 2
fi
shift

# Key the output on the content of its inputs and on the command
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "run_stage: missing input $input for $output" >&2
    exit 1
  fi
done
key=$( { sha256sum "${inputs[@]}"; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)
stamp=$output.inputs.sha256

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "run_stage: $output is up to date"
  exit 0
fi

echo "run_stage: building $output"
rm -f "$stamp"
mkdir -p "$(dirname "$output")"
"$@"
if [ ! -f "$output" ]; then
  echo "run_stage: $output was not written" >&2
  exit 1
fi
echo "$key" > "$stamp"
