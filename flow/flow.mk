include tools/layout.mk

PD_DIR := $(BUILD)/pd
PD_NETLIST ?= $(SYNTH_NETLIST)
PD_SDC ?= constraints/func.sdc
PD_COMMON := flow/common.tcl flow/settings.tcl
PD_RUN = PD_BUILD=$(PD_DIR) PD_NETLIST=$(PD_NETLIST) PD_SDC=$(PD_SDC) TMPDIR=/tmp $(PNR_RUN)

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

$(PD_DIR)/5_place.sha256: FORCE $(PD_DIR)/4_pdn.odb
	$(call content_stamp,$(PD_DIR)/4_pdn.odb $(PD_SDC) $(SLOW_LIBS) flow/place.tcl flow/scan.tcl $(PD_COMMON),$(PNR_VERSION))

$(PD_DIR)/5_place.odb $(PD_DIR)/5_place.def $(PD_DIR)/scan_chains.tsv &: $(PD_DIR)/5_place.sha256
	$(call pd_run,place,5_place)
	grep -E '^(scan|worst|tns)' $(PD_DIR)/place.log $(PD_DIR)/5_place.rpt || true

# picture of the placed block, drawn by OpenROAD from the DEF
$(PD_DIR)/5_place.png: $(PD_DIR)/5_place.def flow/image.tcl
	PD_BUILD=$(PD_DIR) IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen TMPDIR=/tmp openroad -exit -no_splash flow/image.tcl \
	  > $(PD_DIR)/image.log 2>&1 || { tail -n 20 $(PD_DIR)/image.log; exit 1; }

# floorplan and scan targets on the placed block
check-floorplan: $(PD_DIR)/1_floorplan.def $(PD_DIR)/5_place.def $(PD_DIR)/scan_chains.tsv
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(PD_DIR)/1_floorplan.def \
	  --placed $(PD_DIR)/5_place.def --chains $(PD_DIR)/scan_chains.tsv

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
