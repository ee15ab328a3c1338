# Testbench builds and regressions outside sign-off

TB_BUILD = $(BUILD)/tb
TB_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_SOURCES = tb/idc_tb_pkg.sv $(sort $(wildcard tb/models/*.v)) \
  $(TB_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/cells.v $(RTL_FILES) tb/idc_tb.sv
TB_PERIOD = 8.62

# the sign-off runs, and the long ones that stay outside it
TB_RUNS = workload natural stalls spi reset_pix reset_pipe reset_out framing frames bist
TB_CASES = $(filter-out natural_full,$(sort $(notdir $(wildcard tests/cases/*))))

.PHONY: bench bench-runs regress regress-x

bench: $(TB_BUILD)/obj/bench

# Built as sign-off builds it, from the project root so that the case paths resolve
$(TB_BUILD)/obj/bench: $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)
	@echo 'testbench: verilator build'
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique -O1 -j $(THREADS) --top-module idc_tb \
	  --Mdir $(TB_BUILD)/obj -o bench $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(TB_BUILD)/build.log; exit 1; }

# One line a run: its name, its verdict and the first error line
define tb_run
	@mkdir -p $(TB_BUILD)/runs
	@$(TB_BUILD)/obj/bench +verilator+seed+1 $(2) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/runs/$(1).log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/runs/$(1).log | tail -1); \
	  first=$$(grep -m 1 '^ERROR' $(TB_BUILD)/runs/$(1).log); \
	  printf '%-24s %s\n' '$(1)' "$${verdict:-BENCH FAIL: no verdict}"; \
	  [ -z "$$first" ] || printf '%-24s %s\n' '' "$$first"; \
	  echo "$$verdict" | grep -q 'BENCH PASS' || touch $(TB_BUILD)/runs/failed
endef

define tb_newline


endef

bench-runs: $(TB_BUILD)/obj/bench
	@rm -f $(TB_BUILD)/runs/failed
	$(foreach run,$(TB_RUNS),$(call tb_run,$(run),+test=$(run))$(tb_newline))
	$(call tb_run,stalls-seed2,+test=stalls +seed=2)
	@[ ! -e $(TB_BUILD)/runs/failed ]

regress: $(TB_BUILD)/obj/bench
	@rm -f $(TB_BUILD)/runs/failed
	$(call tb_run,full,+test=full)
	$(foreach case,$(TB_CASES),$(call tb_run,case-$(case),+test=case +case=$(case))$(tb_newline))
	$(call tb_run,stalls-seed3,+test=stalls +seed=3)
	@[ ! -e $(TB_BUILD)/runs/failed ]

# The full scene in the four-state simulator, which also shows X on the ports
regress-x:
	@mkdir -p $(TB_BUILD)/runs
	$(SIM_RUN) -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top idc_tb $(TB_SOURCES) \
	  +test=full +period_ns=$(TB_PERIOD) > $(TB_BUILD)/runs/full-x.log 2>&1; \
	  tail -1 $(TB_BUILD)/runs/full-x.log; grep -q '^BENCH PASS' $(TB_BUILD)/runs/full-x.log
