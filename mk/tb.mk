# Primitive models and top-level testbench

TB_BUILD := build/tb
TB_SOURCES := tb/top/tb_pkg.sv tb/top/node_model.sv tb/top/link_receiver.sv tb/top/tb_clocks.sv
TB_VERILATOR := verilator --quiet-exit --binary --timing -j 15 --timescale 1ns/1ps -DSIMULATION -Wno-fatal -Wno-lint -Wno-style \
	-Itb/top -y sim/ecp5 -Irtl -Irtl/common
TB_RUN := python3 tb/top/run_cases.py

# Take the RTL list from its generator, so a new RTL file is never left out
TB_RTL = $(shell scripts/rtl_files.sh)

.PHONY: prims-test prims-mutants tb-selftest tb-selftest-faults tb-build tb-smoke tb-full

prims-test:
	python3 tb/ecp5/run_prims.py --build $(TB_BUILD)/prims

# Every planted fault in a cell model must make its test fail
prims-mutants:
	python3 tb/ecp5/run_prims.py --build $(TB_BUILD)/prims-mutants --mutants tb/ecp5/mutants.txt

# Verilator's output goes to a log, printed only when the build fails
$(TB_BUILD)/selftest/Vtb_selftest: $(TB_SOURCES) tb/top/tb_selftest.sv $(MODEL_LIBRARY)
	@mkdir -p $(@D)
	@echo "building the testbench self-test"
	@$(TB_VERILATOR) --top-module tb_selftest -Mdir $(@D) $(TB_SOURCES) tb/top/tb_selftest.sv \
		$(abspath $(MODEL_LIBRARY)) > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; false)

tb-selftest: $(TB_BUILD)/selftest/Vtb_selftest
	$(TB_RUN) --binary $< --list tests/cases/selftest.list --log-dir $(TB_BUILD)/selftest

# Every planted fault must make the self-test fail
tb-selftest-faults: $(TB_BUILD)/selftest/Vtb_selftest
	$(TB_RUN) --binary $< --list tests/cases/selftest_faults.list --log-dir $(TB_BUILD)/selftest-faults \
		--expect-fail

$(TB_BUILD)/top/Vtb_top: $(TB_SOURCES) tb/top/tb_top.sv tb/top/tb_cases.svh $(TB_RTL) $(MODEL_LIBRARY)
	@mkdir -p $(@D)
	@echo "building the top-level testbench"
	@$(TB_VERILATOR) --top-module tb_top -Mdir $(@D) $(TB_RTL) $(TB_SOURCES) tb/top/tb_top.sv \
		$(abspath $(MODEL_LIBRARY)) > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; false)

$(TB_BUILD)/coverage/Vtb_top: $(TB_SOURCES) tb/top/tb_top.sv tb/top/tb_cases.svh $(TB_RTL) $(MODEL_LIBRARY)
	@mkdir -p $(@D)
	@echo "building the top-level testbench with line coverage"
	@$(TB_VERILATOR) --coverage-line --top-module tb_top -Mdir $(@D) $(TB_RTL) $(TB_SOURCES) \
		tb/top/tb_top.sv $(abspath $(MODEL_LIBRARY)) > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; false)

tb-build: $(TB_BUILD)/top/Vtb_top

tb-smoke: $(TB_BUILD)/top/Vtb_top
	$(TB_RUN) --binary $< --list tests/cases/smoke.list --log-dir $(TB_BUILD)/smoke

tb-full: $(TB_BUILD)/coverage/Vtb_top
	$(TB_RUN) --binary $< --list tests/cases/full.list --log-dir $(TB_BUILD)/full --coverage \
		--jobs 8
