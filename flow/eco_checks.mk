# ---------------------------------------------------------------------------
# eco_checks.mk  Own checks of a metal-only ECO on the base layout
# ---------------------------------------------------------------------------
# Included by the Makefile after the other fragments, whose build folders
# it uses.

.PHONY: eco-base-digest check-eco-base test-check-eco-base check-eco-masks test-check-eco-masks
.PHONY: test-check-eco-rule-check test-check-spares-edit-list

# The layout scripts need the layout database module, which the machine's
# Python of the EDA tools carries, so that one is taken where the environment
# names it.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

KIT_LAYERS      = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ECO_CHECK_DIR   = $(BUILD_DIR)/checks$(OUTLINE_SUFFIX)
ECO_CHECK_CASES = $(PROJECT_ROOT)/tests/cases

# Views of the routed top, as the ECO's layout scripts read them
ECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(TOP_MACRO_LEFS) $(PART_FINAL)/fpin_part.lef

# $(call eco_inputs,files)
eco_inputs = @for file in $(1); do [ -f "$$file" ] || { echo "missing input: $$file" >&2; exit 1; }; done

# $(call eco_fails,log,message): a bad input must fail with its own message
eco_fails = grep -q '$(2)' $(1) || { cat $(1); echo "the bad input did not fail as it should, see $(1)"; exit 1; }

# ---------------------------------------------------------------------------
# Base layer digest
# ---------------------------------------------------------------------------
# The final layouts of both levels, digested layer by layer, from the last
# release build: the row outline's in eco/base, the deep outline's in
# eco/base_deep. The committed files pin the base that a metal ECO must
# leave alone.
ECO_BASE_DIR    = $(PROJECT_ROOT)/eco/base$(OUTLINE_SUFFIX)
ECO_BASE_LEVELS = fpin_part fpin_top
eco_base_gds    = $(BUILD_DIR)/$(1)$(OUTLINE_SUFFIX)/final/$(1).gds

layout_digest = $(LAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/layout_digest.py $(addprefix --layers ,$(KIT_LAYERS))

eco-base-digest:
	$(call eco_inputs,$(foreach level,$(ECO_BASE_LEVELS),$(call eco_base_gds,$(level))))
	@mkdir -p $(ECO_BASE_DIR)
	$(foreach level,$(ECO_BASE_LEVELS),\
		$(layout_digest) $(call eco_base_gds,$(level)) --level $(level) --write $(ECO_BASE_DIR)/$(level).tsv || exit 1;)

check-eco-base:
	$(call eco_inputs,$(foreach level,$(ECO_BASE_LEVELS),$(call eco_base_gds,$(level)) $(ECO_BASE_DIR)/$(level).tsv))
	@failed=0; $(foreach level,$(ECO_BASE_LEVELS),\
		$(layout_digest) $(call eco_base_gds,$(level)) --level $(level) --check $(ECO_BASE_DIR)/$(level).tsv || failed=1;) \
	exit $$failed

# A tiny layout as reference, and copies with one inverter moved by one
# database unit, one filler swapped for its other Vt flavour and one via
# more, each of which must fail on the layers it touches alone. The same
# layout under other cell names and in another order must pass. The
# reference itself with a layer dropped and one added, and with a count
# that is not a number, must fail too.
ECO_BASE_TEST = $(ECO_CHECK_DIR)/eco_base/test
eco_base_case = $(layout_digest) $(ECO_BASE_TEST)/$(1).gds --level tiny_top --check $(ECO_BASE_TEST)/$(2).tsv \
	> $(ECO_BASE_TEST)/$(1)_$(2).log 2>&1

test-check-eco-base:
	@rm -rf $(ECO_BASE_TEST)
	@mkdir -p $(ECO_BASE_TEST)
	$(LAYOUT_PYTHON) $(ECO_CHECK_CASES)/layout_digest_cases.py $(ECO_BASE_TEST)
	$(layout_digest) $(ECO_BASE_TEST)/base.gds --level tiny_top --write $(ECO_BASE_TEST)/base.tsv
	$(call eco_base_case,renamed,base)
	! $(call eco_base_case,moved,base)
	@$(call eco_fails,$(ECO_BASE_TEST)/moved_base.log,FAIL Active 11/0: digest differs)
	@$(call eco_fails,$(ECO_BASE_TEST)/moved_base.log,FAIL Gate 7/0: digest differs)
	@$(call eco_fails,$(ECO_BASE_TEST)/moved_base.log,FAIL M1 19/0: digest differs)
	@$(call eco_fails,$(ECO_BASE_TEST)/moved_base.log,layout digest tiny_top: FAIL. 6 layers differ)
	@! grep -q '^FAIL \(well\|M2\|V1\|SLVT\) ' $(ECO_BASE_TEST)/moved_base.log || \
		{ cat $(ECO_BASE_TEST)/moved_base.log; echo "a layer that the inverter does not touch changed"; exit 1; }
	! $(call eco_base_case,swapped,base)
	@$(call eco_fails,$(ECO_BASE_TEST)/swapped_base.log,FAIL SLVT 97/0: digest differs. shapes 1 in the reference. 2 in the layout)
	@$(call eco_fails,$(ECO_BASE_TEST)/swapped_base.log,FAIL LVT 98/0: digest differs. shapes 5 in the reference. 4 in the layout)
	@$(call eco_fails,$(ECO_BASE_TEST)/swapped_base.log,layout digest tiny_top: FAIL. 2 layers differ)
	! $(call eco_base_case,extra_via,base)
	@$(call eco_fails,$(ECO_BASE_TEST)/extra_via_base.log,FAIL V1 21/0: digest differs. shapes 2 in the reference. 3 in the layout)
	@$(call eco_fails,$(ECO_BASE_TEST)/extra_via_base.log,FAIL M1 19/0: digest differs. shapes 14 in the reference. 15 in the layout)
	@$(call eco_fails,$(ECO_BASE_TEST)/extra_via_base.log,FAIL M2 20/0: digest differs. shapes 4 in the reference. 5 in the layout)
	@$(call eco_fails,$(ECO_BASE_TEST)/extra_via_base.log,layout digest tiny_top: FAIL. 3 layers differ)
	sed -e '/^V1\t/d' $(ECO_BASE_TEST)/base.tsv > $(ECO_BASE_TEST)/edited.tsv
	printf 'M9\t90/0\t4\t%064d\n' 0 >> $(ECO_BASE_TEST)/edited.tsv
	! $(call eco_base_case,base,edited)
	@$(call eco_fails,$(ECO_BASE_TEST)/base_edited.log,FAIL V1 21/0: added. 2 shapes not in the reference)
	@$(call eco_fails,$(ECO_BASE_TEST)/base_edited.log,FAIL M9 90/0: missing from the layout. 4 shapes in the reference)
	sed -e 's/^\(M2\t20\/0\t\)[0-9]*/\1many/' $(ECO_BASE_TEST)/base.tsv > $(ECO_BASE_TEST)/unparsed.tsv
	! $(call eco_base_case,base,unparsed)
	@$(call eco_fails,$(ECO_BASE_TEST)/base_unparsed.log,cannot parse .*unparsed.tsv line 8)
	@grep -h 'FAIL\|PASS\|cannot' $(addprefix $(ECO_BASE_TEST)/,renamed_base.log moved_base.log swapped_base.log \
		extra_via_base.log base_edited.log base_unparsed.log)
	@echo "base layer digest failed on each of its bad inputs, as it should"

# ---------------------------------------------------------------------------
# Mask XOR
# ---------------------------------------------------------------------------
# The ECO's top against the base, layer by layer. A difference on a layer
# outside the allowed list, or a layer in one file alone, fails. The ECO's
# GDS has no default and must be given (make check-eco-masks
# ECO_MASKS_ECO=path).
ECO_MASKS_BASE    ?= $(TOP_FINAL)/fpin_top.gds
ECO_MASKS_ALLOW   ?= M1 M2 M3 M4 V1 V2 V3
ECO_MASKS_THREADS ?= $(FLOW_THREADS)
ECO_MASKS_TILE    ?= 40
ECO_MASKS_DIR      = $(ECO_CHECK_DIR)/eco_masks

mask_xor = $(LAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/mask_xor.py $(addprefix --layers ,$(KIT_LAYERS))

check-eco-masks:
	@[ -n "$(strip $(ECO_MASKS_ECO))" ] || { echo "check-eco-masks needs ECO_MASKS_ECO, the GDS of the ECO's top" >&2; exit 1; }
	$(call eco_inputs,$(ECO_MASKS_BASE) $(ECO_MASKS_ECO))
	@mkdir -p $(ECO_MASKS_DIR)
	@$(mask_xor) --base $(ECO_MASKS_BASE) --eco $(ECO_MASKS_ECO) --allow $(ECO_MASKS_ALLOW) \
		--tile $(ECO_MASKS_TILE) --threads $(ECO_MASKS_THREADS) > $(ECO_MASKS_DIR)/report.txt 2>&1; \
	status=$$?; cat $(ECO_MASKS_DIR)/report.txt; \
	[ $$status -eq 0 ] && tail -n 1 $(ECO_MASKS_DIR)/report.txt | grep -q '^mask xor PASS'

# A small base layout and three copies: an extra shape on the active layer,
# a strap on M6 and a label moved, a new M2 wire across three tile edges
# with its via, and a shape on a layer that the base lacks. Tiles of 2 um cut
# the new wire, so the merge of the tiles' parts is checked as well. The
# check itself must also refuse to run without the ECO's GDS.
ECO_MASKS_TEST       = $(ECO_MASKS_DIR)/test
ECO_MASKS_TEST_ALLOW = M1 M2 M3 M4 V1 V2 V3
# Taken when this file is read, so that make -n does not run the sub-make
eco_masks_make := $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile

eco_masks_case = $(mask_xor) --base $(ECO_MASKS_TEST)/base.gds --eco $(ECO_MASKS_TEST)/$(1).gds \
	--allow $(ECO_MASKS_TEST_ALLOW) --tile 2 --threads 2 > $(ECO_MASKS_TEST)/$(1).log 2>&1

test-check-eco-masks:
	@rm -rf $(ECO_MASKS_TEST)
	@mkdir -p $(ECO_MASKS_TEST)
	$(LAYOUT_PYTHON) $(ECO_CHECK_CASES)/mask_xor_cases.py $(ECO_MASKS_TEST)
	! $(call eco_masks_case,base_layers)
	@$(call eco_fails,$(ECO_MASKS_TEST)/base_layers.log,FAIL Active 11/0: changed. not in the allowed layers)
	@$(call eco_fails,$(ECO_MASKS_TEST)/base_layers.log,FAIL M6 60/0: changed. not in the allowed layers)
	@$(call eco_fails,$(ECO_MASKS_TEST)/base_layers.log,FAIL M2.LABEL 20/2: changed. not in the allowed layers)
	@$(call eco_fails,$(ECO_MASKS_TEST)/base_layers.log,mask xor FAIL on Active. M2.LABEL. M6$$)
	! $(call eco_masks_case,new_layer)
	@$(call eco_fails,$(ECO_MASKS_TEST)/new_layer.log,FAIL SLVT 97/0: only in the ECO layout)
	$(call eco_masks_case,metal) || { cat $(ECO_MASKS_TEST)/metal.log; exit 1; }
	@grep -q '^M2  *20/0  *1  *0.108 ' $(ECO_MASKS_TEST)/metal.log || \
		{ cat $(ECO_MASKS_TEST)/metal.log; echo "the new M2 wire is not one polygon of 0.108 um^2"; exit 1; }
	@grep -q '^mask xor PASS: differences on allowed layers only, M2, V1$$' $(ECO_MASKS_TEST)/metal.log || \
		{ cat $(ECO_MASKS_TEST)/metal.log; echo "the metal change did not pass as it should"; exit 1; }
	! $(eco_masks_make) check-eco-masks ECO_MASKS_ECO= > $(ECO_MASKS_TEST)/no_eco.log 2>&1
	@$(call eco_fails,$(ECO_MASKS_TEST)/no_eco.log,check-eco-masks needs ECO_MASKS_ECO)
	@grep -h '^Active\|^M6\|^M2\|^V1 \|FAIL\|PASS\|needs' $(addprefix $(ECO_MASKS_TEST)/,base_layers.log new_layer.log metal.log \
		no_eco.log)
	@echo "mask xor failed on its bad inputs and passed the metal change, as it should"

test-checks: test-check-eco-base test-check-eco-masks

# ---------------------------------------------------------------------------
# Rule check of a spliced layout
# ---------------------------------------------------------------------------
# The routed top's final DEF with one M2 segment of a net copied onto the
# next net of the file, a short that flow/eco_db.tcl must stop on before it
# writes a database. The target reads the DEF and the views alone and never
# reaches the layout's stage stamps.
ECO_RULE_DEF ?= $(TOP_FINAL)/fpin_top.def
ECO_RULE_TEST = $(ECO_CHECK_DIR)/eco_rule/test

test-check-eco-rule-check:
	$(call eco_inputs,$(ECO_RULE_DEF) $(ECO_LEFS))
	@rm -rf $(ECO_RULE_TEST)
	@mkdir -p $(ECO_RULE_TEST)
	$(PYTHON) $(ECO_CHECK_CASES)/eco_short_case.py $(ECO_RULE_DEF) $(ECO_RULE_TEST)/short.def --nets $(ECO_RULE_TEST)/nets.tsv
	! ECO_LEFS='$(ECO_LEFS)' ECO_DEF=$(ECO_RULE_TEST)/short.def ECO_DRC=$(ECO_RULE_TEST)/short_drc.rpt \
		ECO_ODB=$(ECO_RULE_TEST)/short.odb \
		$(call layout_script,$(PROJECT_ROOT)/flow/eco_db.tcl,$(ECO_RULE_TEST)/short_db.log)
	@$(call eco_fails,$(ECO_RULE_TEST)/short_db.log,^ECO STOP: the spliced layout has [1-9][0-9]* rule violations)
	@read owner other < $(ECO_RULE_TEST)/nets.tsv; \
		grep -A 1 '^violation type: Short' $(ECO_RULE_TEST)/short_drc.rpt | grep -w "net:$$owner" | grep -qw "net:$$other" || \
		{ echo "no short of $$owner and $$other in $(ECO_RULE_TEST)/short_drc.rpt"; exit 1; }
	@[ ! -e $(ECO_RULE_TEST)/short.odb ] || { echo "a database was written for the bad input"; exit 1; }
	@grep '^ECO STOP' $(ECO_RULE_TEST)/short_db.log
	@echo "ECO rule check stopped on its bad input, as it should"

test-checks: test-check-eco-rule-check

# ---------------------------------------------------------------------------
# Edit list of the spare report
# ---------------------------------------------------------------------------
# On the partition's own list and layout, an edit list that takes a spare
# of the list and one of a cluster that the list does not hold. The spare
# report's macros come from tools/checks.mk.
test-check-spares-edit-list:
	$(call check_inputs,$(call spares_odb,fpin_part) $(call spares_list,fpin_part))
	@mkdir -p $(SPARES_DIR)/test
	! SPARES_USED=$(ECO_CHECK_CASES)/spares_edit_list_unknown.tsv \
		$(call spares_run,fpin_part,$(call spares_list,fpin_part),$(SPARES_DIR)/test/edit_list.rpt)
	@$(call check_fails,$(SPARES_DIR)/test/edit_list.rpt,^FAIL the edit list takes spare_c40_nand2. which is not a spare of the list)
	@$(call check_fails,$(SPARES_DIR)/test/edit_list.rpt,^FAIL 1 problem$$)
	@grep -h '^edit list\|^FAIL' $(SPARES_DIR)/test/edit_list.rpt
	@echo "spare report failed on its bad edit list, as it should"

test-checks: test-check-spares-edit-list
