POPPY ?= poppy
LAYPNR ?= laypnr
PD_DIR ?= $(BUILD)/pd
CHECKS_DIR := $(BUILD)/checks
CHECK_RUN = TMPDIR=/tmp $(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS)
CHECK_MAKE = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# layouts that the checks read; the chains are stitched at placement
PLACED_DEF ?= $(PD_DIR)/5_place.def
# The routed layout with its extracted parasitics is the default, because placement estimates price clock
# wires at the platform's 51 ohm/um and read the tree about 100 ps slower than extraction.
CLOCK_TREE_DEF ?= $(PD_DIR)/final.def
FINAL_DEF ?= $(PD_DIR)/final.def
SCAN_CHAINS ?= $(PD_DIR)/scan_chains.tsv

# the specification's limits that the sign-off command does not measure
# (velella-rp specification, Clock insertion delay of the scheduler ports, and Clock and power)
SCH_INSERTION_LIMIT_PS := 250
SLVT_MAX_PERCENT := 28

# run-time copies of the kit's cell models
SIM_CELLS := $(CHECKS_DIR)/cells/asap7_cells_R.v $(CHECKS_DIR)/cells/asap7_cells_L.v $(CHECKS_DIR)/cells/asap7_cells_SL.v
SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x34.sv
NETLIST_SIM = -nospecify $(SIM_CELLS) $(SRAM_MODELS)

$(SIM_CELLS) &: scripts/sim_cells.py
	python3 scripts/sim_cells.py --out $(CHECKS_DIR)/cells

# The checks read what synthesis and layout have built and never build it themselves, so that
# they leave the other stages' folders alone. A missing input fails the check.
define need
@test -s $(1) || { echo "$(1) is missing, so the check cannot run"; exit 1; }
endef

# netlist written from a layout; arguments: DEF, netlist
define layout_netlist
$(call need,$(1))
@mkdir -p $(dir $(2))
NETLIST_DEF=$(1) NETLIST_OUT=$(2) $(CHECK_RUN) scripts/def_netlist.tcl > $(2:.v=.log) 2>&1 || { tail -n 20 $(2:.v=.log); exit 1; }
endef

# A run passes when the simulator exits 0 and its last line is the bench's PASS word.
# arguments: log, sources and options, bench top, word
define simulate
@mkdir -p $(dir $(1))
TMPDIR=/tmp $(POPPY) sim $(2) --top $(3) --seed 1 < /dev/null > $(1) 2>&1; \
status=$$?; grep -E '^(xprop|scan):' $(1) | tail -n 24; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1))" = "$(4) PASS" ]; then echo "$(4) PASS"; \
else echo "$(4) FAIL (exit $$status, see $(1))"; exit 1; fi
endef

# four-state simulation from an unknown start
xprop-rtl:
	$(call simulate,$(CHECKS_DIR)/xprop/rtl.log,$(RTL_FILES) tb/models/*.sv tests/xprop_tb.sv,velella_rp_xprop_tb,XPROP)

xprop-synth: $(SIM_CELLS)
	$(call need,$(SYNTH_NETLIST))
	$(call simulate,$(CHECKS_DIR)/xprop/synth.log,$(NETLIST_SIM) $(SYNTH_NETLIST) tests/xprop_tb.sv,velella_rp_xprop_tb,XPROP)

PLACED_NETLIST := $(CHECKS_DIR)/netlists/placed.v
FINAL_NETLIST := $(CHECKS_DIR)/netlists/final.v

xprop-place: $(SIM_CELLS)
	$(call layout_netlist,$(PLACED_DEF),$(PLACED_NETLIST))
	$(call simulate,$(CHECKS_DIR)/xprop/place.log,$(NETLIST_SIM) $(PLACED_NETLIST) tests/xprop_tb.sv,velella_rp_xprop_tb,XPROP)

xprop-final: $(SIM_CELLS)
	$(call layout_netlist,$(FINAL_DEF),$(FINAL_NETLIST))
	$(call simulate,$(CHECKS_DIR)/xprop/final.log,$(NETLIST_SIM) $(FINAL_NETLIST) tests/xprop_tb.sv,velella_rp_xprop_tb,XPROP)

# The same simulation must fail on a copy of the RTL whose CMU request valid has lost its reset.
XPROP_BAD := $(CHECKS_DIR)/xprop_lost_reset
xprop-fails:
	rm -rf $(XPROP_BAD)
	mkdir -p $(XPROP_BAD)
	cp -r rtl $(XPROP_BAD)/
	patch -s -d $(XPROP_BAD) -p1 < tests/cases/xprop_lost_reset.patch
	@if $(CHECK_MAKE) xprop-case XPROP_CASE_FILES="$(addprefix $(XPROP_BAD)/,$(RTL_FILES))"; then \
	  echo "the simulation passed a design with a lost reset"; exit 1; fi
	grep -q '^xprop: cmu0_req_valid unknown' $(XPROP_BAD)/run.log
	@echo "xprop-fails: the lost reset was found"

xprop-case:
	$(call simulate,$(XPROP_BAD)/run.log,$(XPROP_CASE_FILES) tb/models/*.sv tests/xprop_tb.sv,velella_rp_xprop_tb,XPROP)

# scan shift through every chain of a stitched netlist
# arguments: folder, netlist, chain list
define scan_shift
@mkdir -p $(1)
python3 scripts/scan_chains.py --chains $(3) --netlist $(2) --out $(1)/scan_chains.svh
$(call simulate,$(1)/run.log,$(NETLIST_SIM) -I $(1) $(2) tests/scan_shift_tb.sv,velella_rp_scan_tb,SCAN)
endef

scan-place: $(SIM_CELLS)
	$(call need,$(SCAN_CHAINS))
	$(call layout_netlist,$(PLACED_DEF),$(PLACED_NETLIST))
	$(call scan_shift,$(CHECKS_DIR)/scan/place,$(PLACED_NETLIST),$(SCAN_CHAINS))

scan-final: $(SIM_CELLS)
	$(call need,$(SCAN_CHAINS))
	$(call layout_netlist,$(FINAL_DEF),$(FINAL_NETLIST))
	$(call scan_shift,$(CHECKS_DIR)/scan/final,$(FINAL_NETLIST),$(SCAN_CHAINS))

# The same simulation must fail when two flops of chain 15 are swapped in the list.
SCAN_BAD := $(CHECKS_DIR)/scan/chain15_swapped
scan-fails: $(SIM_CELLS)
	$(call need,$(SCAN_CHAINS))
	$(call layout_netlist,$(PLACED_DEF),$(PLACED_NETLIST))
	@mkdir -p $(SCAN_BAD)
	{ awk -F'\t' '$$1 != "15"' $(SCAN_CHAINS); tail -n +2 tests/cases/scan_chain15_swapped.tsv; } > $(SCAN_BAD)/chains.tsv
	@if $(CHECK_MAKE) scan-case; then echo "the simulation passed a misordered chain list"; exit 1; fi
	grep -q '^scan: chain 15 position' $(SCAN_BAD)/run.log
	@echo "scan-fails: the swapped flops were found"

scan-case:
	$(call scan_shift,$(SCAN_BAD),$(PLACED_NETLIST),$(SCAN_BAD)/chains.tsv)

# clock insertion delay and skew after the clock tree, at both corners
# arguments: layout, folder
define clock_report
@mkdir -p $(2)
status=0; \
for corner in slow fast; do \
  CLOCK_CORNER=$$corner CLOCK_LIMIT_PS=$(SCH_INSERTION_LIMIT_PS) CLOCK_REPORT=$(2)/$$corner.rpt CLOCK_DEF=$(1) \
  CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) $(CHECK_RUN) scripts/clock_report.tcl > $(2)/$$corner.log 2>&1 \
    || status=1; \
  if [ -s $(2)/$$corner.rpt ]; then cat $(2)/$$corner.rpt; else tail -n 20 $(2)/$$corner.log; status=1; fi; \
done; \
exit $$status
endef

CLOCK_SPEF ?= $(PD_DIR)/final.spef
# the constraints of the layout's own clock, whose period sets the arrival bound
CLOCK_SDC ?= constraints/func.sdc
clock-report:
	$(call need,$(CLOCK_TREE_DEF))
	$(call clock_report,$(CLOCK_TREE_DEF),$(CHECKS_DIR)/clock)

# The same report must fail on the placed layout, which has no clock tree yet.
clock-report-fails:
	$(call need,$(PLACED_DEF))
	@mkdir -p $(CHECKS_DIR)
	@if $(CHECK_MAKE) clock-report CLOCK_TREE_DEF=$(PLACED_DEF) CLOCK_SPEF= > $(CHECKS_DIR)/clock_no_tree.txt 2>&1; then \
	  cat $(CHECKS_DIR)/clock_no_tree.txt; echo "the report passed a layout without a clock tree"; exit 1; fi
	cat $(CHECKS_DIR)/clock_no_tree.txt
	grep -q '^FAIL sch port registers: insertion delay' $(CHECKS_DIR)/clock_no_tree.txt
	@echo "clock-report-fails: the missing tree was found"

# SLVT share of the cells
VT_LAYOUT ?= $(FINAL_DEF)
vt-share:
	$(call need,$(VT_LAYOUT))
	python3 scripts/vt_share.py $(VT_LAYOUT) --max-percent $(SLVT_MAX_PERCENT)

vt-share-fails:
	@if python3 scripts/vt_share.py tests/cases/vt_share_slvt.v --max-percent $(SLVT_MAX_PERCENT); then \
	  echo "the check passed a netlist with 30% SLVT"; exit 1; fi
	@echo "vt-share-fails: the SLVT excess was found"

# every check that the RTL and the placed layout allow, and each one's known bad input
checks-now: xprop-rtl xprop-synth xprop-place scan-place xprop-fails scan-fails clock-report-fails vt-share-fails

.PHONY: xprop-rtl xprop-synth xprop-place xprop-final xprop-fails xprop-case scan-place scan-final scan-fails scan-case \
        clock-report clock-report-fails vt-share vt-share-fails checks-now

# netlist of the placed layout, for the equivalence check that CI runs on it
placed-netlist:
	$(call layout_netlist,$(PLACED_DEF),$(PLACED_NETLIST))

equiv-place: placed-netlist
	$(CHECK_MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_DIR=$(BUILD)/equiv/place EQUIV_REMOVE_PORTS="scan_out"
