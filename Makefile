# Merger board build and test

SHELL := /bin/bash
.DEFAULT_GOAL := ci

BUILD ?= build

RTL_FILES := $(shell cat rtl/files.f)

.PHONY: ci lint rtl-files release unit-tests faults doc-check

include $(sort $(wildcard mk/*.mk))

# Regenerate the RTL file list (packages first)
rtl-files:
	scripts/rtl_files.sh > rtl/files.f

lint:
	scripts/lint.sh

# Unit testbenches
unit-tests: core-test core-model-test input-tb link-tb fifo-tb eth-tb

# Every planted fault must make its check fail
faults:
	python3 scripts/plant_faults.py run

# Generated documents up to date and free of docutils errors
doc-check:
	python3 doc/assemble.py --check

# Continuous integration, about 20 minutes
ci: lint model-test prims-test unit-tests tb-smoke faults synth copies-check pack-check input-window-test \
	boundary-routes-test crossings-test core-margin-test doc-check

# Release run from a clean checkout. The shared inputs are built first, then five chains run
# side by side, each target logged apart. Every target runs in a make of its own, without the
# job server, so that the tools' own parallel builds keep their job counts. The chains are sized for the 15 cores of the build
# machine: implementation 4, readout and flood runs 1, recovery and protocol 3, CI and the four-state run
# up to 3 at a time, full and netlist cases RELEASE_TB_JOBS.
RELEASE_LOGS := $(BUILD)/release/logs
RELEASE_TB_JOBS ?= 4
RELEASE_CHAINS := release-implementation release-readout release-recovery release-checks release-cases

.PHONY: $(RELEASE_CHAINS)

# Run the targets $(1) one after another and keep going after a failure
define release_chain
	@mkdir -p $(RELEASE_LOGS)
	@for target in $(1); do \
	  echo "release: $$target started at $$(date -u +%H:%M)"; \
	  MAKEFLAGS= $(MAKE) --no-print-directory $$target BUILD=$(BUILD) $(2) > $(RELEASE_LOGS)/$$target.log 2>&1; \
	  status=$$?; echo $$status > $(RELEASE_LOGS)/$$target.status; \
	  echo "release: $$target ended at $$(date -u +%H:%M) with status $$status"; \
	done
endef

release-implementation:
	$(call release_chain,pnr-seeds bitstream)

release-readout:
	$(call release_chain,long-readout long-flood)

release-recovery:
	$(call release_chain,long-recovery long-recovery-node long-protocol long-protocol-mutant)

release-checks:
	$(call release_chain,ci model tb-fourstate)

release-cases:
	$(call release_chain,tb-full tb-parity-faults tb-netlist,TB_FULL_JOBS=$(RELEASE_TB_JOBS))

RELEASE_TARGETS := pnr-seeds bitstream long-readout long-flood long-recovery long-recovery-node long-protocol \
	long-protocol-mutant ci model tb-fourstate tb-full tb-parity-faults tb-netlist

# Install or name every missing tool before any chain starts, so that a fresh host gives its
# count in one pass
release:
	scripts/release_tools.sh
	rm -rf $(RELEASE_LOGS)
	$(MAKE) --no-print-directory pins synth model-lib
	$(MAKE) --no-print-directory -k -j5 $(RELEASE_CHAINS)
	@passed=0; failed=0; \
	for target in $(RELEASE_TARGETS); do \
	  status=$$(cat $(RELEASE_LOGS)/$$target.status 2>/dev/null || echo missing); \
	  if [ "$$status" = 0 ]; then passed=$$((passed + 1)); echo "release: pass $$target"; \
	  else failed=$$((failed + 1)); echo "release: FAIL $$target (status $$status, $(RELEASE_LOGS)/$$target.log)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
