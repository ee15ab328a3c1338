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

.PHONY: synth equivalence equivalence-1v2 equivalence-1v2-selftest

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

# The job in folder $(1) proves netlist $(3) equal to the RTL files $(2). With $(4) set to
# as_enables, a library clock gate of the netlist may stand for an enable of the golden;
# else gates are compared as cells.
define eq_job
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@$(EQ_REFERENCE) --top idc_chip $(addprefix --lib ,$(SLOW_LIBERTY)) -o $(1)/in/ref.v \
	  --findings $(1)/in/ref.findings $(2) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@cp $(3) $(1)/in/idc_chip.v
	@cp -r $(SYNTH)/stages $(1)/in/stages
	@golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings && golden_x=dont_care; \
	  sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@CLOCK_GATES@|$(if $(4),$(4),as_cells)|" \
	  tools/eqcheck.yaml > $(1)/job.yaml
endef

eq_run = cd $$(realpath $(1)) && $(EQ_RUN) --config job.yaml > eqcheck.out 2>&1

equivalence: $(SYNTH)/idc_chip.v $(EQ_NETLIST) tools/eqcheck.yaml tools/eqcheck_pads.lib
	$(call eq_job,$(EQ_DIR),$(RTL_FILES),$(EQ_NETLIST))
	@echo 'equivalence: $(EQ_NETLIST) against rtl/'
	@$(call eq_run,$(EQ_DIR)); status=$$?; \
	  grep -E 'Verdict' eqcheck.out || tail -20 eqcheck.out; exit $$status

# The self-test sets bit 0 of LIMIT's reset value in a copy of rtl/, and the check of the
# placed netlist against it must answer not equivalent (exit 1). Any other exit is no catch.
EQ_SELFTEST = $(BUILD)/eqcheck_selftest

.PHONY: equivalence-selftest
equivalence-selftest: $(SYNTH)/idc_chip.v $(EQ_NETLIST) tools/eqcheck.yaml tools/eqcheck_pads.lib
	@rm -rf $(EQ_SELFTEST)
	@mkdir -p $(EQ_SELFTEST)/rtl
	@cp $(RTL_FILES) $(EQ_SELFTEST)/rtl/
	@sed -i "s/limit <= 16'h2000;/limit <= 16'h2001;/" $(EQ_SELFTEST)/rtl/idc_regs.v
	@[ $$(diff rtl/idc_regs.v $(EQ_SELFTEST)/rtl/idc_regs.v | grep -c '^>') -eq 1 ] \
	  || { echo 'equivalence-selftest: FAIL, the reset value of LIMIT was not changed once'; exit 1; }
	$(call eq_job,$(EQ_SELFTEST)/job,$(addprefix $(EQ_SELFTEST)/,$(RTL_FILES)),$(EQ_NETLIST))
	@$(call eq_run,$(EQ_SELFTEST)/job); status=$$?; \
	  grep -E 'Verdict|Found difference' eqcheck.out || tail -20 eqcheck.out; \
	  [ $$status -eq 1 ] || { echo "equivalence-selftest: FAIL, exit $$status on RTL with LIMIT reset to 0x2001"; exit 1; }
	@echo 'equivalence-selftest: PASS, the RTL with LIMIT reset to 0x2001 was found not equivalent'

# Release 1.2's golden against the synthesized netlist of rtl/. It held from release 2.0 to
# 2.2, whose RTL kept 1.2's function; release 2.3 changes the function at the mm port's soft
# reset and at scan_en, so it cannot answer equivalent from there on and is not part of CI.
EQ_1V2_DIR = $(BUILD)/eqcheck_1v2

equivalence-1v2: $(SYNTH)/idc_chip.v $(GOLDEN_1V2)/patched tools/eqcheck.yaml tools/eqcheck_pads.lib
	$(call eq_job,$(EQ_1V2_DIR),$(GOLDEN_1V2)/rtl/*.v,$(SYNTH)/idc_chip.v,as_enables)
	@echo 'equivalence: $(SYNTH)/idc_chip.v against release 1.2 ($(RELEASE_1V2_COMMIT) with its patch)'
	@$(call eq_run,$(EQ_1V2_DIR)); status=$$?; \
	  grep -E 'Verdict' eqcheck.out || tail -20 eqcheck.out; exit $$status

# The self-test sets bit 0 of LIMIT's reset value in a copy of the golden, and the check must
# answer not equivalent (exit 1). Any other exit is no catch.
EQ_1V2_SELFTEST = $(BUILD)/eqcheck_1v2_selftest

equivalence-1v2-selftest: $(SYNTH)/idc_chip.v $(GOLDEN_1V2)/patched tools/eqcheck.yaml tools/eqcheck_pads.lib
	@rm -rf $(EQ_1V2_SELFTEST)
	@mkdir -p $(EQ_1V2_SELFTEST)
	@cp -r $(GOLDEN_1V2)/rtl $(EQ_1V2_SELFTEST)/golden
	@sed -i "s/limit <= 16'h2000;/limit <= 16'h2001;/" $(EQ_1V2_SELFTEST)/golden/idc_regs.v
	@[ $$(diff $(GOLDEN_1V2)/rtl/idc_regs.v $(EQ_1V2_SELFTEST)/golden/idc_regs.v | grep -c '^>') -eq 1 ] \
	  || { echo 'equivalence-1v2-selftest: FAIL, the reset value of LIMIT was not changed once'; exit 1; }
	$(call eq_job,$(EQ_1V2_SELFTEST)/job,$(EQ_1V2_SELFTEST)/golden/*.v,$(SYNTH)/idc_chip.v,as_enables)
	@$(call eq_run,$(EQ_1V2_SELFTEST)/job); status=$$?; \
	  grep -E 'Verdict|Found difference' eqcheck.out || tail -20 eqcheck.out; \
	  [ $$status -eq 1 ] || { echo "equivalence-1v2-selftest: FAIL, exit $$status on a golden with LIMIT reset to 0x2001"; exit 1; }
	@echo 'equivalence-1v2-selftest: PASS, the golden with LIMIT reset to 0x2001 was found not equivalent'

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
