# Power-virus activity of the layout's netlists, and their power at the typical corner

POWER := $(BUILD)/power
VIRUS_NETLIST := $(BUILD)/pnr/final.v
VIRUS_SCOPE := idc_tb/dut
VIRUS_SPEF ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef

# $(1) netlist, $(2) core clock period in ns
virus_sim = $(call netlist_bench,$(1),+test=workload,$(2))

.PHONY: virus-activity virus-power virus-power-selftest virus-activity-125 virus-power-125 ir-estimate-125 \
  virus-power-125-selftest

# The window runs from the edge that takes the first strip's last pixel to the transfer of
# that strip's last half-word, the two figures that sign-off's [power] section names. The
# first run gives them on the netlist itself, and the second counts toggles inside them.
# The second run is stopped at the window's end, so its exit status is no verdict, but the
# bench checks every half-word as it arrives and an error inside the window is still seen.
# $(1) netlist, $(2) output folder, $(3) name in the messages, $(4) core clock period in ns
define virus_activity
	@[ -e $(1) ] || { echo '$(3): FAIL, no $(1)'; exit 1; }
	@mkdir -p $(2)
	@echo '$(3): workload on $(1) at $(4) ns'
	@$(call virus_sim,$(1),$(4)) > $(2)/workload.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|BENCH|ERROR)' $(2)/workload.log | head -20; \
	  grep -q '^BENCH PASS' $(2)/workload.log && [ $$status -eq 0 ] \
	  || { echo '$(3): FAIL, the workload did not pass on the netlist'; exit 1; }
	@$(call clock_check,$(2)/workload.log,$(4),$(3):) || { echo '$(3): FAIL'; exit 1; }
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "virus_start_ns" {print $$3}' $(2)/workload.log); \
	  end=$$(awk '$$1 == "FIGURE" && $$2 == "virus_end_ns" {print $$3}' $(2)/workload.log); \
	  [ -n "$$start" ] && [ -n "$$end" ] || { echo '$(3): FAIL, no virus window in the log'; exit 1; }; \
	  echo "$(3): window $$start ns to $$end ns"; \
	  rm -f $(2)/virus_nets.saif; \
	  $(call virus_sim,$(1),$(4)) $(call SIM_ACTIVITY,$(2)/virus_nets.saif,$(subst /,.,$(VIRUS_SCOPE)),$$start,$$end) \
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
	$(call virus_activity,$(VIRUS_NETLIST),$(POWER),virus-activity,$(TB_PERIOD))

# power by group at the typical corner, as sign-off's power check takes it
# Every pin must have its activity from the simulation. OpenROAD reports it, because the
# layout tool's power report gave the flops about half their internal power (see tools/).
# $(1) activity, $(2) log, $(3) the layout and its wires as the script's settings, $(4) constraints
define virus_power
	$(3) POWER_SDC=$(4) POWER_SCOPE=$(VIRUS_SCOPE) POWER_SAIF=$(1) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/virus_power.tcl > $(2) 2>&1; \
	  status=$$?; sed -n '/^Annotated/,$$p' $(2) | grep -v '^ ' | head -20; \
	  [ $$status -eq 0 ] && grep -q '^Total' $(2) && grep -qE '^unannotated +0$$' $(2)
endef
ROUTED_WIRES = POWER_NETLIST=$(VIRUS_NETLIST) POWER_SPEF=$(VIRUS_SPEF)

virus-power:
	@[ -e $(POWER)/virus.saif ] || { echo 'virus-power: FAIL, no $(POWER)/virus.saif, run make virus-activity'; exit 1; }
	@[ -e $(VIRUS_SPEF) ] || { echo 'virus-power: FAIL, no $(VIRUS_SPEF)'; exit 1; }
	@$(call virus_power,$(POWER)/virus.saif,$(POWER)/power.log,$(ROUTED_WIRES),constraints/idc_func.sdc) \
	  || { echo 'virus-power: FAIL, see $(POWER)/power.log'; exit 1; }
	@echo 'virus-power: PASS, $(POWER)/power.log'

# The self-test renames the flops of the activity, so their pins have none.
virus-power-selftest:
	@[ -e $(POWER)/virus.saif ] || { echo 'virus-power-selftest: FAIL, no $(POWER)/virus.saif'; exit 1; }
	@sed 's/^(INSTANCE \(.*\$$_DFF\)/(INSTANCE stale_\1/' $(POWER)/virus.saif > $(POWER)/selftest.saif
	@if $(call virus_power,$(POWER)/selftest.saif,$(POWER)/selftest.log,$(ROUTED_WIRES),constraints/idc_func.sdc); then \
	  echo 'virus-power-selftest: FAIL, activity of other instances passed'; exit 1; fi
	@echo 'virus-power-selftest: PASS, the flops without activity were caught'

# Fast grade
# The workload at 8.0 ns on the routed netlist gives the fast grade's virus window and
# activity, and its power is taken as virus-power takes the nominal one. Sign-off's power stays
# at 116 MHz, so this figure is an estimate beside it.
POWER_FAST := $(POWER)/fast

virus-activity-125:
	$(call virus_activity,$(VIRUS_NETLIST),$(POWER_FAST),virus-activity-125,$(TB_PERIOD_FAST))

# power of group $(2) in mW from report $(1), empty when the group is missing
report_mw = awk '$$1 == "$(2)" {printf "%.3f", $$(NF - 1) * 1000}' $(1)

virus-power-125:
	@[ -e $(POWER_FAST)/virus.saif ] || { echo 'virus-power-125: FAIL, no $(POWER_FAST)/virus.saif, run make virus-activity-125'; exit 1; }
	@[ -e $(VIRUS_SPEF) ] || { echo 'virus-power-125: FAIL, no $(VIRUS_SPEF)'; exit 1; }
	@$(call virus_power,$(POWER_FAST)/virus.saif,$(POWER_FAST)/power.log,$(ROUTED_WIRES),constraints/idc_func125.sdc) \
	  || { echo 'virus-power-125: FAIL, see $(POWER_FAST)/power.log'; exit 1; }
	@total=$$($(call report_mw,$(POWER_FAST)/power.log,Total)); pads=$$($(call report_mw,$(POWER_FAST)/power.log,Pad)); \
	  memories=$$($(call report_mw,$(POWER_FAST)/power.log,Macro)); \
	  [ -n "$$total" ] && [ -n "$$pads" ] && [ -n "$$memories" ] \
	  || { echo 'virus-power-125: FAIL, no total, pad or memory power in the report'; exit 1; }; \
	  awk -v total=$$total -v pads=$$pads -v memories=$$memories 'BEGIN {printf "figure\tmW\n"; \
	    printf "virus_power_125_mw\t%.3f\nvirus_core_power_125_mw\t%.3f\n", total, total - pads; \
	    printf "virus_memory_power_125_mw\t%.3f\nvirus_pad_power_125_mw\t%.3f\n", memories, pads}' \
	    > $(POWER_FAST)/virus_power_125.tsv; \
	  echo "virus-power-125: PASS, fast grade virus power $$total mW (estimate), $(POWER_FAST)/virus_power_125.tsv"

# Static IR drop of the fast grade, estimated from sign-off's solution at 116 MHz. The drop is
# linear in current and the solution carries the core's current alone, so sign-off's drops are
# scaled by the ratio of the core powers at 8.0 and 8.62 ns, both as virus-power takes them.
ir-estimate-125:
	@for file in $(POWER)/power.log $(POWER_FAST)/power.log; do \
	  [ -e $$file ] || { echo "ir-estimate-125: FAIL, no $$file, run make virus-power and virus-power-125"; exit 1; }; done
	@nominal=$$($(call report_mw,$(POWER)/power.log,Total)); nominal_pads=$$($(call report_mw,$(POWER)/power.log,Pad)); \
	  fast=$$($(call report_mw,$(POWER_FAST)/power.log,Total)); fast_pads=$$($(call report_mw,$(POWER_FAST)/power.log,Pad)); \
	  [ -n "$$nominal" ] && [ -n "$$nominal_pads" ] && [ -n "$$fast" ] && [ -n "$$fast_pads" ] \
	  || { echo 'ir-estimate-125: FAIL, no total or pad power in a report'; exit 1; }; \
	  ratio=$$(awk -v a=$$fast -v b=$$fast_pads -v c=$$nominal -v d=$$nominal_pads 'BEGIN {printf "%.5f", (a - b) / (c - d)}'); \
	  awk -v a=$$fast -v b=$$fast_pads -v c=$$nominal -v d=$$nominal_pads -v ratio=$$ratio 'BEGIN { \
	    printf "ir-estimate-125: core %.3f mW at 8.0 ns, %.3f mW at 8.62 ns, drops scaled by %s\n", a - b, c - d, ratio}'; \
	  $(IR_CHECK) --ir-dir $(SIGNOFF_OUT)/ir --png-dir $(POWER_FAST) --power-ratio $$ratio --name ir-estimate-125

# The self-test checks the nominal workload log for the fast grade's core clock, and takes the
# fast grade's power report without its pad line, so that no IR estimate can be formed. Both
# must fail.
virus-power-125-selftest:
	@for file in $(POWER)/workload.log $(POWER_FAST)/power.log; do \
	  [ -e $$file ] || { echo "virus-power-125-selftest: FAIL, no $$file"; exit 1; }; done
	@if $(call clock_check,$(POWER)/workload.log,$(TB_PERIOD_FAST),virus-power-125-selftest:); then \
	  echo 'virus-power-125-selftest: FAIL, the workload at 8.62 ns passed for 8.0 ns'; exit 1; fi
	@echo 'virus-power-125-selftest: PASS, the workload at 8.62 ns was caught'
	@mkdir -p $(POWER_FAST)/selftest
	@grep -v '^Pad ' $(POWER_FAST)/power.log > $(POWER_FAST)/selftest/power.log
	@if $(MAKE) -s ir-estimate-125 POWER_FAST=$(POWER_FAST)/selftest; then \
	  echo 'virus-power-125-selftest: FAIL, a report without pad power gave an IR estimate'; exit 1; fi
	@echo 'virus-power-125-selftest: PASS, the report without pad power was caught'

# Virus activity of the netlist after the clock tree, and the power of each instance with
# the wires that the placement gives. The route stage places its decap by this table.
CTS_POWER = $(POWER)/cts

.PHONY: cts-activity
cts-activity: $(PNR)/cts_power.tsv

$(PNR)/cts_power.tsv: $(PNR)/cts.v $(PNR)/cts.def scripts/virus_power.tcl scripts/saif_pins.py flow/kit.tcl \
  constraints/idc_func.sdc tb/idc_tb.sv tb/idc_tb_pkg.sv $(sort $(wildcard tb/models/*.v))
	$(call virus_activity,$(PNR)/cts.v,$(CTS_POWER),cts-activity,$(TB_PERIOD))
	@$(call virus_power,$(CTS_POWER)/virus.saif,$(CTS_POWER)/power.log,POWER_DEF=$(PNR)/cts.def POWER_INSTANCES=$@.new,constraints/idc_func.sdc) \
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
