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

# The self-test puts delay cells in place of clk_mm's tree buffers and expects the slow corner to
# fail on its limit, and the check to fail without sign-off's extraction.
clk-mm-insertion-selftest:
	@mkdir -p $(SELFTEST)
	@net=$$(grep -m1 '( u_pad_clk_mm p2c )' $(FINAL_DEF) | awk '{print $$2}'); \
	  awk -v tree="^clkbuf_.*_$$net$$" '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	    inside && $$1 == "-" && $$2 ~ tree && $$3 ~ /^sg13g2_buf_/ {sub($$3, "sg13g2_dlygate4sd3_1")} {print}' \
	  $(FINAL_DEF) > $(SELFTEST)/slow_clk_mm.def
	@if $(CLOCK_INSERTION) --def $(SELFTEST)/slow_clk_mm.def --log-dir $(SELFTEST) --corners slow \
	  --name clk-mm-insertion-bad > $(SELFTEST)/clk_mm_insertion_bad.log; then \
	  echo 'clk-mm-insertion-selftest: FAIL, a tree of delay cells passed'; exit 1; fi
	@grep -q '^FAIL slow: .* insertion min ' $(SELFTEST)/clk_mm_insertion_bad.log \
	  || { cat $(SELFTEST)/clk_mm_insertion_bad.log; echo 'clk-mm-insertion-selftest: FAIL, the check stopped for another reason'; exit 1; }
	@echo 'clk-mm-insertion-selftest: PASS, the tree of delay cells was caught'
	@if $(PYTHON) scripts/clock_insertion.py --sdc constraints/idc_func.sdc --parasitics $(SELFTEST)/no_parasitics \
	  --def $(FINAL_DEF) --log-dir $(SELFTEST) --corners slow --name clk-mm-insertion-no-spef \
	  > $(SELFTEST)/clk_mm_insertion_no_spef.log; then \
	  echo 'clk-mm-insertion-selftest: FAIL, the check passed without an extraction'; exit 1; fi
	@grep -q '^FAIL slow: not run, for want of its SPEF' $(SELFTEST)/clk_mm_insertion_no_spef.log \
	  || { cat $(SELFTEST)/clk_mm_insertion_no_spef.log; echo 'clk-mm-insertion-selftest: FAIL, the check stopped for another reason'; exit 1; }
	@echo 'clk-mm-insertion-selftest: PASS, the missing extraction was caught'

# core utilization
# The outline is release 1.1's, kept for its package, so the recovered cells may only lower it.
utilization:
	@$(PYTHON) scripts/utilization.py $(FINAL_DEF) --lef $(CHECK_LEFS) --at-most

# The self-test keeps only the rows below y = 1200 um, which halves the core.
utilization-selftest:
	@mkdir -p $(SELFTEST)
	@awk '!($$1 == "ROW" && $$5 >= 1200000)' $(FINAL_DEF) > $(SELFTEST)/half_core.def
	@if $(PYTHON) scripts/utilization.py $(SELFTEST)/half_core.def --lef $(CHECK_LEFS) --at-most --name utilization-bad; then \
	  echo 'utilization-selftest: FAIL, a core of half the height passed'; exit 1; fi
	@echo 'utilization-selftest: PASS, the core of half the height was caught'

# current of each core supply pad at the power virus
.PHONY: pad-currents pad-currents-selftest
PAD_CURRENTS = $(PYTHON) scripts/pad_currents.py $(FINAL_DEF) --lef $(CHECK_LEFS)

pad-currents:
	@$(PAD_CURRENTS) --ir-dir $(SIGNOFF_OUT)/ir

# The self-test keeps the first half of each rail's wire currents, so the pads miss part of the load.
pad-currents-selftest:
	@mkdir -p $(SELFTEST)/pads
	@for net in VDD VSS; do cp $(SIGNOFF_OUT)/ir/$$net.log $(SIGNOFF_OUT)/ir/$$net.voltage.csv $(SELFTEST)/pads/; \
	  lines=$$(wc -l < $(SIGNOFF_OUT)/ir/$$net.current.csv); \
	  head -n $$((lines / 2)) $(SIGNOFF_OUT)/ir/$$net.current.csv > $(SELFTEST)/pads/$$net.current.csv; done
	@if $(PAD_CURRENTS) --ir-dir $(SELFTEST)/pads > $(SELFTEST)/pads/pad_currents.log; then \
	  echo 'pad-currents-selftest: FAIL, half the wire currents passed'; exit 1; fi
	@grep -q 'the pads carry' $(SELFTEST)/pads/pad_currents.log \
	  || { echo 'pad-currents-selftest: FAIL, the check stopped for another reason'; exit 1; }
	@echo 'pad-currents-selftest: PASS, the missing half of the wire currents was caught'

# pad ring table of the integration notes
.PHONY: pad-table

pad-table:
	@$(PYTHON) scripts/pad_table.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) \
	  --supplies VDD=6,VSS=6,IOVDD=4,IOVSS=4 --output doc/pad_table.rst

# Named timing paths on sign-off's parasitics

# The paths are timed in the open timer that sign-off runs, on its own extraction, so that
# the figures are sign-off's. The slow corner gives setup and the fast one hold, in func.
TIMING_PATHS := $(BUILD)/timing
TIMING_PATHS_SDC = constraints/idc_func.sdc
TIMING_PATHS_HEADER = path\tcorner\tcheck\tfrom\tto\tslack\tlaunch clock\tclock to output\tlargest cell\tlargest wire\tcapture clock\tsetup/hold

# one session a corner: $(1) corner, $(2) DEF, $(3) output folder
# The layout is taken as it stands and never rebuilt from here.
timing_paths_run = [ -e $(2) ] || { echo "timing-paths: $(2) is missing"; exit 1; }; \
  spef=$$(ls $(SIGNOFF_OUT)/parasitics/$(1)_*.spef 2> /dev/null | head -1); \
  [ -n "$$spef" ] || { echo "timing-paths: no $(1) SPEF in $(SIGNOFF_OUT)/parasitics"; exit 1; }; \
  PATHS_CORNER=$(1) PATHS_DEF=$(2) PATHS_SPEF=$$spef PATHS_SDC=$(TIMING_PATHS_SDC) \
  $(if $(TIMING_PATHS_NEW_BITS),PATHS_NEW_BITS='$(TIMING_PATHS_NEW_BITS)') \
  PATHS_ROWS=$(3)/paths_$(1).tsv PATHS_DETAIL=$(3)/paths_$(1).txt \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/timing_paths.tcl > $(3)/paths_$(1).log 2>&1 \
  || { grep -E '^Error' $(3)/paths_$(1).log || tail -5 $(3)/paths_$(1).log; exit 1; }; \
  ! grep -m 3 'STA-1650' $(3)/paths_$(1).log || { echo "timing-paths: $$spef is of another layout"; exit 1; }

.PHONY: timing-paths timing-paths-hold timing-paths-selftest

timing-paths: scripts/timing_paths.tcl
	@mkdir -p $(TIMING_PATHS)
	@$(call timing_paths_run,slow,$(FINAL_DEF),$(TIMING_PATHS))
	@$(call timing_paths_run,fast,$(FINAL_DEF),$(TIMING_PATHS))
	@{ echo "Timing paths of $(FINAL_DEF) on the parasitics of $(SIGNOFF_OUT), $(TIMING_PATHS_SDC), times in ns"; echo; \
	  { printf '$(TIMING_PATHS_HEADER)\n'; cat $(TIMING_PATHS)/paths_slow.tsv $(TIMING_PATHS)/paths_fast.tsv; } \
	  | column -t -s "$$(printf '\t')"; } > $(TIMING_PATHS)/paths.rpt
	@cat $(TIMING_PATHS)/paths.rpt

# hold alone, at the fast corner, under the constraints of TIMING_PATHS_SDC
timing-paths-hold: scripts/timing_paths.tcl
	@mkdir -p $(TIMING_PATHS)
	@$(call timing_paths_run,fast,$(FINAL_DEF),$(TIMING_PATHS))
	@{ echo "Hold paths of $(FINAL_DEF) on the parasitics of $(SIGNOFF_OUT), $(TIMING_PATHS_SDC), times in ns"; echo; \
	  { printf '$(TIMING_PATHS_HEADER)\n'; cat $(TIMING_PATHS)/paths_fast.tsv; } \
	  | column -t -s "$$(printf '\t')"; } > $(TIMING_PATHS)/paths.rpt
	@cat $(TIMING_PATHS)/paths.rpt

# named paths in func, func125 and bist at both corners, then hold in shift
.PHONY: timing-paths-modes
timing-paths-modes:
	@status=0; \
	  for mode in func func125 bist; do \
	    $(MAKE) -s TIMING_PATHS=$(TIMING_PATHS)/$$mode TIMING_PATHS_SDC=constraints/idc_$$mode.sdc \
	      timing-paths || status=1; \
	  done; \
	  for mode in shift; do \
	    $(MAKE) -s TIMING_PATHS=$(TIMING_PATHS)/$$mode TIMING_PATHS_SDC=constraints/idc_$$mode.sdc \
	      timing-paths-hold || status=1; \
	  done; exit $$status

# The self-test renames the packer's instances in the layout, so the packer's path matches nothing.
timing-paths-selftest: scripts/timing_paths.tcl
	@[ -e $(FINAL_DEF) ] || { echo 'timing-paths-selftest: $(FINAL_DEF) is missing'; exit 1; }
	@mkdir -p $(SELFTEST)/timing
	@sed 's/ u_core\.u_packer\./ u_core.u_stale_packer./g' $(FINAL_DEF) > $(SELFTEST)/timing/renamed_packer.def
	@if ( $(call timing_paths_run,slow,$(SELFTEST)/timing/renamed_packer.def,$(SELFTEST)/timing) ); then \
	  echo 'timing-paths-selftest: FAIL, a layout without the packer passed'; exit 1; fi
	@grep -q '^Error: .*packer shifter: .* matches no pins' $(SELFTEST)/timing/paths_slow.log \
	  || { echo 'timing-paths-selftest: FAIL, the run stopped for another reason'; exit 1; }
	@echo 'timing-paths-selftest: PASS, the missing packer was caught'

# GDS against a base layout
# A metal patch may change the metal and via masks only, so every other layer must match
# the base layout. GDS_XOR_BASE names the base layout's GDS.
.PHONY: gds-xor gds-xor-selftest
GDS_XOR = $(PYTHON_EXE) scripts/gds_xor.py --threads $(THREADS)
GDS_XOR_BASE ?=
GDS_XOR_CANDIDATE ?= $(BUILD)/gds/idc_chip.gds

gds-xor:
	@test -n '$(GDS_XOR_BASE)' || { echo 'gds-xor: FAIL, GDS_XOR_BASE names no base layout'; exit 1; }
	@mkdir -p $(REPORTS)
	@$(GDS_XOR) $(GDS_XOR_BASE) $(GDS_XOR_CANDIDATE) --report $(REPORTS)/gds_xor.rpt

# The self-test cuts a 40 um window out of the chip's GDS and moves one shape by 1 um in
# copies of it. The moved Activ shape must fail the check, the moved Metal3 shape must pass
# with Metal3 as the one mask that changes, and a missing file must fail.
GDS_XOR_SAMPLE ?= $(BUILD)/gds/idc_chip.gds
GDS_XOR_WINDOW = 1000,1000,1040,1040
GDS_XOR_SELFTEST = $(SELFTEST)/gds_xor

gds-xor-selftest: $(GDS_XOR_SAMPLE)
	@mkdir -p $(GDS_XOR_SELFTEST)
	@$(PYTHON_EXE) scripts/gds_move_shape.py $< $(GDS_XOR_SELFTEST)/window.gds --window $(GDS_XOR_WINDOW)
	@$(PYTHON_EXE) scripts/gds_move_shape.py $(GDS_XOR_SELFTEST)/window.gds $(GDS_XOR_SELFTEST)/activ.gds --layer 1/0
	@$(PYTHON_EXE) scripts/gds_move_shape.py $(GDS_XOR_SELFTEST)/window.gds $(GDS_XOR_SELFTEST)/metal3.gds --layer 30/0
	@if $(GDS_XOR) $(GDS_XOR_SELFTEST)/window.gds $(GDS_XOR_SELFTEST)/activ.gds > $(GDS_XOR_SELFTEST)/activ.log 2>&1; then \
	  echo 'gds-xor-selftest: FAIL, a moved Activ shape passed'; exit 1; fi
	@grep -E '^FAIL|^MASK' $(GDS_XOR_SELFTEST)/activ.log
	@grep -q '^FAIL  base layer Activ.drawing 1/0' $(GDS_XOR_SELFTEST)/activ.log || \
	  { echo 'gds-xor-selftest: FAIL, the check stopped for another reason'; exit 1; }
	@echo 'gds-xor-selftest: PASS, the moved Activ shape was caught'
	@$(GDS_XOR) $(GDS_XOR_SELFTEST)/window.gds $(GDS_XOR_SELFTEST)/metal3.gds > $(GDS_XOR_SELFTEST)/metal3.log 2>&1 || \
	  { tail -5 $(GDS_XOR_SELFTEST)/metal3.log; echo 'gds-xor-selftest: FAIL, a moved Metal3 shape failed'; exit 1; }
	@grep -E '^FAIL|^MASK' $(GDS_XOR_SELFTEST)/metal3.log
	@[ "$$(grep '^MASK' $(GDS_XOR_SELFTEST)/metal3.log)" = 'MASK  Metal3 changes (30/0)' ] || \
	  { echo 'gds-xor-selftest: FAIL, Metal3 is not the one mask listed'; exit 1; }
	@echo 'gds-xor-selftest: PASS, the moved Metal3 shape passed and Metal3 was listed'
	@if $(GDS_XOR) $(GDS_XOR_SELFTEST)/window.gds $(GDS_XOR_SELFTEST)/missing.gds > $(GDS_XOR_SELFTEST)/missing.log 2>&1; then \
	  echo 'gds-xor-selftest: FAIL, a missing file passed'; exit 1; fi
	@grep -q 'FAIL, cannot read' $(GDS_XOR_SELFTEST)/missing.log || \
	  { echo 'gds-xor-selftest: FAIL, the missing file stopped the check for another reason'; exit 1; }
	@echo 'gds-xor-selftest: PASS, the missing file was caught'

# TopMetal2 space beside wide lines (the kit's rule TM2.bR) in the chip's GDS
.PHONY: wide-space wide-space-selftest
KIT_DRC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
WIDE_SPACE = $(PYTHON_EXE) scripts/wide_space.py --rules $(KIT_DRC_RULES)
WIDE_SPACE_GDS ?= $(BUILD)/gds/idc_chip.gds

wide-space: $(WIDE_SPACE_GDS)
	@mkdir -p $(REPORTS)
	@$(WIDE_SPACE) $< --report $(REPORTS)/wide_space.rpt

# The self-test cuts an 80 um window out of the north core edge, where the top TopMetal2
# strap runs beside the inner ring and the outer ring beside that, and moves the window's
# largest TopMetal2 shape, a ring, 1 um towards the other ring. The window must pass, the
# moved ring must give one marker at 4 um, and a missing file must fail.
WIDE_SPACE_WINDOW = 1135,1995,1215,2055
WIDE_SPACE_SELFTEST = $(SELFTEST)/wide_space

wide-space-selftest: $(WIDE_SPACE_GDS)
	@mkdir -p $(WIDE_SPACE_SELFTEST)
	@$(PYTHON_EXE) scripts/gds_move_shape.py $< $(WIDE_SPACE_SELFTEST)/window.gds --window $(WIDE_SPACE_WINDOW)
	@$(PYTHON_EXE) scripts/gds_move_shape.py $(WIDE_SPACE_SELFTEST)/window.gds $(WIDE_SPACE_SELFTEST)/moved.gds \
	  --layer 134/0 --by 0,-1
	@$(WIDE_SPACE) $(WIDE_SPACE_SELFTEST)/window.gds > $(WIDE_SPACE_SELFTEST)/window.log 2>&1 || \
	  { cat $(WIDE_SPACE_SELFTEST)/window.log; echo 'wide-space-selftest: FAIL, the window failed'; exit 1; }
	@if $(WIDE_SPACE) $(WIDE_SPACE_SELFTEST)/moved.gds > $(WIDE_SPACE_SELFTEST)/moved.log 2>&1; then \
	  echo 'wide-space-selftest: FAIL, a ring moved to 4 um passed'; exit 1; fi
	@grep -E '^MARKER|^wide-space' $(WIDE_SPACE_SELFTEST)/moved.log
	@[ "$$(grep -c '^MARKER TM2.bR .* 4.000 um apart' $(WIDE_SPACE_SELFTEST)/moved.log)" = 1 ] || \
	  { echo 'wide-space-selftest: FAIL, the check stopped for another reason'; exit 1; }
	@echo 'wide-space-selftest: PASS, the ring moved to 4 um was caught'
	@if $(WIDE_SPACE) $(WIDE_SPACE_SELFTEST)/missing.gds > $(WIDE_SPACE_SELFTEST)/missing.log 2>&1; then \
	  echo 'wide-space-selftest: FAIL, a missing file passed'; exit 1; fi
	@grep -q 'FAIL, cannot read' $(WIDE_SPACE_SELFTEST)/missing.log || \
	  { echo 'wide-space-selftest: FAIL, the missing file stopped the check for another reason'; exit 1; }
	@echo 'wide-space-selftest: PASS, the missing file was caught'
