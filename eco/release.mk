# Rebuilds of releases 1.1 and 1.2 from 1.2's release commit, and of releases 2.0 to 2.4 from their own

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

# releases 2.0 to 2.4
# Each is built by its release commit's own make in a worktree and build folder of its own
# under the build, at THREADS=4 as recorded, and its routed DEF is compared with its MD5.
# 2.3's DEF is the start of [frozen] for this tree, as it was for 2.4; the start of each
# earlier release was its predecessor's DEF.
release_def_compare = grep -E '^[0-9a-f]{32}  pnr/final.def$$' $(1) | (cd $(2) && md5sum --check --strict -)

# $(1) tag of the targets (2v0), $(2) of the variables (2V0), $(3) folder under the build,
# $(4) release commit, $(5) file of its MD5
define full_release
RELEASE_$(2)_COMMIT := $(4)
RELEASE_$(2) := $$(abspath $$(BUILD))/$(3)
RELEASE_$(2)_SOURCE := $$(RELEASE_$(2))/source
RELEASE_$(2)_BUILD := $$(RELEASE_$(2))/build
RELEASE_$(2)_SUMS := $$(CURDIR)/$(5)

.PHONY: release-$(1)-source release-$(1) release-$(1)-check release-$(1)-check-selftest

release-$(1)-source:
	@if [ ! -e $$(RELEASE_$(2)_SOURCE)/.git ]; then \
	  git worktree prune && git worktree add --detach $$(RELEASE_$(2)_SOURCE) $$(RELEASE_$(2)_COMMIT) > /dev/null \
	    || { echo 'release-$(1)-source: FAIL, no worktree of $$(RELEASE_$(2)_COMMIT)'; exit 1; }; \
	fi
	@[ "$$$$(git -C $$(RELEASE_$(2)_SOURCE) rev-parse HEAD)" = $$(RELEASE_$(2)_COMMIT) ] \
	  || { echo 'release-$(1)-source: FAIL, $$(RELEASE_$(2)_SOURCE) is not at $$(RELEASE_$(2)_COMMIT)'; exit 1; }
	@[ -z "$$$$(git -C $$(RELEASE_$(2)_SOURCE) status --porcelain)" ] \
	  || { echo 'release-$(1)-source: FAIL, $$(RELEASE_$(2)_SOURCE) has changes'; git -C $$(RELEASE_$(2)_SOURCE) status --short; exit 1; }

release-$(1): release-$(1)-source
	@$$(MAKE) -C $$(RELEASE_$(2)_SOURCE) --no-print-directory BUILD=$$(RELEASE_$(2)_BUILD) THREADS=4 synth finish

release-$(1)-check: release-$(1)
	@$$(call release_def_compare,$$(RELEASE_$(2)_SUMS),$$(RELEASE_$(2)_BUILD))

release-$(1)-check-selftest: release-$(1)
	@mkdir -p $$(RELEASE_SELFTEST)/$(1)/pnr
	@$$(move_placement) $$(RELEASE_$(2)_BUILD)/pnr/final.def > $$(RELEASE_SELFTEST)/$(1)/pnr/final.def
	@if ( $$(call release_def_compare,$$(RELEASE_$(2)_SUMS),$$(RELEASE_SELFTEST)/$(1)) ) > $$(RELEASE_SELFTEST)/$(1).log 2>&1; then \
	  echo 'release-$(1)-check-selftest: FAIL, a moved cell passed'; exit 1; fi
	@cat $$(RELEASE_SELFTEST)/$(1).log
	@grep -qx 'pnr/final.def: FAILED' $$(RELEASE_SELFTEST)/$(1).log \
	  || { echo 'release-$(1)-check-selftest: FAIL, the check stopped for another reason'; exit 1; }
	@echo 'release-$(1)-check-selftest: PASS, the moved cell was caught'
endef

$(eval $(call full_release,2v0,2V0,release20,a35273920dcadba65efe34bfdf540cbf030e4c10,eco/release_2v0.md5))
$(eval $(call full_release,2v1,2V1,release21,38201549dde510ad20fc646ca21c310b843c9ec9,eco/release_2v1.md5))
$(eval $(call full_release,2v2,2V2,release22,9e9206189cf5c665c3d2a6073d82d66bad049f45,eco/release_2v2.md5))
$(eval $(call full_release,2v3,2V3,release23,01ad0e31b1b2dd3485b5a3a8372851e2510ea9d2,eco/release_2v3.md5))
$(eval $(call full_release,2v4,2V4,release24,a0b24ab3d4214f52fc37119ff4bc96840d519cda,eco/release_2v4.md5))
