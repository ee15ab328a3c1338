# Decap cells: their capacitance from the kit's models, and what the layout holds

DECAP := $(BUILD)/decap
DECAP_CSV := $(DECAP)/decap_cap.csv
DECAP_DEF ?= $(BUILD)/pnr/final.def
DECAP_CORNER ?= typ

# The encoder band lies between the strip buffer pairs, across the core (doc/plan.rst). The
# two squares of 120 um sit on the densest spots of the power virus, beside SB2 and in the
# encoder (doc/power.rst).
DECAP_REGIONS ?= encoder_band=285.12,474.84,2016.0,1821.96 sb2_hot_spot=470,470,590,590 \
  encoder_hot_spot=1330,1030,1450,1150

DECAP_REPORT = $(PYTHON) scripts/decap_report.py --lef $(CHECK_LEFS) --capacitance $(DECAP_CSV) \
  --corner $(DECAP_CORNER) $(addprefix --region ,$(DECAP_REGIONS))

.PHONY: decap-capacitance decap-report decap-selftest

decap-capacitance: $(DECAP_CSV)

$(DECAP_CSV): scripts/decap_cap.py
	@mkdir -p $(DECAP)
	@$(PYTHON) scripts/decap_cap.py --pdk-root $(PDK_ROOT) $@

# The layout is never rebuilt from here, so a missing DEF is an error.
decap-report: $(DECAP_CSV)
	@[ -e $(DECAP_DEF) ] || { echo 'decap-report: FAIL, no $(DECAP_DEF)'; exit 1; }
	@$(DECAP_REPORT) --def $(DECAP_DEF) > $(DECAP)/decap_report.txt; status=$$?; \
	  cat $(DECAP)/decap_report.txt; exit $$status

# The self-test asks for a cell the kit lacks, then renames one master of the DEF, and expects two failures.
decap-selftest: $(DECAP_CSV)
	@[ -e $(DECAP_DEF) ] || { echo 'decap-selftest: FAIL, no $(DECAP_DEF)'; exit 1; }
	@if $(PYTHON) scripts/decap_cap.py --pdk-root $(PDK_ROOT) $(DECAP)/selftest_cap.csv --cells sg13g2_decap_16; then \
	  echo 'decap-selftest: FAIL, a cell the kit lacks was measured'; exit 1; fi
	@awk '/^COMPONENTS/ {inside = 1} inside && $$1 == "-" && !done {$$3 = $$3 "_renamed"; done = 1} {print}' \
	  $(DECAP_DEF) > $(DECAP)/selftest_master.def
	@if $(DECAP_REPORT) --def $(DECAP)/selftest_master.def > /dev/null; then \
	  echo 'decap-selftest: FAIL, an unknown master passed'; exit 1; fi
	@rm -f $(DECAP)/selftest_master.def
	@echo 'decap-selftest: PASS, the missing cell and the unknown master were caught'
