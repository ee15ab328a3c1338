# Tool commands, synthesis and equivalence

SYNTH_RUN = gatesyn
# The layout repeats exactly only at one thread count, so it is pinned here rather than
# taken from THREADS, and a check run with other threads leaves the stages alone.
PNR_THREADS = 4
LAYOUT_HOOKS = tools/layout_hooks.tcl
PNR_RUN = LAYOUT_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS) laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
SIM_RUN = poppy sim --threads 2 --build-threads 2
EQ_RUN = eqcheck
EQ_REFERENCE = gatesyn ref

RTL_FILES = $(sort $(wildcard rtl/*.v))
SDC_FILES = $(wildcard constraints/*.sdc)

.PHONY: synth equivalence

# synthesis
SYNTH = $(BUILD)/synth

synth: $(SYNTH)/idc_chip.v $(SYNTH)/cells.txt

$(SYNTH)/idc_chip.v $(SYNTH)/cells.txt &: tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	@mkdir -p $(SYNTH)
	@rm -rf $(SYNTH)/stages
	@echo 'synthesis: idc_chip'
	@THREADS=$(THREADS) $(SYNTH_RUN) tools/synth.tcl $(SYNTH) $(RTL_FILES) > $(SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(SYNTH)/synth.log

# equivalence
# eqcheck refuses paths through links and inputs in its own folder, so the job runs in the real
# folder with its inputs copied one level below. The stages of synthesis guide the search.
# eqcheck takes the kit's pads for boxes, which would stop the constants on scan_en and test_mode
# at their pads, so the check reads the pads' functions from eqcheck_pads.lib instead.
EQ_NETLIST ?= $(BUILD)/pnr/spares.v
EQ_DIR = $(BUILD)/eqcheck
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SLOW_LIBERTY = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CURDIR)/tools/eqcheck_pads.lib \
  $(foreach memory,$(MEMORIES),$(KIT_LIBS)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBERTY),'$(lib)'))

$(BUILD)/pnr/%.v: $(BUILD)/pnr/%.odb
	@printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(BUILD)/pnr/$*_netlist.tcl
	@$(PNR_RUN) $(BUILD)/pnr/$*_netlist.tcl > $(BUILD)/pnr/$*_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/pnr/$*_netlist.log; exit 1; }

equivalence: $(SYNTH)/idc_chip.v $(EQ_NETLIST) tools/eqcheck.yaml tools/eqcheck_pads.lib
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@$(EQ_REFERENCE) --top idc_chip $(addprefix --lib ,$(SLOW_LIBERTY)) -o $(EQ_DIR)/in/ref.v \
	  --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@cp $(EQ_NETLIST) $(EQ_DIR)/in/idc_chip.v
	@cp -r $(SYNTH)/stages $(EQ_DIR)/in/stages
	@golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings && golden_x=dont_care; \
	  sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	@echo 'equivalence: $(EQ_NETLIST) against rtl/'
	@cd $$(realpath $(EQ_DIR)) && $(EQ_RUN) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.out || tail -20 eqcheck.out; exit $$status

# the four tools must be on the machine
.PHONY: tools-check
tools-check:
	@for command in gatesyn laypnr poppy eqcheck; do \
	  command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; \
	done

# gate-level simulation with the kit's cell models
# The cells run without their specify blocks, and the netlist takes the benches' time unit.
SIM_TIMESCALE = --timescale 1ns/1ps
SIM_GATE_FLAGS = -nospecify $(SIM_TIMESCALE)

# top module of a simulation
sim_top = --top $(1)

# activity of instance $(2) as SAIF into $(1), from $(3) ns on, with the run stopped at $(4) ns
# Both times count in ticks of the finest precision, which is 1 ps in the benches.
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $$(($(3) * 1000)) -timeout $$(($(4) * 1000))

# timed gate-level simulation: SDF delays (min or max) on a scope, and a report of every
# timing-check violation in place of messages
SIM_TIMED_FLAGS = $(SIM_TIMESCALE)
sim_sdf = -sdf $(1):$(2)=$(3) -tchk_report $(4)
