# synthesis of the compact derivative, from its own sources and constraints
$(COMPACT_DIR)/synth/inputs.sha256: FORCE $(COMPACT_DIR)/sources.done
	$(call content_stamp,$(COMPACT_RTL) $(COMPACT_SDC_FILES) tools/synth.tcl $(SLOW_LIBS),$(TOP) $(MQ_DEPTH) $(SYNTH_EFFORT) $(shell $(GATESYN) --version))

$(COMPACT_NETLIST): $(COMPACT_DIR)/synth/inputs.sha256
	rm -rf $(COMPACT_DIR)/synth/$(TOP).v $(COMPACT_DIR)/synth/stages
	mkdir -p $(COMPACT_DIR)/synth
	SYNTH_OUT=$(COMPACT_DIR)/synth SYNTH_UNITS=0 SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(COMPACT_RTL)" SYNTH_SDC=$(COMPACT_SDC) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) MQ_DEPTH=$(MQ_DEPTH) TMPDIR=/tmp \
	  $(GATESYN) --run-record $(COMPACT_DIR)/synth/run.json tools/synth.tcl > $(COMPACT_DIR)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(COMPACT_DIR)/synth/synth.log; exit 1; }
	grep -E '^(Warning|Error)|FLOW-04[0-6]' $(COMPACT_DIR)/synth/synth.log || true
