# Hold and delay cells of the routed layout, by the pins at the end of their chains

.PHONY: hold-classes hold-classes-1v1 hold-classes-selftest

hold_classes = $(PYTHON) scripts/hold_classes.py $(1) --lef $(CHECK_LEFS)
HOLD_REPORTS = $(REPORTS)/hold

# The layout is read as it stands and never rebuilt from here.
hold-classes:
	@mkdir -p $(HOLD_REPORTS)
	@$(call hold_classes,$(FINAL_DEF)) --out $(HOLD_REPORTS)/hold_classes.rpt

# Release 1.1's layout, rebuilt by make release-1v1, is the base. It is not built from
# here because that reruns 1.1's synthesis and layout, so without it the comparison fails.
HOLD_BASE_DEF ?= $(BUILD)/release/build/pnr/final.def

hold-classes-1v1:
	@[ -e $(HOLD_BASE_DEF) ] || { echo 'hold-classes-1v1: FAIL, no base DEF at $(HOLD_BASE_DEF) (make release-1v1 builds it)'; exit 1; }
	@mkdir -p $(HOLD_REPORTS)
	@$(call hold_classes,$(FINAL_DEF)) --against $(HOLD_BASE_DEF) --labels this 1.1 --name hold-classes-1v1 \
	  --out $(HOLD_REPORTS)/hold_classes_1v1.rpt

# The self-test makes three copies of the routed DEF: one hold cell's output is cut from
# its net, a flop's D behind a hold cell becomes its clock pin, and the NETS section is
# left out. The check must fail on each, for that reason.
HOLD_SELFTEST = $(SELFTEST)/hold

hold-classes-selftest:
	@[ -e $(FINAL_DEF) ] || { echo 'hold-classes-selftest: $(FINAL_DEF) is missing'; exit 1; }
	@mkdir -p $(HOLD_SELFTEST)
	@awk '/^NETS /{nets = 1} nets && !done && /\( hold[0-9]+ X \)/ {sub(/ \( hold[0-9]+ X \)/, ""); done = 1} {print}' \
	  $(FINAL_DEF) > $(HOLD_SELFTEST)/cut_output.def
	@awk '/^NETS /{nets = 1} nets && !done && /\( hold[0-9]+ X \)/ && / D \)/ {sub(/ D \)/, " CLK )"); done = 1} {print}' \
	  $(FINAL_DEF) > $(HOLD_SELFTEST)/clock_pin.def
	@awk '/^NETS /{skip = 1} !skip {print} /^END NETS/{skip = 0}' $(FINAL_DEF) > $(HOLD_SELFTEST)/no_nets.def
	@for case in 'cut_output:drives no pin:a hold cell with its output cut' \
	  'clock_pin:fits no class (flop pin CLK):a hold cell on a clock pin' \
	  'no_nets:no NETS section:a DEF without nets'; do \
	  IFS=: read -r name reason what <<< "$$case"; \
	  if $(call hold_classes,$(HOLD_SELFTEST)/$$name.def) --name hold-classes-bad > $(HOLD_SELFTEST)/$$name.log 2>&1; then \
	    echo "hold-classes-selftest: FAIL, $$what passed"; exit 1; fi; \
	  grep -E '^FAIL|: FAIL' $(HOLD_SELFTEST)/$$name.log | head -3; \
	  grep -qF "$$reason" $(HOLD_SELFTEST)/$$name.log \
	    || { echo "hold-classes-selftest: FAIL, $$what stopped the check for another reason"; exit 1; }; \
	  echo "hold-classes-selftest: PASS, $$what was caught"; \
	done

# Hold of each endpoint by the layout stages' own timers against sign-off's parasitics
# The final database is timed with the placement estimate of the clock tree stage, the
# extraction of the last repair and sign-off's SPEF files, and the routed database before
# the last repair with the global-route estimate of the route stage and the extraction.
# Each stage's margin is the target plus the most that its timer reads above the
# reference at any fast-corner endpoint within 0.3 ns of failing.
HOLD_DIFFERENCE = $(REPORTS)/hold/difference
HOLD_TARGET ?= 0.10
hold_slacks = HOLD_DIFFERENCE_DIR=$(HOLD_DIFFERENCE) HOLD_STAGE=$(1) HOLD_DB=$(2) SDC_FILE=$(PNR_SDC) \
  SIGNOFF_PARASITICS=$(SIGNOFF_OUT)/parasitics PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_RUN) scripts/hold_difference.tcl > $(HOLD_DIFFERENCE)/$(1).log 2>&1 \
  || { tail -20 $(HOLD_DIFFERENCE)/$(1).log; exit 1; }
hold_compare = $(PYTHON) scripts/hold_difference.py --stage $(HOLD_DIFFERENCE)/$(1).txt \
  --reference $(HOLD_DIFFERENCE)/$(2).txt --label $(3) --target $(HOLD_TARGET)

.PHONY: hold-difference
hold-difference:
	@[ -d $(SIGNOFF_OUT)/parasitics ] || { echo 'hold-difference: FAIL, no $(SIGNOFF_OUT)/parasitics'; exit 1; }
	@mkdir -p $(HOLD_DIFFERENCE)
	@$(call hold_slacks,final,$(PNR)/final.odb)
	@$(call hold_slacks,route,$(PNR)/route.odb)
	@$(call hold_compare,final_extraction,final_signoff,extraction)
	@$(call hold_compare,final_placement,final_signoff,placement)
	@$(call hold_compare,route_global,route_extraction,global-route)
