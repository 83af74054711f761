# Core: lint, unit test and out-of-context timing

CORE_BUILD := build/core
CORE_RTL := rtl/merger_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_bus.sv \
            rtl/core/cal_ram.sv rtl/core/core_calib.sv rtl/core/core_sums.sv rtl/core/core_sort.sv \
            rtl/core/cordic.sv rtl/core/core_regs.sv rtl/core/core.sv
CORE_SEED ?= 1
CORE_JOBS ?= 4
CORE_PRE_PLACE ?= constraints/core_dsp.py

.PHONY: core-lint core-test core-model-test core-ooc

core-lint:
	@mkdir -p $(CORE_BUILD)
	verilator --lint-only -Wall --top-module core $(CORE_RTL)
	iverilog -g2012 -Wall -s core -o $(CORE_BUILD)/lint.vvp $(CORE_RTL)
	yosys -q -p "read_slang --top core $(CORE_RTL); hierarchy -check -top core"

core-test:
	@mkdir -p $(CORE_BUILD)
	iverilog -g2012 -Wall -Wno-timescale -s tb_core -o $(CORE_BUILD)/tb_core.vvp $(CORE_RTL) tb/core/tb_core.sv
	vvp -n $(CORE_BUILD)/tb_core.vvp | grep -v '\$$finish called' | tee $(CORE_BUILD)/tb_core.log
	@tail -n 1 $(CORE_BUILD)/tb_core.log | grep -q '^[0-9]* passed, 0 failed$$'

# Records against the reference model through DPI-C, under Verilator
CORE_MODEL_BUILD ?= $(CORE_BUILD)/model_tb

core-model-test: model-lib
	@mkdir -p $(CORE_MODEL_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j $(CORE_JOBS) --top-module tb_core_model \
	  -Mdir $(CORE_MODEL_BUILD)/obj -o tb_core_model $(CORE_RTL) tb/core/tb_core_model.sv $(abspath $(MODEL_LIBRARY)) \
	  > $(CORE_MODEL_BUILD)/build.log
	$(CORE_MODEL_BUILD)/obj/tb_core_model | grep -v '^- ' | tee $(CORE_MODEL_BUILD)/run.log
	@tail -n 1 $(CORE_MODEL_BUILD)/run.log | grep -q '^[0-9]* passed, 0 failed$$'

# Out-of-context targets, a third above the operating clocks
$(CORE_BUILD)/clocks.py:
	@mkdir -p $(@D)
	printf 'ctx.addClock("clk_core", 120.0)\nctx.addClock("clk_eth", 187.5)\n' > $@

# Fails when either clock misses its target or a figure is missing from the log
core-ooc: $(CORE_BUILD)/clocks.py
	yosys -q -l $(CORE_BUILD)/synth.log -p "read_slang --top core $(CORE_RTL); synth_ecp5 -nowidelut -top core -json $(CORE_BUILD)/core.json"
	rm -f $(CORE_BUILD)/pnr.log $(CORE_BUILD)/report.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $(CORE_SEED) \
	  --json $(CORE_BUILD)/core.json --pre-pack $(CORE_BUILD)/clocks.py --pre-place $(CORE_PRE_PLACE) \
	  --report $(CORE_BUILD)/report.json -l $(CORE_BUILD)/pnr.log > /dev/null 2>&1; \
	status=$$?; \
	for cell in TRELLIS_COMB TRELLIS_FF DP16KD MULT18X18D; do \
	  grep -E "^Info:[[:space:]]+$$cell:" $(CORE_BUILD)/pnr.log || { echo "core-ooc: no $$cell figure"; exit 1; }; \
	done; \
	grep -E "Max frequency for clock" $(CORE_BUILD)/pnr.log | tail -n 2 | grep . || { echo "core-ooc: no frequency figures"; exit 1; }; \
	exit $$status
