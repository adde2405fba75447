TOP := velella_rp
BUILD := build
CONFIG := signoff/$(TOP).toml

# build is a link to a cache on the development machines and a plain folder elsewhere
$(shell mkdir -p $(BUILD))

RTL_FILES := $(shell python3 scripts/design_json.py files 2>/dev/null)
ifeq ($(RTL_FILES),)
$(warning design.json lists no RTL files)
endif

# Stages are redone when the content of their inputs changes, not their dates. The stamp holds the sums of the
# files and the words that steer the stage, and is rewritten only when those change.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1) < /dev/null && echo '$(2)'; } > $@.next || { rm -f $@.next; exit 1; }
@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

.PHONY: all signoff-ci signoff-ci-1g signoff-ci-compact early early-place-1g early-place-compact docs ci signoff release FORCE
all: synth

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include model/model.mk
include eco/eco.mk
include grade/grade.mk
include tools/grade.mk
include compact/compact.mk
include tools/compact.mk

# checks that run on every landing
signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# the 1 GHz grade's configuration, design and bench, and the early sign-off of its placed layout
signoff-ci-1g: $(GRADE_DIR)/sources.done
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_1g

early-place-1g: 1g-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_PD)/5_place.def --out $(BUILD)/signoff/early_place_1g

# the compact derivative's configuration and design, and the early sign-off of its placed layout
# Its RTL and bench are ECO 3's, whose bench CI runs already, so the sign-off's bench is left to make signoff.
signoff-ci-compact: $(COMPACT_DIR)/sources.done
	signoff run $(COMPACT_CONFIG) --only lock,design --out $(BUILD)/signoff/ci_compact

early-place-compact: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_PD)/5_place.def --out $(BUILD)/signoff/early_place_compact

early: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/early_synth

FORCE:

# the documents must build without a warning
docs:
	@for document in doc/*.rst runs/*.rst; do \
	  python3 -m docutils --halt=warning $$document /dev/null || { echo "$$document does not build"; exit 1; }; \
	done
	@echo "documents build"

# Every landing runs these, in this order: the bench on the RTL, synthesis, the flow through placement with its
# equivalence, early sign-off and floorplan checks, the known bad inputs of the project's own checks, the 1 GHz
# grade's bench and placement, ECO 3's bench with its new case failing on ECO 2's RTL, and the compact
# derivative's placement with its equivalence, early sign-off, configuration and floorplan check with its bad case,
# ECO 3's target run in both simulators, and the sweep-load test failing on release 1.6's arbiter.
CI_STEPS := docs rtl-lint signoff-ci synth equiv place equiv-place early-place check-floorplan check-floorplan-fails \
            xprop-rtl xprop-fails scan-place scan-fails vt-share-fails signoff-ci-1g early-place-1g eco3-bench \
            compact-place compact-equiv-place early-place-compact signoff-ci-compact check-floorplan-compact \
            check-floorplan-compact-fails bench-agree-target sweep-load-fails

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	test -z "$$failures" || echo "failed steps:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the three revisions, the 1 GHz grade, the mask revision with its spare cells, the metal-only third change and
# the compact derivative:
# layout folder and sign-off configuration
REVISIONS := base eco1 eco2 1g spare eco3 compact
LAYOUT_base := $(PD_DIR)
LAYOUT_eco1 := $(BUILD)/eco1/pd
LAYOUT_eco2 := $(BUILD)/eco2/pd
LAYOUT_1g := $(GRADE_PD)
LAYOUT_spare := $(SPARE_PD)
LAYOUT_eco3 := $(ECO3_PD)
LAYOUT_compact := $(COMPACT_PD)
SIGNOFF_CONFIG_base := $(CONFIG)
SIGNOFF_CONFIG_eco1 := signoff/$(TOP)_eco1.toml
SIGNOFF_CONFIG_eco2 := signoff/$(TOP)_eco2.toml
SIGNOFF_CONFIG_1g := $(GRADE_CONFIG)
SIGNOFF_CONFIG_spare := signoff/$(TOP)_spare.toml
SIGNOFF_CONFIG_eco3 := signoff/$(TOP)_eco3.toml
SIGNOFF_CONFIG_compact := $(COMPACT_CONFIG)
SIGNOFF_FLAGS ?= --record
SIGNOFF_CHECKS := xprop-final scan-final clock-report vt-share check-floorplan
# The grade's clock report reads its own constraints, its floorplan is its own, and its supply pins are
# compared with ECO 2's.
SIGNOFF_CHECKS_1g := $(SIGNOFF_CHECKS) supply-pins
OWN_CHECK_VARS_1g := CLOCK_SDC=$(GRADE_SDC) PD_DIR=$(GRADE_PD)
# The spare level and ECO 3 keep ECO 2's supply pins, and their spares are checked: on the spare level none
# may be in use, on ECO 3 exactly those of its mapping, at the spare level's places.
SIGNOFF_CHECKS_spare := $(SIGNOFF_CHECKS) supply-pins spare-cells
SIGNOFF_CHECKS_eco3 := $(SIGNOFF_CHECKS) supply-pins spare-cells
OWN_CHECK_VARS_spare := SUPPLY_LAYOUT=$(SPARE_PD)/final.def SPARE_CHECK_DEF=$(SPARE_PD)/final.def
OWN_CHECK_VARS_eco3 := SUPPLY_LAYOUT=$(ECO3_PD)/final.def SPARE_CHECK_DEF=$(ECO3_PD)/final.def \
  SPARE_CHECK_REFERENCE=$(SPARE_PD)/final.def SPARE_CHECK_USED=$(ECO3_DIR)/spares_used.txt

# The compact derivative's clock report reads its own constraints, its floorplan check holds its own targets on
# its own floorplan, and its spares are checked against its own pool's list, none in use.
SIGNOFF_CHECKS_compact := $(SIGNOFF_CHECKS) spare-cells
OWN_CHECK_VARS_compact := CLOCK_SDC=$(COMPACT_SDC) PD_DIR=$(COMPACT_PD) FLOORPLAN_TARGETS=compact \
  SPARE_CHECK_DEF=$(COMPACT_PD)/final.def SPARE_CHECK_LIST=$(COMPACT_PD)/spares.tsv

# The project's own checks on a level's routed layout, each level in a checks folder of its own.
define own_check_targets
own-checks-$(1):
	@failed=""; \
	for check in $(or $(SIGNOFF_CHECKS_$(1)),$(SIGNOFF_CHECKS)); do \
	  echo "== $$$$check on $(1)"; \
	  $(MAKE) --no-print-directory $$$$check $(OWN_CHECK_VARS_$(1)) CHECKS_DIR=$(BUILD)/checks/$(1) FINAL_DEF=$(LAYOUT_$(1))/final.def \
	    CLOCK_TREE_DEF=$(LAYOUT_$(1))/final.def CLOCK_SPEF=$(LAYOUT_$(1))/final.spef VT_LAYOUT=$(LAYOUT_$(1))/final.def \
	    SCAN_CHAINS=$(LAYOUT_$(1))/scan_chains.tsv FLOORPLAN_PLACED=$(LAYOUT_$(1))/final.def \
	    FLOORPLAN_CHAINS=$(LAYOUT_$(1))/scan_chains.tsv || failed="$$$$failed $$$$check"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "own checks failed on $(1):$$$$failed"; exit 1; fi; \
	echo "own checks passed on $(1)"

.PHONY: own-checks-$(1)
endef

define revision_targets
$(call own_check_targets,$(1))

signoff-$(1):
	signoff run $(SIGNOFF_CONFIG_$(1)) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)

release-$(1):
	signoff run $(SIGNOFF_CONFIG_$(1)) --release --out $(BUILD)/signoff/release-$(1)

.PHONY: signoff-$(1) release-$(1)
endef

$(foreach revision,$(REVISIONS),$(eval $(call revision_targets,$(revision))))

# Every level from a clean checkout to GDS, the engineering-change revisions, the 1 GHz grade, the spare level,
# the metal-only change and the compact derivative included, the seven DEFs against those of run 28, the
# test change of new flops on the base, the hand-off views read back in OpenSTA, then the whole sign-off of each
# level, one at a time, with its figures written to the runs table, the project's own checks on each layout,
# the check that both simulators end every bench run of the design and of ECO 3 alike, with its failing case,
# and the sweep-load test failing on release 1.6's arbiter. Each part runs even when an earlier one fails.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory gds || failed="$$failed layout"; \
	$(MAKE) --no-print-directory eco1 eco2 || failed="$$failed eco"; \
	$(MAKE) --no-print-directory spare || failed="$$failed spare"; \
	$(MAKE) --no-print-directory eco3 || failed="$$failed eco3"; \
	$(MAKE) --no-print-directory 1g || failed="$$failed 1g"; \
	$(MAKE) --no-print-directory compact || failed="$$failed compact"; \
	$(MAKE) --no-print-directory released-defs || failed="$$failed released-defs"; \
	$(MAKE) --no-print-directory eco-scan-case || failed="$$failed eco-scan-case"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory -j4 handoff-readback || failed="$$failed handoff-readback"; \
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory signoff-$$revision || failed="$$failed signoff-$$revision"; \
	  $(MAKE) --no-print-directory own-checks-$$revision || failed="$$failed own-checks-$$revision"; \
	done; \
	$(MAKE) --no-print-directory released-defs-fails || failed="$$failed released-defs-fails"; \
	$(MAKE) --no-print-directory supply-pins-fails || failed="$$failed supply-pins-fails"; \
	$(MAKE) --no-print-directory spare-cells-fails || failed="$$failed spare-cells-fails"; \
	$(MAKE) --no-print-directory bench-agree || failed="$$failed bench-agree"; \
	$(MAKE) --no-print-directory bench-agree-fails || failed="$$failed bench-agree-fails"; \
	$(MAKE) --no-print-directory sweep-load-fails || failed="$$failed sweep-load-fails"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

# The release bars compare every figure with the runs table, so the release runs follow make signoff once its
# rows are committed.
release:
	@failed=""; \
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory release-$$revision || failed="$$failed release-$$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "make release failed:$$failed"; exit 1; fi; \
	echo "make release passed"
