#!/usr/bin/env bash
# Lint the RTL with Verilator, slang and Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

top=${LINT_TOP:-merger_top}
out=${BUILD:-build}/lint
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
failures=0

# Check the file list is current
scripts/rtl_files.sh > "$out/files.f"
if ! diff -q rtl/files.f "$out/files.f" >/dev/null; then
  echo "lint: rtl/files.f is out of date (make rtl-files)"
  failures=$((failures + 1))
fi
mapfile -t files < rtl/files.f

# Verilator, vendor cells as black boxes
cat > "$out/cells.vlt" <<VLT
\`verilator_config
lint_off -file "$cells"
VLT
echo "lint: verilator -Wall, top $top"
if verilator --lint-only -Wall --top-module "$top" "$out/cells.vlt" "$cells" "${files[@]}" \
     > "$out/verilator.log" 2>&1; then
  echo "lint: verilator passed"
else
  echo "lint: verilator FAILED"; grep -E '^%(Error|Warning)' "$out/verilator.log" | head -40
  failures=$((failures + 1))
fi

# Slang through yosys
echo "lint: slang, top $top"
if yosys -q -l "$out/slang.log" -p "read_verilog -lib -specify +/ecp5/cells_bb.v; read_slang --top $top ${files[*]}; hierarchy -check -top $top" \
     > /dev/null 2>&1; then
  echo "lint: slang passed"
else
  echo "lint: slang FAILED"; grep -iE 'error|warning' "$out/slang.log" | head -40
  failures=$((failures + 1))
fi

# Icarus
echo "lint: iverilog -g2012, top $top"
if iverilog -g2012 -Wall -s "$top" -o "$out/icarus.vvp" "$cells" "${files[@]}" > "$out/icarus.log" 2>&1 \
   && ! grep -v "$cells" "$out/icarus.log" | grep -qiE 'warning|error'; then
  echo "lint: iverilog passed"
else
  echo "lint: iverilog FAILED"; grep -v "$cells" "$out/icarus.log" | head -40
  failures=$((failures + 1))
fi

echo "$((3 - (failures > 3 ? 3 : failures))) passed, $failures failed"
exit $((failures > 0))
