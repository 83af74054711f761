#!/usr/bin/env bash
# Referenced-bank step on a small design
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/vref
out=${BUILD:-build}/vref_test
rm -rf "$out"
mkdir -p "$out"
device=(--85k --package CABGA554 --speed 7 --seed 1)
passed=0
failed=0

pass() {
  echo "test_vref: $1"
  passed=$((passed + 1))
}

fail() {
  echo "test_vref: FAIL $1"
  failed=$((failed + 1))
}

# Run a command, logging it, and report a failure by name
step() {
  local name=$1 log=$2
  shift 2
  if "$@" > "$log" 2>&1; then
    return 0
  fi
  fail "$name (see $log)"
  return 1
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# Synthesize the design with LVDS outputs and the reference without them
echo "test_vref: synthesizing $cases/vref_small.sv"
for top in vref_small vref_reference; do
  step "synthesis of $top" "$out/$top.synth.log" \
    yosys -q -p "read_verilog -sv $cases/vref_small.sv; synth_ecp5 -top $top -json $out/$top.json" || finish
done

# Expect nextpnr to refuse the board standard beside the 2.5 V LVDS outputs
echo "test_vref: nextpnr on the board LPF"
if nextpnr-ecp5 "${device[@]}" --lpf $cases/vref_small.lpf --json "$out/vref_small.json" \
     --textcfg "$out/refused.config" -q -l "$out/refused.log" > /dev/null 2>&1; then
  fail "nextpnr accepted SSTL18_I in a 2.5 V bank, the referenced-bank step may be obsolete"
elif grep -q "incompatible IO voltages" "$out/refused.log"; then
  pass "nextpnr refuses SSTL18_I beside 2.5 V outputs"
else
  fail "nextpnr failed without its bank voltage message (see $out/refused.log)"
fi

# Place and route as LVCMOS25, set the referenced banks, pack and check
echo "test_vref: flow on the small design"
sed 's/IO_TYPE=SSTL18_I;/IO_TYPE=LVCMOS25 PULLMODE=NONE;/' $cases/vref_small.lpf > "$out/small_pnr.lpf"
if step "place and route of vref_small" "$out/small_pnr.out" \
     nextpnr-ecp5 "${device[@]}" --lpf "$out/small_pnr.lpf" --json "$out/vref_small.json" \
       --textcfg "$out/small.config" -l "$out/small_pnr.log" &&
   step "vref_config on vref_small" "$out/small_vref.log" \
     scripts/vref_config.py "$out/small.config" $cases/vref_small.lpf "$out/small_vref.config" &&
   step "packing with the step" "$out/small_vref_pack.log" \
     ecppack --input "$out/small_vref.config" --bit "$out/small_vref.bit" &&
   step "unpacking with the step" "$out/small_vref_unpack.log" \
     ecpunpack "$out/small_vref.bit" "$out/small_vref_unpacked.config"; then
  if scripts/check_vref.py "$out/small_vref_unpacked.config" $cases/vref_small.lpf > "$out/check_with.log" 2>&1; then
    pass "check_vref passes the image made with the step"
  else
    fail "check_vref rejects the image made with the step"
    sed 's/^/  /' "$out/check_with.log"
  fi
fi

# Reject the image made without the step
if step "packing without the step" "$out/small_pack.log" \
     ecppack --input "$out/small.config" --bit "$out/small.bit" &&
   step "unpacking without the step" "$out/small_unpack.log" \
     ecpunpack "$out/small.bit" "$out/small_unpacked.config"; then
  if scripts/check_vref.py "$out/small_unpacked.config" $cases/vref_small.lpf > "$out/check_without.log" 2>&1; then
    fail "check_vref passes the image made without the step"
  elif grep -q "BANK.VREF is OFF" "$out/check_without.log" &&
       grep -q "input-type bits .* differ" "$out/check_without.log"; then
    pass "check_vref rejects the image made without the step"
  else
    fail "check_vref rejects the image made without the step for another reason"
    sed 's/^/  /' "$out/check_without.log"
  fi
fi

# Compare the step with what nextpnr writes for SSTL18_I in 1.8 V banks. Only the VCCIO
# setting may differ.
echo "test_vref: step against nextpnr's own referenced banks"
grep -v '"link' $cases/vref_small.lpf > "$out/reference.lpf"
sed 's/IO_TYPE=SSTL18_I;/IO_TYPE=LVCMOS25 PULLMODE=NONE;/' "$out/reference.lpf" > "$out/reference_pnr.lpf"
if step "nextpnr on the reference at 1.8 V" "$out/reference_native.out" \
     nextpnr-ecp5 "${device[@]}" --lpf "$out/reference.lpf" --json "$out/vref_reference.json" \
       --textcfg "$out/reference_native.config" -l "$out/reference_native.log" &&
   step "place and route of the reference as LVCMOS25" "$out/reference_pnr.out" \
     nextpnr-ecp5 "${device[@]}" --lpf "$out/reference_pnr.lpf" --json "$out/vref_reference.json" \
       --textcfg "$out/reference.config" -l "$out/reference_pnr.log" &&
   step "vref_config on the reference" "$out/reference_vref.log" \
     scripts/vref_config.py "$out/reference.config" "$out/reference.lpf" "$out/reference_vref.config"; then
  sed 's/^enum: BANK.VCCIO 1V8$/enum: BANK.VCCIO 2V5/' "$out/reference_native.config" > "$out/reference_expected.config"
  if diff "$out/reference_expected.config" "$out/reference_vref.config" > "$out/reference.diff"; then
    pass "the step writes nextpnr's own settings, VCCIO apart"
  else
    fail "the step differs from nextpnr's own settings"
    head -20 "$out/reference.diff" | sed 's/^/  /'
  fi

  # Refuse a configuration whose inputs are not placed as LVCMOS25
  if scripts/vref_config.py "$out/reference_native.config" "$out/reference.lpf" "$out/refused_vref.config" \
       > "$out/refused_vref.log" 2>&1; then
    fail "vref_config accepts inputs already on SSTL18_I"
  elif grep -q "INPUT_LVCMOS25 expected" "$out/refused_vref.log" && [ ! -e "$out/refused_vref.config" ]; then
    pass "vref_config refuses inputs not placed as LVCMOS25 and writes nothing"
  else
    fail "vref_config refuses inputs not placed as LVCMOS25 without its message"
  fi
fi

finish
