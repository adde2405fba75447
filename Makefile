TOP := velella_rp
BUILD := build
CONFIG := signoff/$(TOP).toml

# build is a link to a cache on the development machines and a plain folder elsewhere
$(shell mkdir -p $(BUILD))

RTL_FILES := $(shell python3 scripts/design_json.py files 2>/dev/null)
ifeq ($(RTL_FILES),)
$(warning design.json lists no RTL files)
endif

# Stages are redone when the content of their inputs changes, not their dates. The stamp holds the sums of the
# files and the words that steer the stage, and is rewritten only when those change.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1) < /dev/null && echo '$(2)'; } > $@.next || { rm -f $@.next; exit 1; }
@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

.PHONY: all signoff-ci early FORCE
all: synth

include tools/tools.mk
include flow/flow.mk
-include model/model.mk

# checks that run on every landing
signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci

early: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/early_synth

FORCE:
