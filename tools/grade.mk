# synthesis of the 1 GHz grade, from its own sources and constraints
$(GRADE_DIR)/synth/inputs.sha256: FORCE $(GRADE_DIR)/sources.done
	$(call content_stamp,$(GRADE_RTL) $(GRADE_SDC_FILES) tools/synth.tcl $(SLOW_LIBS),$(TOP) $(MQ_DEPTH) $(SYNTH_EFFORT) $(shell $(GATESYN) --version))

$(GRADE_NETLIST): $(GRADE_DIR)/synth/inputs.sha256
	rm -rf $(GRADE_DIR)/synth/$(TOP).v $(GRADE_DIR)/synth/stages
	mkdir -p $(GRADE_DIR)/synth
	SYNTH_OUT=$(GRADE_DIR)/synth SYNTH_UNITS=0 SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(GRADE_RTL)" SYNTH_SDC=$(GRADE_SDC) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) MQ_DEPTH=$(MQ_DEPTH) TMPDIR=/tmp \
	  $(GATESYN) --run-record $(GRADE_DIR)/synth/run.json tools/synth.tcl > $(GRADE_DIR)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(GRADE_DIR)/synth/synth.log; exit 1; }
	grep -E '^(Warning|Error)|FLOW-04[0-6]' $(GRADE_DIR)/synth/synth.log || true
