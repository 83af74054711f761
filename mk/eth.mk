# Ethernet port targets

ETH_DIR     := $(BUILD)/eth
ETH_RTL     := rtl/merger_pkg.sv rtl/eth/eth_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
               $(filter-out rtl/eth/eth_pkg.sv,$(sort $(wildcard rtl/eth/*.sv)))
ETH_FREQ    := 188
ETH_RAM_BB  := $(ETH_DIR)/dp16kd_bb.v
ETH_SEED    ?= 1

# The I/O cells of RGMII need pins even out of context. These bank 0 sites stand in
# for the board's pin plan, with RXC on a PCLK pin.
ETH_PINS := rgmii_rxc=E11 rgmii_rx_ctl=D11 rgmii_rxd=C11 rgmii_rxd_1=B11 rgmii_rxd_2=A10 \
            rgmii_rxd_3=A11 rgmii_txc=C10 rgmii_tx_ctl=B10 rgmii_txd=E10 rgmii_txd_1=D10 \
            rgmii_txd_2=D9 rgmii_txd_3=C9

.PHONY: eth-lint eth-tb eth-tb-netlist eth-mutant eth-ooc eth-ooc-seeds

ETH_TB_FLAGS := --binary --timing -j 4 -Wall -Wno-BLKSEQ -Wno-INITIALDLY -Wno-PROCASSINIT \
                --timescale 1ns/1ps -DSIMULATION --top-module eth_port_tb
ETH_TB_SRC   := sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v tb/eth/dp16kd_model.v tb/eth/mdio_phy_model.sv

# read_slang ignores the parameters of cells read by read_verilog -lib, so the DP16KD
# declaration of the installed yosys is handed to read_slang itself
$(ETH_RAM_BB):
	@mkdir -p $(ETH_DIR)
	awk '/^\(\* blackbox \*\)/ {held = $$0; next} held != "" && /^module DP16KD\(/ {copy = 1; print held} \
	  {held = ""} copy {print} copy && /^endmodule/ {exit}' $$(yosys-config --datdir)/ecp5/cells_sim.v > $@
	@grep -q '^endmodule' $@ || { echo "eth: DP16KD declaration not found"; rm -f $@; exit 1; }

# Lint with Verilator, slang and Icarus
eth-lint: $(ETH_RAM_BB)
	@mkdir -p $(ETH_DIR)
	@echo "eth-lint: verilator"
	@printf '`verilator_config\nlint_off -file "%s"\nlint_off -file "tb/eth/dp16kd_model.v"\n' \
	  "$$(yosys-config --datdir)/ecp5/cells_bb.v" > $(ETH_DIR)/cells.vlt
	verilator --lint-only -Wall --top-module eth_port $(ETH_DIR)/cells.vlt \
	  $$(yosys-config --datdir)/ecp5/cells_bb.v tb/eth/dp16kd_model.v $(ETH_RTL)
	@echo "eth-lint: slang"
	yosys -q -p "read_verilog -lib -specify +/ecp5/cells_bb.v; read_slang --top eth_port $(ETH_RAM_BB) $(ETH_RTL); hierarchy -check -top eth_port"
	@echo "eth-lint: iverilog"
	iverilog -g2012 -Wall -s eth_port -o $(ETH_DIR)/lint.vvp $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  tb/eth/dp16kd_model.v $(ETH_RTL) 2>&1 | { ! grep -v -e cells_bb.v -e dp16kd_model.v; }

# Unit testbench with the RGMII host model
eth-tb:
	@mkdir -p $(ETH_DIR)/tb
	@printf '`verilator_config\nlint_off -file "sim/ecp5/*"\nlint_off -file "tb/eth/dp16kd_model.v"\n' > $(ETH_DIR)/tb/models.vlt
	@echo "eth-tb: build"
	verilator $(ETH_TB_FLAGS) -Mdir $(ETH_DIR)/tb/obj -o eth_port_tb $(ETH_DIR)/tb/models.vlt \
	  $(ETH_TB_SRC) $(ETH_RTL) tb/eth/eth_port_tb.sv > $(ETH_DIR)/tb/build.log 2>&1 \
	  || { grep -E '^%(Error|Warning)' $(ETH_DIR)/tb/build.log | head -20; exit 1; }
	@echo "eth-tb: run"
	timeout 300 $(ETH_DIR)/tb/obj/eth_port_tb +verilator+quiet | tee $(ETH_DIR)/tb/run.log | grep -v ' pass: '
	@tail -n 1 $(ETH_DIR)/tb/run.log | grep -qE '^[0-9]+ passed, 0 failed$$'

# Unit testbench on the synthesized port, with the parameters of the testbench and the cell
# models of the top-level netlist run. ETH_NETLIST_PROTO swaps in another eth_proto.sv.
ETH_NET_DIR := $(ETH_DIR)/netlist
ETH_NETLIST_PROTO ?= rtl/eth/eth_proto.sv
ETH_NET_RTL = $(filter-out rtl/eth/eth_proto.sv,$(ETH_RTL)) $(ETH_NETLIST_PROTO)
ETH_NET_STARTUP = $(shell sed -n 's/.*localparam int STARTUP_CYCLES = \([0-9]*\);.*/\1/p' tb/eth/eth_port_tb.sv)
ETH_NET_UNITS = $(shell sed -n "s/.*UNITS_PRESENT(\(16'h[0-9A-Fa-f]*\)).*/\1/p" tb/eth/eth_port_tb.sv)

eth-tb-netlist:
	@mkdir -p $(ETH_NET_DIR)
	@test -n "$(ETH_NET_STARTUP)" -a -n "$(ETH_NET_UNITS)" || \
	  { echo "eth-tb-netlist: FAIL no STARTUP_CYCLES or UNITS_PRESENT found in tb/eth/eth_port_tb.sv"; exit 1; }
	@echo "eth-tb-netlist: synthesis"
	yosys -q -l $(ETH_NET_DIR)/synth.log -p "read_slang --top eth_port --allow-lib-module-redef \
	  -G UNITS_PRESENT=$(ETH_NET_UNITS) -G STARTUP_CYCLES=$(ETH_NET_STARTUP) \
	  -v $(YOSYS_DATDIR)/ecp5/cells_bb.v -v $(YOSYS_DATDIR)/ecp5/cells_sim.v $(ETH_NET_RTL); \
	  synth_ecp5 -top eth_port -nowidelut; write_verilog -noattr $(ETH_NET_DIR)/eth_port.v"
	@echo "eth-tb-netlist: build"
	verilator --binary --timing -j 4 --timescale 1ns/1ps -DSIMULATION -DNETLIST -Wno-fatal -Wno-lint \
	  -Wno-style --top-module eth_port_tb -Mdir $(ETH_NET_DIR)/obj -o eth_port_tb \
	  -I$(YOSYS_DATDIR)/ecp5 -y sim/ecp5 $(ETH_NET_DIR)/eth_port.v $(NETLIST_CELL_MODELS) \
	  rtl/merger_pkg.sv rtl/eth/eth_pkg.sv \
	  $(sort $(wildcard rtl/common/*.sv)) tb/eth/mdio_phy_model.sv tb/eth/eth_port_tb.sv > $(ETH_NET_DIR)/build.log 2>&1 \
	  || { grep -E '^%Error' $(ETH_NET_DIR)/build.log | head -20; exit 1; }
	@echo "eth-tb-netlist: run"
	timeout 600 $(ETH_NET_DIR)/obj/eth_port_tb +verilator+quiet | tee $(ETH_NET_DIR)/run.log | grep -v ' pass: '
	@tail -n 1 $(ETH_NET_DIR)/run.log | grep -qE '^[0-9]+ passed, 0 failed$$'

# The testbench must fail when duplicates are executed again instead of answered from the cache
eth-mutant:
	@mkdir -p $(ETH_DIR)/mutant
	@echo "eth-mutant: duplicate requests executed again"
	sed 's/? (sequence_step != 16.d0) \&\& !sequence_step\[15\] :/? !sequence_step[15] :/' rtl/eth/eth_proto.sv \
	  > $(ETH_DIR)/mutant/eth_proto.sv
	@! cmp -s rtl/eth/eth_proto.sv $(ETH_DIR)/mutant/eth_proto.sv || { echo "eth-mutant: mutation did not apply"; exit 1; }
	@printf '`verilator_config\nlint_off -file "sim/ecp5/*"\nlint_off -file "tb/eth/dp16kd_model.v"\n' > $(ETH_DIR)/mutant/models.vlt
	verilator $(ETH_TB_FLAGS) -Mdir $(ETH_DIR)/mutant/obj -o eth_port_tb $(ETH_DIR)/mutant/models.vlt \
	  $(ETH_TB_SRC) $(filter-out rtl/eth/eth_proto.sv,$(ETH_RTL)) $(ETH_DIR)/mutant/eth_proto.sv \
	  tb/eth/eth_port_tb.sv > $(ETH_DIR)/mutant/build.log 2>&1
	timeout 300 $(ETH_DIR)/mutant/obj/eth_port_tb +verilator+quiet > $(ETH_DIR)/mutant/run.log 2>&1 || true
	@grep ' FAIL: ' $(ETH_DIR)/mutant/run.log || true
	@tail -n 1 $(ETH_DIR)/mutant/run.log | grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' \
	  && echo "eth-mutant: caught" || { echo "eth-mutant: NOT caught"; exit 1; }

# Out-of-context timing of eth_port, 188 MHz on clk_eth and the receive clock
ETH_OOC_DIR = $(ETH_DIR)/seed$(ETH_SEED)

eth-ooc: $(ETH_DIR)/eth_port.json
	@mkdir -p $(ETH_OOC_DIR)
	@printf 'for net in ("clk_eth", "clk_eth_rx", "clk_eth_tx90"):\n    ctx.addClock(net, %s)\n' $(ETH_FREQ) \
	  > $(ETH_OOC_DIR)/clocks.py
	@echo "eth-ooc: place and route, seed $(ETH_SEED)"
	timeout 1200 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	  --seed $(ETH_SEED) --json $(ETH_DIR)/eth_port.json --pre-pack $(ETH_OOC_DIR)/clocks.py \
	  --report $(ETH_OOC_DIR)/report.json --log $(ETH_OOC_DIR)/pnr.log > /dev/null 2>&1; status=$$?; \
	  grep -aE "Max frequency for clock|Hold/min time violations|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" \
	    $(ETH_OOC_DIR)/pnr.log | tail -8; \
	  echo "eth-ooc: seed $(ETH_SEED), nextpnr exit status $$status"; exit $$status

$(ETH_DIR)/eth_port.json: $(ETH_RTL) $(ETH_RAM_BB) mk/eth.mk
	@mkdir -p $(ETH_DIR)
	@echo "eth-ooc: synthesis"
	@{ echo 'read_verilog -lib -specify +/ecp5/cells_bb.v'; \
	   echo 'read_slang --top eth_port $(ETH_RAM_BB) $(ETH_RTL)'; \
	   echo 'synth_ecp5 -nowidelut -noiopad -top eth_port'; \
	   echo 'iopadmap -bits -inpad IB O:I -outpad OB I:O eth_port/w:rgmii_*'; \
	   echo 'techmap -map +/lattice/cells_io.vh t:IB t:OB'; \
	   for pin in $(ETH_PINS); do echo "setattr -set LOC \"$${pin#*=}\" c:*.$${pin%=*}"; done; \
	   echo 'write_json $@'; } > $(ETH_DIR)/synth.ys
	yosys -l $(ETH_DIR)/synth.log -s $(ETH_DIR)/synth.ys > /dev/null

# Four seeds side by side, one core each; every seed is reported and any failure fails the target
ETH_SEEDS := 1 2 3 4

eth-ooc-seeds: $(ETH_DIR)/eth_port.json
	@for seed in $(ETH_SEEDS); do \
	  $(MAKE) --no-print-directory eth-ooc ETH_SEED=$$seed > $(ETH_DIR)/ooc-seed$$seed.out 2>&1 & \
	done; wait; status=0; \
	for seed in $(ETH_SEEDS); do \
	  echo "eth-ooc-seeds: seed $$seed"; grep -E "Max frequency|Hold/min|exit status" $(ETH_DIR)/ooc-seed$$seed.out; \
	  grep -q "exit status 0" $(ETH_DIR)/ooc-seed$$seed.out || status=1; \
	done; exit $$status
