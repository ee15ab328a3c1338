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

# Decap of each 50 um tile against what the tile switches in the virus window, on the routed
# layout and sign-off's power by instance. The tile size, ratio and reserve are set in
# flow/decap_settings.tcl, which the route stage places by.
DECAP_TILES_DEF ?= $(DECAP_DEF)
DECAP_TILES_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
DECAP_TILES = $(PYTHON) scripts/decap_tiles.py --lef $(CHECK_LEFS) --capacitance $(DECAP_CSV) \
  --corner $(DECAP_CORNER) --sdc constraints/idc_func.sdc $(addprefix --spot ,$(filter sb2_hot_spot=%,$(DECAP_REGIONS)))

.PHONY: decap-tiles decap-tiles-selftest

decap-tiles: $(DECAP_CSV)
	@$(DECAP_TILES) --def $(DECAP_TILES_DEF) --power $(DECAP_TILES_POWER) > $(DECAP)/decap_tiles.txt; status=$$?; \
	  cat $(DECAP)/decap_tiles.txt; exit $$status

# The self-test takes every decap cell out of a copy of the DEF, which must leave more tiles
# failing than the DEF itself, and then reads a power table of other instances.
decap-tiles-selftest: $(DECAP_CSV)
	@[ -e $(DECAP_TILES_DEF) ] || { echo 'decap-tiles-selftest: FAIL, no $(DECAP_TILES_DEF)'; exit 1; }
	@[ -e $(DECAP_TILES_POWER) ] || { echo 'decap-tiles-selftest: FAIL, no $(DECAP_TILES_POWER)'; exit 1; }
	@awk 'NR == FNR {if ($$1 == "-" && $$3 ~ /^sg13g2_decap_/) dropped++; next} \
	  /^COMPONENTS [0-9]+ ;/ {$$2 -= dropped} !($$1 == "-" && $$3 ~ /^sg13g2_decap_/) {print}' \
	  $(DECAP_TILES_DEF) $(DECAP_TILES_DEF) > $(DECAP)/selftest_bare.def
	@$(DECAP_TILES) --def $(DECAP_TILES_DEF) --power $(DECAP_TILES_POWER) > $(DECAP)/selftest_base.txt; \
	  if $(DECAP_TILES) --def $(DECAP)/selftest_bare.def --power $(DECAP_TILES_POWER) --name decap-tiles-bare \
	    > $(DECAP)/selftest_bare.txt; then \
	    echo 'decap-tiles-selftest: FAIL, a layout without decap passed'; exit 1; fi; \
	  base=$$(grep -oE '[0-9]+ below it with room' $(DECAP)/selftest_base.txt | cut -d' ' -f1); \
	  bare=$$(grep -oE '[0-9]+ below it with room' $(DECAP)/selftest_bare.txt | cut -d' ' -f1); \
	  echo "decap-tiles-selftest: tiles below the ratio with room, $${base:-none} with the decap and $${bare:-none} without"; \
	  [ -n "$$base" ] && [ -n "$$bare" ] && [ "$$bare" -gt "$$base" ] \
	  || { echo 'decap-tiles-selftest: FAIL, the missing decap went unseen'; exit 1; }
	@awk -F'\t' -v OFS='\t' 'NR > 1 {$$1 = "stale_" $$1} {print}' $(DECAP_TILES_POWER) > $(DECAP)/selftest_power.tsv
	@if $(DECAP_TILES) --def $(DECAP_TILES_DEF) --power $(DECAP)/selftest_power.tsv --name decap-tiles-stale \
	  > $(DECAP)/selftest_stale.txt; then \
	  echo 'decap-tiles-selftest: FAIL, a power table of other instances passed'; exit 1; fi
	@grep -q 'different netlists' $(DECAP)/selftest_stale.txt \
	  || { echo 'decap-tiles-selftest: FAIL, the stale power table went unseen'; exit 1; }
	@rm -f $(DECAP)/selftest_bare.def
	@echo 'decap-tiles-selftest: PASS, the layout without decap and the stale power table were caught'
