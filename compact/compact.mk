# The compact derivative: the mask revision's function (the RTL and testbench of ECO 3) synthesized and laid
# out anew on the smaller outline of the cost-down chip, with its own constraints and settings.
COMPACT_PATCHES := $(ECO_PATCHES_eco3)
COMPACT_SDC_FILES := $(COMPACT_SDC) $(COMPACT_SHIFT_SDC)
COMPACT_SETTINGS := flow/settings_compact.tcl
COMPACT_RTL = $(addprefix $(COMPACT_DIR)/,$(RTL_FILES))
COMPACT_NETLIST := $(COMPACT_DIR)/synth/$(TOP).v
COMPACT_CONFIG := signoff/$(TOP)_compact.toml

# patched copy of the sources
$(COMPACT_DIR)/sources.sha256: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(COMPACT_PATCHES) designs/$(TOP)_compact.json,compact)

$(COMPACT_DIR)/sources.done: $(COMPACT_DIR)/sources.sha256
	rm -rf $(COMPACT_DIR)/rtl $(COMPACT_DIR)/tb $@
	mkdir -p $(COMPACT_DIR)
	cp -r rtl tb $(COMPACT_DIR)/
	for patch in $(COMPACT_PATCHES); do \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(COMPACT_DIR) -i $(CURDIR)/$$patch || exit 1; \
	done
	$(call eco_local_design,compact)
	ln -sfn $(CURDIR)/scripts $(COMPACT_DIR)/scripts
	touch $@

# every bench run of ECO 3's testbench on the derivative's RTL
$(COMPACT_DIR)/bench/passed: $(COMPACT_DIR)/sources.done tools/bench.sh
	rm -f $@
	cd $(COMPACT_DIR) && TMPDIR=/tmp sh $(CURDIR)/tools/bench.sh bench
	touch $@

# the derivative's netlist proved equal to its RTL
$(COMPACT_DIR)/equiv/passed: $(COMPACT_NETLIST)
	rm -f $@
	$(MAKE) --no-print-directory RTL_FILES="$(COMPACT_RTL)" EQUIV_NETLIST=$(COMPACT_NETLIST) \
	  EQUIV_STAGES=$(COMPACT_DIR)/synth/stages EQUIV_DIR=$(COMPACT_DIR)/equiv/synth $(COMPACT_DIR)/equiv/synth/passed
	touch $@

# the placed layout's netlist proved equal to the derivative's RTL, as CI does for the base
$(COMPACT_DIR)/equiv/place/passed: $(COMPACT_PD)/5_place.def
	rm -f $@
	$(call layout_netlist,$(COMPACT_PD)/5_place.def,$(COMPACT_DIR)/place/$(TOP).v)
	$(MAKE) --no-print-directory RTL_FILES="$(COMPACT_RTL)" EQUIV_NETLIST=$(COMPACT_DIR)/place/$(TOP).v \
	  EQUIV_STAGES=$(COMPACT_DIR)/synth/stages EQUIV_DIR=$(COMPACT_DIR)/equiv/place/run EQUIV_REMOVE_PORTS=scan_out \
	  $(COMPACT_DIR)/equiv/place/run/passed
	touch $@

# Layout stages of the base, run in the derivative's folder with its netlist, constraints and settings. The
# derivative goes to masks, so it also runs the spare stage, which places the mask revision's pool.
COMPACT_LAYOUT_MAKE = $(MAKE) --no-print-directory PD_DIR=$(COMPACT_PD) PD_NETLIST=$(COMPACT_NETLIST) PD_SDC=$(COMPACT_SDC) \
  PD_SHIFT_SDC=$(COMPACT_SHIFT_SDC) PD_SETTINGS=$(COMPACT_SETTINGS) PD_SPARES=1

compact-sources: $(COMPACT_DIR)/sources.done
compact-bench: $(COMPACT_DIR)/bench/passed
compact-synth: $(COMPACT_NETLIST)
compact-equiv: $(COMPACT_DIR)/equiv/passed
compact-equiv-place: compact-place
	$(MAKE) --no-print-directory $(COMPACT_DIR)/equiv/place/passed

compact-place: $(COMPACT_NETLIST)
	$(COMPACT_LAYOUT_MAKE) place

compact-spares: $(COMPACT_NETLIST)
	$(COMPACT_LAYOUT_MAKE) spares

compact-route: $(COMPACT_NETLIST)
	$(COMPACT_LAYOUT_MAKE) route

ifneq ($(PD_DIR),$(COMPACT_PD))
$(COMPACT_PD)/final.odb $(COMPACT_PD)/final.def $(COMPACT_PD)/final.spef $(COMPACT_PD)/final.gds &: $(COMPACT_NETLIST) FORCE
	$(COMPACT_LAYOUT_MAKE) gds
endif

compact-layout: $(COMPACT_PD)/final.gds

compact: compact-bench compact-equiv compact-layout

.PHONY: compact-sources compact-bench compact-synth compact-equiv compact-equiv-place compact-place compact-spares compact-route compact-layout compact

# the derivative's floorplan and scan targets on its placed layout
check-floorplan-compact:
	@$(MAKE) --no-print-directory check-floorplan PD_DIR=$(COMPACT_PD) FLOORPLAN_TARGETS=compact

# The same check must fail on a known bad case, for each of its faults: settings that widen the die past the
# slot and put the south pins at five tracks, a floorplan over the utilization ceiling, and a layout with too
# large a die, a macro placed FS and two south pins at four tracks.
COMPACT_BAD_FLOORPLAN := tests/cases/floorplan_compact_bad
check-floorplan-compact-fails:
	@output=$$(python3 scripts/check_floorplan.py $(FLOORPLAN_OPTIONS_compact) --settings $(COMPACT_BAD_FLOORPLAN)/settings.tcl \
	  --floorplan $(COMPACT_BAD_FLOORPLAN)/floorplan.def --placed $(COMPACT_BAD_FLOORPLAN)/layout.def \
	  --chains $(COMPACT_BAD_FLOORPLAN)/scan_chains.tsv; echo "exit $$?"); \
	echo "$$output"; \
	for rule in 'settings: core_size gives a die of' 'settings: south_pin_pitch' 'utilization: 55.92% is over' \
	            'outline: die area' 'orientation: u_lane0.u_ctx_store.gen_bank\[0\].u_high.u_macro is placed FS' \
	            'south pitch: cmu0_req_valid and cmu0_req_ready'; do \
	  echo "$$output" | grep -q "^FAIL $$rule" || { echo "the check missed: $$rule"; exit 1; }; \
	done; \
	echo "$$output" | grep -qx 'exit 1'

.PHONY: check-floorplan-compact check-floorplan-compact-fails
