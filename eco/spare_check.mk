# spare cells of a routed layout against the pool's list
SPARE_CHECK_DEF ?= $(BUILD)/spare/pd/final.def
SPARE_CHECK_LIST ?= $(BUILD)/spare/spares.tsv
SPARE_CHECK_USED ?=
SPARE_CHECK_LEFS ?= $(CELL_LEFS)

# A metal-only change must leave every spare where its reference layout has it. Without a reference, each spare
# must stand within the radius of its group's planned centre.
SPARE_CHECK_REFERENCE ?=
SPARE_CHECK_RADIUS ?= 6

SPARE_CHECK_RUN = python3 scripts/spare_cells.py --list $(SPARE_CHECK_LIST) $(addprefix --lef ,$(SPARE_CHECK_LEFS)) \
  --radius $(SPARE_CHECK_RADIUS)

spare-cells:
	$(call need,$(SPARE_CHECK_DEF))
	$(call need,$(SPARE_CHECK_LIST))
	@test -n "$(SPARE_CHECK_LEFS)" || { echo "no cell LEFs are given, so the check cannot run"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/spare_cells
	$(SPARE_CHECK_RUN) --def $(SPARE_CHECK_DEF) $(if $(SPARE_CHECK_REFERENCE),--reference $(SPARE_CHECK_REFERENCE)) \
	  $(if $(SPARE_CHECK_USED),--used $(SPARE_CHECK_USED)) --report $(CHECKS_DIR)/spare_cells/report.txt

# The check must fail on copies of the good layout with one fault each, and every fault that a copy adds to
# those of the good layout in the same mode must be the case's own. The moved spare stands 6.48 um east of its
# group's planned centre, a few um from its own place, and is checked both against the reference and by radius.
SPARE_BAD := $(CHECKS_DIR)/spare_cells_bad

spare-cells-fails:
	$(call need,$(SPARE_CHECK_DEF))
	$(call need,$(SPARE_CHECK_LIST))
	@test -n "$(SPARE_CHECK_LEFS)" || { echo "no cell LEFs are given, so the check cannot run"; exit 1; }
	@mkdir -p $(SPARE_BAD)

# bad inputs
	awk -v cell=spare_g00_xor2 'FNR == NR { if ($$2 == cell) east = $$6 + 6.48; next } \
	  /^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  $$1 == "-" && $$2 == cell { for (i = 3; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") { $$(i + 2) = int(east * units); moved++ } \
	    $$0 = "    " $$0 } \
	  { print } END { exit !(east && moved == 1) }' $(SPARE_CHECK_LIST) $(SPARE_CHECK_DEF) > $(SPARE_BAD)/moved.def
	awk '$$1 == "-" && $$2 == "spare_g04_nand2_0" { changed += sub(/ NAND2x1_ASAP7_75t_L /, " NOR2x1_ASAP7_75t_L ") } \
	  { print } END { exit !(changed == 1) }' $(SPARE_CHECK_DEF) > $(SPARE_BAD)/master.def
	awk '{ removed += sub(/ \( spare_g00_ao22 B2 \)/, ""); added += sub(/\( spare_g00_flop SI \)/, "& ( spare_g00_ao22 B2 )") } \
	  { print } END { exit !(removed == 1 && added == 1) }' $(SPARE_CHECK_DEF) > $(SPARE_BAD)/untied.def
	echo spare_g03_inv > $(SPARE_BAD)/used_list.txt

# the good layout in both modes
	$(SPARE_CHECK_RUN) --def $(SPARE_CHECK_DEF) > $(SPARE_BAD)/good.txt; test $$? -le 1
	$(SPARE_CHECK_RUN) --def $(SPARE_CHECK_DEF) --reference $(SPARE_CHECK_DEF) > $(SPARE_BAD)/good_reference.txt; test $$? -le 1

# each case against the good layout's faults
	@failed=""; \
	check() { \
	  name=$$1; good=$$2; message=$$3; shift 3; \
	  $(SPARE_CHECK_RUN) "$$@" > $(SPARE_BAD)/$$name.txt; status=$$?; \
	  grep '^FAIL' $(SPARE_BAD)/$$name.txt | grep -vxF -f $$good > $(SPARE_BAD)/$$name.new; \
	  if [ $$status -ne 1 ]; then echo "$$name: the check gave exit status $$status"; return 1; fi; \
	  if ! grep -qE "^FAIL $$message" $(SPARE_BAD)/$$name.new; then echo "$$name: the check missed the fault"; return 1; fi; \
	  if grep -vE "^FAIL $$message" $(SPARE_BAD)/$$name.new; then echo "$$name: the check failed for another reason"; return 1; fi; \
	  cat $(SPARE_BAD)/$$name.new; \
	}; \
	grep '^FAIL' $(SPARE_BAD)/good.txt > $(SPARE_BAD)/good.faults; \
	grep '^FAIL' $(SPARE_BAD)/good_reference.txt > $(SPARE_BAD)/good_reference.faults; \
	check moved $(SPARE_BAD)/good_reference.faults 'spare_g00_xor2: placed at .*, the reference has it at ' \
	  --def $(SPARE_BAD)/moved.def --reference $(SPARE_CHECK_DEF) || failed="$$failed moved"; \
	check moved_radius $(SPARE_BAD)/good.faults 'spare_g00_xor2: [0-9.]+ um from the planned centre of group 00 ' \
	  --def $(SPARE_BAD)/moved.def || failed="$$failed moved_radius"; \
	check master $(SPARE_BAD)/good_reference.faults 'spare_g04_nand2_0: is NOR2x1_ASAP7_75t_L, the (list|reference) has NAND2x1_ASAP7_75t_L$$' \
	  --def $(SPARE_BAD)/master.def --reference $(SPARE_CHECK_DEF) || failed="$$failed master"; \
	check untied $(SPARE_BAD)/good_reference.faults 'spare_g00_ao22: not listed as used, but input B2 is on .*, which no tie cell drives$$' \
	  --def $(SPARE_BAD)/untied.def --reference $(SPARE_CHECK_DEF) || failed="$$failed untied"; \
	check used $(SPARE_BAD)/good_reference.faults 'spare_g03_inv: listed as used, but not in use' \
	  --def $(SPARE_CHECK_DEF) --reference $(SPARE_CHECK_DEF) --used $(SPARE_BAD)/used_list.txt || failed="$$failed used"; \
	if [ -n "$$failed" ]; then echo "spare-cells-fails: the check did not fail as it must on:$$failed"; exit 1; fi; \
	echo "spare-cells-fails: the moved spare, the other master, the untied input and the unused spare listed as used were found"

.PHONY: spare-cells spare-cells-fails
