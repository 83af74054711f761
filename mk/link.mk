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

.PHONY: link-lint link-tb fifo-tb fifo-mutant link-mutant link-ooc link-clean copies-check

# ram_sdp instantiates DP16KD, which the installed black boxes do not declare, so the
# cell model stands in for it
LINK_LINT_CELLS = $(LINK_CELLS) sim/ecp5/DP16KD.v

link-lint:
	@mkdir -p $(LINK_BUILD)
	@printf '`verilator_config\nlint_off -file "%s"\nlint_off -file "sim/ecp5/*"\n' "$(LINK_CELLS)" > $(LINK_BUILD)/cells.vlt
	@set -e; for top in timing_control link_readout; do \
	  echo "link-lint: verilator $$top"; \
	  verilator --lint-only -Wall --timescale 1ns/1ps --top-module $$top $(LINK_BUILD)/cells.vlt $(LINK_LINT_CELLS) $(LINK_RTL); \
	  echo "link-lint: slang $$top"; \
	  yosys -q -p "read_slang --allow-lib-module-redef -v $(LINK_CELLS) -v $(dir $(LINK_CELLS))cells_sim.v \
	    --top $$top $(LINK_RTL); hierarchy -check -top $$top"; \
	  echo "link-lint: iverilog $$top"; \
	  iverilog -g2012 -Wall -Wno-timescale -s $$top -o $(LINK_BUILD)/$$top.vvp $(LINK_LINT_CELLS) $(LINK_RTL) 2>&1 \
	    | grep -v -e "$(LINK_CELLS)" -e "sim/ecp5/" | tee $(LINK_BUILD)/$$top.icarus.log; \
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

# Common FIFO in three builds: the receive FIFO's shape, the readout FIFO's shape with
# the RAM collision model, and the readout FIFO's shape on the DP16KD cell model
FIFO_TB_VARIANTS := receive:-GWIDTH=10:-GDEPTH_LOG2=4:-GOUTPUT_REG=0:-DSIMULATION \
  readout:-GWIDTH=33:-GDEPTH_LOG2=9:-GOUTPUT_REG=1:-DSIMULATION \
  tiles:-GWIDTH=33:-GDEPTH_LOG2=9:-GOUTPUT_REG=1:sim/ecp5/DP16KD.v
FIFO_TB_RTL ?= rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/ram_sdp.sv rtl/common/async_fifo.sv

fifo-tb:
	@mkdir -p $(LINK_BUILD)/fifo
	@total_passed=0; total_failed=0; \
	for variant in $(FIFO_TB_VARIANTS); do \
	  name=$${variant%%:*}; options=$$(echo $${variant#*:} | tr ':' ' '); \
	  echo "fifo-tb: building $$name"; \
	  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 \
	      --top-module async_fifo_tb -Mdir $(LINK_BUILD)/fifo/$$name -o async_fifo_tb $$options \
	      $(FIFO_TB_RTL) tb/link/async_fifo_tb.sv > $(LINK_BUILD)/fifo/$$name.build.log 2>&1; then \
	    echo "fifo-tb: $$name does not build"; tail -20 $(LINK_BUILD)/fifo/$$name.build.log; \
	    total_failed=$$((total_failed + 1)); continue; fi; \
	  echo "fifo-tb: running $$name"; \
	  timeout 300 $(LINK_BUILD)/fifo/$$name/async_fifo_tb | tee $(LINK_BUILD)/fifo/$$name.log; \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(LINK_BUILD)/fifo/$$name.log | tail -n 1); \
	  if [ -z "$$result" ]; then echo "fifo-tb: $$name gave no result line"; total_failed=$$((total_failed + 1)); \
	  else total_passed=$$((total_passed + $${result%% *})); \
	    failed_here=$${result#*, }; total_failed=$$((total_failed + $${failed_here%% *})); fi; \
	done; \
	echo "$$total_passed passed, $$total_failed failed"; \
	test $$total_failed -eq 0

# Every fault planted in a copy of the common FIFO or RAM must make fifo-tb fail
fifo-mutant:
	@mkdir -p $(LINK_BUILD)/fifo-mutant
	@caught=0; missed=0; \
	while IFS='|' read -r name file expression; do \
	  name=$$(echo $$name); file=$$(echo $$file); expression=$$(echo $$expression); \
	  case "$$name" in ''|\#*) continue;; esac; \
	  copy=$(LINK_BUILD)/fifo-mutant/$$name; mkdir -p $$copy; \
	  cp $(FIFO_TB_RTL) $$copy/; \
	  sed -i "$$expression" $$copy/$$file; \
	  if cmp -s rtl/common/$$file $$copy/$$file; then \
	    echo "fifo-mutant: $$name did not apply"; missed=$$((missed + 1)); continue; fi; \
	  echo "fifo-mutant: $$name"; \
	  if $(MAKE) --no-print-directory fifo-tb LINK_BUILD=$$copy/build \
	      FIFO_TB_RTL="$(addprefix $$copy/,$(notdir $(FIFO_TB_RTL)))" > $$copy/fifo-tb.log 2>&1; then \
	    echo "fifo-mutant: $$name NOT caught"; missed=$$((missed + 1)); \
	  else \
	    echo "fifo-mutant: $$name caught, $$(grep -E "^[0-9]+ passed" $$copy/fifo-tb.log | tail -n 1)"; caught=$$((caught + 1)); fi; \
	done < tb/link/fifo_mutants.txt; \
	echo "$$caught passed, $$missed failed"; \
	test $$missed -eq 0

# Every fault planted in a copy of the link RTL must make link-tb fail
link-mutant:
	@mkdir -p $(LINK_BUILD)/link-mutant
	@caught=0; missed=0; \
	while IFS='|' read -r name file expression; do \
	  name=$$(echo $$name); file=$$(echo $$file); expression=$$(printf '%s' "$$expression" | sed 's/^ *//; s/ *$$//'); \
	  case "$$name" in ''|\#*) continue;; esac; \
	  copy=$(LINK_BUILD)/link-mutant/$$name; rm -rf $$copy; mkdir -p $$copy; \
	  cp rtl/link/*.sv $$copy/; \
	  sed -i "$$expression" $$copy/$$file; \
	  if cmp -s rtl/link/$$file $$copy/$$file; then \
	    echo "link-mutant: $$name did not apply"; missed=$$((missed + 1)); continue; fi; \
	  echo "link-mutant: $$name"; \
	  if $(MAKE) --no-print-directory link-tb LINK_BUILD=$$copy/build \
	      LINK_RTL="rtl/merger_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $$(ls $$copy/*.sv | sort | tr '\n' ' ')" \
	      > $$copy/link-tb.log 2>&1; then \
	    echo "link-mutant: $$name NOT caught"; missed=$$((missed + 1)); \
	  elif grep -q 'does not build' $$copy/link-tb.log; then \
	    echo "link-mutant: $$name does not build"; missed=$$((missed + 1)); \
	  else \
	    echo "link-mutant: $$name caught, $$(grep -E "^[0-9]+ passed" $$copy/link-tb.log | tail -n 1), first $$(grep -m 1 -E '^  FAIL' $$copy/link-tb.log)"; \
	    caught=$$((caught + 1)); fi; \
	done < tb/link/link_mutants.txt; \
	echo "$$caught passed, $$missed failed"; \
	test $$missed -eq 0

# Hand the cell library to read_slang itself, because it cannot see the parameters of
# cells read by read_verilog -lib and ram_sdp's block RAM tiles set them
$(LINK_BUILD)/%.synth.json: $(LINK_RTL)
	@mkdir -p $(LINK_BUILD)
	yosys -l $(LINK_BUILD)/$*.yosys.log -p "read_slang --allow-lib-module-redef \
	  -v $(LINK_CELLS) -v $(dir $(LINK_CELLS))cells_sim.v --top $* $(LINK_RTL); synth_ecp5 -nowidelut -top $*; \
	  $(LINK_OOC_EDIT_$*); write_json $@" > /dev/null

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

# Register-bus copies, reset synchronizers and the aligner's stage-enable copies kept apart
# in the synthesized netlist. The elaborated design gives the number of reset synchronizers
# before any merging.
copies-check: synth
	yosys -q -p "read_slang --top merger_top --allow-lib-module-redef -v $(ECP5_CELLS)/cells_bb.v \
	  -v $(ECP5_CELLS)/cells_sim.v $(RTL_FILES); \
	  select -write $(TOP_BUILD)/reset_syncs.txt t:\$$aldff a:src=*reset_sync.sv* %i"
	scripts/check_copies.py $(TOP_BUILD)/merger.json --reset-syncs $(TOP_BUILD)/reset_syncs.txt

link-clean:
	rm -rf $(LINK_BUILD)
