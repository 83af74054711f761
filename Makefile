# Merger board build and test

SHELL := /bin/bash
.DEFAULT_GOAL := ci

BUILD ?= build
TRELLIS_DB ?= /usr/local/share/trellis/database
export TRELLIS_DB

RTL_FILES := $(shell cat rtl/files.f)

.PHONY: ci lint rtl-files release

include $(sort $(wildcard mk/*.mk))

# Regenerate the RTL file list (packages first)
rtl-files:
	scripts/rtl_files.sh > rtl/files.f

lint:
	scripts/lint.sh

# Continuous integration, about 20 minutes
ci: lint model-test prims-test tb-smoke synth pack-check

# Release run from a clean checkout
release: ci model pnr-seeds bitstream tb-full
