# Full-length runs, outside CI

# This file is read after tb.mk and model.mk, whose variables the prerequisites below use

LONG_BUILD := $(BUILD)/long
LONG_VERILATOR := verilator --quiet-exit --binary --timing -j 3 --timescale 1ns/1ps -DSIMULATION -Wno-fatal \
	-Wno-lint -Wno-style -Itb/top -y sim/ecp5 -Irtl -Irtl/common -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2"
LONG_TB := tb/top/tb_top.sv tb/top/tb_cases.svh tb/top/tb_host.svh tb/top/tb_host_cases.svh tb/top/tb_long_cases.svh

.PHONY: long long-readout long-flood long-recovery long-recovery-node long-protocol long-protocol-mutant

# Every full-length run
long: long-readout long-flood long-recovery long-recovery-node long-protocol long-protocol-mutant

# Plain build, with the testbench's short qualification window
$(LONG_BUILD)/top/Vtb_top: $(TB_SOURCES) $(LONG_TB) $(TB_RTL) $(MODEL_LIBRARY)
	@mkdir -p $(@D)
	@echo "long: building the top-level testbench"
	@$(LONG_VERILATOR) --top-module tb_top -Mdir $(@D) $(TB_RTL) $(TB_SOURCES) tb/top/tb_top.sv \
		$(abspath $(MODEL_LIBRARY)) > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; false)

# Run the cases of long.list whose names match $(1) with binary $(2) into folder $(3), $(4) at a
# time, each within $(5) seconds. The summary puts the case figures ahead of the verdict.
define long_cases
	@mkdir -p $(3)
	grep -E '^$(1)' tests/cases/long.list > $(3)/cases.list
	@$(TB_RUN) --binary $(2) --list $(3)/cases.list --log-dir $(3) --jobs $(4) --time-limit $(5) \
	  | tee $(3)/run.txt; status=$${PIPESTATUS[0]}; \
	{ grep -hs '^tb_long' $(3)/*.log; cat $(3)/run.txt; } > $(3)/summary.txt; exit $$status
endef

long-readout: $(LONG_BUILD)/top/Vtb_top
	$(call long_cases,long_readout\s,$<,$(LONG_BUILD)/readout,1,10800)

long-flood: $(LONG_BUILD)/top/Vtb_top
	$(call long_cases,readout_flood\s,$<,$(LONG_BUILD)/flood,1,14400)

# The recovery cases run merger_top with its own qualification window, so the
# testbench package is copied with that value
LONG_WINDOW_CYCLES = $(shell sed -n 's/^ *parameter int WINDOW_CYCLES = \([0-9]*\)$$/\1/p' rtl/top/merger_top.sv)

$(LONG_BUILD)/windows/tb_pkg.sv: tb/top/tb_pkg.sv rtl/top/merger_top.sv
	@mkdir -p $(@D)
	@test -n "$(LONG_WINDOW_CYCLES)" || { echo "long: default WINDOW_CYCLES not found in merger_top"; exit 1; }
	sed 's/localparam int WINDOW_CYCLES = [0-9]*;/localparam int WINDOW_CYCLES = $(LONG_WINDOW_CYCLES);/' $< > $@
	@grep -q 'localparam int WINDOW_CYCLES = $(LONG_WINDOW_CYCLES);' $@ || { echo "long: WINDOW_CYCLES not set"; rm -f $@; exit 1; }

$(LONG_BUILD)/windows/Vtb_top: $(LONG_BUILD)/windows/tb_pkg.sv $(TB_SOURCES) $(LONG_TB) $(TB_RTL) $(MODEL_LIBRARY)
	@echo "long: building the top-level testbench with WINDOW_CYCLES=$(LONG_WINDOW_CYCLES)"
	@$(LONG_VERILATOR) --top-module tb_top -Mdir $(@D) $(TB_RTL) $< $(filter-out tb/top/tb_pkg.sv,$(TB_SOURCES)) \
		tb/top/tb_top.sv $(abspath $(MODEL_LIBRARY)) > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; false)

long-recovery: $(LONG_BUILD)/windows/Vtb_top
	$(call long_cases,long_bunch,$<,$(LONG_BUILD)/recovery,3,28800)

long-recovery-node: $(LONG_BUILD)/windows/Vtb_top
	$(call long_cases,long_node,$<,$(LONG_BUILD)/recovery-node,1,28800)

# Protocol case 6 on the Ethernet port's own testbench
LONG_PROTOCOL := $(LONG_BUILD)/protocol
LONG_ETH_FLAGS := $(subst -j 8,-j 3,$(ETH_TB_FLAGS))

long-protocol:
	@mkdir -p $(LONG_PROTOCOL)
	@printf '`verilator_config\nlint_off -file "sim/ecp5/*"\nlint_off -file "tb/eth/dp16kd_model.v"\n' > $(LONG_PROTOCOL)/models.vlt
	@echo "long-protocol: build"
	verilator $(LONG_ETH_FLAGS) -Mdir $(LONG_PROTOCOL)/obj -o eth_port_tb $(LONG_PROTOCOL)/models.vlt \
	  $(ETH_TB_SRC) $(ETH_RTL) tb/eth/eth_port_tb.sv > $(LONG_PROTOCOL)/build.log 2>&1 \
	  || { grep -E '^%(Error|Warning)' $(LONG_PROTOCOL)/build.log | head -20; exit 1; }
	@echo "long-protocol: case 6, 65536 OPENs"
	set -o pipefail; timeout 3600 $(LONG_PROTOCOL)/obj/eth_port_tb +open_wrap | tee $(LONG_PROTOCOL)/run.log | grep -v ' pass: '
	@{ grep -E 'pass: |FAIL: |^- Verilator: .finish' $(LONG_PROTOCOL)/run.log; \
	   grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(LONG_PROTOCOL)/run.log | tail -n 1; } > $(LONG_PROTOCOL)/summary.txt
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(LONG_PROTOCOL)/run.log | tail -n 1 | grep -qE '^[0-9]+ passed, 0 failed$$'

# Case 6 must fail when OPEN does not skip the current session
long-protocol-mutant:
	@mkdir -p $(LONG_PROTOCOL)-mutant
	sed "s/issued_skip    <= session_current_valid && issued_plus_one == session_current;/issued_skip    <= 1'b0;/" \
	  rtl/eth/eth_proto.sv > $(LONG_PROTOCOL)-mutant/eth_proto.sv
	@! cmp -s rtl/eth/eth_proto.sv $(LONG_PROTOCOL)-mutant/eth_proto.sv || { echo "long-protocol-mutant: mutation did not apply"; exit 1; }
	@printf '`verilator_config\nlint_off -file "sim/ecp5/*"\nlint_off -file "tb/eth/dp16kd_model.v"\n' > $(LONG_PROTOCOL)-mutant/models.vlt
	verilator $(LONG_ETH_FLAGS) -Mdir $(LONG_PROTOCOL)-mutant/obj -o eth_port_tb $(LONG_PROTOCOL)-mutant/models.vlt \
	  $(ETH_TB_SRC) $(filter-out rtl/eth/eth_proto.sv,$(ETH_RTL)) $(LONG_PROTOCOL)-mutant/eth_proto.sv \
	  tb/eth/eth_port_tb.sv > $(LONG_PROTOCOL)-mutant/build.log 2>&1
	timeout 3600 $(LONG_PROTOCOL)-mutant/obj/eth_port_tb +open_wrap > $(LONG_PROTOCOL)-mutant/run.log 2>&1 || true
	@grep ' FAIL: ' $(LONG_PROTOCOL)-mutant/run.log || true
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(LONG_PROTOCOL)-mutant/run.log | tail -n 1 | grep -E ' [1-9][0-9]* failed$$' \
	  && echo "long-protocol-mutant: caught" || { echo "long-protocol-mutant: NOT caught"; exit 1; }
