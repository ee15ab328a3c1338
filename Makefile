# Didsburo-IDC build: model, bench, synthesis, layout and sign-off

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk

.PHONY: all test signoff-function signoff-early signoff check-place

all: place

# What CI runs
test:
	bash .ci/run

# sign-off of function alone: lock, design, bench and mutants
SIGNOFF_JOBS ?= $(THREADS)

signoff-function:
	$(SIGNOFF) run signoff/idc.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

# constraints and taps on the placed and stitched layout
signoff-early: $(BUILD)/pnr/stitch.def
	$(SIGNOFF) run signoff/idc.toml --early $(BUILD)/pnr/stitch.def -j $(THREADS) --out $(BUILD)/signoff/early

# the placed and stitched database in each mode: constraints, legal placement, macros and supplies
check-place: $(BUILD)/pnr/stitch.odb
	@for mode in func shift bist; do \
	  PNR_DIR=$(BUILD)/pnr CHECK_DB=$(BUILD)/pnr/stitch.odb CHECK_SDC=constraints/idc_$$mode.sdc $(PNR_RUN) flow/check_place.tcl \
	    > $(BUILD)/pnr/check_place_$$mode.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_place)|ERROR' $(BUILD)/pnr/check_place_$$mode.log | head -20; \
	  if grep -iE 'not found|matches no' $(BUILD)/pnr/check_place_$$mode.log; then \
	    echo "check_place: FAIL, a constraint of $$mode matches nothing"; exit 1; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done
