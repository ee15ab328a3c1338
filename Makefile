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

.PHONY: all test signoff-function signoff-early signoff

all: place

# What CI runs
test:
	bash .ci/run

# sign-off of function alone: lock, design, bench and mutants
SIGNOFF_JOBS ?= $(THREADS)

signoff-function:
	$(SIGNOFF) run signoff/idc.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

# constraints and taps on the placed layout
signoff-early: $(BUILD)/pnr/place.def
	$(SIGNOFF) run signoff/idc.toml --early $(BUILD)/pnr/place.def -j $(THREADS) --out $(BUILD)/signoff/early
