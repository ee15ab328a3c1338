# Memory BIST on the routed netlist with delays from its own parasitics

BIST_NETLIST = $(BUILD)/bist_netlist
BIST_NETLIST_FINAL = $(BUILD)/pnr/final
BIST_NETLIST_PNR = $(BUILD)/pnr

sdf_delays_slow = max
sdf_delays_fast = min

# The faulty macro models stand in for the kit's, so that each macro can be given a stuck bit.
BIST_NETLIST_FILES = tb/idc_tb_pkg.sv $(sort $(wildcard tb/models/*.v)) \
  $(TB_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_LIBS)/sg13g2_io/verilog/sg13g2_io.v tb/bist_netlist_tb.sv
BIST_NETLIST_MACROS = L1 L2 L3 SB0 SB1 SB2 SB3 SIG OUT
BIST_NETLIST_RUNS = pass $(addprefix fault_,$(BIST_NETLIST_MACROS)) selftest

# BIST runs on the board's core clock, so both grades' periods are simulated at each corner.
# A folder and target are named by corner and period (slow-8.0 for example).
BIST_NETLIST_CORNERS = slow fast
BIST_NETLIST_PERIODS = $(TB_PERIOD_FAST) $(TB_PERIOD)
BIST_NETLIST_SETS = $(foreach corner,$(BIST_NETLIST_CORNERS),$(addprefix $(corner)-,$(BIST_NETLIST_PERIODS)))
set_corner = $(firstword $(subst -, ,$(1)))
set_period = $(lastword $(subst -, ,$(1)))

# Stuck bits alternate between 1 and 0 over the macros, and stay below 32 for the narrow ones.
index_of = $(strip $(foreach n,1 2 3 4 5 6 7 8 9,$(if $(filter $(1),$(word $(n),$(BIST_NETLIST_MACROS))),$(n))))
stuck_args = +fault=$(1) +stuck_bit=$(word $(2),5 17 30 44 9 63 0 51 22) +stuck_value=$(word $(2),1 0 1 0 1 0 1 0 1)
run_args = $(if $(filter fault_%,$(1)),$(call stuck_args,$(1:fault_%=%),$(call index_of,$(1:fault_%=%))), \
  $(if $(filter selftest,$(1)),$(call stuck_args,SB2,6) +expect=none))

.PHONY: bist-netlist bist-netlist-slow bist-netlist-fast bist-netlist-period-selftest \
  $(addprefix bist-netlist-,$(BIST_NETLIST_SETS))

# The runs of all four sets go side by side, $(BIST_NETLIST_JOBS) at a time, and the sets'
# summaries follow one after another.
BIST_NETLIST_JOBS ?= 4
bist-netlist:
	@$(MAKE) -s -j $(BIST_NETLIST_JOBS) --no-print-directory \
	  $(foreach set,$(BIST_NETLIST_SETS),$(foreach run,$(BIST_NETLIST_RUNS),$(BIST_NETLIST)/$(set)/$(run).log))
	@status=0; for set in $(BIST_NETLIST_SETS); do \
	  $(MAKE) -s --no-print-directory bist-netlist-$$set || status=1; done; exit $$status
bist-netlist-slow: $(addprefix bist-netlist-slow-,$(BIST_NETLIST_PERIODS))
bist-netlist-fast: $(addprefix bist-netlist-fast-,$(BIST_NETLIST_PERIODS))

# The routed netlist and database are taken as they stand and never rebuilt from here,
# because that would rerun the layout. The kit has one calibrated set of extraction rules,
# so, as in sign-off, the slow corner takes 12% more wire capacitance and the fast one 12%
# less. The bench runs the memory test, so the SDF is written under the bist constraints.
# The period sets no delay, so one SDF at each corner serves the runs at both periods.
# The slack printed here is bist's at 8.0 ns and reads about 0.1 ns below sign-off's at the
# slow corner. The router's extraction has 3% more wire capacitance than sign-off's, and its
# timer takes the SPI output budget from the reference register's early clock arrival, where
# sign-off takes the late one.
BIST_NETLIST_SDC = constraints/idc_bist.sdc

$(BIST_NETLIST)/%/corner.sdf: tb/netlist_sdf.tcl flow/kit.tcl $(wildcard constraints/*.sdc)
	@for file in $(BIST_NETLIST_FINAL).odb $(BIST_NETLIST_FINAL).v; do \
	  [ -e $$file ] || { echo "bist-netlist: $$file is missing"; exit 1; }; done
	@mkdir -p $(@D)
	@echo 'bist-netlist: parasitics and SDF at the $* corner'
	@CORNER=$* PNR_DIR=$(BIST_NETLIST_PNR) SDC_FILE=$(BIST_NETLIST_SDC) OUT_DIR=$(@D) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) tb/netlist_sdf.tcl > $(@D)/sdf.log 2>&1 || { tail -20 $(@D)/sdf.log; exit 1; }
	@mv $(@D)/$*.sdf $@
	@grep -E 'Extract [0-9]+ nets|^worst slack' $(@D)/sdf.log | sed 's|^|$*: |'
	@echo "$*: $$(grep -c 'RCX-0570' $(@D)/sdf.log) nets open in extraction, all of them ports: \
	  $$(grep 'RCX-0570' $(@D)/sdf.log | grep -vcE 'Net (clk_core|clk_pix|clk_mm|rst_n|test_mode|scan_en|pix_|spi_|irq|mm_)') others"
	@! grep 'RCX-0570' $(@D)/sdf.log | grep -qvE 'Net (clk_core|clk_pix|clk_mm|rst_n|test_mode|scan_en|pix_|spi_|irq|mm_)'

# One run: its log, the bench's verdict and the violations of the cells' timing checks
# $(1) corner and period, $(2) run, $(3) arguments ahead of the run's own
define bist_netlist_run
$(BIST_NETLIST)/$(1)/$(2).log: $(BIST_NETLIST)/$(call set_corner,$(1))/corner.sdf $(BIST_NETLIST_FILES) tb/spi_tasks.svh
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	  $(SIM_RUN) $(SIM_TIMED_FLAGS) $(call sim_sdf,$(sdf_delays_$(call set_corner,$(1))),idc_bist_netlist_tb.dut,$(BIST_NETLIST)/$(call set_corner,$(1))/corner.sdf,$(BIST_NETLIST)/$(1)/$(2).tchk) \
	  $(call sim_top,idc_bist_netlist_tb) $(BIST_NETLIST_FILES) $(BIST_NETLIST_FINAL).v $(3) $(call run_args,$(2)) \
	  +period_ns=$(call set_period,$(1)) > $$@.out 2>&1; \
	  echo "exit $$$$? wall $$$$(( $$$$(date +%s) - start )) s" >> $$@.out
	@mv $$@.out $$@
endef

$(foreach set,$(BIST_NETLIST_SETS),$(foreach run,$(BIST_NETLIST_RUNS),$(eval $(call bist_netlist_run,$(set),$(run)))))

# Violations before the release of rst_n (200 ns) and on the first flop of a synchronizer of an
# asynchronous input are expected and listed apart. So are those on a clk_mm chain's flop whose
# scan input comes from the output memory's read side: that side runs on clk_core during BIST,
# and the cell model checks the scan input even while scan_en is 0 and the input is not taken.
# Any other one fails the run.
BIST_SCAN_BOUNDARY = $(BUILD)/pnr/scan_chains.txt
tchk_summary = awk -F'\t' 'FNR == NR { split($$0, field, " "); if ($$0 ~ /^\# chain/) clock = field[4]; \
    else { name = field[4]; gsub(/\\/, "", name); if (clock == "clk_mm" && last ~ /u_out_fifo\./ && name !~ /u_out_fifo\./) \
    boundary["idc_bist_netlist_tb.dut." name] = 1; last = name }; next } \
  FNR > 1 { if ($$1 < 200000) reset++; else if ($$2 ~ /u_sync[a-z_]*\.stage1/) sync++; \
  else if ($$2 in boundary) scan++; \
  else { other++; if (other <= 3) first = first sprintf("\n    %s %s %s at %.3f ns", $$4, $$2, $$3, $$1 / 1000) } } \
  END { printf "%d in reset, %d on synchronizers, %d on scan inputs from the BIST read clock, %d others%s\n", \
    reset, sync, scan, other, first; exit other > 0 }' $(BIST_SCAN_BOUNDARY) $(1)

$(addprefix bist-netlist-,$(BIST_NETLIST_SETS)): bist-netlist-%: $(foreach run,$(BIST_NETLIST_RUNS),$(BIST_NETLIST)/%/$(run).log)
	@rm -f $(BIST_NETLIST)/$*/failed
	@for run in $(filter-out selftest,$(BIST_NETLIST_RUNS)); do \
	  log=$(BIST_NETLIST)/$*/$$run.log; \
	  verdict=$$(grep -E '^BIST_NETLIST (PASS|FAIL)' $$log | tail -1); \
	  printf '%s %-10s %s (%s)\n' $* $$run "$${verdict:-BIST_NETLIST FAIL: no verdict}" "$$(tail -1 $$log)"; \
	  printf '    core clock %s ns\n' "$$($(call printed_clock,$$log))"; \
	  $(call clock_check,$$log,$(call set_period,$*),) || touch $(BIST_NETLIST)/$*/failed; \
	  grep -E '^(MACRO|ERROR)' $$log | grep -v 'not reported' | sed 's|^|    |'; \
	  printf '    timing checks: '; \
	  if [ -e $(BIST_NETLIST)/$*/$$run.tchk ]; then $(call tchk_summary,$(BIST_NETLIST)/$*/$$run.tchk) || touch $(BIST_NETLIST)/$*/failed; \
	  else echo 'no report'; touch $(BIST_NETLIST)/$*/failed; fi; \
	  echo "$$verdict" | grep -q 'PASS' && tail -1 $$log | grep -q '^exit 0 ' || touch $(BIST_NETLIST)/$*/failed; \
	done
	@log=$(BIST_NETLIST)/$*/selftest.log; \
	  if grep -q '^BIST_NETLIST FAIL' $$log && ! tail -1 $$log | grep -q '^exit 0 ' \
	    && grep -q 'expected BIST_FAIL 0 and BIST_MACRO 0' $$log; then \
	    echo '$* selftest   PASS, a stuck bit in SB2 under an expected pass was caught'; \
	  else echo '$* selftest   FAIL, a stuck bit in SB2 under an expected pass went unseen'; \
	    touch $(BIST_NETLIST)/$*/failed; fi
	@[ ! -e $(BIST_NETLIST)/$*/failed ]

# The self-test gives the pass run at the slow corner 8.62 ns ahead of the 8.0 ns of its set, and
# the core clock check must fail on it.
$(eval $(call bist_netlist_run,slow-$(TB_PERIOD_FAST),period_selftest,+period_ns=$(TB_PERIOD)))

bist-netlist-period-selftest: $(BIST_NETLIST)/slow-$(TB_PERIOD_FAST)/period_selftest.log
	@if $(call clock_check,$<,$(TB_PERIOD_FAST),bist-netlist-period-selftest:); then \
	  echo 'bist-netlist-period-selftest: FAIL, a run at 8.62 ns passed for 8.0 ns'; exit 1; fi
	@echo 'bist-netlist-period-selftest: PASS, the run at 8.62 ns was caught'
