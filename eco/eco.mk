# Release 1.2: STATUS[2] TRUNCATED as a metal-only change on release 1.1's layout
# Read ahead of the tools' rules.
# rtl/ and tb/ now hold 1.2's function, so these rules no longer build 1.2 from this tree;
# releases 1.1 and 1.2 are rebuilt from their release commit instead.

ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCH := eco/status_truncated.patch
ECO_RTL = $(patsubst %,$(ECO_SOURCE)/%,$(sort $(wildcard rtl/*.v)))
ECO_PNR := $(ECO)/pnr
ECO_GDS := $(ECO)/gds
ECO_SYNTH := $(ECO)/synth

.PHONY: eco-synth eco-layout eco-gds

eco-synth: $(ECO_SYNTH)/idc_chip.v
eco-layout: $(ECO_PNR)/final.odb
eco-gds: $(ECO_GDS)/idc_chip.gds

# The patch on 1.1's final database: the edit, the route of the patch's nets with every
# other net held, the splice into the edited DEF, and the database with its checks.
ECO_ENV = BASE_DIR=$(PNR) PNR_DIR=$(ECO_PNR) SDC_FILE=$(PNR_SDC) PLATFORM_DIR=$(PLATFORM_DIR)

$(ECO_PNR)/patched.odb $(ECO_PNR)/patched.def $(ECO_PNR)/patch_nets.txt $(ECO_PNR)/chains.txt &: \
  flow/status_truncated.tcl flow/kit.tcl $(BUILD)/pnr/final.odb $(BUILD)/pnr/chains.txt
	@mkdir -p $(ECO_PNR)
	@echo 'eco: STATUS[2] and IRQ_EN[2] on the spares'
	@$(ECO_ENV) $(PNR_RUN) flow/status_truncated.tcl > $(ECO_PNR)/status_truncated.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/status_truncated.log; exit 1; }

$(ECO_PNR)/scratch.def: flow/patch_route.tcl flow/kit.tcl $(ECO_PNR)/patched.odb $(ECO_PNR)/patch_nets.txt
	@echo 'eco: routing the patch with every other net held'
	@$(ECO_ENV) PATCH_TOP_LAYER=Metal4 $(PNR_RUN) flow/patch_route.tcl > $(ECO_PNR)/patch_route.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/patch_route.log; exit 1; }

$(ECO_PNR)/final.def: flow/patch_splice.py $(ECO_PNR)/scratch.def $(ECO_PNR)/patched.def $(ECO_PNR)/patch_nets.txt
	@$(PYTHON) flow/patch_splice.py --patched $(ECO_PNR)/patched.def --scratch $(ECO_PNR)/scratch.def \
	  --nets $(ECO_PNR)/patch_nets.txt --out $@

$(ECO_PNR)/final.odb $(ECO_PNR)/final.v &: flow/patch_finish.tcl flow/kit.tcl $(ECO_PNR)/final.def
	@echo 'eco: patched database, wire checks and timing'
	@$(ECO_ENV) $(PNR_RUN) flow/patch_finish.tcl > $(ECO_PNR)/patch_finish.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/patch_finish.log; exit 1; }
	@grep -E '^patched layout' $(ECO_PNR)/patch_finish.log

$(ECO_GDS)/idc_chip.gds: $(ECO_PNR)/final.def flow/gds.py flow/fill.py
	$(call stream_gds,$(ECO_PNR)/final.def,$(ECO_GDS))

# sign-off of release 1.2
SIGNOFF_OUT_1V2 ?= $(BUILD)/signoff/idc_1v2

.PHONY: signoff-1v2

signoff-1v2: $(ECO)/design.json $(ECO_SYNTH)/idc_chip.v $(BUILD)/pnr/final.def $(ECO_PNR)/final.def $(ECO_GDS)/idc_chip.gds
	$(SIGNOFF) run signoff/idc_1v2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_1V2)


# The project's own checks on release 1.2, each on 1.2's layout, netlist and sign-off run.
# Each runs even when one before it fails.
ECO_STATUS_BIT = $(shell awk '$$1 ~ /_flop$$/ {print $$1; exit}' $(ECO_PNR)/spares_used.txt 2> /dev/null)
ECO_ENABLE_BIT = $(shell awk '$$1 ~ /_flop$$/ {count++; if (count == 2) print $$1}' $(ECO_PNR)/spares_used.txt 2> /dev/null)
ECO_CHECKS = FINAL_DEF=$(ECO_PNR)/final.def SIGNOFF_OUT=$(SIGNOFF_OUT_1V2) REPORTS=$(ECO)/reports \
  DECAP_DEF=$(ECO_PNR)/final.def VIRUS_NETLIST=$(ECO_PNR)/final.v POWER=$(ECO)/power \
  BIST_NETLIST=$(ECO)/bist_netlist BIST_NETLIST_FINAL=$(ECO_PNR)/final BIST_NETLIST_PNR=$(ECO_PNR) \
  BIST_SCAN_BOUNDARY=$(ECO_PNR)/chains.txt XPROP_NETLIST=$(ECO_PNR)/final.v SCAN_BUILD=$(ECO)/scan \
  TIMING_PATHS_NEW_BITS='$(ECO_STATUS_BIT) $(ECO_ENABLE_BIT)'

.PHONY: own-checks-1v2 spares-1v2 scan-flush-1v2 check-signal-layers-1v2 timing-paths-1v2 gds-xor-1v2

own-checks-1v2: $(ECO_PNR)/final.odb $(ECO_PNR)/final.v $(ECO_GDS)/idc_chip.gds
	@status=0; \
	  $(MAKE) -k $(ECO_CHECKS) utilization clk-mm-insertion ir-check activity-map pad-currents decap-report \
	    xprop bist-netlist virus-activity mutant-proofs || status=1; \
	  $(MAKE) -k base-1v1-check spares-1v2 scan-flush-1v2 check-signal-layers-1v2 timing-paths-1v2 gds-xor-1v2 \
	    || status=1; \
	  exit $$status

# spares used and left, by kind and cluster
spares-1v2: $(ECO_PNR)/final.def
	@$(PYTHON) scripts/spares_report.py $< --used $(ECO_PNR)/spares_used.txt

# The self-test reads 1.1's DEF with 1.2's list, where the listed spares are still tied.
spares-1v2-selftest: $(ECO_PNR)/final.def
	@if $(PYTHON) scripts/spares_report.py $(BUILD)/pnr/final.def --used $(ECO_PNR)/spares_used.txt \
	  --name spares-bad > /dev/null; then echo 'spares-1v2-selftest: FAIL, tied spares passed as used'; exit 1; fi
	@echo 'spares-1v2-selftest: PASS, the tied spares of 1.1 were caught'

# scan flush of 1.2's routed netlist with its chain lengths
scan-flush-1v2: CHAINS_FILE = $(ECO_PNR)/chains.txt
scan-flush-1v2: SCAN_BUILD = $(ECO)/scan
scan-flush-1v2: $(ECO_PNR)/final.v $(ECO_PNR)/chains.txt tb/scan_flush_tb.sv
	@mkdir -p $(SCAN_BUILD)
	$(call scan_flush,$(ECO_PNR)/final.v,flush_1v2,-1)

check-signal-layers-1v2: $(ECO_PNR)/final.def
	@$(PYTHON) scripts/check_signal_layers.py $<

# named paths on 1.2's sign-off parasitics: func at both corners, then hold in shift and bist
timing-paths-1v2:
	@status=0; \
	  $(MAKE) -s $(ECO_CHECKS) TIMING_PATHS=$(ECO)/timing/func timing-paths || status=1; \
	  for mode in shift bist; do \
	    $(MAKE) -s $(ECO_CHECKS) TIMING_PATHS=$(ECO)/timing/$$mode TIMING_PATHS_SDC=constraints/idc_$$mode.sdc \
	      timing-paths-hold || status=1; \
	  done; exit $$status

# The base must be release 1.1: its synthesized netlist and routed DEF carry the
# checksums of run r11, and its GDS matches 1.1's layer by layer (gds-xor-1v2 lists the
# masks that 1.2 changes against this base).
.PHONY: base-1v1-check base-1v1-check-selftest
base-1v1-check: $(BUILD)/synth/idc_chip.v $(BUILD)/pnr/final.def
	@cd $(BUILD) && sha256sum --check $(CURDIR)/eco/base_1v1.sha256

# The self-test checks a copy of the routed DEF with one placement moved by one unit.
base-1v1-check-selftest: $(BUILD)/pnr/final.def
	@mkdir -p $(ECO)/selftest/pnr
	@awk '/^COMPONENTS/ {inside = 1} inside && /PLACED \( / && !done {sub(/PLACED \( [0-9]+/, "&1"); done = 1} {print}' \
	  $(BUILD)/pnr/final.def > $(ECO)/selftest/pnr/final.def
	@mkdir -p $(ECO)/selftest/synth
	@cp $(BUILD)/synth/idc_chip.v $(ECO)/selftest/synth/idc_chip.v
	@if (cd $(ECO)/selftest && sha256sum --check --quiet $(CURDIR)/eco/base_1v1.sha256) > /dev/null 2>&1; then \
	  echo 'base-1v1-check-selftest: FAIL, a moved cell passed'; exit 1; fi
	@echo 'base-1v1-check-selftest: PASS, the moved cell was caught'

gds-xor-1v2: $(BUILD)/gds/idc_chip.gds $(ECO_GDS)/idc_chip.gds
	@$(MAKE) -s gds-xor GDS_XOR_BASE=$(BUILD)/gds/idc_chip.gds GDS_XOR_CANDIDATE=$(ECO_GDS)/idc_chip.gds \
	  REPORTS=$(ECO)/reports
