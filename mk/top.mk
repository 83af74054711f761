# Top level, pins and implementation flow

TOP_BUILD := $(BUILD)/top
LPF := constraints/merger.lpf
PNR_LPF := $(TOP_BUILD)/merger_pnr.lpf
PRE_PLACE ?= constraints/core_dsp.py
DEVICE_FLAGS := --85k --package CABGA554 --speed 7
SEED ?= 1
ROUTER ?= router1
SEEDS := 1 2 3 4
ECP5_CELLS = $(shell yosys-config --datdir)/ecp5

.PHONY: pins synth pack-check pnr pnr-only bitstream pnr-seeds input-window-test boundary-routes boundary-routes-test \
	crossings-test core-margin-test $(addprefix pnr-seed-,$(SEEDS))

# Pin plan, pin rules and the referenced-bank step on a small design
pins:
	scripts/pin_plan.py --check
	scripts/check_pins.py $(LPF)
	scripts/test_pins.sh
	scripts/test_vref.sh

# nextpnr refuses a referenced input in a 2.5 V bank, so the node inputs are placed and routed
# as LVCMOS25 and scripts/vref_config.py sets their referenced receivers before packing.
$(PNR_LPF): $(LPF)
	mkdir -p $(@D)
	sed 's/IO_TYPE=SSTL18_I;/IO_TYPE=LVCMOS25 PULLMODE=NONE;/' $< > $@

# Input window check on written tables, for CI
input-window-test:
	scripts/test_input_window.sh

# Register bus route check on written tables, for CI
boundary-routes-test:
	scripts/test_boundary_routes.sh

# Clock crossing check on written tables, for CI
crossings-test:
	scripts/test_crossings.sh

# clk_core margin check on written reports, for CI
core-margin-test:
	scripts/test_core_margin.sh

# Synthesis of the whole design
synth:
	scripts/run_stage.sh $(TOP_BUILD)/merger.json rtl/files.f $(RTL_FILES) -- \
	  yosys -q -l $(TOP_BUILD)/synth.log -p "read_slang --top merger_top --allow-lib-module-redef --blackboxed-module LUT4 \
	    -v $(ECP5_CELLS)/cells_bb.v -v $(ECP5_CELLS)/cells_sim.v $(RTL_FILES); \
	    synth_ecp5 -top merger_top -nowidelut -json $(TOP_BUILD)/merger.json; \
	    tee -o $(TOP_BUILD)/synth_stat.txt stat"
	@grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_COMB" $(TOP_BUILD)/synth_stat.txt | sed 's/^/synth: /'

# Packing with the pin constraints, for CI
pack-check: pins synth $(PNR_LPF)
	scripts/run_stage.sh $(TOP_BUILD)/pack.log $(TOP_BUILD)/merger.json $(PNR_LPF) -- \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(PNR_LPF) --json $(TOP_BUILD)/merger.json \
	    --pack-only -l $(TOP_BUILD)/pack.log
	@echo "pack-check: passed"

# Place and route one seed
pnr: pins synth $(PNR_LPF)
	$(MAKE) --no-print-directory pnr-only SEED=$(SEED)

# Timing, crossing bounds, the input window, the register bus route of the input subsystem and
# the placement picture are reported even when nextpnr fails timing. The crossings, the window and
# the register bus route are timed by further nextpnr runs on the routed netlist, so that an error
# in a walk never costs the routed result.
#
# Placement and routing run in two nextpnr processes, the second on the saved placement. nextpnr
# takes the router from the settings saved with the placement, and on a saved netlist it no longer
# derives the clocks behind the DCCAs from their pins, so ROUTE_LPF constrains them again.
ROUTE_LPF := constraints/route_clocks.lpf

# Time and check the register bus route of the input subsystem in seed_dir, setting status on a failure
BOUNDARY_STEP = rm -f $$seed_dir/boundary_routes.tsv; \
	ROUTED_BOUNDARY=$$seed_dir/boundary_routes.tsv \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(PNR_LPF) --json $$seed_dir/routed.json \
	    --run constraints/route_boundary.py -l $$seed_dir/boundary_routes.log > /dev/null || status=1; \
	scripts/check_boundary_routes.py $$seed_dir/boundary_routes.tsv constraints/boundary_routes.tsv \
	  --report $$seed_dir/report.json || status=1

pnr-only: $(PNR_LPF)
	status=0; \
	seed_dir=$(TOP_BUILD)/seed$(SEED); \
	scripts/run_stage.sh $$seed_dir/placed.json $(TOP_BUILD)/merger.json $(PNR_LPF) $(PRE_PLACE) -- \
	  scripts/timed.sh $$seed_dir/placement_seconds \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(PNR_LPF) --json $(TOP_BUILD)/merger.json \
	    --placer static --router $(ROUTER) --seed $(SEED) --threads 1 --pre-place $(PRE_PLACE) \
	    --no-route --write $$seed_dir/placed.json -l $$seed_dir/place.log || status=1; \
	scripts/run_stage.sh $$seed_dir/merger.config $$seed_dir/placed.json $(PNR_LPF) $(ROUTE_LPF) -- \
	  scripts/timed.sh $$seed_dir/routing_seconds \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(PNR_LPF) --lpf $(ROUTE_LPF) --json $$seed_dir/placed.json \
	    --no-pack --no-place --threads 1 \
	    --report $$seed_dir/report.json \
	    --write $$seed_dir/routed.json \
	    --textcfg $$seed_dir/merger.config \
	    -l $$seed_dir/pnr.log || status=1; \
	if [ -s $$seed_dir/placement_seconds ] && [ -s $$seed_dir/routing_seconds ]; then \
	  echo "pnr_time: seed $(SEED) $(ROUTER) placement $$(cat $$seed_dir/placement_seconds) s, routing $$(cat $$seed_dir/routing_seconds) s"; \
	else \
	  echo "pnr_time: FAIL no placement or routing time for seed $(SEED)"; status=1; \
	fi; \
	scripts/timing_report.py $$seed_dir/report.json $$seed_dir/pnr.log || status=1; \
	ROUTED_CROSSINGS=$$seed_dir/crossings.tsv ROUTED_WINDOW=$$seed_dir/input_window.tsv \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(PNR_LPF) --json $$seed_dir/routed.json \
	    --run constraints/route_crossings.py -l $$seed_dir/crossings.log > /dev/null || status=1; \
	scripts/check_crossings.py $$seed_dir/crossings.tsv constraints/crossings.tsv \
	  --report $$seed_dir/report.json || status=1; \
	scripts/check_input_window.py $$seed_dir/input_window.tsv constraints/input_window.tsv || status=1; \
	$(BOUNDARY_STEP); \
	scripts/placement_picture.py $$seed_dir/routed.json $$seed_dir/placement.png || status=1; \
	exit $$status

# Register bus route of the input subsystem on the routed seeds in the build folder
boundary-routes: $(PNR_LPF)
	status=0; \
	for seed in $(SEEDS); do \
	  seed_dir=$(TOP_BUILD)/seed$$seed; \
	  echo "boundary-routes: seed $$seed"; \
	  if [ ! -f $$seed_dir/routed.json ]; then \
	    echo "boundary-routes: FAIL no routed netlist $$seed_dir/routed.json"; status=1; continue; \
	  fi; \
	  $(BOUNDARY_STEP); \
	done; \
	exit $$status

# Bitstream of the committed seed, with the bank VREF check on the packed image. The routed
# design is packed even when it misses timing, which make pnr reports on its own.
bitstream: pins synth $(PNR_LPF)
	$(MAKE) --no-print-directory pnr-only SEED=$(SEED) || echo "bitstream: seed $(SEED) missed timing, see make pnr"
	scripts/run_stage.sh $(TOP_BUILD)/seed$(SEED)/merger_vref.config $(TOP_BUILD)/seed$(SEED)/merger.config $(LPF) scripts/vref_config.py -- \
	  scripts/vref_config.py $(TOP_BUILD)/seed$(SEED)/merger.config $(LPF) $(TOP_BUILD)/seed$(SEED)/merger_vref.config
	scripts/run_stage.sh $(TOP_BUILD)/seed$(SEED)/merger.bit $(TOP_BUILD)/seed$(SEED)/merger_vref.config -- \
	  ecppack --compress --input $(TOP_BUILD)/seed$(SEED)/merger_vref.config --bit $(TOP_BUILD)/seed$(SEED)/merger.bit
	ecpunpack $(TOP_BUILD)/seed$(SEED)/merger.bit $(TOP_BUILD)/seed$(SEED)/unpacked.config
	scripts/check_vref.py $(TOP_BUILD)/seed$(SEED)/unpacked.config $(LPF)

# Four seeds side by side, nextpnr uses one core each
$(addprefix pnr-seed-,$(SEEDS)): pnr-seed-%:
	$(MAKE) --no-print-directory pnr-only SEED=$* > $(TOP_BUILD)/pnr-seed-$*.out 2>&1; \
	  echo $$? > $(TOP_BUILD)/pnr-seed-$*.status

# The summary and the clk_core margin check both run, and either fails the target
pnr-seeds: pins synth $(PNR_LPF)
	$(MAKE) --no-print-directory -j4 $(addprefix pnr-seed-,$(SEEDS))
	status=0; \
	scripts/seed_summary.sh $(TOP_BUILD) $(SEEDS) || status=1; \
	scripts/check_core_margin.py $(TOP_BUILD) $(SEEDS) || status=1; \
	exit $$status
