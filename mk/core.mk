# Core: lint, unit test and out-of-context timing

CORE_BUILD := build/core
CORE_RTL := rtl/merger_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/cdc_bus.sv \
            rtl/core/cal_ram.sv rtl/core/core_calib.sv rtl/core/core_sums.sv rtl/core/core_sort.sv \
            rtl/core/cordic.sv rtl/core/core_regs.sv rtl/core/core.sv
CORE_OOC_RTL := $(CORE_RTL) rtl/core/core_ooc.sv
CORE_SEED ?= 1
CORE_JOBS ?= 4
CORE_PRE_PLACE ?= constraints/core_dsp.py

.PHONY: core-lint core-test core-model-test core-ooc core-ooc-seeds

core-lint:
	@mkdir -p $(CORE_BUILD)
	verilator --lint-only -Wall --top-module core $(CORE_RTL)
	iverilog -g2012 -Wall -s core -o $(CORE_BUILD)/lint.vvp $(CORE_RTL)
	yosys -q -p "read_slang --top core $(CORE_RTL); hierarchy -check -top core"
	verilator --lint-only -Wall --top-module core_ooc $(CORE_OOC_RTL)

core-test:
	@mkdir -p $(CORE_BUILD)
	iverilog -g2012 -Wall -Wno-timescale -s tb_core -o $(CORE_BUILD)/tb_core.vvp $(CORE_RTL) tb/core/tb_core.sv
	vvp -n $(CORE_BUILD)/tb_core.vvp | grep -v '\$$finish called' | tee $(CORE_BUILD)/tb_core.log
	@tail -n 1 $(CORE_BUILD)/tb_core.log | grep -q '^[0-9]* passed, 0 failed$$'

# Records against the reference model through DPI-C, under Verilator, in both record layouts
CORE_MODEL_BUILD ?= $(CORE_BUILD)/model_tb
CORE_MODEL_SEED ?= 1

core-model-test: model-lib
	@mkdir -p $(CORE_MODEL_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j $(CORE_JOBS) --top-module tb_core_model \
	  -Mdir $(CORE_MODEL_BUILD)/obj -o tb_core_model $(CORE_RTL) tb/core/tb_core_model.sv $(abspath $(MODEL_LIBRARY)) \
	  > $(CORE_MODEL_BUILD)/build.log 2>&1 || { tail -n 20 $(CORE_MODEL_BUILD)/build.log; exit 1; }
	$(CORE_MODEL_BUILD)/obj/tb_core_model +verilator+seed+$(CORE_MODEL_SEED) | grep -v '^- ' | tee $(CORE_MODEL_BUILD)/run.log
	@tail -n 1 $(CORE_MODEL_BUILD)/run.log | grep -q '^[0-9]* passed, 0 failed$$'

# Out-of-context targets, a third above the 80 MHz core clock and the Ethernet target of every unit
$(CORE_BUILD)/clocks.py: mk/core.mk
	@mkdir -p $(@D)
	printf 'ctx.addClock("clk_core", 106.67)\nctx.addClock("clk_eth", 187.5)\n' > $@

# Synthesize the core behind a stand-in register at every core-clock input, so that the paths
# from the aligner's registers, the BCN delay, busy and the core resets are timed too
$(CORE_BUILD)/core.json: $(CORE_OOC_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(CORE_BUILD)/synth.log -p "read_slang --top core_ooc $(CORE_OOC_RTL); synth_ecp5 -nowidelut -top core_ooc -json $@"

# Fails when either clock misses its target or a figure is missing from the log
core-ooc: $(CORE_BUILD)/clocks.py $(CORE_BUILD)/core.json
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

# Place the same netlist with several seeds side by side, one folder each
CORE_SEEDS ?= 1 2 3 4

core-ooc-seeds: $(CORE_BUILD)/clocks.py $(CORE_BUILD)/core.json
	@pids=""; \
	for seed in $(CORE_SEEDS); do \
	  mkdir -p $(CORE_BUILD)/seed$$seed; \
	  rm -f $(CORE_BUILD)/seed$$seed/pnr.log; \
	  echo "core-ooc-seeds: seed $$seed started"; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $$seed \
	    --json $(CORE_BUILD)/core.json --pre-pack $(CORE_BUILD)/clocks.py --pre-place $(CORE_PRE_PLACE) \
	    --report $(CORE_BUILD)/seed$$seed/report.json -l $(CORE_BUILD)/seed$$seed/pnr.log > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	passed=0; \
	for seed in $(CORE_SEEDS); do \
	  figures=$$(grep -E "Max frequency for clock" $(CORE_BUILD)/seed$$seed/pnr.log | tail -n 2); \
	  if [ $$(echo "$$figures" | grep -c PASS) -eq 2 ]; then passed=$$((passed + 1)); else echo "core-ooc-seeds: seed $$seed missed a target or has no figures"; fi; \
	  echo "$$figures" | sed "s/^/seed $$seed: /"; \
	done; \
	echo "$$passed passed, $$(( $(words $(CORE_SEEDS)) - passed )) failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(CORE_SEEDS)) ]
