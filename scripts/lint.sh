#!/usr/bin/env bash
# Lint the RTL with Verilator, slang and Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

top=${LINT_TOP:-merger_top}
out=${BUILD:-build}/lint
mkdir -p "$out"
failures=0

# Check the file list is current
scripts/rtl_files.sh > "$out/files.f"
if ! diff -q rtl/files.f "$out/files.f" >/dev/null; then
  echo "lint: rtl/files.f is out of date (make rtl-files)"
  failures=$((failures + 1))
fi
mapfile -t files < rtl/files.f

# Give the RTL the cell models' time unit
printf '`timescale 1ns / 1ps\n' > "$out/timescale.sv"

# Verilator, vendor cells from the behavioural models
echo "lint: verilator -Wall, top $top"
if verilator --lint-only -Wall --timing --top-module "$top" sim/ecp5/lint.vlt -y sim/ecp5 "$out/timescale.sv" "${files[@]}" \
     > "$out/verilator.log" 2>&1; then
  echo "lint: verilator passed"
else
  echo "lint: verilator FAILED"; grep -E '^%(Error|Warning)' "$out/verilator.log" | head -40
  failures=$((failures + 1))
fi

# Slang through yosys
echo "lint: slang, top $top"
datdir=$(yosys-config --datdir)/ecp5
if yosys -q -l "$out/slang.log" -p "read_slang --allow-lib-module-redef -v $datdir/cells_bb.v -v $datdir/cells_sim.v -I $datdir --top $top ${files[*]}; hierarchy -check -top $top" \
     > /dev/null 2>&1; then
  echo "lint: slang passed"
else
  echo "lint: slang FAILED"; grep -iE 'error|warning' "$out/slang.log" | head -40
  failures=$((failures + 1))
fi

# Icarus
echo "lint: iverilog -g2012, top $top"
if iverilog -g2012 -Wall -Wno-timescale -s "$top" -o "$out/icarus.vvp" -y sim/ecp5 "${files[@]}" > "$out/icarus.log" 2>&1 \
   && ! grep -v '^sim/ecp5/' "$out/icarus.log" | grep -qiE 'warning|error'; then
  echo "lint: iverilog passed"
else
  echo "lint: iverilog FAILED"; grep -v '^sim/ecp5/' "$out/icarus.log" | head -40
  failures=$((failures + 1))
fi

echo "$((3 - (failures > 3 ? 3 : failures))) passed, $failures failed"
exit $((failures > 0))
