# Input subsystem: unit testbench and out-of-context timing

INPUT_BUILD := $(BUILD)/input
INPUT_RTL := rtl/merger_pkg.sv rtl/common/cdc_bus.sv rtl/common/cdc_pulse.sv rtl/common/ram_sdp.sv \
  rtl/common/reset_sync.sv rtl/common/sync_bit.sv $(sort $(wildcard rtl/input/*.sv))
INPUT_TB := tb/input/node_frames_pkg.sv tb/input/node_model.sv tb/input/input_tb.sv
INPUT_MODELS := sim/ecp5/DELAYF.v sim/ecp5/IDDRX1F.v
INPUT_SEED ?= 1

.PHONY: input-tb input-ooc input-clean

input-tb: $(INPUT_RTL) $(INPUT_TB) $(INPUT_MODELS)
	@mkdir -p $(INPUT_BUILD)
	verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -DSIMULATION \
	  --timescale 1ns/1ps --top-module input_tb -Mdir $(INPUT_BUILD)/tb \
	  $(INPUT_MODELS) $(INPUT_RTL) $(INPUT_TB) > $(INPUT_BUILD)/tb_build.log 2>&1 \
	  || { tail -20 $(INPUT_BUILD)/tb_build.log; exit 1; }
	$(INPUT_BUILD)/tb/Vinput_tb +verilator+quiet 2>&1 | grep -v "^- " | tee $(INPUT_BUILD)/tb.log
	@tail -1 $(INPUT_BUILD)/tb.log | grep -q '^[0-9]* passed, 0 failed$$'

# Out-of-context timing. Node and core clocks are timed a third past 80 MHz (8.33 ns),
# Ethernet at its own 125 MHz. The I/O cells need pads, which an out-of-context run
# does not have, so DELAYF becomes a wire and IDDRX1F becomes its four fabric flip-flops.
input-ooc: $(INPUT_RTL)
	@mkdir -p $(INPUT_BUILD)
	yosys -l $(INPUT_BUILD)/synth.log -p "read_slang --top input_subsystem \
	  $$(yosys-config --datdir)/ecp5/cells_bb.v $(INPUT_RTL); \
	  synth_ecp5 -nowidelut -top input_subsystem -json $(INPUT_BUILD)/input_subsystem.json" > /dev/null
	printf '%s\n' \
	  'module DELAYF(input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);' \
	  '  parameter DEL_MODE = "USER_DEFINED";' '  parameter DEL_VALUE = 0;' \
	  '  assign Z = A;' "  assign CFLAG = 1'b0;" 'endmodule' \
	  'module IDDRX1F(input D, input SCLK, input RST, output Q0, output Q1);' \
	  '  parameter GSR = "ENABLED";' '  wire rise, fall;' \
	  "  TRELLIS_FF #(.CLKMUX(\"CLK\")) u_rise (.CLK(SCLK), .LSR(1'b0), .CE(1'b1), .DI(D), .Q(rise));" \
	  "  TRELLIS_FF #(.CLKMUX(\"INV\")) u_fall (.CLK(SCLK), .LSR(1'b0), .CE(1'b1), .DI(D), .Q(fall));" \
	  "  TRELLIS_FF #(.CLKMUX(\"CLK\")) u_q0 (.CLK(SCLK), .LSR(1'b0), .CE(1'b1), .DI(rise), .Q(Q0));" \
	  "  TRELLIS_FF #(.CLKMUX(\"CLK\")) u_q1 (.CLK(SCLK), .LSR(1'b0), .CE(1'b1), .DI(fall), .Q(Q1));" \
	  'endmodule' > $(INPUT_BUILD)/ooc_cells.v
	yosys -q -l $(INPUT_BUILD)/ooc_map.log -p "read_json $(INPUT_BUILD)/input_subsystem.json; \
	  techmap -map $(INPUT_BUILD)/ooc_cells.v; write_json $(INPUT_BUILD)/input_ooc.json"
	{ echo 'ctx.addClock("clk_core", 120)'; echo 'ctx.addClock("clk_eth", 125)'; \
	  for n in 0 1 2 3 4 5 6 7; do echo "ctx.addClock(\"node_clk[$$n]\", 120)"; done; } \
	  > $(INPUT_BUILD)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	  --seed $(INPUT_SEED) --pre-pack $(INPUT_BUILD)/clocks.py \
	  --json $(INPUT_BUILD)/input_ooc.json --report $(INPUT_BUILD)/report.json \
	  -l $(INPUT_BUILD)/pnr.log > /dev/null 2>&1 || { tail -20 $(INPUT_BUILD)/pnr.log; exit 1; }
	grep -E "Max frequency for clock" $(INPUT_BUILD)/pnr.log | tail -10
	! grep -q "FAIL at" $(INPUT_BUILD)/pnr.log

input-clean:
	rm -rf $(INPUT_BUILD)
