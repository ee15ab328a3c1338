# Layout from the netlist to a filled GDS

PNR := $(BUILD)/pnr
GDS := $(BUILD)/gds
PNR_NETLIST ?= $(BUILD)/synth/idc_chip.v
PNR_SDC ?= constraints/idc_func.sdc
PNR_SDC_FILES ?= $(wildcard constraints/*.sdc)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad

PNR_ENV = PNR_DIR=$(PNR) NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) PLATFORM_DIR=$(PLATFORM_DIR)

# stage inputs
setup_inputs = flow/setup.tcl flow/kit.tcl $(PNR_NETLIST) $(sort $(PNR_SDC) $(PNR_SDC_FILES))
floorplan_inputs = flow/floorplan.tcl flow/memories.tcl $(PNR)/setup.odb
scan_inputs = flow/scan.tcl $(PNR)/floorplan.odb
pdn_inputs = flow/pdn.tcl flow/memories.tcl $(PNR)/scan.odb
place_inputs = flow/place.tcl flow/kit.tcl flow/memories.tcl $(PNR)/pdn.odb \
  $(sort $(PNR_SDC) $(PNR_SDC_FILES))
stitch_inputs = flow/stitch.tcl flow/scan_chains.tcl flow/kit.tcl $(PNR)/place.odb $(sort $(PNR_SDC) $(PNR_SDC_FILES))
spares_inputs = flow/spares.tcl flow/spare_names.tcl flow/kit.tcl flow/memories.tcl $(PNR)/stitch.odb
cts_inputs = flow/cts.tcl flow/scan_chains.tcl flow/gating_report.tcl flow/kit.tcl $(LAYOUT_HOOKS) $(PNR)/spares.odb $(PNR)/chains.txt $(sort $(PNR_SDC) $(PNR_SDC_FILES))
route_inputs = flow/route.tcl flow/decap.tcl flow/decap_settings.tcl flow/kit.tcl $(LAYOUT_HOOKS) $(PNR)/cts.odb $(PNR)/cts_power.tsv \
  $(sort $(PNR_SDC) $(PNR_SDC_FILES))
eco_inputs = flow/eco.tcl flow/kit.tcl $(LAYOUT_HOOKS) $(PNR)/route.odb $(sort $(PNR_SDC) $(PNR_SDC_FILES))
finish_inputs = flow/finish.tcl flow/kit.tcl $(PNR)/eco.odb $(sort $(PNR_SDC) $(PNR_SDC_FILES))

.PHONY: setup floorplan scan pdn place stitch spares cts route eco finish gds picture doc-picture doc-pad-picture \
  check-floorplan check-floorplan-selftest FORCE
setup: $(PNR)/setup.odb
floorplan: $(PNR)/floorplan.odb
scan: $(PNR)/scan.odb
pdn: $(PNR)/pdn.odb
place: $(PNR)/place.odb
stitch: $(PNR)/stitch.odb
spares: $(PNR)/spares.odb
cts: $(PNR)/cts.odb
route: $(PNR)/route.odb
eco: $(PNR)/eco.odb
finish: $(PNR)/final.odb
gds: $(GDS)/idc_chip.gds

# Each stage runs again only when the content of its inputs changes. The stamp holds
# their checksums and the command, and is rewritten only when that text changes, so
# a stage that rebuilds an identical database leaves the next one alone.
.PRECIOUS: $(PNR)/%.inputs $(PNR)/%.odb $(PNR)/%.def
$(PNR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR_RUN)'; echo '$(PNR_ENV)'; md5sum $($*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR)/setup.inputs: $(PNR_NETLIST)
$(PNR)/floorplan.inputs: $(PNR)/setup.odb
$(PNR)/scan.inputs: $(PNR)/floorplan.odb
$(PNR)/pdn.inputs: $(PNR)/scan.odb
$(PNR)/place.inputs: $(PNR)/pdn.odb
$(PNR)/stitch.inputs: $(PNR)/place.odb
$(PNR)/spares.inputs: $(PNR)/stitch.odb
$(PNR)/cts.inputs: $(PNR)/spares.odb
$(PNR)/route.inputs: $(PNR)/cts.odb $(PNR)/cts_power.tsv
$(PNR)/eco.inputs: $(PNR)/route.odb
$(PNR)/finish.inputs: $(PNR)/eco.odb

$(PNR)/%.odb: $(PNR)/%.inputs
	@test -n '$(PNR_RUN)' || { echo 'PNR_RUN is not set: tools/tools.mk defines it'; exit 1; }
	@echo 'layout: $*'
	@$(PNR_ENV) $(PNR_RUN) flow/$*.tcl > $(PNR)/$*.log 2>&1 || { tail -20 $(PNR)/$*.log; exit 1; }

$(PNR)/%.def: $(PNR)/%.odb ;
$(PNR)/chains.txt: $(PNR)/stitch.odb ;
$(PNR)/scan_chains.txt: $(PNR)/cts.odb ;

# The last stage writes the database under the name that sign-off reads.
$(PNR)/final.odb: $(PNR)/finish.inputs
	@test -n '$(PNR_RUN)' || { echo 'PNR_RUN is not set: tools/tools.mk defines it'; exit 1; }
	@echo 'layout: finish'
	@$(PNR_ENV) $(PNR_RUN) flow/finish.tcl > $(PNR)/finish.log 2>&1 || { tail -20 $(PNR)/finish.log; exit 1; }

$(PNR)/final.def $(PNR)/final.v: $(PNR)/final.odb ;

# GDS
# The routed DEF is streamed with the cells', pads' and memories' layouts, then the
# kit's seal ring and our own fill go into the top cell.
KLAYOUT ?= klayout
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
  $(KLAYOUT) -n sg13g2 -zz
# The seal ring takes the die's size from the routed DEF, so the floorplan alone sets it.
DIE_SIZE = $(shell awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit}' $(PNR)/final.def)
FILL_THREADS ?= 4

# $(1) routed DEF, $(2) GDS folder
define stream_gds
	@mkdir -p $(2)
	@echo 'gds: $(1)'
	@$(PYTHON_EXE) flow/gds.py --def $(1) --out $(2)/merged.gds > $(2)/gds.log 2>&1 \
	  || { tail -20 $(2)/gds.log; exit 1; }
	@$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd input=$(2)/merged.gds -rd output=$(2)/sealed.gds >> $(2)/gds.log 2>&1 \
	  || { tail -20 $(2)/gds.log; exit 1; }
	@$(PYTHON_EXE) flow/fill.py --input $(2)/sealed.gds --output $(2)/filled.gds \
	  --threads $(FILL_THREADS) >> $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
	@mv $(2)/filled.gds $(2)/idc_chip.gds
endef

$(GDS)/idc_chip.gds: $(PNR)/final.def flow/gds.py flow/fill.py
	$(call stream_gds,$(PNR)/final.def,$(GDS))

# picture
picture: $(PNR)/place.png
$(PNR)/place.png: $(PNR)/place.def flow/picture.tcl flow/kit.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(PNR)/picture.log 2>&1

# The README's picture, at 3.75 um a pixel
doc-picture: $(PNR)/final.def flow/picture.tcl flow/kit.tcl
	PICTURE_DEF=$< PICTURE=doc/images/layout.png PICTURE_RESOLUTION=3.6 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(PNR)/doc_picture.log 2>&1

# The supply straps of the north pads VDD and VSS and the core ring, at 0.25 um a pixel
doc-pad-picture: $(PNR)/final.def flow/picture.tcl flow/kit.tcl
	PICTURE_DEF=$< PICTURE=doc/images/pad_straps.png PICTURE_RESOLUTION=0.25 \
	  PICTURE_AREA="800 1990 1500 2110" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(PNR)/pad_picture.log 2>&1

# floorplan check
# The check reads the stitched DEF with its spares, so the chains are held to the plan as
# well. On a DEF that is only placed it leaves the chain items out and says so.
CHECK_FLOORPLAN = CHECK_SETTINGS="$(PNR)/floorplan.settings $(PNR)/place.settings" \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(PNR)/spares.def $(PNR)/chains.txt
	@CHECK_DEF=$< CHECK_CHAINS=$(PNR)/chains.txt $(CHECK_FLOORPLAN) > $(PNR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE|check_floorplan)' $(PNR)/check_floorplan.log; \
	  grep -q '^check_floorplan: PASS' $(PNR)/check_floorplan.log && exit $$status; exit 1

# The self-test turns SB0 upside down in a copy of the stitched DEF with its spares, so that its pins
# face the north pads, and passes only if the check fails on exactly that memory. A
# second copy loses the SCD connection of chain 3's 101st flop, which must break chain 3
# and leave the flops behind it on no chain. A third gives chain 5's 11th flop a spare's
# name, which must show as a spare on a chain.
check-floorplan-selftest: $(PNR)/spares.def $(PNR)/chains.txt
	@sed -E '/u_sram_sb0[^ ]* RM_/ s/\) N ;$$/) FS ;/' $< > $(PNR)/selftest_turned.def
	@grep -q 'u_sram_sb0[^ ]* RM_.*) FS ;' $(PNR)/selftest_turned.def || \
	  { echo 'check-floorplan-selftest: SB0 does not stand upright in $<'; exit 1; }
	@if CHECK_DEF=$(PNR)/selftest_turned.def $(CHECK_FLOORPLAN) > $(PNR)/selftest.log 2>&1; then \
	  echo 'check-floorplan-selftest: FAIL, the check passed a turned memory'; exit 1; fi
	@grep -E '^FAIL' $(PNR)/selftest.log
	@grep -q '^FAIL  orientation *u_sram_sb0 ' $(PNR)/selftest.log || \
	  { echo 'check-floorplan-selftest: FAIL, the turned memory went unseen'; exit 1; }
	@echo 'check-floorplan-selftest: PASS, the turned SB0 was caught'
	@flop=$$(awk '$$1 == 3 && $$2 == 100 {print $$4}' $(PNR)/chains.txt); \
	  FLOP="$$flop" perl -pe 's/ \( \Q$$ENV{FLOP}\E SCD \)//' $< > $(PNR)/selftest_broken.def; \
	  cmp -s $< $(PNR)/selftest_broken.def && \
	  { echo "check-floorplan-selftest: no SCD of $$flop in $<"; exit 1; }; true
	@if CHECK_DEF=$(PNR)/selftest_broken.def CHECK_CHAINS=$(PNR)/chains.txt $(CHECK_FLOORPLAN) \
	  > $(PNR)/selftest_broken.log 2>&1; then \
	  echo 'check-floorplan-selftest: FAIL, the check passed a broken chain'; exit 1; fi
	@grep -E '^FAIL' $(PNR)/selftest_broken.log
	@grep -q '^FAIL  chain 3 ' $(PNR)/selftest_broken.log && grep -q '^FAIL  chains ' $(PNR)/selftest_broken.log \
	  && ! grep -qE '^FAIL  (chain [0-24-7]|orientation) ' $(PNR)/selftest_broken.log || \
	  { echo 'check-floorplan-selftest: FAIL, the broken link went unseen'; exit 1; }
	@echo 'check-floorplan-selftest: PASS, the broken link of chain 3 was caught'
	@flop=$$(awk '$$1 == 5 && $$2 == 10 {print $$4}' $(PNR)/chains.txt); \
	  FLOP="$$flop" perl -pe 's/(?<=[ (] )\Q$$ENV{FLOP}\E(?= )/spare_99_flop/g; s/^(    - )\Q$$ENV{FLOP}\E /$${1}spare_99_flop /' \
	  $< > $(PNR)/selftest_spare.def; \
	  grep -q 'spare_99_flop SCD' $(PNR)/selftest_spare.def || \
	  { echo "check-floorplan-selftest: $$flop was not renamed in $<"; exit 1; }
	@if CHECK_DEF=$(PNR)/selftest_spare.def CHECK_CHAINS=$(PNR)/chains.txt $(CHECK_FLOORPLAN) \
	  > $(PNR)/selftest_spare.log 2>&1; then \
	  echo 'check-floorplan-selftest: FAIL, the check passed a spare on a chain'; exit 1; fi
	@grep -E '^FAIL' $(PNR)/selftest_spare.log
	@grep -q '^FAIL  spares ' $(PNR)/selftest_spare.log || \
	  { echo 'check-floorplan-selftest: FAIL, the spare on chain 5 went unseen'; exit 1; }
	@echo 'check-floorplan-selftest: PASS, the spare on chain 5 was caught'
