# Power-virus activity of the layout's netlists, and their power at the typical corner

POWER := $(BUILD)/power
VIRUS_NETLIST := $(BUILD)/pnr/final.v
VIRUS_SCOPE := idc_tb/dut
VIRUS_SPEF ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef

# The memories take the bench's own models, as in sign-off's runs.
VIRUS_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
  tb/idc_tb_pkg.sv $(TB_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(sort $(wildcard tb/models/*.v))
virus_sim = $(SIM_RUN) $(SIM_GATE_FLAGS) -DFUNCTIONAL $(call sim_top,idc_tb) $(VIRUS_MODELS) $(1) tb/idc_tb.sv \
  +test=workload +period_ns=$(TB_PERIOD)

.PHONY: virus-activity virus-power virus-power-selftest

# The window runs from the edge that takes the first strip's last pixel to the transfer of
# that strip's last half-word, the two figures that sign-off's [power] section names. The
# first run gives them on the netlist itself, and the second counts toggles inside them.
# The second run is stopped at the window's end, so its exit status is no verdict, but the
# bench checks every half-word as it arrives and an error inside the window is still seen.
# $(1) netlist, $(2) output folder, $(3) name in the messages
define virus_activity
	@[ -e $(1) ] || { echo '$(3): FAIL, no $(1)'; exit 1; }
	@mkdir -p $(2)
	@echo '$(3): workload on $(1)'
	@$(call virus_sim,$(1)) > $(2)/workload.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|BENCH|ERROR)' $(2)/workload.log | head -20; \
	  grep -q '^BENCH PASS' $(2)/workload.log && [ $$status -eq 0 ] \
	  || { echo '$(3): FAIL, the workload did not pass on the netlist'; exit 1; }
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "virus_start_ns" {print $$3}' $(2)/workload.log); \
	  end=$$(awk '$$1 == "FIGURE" && $$2 == "virus_end_ns" {print $$3}' $(2)/workload.log); \
	  [ -n "$$start" ] && [ -n "$$end" ] || { echo '$(3): FAIL, no virus window in the log'; exit 1; }; \
	  echo "$(3): window $$start ns to $$end ns"; \
	  rm -f $(2)/virus_nets.saif; \
	  $(call virus_sim,$(1)) $(call SIM_ACTIVITY,$(2)/virus_nets.saif,$(subst /,.,$(VIRUS_SCOPE)),$$start,$$end) \
	    > $(2)/window.log 2>&1; \
	  if grep -E '^(ERROR|BENCH FAIL)' $(2)/window.log; then \
	    echo '$(3): FAIL, the bench failed inside the window'; exit 1; fi; \
	  $(PYTHON) scripts/saif_pins.py --netlist $(1) --top idc_chip --scope $(VIRUS_SCOPE) \
	    --saif $(2)/virus_nets.saif --window-ns $$(( end - start )) --out $(2)/virus.saif \
	  || { echo '$(3): FAIL'; exit 1; }
	@echo '$(3): PASS, $(2)/virus.saif'
endef

# The routed netlist is never rebuilt from here, because that reruns the layout.
virus-activity:
	$(call virus_activity,$(VIRUS_NETLIST),$(POWER),virus-activity)

# power by group at the typical corner, as sign-off's power check takes it
# Every pin must have its activity from the simulation. OpenROAD reports it, because the
# layout tool's power report gave the flops about half their internal power (see tools/).
# $(1) activity, $(2) log, $(3) the layout and its wires as the script's settings
define virus_power
	$(3) POWER_SDC=constraints/idc_func.sdc POWER_SCOPE=$(VIRUS_SCOPE) POWER_SAIF=$(1) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/virus_power.tcl > $(2) 2>&1; \
	  status=$$?; sed -n '/^Annotated/,$$p' $(2) | grep -v '^ ' | head -20; \
	  [ $$status -eq 0 ] && grep -q '^Total' $(2) && grep -qE '^unannotated +0$$' $(2)
endef
ROUTED_WIRES = POWER_NETLIST=$(VIRUS_NETLIST) POWER_SPEF=$(VIRUS_SPEF)

virus-power:
	@[ -e $(POWER)/virus.saif ] || { echo 'virus-power: FAIL, no $(POWER)/virus.saif, run make virus-activity'; exit 1; }
	@[ -e $(VIRUS_SPEF) ] || { echo 'virus-power: FAIL, no $(VIRUS_SPEF)'; exit 1; }
	@$(call virus_power,$(POWER)/virus.saif,$(POWER)/power.log,$(ROUTED_WIRES)) \
	  || { echo 'virus-power: FAIL, see $(POWER)/power.log'; exit 1; }
	@echo 'virus-power: PASS, $(POWER)/power.log'

# The self-test renames the flops of the activity, so their pins have none.
virus-power-selftest:
	@[ -e $(POWER)/virus.saif ] || { echo 'virus-power-selftest: FAIL, no $(POWER)/virus.saif'; exit 1; }
	@sed 's/^(INSTANCE \(.*\$$_DFF\)/(INSTANCE stale_\1/' $(POWER)/virus.saif > $(POWER)/selftest.saif
	@if $(call virus_power,$(POWER)/selftest.saif,$(POWER)/selftest.log,$(ROUTED_WIRES)); then \
	  echo 'virus-power-selftest: FAIL, activity of other instances passed'; exit 1; fi
	@echo 'virus-power-selftest: PASS, the flops without activity were caught'

# Virus activity of the netlist after the clock tree, and the power of each instance with
# the wires that the placement gives. The route stage places its decap by this table.
CTS_POWER = $(POWER)/cts

.PHONY: cts-activity
cts-activity: $(PNR)/cts_power.tsv

$(PNR)/cts_power.tsv: $(PNR)/cts.v $(PNR)/cts.def scripts/virus_power.tcl scripts/saif_pins.py flow/kit.tcl \
  constraints/idc_func.sdc tb/idc_tb.sv tb/idc_tb_pkg.sv $(sort $(wildcard tb/models/*.v))
	$(call virus_activity,$(PNR)/cts.v,$(CTS_POWER),cts-activity)
	@$(call virus_power,$(CTS_POWER)/virus.saif,$(CTS_POWER)/power.log,POWER_DEF=$(PNR)/cts.def POWER_INSTANCES=$@.new) \
	  || { rm -f $@.new; echo 'cts-activity: FAIL, see $(CTS_POWER)/power.log'; exit 1; }
	@mv $@.new $@
	@echo 'cts-activity: PASS, $@'

# Clock-gating budget by register group, from release 2.0's tree-stage virus power table
# (make release-2v0 builds it). The table is kept in runs/ beside the record that used it.
GATING_BUDGET_SOURCE = $(RELEASE_2V0_BUILD)

.PHONY: gating-budget
gating-budget:
	@for file in pnr/cts.v pnr/cts_power.tsv power/cts/virus_nets.saif; do \
	  [ -e $(GATING_BUDGET_SOURCE)/$$file ] || { echo "gating-budget: FAIL, no $(GATING_BUDGET_SOURCE)/$$file"; exit 1; }; \
	done
	@mkdir -p $(POWER)
	@$(PYTHON) scripts/gating_budget.py --netlist $(GATING_BUDGET_SOURCE)/pnr/cts.v \
	  --power $(GATING_BUDGET_SOURCE)/pnr/cts_power.tsv --saif $(GATING_BUDGET_SOURCE)/power/cts/virus_nets.saif \
	  --out $(POWER)/gating_budget.tsv --gates $(POWER)/gating_groups.txt --units $(POWER)/gating_units_2v0.tsv
	@echo 'gating-budget: $(POWER)/gating_budget.tsv'

# The same table on this tree's layout after the tree stage, with the coverage by unit,
# to set the budget against the measured power group by group.
.PHONY: gating-measured
gating-measured: $(PNR)/cts_power.tsv
	@$(PYTHON) scripts/gating_budget.py --netlist $(PNR)/cts.v --power $(PNR)/cts_power.tsv \
	  --saif $(CTS_POWER)/virus_nets.saif --out $(POWER)/gating_measured.tsv --units $(POWER)/gating_units.tsv \
	  --budget runs/r14_gating_budget.tsv --compare $(POWER)/gating_compare.tsv
	@echo 'gating-measured: $(POWER)/gating_measured.tsv, gating_units.tsv, gating_compare.tsv'
