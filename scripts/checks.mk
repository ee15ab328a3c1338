# Checks of the routed layout beyond sign-off's own, read from its output folder

BUILD ?= build
PYTHON ?= python3
SIGNOFF_OUT ?= $(BUILD)/signoff/idc
REPORTS := $(BUILD)/reports
SELFTEST := $(REPORTS)/selftest
FINAL_DEF := $(BUILD)/pnr/final.def

PLATFORM_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_LEFS := $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_VIEWS)/lef/sg13g2_io.lef $(wildcard $(PLATFORM_VIEWS)/lef/RM_IHPSG13_*.lef) \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef)
CELL_LIBERTY := $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: ir-check ir-check-selftest activity-map activity-map-selftest \
  clk-mm-insertion clk-mm-insertion-selftest utilization utilization-selftest

# IR drop at the clock trees, and maps of both rails
IR_CHECK = $(PYTHON) scripts/ir_check.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) --liberty $(CELL_LIBERTY)

ir-check:
	@$(IR_CHECK) --ir-dir $(SIGNOFF_OUT)/ir --png-dir $(REPORTS)

# The self-test drops one clock buffer's VDD terminal to 1.17 V and expects a failure.
ir-check-selftest:
	@mkdir -p $(SELFTEST)/ir
	@cp $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(SELFTEST)/ir/
	@awk -F, -v OFS=, '!done && $$1 ~ /^clkbuf_/ && $$2 == "VDD" {$$6 = "1.170000"; done = 1} {print}' \
	  $(SIGNOFF_OUT)/ir/VDD.voltage.csv > $(SELFTEST)/ir/VDD.voltage.csv
	@if $(IR_CHECK) --ir-dir $(SELFTEST)/ir --png-dir $(SELFTEST)/ir --name ir-check-bad; then \
	  echo 'ir-check-selftest: FAIL, a clock buffer at 1.17 V passed'; exit 1; fi
	@echo 'ir-check-selftest: PASS, the clock buffer at 1.17 V was caught'

# power per area of the power-virus window
ACTIVITY_MAP = $(PYTHON) scripts/activity_map.py --def $(FINAL_DEF) --lef $(CHECK_LEFS)

activity-map:
	@$(ACTIVITY_MAP) --power $(SIGNOFF_OUT)/power/instances.tsv --png $(REPORTS)/activity.png

# The self-test renames every instance of the power table, so none is found in the layout.
activity-map-selftest:
	@mkdir -p $(SELFTEST)
	@awk -F'\t' -v OFS='\t' 'NR > 1 {$$1 = "stale_" $$1} {print}' \
	  $(SIGNOFF_OUT)/power/instances.tsv > $(SELFTEST)/instances.tsv
	@if $(ACTIVITY_MAP) --power $(SELFTEST)/instances.tsv --png $(SELFTEST)/activity.png --name activity-map-bad; then \
	  echo 'activity-map-selftest: FAIL, a power table of other instances passed'; exit 1; fi
	@echo 'activity-map-selftest: PASS, the power table of other instances was caught'

# clk_mm insertion delay at three corners
CLOCK_INSERTION = $(PYTHON) scripts/clock_insertion.py --sdc constraints/idc_func.sdc \
  --parasitics $(SIGNOFF_OUT)/parasitics

clk-mm-insertion:
	@$(CLOCK_INSERTION) --def $(FINAL_DEF) --log-dir $(REPORTS)/clk_mm_insertion

# The self-test puts delay cells in place of clk_mm's tree buffers and expects the slow corner to fail.
clk-mm-insertion-selftest:
	@mkdir -p $(SELFTEST)
	@net=$$(grep -m1 '( u_pad_clk_mm p2c )' $(FINAL_DEF) | awk '{print $$2}'); \
	  awk -v tree="^clkbuf_.*_$$net$$" '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	    inside && $$1 == "-" && $$2 ~ tree && $$3 ~ /^sg13g2_buf_/ {sub($$3, "sg13g2_dlygate4sd3_1")} {print}' \
	  $(FINAL_DEF) > $(SELFTEST)/slow_clk_mm.def
	@if $(CLOCK_INSERTION) --def $(SELFTEST)/slow_clk_mm.def --log-dir $(SELFTEST) --corners slow \
	  --name clk-mm-insertion-bad; then \
	  echo 'clk-mm-insertion-selftest: FAIL, a tree of delay cells passed'; exit 1; fi
	@echo 'clk-mm-insertion-selftest: PASS, the tree of delay cells was caught'

# core utilization
utilization:
	@$(PYTHON) scripts/utilization.py $(FINAL_DEF) --lef $(CHECK_LEFS)

# The self-test keeps only the rows below y = 1200 um, which halves the core.
utilization-selftest:
	@mkdir -p $(SELFTEST)
	@awk '!($$1 == "ROW" && $$5 >= 1200000)' $(FINAL_DEF) > $(SELFTEST)/half_core.def
	@if $(PYTHON) scripts/utilization.py $(SELFTEST)/half_core.def --lef $(CHECK_LEFS) --name utilization-bad; then \
	  echo 'utilization-selftest: FAIL, a core of half the height passed'; exit 1; fi
	@echo 'utilization-selftest: PASS, the core of half the height was caught'

# pad ring table of the integration notes
.PHONY: pad-table

pad-table:
	@$(PYTHON) scripts/pad_table.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) \
	  --supplies VDD=6,VSS=6,IOVDD=4,IOVSS=4 --output doc/pad_table.rst
