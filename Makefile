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
ci: lint model-test prims-test unit-tests tb-smoke faults synth pack-check doc-check

# Release run from a clean checkout
release: ci model pnr-seeds bitstream tb-full tb-fourstate tb-netlist long
