include tools/eco.mk

# ECO revisions, each a copy of rtl/ and tb/ with its patches applied. ECO 2 carries ECO 1, and its layout
# change is made on ECO 1's routed database. ECO 3 carries both, and its gate patch is found on ECO 2's
# netlist, but it is laid out in metal only on the spare level (eco/spare.mk).
ECO_REVISIONS := eco1 eco2 eco3
ECO_PATCHES_eco1 := eco/eco1_rounding.patch eco/eco1_bench.patch
ECO_PATCHES_eco2 := $(ECO_PATCHES_eco1) eco/eco2_cnp_precedence.patch eco/eco2_bench.patch
ECO_PREVIOUS_eco1 := base
ECO_PREVIOUS_eco2 := eco1
ECO_START_eco1 := $(PD_DIR)/final
ECO_START_eco2 := $(BUILD)/eco1/pd/final
ECO_PATCHES_eco3 := $(ECO_PATCHES_eco2) eco/eco3_target.patch eco/eco3_bench.patch
ECO_PREVIOUS_eco3 := eco2
ECO_START_eco3 := $(BUILD)/eco2/pd/final
ECO_METAL_eco3 := 1
# A change in metal only has no room for a rebuilt cone, so its search may give a changed net new readers
# of their own and build its new function from its old one.
ECO_SEARCH_eco3 := --compose

# the bench run that holds each revision's new directed case, and the failure it gives before the change
ECO_CASE_eco1 := +test=rate
ECO_CASE_MISS_eco1 := rounded cut
ECO_CASE_eco2 := +test=hazards
ECO_CASE_MISS_eco2 := did not go ahead
ECO_CASE_eco3 := +test=target
ECO_CASE_MISS_eco3 := target rate at the CNP

ECO_CELL_LIMIT := 200
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))
ECO_SOLVER := z3 -in -smt2

# The base is synthesized again for the choices that the revisions follow. Its cells and connections must be
# those of the netlist that was laid out. Only the list of wires may come out in another order.
ECO_BASE_DIR := $(BUILD)/eco_base

$(ECO_BASE_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(ECO_SYNTH_SCRIPTS) constraints/func.sdc $(SLOW_LIBS),$(TOP) $(MQ_DEPTH) $(SYNTH_EFFORT) $(ECO_SYNTH_VERSION))

$(ECO_BASE_DIR)/choices.txt: $(ECO_BASE_DIR)/inputs.sha256 $(SYNTH_NETLIST)
	$(call run_eco_synthesis,$(ECO_BASE_DIR),$(RTL_FILES),)
	grep -v '^  wire ' $(ECO_BASE_DIR)/$(TOP).v > $(ECO_BASE_DIR)/cells.v
	grep -v '^  wire ' $(SYNTH_NETLIST) > $(ECO_BASE_DIR)/laid_out_cells.v
	cmp -s $(ECO_BASE_DIR)/cells.v $(ECO_BASE_DIR)/laid_out_cells.v || { echo "the base RTL no longer gives the netlist that was laid out"; exit 1; }

# the design description of a revision with paths from its own folder, for the bench script
define eco_local_design
python3 -c 'import json, sys; text = open(sys.argv[1]).read(); print(text.replace(sys.argv[2] + "/", ""), end="")' \
  designs/$(TOP)_$(1).json $(BUILD)/$(1) > $(BUILD)/$(1)/design.json
endef

define eco_revision
ECO_RTL_$(1) = $$(addprefix $(BUILD)/$(1)/,$$(RTL_FILES))

# patched copies
$(BUILD)/$(1)/sources.sha256: FORCE
	$$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES_$(1)) designs/$(TOP)_$(1).json,$(1))

$(BUILD)/$(1)/sources.done: $(BUILD)/$(1)/sources.sha256
	rm -rf $(BUILD)/$(1)/rtl $(BUILD)/$(1)/tb $$@
	mkdir -p $(BUILD)/$(1)
	cp -r rtl tb $(BUILD)/$(1)/
	for patch in $(ECO_PATCHES_$(1)); do \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(BUILD)/$(1) -i $(CURDIR)/$$$$patch || exit 1; \
	done
	$$(call eco_local_design,$(1))
	ln -sfn $(CURDIR)/scripts $(BUILD)/$(1)/scripts
	touch $$@

# every bench run on the revision
$(BUILD)/$(1)/bench/passed: $(BUILD)/$(1)/sources.done tools/bench.sh
	rm -f $$@
	cd $(BUILD)/$(1) && TMPDIR=/tmp sh $(CURDIR)/tools/bench.sh bench
	touch $$@

# The new directed case must fail on the RTL before the change, with the revision's testbench.
$(BUILD)/$(1)/before/failed: $(BUILD)/$(1)/sources.done $(if $(filter-out base,$(ECO_PREVIOUS_$(1))),$(BUILD)/$(ECO_PREVIOUS_$(1))/sources.done) tools/bench.sh
	rm -rf $(BUILD)/$(1)/before
	mkdir -p $(BUILD)/$(1)/before
	cp -r $(BUILD)/$(1)/tb $(BUILD)/$(1)/before/
	if [ $(ECO_PREVIOUS_$(1)) = base ]; then cp -r rtl $(BUILD)/$(1)/before/; else cp -r $(BUILD)/$(ECO_PREVIOUS_$(1))/rtl $(BUILD)/$(1)/before/; fi
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] = [sys.argv[2]]; print(json.dumps(design, indent=2))' \
	  $(BUILD)/$(1)/design.json "$(ECO_CASE_$(1))" > $(BUILD)/$(1)/before/design.json
	ln -sfn $(CURDIR)/scripts $(BUILD)/$(1)/before/scripts
	cd $(BUILD)/$(1)/before && if TMPDIR=/tmp sh $(CURDIR)/tools/bench.sh bench; then echo "the new case passes before the change"; exit 1; fi
	grep -h "ERROR cycle" $(BUILD)/$(1)/before/bench/*.log | grep "$(ECO_CASE_MISS_$(1))" | head -n 4
	grep -q "$(ECO_CASE_MISS_$(1))" $(BUILD)/$(1)/before/bench/*.log
	touch $$@

# synthesis, following the base's choices
$(BUILD)/$(1)/synth/inputs.sha256: FORCE $(BUILD)/$(1)/sources.done $(ECO_BASE_DIR)/choices.txt
	$$(call content_stamp,$$(ECO_RTL_$(1)) $(ECO_SYNTH_SCRIPTS) constraints/func.sdc $(ECO_BASE_DIR)/choices.txt,$(TOP) $(MQ_DEPTH) $(SYNTH_EFFORT) $$(ECO_SYNTH_VERSION))

$(BUILD)/$(1)/synth/$(TOP).v: $(BUILD)/$(1)/synth/inputs.sha256 $(ECO_BASE_DIR)/choices.txt
	$$(call run_eco_synthesis,$(BUILD)/$(1)/synth,$$(ECO_RTL_$(1)),$(ECO_BASE_DIR)/choices.txt)

# the netlist of the routed database that the change starts from
$(BUILD)/$(1)/start.v: $(ECO_START_$(1)).def
	$$(call layout_netlist,$(ECO_START_$(1)).def,$$@)

# gates to add and pins to rewire in the layout, and the netlist that the layout will hold
$(BUILD)/$(1)/patch.txt $(BUILD)/$(1)/patched.v &: $(BUILD)/$(1)/synth/$(TOP).v $(BUILD)/$(1)/start.v scripts/eco_diff.py
	python3 scripts/eco_diff.py --old $(BUILD)/$(1)/start.v --new $(BUILD)/$(1)/synth/$(TOP).v \
	  $(addprefix --lib ,$(SLOW_LIBS)) --prefix $(1)_ --inserted 'scan_out*' --solver "$(ECO_SOLVER)" \
	  --limit $(ECO_CELL_LIMIT) $(ECO_SEARCH_$(1)) --patch $(BUILD)/$(1)/patch.txt --netlist $(BUILD)/$(1)/patched.v \
	  > $(BUILD)/$(1)/patch.log || { cat $(BUILD)/$(1)/patch.log; exit 1; }
	cat $(BUILD)/$(1)/patch.log

# that netlist proved equal to the revision's RTL, by the project's equivalence rule in a make of its own
$(BUILD)/$(1)/patch_proved: $(BUILD)/$(1)/patched.v
	rm -f $$@
	$(MAKE) --no-print-directory RTL_FILES="$$(ECO_RTL_$(1))" EQUIV_NETLIST=$(BUILD)/$(1)/patched.v \
	  EQUIV_STAGES=$(BUILD)/$(1)/synth/stages EQUIV_DIR=$(BUILD)/$(1)/equiv EQUIV_REMOVE_PORTS=scan_out \
	  $(BUILD)/$(1)/equiv/passed
	touch $$@

ifneq ($(ECO_METAL_$(1)),1)
# the change made on the routed database
$(BUILD)/$(1)/pd/final.odb $(BUILD)/$(1)/pd/final.def $(BUILD)/$(1)/pd/final.spef &: $(ECO_START_$(1)).odb \
    $(BUILD)/$(1)/patch.txt $(BUILD)/$(1)/patch_proved flow/eco.tcl flow/eco_common.tcl $(PD_COMMON) $(PD_TIMING)
	mkdir -p $(BUILD)/$(1)/pd
	PD_BUILD=$(BUILD)/$(1)/pd PD_SDC=$(PD_SDC) PD_SHIFT_SDC=$(PD_SHIFT_SDC) ECO_START=$(ECO_START_$(1)).odb \
	ECO_PATCH=$(BUILD)/$(1)/patch.txt ECO_PREFIX=$(1)_ ECO_CHAINS=$(dir $(ECO_START_$(1)))scan_chains.tsv TMPDIR=/tmp \
	  $(PNR_RUN) flow/eco.tcl > $(BUILD)/$(1)/pd/eco.log 2>&1 || { rm -f $(BUILD)/$(1)/pd/final.odb; tail -n 20 $(BUILD)/$(1)/pd/eco.log; exit 1; }
	grep -E '^(eco|worst|tns)|DRT-9910|Number of violations' $(BUILD)/$(1)/pd/eco.log | tail -n 12 || true

$(BUILD)/$(1)/pd/final.gds: $(BUILD)/$(1)/pd/final.def flow/gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/$(1)/pd/final.def -rd gds_file=$$@ \
	  > $(BUILD)/$(1)/pd/gds.log 2>&1 || { rm -f $$@; tail -n 20 $(BUILD)/$(1)/pd/gds.log; exit 1; }

# picture of the revision's layout, drawn by OpenROAD from the DEF
$(BUILD)/$(1)/pd/final.png: $(BUILD)/$(1)/pd/final.def flow/image.tcl
	PD_BUILD=$(BUILD)/$(1)/pd IMAGE_DEF=$(BUILD)/$(1)/pd/final.def IMAGE_PNG=$$@ QT_QPA_PLATFORM=offscreen TMPDIR=/tmp \
	  openroad -exit -no_splash flow/image.tcl > $(BUILD)/$(1)/pd/final_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/pd/final_image.log; exit 1; }

$(1)-layout: $(BUILD)/$(1)/pd/final.odb $(BUILD)/$(1)/pd/final.gds $(BUILD)/$(1)/pd/final.png
endif

$(1)-sources: $(BUILD)/$(1)/sources.done
$(1)-bench: $(BUILD)/$(1)/bench/passed $(BUILD)/$(1)/before/failed
$(1)-synth: $(BUILD)/$(1)/synth/$(TOP).v
$(1)-patch: $(BUILD)/$(1)/patch_proved
$(1): $(1)-bench $(1)-patch $(1)-layout

.PHONY: $(1)-sources $(1)-bench $(1)-synth $(1)-patch $(1)-layout $(1)
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

eco: $(ECO_REVISIONS)

.PHONY: eco

# New flops of a change join the clock leaf of the nearest flop on their clock and the shortest scan chain of
# that clock nearby, with hold buffers where they need them. No revision adds a flop, so a test patch adds one
# beside the last register of every chain and one on a gated leaf, and the change stage lays it out on a copy
# of the routed base.
SCAN_CASE_DIR := $(CHECKS_DIR)/eco_scan_case
SCAN_CASE_START := $(PD_DIR)/final
SCAN_CASE_CHAINS := $(PD_DIR)/scan_chains.tsv

# The base is read, never built, so that this case leaves its folder alone.
$(SCAN_CASE_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SCAN_CASE_START).odb $(SCAN_CASE_START).def $(SCAN_CASE_CHAINS) tests/cases/eco_scan_patch.tcl flow/eco.tcl flow/eco_common.tcl $(PD_COMMON) $(PD_TIMING),$(PNR_VERSION))

$(SCAN_CASE_DIR)/patch.txt: $(SCAN_CASE_DIR)/inputs.sha256
	SCAN_CASE_START=$(SCAN_CASE_START).odb SCAN_CASE_CHAINS=$(SCAN_CASE_CHAINS) SCAN_CASE_PATCH=$@ TMPDIR=/tmp \
	  $(PNR_RUN) tests/cases/eco_scan_patch.tcl > $(SCAN_CASE_DIR)/patch.log 2>&1 || { rm -f $@; tail -n 20 $(SCAN_CASE_DIR)/patch.log; exit 1; }
	tail -n 1 $(SCAN_CASE_DIR)/patch.log

$(SCAN_CASE_DIR)/pd/final.def: $(SCAN_CASE_DIR)/patch.txt
	rm -rf $(SCAN_CASE_DIR)/pd
	mkdir -p $(SCAN_CASE_DIR)/pd
	PD_BUILD=$(SCAN_CASE_DIR)/pd PD_SDC=$(PD_SDC) PD_SHIFT_SDC=$(PD_SHIFT_SDC) ECO_START=$(SCAN_CASE_START).odb \
	ECO_PATCH=$(SCAN_CASE_DIR)/patch.txt ECO_PREFIX=scan_case_ ECO_CHAINS=$(SCAN_CASE_CHAINS) TMPDIR=/tmp \
	  $(PNR_RUN) flow/eco.tcl > $(SCAN_CASE_DIR)/pd/eco.log 2>&1 || { rm -f $@; tail -n 20 $(SCAN_CASE_DIR)/pd/eco.log; exit 1; }
	grep '^eco: ' $(SCAN_CASE_DIR)/pd/eco.log
	grep 'Number of violations' $(SCAN_CASE_DIR)/pd/eco.log | tail -n 1

SCAN_CASE_NETLIST := $(SCAN_CASE_DIR)/netlists/final.v

# last register of each chain; arguments: chain list, output
define chain_ends
awk -F'\t' 'NR > 1 && $$2 + 0 >= position[$$1] {position[$$1] = $$2 + 0; name[$$1] = $$4} \
  END {for (chain in name) print chain, name[chain]}' $(1) | sort -n > $(2)
endef

# Each added flop must be listed once and clocked from a leaf net of the base, the clk chains must stay within a
# flop of each other, and every chain must still end on the register that ended it in the base. argument: chain
# list
define scan_case_chains
@awk '$$1 == "register" {print $$2}' $(SCAN_CASE_DIR)/patch.txt > $(SCAN_CASE_DIR)/added.txt
@test -s $(SCAN_CASE_DIR)/added.txt || { echo "the test patch adds no flop"; exit 1; }
@status=0; \
for flop in $$(cat $(SCAN_CASE_DIR)/added.txt); do \
  listed=$$(awk -F'\t' -v flop=$$flop '$$4 == flop' $(1) | wc -l); \
  leaf=$$(awk -v flop=$$flop '$$2 == flop {sub(/^.*\.CLK\(/, ""); sub(/\).*$$/, ""); print}' $(SCAN_CASE_NETLIST)); \
  shared=$$(grep -cF ".CLK($$leaf)" $(SCAN_CASE_NETLIST)); \
  if [ $$listed -ne 1 ]; then echo "$$flop is listed $$listed times in $(1)"; status=1; fi; \
  if [ -z "$$leaf" ] || [ $$shared -lt 2 ] || ! grep -q -- "^ *- $$leaf " $(SCAN_CASE_START).def; then \
    echo "$$flop is clocked from '$$leaf', which is no leaf of the base"; status=1; fi; \
done; \
exit $$status
@awk -F'\t' 'NR > 1 && $$3 == "clk" {length_of[$$1]++} END {low = -1; \
  for (chain in length_of) {if (low < 0 || length_of[chain] < low) low = length_of[chain]; if (length_of[chain] > high) high = length_of[chain]} \
  if (high - low > 1) {print "clk chains of " low " to " high " flops in $(1)"; exit 1}}' $(1)
@$(call chain_ends,$(SCAN_CASE_CHAINS),$(SCAN_CASE_DIR)/ends_base.txt)
@$(call chain_ends,$(1),$(SCAN_CASE_DIR)/ends_eco.txt)
@diff $(SCAN_CASE_DIR)/ends_base.txt $(SCAN_CASE_DIR)/ends_eco.txt || { echo "a chain end changed in $(1)"; exit 1; }
@echo "eco-scan-case: $$(wc -l < $(SCAN_CASE_DIR)/added.txt) added flops listed and on leaves of the base, $$(wc -l < $(SCAN_CASE_DIR)/ends_eco.txt) chain ends unchanged"
endef

# the stage's final hold slack, from its log; argument: log
define scan_case_hold
@awk '/^eco: final worst setup slack/ {slack = $$0; sub(/.*worst hold slack /, "", slack); sub(/ ps.*/, "", slack)} \
  END {if (slack == "") {print "no hold slack in $(1)"; exit 1} \
  if (slack + 0 < 0) {print "hold misses by " (-slack) " ps in $(1)"; exit 1} print "eco-scan-case: hold slack " slack " ps"}' $(1)
endef

# The stage must meet hold at the new flops, its own chain list must carry them through the shift, and scan_out
# must be known after reset.
eco-scan-case: $(SCAN_CASE_DIR)/pd/final.def $(SIM_CELLS)
	$(call scan_case_hold,$(SCAN_CASE_DIR)/pd/eco.log)
	$(call layout_netlist,$(SCAN_CASE_DIR)/pd/final.def,$(SCAN_CASE_NETLIST))
	$(call scan_shift,$(SCAN_CASE_DIR)/scan,$(SCAN_CASE_NETLIST),$(SCAN_CASE_DIR)/pd/scan_chains.tsv)
	$(call scan_case_chains,$(SCAN_CASE_DIR)/pd/scan_chains.tsv)
	$(call simulate,$(SCAN_CASE_DIR)/xprop/run.log,$(NETLIST_SIM) $(SCAN_CASE_NETLIST) tests/xprop_tb.sv,velella_rp_xprop_tb,XPROP)

# The shift must fail with the base's chain list, which lacks the added flops. The chain check must fail on that
# list, on the stage's list with the last two registers of every chain swapped, and on a netlist copy that
# clocks one added flop from a net of its own.
eco-scan-case-fails: $(SCAN_CASE_DIR)/pd/final.def $(SIM_CELLS)
	$(call layout_netlist,$(SCAN_CASE_DIR)/pd/final.def,$(SCAN_CASE_NETLIST))
	@if $(CHECK_MAKE) eco-scan-case-stale > $(SCAN_CASE_DIR)/stale.txt 2>&1; then \
	  cat $(SCAN_CASE_DIR)/stale.txt; echo "the shift passed with the base's chain list"; exit 1; fi
	grep -E 'is on no listed chain|problems in' $(SCAN_CASE_DIR)/stale.txt | tail -n 2
	grep -q '^scan_chains: scan_case_flop_[0-9]* (SDF.*) is on no listed chain' $(SCAN_CASE_DIR)/stale.txt
	@if $(CHECK_MAKE) eco-scan-case-chains SCAN_CASE_LIST=$(SCAN_CASE_CHAINS) > $(SCAN_CASE_DIR)/unlisted.txt 2>&1; then \
	  cat $(SCAN_CASE_DIR)/unlisted.txt; echo "the chain check passed the base's chain list"; exit 1; fi
	grep -m 1 'is listed 0 times' $(SCAN_CASE_DIR)/unlisted.txt
	awk -F'\t' -v OFS='\t' 'NR == FNR {if (FNR > 1 && $$2 + 0 >= last[$$1]) last[$$1] = $$2 + 0; next} \
	  FNR > 1 && $$2 + 0 == last[$$1] - 1 {$$2 = last[$$1]; print; next} FNR > 1 && $$2 + 0 == last[$$1] {$$2 = last[$$1] - 1} {print}' \
	  $(SCAN_CASE_DIR)/pd/scan_chains.tsv $(SCAN_CASE_DIR)/pd/scan_chains.tsv > $(SCAN_CASE_DIR)/ends_swapped.tsv
	@if $(CHECK_MAKE) eco-scan-case-chains SCAN_CASE_LIST=$(SCAN_CASE_DIR)/ends_swapped.tsv > $(SCAN_CASE_DIR)/swapped.txt 2>&1; then \
	  cat $(SCAN_CASE_DIR)/swapped.txt; echo "the chain check passed a list with other chain ends"; exit 1; fi
	grep 'a chain end changed' $(SCAN_CASE_DIR)/swapped.txt
	sed -E '/ scan_case_flop_16 \(/s/\.CLK\([^)]*\)/.CLK(scan_case_clock)/' $(SCAN_CASE_NETLIST) > $(SCAN_CASE_DIR)/netlists/own_clock.v
	@if $(CHECK_MAKE) eco-scan-case-chains SCAN_CASE_LIST=$(SCAN_CASE_DIR)/pd/scan_chains.tsv \
	    SCAN_CASE_NETLIST=$(SCAN_CASE_DIR)/netlists/own_clock.v > $(SCAN_CASE_DIR)/own_clock.txt 2>&1; then \
	  cat $(SCAN_CASE_DIR)/own_clock.txt; echo "the chain check passed a flop on a clock net of its own"; exit 1; fi
	grep 'no leaf of the base' $(SCAN_CASE_DIR)/own_clock.txt
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$1 == 0 && moved < 2 && $$2 + 0 > 10 {$$1 = 1; moved++} {print}' \
	  $(SCAN_CASE_DIR)/pd/scan_chains.tsv > $(SCAN_CASE_DIR)/unbalanced.tsv
	@if $(CHECK_MAKE) eco-scan-case-chains SCAN_CASE_LIST=$(SCAN_CASE_DIR)/unbalanced.tsv > $(SCAN_CASE_DIR)/unbalanced.txt 2>&1; then \
	  cat $(SCAN_CASE_DIR)/unbalanced.txt; echo "the chain check passed chains two flops apart"; exit 1; fi
	grep 'clk chains of' $(SCAN_CASE_DIR)/unbalanced.txt
	sed -E 's/^(eco: final worst setup slack .*worst hold slack ).*$$/\1-18.7 ps/' $(SCAN_CASE_DIR)/pd/eco.log > $(SCAN_CASE_DIR)/hold_miss.log
	@if $(CHECK_MAKE) eco-scan-case-hold SCAN_CASE_LOG=$(SCAN_CASE_DIR)/hold_miss.log > $(SCAN_CASE_DIR)/hold_miss.txt 2>&1; then \
	  cat $(SCAN_CASE_DIR)/hold_miss.txt; echo "the hold check passed a log with a hold miss"; exit 1; fi
	grep 'hold misses by' $(SCAN_CASE_DIR)/hold_miss.txt
	@echo "eco-scan-case-fails: the stale chain list, the changed chain ends, the new clock net, the unbalanced chains and the hold miss were found"

eco-scan-case-stale:
	$(call scan_shift,$(SCAN_CASE_DIR)/stale,$(SCAN_CASE_NETLIST),$(SCAN_CASE_CHAINS))

eco-scan-case-chains:
	$(call scan_case_chains,$(SCAN_CASE_LIST))

eco-scan-case-hold:
	$(call scan_case_hold,$(SCAN_CASE_LOG))

.PHONY: eco-scan-case eco-scan-case-fails eco-scan-case-stale eco-scan-case-chains eco-scan-case-hold
include eco/spare.mk

# Every bench run of the design and of ECO 3 (11 and 12 runs, the seeded random runs included) must reach the
# same outcome in the project's simulator and in the simulator of the sign-off bench: the same verdict, responses
# and grants per lane, timer lines and cycles. BENCH_AGREE_RUN limits both to one run.
BENCH_AGREE_BASE ?= .
BENCH_AGREE_SOURCES ?= $(BUILD)/eco3
BENCH_AGREE_RUN ?=
BENCH_AGREE_DIR ?= $(BUILD)/checks/bench_agree

bench-agree: $(BUILD)/eco3/sources.done tools/bench_agree.sh
	@failed=""; \
	echo "== the design's runs"; \
	(cd $(BENCH_AGREE_BASE) && TMPDIR=/tmp sh $(CURDIR)/tools/bench_agree.sh $(abspath $(BENCH_AGREE_DIR))/design "$(BENCH_AGREE_RUN)") \
	  || failed="$$failed design"; \
	echo "== ECO 3's runs"; \
	(cd $(BENCH_AGREE_SOURCES) && TMPDIR=/tmp sh $(CURDIR)/tools/bench_agree.sh $(abspath $(BENCH_AGREE_DIR))/eco3 "$(BENCH_AGREE_RUN)") \
	  || failed="$$failed eco3"; \
	if [ -n "$$failed" ]; then echo "bench-agree: FAIL in$$failed"; exit 1; fi; \
	echo "bench-agree: PASS, every run of both design descriptions ends alike in both simulators"

# ECO 3's target run alone, for CI
bench-agree-target: $(BUILD)/eco3/sources.done tools/bench_agree.sh
	cd $(BUILD)/eco3 && TMPDIR=/tmp sh $(CURDIR)/tools/bench_agree.sh $(abspath $(BUILD)/checks/bench_agree_target) "+test=target"

# Release 1.5's bench drew its contexts through a random helper whose results the sign-off simulator loses, so
# the check must fail on it with a difference in the summary, not with a crash or a missing line. The copy takes
# release 1.5's testbench and ECO 3 bench patch from the repository's history, because later bench changes touch
# the same lines, and then applies the ECO patches as for ECO 3.
BENCH_RELEASE := 348bac2
BENCH_AGREE_OLD := $(BUILD)/checks/bench_agree_old

$(BENCH_AGREE_OLD)/eco3/sources.done: $(ECO_SOURCES) $(ECO_PATCHES_eco3) designs/$(TOP)_eco3.json
	rm -rf $(BENCH_AGREE_OLD)/eco3 $(BENCH_AGREE_OLD)/release
	mkdir -p $(BENCH_AGREE_OLD)/eco3 $(BENCH_AGREE_OLD)/release
	cp -r rtl tb eco $(BENCH_AGREE_OLD)/release/
	git show $(BENCH_RELEASE):tb/velella_rp_tb.sv > $(BENCH_AGREE_OLD)/release/tb/velella_rp_tb.sv
	git show $(BENCH_RELEASE):eco/eco3_bench.patch > $(BENCH_AGREE_OLD)/release/eco/eco3_bench.patch
	cp -r $(BENCH_AGREE_OLD)/release/rtl $(BENCH_AGREE_OLD)/release/tb $(BENCH_AGREE_OLD)/eco3/
	for patch in $(ECO_PATCHES_eco3); do \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(BENCH_AGREE_OLD)/eco3 -i $(abspath $(BENCH_AGREE_OLD))/release/$$patch || exit 1; \
	done
	python3 -c 'import json, sys; text = open(sys.argv[1]).read(); print(text.replace(sys.argv[2] + "/", ""), end="")' \
	  designs/$(TOP)_eco3.json $(BUILD)/eco3 > $(BENCH_AGREE_OLD)/eco3/design.json
	ln -sfn $(CURDIR)/scripts $(BENCH_AGREE_OLD)/eco3/scripts
	touch $@

bench-agree-fails: $(BENCH_AGREE_OLD)/eco3/sources.done tools/bench_agree.sh
	@if grep -q 'random_source::below' $(BENCH_AGREE_OLD)/eco3/tb/velella_rp_tb.sv; then \
	  echo "the copy holds the changed bench, not release 1.5's"; exit 1; fi
	@if (cd $(BENCH_AGREE_OLD)/eco3 && TMPDIR=/tmp sh $(CURDIR)/tools/bench_agree.sh $(abspath $(BENCH_AGREE_OLD))/run "+test=target") \
	    > $(BENCH_AGREE_OLD)/check.txt 2>&1; then \
	  cat $(BENCH_AGREE_OLD)/check.txt; echo "the check passed release 1.5's bench"; exit 1; fi
	grep -E '^(simulator|sign-off):|^bench-agree:' $(BENCH_AGREE_OLD)/check.txt
	grep -q '^bench-agree: FAIL, the simulators reach different outcomes' $(BENCH_AGREE_OLD)/check.txt
	@echo "bench-agree-fails: the disagreement of release 1.5's bench was found"

.PHONY: bench-agree bench-agree-target bench-agree-fails

# The sweep-load test must fail on release 1.6's arbiter, whose pick left the timer event out of the round
# robin. The copy takes the mend back out of rtl/ and runs the design's run that holds the test.
ARBITER_CHANGE := tests/cases/arbiter_round_robin.patch
SWEEP_LOAD_RUN := +test=core_reset +then=sweep_load
SWEEP_LOAD_OLD := $(BUILD)/checks/sweep_load_old

sweep-load-fails: $(ARBITER_CHANGE) tools/bench.sh
	rm -rf $(SWEEP_LOAD_OLD)
	mkdir -p $(SWEEP_LOAD_OLD)
	cp -r rtl tb $(SWEEP_LOAD_OLD)/
	patch -R --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(SWEEP_LOAD_OLD) -i $(CURDIR)/$(ARBITER_CHANGE)
	@if grep -q 'turn_t' $(SWEEP_LOAD_OLD)/rtl/rp_arbiter.sv; then echo "the copy holds the mended arbiter"; exit 1; fi
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); assert sys.argv[2] in design["bench"]["plusargs"]; design["bench"]["plusargs"] = [sys.argv[2]]; print(json.dumps(design, indent=2))' \
	  design.json "$(SWEEP_LOAD_RUN)" > $(SWEEP_LOAD_OLD)/design.json
	ln -sfn $(CURDIR)/scripts $(SWEEP_LOAD_OLD)/scripts
	@if (cd $(SWEEP_LOAD_OLD) && TMPDIR=/tmp sh $(CURDIR)/tools/bench.sh bench) > $(SWEEP_LOAD_OLD)/check.txt 2>&1; then \
	  cat $(SWEEP_LOAD_OLD)/check.txt; echo "the sweep-load test passes on the old arbiter"; exit 1; fi
	grep -h "ERROR cycle" $(SWEEP_LOAD_OLD)/bench/*.log | grep "counter 3 rose by" | sed 's/^ERROR cycle [0-9]* ([0-9]*): //'
	test $$(grep -h "ERROR cycle" $(SWEEP_LOAD_OLD)/bench/*.log | grep -c "counter 3 rose by") -eq 8
	@echo "sweep-load-fails: all eight phases of the two lanes fall short on release 1.6's arbiter"

# the mend of the arbiter as a patch, generated from the history of the repository
arbiter-change-patch:
	{ echo "Generated by 'make arbiter-change-patch' (git diff of rtl/rp_arbiter.sv from release 1.6, commit 1206d56,"; \
	  echo "to the round robin's mend, commit c61d465). Applied in reverse by make sweep-load-fails to rebuild"; \
	  echo "release 1.6's arbiter."; echo; \
	  git diff 1206d56 c61d465 -- rtl/rp_arbiter.sv; } > $(ARBITER_CHANGE)

.PHONY: sweep-load-fails arbiter-change-patch
