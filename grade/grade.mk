# The 1 GHz grade: the RTL and testbench of ECO 2 with the grade's own changes inside a stage, synthesized and
# laid out anew with the grade's constraints and settings, on the outline and pins of ECO 2's routed layout.
# Its folder and constraints are named with the layout stages.
GRADE_PATCHES := $(ECO_PATCHES_eco2) grade/port_queues.patch
GRADE_SDC_FILES := constraints/velella_rp_1g/period.sdc $(GRADE_SDC) $(GRADE_SHIFT_SDC)
GRADE_SETTINGS := flow/settings_1g.tcl
GRADE_RTL = $(addprefix $(GRADE_DIR)/,$(RTL_FILES))
GRADE_NETLIST := $(GRADE_DIR)/synth/$(TOP).v
GRADE_CONFIG := signoff/$(TOP)_1g.toml

# patched copy of the sources
$(GRADE_DIR)/sources.sha256: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(GRADE_PATCHES) designs/$(TOP)_1g.json,1g)

$(GRADE_DIR)/sources.done: $(GRADE_DIR)/sources.sha256
	rm -rf $(GRADE_DIR)/rtl $(GRADE_DIR)/tb $@
	mkdir -p $(GRADE_DIR)
	cp -r rtl tb $(GRADE_DIR)/
	for patch in $(GRADE_PATCHES); do \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(GRADE_DIR) -i $(CURDIR)/$$patch || exit 1; \
	done
	$(call eco_local_design,1g)
	ln -sfn $(CURDIR)/scripts $(GRADE_DIR)/scripts
	touch $@

# every bench run of the locked testbench on the grade's RTL, at the grade's clock
$(GRADE_DIR)/bench/passed: $(GRADE_DIR)/sources.done tools/bench.sh
	rm -f $@
	cd $(GRADE_DIR) && TMPDIR=/tmp sh $(CURDIR)/tools/bench.sh bench
	touch $@

# the grade's netlist proved equal to its RTL
$(GRADE_DIR)/equiv/passed: $(GRADE_NETLIST)
	rm -f $@
	$(MAKE) --no-print-directory RTL_FILES="$(GRADE_RTL)" EQUIV_NETLIST=$(GRADE_NETLIST) \
	  EQUIV_STAGES=$(GRADE_DIR)/synth/stages EQUIV_DIR=$(GRADE_DIR)/equiv/synth $(GRADE_DIR)/equiv/synth/passed
	touch $@

# layout stages of the base, run in the grade's folder with its netlist, constraints and settings
GRADE_LAYOUT_MAKE = $(MAKE) --no-print-directory PD_DIR=$(GRADE_PD) PD_NETLIST=$(GRADE_NETLIST) PD_SDC=$(GRADE_SDC) \
  PD_SHIFT_SDC=$(GRADE_SHIFT_SDC) PD_SETTINGS=$(GRADE_SETTINGS)

1g-sources: $(GRADE_DIR)/sources.done
1g-bench: $(GRADE_DIR)/bench/passed
1g-synth: $(GRADE_NETLIST)
1g-equiv: $(GRADE_DIR)/equiv/passed

1g-place: $(GRADE_NETLIST)
	$(GRADE_LAYOUT_MAKE) place

# The stages' own stamps decide what runs again, so the layout make is always asked. Inside that make, and in
# the checks that read the grade's folder as theirs, the layout stages' own rules name these files.
ifneq ($(PD_DIR),$(GRADE_PD))
$(GRADE_PD)/final.odb $(GRADE_PD)/final.def $(GRADE_PD)/final.spef $(GRADE_PD)/final.gds &: $(GRADE_NETLIST) FORCE
	$(GRADE_LAYOUT_MAKE) gds
endif

1g-layout: $(GRADE_PD)/final.gds

1g: 1g-bench 1g-equiv 1g-layout

.PHONY: 1g-sources 1g-bench 1g-synth 1g-equiv 1g-place 1g-layout 1g

# The grade's M7 straps are its supply pins and must be those of ECO 2's routed layout.
SUPPLY_LAYOUT ?= $(GRADE_PD)/final.def
SUPPLY_REFERENCE := $(BUILD)/eco2/pd/final.def

supply-pins:
	$(call need,$(SUPPLY_LAYOUT))
	$(call need,$(SUPPLY_REFERENCE))
	python3 scripts/supply_pins.py --layout $(SUPPLY_LAYOUT) --reference $(SUPPLY_REFERENCE)

# The same check must fail on a copy of ECO 2's layout with one VDD strap a site to the east.
SUPPLY_BAD := $(CHECKS_DIR)/supply_moved_strap
supply-pins-fails:
	$(call need,$(SUPPLY_REFERENCE))
	@mkdir -p $(SUPPLY_BAD)
	awk '/^    - VDD \+ NET VDD/ {pin = 1} pin && !moved && /\+ LAYER M7/ {$$5 += 108; $$9 += 108; moved = 1; $$0 = "        " $$0} {print}' \
	  $(SUPPLY_REFERENCE) > $(SUPPLY_BAD)/layout.def
	@if python3 scripts/supply_pins.py --layout $(SUPPLY_BAD)/layout.def --reference $(SUPPLY_REFERENCE) > $(SUPPLY_BAD)/check.txt; then \
	  cat $(SUPPLY_BAD)/check.txt; echo "the check passed a layout with a moved strap"; exit 1; fi
	cat $(SUPPLY_BAD)/check.txt
	grep -q '^FAIL VDD: 1 shapes of the reference are missing and 1 are new' $(SUPPLY_BAD)/check.txt
	@echo "supply-pins-fails: the moved strap was found"

# Every level must rebuild the DEF of run 28, the first layouts of the arbiter's round robin, from which the
# next release is made. Release 1.6's DEFs hold the old arbiter.
RELEASED_LEVELS := base eco1 eco2 1g spare eco3 compact
RELEASED_RUN := run 28
RELEASED_DEF_base := 49eab869484aae2f6bd05abf0673ea16ee664e65c7c5a3276ebbf14f8582371a
RELEASED_DEF_eco1 := bfd006f1ceb73780f9ab1ebfb268b6bb4728df1ff771241bd650ba1f77d85b5c
RELEASED_DEF_eco2 := a6a3c0222b768e69bc49114a1268dd25f911ed51e869ceb8dbb4ae3add8934c9
RELEASED_DEF_1g := 6e1106fe0e7d8c4ba072c87da545b7d5c624512e97b86665c5ecaa9a32745354
RELEASED_DEF_spare := c51fdb41b5d50c1973f2eb9df3f4c22191c020bac6f5553c741ee3f5af44ebb0
RELEASED_DEF_eco3 := 06c2e2e12604b57fcb7b648d851195808fa924e25d1283cfa8f1d29e24bcbed7
RELEASED_DEF_compact := 8fc0c15eb0ad82296a0b8cb92fc8a0c3a65d001655561979ad5e4abf4c0298a2
RELEASED_LAYOUT_base ?= $(PD_DIR)/final.def
RELEASED_LAYOUT_eco1 ?= $(BUILD)/eco1/pd/final.def
RELEASED_LAYOUT_eco2 ?= $(BUILD)/eco2/pd/final.def
RELEASED_LAYOUT_1g ?= $(GRADE_PD)/final.def
RELEASED_LAYOUT_spare ?= $(SPARE_PD)/final.def
RELEASED_LAYOUT_eco3 ?= $(ECO3_PD)/final.def
RELEASED_LAYOUT_compact ?= $(COMPACT_PD)/final.def

released-defs:
	@failed=0; \
	$(foreach level,$(RELEASED_LEVELS),layout=$(RELEASED_LAYOUT_$(level)); sum=$(RELEASED_DEF_$(level)); \
	  if [ ! -s $$layout ]; then echo "FAIL $(level): $$layout is missing"; failed=1; \
	  else built=$$(sha256sum < $$layout | cut -d' ' -f1); \
	    if [ "$$built" = "$$sum" ]; then echo "released-defs: $(level) equals $(RELEASED_RUN) ($$(echo $$sum | cut -c1-8))"; \
	    else echo "FAIL $(level): $$layout has SHA-256 $$(echo $$built | cut -c1-8), $(RELEASED_RUN) has $$(echo $$sum | cut -c1-8)"; failed=1; fi; \
	  fi; ) \
	test $$failed -eq 0

# The same check must fail when one coordinate is changed in ECO 1's DEF, again in the spare level's and again in
# the compact derivative's.
RELEASED_BAD := $(CHECKS_DIR)/released_changed

# arguments: level
define released_changed
$(call need,$(RELEASED_LAYOUT_$(1)))
sed '0,/PLACED ( \([0-9]*\)0 /s//PLACED ( \11 /' $(RELEASED_LAYOUT_$(1)) > $(RELEASED_BAD)/$(1).def
@if $(MAKE) --no-print-directory released-defs RELEASED_LAYOUT_$(1)=$(RELEASED_BAD)/$(1).def > $(RELEASED_BAD)/$(1).txt 2>&1; then \
  cat $(RELEASED_BAD)/$(1).txt; echo "the check passed a changed DEF of $(1)"; exit 1; fi
cat $(RELEASED_BAD)/$(1).txt
grep -q '^FAIL $(1): $(RELEASED_BAD)/$(1).def has SHA-256' $(RELEASED_BAD)/$(1).txt
endef

released-defs-fails:
	@mkdir -p $(RELEASED_BAD)
	$(call released_changed,eco1)
	$(call released_changed,spare)
	$(call released_changed,compact)
	@echo "released-defs-fails: the changed DEFs of ECO 1, the spare level and the compact derivative were found"

.PHONY: supply-pins supply-pins-fails released-defs released-defs-fails
