# Hand-off views of the routed chip for the block owner

HANDOFF_PNR ?= $(BUILD)/pnr
HANDOFF_GDS ?= $(BUILD)/gds
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func func125 shift bist

HANDOFF_SDCS = $(HANDOFF_MODES:%=$(HANDOFF)/idc_%.sdc)
HANDOFF_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF)/idc_chip_%.spef)
HANDOFF_MODELS = $(HANDOFF_CORNERS:%=$(HANDOFF)/idc_chip_%.lib)
HANDOFF_FILES = $(HANDOFF)/idc_chip.gds $(HANDOFF)/idc_chip.lef $(HANDOFF)/idc_chip.v $(HANDOFF)/idc_chip_pg.v \
  $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(HANDOFF_MODELS)

.PHONY: handoff
handoff: $(HANDOFF)/manifest.txt

# GDS
$(HANDOFF)/idc_chip.gds: $(HANDOFF_GDS)/idc_chip.gds
	@mkdir -p $(@D)
	@cp $< $@

# abstract, netlist, extraction and mode constraints
$(HANDOFF)/idc_chip.lef $(HANDOFF)/idc_chip.v $(HANDOFF_WORK)/idc_chip.spef $(HANDOFF_MODES:%=$(HANDOFF_WORK)/idc_%.sdc) &: \
  $(HANDOFF_PNR)/final.odb flow/handoff.tcl flow/kit.tcl $(sort $(PNR_SDC) $(PNR_SDC_FILES))
	@mkdir -p $(HANDOFF_WORK)
	@echo 'handoff: abstract, netlist, parasitics and constraints'
	@PNR_DIR=$(HANDOFF_PNR) SDC_FILE=$(PNR_SDC) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF) \
	  HANDOFF_WORK=$(HANDOFF_WORK) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/handoff.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/handoff.log; exit 1; }

# mode constraints
# The timer names the slow library in every driving cell, which stops the constraints at
# the other corners, so the library is left out and the cell found in whichever is loaded.
$(HANDOFF_SDCS): $(HANDOFF)/idc_%.sdc: $(HANDOFF_WORK)/idc_%.sdc
	@sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $< > $@
	@if grep -q '^set_driving_cell .*-library' $@; then echo 'handoff: $@ still names a library'; rm $@; exit 1; fi

# netlist with supplies
# The layout tool's netlist writer leaves out the memories' supply pins (VDD!, VDDARRAY!
# and VSS!), so OpenROAD writes this netlist from the routed DEF.
$(HANDOFF)/idc_chip_pg.v: $(HANDOFF_PNR)/final.def flow/handoff_supply.tcl flow/kit.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo 'handoff: netlist with supplies'
	@PNR_DIR=$(HANDOFF_PNR) HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -no_init -no_splash -exit -threads 1 flow/handoff_supply.tcl \
	  > $(HANDOFF_WORK)/supply.log 2>&1 || { tail -20 $(HANDOFF_WORK)/supply.log; exit 1; }

# parasitics by corner
# The platform has one set of extraction rules, calibrated at nominal. As in sign-off, the
# slow and fast corners take 12% more and less capacitance, set by the SPEF's unit. The
# kit's min, nom and max rules, derived from Magic, read 2.3 to 2.9 times the capacitance
# of these on this layout, so they are not used.
HANDOFF_CAP_slow_1p08V_125C = 1.12
HANDOFF_CAP_typ_1p20V_25C = 1
HANDOFF_CAP_fast_1p32V_m40C = 0.88

$(HANDOFF_SPEFS): $(HANDOFF)/idc_chip_%.spef: $(HANDOFF_WORK)/idc_chip.spef
	@grep -q '^\*C_UNIT 1 PF$$' $< || { echo 'handoff: $< is not in units of 1 PF'; exit 1; }
	@sed '/^\*C_UNIT /s/.*/*C_UNIT $(HANDOFF_CAP_$*) PF/' $< > $@

# timing models by corner
# Each corner is written in a session of its own, because with several corners loaded the
# fast model takes the slow clock-to-output and hides hold. The driving cells go, or the
# model would count the clock port's driving cell into every arc.
$(HANDOFF_WORK)/idc_func_model.sdc: $(HANDOFF)/idc_func.sdc
	@grep -v '^set_driving_cell ' $< > $@

$(HANDOFF_MODELS): private override PNR_THREADS = 1
$(HANDOFF_MODELS): $(HANDOFF)/idc_chip_%.lib: $(HANDOFF)/idc_chip_%.spef $(HANDOFF_WORK)/idc_func_model.sdc \
  $(HANDOFF_PNR)/final.odb flow/handoff_model.tcl flow/kit.tcl
	@echo 'handoff: timing model at $*'
	@PNR_DIR=$(HANDOFF_PNR) HANDOFF_CORNER=$* HANDOFF_ROLE=$(firstword $(subst _, ,$*)) HANDOFF_SPEF=$< \
	  HANDOFF_SDC=$(HANDOFF_WORK)/idc_func_model.sdc HANDOFF_LIBERTY=$@ \
	  $(PNR_RUN) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }

# manifest
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	@cd $(HANDOFF) && { printf '%-32s %12s  %s\n' file bytes sha256; \
	  for file in $(notdir $^); do \
	    printf '%-32s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	  done; } > $(@F)
	@cat $@
