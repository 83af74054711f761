# Primitive models and top-level testbench

TB_BUILD := build/tb
TB_SOURCES := tb/top/tb_pkg.sv tb/top/host_pkg.sv tb/top/node_model.sv tb/top/link_receiver.sv tb/top/tb_clocks.sv \
	tb/top/rgmii_host.sv tb/eth/mdio_phy_model.sv
TB_VERILATOR := verilator --quiet-exit --binary --timing -j 6 --timescale 1ns/1ps -DSIMULATION -Wno-fatal -Wno-lint -Wno-style \
	-Itb/top -y sim/ecp5 -Irtl -Irtl/common
TB_RUN := python3 tb/top/run_cases.py

# Take the RTL list from its generator, so a new RTL file is never left out
TB_RTL = $(shell scripts/rtl_files.sh)

.PHONY: prims-test prims-mutants tb-selftest tb-selftest-faults tb-build tb-smoke tb-parity-faults tb-full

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

$(TB_BUILD)/top/Vtb_top: $(TB_SOURCES) tb/top/tb_top.sv $(wildcard tb/top/*.svh) $(TB_RTL) $(MODEL_LIBRARY)
	@mkdir -p $(@D)
	@echo "building the top-level testbench"
	@$(TB_VERILATOR) --top-module tb_top -Mdir $(@D) $(TB_RTL) $(TB_SOURCES) tb/top/tb_top.sv \
		$(abspath $(MODEL_LIBRARY)) > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; false)

$(TB_BUILD)/coverage/Vtb_top: $(TB_SOURCES) tb/top/tb_top.sv $(wildcard tb/top/*.svh) $(TB_RTL) $(MODEL_LIBRARY)
	@mkdir -p $(@D)
	@echo "building the top-level testbench with line coverage"
	@$(TB_VERILATOR) --coverage-line --top-module tb_top -Mdir $(@D) $(TB_RTL) $(TB_SOURCES) \
		tb/top/tb_top.sv $(abspath $(MODEL_LIBRARY)) > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; false)

tb-build: $(TB_BUILD)/top/Vtb_top

tb-smoke: $(TB_BUILD)/top/Vtb_top
	$(TB_RUN) --binary $< --list tests/cases/smoke.list --log-dir $(TB_BUILD)/smoke

# Every planted fault of read_delay_parity must make the case fail
tb-parity-faults: $(TB_BUILD)/top/Vtb_top
	$(TB_RUN) --binary $< --list tests/cases/parity_faults.list --log-dir $(TB_BUILD)/parity-faults --expect-fail \
		--jobs 4

TB_FULL_JOBS ?= 8

tb-full: $(TB_BUILD)/coverage/Vtb_top
	$(TB_RUN) --binary $< --list tests/cases/full.list --log-dir $(TB_BUILD)/full --coverage \
		--jobs $(TB_FULL_JOBS)

# Release checks on the whole design: four-state run and netlist smoke test

RELEASE_BUILD := $(BUILD)/release
FOURSTATE_BUILD := $(RELEASE_BUILD)/fourstate
NETLIST_BUILD := $(RELEASE_BUILD)/netlist
YOSYS_DATDIR = $(shell yosys-config --datdir)
NETLIST_CELL_MODELS = $(YOSYS_DATDIR)/ecp5/common_sim.vh $(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh $(YOSYS_DATDIR)/simcells.v

.PHONY: tb-fourstate tb-fourstate-fault tb-netlist

# Icarus keeps the X of every register that reset has not reached
$(FOURSTATE_BUILD)/tb_fourstate.vvp: tb/fourstate/tb_fourstate.sv $(TB_RTL)
	@mkdir -p $(@D)
	@echo "building the four-state testbench"
	@printf '`timescale 1ns / 1ps\n' > $(@D)/timescale.sv
	@iverilog -g2012 -DSIMULATION -Wno-timescale -s tb_fourstate -o $@ -y sim/ecp5 -Irtl -Irtl/common \
		$(@D)/timescale.sv $(TB_RTL) tb/fourstate/tb_fourstate.sv > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; false)

tb-fourstate: $(FOURSTATE_BUILD)/tb_fourstate.vvp
	set -o pipefail; vvp -n $< | tee $(FOURSTATE_BUILD)/fourstate.log
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(FOURSTATE_BUILD)/fourstate.log

# Each planted unknown must make its port fail
FOURSTATE_FAULTS := link_aligned:led phy_reset:phy_reset_n

tb-fourstate-fault: $(FOURSTATE_BUILD)/tb_fourstate.vvp
	@passed=0; failed=0; \
	for fault in $(FOURSTATE_FAULTS); do \
	  name=$${fault%%:*}; port=$${fault##*:}; \
	  echo "tb-fourstate-fault: planting $$name"; \
	  vvp -n $< +plant=$$name +check_us=5 > $(FOURSTATE_BUILD)/fault_$$name.log 2>&1; \
	  if grep -qE "^FAIL $$port " $(FOURSTATE_BUILD)/fault_$$name.log; then \
	    echo "pass $$name caught on $$port"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name not caught on $$port ($(FOURSTATE_BUILD)/fault_$$name.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Synthesize as make synth does, with the testbench's qualification window
NETLIST_WINDOW_CYCLES = $(shell sed -n 's/.*localparam int WINDOW_CYCLES = \([0-9]*\);.*/\1/p' tb/top/tb_pkg.sv)

$(NETLIST_BUILD)/merger_top.v: rtl/files.f $(RTL_FILES) tb/top/tb_pkg.sv
	@mkdir -p $(@D)
	@echo "synthesizing merger_top with WINDOW_CYCLES=$(NETLIST_WINDOW_CYCLES)"
	yosys -q -l $(@D)/synth.log -p "read_slang --top merger_top --allow-lib-module-redef --blackboxed-module LUT4 \
	  -G WINDOW_CYCLES=$(NETLIST_WINDOW_CYCLES) \
	  -v $(YOSYS_DATDIR)/ecp5/cells_bb.v -v $(YOSYS_DATDIR)/ecp5/cells_sim.v $(RTL_FILES); \
	  synth_ecp5 -top merger_top -nowidelut; \
	  tee -o $(@D)/synth_stat.txt stat; \
	  write_verilog -noattr $@"

$(NETLIST_BUILD)/merger_top_probed.v: $(NETLIST_BUILD)/merger_top.v tb/fourstate/netlist_probes.py
	tb/fourstate/netlist_probes.py $< $@ --window-cycles $(NETLIST_WINDOW_CYCLES)

# Take the cell models that cells_sim.v includes, not cells_sim.v itself. Its DP16KD is an
# empty black box, which would hide the model in sim/ecp5.
$(NETLIST_BUILD)/obj/Vtb_top: $(NETLIST_BUILD)/merger_top_probed.v $(TB_SOURCES) tb/top/tb_top.sv $(wildcard tb/top/*.svh) \
		$(MODEL_LIBRARY) $(wildcard sim/ecp5/*.v)
	@mkdir -p $(@D)
	@echo "building the top-level testbench on the netlist"
	@$(TB_VERILATOR) -DNETLIST -I$(YOSYS_DATDIR)/ecp5 --top-module tb_top -Mdir $(@D) $< \
		$(NETLIST_CELL_MODELS) \
		$(TB_SOURCES) tb/top/tb_top.sv $(abspath $(MODEL_LIBRARY)) > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; false)

# The smoke case, the host cases that read the readout pipeline back, the host variant of every
# reset case and the start without a board reset. Each case runs alone on one core.
NETLIST_CASES := smoke registers readout reset_node0_host reset_node7_host reset_bunch_host reset_core_host \
	reset_link_host reset_eth_rx_host reset_eth_host settings_eth reset_held no_board_reset
NETLIST_JOBS ?= 7

tb-netlist: $(NETLIST_BUILD)/obj/Vtb_top
	cat tests/cases/smoke.list tests/cases/full.list | sort -s -u -k1,1 | \
	  grep -E '^($(shell echo $(NETLIST_CASES) | tr ' ' '|'))\s' > $(NETLIST_BUILD)/cases.list
	@test $$(wc -l < $(NETLIST_BUILD)/cases.list) -eq $(words $(NETLIST_CASES)) || \
	  (echo "tb-netlist: FAIL expected the cases $(NETLIST_CASES) in the case lists"; false)
	$(TB_RUN) --binary $< --list $(NETLIST_BUILD)/cases.list --log-dir $(NETLIST_BUILD)/cases --time-limit 7200 \
		--jobs $(NETLIST_JOBS)
