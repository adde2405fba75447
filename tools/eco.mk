# synthesis of an engineering change with the project's script
# arguments: output folder, RTL files, choices of the base (empty for the base itself)
ECO_SYNTH_SCRIPTS := tools/eco_synth.tcl tools/synth.tcl
ECO_SYNTH_VERSION = $(shell $(GATESYN) --version)

define run_eco_synthesis
rm -rf $(1)/$(TOP).v $(1)/stages $(1)/choices.txt
mkdir -p $(1)
ECO_LIKE=$(3) SYNTH_OUT=$(1) SYNTH_UNITS=0 SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(2)" SYNTH_SDC=constraints/func.sdc \
SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) MQ_DEPTH=$(MQ_DEPTH) TMPDIR=/tmp \
  $(GATESYN) --run-record $(1)/run.json tools/eco_synth.tcl > $(1)/synth.log 2>&1 || { tail -n 20 $(1)/synth.log; exit 1; }
grep -E '^(Warning|Error)|FLOW-04[0-6]|FLOW-063' $(1)/synth.log || true
endef
