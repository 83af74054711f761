# Timing and control, output link and readout

LINK_BUILD := build/link
LINK_RTL := rtl/merger_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/link/*.sv))
LINK_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v
LINK_SEED ?= 1
LINK_PNR = nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $(LINK_SEED)
LINK_TB_SIM := sim/ecp5/ODDRX2F.v

# Out-of-context clocks, a third faster than their targets
LINK_CLOCKS_timing_control := clk_bunch:60 clk_core:120 clk_link:180 clk_eth:188 clk_eth_rx:188 \
  clk_node[0]:120 clk_node[1]:120 clk_node[2]:120 clk_node[3]:120 \
  clk_node[4]:120 clk_node[5]:120 clk_node[6]:120 clk_node[7]:120
LINK_CLOCKS_link_readout := clk_core:120 clk_link:180 clk_eth:188 eclk:320

# Out of context an ODDRX2F has no pad to drive, so the cells are taken out after
# synthesis and only the fabric is timed.
LINK_OOC_EDIT_link_readout := delete t:ODDRX2F

.PHONY: link-lint link-tb link-ooc link-clean

link-lint:
	@mkdir -p $(LINK_BUILD)
	@printf '`verilator_config\nlint_off -file "%s"\n' "$(LINK_CELLS)" > $(LINK_BUILD)/cells.vlt
	@set -e; for top in timing_control link_readout; do \
	  echo "link-lint: verilator $$top"; \
	  verilator --lint-only -Wall --top-module $$top $(LINK_BUILD)/cells.vlt $(LINK_CELLS) $(LINK_RTL); \
	  echo "link-lint: slang $$top"; \
	  yosys -q -p "read_verilog -lib -specify +/ecp5/cells_bb.v; read_slang --top $$top $(LINK_RTL); hierarchy -check -top $$top"; \
	  echo "link-lint: iverilog $$top"; \
	  iverilog -g2012 -Wall -s $$top -o $(LINK_BUILD)/$$top.vvp $(LINK_CELLS) $(LINK_RTL) 2>&1 \
	    | grep -v "$(LINK_CELLS)" | tee $(LINK_BUILD)/$$top.icarus.log; \
	  if grep -qiE 'warning|error|sorry' $(LINK_BUILD)/$$top.icarus.log; then \
	    echo "link-lint: iverilog $$top FAILED"; exit 1; fi; \
	done
	@echo "link-lint: clean"

# Unit testbenches under Verilator, with the ODDRX2F cell model
LINK_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-INITIALDLY -DSIMULATION -Itb/link -j 8

link-tb:
	@mkdir -p $(LINK_BUILD)
	@set -e; total_passed=0; total_failed=0; \
	for bench in link_readout_tb timing_control_tb; do \
	  echo "link-tb: building $$bench"; \
	  $(LINK_VERILATOR) --top-module $$bench -Mdir $(LINK_BUILD)/$$bench -o $$bench \
	    $(LINK_RTL) $(LINK_TB_SIM) tb/link/$$bench.sv > $(LINK_BUILD)/$$bench.build.log 2>&1 \
	    || { echo "link-tb: $$bench does not build"; tail -20 $(LINK_BUILD)/$$bench.build.log; exit 1; }; \
	  echo "link-tb: running $$bench"; \
	  timeout 900 $(LINK_BUILD)/$$bench/$$bench | tee $(LINK_BUILD)/$$bench.log; \
	  result=$$(tail -n 20 $(LINK_BUILD)/$$bench.log | grep -E '^[0-9]+ passed, [0-9]+ failed$$' || true); \
	  if [ -z "$$result" ]; then echo "link-tb: $$bench gave no result line"; total_failed=$$((total_failed + 1)); \
	  else total_passed=$$((total_passed + $${result%% *})); \
	    failed_here=$${result#*, }; total_failed=$$((total_failed + $${failed_here%% *})); fi; \
	done; \
	echo "$$total_passed passed, $$total_failed failed"; \
	test $$total_failed -eq 0

$(LINK_BUILD)/%.synth.json: $(LINK_RTL)
	@mkdir -p $(LINK_BUILD)
	yosys -l $(LINK_BUILD)/$*.yosys.log -p "read_verilog -lib -specify +/ecp5/cells_bb.v; \
	  read_slang --top $* $(LINK_RTL); synth_ecp5 -nowidelut -top $*; $(LINK_OOC_EDIT_$*); \
	  write_json $@" > /dev/null

$(LINK_BUILD)/%.routed.json: $(LINK_BUILD)/%.synth.json
	@printf 'ctx.addClock("%s", %s)\n' $(subst :, ,$(LINK_CLOCKS_$*)) > $(LINK_BUILD)/$*.clocks.py
	$(LINK_PNR) --json $< --pre-pack $(LINK_BUILD)/$*.clocks.py --write $@ \
	  --report $(LINK_BUILD)/$*.report.json --log $(LINK_BUILD)/$*.pnr.log > /dev/null 2>&1 \
	  || { echo "link-ooc: nextpnr failed for $*, see $(LINK_BUILD)/$*.pnr.log"; exit 1; }

link-ooc: $(LINK_BUILD)/timing_control.routed.json $(LINK_BUILD)/link_readout.routed.json
	@for top in timing_control link_readout; do \
	  echo "link-ooc: $$top"; \
	  grep -E 'Max frequency for clock|Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW|IOLOGIC):' \
	    $(LINK_BUILD)/$$top.pnr.log | tail -20; \
	done

link-clean:
	rm -rf $(LINK_BUILD)
