# Metal-only changes on a routed base layout

ECO := $(BUILD)/eco
ECO_BASE ?= $(BUILD)/pnr
ECO_EDIT ?=
ECO_TOP_LAYER ?= Metal4
ECO_PNR := $(ECO)/pnr
ECO_GDS := $(ECO)/gds

.PHONY: eco-layout eco-gds spares-report spares-report-selftest

eco-layout: $(ECO_PNR)/final.odb
eco-gds: $(ECO_GDS)/idc_chip.gds

# The change is an edit script on the base's final database, named by ECO_EDIT. It reads
# final.odb and chains.txt from BASE_DIR and writes patched.odb, patched.def, the patch's
# nets with reroute or extend (patch_nets.txt), the spares it took (spares_used.txt) and
# the new chains.txt to PNR_DIR. Its nets are then routed with every other net held, the
# routes spliced into the edited DEF, and the DEF read back with its checks.
ECO_ENV = BASE_DIR=$(ECO_BASE) PNR_DIR=$(ECO_PNR) SDC_FILE=$(PNR_SDC) PLATFORM_DIR=$(PLATFORM_DIR)

$(ECO_PNR)/patched.odb $(ECO_PNR)/patched.def $(ECO_PNR)/patch_nets.txt $(ECO_PNR)/spares_used.txt \
  $(ECO_PNR)/chains.txt &: $(ECO_EDIT) flow/kit.tcl $(ECO_BASE)/final.odb $(ECO_BASE)/chains.txt
	@test -n '$(ECO_EDIT)' || { echo 'eco: ECO_EDIT names no edit script'; exit 1; }
	@mkdir -p $(ECO_PNR)
	@echo 'eco: $(ECO_EDIT) on $(ECO_BASE)/final.odb'
	@$(ECO_ENV) $(PNR_RUN) $(ECO_EDIT) > $(ECO_PNR)/edit.log 2>&1 || { tail -20 $(ECO_PNR)/edit.log; exit 1; }

$(ECO_PNR)/scratch.def: flow/patch_route.tcl flow/kit.tcl $(ECO_PNR)/patched.odb $(ECO_PNR)/patch_nets.txt
	@echo 'eco: routing the patch with every other net held'
	@$(ECO_ENV) PATCH_TOP_LAYER=$(ECO_TOP_LAYER) $(PNR_RUN) flow/patch_route.tcl > $(ECO_PNR)/patch_route.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/patch_route.log; exit 1; }

$(ECO_PNR)/final.def: flow/patch_splice.py $(ECO_PNR)/scratch.def $(ECO_PNR)/patched.def $(ECO_PNR)/patch_nets.txt
	@$(PYTHON) flow/patch_splice.py --patched $(ECO_PNR)/patched.def --scratch $(ECO_PNR)/scratch.def \
	  --nets $(ECO_PNR)/patch_nets.txt --out $@

$(ECO_PNR)/final.odb $(ECO_PNR)/final.v &: flow/patch_finish.tcl flow/kit.tcl $(ECO_PNR)/final.def \
  $(ECO_PNR)/spares_used.txt
	@echo 'eco: patched database, wire checks and timing'
	@$(ECO_ENV) $(PNR_RUN) flow/patch_finish.tcl > $(ECO_PNR)/patch_finish.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/patch_finish.log; exit 1; }
	@grep -E '^patched layout' $(ECO_PNR)/patch_finish.log

$(ECO_GDS)/idc_chip.gds: $(ECO_PNR)/final.def flow/gds.py flow/fill.py
	$(call stream_gds,$(ECO_PNR)/final.def,$(ECO_GDS))

# spares used and left, by kind and cluster
# SPARES_USED is the list of an ECO. Without one, every spare must still be tied.
SPARES_DEF ?= $(BUILD)/pnr/final.def
SPARES_USED ?=

spares-report: $(SPARES_DEF)
	@$(PYTHON) scripts/spares_report.py $< $(if $(SPARES_USED),--used $(SPARES_USED))

# The self-test lists the first tied spare flop as used, which the report must refuse.
spares-report-selftest: $(SPARES_DEF)
	@mkdir -p $(SELFTEST)/spares
	@$(PYTHON) scripts/spares_report.py $< $(if $(SPARES_USED),--used $(SPARES_USED)) > $(SELFTEST)/spares/good.log \
	  || { tail -5 $(SELFTEST)/spares/good.log; echo 'spares-report-selftest: the report fails on $<'; exit 1; }
	@cat /dev/null $(SPARES_USED) > $(SELFTEST)/spares/listed.txt
	@awk 'FILENAME == ARGV[1] {used[$$1]; next} $$1 == "-" && $$2 ~ /^spare_[0-9]+_flop$$/ && !($$2 in used) {print $$2; exit}' \
	  $(SELFTEST)/spares/listed.txt $< > $(SELFTEST)/spares/tied.txt
	@[ -s $(SELFTEST)/spares/tied.txt ] || { echo 'spares-report-selftest: no tied spare flop in $<'; exit 1; }
	@cat $(SELFTEST)/spares/listed.txt $(SELFTEST)/spares/tied.txt > $(SELFTEST)/spares/used.txt
	@if $(PYTHON) scripts/spares_report.py $< --used $(SELFTEST)/spares/used.txt --name spares-bad \
	  > $(SELFTEST)/spares/bad.log; then echo 'spares-report-selftest: FAIL, a tied spare passed as used'; exit 1; fi
	@grep -E '^FAIL' $(SELFTEST)/spares/bad.log
	@[ "$$(grep -c '^FAIL .* is in the ECO.s list but not used$$' $(SELFTEST)/spares/bad.log)" = 1 ] \
	  || { echo 'spares-report-selftest: FAIL, the check stopped for another reason'; exit 1; }
	@echo 'spares-report-selftest: PASS, the tied spare listed as used was caught'

# Release 1.2's golden RTL: rtl/ of the release commit with the patch that made 1.2. The patch
# also edits the testbench, so tb/ is taken along for it to apply whole.
RELEASE_1V2_COMMIT = 5551ba6
GOLDEN_1V2 = $(BUILD)/golden_1v2

$(GOLDEN_1V2)/patched:
	@rm -rf $(GOLDEN_1V2)
	@mkdir -p $(GOLDEN_1V2)
	@set -o pipefail; git archive $(RELEASE_1V2_COMMIT) rtl tb eco/status_truncated.patch | tar -x -C $(GOLDEN_1V2)
	@patch -d $(GOLDEN_1V2) -p1 --quiet --no-backup-if-mismatch < $(GOLDEN_1V2)/eco/status_truncated.patch
	@touch $@
	@echo 'golden of release 1.2: $(RELEASE_1V2_COMMIT) with its patch, in $(GOLDEN_1V2)'
