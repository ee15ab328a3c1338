# Didsburo-IDC build: model, bench, synthesis, layout and sign-off

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include eco/eco.mk
include eco/release.mk
include tools/tools.mk
include model/model.mk
include tb/tb.mk
include tb/netlist.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/decap.mk
include scripts/hold.mk

.PHONY: all test signoff-function signoff-early signoff own-checks check-place check-place-selftest

all: place

# What CI runs
test:
	bash .ci/run

# sign-off of function alone: lock, design, bench, coverage and mutants
SIGNOFF_JOBS ?= $(THREADS)

signoff-function:
	$(SIGNOFF) run signoff/idc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

# constraints and taps on the placed and stitched layout with its spares
signoff-early: $(BUILD)/pnr/spares.def
	$(SIGNOFF) run signoff/idc.toml --early $(BUILD)/pnr/spares.def -j $(THREADS) --out $(BUILD)/signoff/early

# the placed and stitched database with its spares in each mode: constraints, legal placement,
# macros and supplies
check-place: $(BUILD)/pnr/spares.odb
	@for mode in func func125 shift bist; do \
	  PNR_DIR=$(BUILD)/pnr CHECK_DB=$(BUILD)/pnr/spares.odb CHECK_SDC=constraints/idc_$$mode.sdc $(PNR_RUN) flow/check_place.tcl \
	    > $(BUILD)/pnr/check_place_$$mode.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_place)|ERROR' $(BUILD)/pnr/check_place_$$mode.log | head -20; \
	  if grep -iE 'not found|matches no' $(BUILD)/pnr/check_place_$$mode.log; then \
	    echo "check_place: FAIL, a constraint of $$mode matches nothing"; exit 1; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The self-test cuts the clock of the packer's first flop on the chains in a copy of the
# database, and expects the check to fail in func on that pin alone.
check-place-selftest: $(BUILD)/pnr/spares.odb $(BUILD)/pnr/chains.txt
	@flop=$$(awk '$$4 ~ /^u_core\.u_packer\./ && $$4 !~ /\\/ {print $$4; exit}' $(BUILD)/pnr/chains.txt); \
	  [ -n "$$flop" ] || { echo 'check-place-selftest: no packer flop in $(BUILD)/pnr/chains.txt'; exit 1; }; \
	  printf 'read_db %s\n[[[ord::get_db_block] findInst {%s}] findITerm CLK] disconnect\nwrite_db %s\n' \
	    $(BUILD)/pnr/spares.odb "$$flop" $(BUILD)/pnr/selftest_clock.odb > $(BUILD)/pnr/selftest_clock.tcl; \
	  $(PNR_RUN) $(BUILD)/pnr/selftest_clock.tcl > $(BUILD)/pnr/selftest_clock_cut.log 2>&1 \
	    || { tail -20 $(BUILD)/pnr/selftest_clock_cut.log; exit 1; }; \
	  if PNR_DIR=$(BUILD)/pnr CHECK_DB=$(BUILD)/pnr/selftest_clock.odb CHECK_SDC=constraints/idc_func.sdc \
	    $(PNR_RUN) flow/check_place.tcl > $(BUILD)/pnr/selftest_clock.log 2>&1; then \
	    echo 'check-place-selftest: FAIL, the check passed a packer flop without a clock'; exit 1; fi; \
	  grep -E '^(FAIL|check_place)' $(BUILD)/pnr/selftest_clock.log; \
	  grep -qxF "FAIL  clocks       1 unclocked register pins besides the spares: $$flop/CLK" \
	    $(BUILD)/pnr/selftest_clock.log || { echo 'check-place-selftest: FAIL, the cut clock went unseen'; exit 1; }; \
	  echo "check-place-selftest: PASS, the cut clock of $$flop was caught"


# signal wiring of the routed layout on Metal1 to Metal5; the ports sit on the pads' own top metal
.PHONY: check-signal-layers check-signal-layers-selftest
check-signal-layers: $(BUILD)/pnr/final.def
	@$(PYTHON) scripts/check_signal_layers.py $<

# The self-test moves one Metal3 run of the routed DEF onto TopMetal1 and expects a failure.
check-signal-layers-selftest: $(BUILD)/pnr/final.def
	@awk '/^NETS /{n=1} n && /ROUTED Metal3/ && !done {sub(/ROUTED Metal3/, "ROUTED TopMetal1"); done=1} {print}' \
	  $< > $(BUILD)/pnr/selftest_layers.def
	@if $(PYTHON) scripts/check_signal_layers.py $(BUILD)/pnr/selftest_layers.def; then \
	  echo 'check-signal-layers-selftest: FAIL, a wire on TopMetal1 passed'; exit 1; fi
	@echo 'check-signal-layers-selftest: PASS, the wire on TopMetal1 was caught'

# The whole sign-off of release 2.5 from a clean checkout: the rebuild of release 2.3,
# whose routed DEF is the start of [frozen], then sign-off of this tree's layout, then
# the own checks. Each part runs even when one before it fails, and the target fails if
# any did. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff-run

signoff:
	@status=0; \
	  $(MAKE) release-2v3-check || status=1; \
	  $(MAKE) signoff-run || status=1; \
	  $(MAKE) -k own-checks || status=1; \
	  exit $$status

signoff-run: $(BUILD)/synth/idc_chip.v $(BUILD)/pnr/final.def $(BUILD)/gds/idc_chip.gds
	$(SIGNOFF) run signoff/idc.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

own-checks: utilization clk-mm-insertion ir-check activity-map check-signal-layers scan-flush xprop \
  bist-netlist virus-activity virus-power virus-activity-125 virus-power-125 ir-estimate-125 \
  bench-runs-125 bench-netlist-125 mutant-proofs pad-currents decap-report decap-tiles hold-classes \
  timing-paths-modes spares-report wide-space
