# The mask revision: ECO 2's routed database with a pool of spare cells in its fill. The pool is planned from
# the routed layout and from ECO 3's gate patch on ECO 2, and laid out by the change stage.
SPARE_DIR := $(BUILD)/spare
SPARE_PD := $(SPARE_DIR)/pd
SPARE_START := $(BUILD)/eco2/pd/final
CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(SPARE_DIR)/plan.txt $(SPARE_DIR)/spares.tsv &: $(SPARE_START).def $(BUILD)/eco3/patch.txt scripts/spare_pool.py
	@mkdir -p $(SPARE_DIR)
	python3 scripts/spare_pool.py --def $(SPARE_START).def $(addprefix --lef ,$(CELL_LEFS)) \
	  --change $(BUILD)/eco3/patch.txt --chains $(dir $(SPARE_START))scan_chains.tsv \
	  --plan $(SPARE_DIR)/plan.txt --table $(SPARE_DIR)/spares.tsv \
	  > $(SPARE_DIR)/plan.log || { cat $(SPARE_DIR)/plan.log; exit 1; }
	cat $(SPARE_DIR)/plan.log

$(SPARE_PD)/final.odb $(SPARE_PD)/final.def $(SPARE_PD)/final.spef &: $(SPARE_START).odb $(SPARE_DIR)/plan.txt \
    flow/eco.tcl flow/eco_common.tcl $(PD_COMMON) $(PD_TIMING)
	mkdir -p $(SPARE_PD)
	PD_BUILD=$(SPARE_PD) PD_SDC=$(PD_SDC) PD_SHIFT_SDC=$(PD_SHIFT_SDC) ECO_START=$(SPARE_START).odb \
	ECO_PATCH=$(SPARE_DIR)/plan.txt ECO_PREFIX=pool_ ECO_CHAINS=$(dir $(SPARE_START))scan_chains.tsv ECO_HOLD_MARGIN=10 TMPDIR=/tmp \
	  $(PNR_RUN) flow/eco.tcl > $(SPARE_PD)/eco.log 2>&1 || { rm -f $(SPARE_PD)/final.odb; tail -n 20 $(SPARE_PD)/eco.log; exit 1; }
	grep -E '^(eco|worst|tns)|DRT-9910|Number of violations' $(SPARE_PD)/eco.log | tail -n 12 || true

$(SPARE_PD)/final.gds: $(SPARE_PD)/final.def flow/gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py -rd def_file=$(SPARE_PD)/final.def -rd gds_file=$@ \
	  > $(SPARE_PD)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(SPARE_PD)/gds.log; exit 1; }

$(SPARE_PD)/final.png: $(SPARE_PD)/final.def flow/image.tcl flow/mark_image.py
	PD_BUILD=$(SPARE_PD) IMAGE_DEF=$(SPARE_PD)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen TMPDIR=/tmp \
	  openroad -exit -no_splash flow/image.tcl > $(SPARE_PD)/final_image.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(SPARE_PD)/final_image.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/mark_image.py -rd image=$@ -rd def_file=$(SPARE_PD)/final.def \
	  -rd pattern_text='^spare_g' || { rm -f $@; exit 1; }

spare-plan: $(SPARE_DIR)/plan.txt
spare-layout: $(SPARE_PD)/final.odb $(SPARE_PD)/final.gds $(SPARE_PD)/final.png
spare: eco3-slack spare-layout

.PHONY: spare-plan spare-layout spare

# ECO 3 in metal only: the gate patch found on ECO 2 is built from spare cells of the pool, which are rewired
# on the spare level's routed database, and the layout's netlist is then proved equal to ECO 3's RTL.
ECO3_DIR := $(BUILD)/eco3
ECO3_PD := $(ECO3_DIR)/pd

$(ECO3_DIR)/metal.txt $(ECO3_DIR)/spares_used.txt &: $(ECO3_DIR)/patch.txt $(ECO3_DIR)/patch_proved \
    $(SPARE_DIR)/spares.tsv $(SPARE_PD)/final.def scripts/spare_map.py scripts/eco_diff.py
	python3 scripts/spare_map.py --patch $(ECO3_DIR)/patch.txt $(addprefix --lib ,$(SLOW_LIBS)) \
	  --spares $(SPARE_DIR)/spares.tsv --def $(SPARE_PD)/final.def --prefix eco3_ --out $(ECO3_DIR)/metal.txt \
	  --used $(ECO3_DIR)/spares_used.txt > $(ECO3_DIR)/metal.log || { cat $(ECO3_DIR)/metal.log; exit 1; }
	cat $(ECO3_DIR)/metal.log

$(ECO3_PD)/final.odb $(ECO3_PD)/final.def $(ECO3_PD)/final.spef &: $(SPARE_PD)/final.odb $(SPARE_PD)/final.spef \
    $(ECO3_DIR)/metal.txt flow/eco_metal.tcl flow/eco_common.tcl flow/eco_timing.tcl $(PD_COMMON) $(PD_TIMING)
	mkdir -p $(ECO3_PD)
	cp $(SPARE_PD)/scan_chains.tsv $(ECO3_PD)/scan_chains.tsv
	PD_BUILD=$(ECO3_PD) PD_SDC=$(PD_SDC) PD_SHIFT_SDC=$(PD_SHIFT_SDC) ECO_START=$(SPARE_PD)/final.odb \
	ECO_START_SPEF=$(SPARE_PD)/final.spef ECO_PATCH=$(ECO3_DIR)/metal.txt TMPDIR=/tmp \
	  $(PNR_RUN) flow/eco_metal.tcl > $(ECO3_PD)/eco.log 2>&1 || { rm -f $(ECO3_PD)/final.odb; tail -n 20 $(ECO3_PD)/eco.log; exit 1; }
	grep -E '^(eco|worst|tns)|DRT-9910|Number of violations' $(ECO3_PD)/eco.log | tail -n 12 || true

# the layout's netlist against ECO 3's RTL
$(ECO3_DIR)/metal_proved: $(ECO3_PD)/final.def
	rm -f $@
	$(call layout_netlist,$(ECO3_PD)/final.def,$(ECO3_DIR)/layout.v)
	$(MAKE) --no-print-directory RTL_FILES="$(ECO_RTL_eco3)" EQUIV_NETLIST=$(ECO3_DIR)/layout.v \
	  EQUIV_STAGES=$(ECO3_DIR)/synth/stages EQUIV_DIR=$(ECO3_DIR)/equiv_layout EQUIV_REMOVE_PORTS=scan_out \
	  $(ECO3_DIR)/equiv_layout/passed
	touch $@

$(ECO3_PD)/final.gds: $(ECO3_PD)/final.def flow/gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py -rd def_file=$(ECO3_PD)/final.def -rd gds_file=$@ \
	  > $(ECO3_PD)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(ECO3_PD)/gds.log; exit 1; }

$(ECO3_PD)/final.png: $(ECO3_PD)/final.def flow/image.tcl flow/mark_image.py
	PD_BUILD=$(ECO3_PD) IMAGE_DEF=$(ECO3_PD)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen TMPDIR=/tmp \
	  openroad -exit -no_splash flow/image.tcl > $(ECO3_PD)/final_image.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(ECO3_PD)/final_image.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/mark_image.py -rd image=$@ -rd def_file=$(ECO3_PD)/final.def \
	  -rd pattern_text='^spare_g' || { rm -f $@; exit 1; }

eco3-metal: $(ECO3_DIR)/metal.txt
eco3-layout: $(ECO3_PD)/final.odb $(ECO3_PD)/final.gds $(ECO3_PD)/final.png $(ECO3_DIR)/metal_proved

.PHONY: eco3-metal eco3-layout

# setup and hold on ECO 2's routed layout at every register that ECO 3's gate patch reaches, before the pool
# is placed
$(ECO3_DIR)/slack_on_eco2.tsv: $(BUILD)/eco2/pd/final.odb $(BUILD)/eco2/pd/final.spef $(ECO3_DIR)/patch.txt \
    flow/eco_slack.tcl flow/eco_timing.tcl $(PD_COMMON) $(PD_TIMING)
	PD_BUILD=$(ECO3_DIR) PD_SDC=$(PD_SDC) PD_SHIFT_SDC=$(PD_SHIFT_SDC) ECO_START=$(BUILD)/eco2/pd/final.odb \
	ECO_START_SPEF=$(BUILD)/eco2/pd/final.spef ECO_PATCH=$(ECO3_DIR)/patch.txt ECO_SLACK=$@ TMPDIR=/tmp \
	  $(PNR_RUN) flow/eco_slack.tcl > $(ECO3_DIR)/slack_on_eco2.log 2>&1 || { rm -f $@; tail -n 20 $(ECO3_DIR)/slack_on_eco2.log; exit 1; }
	grep '^eco_slack:' $(ECO3_DIR)/slack_on_eco2.log

eco3-slack: $(ECO3_DIR)/slack_on_eco2.tsv

.PHONY: eco3-slack
include eco/spare_check.mk
