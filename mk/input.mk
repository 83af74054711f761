# Input subsystem: unit testbench and out-of-context timing

INPUT_BUILD := $(BUILD)/input
INPUT_RTL := rtl/merger_pkg.sv rtl/common/cdc_bus.sv rtl/common/cdc_pulse.sv rtl/common/ram_sdp.sv \
  rtl/common/reset_sync.sv rtl/common/sync_bit.sv $(sort $(wildcard rtl/input/*.sv))
INPUT_TB := tb/input/node_frames_pkg.sv tb/input/node_model.sv tb/input/input_tb.sv
INPUT_MODELS := sim/ecp5/DELAYF.v sim/ecp5/IDDRX1F.v
INPUT_RAM_TB := tb/input/spy_ram_tb.sv
INPUT_SEED ?= 1

.PHONY: input-tb input-ooc input-clean

input-tb: $(INPUT_RTL) $(INPUT_TB) $(INPUT_MODELS) $(INPUT_RAM_TB) sim/ecp5/DP16KD.v
	@mkdir -p $(INPUT_BUILD)
	iverilog -g2012 -o $(INPUT_BUILD)/spy_ram.vvp sim/ecp5/DP16KD.v rtl/common/ram_sdp.sv \
	  $(INPUT_RAM_TB) > $(INPUT_BUILD)/spy_ram_build.log 2>&1 \
	  || { tail -20 $(INPUT_BUILD)/spy_ram_build.log; exit 1; }
	vvp -n $(INPUT_BUILD)/spy_ram.vvp | grep -v '\$$finish called' | tee $(INPUT_BUILD)/spy_ram.log
	@tail -1 $(INPUT_BUILD)/spy_ram.log | grep -q '^1 passed, 0 failed$$'
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DSIMULATION \
	  --timescale 1ns/1ps --top-module input_tb -Mdir $(INPUT_BUILD)/tb \
	  $(INPUT_MODELS) $(INPUT_RTL) $(INPUT_TB) > $(INPUT_BUILD)/tb_build.log 2>&1 \
	  || { tail -20 $(INPUT_BUILD)/tb_build.log; exit 1; }
	$(INPUT_BUILD)/tb/Vinput_tb +verilator+quiet 2>&1 | grep -v "^- " | tee $(INPUT_BUILD)/tb.log
	@tail -1 $(INPUT_BUILD)/tb.log | grep -q '^[0-9]* passed, 0 failed$$'

# Out-of-context timing. Node and core clocks are timed at 120 MHz (8.33 ns) and the
# Ethernet clock at 187.5 MHz (5.33 ns, two thirds of its period). Run other seeds with INPUT_SEED once the netlist
# exists.

# Hand the cell library to read_slang itself, because it cannot see the parameters that
# block RAM tiles in the RTL set on cells read by read_verilog -lib
INPUT_CELLS = $(shell yosys-config --datdir)/ecp5

# The I/O cells need pads, which an out-of-context run does not have. DELAYF becomes a
# wire and each IDDRX1F output one rising-edge flip-flop, because the falling-edge sample
# and its retiming stay inside the I/O cell on the device.
$(INPUT_BUILD)/input_ooc.json: $(INPUT_RTL)
	@mkdir -p $(INPUT_BUILD)
	@echo "input-ooc: synthesizing input_subsystem"
	yosys -l $(INPUT_BUILD)/synth.log -p "read_slang --allow-lib-module-redef \
	  -v $(INPUT_CELLS)/cells_bb.v -v $(INPUT_CELLS)/cells_sim.v --top input_subsystem $(INPUT_RTL); \
	  synth_ecp5 -nowidelut -top input_subsystem -json $(INPUT_BUILD)/input_subsystem.json" > /dev/null
	printf '%s\n' \
	  'module DELAYF(input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);' \
	  '  parameter DEL_MODE = "USER_DEFINED";' '  parameter DEL_VALUE = 0;' \
	  '  assign Z = A;' "  assign CFLAG = 1'b0;" 'endmodule' \
	  'module IDDRX1F(input D, input SCLK, input RST, output Q0, output Q1);' \
	  '  parameter GSR = "ENABLED";' \
	  "  TRELLIS_FF #(.CLKMUX(\"CLK\")) u_q0 (.CLK(SCLK), .LSR(1'b0), .CE(1'b1), .DI(D), .Q(Q0));" \
	  "  TRELLIS_FF #(.CLKMUX(\"CLK\")) u_q1 (.CLK(SCLK), .LSR(1'b0), .CE(1'b1), .DI(D), .Q(Q1));" \
	  'endmodule' > $(INPUT_BUILD)/ooc_cells.v
	yosys -q -l $(INPUT_BUILD)/ooc_map.log -p "read_json $(INPUT_BUILD)/input_subsystem.json; \
	  techmap -map $(INPUT_BUILD)/ooc_cells.v; write_json $(INPUT_BUILD)/input_ooc.json"
	{ echo 'ctx.addClock("clk_core", 120)'; echo 'ctx.addClock("clk_eth", 187.5)'; \
	  for n in 0 1 2 3 4 5 6 7; do echo "ctx.addClock(\"node_clk[$$n]\", 120)"; done; } \
	  > $(INPUT_BUILD)/clocks.py

# nextpnr exits with an error on a missed clock, so its status alone cannot tell a timing
# failure from a crash. Judge the run from the log, and only from the routed figures.
input-ooc: PNR_LOG = $(INPUT_BUILD)/pnr_seed$(INPUT_SEED).log
input-ooc: $(INPUT_BUILD)/input_ooc.json
	@echo "input-ooc: placing and routing, seed $(INPUT_SEED)"
	rm -f $(PNR_LOG)
	-nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	  --seed $(INPUT_SEED) --pre-pack $(INPUT_BUILD)/clocks.py \
	  --json $(INPUT_BUILD)/input_ooc.json --report $(INPUT_BUILD)/report_seed$(INPUT_SEED).json \
	  -l $(PNR_LOG) > /dev/null 2>&1
	@grep -q "Program finished normally" $(PNR_LOG) \
	  || { tail -20 $(PNR_LOG); echo "input-ooc: nextpnr did not finish"; exit 1; }
	@sed -n '/Routing complete/,$$p' $(PNR_LOG) | grep -E "Max frequency for clock" \
	  || { echo "input-ooc: no routed timing figures in the log"; exit 1; }
	@! sed -n '/Routing complete/,$$p' $(PNR_LOG) | grep -q "FAIL at" \
	  || { echo "input-ooc: a clock misses its target"; exit 1; }
	@echo "input-ooc: every clock meets its target"

input-clean:
	rm -rf $(INPUT_BUILD)
