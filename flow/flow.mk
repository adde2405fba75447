include tools/layout.mk

PD_DIR := $(BUILD)/pd

# the 1 GHz grade's layout folder and constraints
GRADE_DIR := $(BUILD)/1g
GRADE_PD := $(GRADE_DIR)/pd
GRADE_SDC := constraints/velella_rp_1g/func.sdc
GRADE_SHIFT_SDC := constraints/velella_rp_1g/shift.sdc
# the compact derivative's
COMPACT_DIR := $(BUILD)/compact
COMPACT_PD := $(COMPACT_DIR)/pd
COMPACT_SDC := constraints/velella_rp_compact/func.sdc
COMPACT_SHIFT_SDC := constraints/velella_rp_compact/shift.sdc
PD_NETLIST ?= $(SYNTH_NETLIST)
PD_SDC ?= constraints/func.sdc
# a grade of the design runs the same stages with a settings file of its own on top
PD_SETTINGS ?=
PD_COMMON := flow/common.tcl flow/settings.tcl $(PD_SETTINGS)
PD_RUN = PD_BUILD=$(PD_DIR) PD_SETTINGS=$(PD_SETTINGS) PD_NETLIST=$(PD_NETLIST) PD_SDC=$(PD_SDC) PD_SHIFT_SDC=$(PD_SHIFT_SDC) \
  PD_RESET_FLOPS=$(PD_DIR)/reset_flops.tsv PD_CTS_START=$(CTS_START) TMPDIR=/tmp $(PNR_RUN)

# Each stage reads the previous stage's database and writes its own database and DEF. The stamp rule
# follows the previous stage, so that it sums that stage's new database. A failed stage loses its
# database, so that it runs again, and keeps its DEF and reports for a look.
define pd_run
@mkdir -p $(PD_DIR)
$(PD_RUN) flow/$(1).tcl > $(PD_DIR)/$(1).log 2>&1 || { rm -f $(PD_DIR)/$(2).odb; tail -n 20 $(PD_DIR)/$(1).log; exit 1; }
endef

$(PD_DIR)/1_floorplan.sha256: FORCE $(PD_NETLIST)
	$(call content_stamp,$(PD_NETLIST) flow/floorplan.tcl flow/scan.tcl $(PD_COMMON),$(PNR_VERSION))

$(PD_DIR)/1_floorplan.odb $(PD_DIR)/1_floorplan.def &: $(PD_DIR)/1_floorplan.sha256
	$(call pd_run,floorplan,1_floorplan)
	grep '^floorplan:' $(PD_DIR)/floorplan.log

$(PD_DIR)/2_macros.sha256: FORCE $(PD_DIR)/1_floorplan.odb
	$(call content_stamp,$(PD_DIR)/1_floorplan.odb flow/macros.tcl $(PD_COMMON),$(PNR_VERSION))

$(PD_DIR)/2_macros.odb $(PD_DIR)/2_macros.def &: $(PD_DIR)/2_macros.sha256
	$(call pd_run,macros,2_macros)
	grep '^macros:' $(PD_DIR)/macros.log

$(PD_DIR)/3_pins.sha256: FORCE $(PD_DIR)/2_macros.odb
	$(call content_stamp,$(PD_DIR)/2_macros.odb flow/pins.tcl $(PD_COMMON),$(PNR_VERSION))

$(PD_DIR)/3_pins.odb $(PD_DIR)/3_pins.def &: $(PD_DIR)/3_pins.sha256
	$(call pd_run,pins,3_pins)

$(PD_DIR)/4_pdn.sha256: FORCE $(PD_DIR)/3_pins.odb
	$(call content_stamp,$(PD_DIR)/3_pins.odb flow/pdn.tcl $(PD_COMMON),$(PNR_VERSION))

$(PD_DIR)/4_pdn.odb $(PD_DIR)/4_pdn.def &: $(PD_DIR)/4_pdn.sha256
	$(call pd_run,pdn,4_pdn)

# registers that reset clears, for the end of each scan chain (generated, not committed)
$(PD_DIR)/reset_flops.tsv: $(PD_NETLIST) scripts/reset_flops.py scripts/eco_diff.py
	@mkdir -p $(@D)
	python3 scripts/reset_flops.py --netlist $(PD_NETLIST) $(addprefix --lib ,$(SLOW_LIBS)) --out $@.next
	mv -f $@.next $@

$(PD_DIR)/5_place.sha256: FORCE $(PD_DIR)/4_pdn.odb $(PD_DIR)/reset_flops.tsv
	$(call content_stamp,$(PD_DIR)/4_pdn.odb $(PD_DIR)/reset_flops.tsv $(PD_SDC) $(SLOW_LIBS) flow/place.tcl flow/scan.tcl $(PD_COMMON),$(PNR_VERSION))

# The chain list of the placement is kept apart, since a spare stage rewrites scan_chains.tsv.
$(PD_DIR)/5_place.odb $(PD_DIR)/5_place.def $(PD_DIR)/scan_chains.tsv $(PD_DIR)/5_place_chains.tsv \
    $(PD_DIR)/5_place_routing_use.tsv &: $(PD_DIR)/5_place.sha256
	$(call pd_run,place,5_place)
	cp $(PD_DIR)/scan_chains.tsv $(PD_DIR)/5_place_chains.tsv
	grep -E '^(scan|worst|tns)' $(PD_DIR)/place.log $(PD_DIR)/5_place.rpt || true

# spare cells of a level that goes to masks, placed in free sites before the clock tree, so that the tree
# builds the spare flops in as sinks
PD_SPARES ?=
PD_SPARE_LEFS = $(CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef
CTS_START := $(if $(filter 1,$(PD_SPARES)),5_spares,5_place)

$(PD_DIR)/5_spares.sha256: FORCE $(PD_DIR)/5_place.odb
	$(call content_stamp,$(PD_DIR)/5_place.odb $(PD_DIR)/5_place_chains.tsv $(PD_DIR)/5_place_routing_use.tsv \
	  scripts/spare_pool.py scripts/spare_pool_placed.py flow/spares.tcl flow/scan.tcl $(PD_COMMON),$(PNR_VERSION))

$(PD_DIR)/5_spares.odb $(PD_DIR)/5_spares.def $(PD_DIR)/spares.tsv &: $(PD_DIR)/5_spares.sha256
	python3 scripts/spare_pool_placed.py --def $(PD_DIR)/5_place.def $(addprefix --lef ,$(PD_SPARE_LEFS)) \
	  --routing-use $(PD_DIR)/5_place_routing_use.tsv --chains $(PD_DIR)/5_place_chains.tsv \
	  --plan $(PD_DIR)/spare_plan.txt --table $(PD_DIR)/spares.tsv > $(PD_DIR)/spare_plan.log \
	  || { rm -f $(PD_DIR)/5_spares.odb; cat $(PD_DIR)/spare_plan.log; exit 1; }
	cat $(PD_DIR)/spare_plan.log
	$(call pd_run,spares,5_spares)
	grep -E '^spares:' $(PD_DIR)/spares.log || true

spares: $(PD_DIR)/5_spares.odb

.PHONY: spares

# picture of the placed block, drawn by OpenROAD from the DEF
$(PD_DIR)/5_place.png: $(PD_DIR)/5_place.def flow/image.tcl
	PD_BUILD=$(PD_DIR) IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen TMPDIR=/tmp openroad -exit -no_splash flow/image.tcl \
	  > $(PD_DIR)/image.log 2>&1 || { tail -n 20 $(PD_DIR)/image.log; exit 1; }

# floorplan and scan targets on the placed block, or on a revision's layout
FLOORPLAN_PLACED ?= $(PD_DIR)/5_place.def
FLOORPLAN_CHAINS ?= $(PD_DIR)/scan_chains.tsv

# The released levels hold the specification's targets. The compact derivative holds its own, with its
# settings read on top of the base's as its layout stages read them.
FLOORPLAN_TARGETS ?= base
FLOORPLAN_OPTIONS_base := --settings flow/settings.tcl
FLOORPLAN_OPTIONS_compact := --settings flow/settings.tcl --settings flow/settings_compact.tcl --targets compact

check-floorplan:
	$(call need,$(PD_DIR)/1_floorplan.def)
	$(call need,$(FLOORPLAN_PLACED))
	$(call need,$(FLOORPLAN_CHAINS))
	python3 scripts/check_floorplan.py $(FLOORPLAN_OPTIONS_$(FLOORPLAN_TARGETS)) --floorplan $(PD_DIR)/1_floorplan.def \
	  --placed $(FLOORPLAN_PLACED) --chains $(FLOORPLAN_CHAINS)

# The same check must fail on a known bad layout, for each of the faults that the case holds.
BAD_FLOORPLAN := tests/cases/floorplan_bad
check-floorplan-fails:
	@output=$$(python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(BAD_FLOORPLAN)/layout.def \
	  --placed $(BAD_FLOORPLAN)/layout.def --chains $(BAD_FLOORPLAN)/scan_chains.tsv; echo "exit $$?"); \
	echo "$$output"; \
	for rule in 'utilization' 'orientation' 'pin side: cnp0_valid' 'layers' 'chains: chain 3 is clocked'; do \
	  echo "$$output" | grep -q "^FAIL $$rule" || { echo "the check missed: $$rule"; exit 1; }; \
	done; \
	echo "$$output" | grep -qx 'exit 1'

early-place: $(PD_DIR)/5_place.def
	signoff run $(CONFIG) --early $(PD_DIR)/5_place.def --out $(BUILD)/signoff/early_place

floorplan: $(PD_DIR)/4_pdn.odb
place: $(PD_DIR)/5_place.odb $(PD_DIR)/5_place.png

.PHONY: floorplan place check-floorplan check-floorplan-fails early-place

# clock tree, routing and fill
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
PD_SHIFT_SDC ?= constraints/shift.sdc
PD_TIMING := flow/timing.tcl $(PD_SDC) $(PD_SHIFT_SDC) $(SLOW_LIBS) $(FAST_LIBS)

$(PD_DIR)/6_cts.sha256: FORCE $(PD_DIR)/$(CTS_START).odb
	$(call content_stamp,$(PD_DIR)/$(CTS_START).odb flow/cts.tcl $(PD_TIMING) $(PD_COMMON),$(PNR_VERSION))

$(PD_DIR)/6_cts.odb $(PD_DIR)/6_cts.def &: $(PD_DIR)/6_cts.sha256
	$(call pd_run,cts,6_cts)
	grep -E '^(cts|worst|tns)|CTS-0901' $(PD_DIR)/cts.log || true

$(PD_DIR)/final.sha256: FORCE $(PD_DIR)/6_cts.odb
	$(call content_stamp,$(PD_DIR)/6_cts.odb flow/route.tcl $(PD_TIMING) $(PD_COMMON),$(PNR_VERSION))

$(PD_DIR)/final.odb $(PD_DIR)/final.def $(PD_DIR)/final.spef &: $(PD_DIR)/final.sha256
	$(call pd_run,route,final)
	grep -E '^(worst|tns)|GRT-9010|GRT-9011|DRT-9910|Number of violations' $(PD_DIR)/route.log | tail -n 12 || true

# GDS merged with the kit's cell layouts by KLayout; the SRAMs stay black boxes
$(PD_DIR)/final_gds.sha256: FORCE $(PD_DIR)/final.def
	$(call content_stamp,$(PD_DIR)/final.def flow/gds.py,$(shell klayout -v))

$(PD_DIR)/final.gds: $(PD_DIR)/final_gds.sha256
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py -rd def_file=$(PD_DIR)/final.def -rd gds_file=$@ \
	  > $(PD_DIR)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(PD_DIR)/gds.log; exit 1; }
	grep '^gds:' $(PD_DIR)/gds.log

$(PD_DIR)/final.png: $(PD_DIR)/final.def flow/image.tcl
	PD_BUILD=$(PD_DIR) IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen TMPDIR=/tmp openroad -exit -no_splash flow/image.tcl \
	  > $(PD_DIR)/final_image.log 2>&1 || { tail -n 20 $(PD_DIR)/final_image.log; exit 1; }

cts: $(PD_DIR)/6_cts.odb
route: $(PD_DIR)/final.odb
gds: $(PD_DIR)/final.gds $(PD_DIR)/final.png

# hand-off views of each revision, from its own routed database
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_REVISIONS := base eco1 eco2 1g spare eco3 compact
HANDOFF_LAYOUT_base := $(PD_DIR)
HANDOFF_LAYOUT_eco1 := $(BUILD)/eco1/pd
HANDOFF_LAYOUT_eco2 := $(BUILD)/eco2/pd
HANDOFF_LAYOUT_1g := $(GRADE_PD)
HANDOFF_LAYOUT_spare := $(BUILD)/spare/pd
HANDOFF_LAYOUT_eco3 := $(BUILD)/eco3/pd
HANDOFF_LAYOUT_compact := $(COMPACT_PD)
# each revision's constraints by mode; the grade has its own
$(foreach revision,base eco1 eco2 spare eco3,$(eval HANDOFF_SDC_$(revision)_func := $(PD_SDC)))
$(foreach revision,base eco1 eco2 spare eco3,$(eval HANDOFF_SDC_$(revision)_shift := $(PD_SHIFT_SDC)))
HANDOFF_SDC_1g_func := $(GRADE_SDC)
HANDOFF_SDC_1g_shift := $(GRADE_SHIFT_SDC)
HANDOFF_SDC_compact_func := $(COMPACT_SDC)
HANDOFF_SDC_compact_shift := $(COMPACT_SHIFT_SDC)
HANDOFF_VIEWS := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_slow.spef $(TOP)_fast.spef $(TOP)_func.sdc $(TOP)_shift.sdc \
                 $(TOP)_func_slow.lib $(TOP)_func_fast.lib $(TOP)_shift_slow.lib $(TOP)_shift_fast.lib

# arguments: revision, step, log name, further variables
define handoff_step
@mkdir -p $(HANDOFF_DIR)/$(1)/work
HANDOFF_STEP=$(2) PD_BUILD=$(HANDOFF_LAYOUT_$(1)) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_REVISION=$(1) $(4) TMPDIR=/tmp \
  $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/$(1)/work/$(3).log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/$(1)/work/$(3).log; exit 1; }
endef

# Each timing view is written in a session of its own corner, from its mode's SDC without the driving cells.
define handoff_revision
$(HANDOFF_DIR)/$(1)/$(TOP).v $(HANDOFF_DIR)/$(1)/$(TOP).lef &: $(HANDOFF_LAYOUT_$(1))/final.odb flow/handoff.tcl
	$$(call handoff_step,$(1),views,views)

$(HANDOFF_DIR)/$(1)/$(TOP)_slow.spef $(HANDOFF_DIR)/$(1)/$(TOP)_fast.spef &: $(HANDOFF_LAYOUT_$(1))/final.odb flow/handoff.tcl
	$$(call handoff_step,$(1),spef,spef)

$(HANDOFF_DIR)/$(1)/$(TOP)_%.sdc: $(HANDOFF_LAYOUT_$(1))/final.odb $(HANDOFF_DIR)/$(1)/$(TOP)_slow.spef \
    $(HANDOFF_DIR)/$(1)/$(TOP)_fast.spef $(HANDOFF_SDC_$(1)_func) $(HANDOFF_SDC_$(1)_shift) flow/handoff.tcl flow/timing.tcl
	$$(call handoff_step,$(1),sdc,sdc_$$*,HANDOFF_MODE=$$* HANDOFF_SOURCE_SDC=$$(HANDOFF_SDC_$(1)_$$*) HANDOFF_SDC=$$@)

$(HANDOFF_DIR)/$(1)/work/model_%.sdc: $(HANDOFF_DIR)/$(1)/$(TOP)_%.sdc
	grep -v '^set_driving_cell' $$< > $$@

$(HANDOFF_DIR)/$(1)/$(TOP)_func_%.lib: $(HANDOFF_LAYOUT_$(1))/final.odb $(HANDOFF_DIR)/$(1)/$(TOP)_%.spef \
    $(HANDOFF_DIR)/$(1)/work/model_func.sdc flow/handoff.tcl
	$$(call handoff_step,$(1),$$*,func_$$*,HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/work/model_func.sdc)

$(HANDOFF_DIR)/$(1)/$(TOP)_shift_%.lib: $(HANDOFF_LAYOUT_$(1))/final.odb $(HANDOFF_DIR)/$(1)/$(TOP)_%.spef \
    $(HANDOFF_DIR)/$(1)/work/model_shift.sdc flow/handoff.tcl
	$$(call handoff_step,$(1),$$*,shift_$$*,HANDOFF_MODE=shift HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/work/model_shift.sdc)

$(HANDOFF_DIR)/$(1)/$(TOP).gds: $(HANDOFF_LAYOUT_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

handoff-$(1): $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_VIEWS))
	@$(MAKE) --no-print-directory handoff-check HANDOFF_CHECKED=$(HANDOFF_DIR)/$(1)

.PHONY: handoff-$(1)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
	@$(MAKE) --no-print-directory handoff-check

# Every view of each revision must be there and not empty, each SDC must stand alone, and the netlist must
# hold no physical-only cell.
HANDOFF_CHECKED ?= $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_REVISIONS))

handoff-check:
	@failed=0; \
	for folder in $(HANDOFF_CHECKED); do \
	  for view in $(HANDOFF_VIEWS); do \
	    test -s $$folder/$$view || { echo "FAIL $$folder/$$view is missing or empty"; failed=1; }; \
	  done; \
	  for sdc in $$folder/*.sdc; do \
	    if grep -Eq '^[[:space:]]*source[[:space:]]|^[^#]*(at_mean_arrival|mean_clock_arrival)' $$sdc; then \
	      echo "FAIL $$sdc needs a file or helper of the machine"; failed=1; fi; \
	  done; \
	  if grep -Eq '^ *(TAPCELL|FILLER|DECAP)' $$folder/$(TOP).v 2> /dev/null; then \
	    echo "FAIL $$folder/$(TOP).v holds physical-only cells"; failed=1; fi; \
	done; \
	test $$failed -eq 0 && echo "handoff-check: $(words $(HANDOFF_VIEWS)) views in each of $(words $(HANDOFF_CHECKED)) folders"

# The same check must fail on a copy of the delivered revision's views that has lost its shift SDC, has an
# empty fast Liberty view, a func SDC that sources the sign-off helper and a tap cell in its netlist.
HANDOFF_GOOD ?= $(HANDOFF_DIR)/eco2
HANDOFF_BAD := $(HANDOFF_DIR)/bad_views

handoff-fails:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	for view in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF_GOOD))/$$view $(HANDOFF_BAD)/$$view; done
	rm $(HANDOFF_BAD)/$(TOP)_shift.sdc $(HANDOFF_BAD)/$(TOP)_func_fast.lib $(HANDOFF_BAD)/$(TOP)_func.sdc $(HANDOFF_BAD)/$(TOP).v
	touch $(HANDOFF_BAD)/$(TOP)_func_fast.lib
	{ cat $(HANDOFF_GOOD)/$(TOP)_func.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(HANDOFF_BAD)/$(TOP)_func.sdc
	{ cat $(HANDOFF_GOOD)/$(TOP).v; echo '  TAPCELL_ASAP7_75t_R TAP_0 ();'; } > $(HANDOFF_BAD)/$(TOP).v
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECKED=$(HANDOFF_BAD) > $(HANDOFF_BAD)/check.txt 2>&1; then \
	  cat $(HANDOFF_BAD)/check.txt; echo "the check passed a folder with faulty views"; exit 1; fi
	cat $(HANDOFF_BAD)/check.txt
	grep -q '^FAIL .*/$(TOP)_shift.sdc is missing or empty' $(HANDOFF_BAD)/check.txt
	grep -q '^FAIL .*/$(TOP)_func_fast.lib is missing or empty' $(HANDOFF_BAD)/check.txt
	grep -q '^FAIL .*/$(TOP)_func.sdc needs a file or helper of the machine' $(HANDOFF_BAD)/check.txt
	grep -q '^FAIL .*/$(TOP).v holds physical-only cells' $(HANDOFF_BAD)/check.txt
	@echo "handoff-fails: the missing, empty and faulty views were found"

# Each revision's views are read back in OpenSTA, one corner a session, as the next level reads them. Every
# endpoint of each mode's SDC must be timed, the SDC must read without a warning, setup and hold must have no
# negative slack, and each fast Liberty view must lie below the slow one.
READBACK_MODES := func shift
READBACK_CORNERS := slow fast
READBACK_SESSIONS := $(foreach mode,$(READBACK_MODES),$(addprefix $(mode)_,$(READBACK_CORNERS)))

# arguments: revision, mode, corner, SDC, work folder
define readback_session
@mkdir -p $(5)
@PD_BUILD=$(HANDOFF_DIR)/$(1) READBACK_DIR=$(HANDOFF_DIR)/$(1) READBACK_MODE=$(2) READBACK_CORNER=$(3) READBACK_SDC=$(4) \
  READBACK_REVISION=$(1) READBACK_WORK=$(5) TMPDIR=/tmp sta -no_splash -exit scripts/handoff_readback.tcl \
  > $(5)/$(2)_$(3).log 2>&1; status=$$?; \
  grep '^readback: $(1) ' $(5)/$(2)_$(3).log | head -n 12; \
  warnings=$$(awk '/^readback: sdc begin/ {on = 1; next} /^readback: sdc end/ {on = 0} on && /^(Warning|Error)/' $(5)/$(2)_$(3).log | wc -l); \
  if [ $$warnings -gt 0 ]; then echo "readback: $(1) $(2) $(3): $$warnings warnings while reading $(4)"; exit 1; fi; \
  test $$status -eq 0 && grep -q '^readback: $(1) $(2) $(3) PASS' $(5)/$(2)_$(3).log
endef

define readback_revision
$(HANDOFF_DIR)/$(1)/readback/%.passed: $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_VIEWS)) scripts/handoff_readback.tcl
	@rm -f $$@
	$$(call readback_session,$(1),$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),$(HANDOFF_DIR)/$(1)/$(TOP)_$$(word 1,$$(subst _, ,$$*)).sdc,$(HANDOFF_DIR)/$(1)/readback)
	@touch $$@

$(HANDOFF_DIR)/$(1)/readback/liberty.passed: $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_VIEWS)) scripts/liberty_corners.py
	@rm -f $$@
	@for mode in $(READBACK_MODES); do \
	  python3 scripts/liberty_corners.py --slow $(HANDOFF_DIR)/$(1)/$(TOP)_$$$${mode}_slow.lib \
	    --fast $(HANDOFF_DIR)/$(1)/$(TOP)_$$$${mode}_fast.lib --label "$(1) $$$$mode" || exit 1; \
	done
	@touch $$@

handoff-readback-$(1): $(addprefix $(HANDOFF_DIR)/$(1)/readback/,$(addsuffix .passed,$(READBACK_SESSIONS) liberty))

.PHONY: handoff-readback-$(1)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call readback_revision,$(revision))))

handoff-readback: $(addprefix handoff-readback-,$(HANDOFF_REVISIONS))

# The read-back must fail on the delivered revision's shift SDC with scan_en held at 1 again, which leaves the
# registers behind clock gates untimed, and on a fast view that is a copy of the slow one.
READBACK_BAD := $(HANDOFF_DIR)/bad_readback

handoff-readback-fails: $(addprefix $(HANDOFF_GOOD)/,$(HANDOFF_VIEWS))
	rm -rf $(READBACK_BAD)
	mkdir -p $(READBACK_BAD)
	{ cat $(HANDOFF_GOOD)/$(TOP)_shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(READBACK_BAD)/$(TOP)_shift.sdc
	@if $(MAKE) --no-print-directory handoff-readback-session READBACK_SESSION_SDC=$(READBACK_BAD)/$(TOP)_shift.sdc \
	    > $(READBACK_BAD)/shift.txt 2>&1; then \
	  cat $(READBACK_BAD)/shift.txt; echo "the read-back passed a shift SDC that holds scan_en"; exit 1; fi
	grep -m 1 'is unconstrained' $(READBACK_BAD)/shift.txt
	grep 'endpoints without a clock' $(READBACK_BAD)/shift.txt
	@if python3 scripts/liberty_corners.py --slow $(HANDOFF_GOOD)/$(TOP)_func_slow.lib --fast $(HANDOFF_GOOD)/$(TOP)_func_slow.lib \
	    --label "copied view" > $(READBACK_BAD)/liberty.txt 2>&1; then \
	  cat $(READBACK_BAD)/liberty.txt; echo "the read-back passed a fast view that is the slow one"; exit 1; fi
	tail -n 1 $(READBACK_BAD)/liberty.txt
	@echo "handoff-readback-fails: the held scan_en and the copied view were found"

handoff-readback-session:
	$(call readback_session,$(notdir $(HANDOFF_GOOD)),shift,fast,$(READBACK_SESSION_SDC),$(READBACK_BAD))

.PHONY: handoff-readback handoff-readback-fails handoff-readback-session

# pin tables of the integration notes, from the delivered revision's layout, whose pins every revision must share
PIN_TABLE_COMPARE ?= $(HANDOFF_LAYOUT_base)/final.def $(HANDOFF_LAYOUT_eco1)/final.def

pin-tables:
	python3 scripts/pin_table.py --def $(HANDOFF_LAYOUT_eco2)/final.def $(addprefix --compare ,$(PIN_TABLE_COMPARE)) \
	  --label "ECO 2" --out doc/integration_pins.inc

.PHONY: handoff-check handoff-fails pin-tables

.PHONY: cts route gds handoff
