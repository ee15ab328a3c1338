# Rebuilds of releases 1.1 and 1.2 from 1.2's release commit, and of release 2.0 from its own

# Both releases are built by that commit's own make in a worktree of it, with a build
# folder of their own, so that no stage stamp is shared with this tree's build. THREADS
# is fixed at 4 because the recorded checksums were built so.
RELEASE_COMMIT := 5551ba6b861fb25c84cf69e245453398c04f1234
RELEASE := $(abspath $(BUILD))/release
RELEASE_SOURCE := $(RELEASE)/source
RELEASE_BUILD := $(RELEASE)/build
RELEASE_MAKE = $(MAKE) -C $(RELEASE_SOURCE) --no-print-directory BUILD=$(RELEASE_BUILD) THREADS=4
RELEASE_SUMS := $(CURDIR)/eco/release.md5

.PHONY: release-source release-1v1 release-1v1-check release-1v1-check-selftest \
  release-1v2 release-1v2-check release-1v2-check-selftest

# worktree of the release commit
# A worktree whose folder was deleted is still registered, so stale entries are pruned first.
release-source:
	@if [ ! -e $(RELEASE_SOURCE)/.git ]; then \
	  git worktree prune && git worktree add --detach $(RELEASE_SOURCE) $(RELEASE_COMMIT) > /dev/null \
	    || { echo 'release-source: FAIL, no worktree of $(RELEASE_COMMIT)'; exit 1; }; \
	fi
	@[ "$$(git -C $(RELEASE_SOURCE) rev-parse HEAD)" = $(RELEASE_COMMIT) ] \
	  || { echo 'release-source: FAIL, $(RELEASE_SOURCE) is not at $(RELEASE_COMMIT)'; exit 1; }
	@[ -z "$$(git -C $(RELEASE_SOURCE) status --porcelain)" ] \
	  || { echo 'release-source: FAIL, $(RELEASE_SOURCE) has changes'; git -C $(RELEASE_SOURCE) status --short; exit 1; }

# release 1.1: its synthesized netlist and routed DEF
release-1v1: release-source
	@$(RELEASE_MAKE) synth finish

# release 1.2: its golden netlist and the ECO on 1.1's final database
release-1v2: release-1v1
	@$(RELEASE_MAKE) eco-synth eco-layout

# comparisons
# $(1) build folder, $(2) routed DEF in it
release_md5 = grep -E '^[0-9a-f]{32}  $(2)$$' $(RELEASE_SUMS) | (cd $(1) && md5sum --check --strict -)
release_1v1_compare = (cd $(1) && sha256sum --check $(CURDIR)/eco/base_1v1.sha256) && $(call release_md5,$(1),pnr/final.def)
release_1v2_compare = $(call release_md5,$(1),eco/pnr/final.def)

# 1.1 against run r11
release-1v1-check: release-1v1
	@$(call release_1v1_compare,$(RELEASE_BUILD))

# 1.2 against its recorded DEF, on a base that passed the 1.1 check
release-1v2-check: release-1v1-check release-1v2
	@$(call release_1v2_compare,$(RELEASE_BUILD))

# self-tests on copies with one placement moved by one unit
RELEASE_SELFTEST := $(RELEASE)/selftest
move_placement = awk '/^COMPONENTS/ {inside = 1} inside && /PLACED \( / && !done {sub(/PLACED \( [0-9]+/, "&1"); done = 1} {print}'

release-1v1-check-selftest: release-1v1
	@mkdir -p $(RELEASE_SELFTEST)/1v1/pnr $(RELEASE_SELFTEST)/1v1/synth
	@cp $(RELEASE_BUILD)/synth/idc_chip.v $(RELEASE_SELFTEST)/1v1/synth/
	@$(move_placement) $(RELEASE_BUILD)/pnr/final.def > $(RELEASE_SELFTEST)/1v1/pnr/final.def
	@if ( $(call release_1v1_compare,$(RELEASE_SELFTEST)/1v1) ) > $(RELEASE_SELFTEST)/1v1.log 2>&1; then \
	  echo 'release-1v1-check-selftest: FAIL, a moved cell passed'; exit 1; fi
	@grep -qx 'pnr/final.def: FAILED' $(RELEASE_SELFTEST)/1v1.log \
	  || { cat $(RELEASE_SELFTEST)/1v1.log; echo 'release-1v1-check-selftest: FAIL, the check stopped for another reason'; exit 1; }
	@if ( $(call release_md5,$(RELEASE_SELFTEST)/1v1,pnr/final.def) ) >> $(RELEASE_SELFTEST)/1v1.log 2>&1; then \
	  echo 'release-1v1-check-selftest: FAIL, the moved cell kept the MD5 of 1.1'; exit 1; fi
	@grep -E 'FAILED|OK$$' $(RELEASE_SELFTEST)/1v1.log
	@[ "$$(grep -cx 'pnr/final.def: FAILED' $(RELEASE_SELFTEST)/1v1.log)" = 2 ] \
	  || { echo 'release-1v1-check-selftest: FAIL, the MD5 check stopped for another reason'; exit 1; }
	@echo 'release-1v1-check-selftest: PASS, the moved cell was caught'

release-1v2-check-selftest: release-1v2
	@mkdir -p $(RELEASE_SELFTEST)/1v2/eco/pnr
	@$(move_placement) $(RELEASE_BUILD)/eco/pnr/final.def > $(RELEASE_SELFTEST)/1v2/eco/pnr/final.def
	@if ( $(call release_1v2_compare,$(RELEASE_SELFTEST)/1v2) ) > $(RELEASE_SELFTEST)/1v2.log 2>&1; then \
	  echo 'release-1v2-check-selftest: FAIL, a moved cell passed'; exit 1; fi
	@cat $(RELEASE_SELFTEST)/1v2.log
	@grep -qx 'eco/pnr/final.def: FAILED' $(RELEASE_SELFTEST)/1v2.log \
	  || { echo 'release-1v2-check-selftest: FAIL, the check stopped for another reason'; exit 1; }
	@echo 'release-1v2-check-selftest: PASS, the moved cell was caught'

# release 2.0
# Its routed DEF is the start of [frozen] for this tree. It is built by its release commit's
# own make in a worktree and build folder of its own, at THREADS=4 as recorded.
RELEASE_2V0_COMMIT := a35273920dcadba65efe34bfdf540cbf030e4c10
RELEASE_2V0 := $(abspath $(BUILD))/release20
RELEASE_2V0_SOURCE := $(RELEASE_2V0)/source
RELEASE_2V0_BUILD := $(RELEASE_2V0)/build
RELEASE_2V0_SUMS := $(CURDIR)/eco/release_2v0.md5

.PHONY: release-2v0-source release-2v0 release-2v0-check release-2v0-check-selftest

release-2v0-source:
	@if [ ! -e $(RELEASE_2V0_SOURCE)/.git ]; then \
	  git worktree prune && git worktree add --detach $(RELEASE_2V0_SOURCE) $(RELEASE_2V0_COMMIT) > /dev/null \
	    || { echo 'release-2v0-source: FAIL, no worktree of $(RELEASE_2V0_COMMIT)'; exit 1; }; \
	fi
	@[ "$$(git -C $(RELEASE_2V0_SOURCE) rev-parse HEAD)" = $(RELEASE_2V0_COMMIT) ] \
	  || { echo 'release-2v0-source: FAIL, $(RELEASE_2V0_SOURCE) is not at $(RELEASE_2V0_COMMIT)'; exit 1; }
	@[ -z "$$(git -C $(RELEASE_2V0_SOURCE) status --porcelain)" ] \
	  || { echo 'release-2v0-source: FAIL, $(RELEASE_2V0_SOURCE) has changes'; git -C $(RELEASE_2V0_SOURCE) status --short; exit 1; }

release-2v0: release-2v0-source
	@$(MAKE) -C $(RELEASE_2V0_SOURCE) --no-print-directory BUILD=$(RELEASE_2V0_BUILD) THREADS=4 synth finish

release_2v0_compare = grep -E '^[0-9a-f]{32}  pnr/final.def$$' $(RELEASE_2V0_SUMS) | (cd $(1) && md5sum --check --strict -)

release-2v0-check: release-2v0
	@$(call release_2v0_compare,$(RELEASE_2V0_BUILD))

release-2v0-check-selftest: release-2v0
	@mkdir -p $(RELEASE_SELFTEST)/2v0/pnr
	@$(move_placement) $(RELEASE_2V0_BUILD)/pnr/final.def > $(RELEASE_SELFTEST)/2v0/pnr/final.def
	@if ( $(call release_2v0_compare,$(RELEASE_SELFTEST)/2v0) ) > $(RELEASE_SELFTEST)/2v0.log 2>&1; then \
	  echo 'release-2v0-check-selftest: FAIL, a moved cell passed'; exit 1; fi
	@cat $(RELEASE_SELFTEST)/2v0.log
	@grep -qx 'pnr/final.def: FAILED' $(RELEASE_SELFTEST)/2v0.log \
	  || { echo 'release-2v0-check-selftest: FAIL, the check stopped for another reason'; exit 1; }
	@echo 'release-2v0-check-selftest: PASS, the moved cell was caught'

# release 2.1
# Its routed DEF is the start of [frozen] for this tree, built like release 2.0's by its
# release commit's own make in a worktree and build folder of its own at THREADS=4.
RELEASE_2V1_COMMIT := 38201549dde510ad20fc646ca21c310b843c9ec9
RELEASE_2V1 := $(abspath $(BUILD))/release21
RELEASE_2V1_SOURCE := $(RELEASE_2V1)/source
RELEASE_2V1_BUILD := $(RELEASE_2V1)/build
RELEASE_2V1_SUMS := $(CURDIR)/eco/release_2v1.md5

.PHONY: release-2v1-source release-2v1 release-2v1-check release-2v1-check-selftest

release-2v1-source:
	@if [ ! -e $(RELEASE_2V1_SOURCE)/.git ]; then \
	  git worktree prune && git worktree add --detach $(RELEASE_2V1_SOURCE) $(RELEASE_2V1_COMMIT) > /dev/null \
	    || { echo 'release-2v1-source: FAIL, no worktree of $(RELEASE_2V1_COMMIT)'; exit 1; }; \
	fi
	@[ "$$(git -C $(RELEASE_2V1_SOURCE) rev-parse HEAD)" = $(RELEASE_2V1_COMMIT) ] \
	  || { echo 'release-2v1-source: FAIL, $(RELEASE_2V1_SOURCE) is not at $(RELEASE_2V1_COMMIT)'; exit 1; }
	@[ -z "$$(git -C $(RELEASE_2V1_SOURCE) status --porcelain)" ] \
	  || { echo 'release-2v1-source: FAIL, $(RELEASE_2V1_SOURCE) has changes'; git -C $(RELEASE_2V1_SOURCE) status --short; exit 1; }

release-2v1: release-2v1-source
	@$(MAKE) -C $(RELEASE_2V1_SOURCE) --no-print-directory BUILD=$(RELEASE_2V1_BUILD) THREADS=4 synth finish

release_2v1_compare = grep -E '^[0-9a-f]{32}  pnr/final.def$$' $(RELEASE_2V1_SUMS) | (cd $(1) && md5sum --check --strict -)

release-2v1-check: release-2v1
	@$(call release_2v1_compare,$(RELEASE_2V1_BUILD))

release-2v1-check-selftest: release-2v1
	@mkdir -p $(RELEASE_SELFTEST)/2v1/pnr
	@$(move_placement) $(RELEASE_2V1_BUILD)/pnr/final.def > $(RELEASE_SELFTEST)/2v1/pnr/final.def
	@if ( $(call release_2v1_compare,$(RELEASE_SELFTEST)/2v1) ) > $(RELEASE_SELFTEST)/2v1.log 2>&1; then \
	  echo 'release-2v1-check-selftest: FAIL, a moved cell passed'; exit 1; fi
	@cat $(RELEASE_SELFTEST)/2v1.log
	@grep -qx 'pnr/final.def: FAILED' $(RELEASE_SELFTEST)/2v1.log \
	  || { echo 'release-2v1-check-selftest: FAIL, the check stopped for another reason'; exit 1; }
	@echo 'release-2v1-check-selftest: PASS, the moved cell was caught'
