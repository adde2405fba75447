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

# layout stages of the base, run in the derivative's folder with its netlist, constraints and settings
COMPACT_LAYOUT_MAKE = $(MAKE) --no-print-directory PD_DIR=$(COMPACT_PD) PD_NETLIST=$(COMPACT_NETLIST) PD_SDC=$(COMPACT_SDC) \
  PD_SHIFT_SDC=$(COMPACT_SHIFT_SDC) PD_SETTINGS=$(COMPACT_SETTINGS)

compact-sources: $(COMPACT_DIR)/sources.done
compact-bench: $(COMPACT_DIR)/bench/passed
compact-synth: $(COMPACT_NETLIST)
compact-equiv: $(COMPACT_DIR)/equiv/passed

compact-place: $(COMPACT_NETLIST)
	$(COMPACT_LAYOUT_MAKE) place

compact-route: $(COMPACT_NETLIST)
	$(COMPACT_LAYOUT_MAKE) route

ifneq ($(PD_DIR),$(COMPACT_PD))
$(COMPACT_PD)/final.odb $(COMPACT_PD)/final.def $(COMPACT_PD)/final.spef $(COMPACT_PD)/final.gds &: $(COMPACT_NETLIST) FORCE
	$(COMPACT_LAYOUT_MAKE) gds
endif

compact-layout: $(COMPACT_PD)/final.gds

compact: compact-bench compact-equiv compact-layout

.PHONY: compact-sources compact-bench compact-synth compact-equiv compact-place compact-route compact-layout compact
