GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
TOOL_THREADS ?= 4

# slow corner libraries, every threshold voltage, macros last
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
               $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x34.lib

# lint
LINT_MODELS := $(wildcard tb/models/*.sv)

rtl-lint:
	$(GATESYN) lint --rules chip --top $(TOP) $(addprefix --ours ,$(LINT_MODELS)) $(RTL_FILES)

# synthesis (MQ_DEPTH empty keeps the RTL default)
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_EFFORT ?= medium
MQ_DEPTH ?=
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl

define run_synthesis
rm -rf $(1)/$(TOP).v $(1)/stages
mkdir -p $(1)
SYNTH_OUT=$(1) SYNTH_UNITS=$(2) SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) MQ_DEPTH=$(MQ_DEPTH) TMPDIR=/tmp \
  $(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -n 20 $(1)/synth.log; exit 1; }
grep -E '^(Warning|Error)|FLOW-04[0-6]' $(1)/synth.log || true
endef

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS) $(SLOW_LIBS),$(TOP) $(MQ_DEPTH) $(SYNTH_EFFORT) $(shell $(GATESYN) --version))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call run_synthesis,$(SYNTH_DIR),0)

$(SYNTH_DIR)/units/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	$(call run_synthesis,$(SYNTH_DIR)/units,1)

$(SYNTH_DIR)/cells_by_unit.txt: $(SYNTH_DIR)/units/$(TOP).v $(SYNTH_NETLIST)
	python3 scripts/cell_count.py --json $(SYNTH_DIR)/cells_by_unit.json --compare $(SYNTH_NETLIST) $< > $@
	cat $@

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cells_by_unit.txt

# equivalence of a netlist with the RTL (scan_out is left out of both once the chains are stitched)
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= $(BUILD)/equiv/synth
EQUIV_REMOVE_PORTS ?=

$(EQUIV_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(EQUIV_NETLIST) tools/equiv.sh,$(TOP) $(MQ_DEPTH) $(EQUIV_REMOVE_PORTS) $(shell $(EQCHECK) --version))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	EQUIV_TOP=$(TOP) EQUIV_SOURCES="$(RTL_FILES)" EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_THREADS=$(TOOL_THREADS) \
	EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" MQ_DEPTH=$(MQ_DEPTH) TMPDIR=/tmp \
	  sh tools/equiv.sh $(EQUIV_DIR) $(EQUIV_NETLIST) $(EQUIV_STAGES)
	touch $@

equiv: $(EQUIV_DIR)/passed

# testbench runs of design.json in the simulator
BENCH_DIR ?= $(BUILD)/bench
BENCH_INPUTS = $(RTL_FILES) $(shell python3 scripts/design_json.py bench.files) design.json tools/bench.sh

$(BENCH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(BENCH_INPUTS),$(shell $(POPPY) --version))

$(BENCH_DIR)/passed: $(BENCH_DIR)/inputs.sha256
	rm -f $@
	TMPDIR=/tmp sh tools/bench.sh $(BENCH_DIR)
	touch $@

bench: $(BENCH_DIR)/passed

.PHONY: rtl-lint synth equiv bench
