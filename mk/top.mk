# Top level, pins and implementation flow

TOP_BUILD := $(BUILD)/top
LPF := constraints/merger.lpf
DEVICE_FLAGS := --85k --package CABGA554 --speed 7
SEED ?= 1
SEEDS := 1 2 3 4
ECP5_CELLS = $(shell yosys-config --datdir)/ecp5

.PHONY: pins synth pack-check pnr pnr-only bitstream pnr-seeds $(addprefix pnr-seed-,$(SEEDS))

# Pin plan and pin rules
pins:
	scripts/pin_plan.py --check
	scripts/check_pins.py $(LPF)
	scripts/test_pins.sh

# Synthesis of the whole design
synth:
	scripts/run_stage.sh $(TOP_BUILD)/merger.json rtl/files.f $(RTL_FILES) -- \
	  yosys -q -l $(TOP_BUILD)/synth.log -p "read_slang --top merger_top --allow-lib-module-redef \
	    -v $(ECP5_CELLS)/cells_bb.v -v $(ECP5_CELLS)/cells_sim.v $(RTL_FILES); \
	    synth_ecp5 -top merger_top -nowidelut -json $(TOP_BUILD)/merger.json; \
	    tee -o $(TOP_BUILD)/synth_stat.txt stat"
	@grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_COMB" $(TOP_BUILD)/synth_stat.txt | sed 's/^/synth: /'

# Packing with the pin constraints, for CI
pack-check: pins synth
	scripts/run_stage.sh $(TOP_BUILD)/pack.log $(TOP_BUILD)/merger.json $(LPF) -- \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(LPF) --json $(TOP_BUILD)/merger.json \
	    --pack-only -l $(TOP_BUILD)/pack.log
	@echo "pack-check: passed"

# Place and route one seed
pnr: pins synth
	$(MAKE) --no-print-directory pnr-only SEED=$(SEED)

# Timing, crossing bounds and the placement picture are reported even when nextpnr fails timing
pnr-only:
	status=0; \
	scripts/run_stage.sh $(TOP_BUILD)/seed$(SEED)/merger.config $(TOP_BUILD)/merger.json $(LPF) constraints/core_dsp.py -- \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --lpf $(LPF) --json $(TOP_BUILD)/merger.json \
	    --placer static --seed $(SEED) --threads 1 --pre-place constraints/core_dsp.py \
	    --report $(TOP_BUILD)/seed$(SEED)/report.json \
	    --write $(TOP_BUILD)/seed$(SEED)/routed.json \
	    --textcfg $(TOP_BUILD)/seed$(SEED)/merger.config \
	    -l $(TOP_BUILD)/seed$(SEED)/pnr.log || status=1; \
	scripts/timing_report.py $(TOP_BUILD)/seed$(SEED)/report.json $(TOP_BUILD)/seed$(SEED)/pnr.log || status=1; \
	scripts/check_crossings.py $(TOP_BUILD)/seed$(SEED)/report.json constraints/crossings.tsv || status=1; \
	scripts/placement_picture.py $(TOP_BUILD)/seed$(SEED)/routed.json $(TOP_BUILD)/seed$(SEED)/placement.png || status=1; \
	exit $$status

# Bitstream of the committed seed, with the bank VREF check on the packed image. The routed
# design is packed even when it misses timing, which make pnr reports on its own.
bitstream: pins synth
	$(MAKE) --no-print-directory pnr-only SEED=$(SEED) || echo "bitstream: seed $(SEED) missed timing, see make pnr"
	scripts/run_stage.sh $(TOP_BUILD)/seed$(SEED)/merger.bit $(TOP_BUILD)/seed$(SEED)/merger.config -- \
	  ecppack --compress --input $(TOP_BUILD)/seed$(SEED)/merger.config --bit $(TOP_BUILD)/seed$(SEED)/merger.bit
	ecpunpack $(TOP_BUILD)/seed$(SEED)/merger.bit $(TOP_BUILD)/seed$(SEED)/unpacked.config
	scripts/check_vref.py $(TOP_BUILD)/seed$(SEED)/unpacked.config $(LPF)

# Four seeds side by side, nextpnr uses one core each
$(addprefix pnr-seed-,$(SEEDS)): pnr-seed-%:
	$(MAKE) --no-print-directory pnr-only SEED=$* > $(TOP_BUILD)/pnr-seed-$*.out 2>&1; \
	  echo $$? > $(TOP_BUILD)/pnr-seed-$*.status

pnr-seeds: pins synth
	$(MAKE) --no-print-directory -j4 $(addprefix pnr-seed-,$(SEEDS))
	scripts/seed_summary.sh $(TOP_BUILD) $(SEEDS)
