# Testbench builds and regressions outside sign-off

TB_BUILD = $(BUILD)/tb
TB_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_SOURCES = tb/idc_tb_pkg.sv $(sort $(wildcard tb/models/*.v)) \
  $(TB_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/cells.v $(RTL_FILES) tb/idc_tb.sv
TB_PERIOD = 8.62
TB_PERIOD_FAST = 8.0

# the sign-off runs, and the long ones that stay outside it
TB_RUNS = workload natural stalls spi reset_pix reset_pipe reset_out reset_stall framing frames bist
TB_CASES = $(filter-out natural_full,$(sort $(notdir $(wildcard tests/cases/*))))

.PHONY: bench bench-runs bench-runs-125 bench-runs-125-selftest regress regress-x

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

# One line a run: its name, its verdict, the core clock that the bench printed and the first
# error line
# $(1) name, $(2) arguments, $(3) period in ns, $(4) log folder
define tb_run
	@mkdir -p $(4)
	@$(TB_BUILD)/obj/bench +verilator+seed+1 $(2) +period_ns=$(3) > $(4)/$(1).log 2>&1; \
	  $(call run_verdict,$(1),$(4)/$(1).log,$(3),$(4)/failed)
endef

# $(1) name, $(2) log, $(3) period in ns, $(4) mark of a failure
run_verdict = verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -1); \
  first=$$(grep -m 1 '^ERROR' $(2)); \
  printf '%-24s %-32s core clock %s ns\n' '$(1)' "$${verdict:-BENCH FAIL: no verdict}" "$$($(call printed_clock,$(2)))"; \
  [ -z "$$first" ] || printf '%-24s %s\n' '' "$$first"; \
  echo "$$verdict" | grep -q 'BENCH PASS' || touch $(4); \
  $(call clock_check,$(2),$(3),) || touch $(4)

# core clock in ns that the bench printed into log $(1)
printed_clock = sed -n 's/^INFO .*core clock \([0-9.]*\) ns.*/\1/p' $(1) | head -1

# The printed core clock must be the $(2) ns that the run asked for, because a run can be handed
# a second +period_ns and the bench takes only one of them. $(3) leads the message.
clock_check = [ "$$($(call printed_clock,$(1)))" = "$$(printf '%.3f' $(2))" ] \
  || { printf '%-24s %s\n' '$(3)' "ERROR the bench printed a core clock of $$($(call printed_clock,$(1))) ns for $(2) ns"; false; }

define tb_newline


endef

# the run list at period $(1) into folder $(2)
bench_run_list = $(foreach run,$(TB_RUNS),$(call tb_run,$(run),+test=$(run),$(1),$(2))$(tb_newline)) \
  $(call tb_run,stalls-seed2,+test=stalls +seed=2,$(1),$(2))

# Segment and workload time of the workload run, in core cycles. The bench checks both limits
# itself but says nothing when a figure is not printed at all, so they are read here too.
# $(1) log, $(2) limits as figure:cycles, $(3) mark of a failure
WORKLOAD_LIMITS = segment_cycles:16384 workload_cycles:50000

define workload_figures
	@for limit in $(2); do \
	  figure=$${limit%%:*}; most=$${limit##*:}; \
	  value=$$(awk -v name=$$figure '$$1 == "FIGURE" && $$2 == name {print $$3}' $(1) | tail -1); \
	  if [ -z "$$value" ]; then verdict="FAIL, not printed"; \
	  elif [ "$$value" -gt "$$most" ]; then verdict="FAIL, $$value core cycles, over $$most"; \
	  else verdict="PASS, $$value core cycles, at most $$most"; fi; \
	  printf '%-24s %s\n' "$$figure" "$$verdict"; \
	  case $$verdict in PASS*) ;; *) touch $(3) ;; esac; \
	done
endef

bench-runs: $(TB_BUILD)/obj/bench
	@rm -f $(TB_BUILD)/runs/failed
	$(call bench_run_list,$(TB_PERIOD),$(TB_BUILD)/runs)
	@[ ! -e $(TB_BUILD)/runs/failed ]

# the same runs at the fast grade's core clock
bench-runs-125: $(TB_BUILD)/obj/bench
	@rm -f $(TB_BUILD)/runs125/failed
	$(call bench_run_list,$(TB_PERIOD_FAST),$(TB_BUILD)/runs125)
	$(call workload_figures,$(TB_BUILD)/runs125/workload.log,$(WORKLOAD_LIMITS),$(TB_BUILD)/runs125/failed)
	@[ ! -e $(TB_BUILD)/runs125/failed ]

# The self-test gives a run 8.62 ns ahead of the 8.0 ns that it asks for, and reads the workload
# log of bench-runs-125 once without its workload figure and once against a limit below it.
# Each of the three must fail.
BENCH_SELFTEST = $(TB_BUILD)/runs125_selftest

bench-runs-125-selftest: $(TB_BUILD)/obj/bench
	@[ -e $(TB_BUILD)/runs125/workload.log ] || { echo 'bench-runs-125-selftest: FAIL, run make bench-runs-125 first'; exit 1; }
	@rm -rf $(BENCH_SELFTEST)
	$(call tb_run,frames-at-8.62,+test=frames +period_ns=$(TB_PERIOD),$(TB_PERIOD_FAST),$(BENCH_SELFTEST)/clock)
	@[ -e $(BENCH_SELFTEST)/clock/failed ] && grep -q ', core clock 8.620 ns,' $(BENCH_SELFTEST)/clock/frames-at-8.62.log \
	  || { echo 'bench-runs-125-selftest: FAIL, a run at 8.62 ns passed for 8.0 ns'; exit 1; }
	@echo 'bench-runs-125-selftest: PASS, the run at 8.62 ns was caught'
	@grep -v '^FIGURE workload_cycles ' $(TB_BUILD)/runs125/workload.log > $(BENCH_SELFTEST)/no_figure.log
	$(call workload_figures,$(BENCH_SELFTEST)/no_figure.log,$(WORKLOAD_LIMITS),$(BENCH_SELFTEST)/no_figure.failed)
	@[ -e $(BENCH_SELFTEST)/no_figure.failed ] \
	  || { echo 'bench-runs-125-selftest: FAIL, a log without workload_cycles passed'; exit 1; }
	@echo 'bench-runs-125-selftest: PASS, the missing workload_cycles was caught'
	$(call workload_figures,$(TB_BUILD)/runs125/workload.log,segment_cycles:10000 workload_cycles:50000,$(BENCH_SELFTEST)/over.failed)
	@[ -e $(BENCH_SELFTEST)/over.failed ] \
	  || { echo 'bench-runs-125-selftest: FAIL, a segment time over 10000 cycles passed'; exit 1; }
	@echo 'bench-runs-125-selftest: PASS, the segment time over a limit of 10000 was caught'

regress: $(TB_BUILD)/obj/bench
	@rm -f $(TB_BUILD)/runs/failed
	$(call tb_run,full,+test=full,$(TB_PERIOD),$(TB_BUILD)/runs)
	$(foreach case,$(TB_CASES),$(call tb_run,case-$(case),+test=case +case=$(case),$(TB_PERIOD),$(TB_BUILD)/runs)$(tb_newline))
	$(call tb_run,stalls-seed3,+test=stalls +seed=3,$(TB_PERIOD),$(TB_BUILD)/runs)
	@[ ! -e $(TB_BUILD)/runs/failed ]

# The full scene in the four-state simulator, which also shows X on the ports
regress-x:
	@mkdir -p $(TB_BUILD)/runs
	$(SIM_RUN) -DFUNCTIONAL -DUNIT_DELAY= $(SIM_TIMESCALE) $(call sim_top,idc_tb) $(TB_SOURCES) \
	  +test=full +period_ns=$(TB_PERIOD) > $(TB_BUILD)/runs/full-x.log 2>&1; \
	  tail -1 $(TB_BUILD)/runs/full-x.log; grep -q '^BENCH PASS' $(TB_BUILD)/runs/full-x.log

# Scan flush and unknowns after reset on the layout's netlists
GATE_CELL_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
  $(TB_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach memory,$(MEMORIES),$(TB_SRAM_MODELS)/$(memory).v)
GATE_SIM = $(SIM_RUN) $(SIM_GATE_FLAGS) -DFUNCTIONAL $(GATE_CELL_MODELS)
SCAN_BUILD = $(TB_BUILD)/scan
CHAINS_FILE = $(BUILD)/pnr/chains.txt

# The falling-edge flop at the tail of a chain takes its bit half a cycle after the last rising
# flop and before the strobe, so a chain shifts in as many cycles as it has rising flops. The
# bench reads a tail flop by name, and fails on a falling-edge flop anywhere else.
scan_lengths = $$(awk '$$1 ~ /^[0-7]$$/ {count[$$1] += 0; last[$$1] = $$3; name[$$1] = $$4} \
  $$3 == "rise" {count[$$1]++} $$3 == "fall" {falling[$$1]++} \
  END {for (k in count) { printf "+chain_length_%s=%d ", k, count[k] + ($(2) == k); \
    if (falling[k] == 1 && last[k] == "fall") printf "+falling_tail_%s=%s ", k, name[k]; \
    else if (falling[k] > 0) printf "+falling_misplaced_%s=%d ", k, falling[k] } }' $(1))

# The routed netlist comes from the current stitch when the spares stage's stamp holds the
# stitched database's checksum and the clock tree stage's stamp holds the spares'.
ROUTED_FROM_STITCH = grep -q "^$$(md5sum < $(BUILD)/pnr/stitch.odb | cut -d ' ' -f 1) " $(BUILD)/pnr/spares.inputs \
  && grep -q "^$$(md5sum < $(BUILD)/pnr/spares.odb | cut -d ' ' -f 1) " $(BUILD)/pnr/cts.inputs

define scan_flush
	@$(GATE_SIM) $(call sim_top,idc_scan_flush_tb) $(1) tb/scan_flush_tb.sv $(call scan_lengths,$(CHAINS_FILE),$(3)) \
	  > $(SCAN_BUILD)/$(2).log 2>&1; status=$$?; \
	  grep -oE '^chain [0-7]( tail)?:.*|FLUSH (PASS|FAIL).*' $(SCAN_BUILD)/$(2).log | sed 's|^|$(2): |'; \
	  grep -q '^FLUSH PASS' $(SCAN_BUILD)/$(2).log && [ $$status -eq 0 ]
endef

.PHONY: scan-flush scan-flush-selftest xprop xprop-selftest

scan-flush: $(BUILD)/pnr/stitch.v $(CHAINS_FILE) tb/scan_flush_tb.sv
	@mkdir -p $(SCAN_BUILD)
	$(call scan_flush,$(BUILD)/pnr/stitch.v,flush_stitch,-1)
	@if [ ! -e $(BUILD)/pnr/final.v ]; then echo 'scan-flush: no final.v, only stitch.v checked'; \
	  elif ! $(ROUTED_FROM_STITCH); then \
	  echo 'scan-flush: final.v was not routed from this stitch and was not checked'; \
	  else $(MAKE) -s scan-flush-final; fi

# The routed netlist has the chains in the order that the clock tree stage gave them.
# FLUSH_NETLIST names an edited copy of it, which keeps those chains.
FLUSH_NETLIST ?= $(BUILD)/pnr/final.v

.PHONY: scan-flush-final
scan-flush-final: CHAINS_FILE = $(BUILD)/pnr/scan_chains.txt
scan-flush-final:
	@mkdir -p $(SCAN_BUILD)
	$(call scan_flush,$(FLUSH_NETLIST),flush_final,-1)

# Chain 3 is expected one cycle longer than it is, and the flush must fail on that chain alone.
# Then the inverse of each tail flop's captured value is expected, and the flush must fail on
# the capture check of every chain with a falling tail and on nothing else.
scan-flush-selftest: $(BUILD)/pnr/stitch.v $(CHAINS_FILE) tb/scan_flush_tb.sv
	@mkdir -p $(SCAN_BUILD)
	@if $(GATE_SIM) $(call sim_top,idc_scan_flush_tb) $(BUILD)/pnr/stitch.v tb/scan_flush_tb.sv \
	  $(call scan_lengths,$(CHAINS_FILE),3) > $(SCAN_BUILD)/flush_selftest.log 2>&1; then \
	  echo 'scan-flush-selftest: FAIL, the flush passed a wrong length'; exit 1; fi
	@grep -E '^chain 3:' $(SCAN_BUILD)/flush_selftest.log
	@grep -q '^chain 3: .* [1-9][0-9]* mismatches' $(SCAN_BUILD)/flush_selftest.log \
	  && [ $$(grep -c ' 0 mismatches' $(SCAN_BUILD)/flush_selftest.log) -eq 7 ] \
	  || { echo 'scan-flush-selftest: FAIL, the wrong length went unseen'; exit 1; }
	@echo 'scan-flush-selftest: PASS, the wrong length of chain 3 was caught'
	@if $(GATE_SIM) $(call sim_top,idc_scan_flush_tb) $(BUILD)/pnr/stitch.v tb/scan_flush_tb.sv \
	  $(call scan_lengths,$(CHAINS_FILE),-1) +captured_inverted > $(SCAN_BUILD)/flush_selftest_inverted.log 2>&1; then \
	  echo 'scan-flush-selftest: FAIL, the flush passed the inverse of a captured value'; exit 1; fi
	@grep -E '^ERROR chain [0-7] capture:' $(SCAN_BUILD)/flush_selftest_inverted.log
	@tails=$$(grep -c '^chain [0-7] tail:' $(SCAN_BUILD)/flush_selftest_inverted.log); \
	  [ $$tails -gt 0 ] && [ $$(grep -c '^ERROR chain [0-7] capture:' $(SCAN_BUILD)/flush_selftest_inverted.log) -eq $$tails ] \
	  && ! grep '^ERROR' $(SCAN_BUILD)/flush_selftest_inverted.log | grep -qv ' capture:' \
	  || { echo 'scan-flush-selftest: FAIL, the inverse went unseen'; exit 1; }
	@echo 'scan-flush-selftest: PASS, the inverse of each captured value was caught'

# The sign-off runs on the routed netlist in the simulator, at each grade's core clock
# The memories take the bench's own models, as in sign-off's runs. The netlist is never
# rebuilt from here, because that reruns the layout.
NETLIST_BENCH_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
  tb/idc_tb_pkg.sv $(TB_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(sort $(wildcard tb/models/*.v))
NETLIST_BENCH_NETLIST = $(BUILD)/pnr/final.v

# the locked bench on netlist $(1) with arguments $(2) at period $(3) in ns
netlist_bench = $(SIM_RUN) $(SIM_GATE_FLAGS) -DFUNCTIONAL $(call sim_top,idc_tb) $(NETLIST_BENCH_MODELS) $(1) \
  tb/idc_tb.sv $(2) +period_ns=$(3)

# $(1) name, $(2) arguments, $(3) period in ns, $(4) log folder
define netlist_run
	@mkdir -p $(4)
	@$(call netlist_bench,$(NETLIST_BENCH_NETLIST),$(2),$(3)) > $(4)/$(1).log 2>&1; status=$$?; \
	  $(call run_verdict,$(1),$(4)/$(1).log,$(3),$(4)/failed); \
	  [ $$status -eq 0 ] || { printf '%-24s %s\n' '' "ERROR the simulator exited with $$status"; touch $(4)/failed; }
endef

# $(1) period, $(2) log folder, $(3) name in the messages
define netlist_run_list
	@[ -e $(NETLIST_BENCH_NETLIST) ] || { echo '$(3): FAIL, no $(NETLIST_BENCH_NETLIST)'; exit 1; }
	@rm -f $(2)/failed
	@echo '$(3): $(NETLIST_BENCH_NETLIST) at $(1) ns'
	$(foreach run,$(TB_RUNS),$(call netlist_run,$(run),+test=$(run),$(1),$(2))$(tb_newline))
	$(call netlist_run,stalls-seed2,+test=stalls +seed=2,$(1),$(2))
	$(call workload_figures,$(2)/workload.log,$(WORKLOAD_LIMITS),$(2)/failed)
	@[ ! -e $(2)/failed ]
endef

.PHONY: bench-netlist bench-netlist-125 bench-netlist-125-selftest

bench-netlist:
	$(call netlist_run_list,$(TB_PERIOD),$(TB_BUILD)/netlist,bench-netlist)

bench-netlist-125:
	$(call netlist_run_list,$(TB_PERIOD_FAST),$(TB_BUILD)/netlist125,bench-netlist-125)

# The self-test gives one run on the netlist 8.62 ns ahead of the 8.0 ns that it asks for, and
# the core clock check must fail on it.
bench-netlist-125-selftest:
	@rm -rf $(TB_BUILD)/netlist125_selftest
	$(call netlist_run,frames-at-8.62,+test=frames +period_ns=$(TB_PERIOD),$(TB_PERIOD_FAST),$(TB_BUILD)/netlist125_selftest)
	@[ -e $(TB_BUILD)/netlist125_selftest/failed ] \
	  && grep -q ', core clock 8.620 ns,' $(TB_BUILD)/netlist125_selftest/frames-at-8.62.log \
	  || { echo 'bench-netlist-125-selftest: FAIL, a run at 8.62 ns passed for 8.0 ns'; exit 1; }
	@echo 'bench-netlist-125-selftest: PASS, the run at 8.62 ns was caught'

# The routed netlist is taken when it was routed from the current stitch, and it is never
# rebuilt from here, because that reruns the layout from the clock tree on.
XPROP_NETLIST ?= $$(if [ -e $(BUILD)/pnr/final.v ] && $(ROUTED_FROM_STITCH); \
  then echo $(BUILD)/pnr/final.v; else echo $(BUILD)/pnr/stitch.v; fi)

xprop: $(BUILD)/pnr/stitch.v tb/xprop_tb.sv tb/spi_tasks.svh
	@mkdir -p $(SCAN_BUILD)
	@netlist=$(XPROP_NETLIST); echo "xprop: $$netlist"; \
	  $(GATE_SIM) $(call sim_top,idc_xprop_tb) $$netlist tb/xprop_tb.sv > $(SCAN_BUILD)/xprop.log 2>&1; status=$$?; \
	  grep -oE '^ERROR.*|XPROP (PASS|FAIL).*|.* read as .*|.* unknown in .*' $(SCAN_BUILD)/xprop.log | head -20; \
	  grep -q '^XPROP PASS' $(SCAN_BUILD)/xprop.log && [ $$status -eq 0 ]

# Without a reset every flop stays unknown, and the check must say so.
xprop-selftest: $(BUILD)/pnr/stitch.v tb/xprop_tb.sv tb/spi_tasks.svh
	@mkdir -p $(SCAN_BUILD)
	@if $(GATE_SIM) $(call sim_top,idc_xprop_tb) $(XPROP_NETLIST) tb/xprop_tb.sv +reset_ns=0 \
	  > $(SCAN_BUILD)/xprop_selftest.log 2>&1; then \
	  echo 'xprop-selftest: FAIL, the check passed a netlist that was never reset'; exit 1; fi
	@grep -oE 'XPROP FAIL.*' $(SCAN_BUILD)/xprop_selftest.log || \
	  { echo 'xprop-selftest: FAIL, no verdict'; exit 1; }
	@echo 'xprop-selftest: PASS, the unknowns without reset were caught'

# Proofs that the mutant survivors of sign-off change no output where they sit, and the
# same proofs weakened, which must fail
.PHONY: mutant-proofs mutant-proofs-selftest

mutant-proofs:
	@$(PYTHON) tb/formal/prove.py --out $(TB_BUILD)/formal

mutant-proofs-selftest:
	@$(PYTHON) tb/formal/prove.py --out $(TB_BUILD)/formal --selftest
