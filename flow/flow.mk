include tools/layout.mk

PD_DIR := $(BUILD)/pd
PD_NETLIST ?= $(SYNTH_NETLIST)
PD_SDC ?= constraints/func.sdc
PD_COMMON := flow/common.tcl flow/settings.tcl
PD_RUN = PD_BUILD=$(PD_DIR) PD_NETLIST=$(PD_NETLIST) PD_SDC=$(PD_SDC) PD_SHIFT_SDC=$(PD_SHIFT_SDC) \
  PD_RESET_FLOPS=$(PD_DIR)/reset_flops.tsv TMPDIR=/tmp $(PNR_RUN)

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

$(PD_DIR)/5_place.odb $(PD_DIR)/5_place.def $(PD_DIR)/scan_chains.tsv &: $(PD_DIR)/5_place.sha256
	$(call pd_run,place,5_place)
	grep -E '^(scan|worst|tns)' $(PD_DIR)/place.log $(PD_DIR)/5_place.rpt || true

# picture of the placed block, drawn by OpenROAD from the DEF
$(PD_DIR)/5_place.png: $(PD_DIR)/5_place.def flow/image.tcl
	PD_BUILD=$(PD_DIR) IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen TMPDIR=/tmp openroad -exit -no_splash flow/image.tcl \
	  > $(PD_DIR)/image.log 2>&1 || { tail -n 20 $(PD_DIR)/image.log; exit 1; }

# floorplan and scan targets on the placed block, or on a revision's layout
FLOORPLAN_PLACED ?= $(PD_DIR)/5_place.def
FLOORPLAN_CHAINS ?= $(PD_DIR)/scan_chains.tsv

check-floorplan:
	$(call need,$(PD_DIR)/1_floorplan.def)
	$(call need,$(FLOORPLAN_PLACED))
	$(call need,$(FLOORPLAN_CHAINS))
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(PD_DIR)/1_floorplan.def \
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

$(PD_DIR)/6_cts.sha256: FORCE $(PD_DIR)/5_place.odb
	$(call content_stamp,$(PD_DIR)/5_place.odb flow/cts.tcl $(PD_TIMING) $(PD_COMMON),$(PNR_VERSION))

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

# hand-off views, each timing view from a session of its own corner
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_RUN = PD_BUILD=$(PD_DIR) PD_SDC=$(PD_SDC) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(PD_DIR)/handoff_model.sdc TMPDIR=/tmp $(PNR_RUN)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.v .lef .sdc)

$(HANDOFF_VIEWS) &: $(PD_DIR)/final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_STEP=views $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/views.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/views.log; exit 1; }

$(PD_DIR)/handoff_model.sdc: $(HANDOFF_DIR)/$(TOP).sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(PD_DIR)/final.odb $(PD_DIR)/final.spef $(PD_DIR)/handoff_model.sdc flow/handoff.tcl
	HANDOFF_STEP=$* $(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/$*.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/$*.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).gds: $(PD_DIR)/final.gds
	cp $< $@

$(HANDOFF_DIR)/$(TOP).spef: $(PD_DIR)/final.spef
	cp $< $@

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib $(HANDOFF_DIR)/$(TOP).gds \
         $(HANDOFF_DIR)/$(TOP).spef

.PHONY: cts route gds handoff
