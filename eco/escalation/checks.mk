# ---------------------------------------------------------------------------
# checks.mk  Own checks, hand-off and picture of ECO 2
# ---------------------------------------------------------------------------
# Included by the Makefile after eco/escalation/eco.mk. The targets read what
# eco-escalation-layout and the sign-off runs of fpin_top_deep_eco2 and
# fpin_top_deep_eco2_1g have written, and a missing file fails them. They
# take the deep outline's base and partition whatever OUTLINE says, and
# their sub-makes run with OUTLINE=deep.
#
# The base's stage keys hold the absolute path of the checkout that built
# them, so a rule that reaches the base's final or view stamps from another
# checkout would redo its layout stages. Nothing here depends on those
# stamps: the ECO's own files are the prerequisites, and the hand-off's
# sub-make takes the base's stamps as old (-o).

.PHONY: checks-eco-escalation checks-eco-escalation-1g eco-escalation-census eco-escalation-spares
.PHONY: eco-escalation-decap test-check-eco-escalation-decap
.PHONY: handoff-eco-escalation check-eco-escalation-lef test-check-eco-escalation-lef
.PHONY: check-eco-rerouted test-check-eco-rerouted report-eco-escalation-masks test-check-eco-escalation-masks
.PHONY: report-eco-escalation-slacks picture-eco-escalation

# The ECO's layout, as eco-escalation-layout writes it
ECO_ESCALATION_ROUTE      ?= $(ECO_ESCALATION_DIR)/route
ECO_ESCALATION_RESULTS    ?= $(ECO_ESCALATION_ROUTE)/results/asap7/fpin_top/base
ECO_ESCALATION_FINAL      ?= $(ECO_ESCALATION_DIR)/final
ECO_ESCALATION_ODB         = $(ECO_ESCALATION_RESULTS)/6_final.odb
ECO_ESCALATION_EDITS      ?= $(ECO_ESCALATION_FINAL)/edits.tsv
ECO_ESCALATION_NEIGHBOURS  = $(ECO_ESCALATION)/neighbours.tsv

# Sign-off runs of the ECO at both grades
ECO_ESCALATION_SIGNOFF    ?= $(BUILD_DIR)/signoff/fpin_top_deep_eco2
ECO_ESCALATION_SIGNOFF_1G ?= $(BUILD_DIR)/signoff/fpin_top_deep_eco2_1g

# The deep base top, its hand-off and the deep partition, which the ECO keeps
ECO_ESCALATION_BASE_TOP     ?= $(BUILD_DIR)/fpin_top_deep
ECO_ESCALATION_BASE_RESULTS  = $(ECO_ESCALATION_BASE_TOP)/route/results/asap7/fpin_top/base
ECO_ESCALATION_BASE_FINAL    = $(ECO_ESCALATION_BASE_TOP)/final
ECO_ESCALATION_BASE_HANDOFF ?= $(BUILD_DIR)/handoff_deep
ECO_ESCALATION_PART         ?= $(BUILD_DIR)/fpin_part_deep

# Check folder of each grade, and the ECO's hand-off beside the base's, so
# that the base's checks keep reading the base's views
ECO_ESCALATION_CHECKS  = $(BUILD_DIR)/checks_deep_eco2
ECO_ESCALATION_HANDOFF ?= $(BUILD_DIR)/handoff_deep_eco2

# Taken when this file is read, so that make -n does not run the sub-make
eco_escalation_make := $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile

# ---------------------------------------------------------------------------
# Build view
# ---------------------------------------------------------------------------
# The buffer census, decap and spare reports read a whole build folder. The
# view links the deep partition, the shared synthesized top and the deep
# base top's folders and stage databases, with the files that the ECO wrote
# (6_1_fill, 6_final and the rest) in place of the base's. The base's final
# database stays as base_6_final.odb, so that the census counts the ECO's
# cells as a stage of their own.
ECO_ESCALATION_VIEW         = $(ECO_ESCALATION_CHECKS)/view
ECO_ESCALATION_VIEW_RESULTS = $(ECO_ESCALATION_VIEW)/fpin_top_deep/route/results/asap7/fpin_top/base

$(ECO_ESCALATION_VIEW)/view.done: $(ECO_ESCALATION_ODB) $(ECO_ESCALATION_RESULTS)/6_1_fill.odb
	rm -rf $(ECO_ESCALATION_VIEW)
	mkdir -p $(ECO_ESCALATION_VIEW_RESULTS) $(ECO_ESCALATION_VIEW)/fpin_top
	ln -s $(ECO_ESCALATION_PART) $(ECO_ESCALATION_VIEW)/fpin_part_deep
	ln -s $(TOP_SYNTH_DIR)/synth $(ECO_ESCALATION_VIEW)/fpin_top/synth
	ln -s $(ECO_ESCALATION_BASE_TOP)/results $(ECO_ESCALATION_VIEW)/fpin_top_deep/results
	ln -s $(ECO_ESCALATION_BASE_RESULTS)/* $(ECO_ESCALATION_VIEW_RESULTS)/
	ln -s $(ECO_ESCALATION_BASE_RESULTS)/6_final.odb $(ECO_ESCALATION_VIEW_RESULTS)/base_6_final.odb
	ln -sf $(ECO_ESCALATION_RESULTS)/* $(ECO_ESCALATION_VIEW_RESULTS)/
	@cd $(ECO_ESCALATION_VIEW_RESULTS) && for file in *; do \
		case "$$(readlink $$file)" in $(ECO_ESCALATION_RESULTS)/*) echo "view: $$file from the ECO";; esac; done
	touch $@

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------
# The checks of tools/checks.mk at each grade as the deep outline runs them,
# with every input of the top taken from the ECO and the partition's kept,
# one sub-make a check so that each runs and any failure fails the target.
# Flat timing reads the top from the grade's sign-off run alone, so that a
# missing run fails it instead of falling back to the router's extraction.
# Port skew and flat timing count from the reference registers of the
# ECO's hand-off SDC, so handoff-eco-escalation runs first. Scan chains are
# traced on the ECO's final netlist with the base's tree stage log, since
# the ECO adds no register and orders no chain. The partition's own checks
# and the hold drift report are left to the base, as the ECO keeps the
# partition and has no repair stage.
ECO_ESCALATION_CHECK_LIST = check-flat check-clock-slew check-skew check-ir-sum check-vt check-channels check-scan-top \
	check-clock-gating check-reset-rtl check-reset-netlist eco-escalation-census eco-escalation-decap eco-escalation-spares

# The patched copy's RTL, and its benches and memory models in place of the
# project's, so that a bench patch of the ECO is read as well
eco_escalation_rtl  = $(addprefix $(PROJECT_ROOT)/,$(eco_escalation_files))
eco_escalation_copy = $(patsubst $(PROJECT_ROOT)/tb/%,$(ECO_ESCALATION_SRC)/tb/%,$(1))

# $(call eco_escalation_settings,grade)
eco_escalation_settings = OUTLINE=deep CHECK_GRADE=$(1) CHECK_DIR=$(ECO_ESCALATION_CHECKS)$(check_suffix_$(1)) \
	SIGNOFF_TOP_OUT=$(ECO_ESCALATION_SIGNOFF) SIGNOFF_TOP_1G_OUT=$(ECO_ESCALATION_SIGNOFF_1G) \
	HANDOFF_DIR=$(ECO_ESCALATION_HANDOFF) FLAT_TOP_SOURCE=signoff \
	FLAT_TOP_ODB=$(ECO_ESCALATION_ODB) SKEW_TOP_ODB=$(ECO_ESCALATION_ODB) SLEW_TOP_ODB=$(ECO_ESCALATION_ODB) \
	CHECK_TOP_LAYOUT=$(ECO_ESCALATION_FINAL)/fpin_top.def SCAN_TOP_NETLIST=$(ECO_ESCALATION_FINAL)/fpin_top.v \
	SCAN_TOP_LOG=$(ECO_ESCALATION_BASE_TOP)/route/logs/asap7/fpin_top/base/4_1_cts.log \
	RESET_RTL='$(eco_escalation_rtl)' GATING_RTL='$(eco_escalation_rtl)' RESET_TOP_NETLIST=$(ECO_ESCALATION_NET) \
	RESET_BENCH='$(call eco_escalation_copy,$(RESET_BENCH))' GATING_BENCH='$(call eco_escalation_copy,$(GATING_BENCH))' \
	CHECK_MACRO_MODELS='$(call eco_escalation_copy,$(CHECK_MACRO_MODELS))' \
	CENSUS_BUILD=$(ECO_ESCALATION_VIEW) DECAP_BUILD=$(ECO_ESCALATION_VIEW) SPARES_BUILD=$(ECO_ESCALATION_VIEW)

# Both targets in one rule, the grade taken from the target's name
eco_escalation_grade      = $(if $(filter %-1g,$@),1g,850)
eco_escalation_grade_850  = 850 MHz
eco_escalation_grade_1g   = 1 GHz
eco_escalation_grade_name = $(eco_escalation_grade_$(eco_escalation_grade))

checks-eco-escalation checks-eco-escalation-1g: $(ECO_ESCALATION_VIEW)/view.done
	$(call check_inputs,$(ECO_ESCALATION_SRC)/design.json $(ECO_ESCALATION_NET))
	@echo "ECO 2 top at $(eco_escalation_grade_name): $(ECO_ESCALATION_FINAL), $(ECO_ESCALATION_RESULTS)"
	@echo "sign-off runs $(ECO_ESCALATION_SIGNOFF) and $(ECO_ESCALATION_SIGNOFF_1G), hand-off $(ECO_ESCALATION_HANDOFF)"
	@echo "patched RTL: $(words $(eco_escalation_rtl)) files of $(ECO_ESCALATION_SRC)/design.json"
	@passed=; failed=; for check in $(ECO_ESCALATION_CHECK_LIST); do \
		echo "== $$check, $(eco_escalation_grade_name)"; \
		if $(MAKE) --no-print-directory $$check $(call eco_escalation_settings,$(eco_escalation_grade)); \
		then passed="$$passed $$check"; else failed="$$failed $$check"; fi; \
	done; \
	echo "ECO 2 checks at $(eco_escalation_grade_name) passed:$${passed:- none}"; \
	echo "ECO 2 checks at $(eco_escalation_grade_name) failed:$${failed:- none}"; [ -z "$$failed" ]

# The census over the base's stages, the base's final database and the
# ECO's after it. The partition's census is the base's.
ECO_ESCALATION_CENSUS_STAGES = $(ECO_ESCALATION)/census.stages

eco-escalation-census:
	@mkdir -p $(CENSUS_DIR)
	@$(call census_run,fpin_top,$(ECO_ESCALATION_CENSUS_STAGES),$(CENSUS_DIR)/fpin_top.tsv,$(CENSUS_DIR)/fpin_top.log) \
		|| { tail -n 20 $(CENSUS_DIR)/fpin_top.log; exit 1; }
	@sed -n '/^buffer census/,$$p' $(CENSUS_DIR)/fpin_top.log

# The decap report of both levels on the view, then the free sites beside
# each of the top's spare clusters against the base's own layout, since a
# new cell may take no site beside a cluster even where four stay free
# $(call eco_escalation_clusters,base report,ECO report)
eco_escalation_clusters = awk 'FNR == 1 { file++ } $$1 == "spare" && $$2 == "cluster" { \
		if (file == 1) { base[$$3] = $$6 + 0; next } \
		seen[$$3] = 1; \
		if (!($$3 in base)) { print "FAIL spare cluster " $$3 ": not in the base"; bad++ } \
		else if ($$6 + 0 < base[$$3]) { print "FAIL spare cluster " $$3 ": " $$6 " free sites beside it, " base[$$3] " in the base"; bad++ } \
		else kept++ } \
	END { for (cluster in base) if (!(cluster in seen)) { print "FAIL spare cluster " cluster ": not in the ECO"; bad++ } \
		if (!length(base)) { print "FAIL no spare cluster in " ARGV[1]; bad++ } \
		print "spare clusters: " kept + 0 " keep the free sites beside them, " bad + 0 " problems"; exit bad > 0 }' $(1) $(2)

eco-escalation-decap: report-decap
	$(call check_inputs,$(ECO_ESCALATION_BASE_RESULTS)/6_final.odb)
	@$(call decap_run,fpin_top,DECAP_ODB=$(ECO_ESCALATION_BASE_RESULTS)/6_final.odb,$(DECAP_DIR)/fpin_top_base.log) \
		|| { tail -n 20 $(DECAP_DIR)/fpin_top_base.log; exit 1; }
	@$(call eco_escalation_clusters,$(DECAP_DIR)/fpin_top_base.log,$(DECAP_DIR)/fpin_top.log)

# The base's own report against copies with one cluster's free sites one
# fewer and with one cluster gone, which must fail on that cluster, and
# against itself, which must pass
ECO_ESCALATION_DECAP_TEST = $(ECO_ESCALATION_CHECKS)/decap_test

test-check-eco-escalation-decap:
	$(call eco_inputs,$(ECO_ESCALATION_BASE_RESULTS)/6_final.odb)
	@rm -rf $(ECO_ESCALATION_DECAP_TEST)
	@mkdir -p $(ECO_ESCALATION_DECAP_TEST)
	$(call decap_run,fpin_top,DECAP_ODB=$(ECO_ESCALATION_BASE_RESULTS)/6_final.odb,$(ECO_ESCALATION_DECAP_TEST)/base.log) \
		|| { tail -n 20 $(ECO_ESCALATION_DECAP_TEST)/base.log; exit 1; }
	awk '!done && $$1 == "spare" && $$2 == "cluster" { sub(/ [0-9]+ free/, " " $$6 - 1 " free"); done = 1 } {print}' \
		$(ECO_ESCALATION_DECAP_TEST)/base.log > $(ECO_ESCALATION_DECAP_TEST)/taken.log
	awk '!done && $$1 == "spare" && $$2 == "cluster" { done = 1; next } {print}' $(ECO_ESCALATION_DECAP_TEST)/base.log \
		> $(ECO_ESCALATION_DECAP_TEST)/gone.log
	$(call eco_escalation_clusters,$(ECO_ESCALATION_DECAP_TEST)/base.log,$(ECO_ESCALATION_DECAP_TEST)/base.log) \
		> $(ECO_ESCALATION_DECAP_TEST)/same.txt || { cat $(ECO_ESCALATION_DECAP_TEST)/same.txt; exit 1; }
	! $(call eco_escalation_clusters,$(ECO_ESCALATION_DECAP_TEST)/base.log,$(ECO_ESCALATION_DECAP_TEST)/taken.log) \
		> $(ECO_ESCALATION_DECAP_TEST)/taken.txt
	@$(call eco_fails,$(ECO_ESCALATION_DECAP_TEST)/taken.txt,^FAIL spare cluster c00: [0-9]* free sites beside it. [0-9]* in the base$$)
	! $(call eco_escalation_clusters,$(ECO_ESCALATION_DECAP_TEST)/base.log,$(ECO_ESCALATION_DECAP_TEST)/gone.log) \
		> $(ECO_ESCALATION_DECAP_TEST)/gone.txt
	@$(call eco_fails,$(ECO_ESCALATION_DECAP_TEST)/gone.txt,^FAIL spare cluster c00: not in the ECO$$)
	@cat $(addprefix $(ECO_ESCALATION_DECAP_TEST)/,same.txt taken.txt gone.txt)
	@echo "spare cluster comparison failed on its bad inputs and passed the base, as it should"

# The top's spares against the base's list. A spare that a connect line of
# the edit list names counts as used; the edit list's other lines name no
# spare. The partition's spares are the base's.
eco-escalation-spares:
	$(call check_inputs,$(call spares_odb,fpin_top) $(call spares_list,fpin_top) $(ECO_ESCALATION_EDITS))
	@mkdir -p $(SPARES_DIR)
	awk -F '\t' '$$1 == "connect" && $$2 ~ /^spare_/ {print $$2}' $(ECO_ESCALATION_EDITS) | sort -u > $(SPARES_DIR)/used.tsv
	@failed=0; SPARES_USED=$(SPARES_DIR)/used.tsv \
		$(call spares_one,fpin_top,$(call spares_list,fpin_top),$(SPARES_DIR)/fpin_top.rpt) exit $$failed

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# flow/handoff.mk on the ECO's layout, parasitics and sign-off runs of both
# grades, into a folder of its own, then the view check of flow/
# view_check.mk on it and the comparison of its abstract with the base's.
# Each grade's SDC comparison goes to that grade's check folder, so the
# check folder is passed with the grade's suffix left to the sub-make. With
# the base's stamps taken as old, the copies and views no longer follow the
# layout, so the folder is cleared whenever the ECO's layout is newer.
eco_escalation_handoff_layout = $(addprefix $(ECO_ESCALATION_FINAL)/,fpin_top.gds fpin_top.v) \
	$(ECO_ESCALATION_ODB) $(ECO_ESCALATION_RESULTS)/6_final.spef

eco_escalation_handoff_settings = OUTLINE=deep HANDOFF_DIR=$(ECO_ESCALATION_HANDOFF) \
	TOP_ROUTE_RESULTS=$(ECO_ESCALATION_RESULTS) TOP_FINAL=$(ECO_ESCALATION_FINAL) \
	SIGNOFF_TOP_OUT=$(ECO_ESCALATION_SIGNOFF) SIGNOFF_TOP_1G_OUT=$(ECO_ESCALATION_SIGNOFF_1G) \
	'CHECK_DIR=$(ECO_ESCALATION_CHECKS)$$(CHECK_SUFFIX)' VIEW_CHECK_DIR=$(ECO_ESCALATION_CHECKS)/views

# The deep outline's stamps, and those of the folders that TOP_DIR and
# PART_DIR name when they are set by hand
eco_escalation_base_stamps = $(addprefix -o ,$(sort $(addsuffix /route/final.done,$(BUILD_DIR)/fpin_top_deep $(TOP_DIR) \
	$(BUILD_DIR)/fpin_part_deep $(PART_DIR)) $(addsuffix /route/views.done,$(BUILD_DIR)/fpin_part_deep $(PART_DIR))))

$(ECO_ESCALATION_DIR)/handoff.done: $(eco_escalation_handoff_layout)
	rm -rf $(ECO_ESCALATION_HANDOFF)
	touch $@

# handoff-signoff is spelled out, since its 1 GHz comparison runs in a
# sub-make of its own, which the -o options do not reach
handoff-eco-escalation: $(ECO_ESCALATION_DIR)/handoff.done
	@status=0; \
	$(MAKE) --no-print-directory handoff $(ECO_ESCALATION_HANDOFF)/MANIFEST.txt check-handoff-sdc \
		$(eco_escalation_handoff_settings) $(eco_escalation_base_stamps) || status=1; \
	$(MAKE) --no-print-directory check-handoff-sdc CHECK_GRADE=1g $(eco_escalation_handoff_settings) \
		$(eco_escalation_base_stamps) || status=1; \
	$(MAKE) --no-print-directory check-views $(eco_escalation_handoff_settings) || status=1; \
	$(MAKE) --no-print-directory check-eco-escalation-lef || status=1; \
	exit $$status

# The ECO changes no pin, edge or outline, so its abstract must equal the
# base's line for line, with the pin blocks in name order, since reading
# the ECO's DEF back reorders the pins (scripts/lef_pins.py). Comment
# lines, such as the writer's version, are left out.
ECO_ESCALATION_LEF_BASE ?= $(ECO_ESCALATION_BASE_HANDOFF)/fpin_top.lef
ECO_ESCALATION_LEF      ?= $(ECO_ESCALATION_HANDOFF)/fpin_top.lef
ECO_ESCALATION_LEF_DIFF ?= $(ECO_ESCALATION_CHECKS)/abstract.diff

check-eco-escalation-lef:
	$(call eco_inputs,$(ECO_ESCALATION_LEF_BASE) $(ECO_ESCALATION_LEF))
	@mkdir -p $(dir $(ECO_ESCALATION_LEF_DIFF))
	@$(PYTHON) $(PROJECT_ROOT)/scripts/lef_pins.py $(ECO_ESCALATION_LEF_BASE) > $(ECO_ESCALATION_LEF_DIFF).base || exit 1; \
	$(PYTHON) $(PROJECT_ROOT)/scripts/lef_pins.py $(ECO_ESCALATION_LEF) > $(ECO_ESCALATION_LEF_DIFF).eco || exit 1; \
	diff $(ECO_ESCALATION_LEF_DIFF).base $(ECO_ESCALATION_LEF_DIFF).eco > $(ECO_ESCALATION_LEF_DIFF); status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "abstract PASS: $(ECO_ESCALATION_LEF) equals $(ECO_ESCALATION_LEF_BASE) but for comments and pin order"; \
	elif [ $$status -eq 1 ]; then \
		head -n 20 $(ECO_ESCALATION_LEF_DIFF); \
		echo "abstract FAIL: $$(grep -c '^<' $(ECO_ESCALATION_LEF_DIFF)) lines of the base and" \
			"$$(grep -c '^>' $(ECO_ESCALATION_LEF_DIFF)) of the ECO differ, see $(ECO_ESCALATION_LEF_DIFF)"; exit 1; \
	else \
		echo "abstract FAIL: the two abstracts could not be compared"; exit 1; \
	fi

# The base's abstract with its first rectangle 1 nm wider must fail, the
# same with its first comment changed must pass, and a missing abstract
# must fail
ECO_ESCALATION_LEF_TEST = $(ECO_ESCALATION_CHECKS)/abstract_test
eco_escalation_lef_case = $(eco_escalation_make) check-eco-escalation-lef ECO_ESCALATION_LEF=$(ECO_ESCALATION_LEF_TEST)/$(1).lef \
	ECO_ESCALATION_LEF_DIFF=$(ECO_ESCALATION_LEF_TEST)/$(1).diff > $(ECO_ESCALATION_LEF_TEST)/$(1).log 2>&1

test-check-eco-escalation-lef:
	$(call eco_inputs,$(ECO_ESCALATION_LEF_BASE))
	@rm -rf $(ECO_ESCALATION_LEF_TEST)
	@mkdir -p $(ECO_ESCALATION_LEF_TEST)
	awk '!done && match($$0, /^ *RECT +[-0-9.]+ +[-0-9.]+ +/) { head = substr($$0, 1, RLENGTH); \
		tail = substr($$0, RLENGTH + 1); space = index(tail, " "); \
		$$0 = head sprintf("%.3f", substr(tail, 1, space - 1) + 0.001) substr(tail, space); done = 1 } {print}' \
		$(ECO_ESCALATION_LEF_BASE) > $(ECO_ESCALATION_LEF_TEST)/wider.lef
	awk '!done && /^#/ {$$0 = "# written again"; done = 1} {print}' $(ECO_ESCALATION_LEF_BASE) \
		> $(ECO_ESCALATION_LEF_TEST)/comment.lef
	$(PYTHON) $(PROJECT_ROOT)/tests/cases/lef_pins_moved.py $(ECO_ESCALATION_LEF_BASE) $(ECO_ESCALATION_LEF_TEST)/moved.lef
	! $(call eco_escalation_lef_case,wider)
	@$(call eco_fails,$(ECO_ESCALATION_LEF_TEST)/wider.log,^abstract FAIL: 1 lines of the base and 1 of the ECO differ)
	$(call eco_escalation_lef_case,comment) || { cat $(ECO_ESCALATION_LEF_TEST)/comment.log; exit 1; }
	@$(call eco_fails,$(ECO_ESCALATION_LEF_TEST)/comment.log,^abstract PASS)
	$(call eco_escalation_lef_case,moved) || { cat $(ECO_ESCALATION_LEF_TEST)/moved.log; exit 1; }
	@$(call eco_fails,$(ECO_ESCALATION_LEF_TEST)/moved.log,^abstract PASS)
	! $(call eco_escalation_lef_case,missing)
	@$(call eco_fails,$(ECO_ESCALATION_LEF_TEST)/missing.log,missing input: .*missing.lef)
	@grep -h '^[<>]\|abstract\|missing' $(addprefix $(ECO_ESCALATION_LEF_TEST)/,wider.log comment.log moved.log missing.log)
	@echo "abstract comparison failed on its bad inputs and passed the comment and the moved pin, as it should"

# ---------------------------------------------------------------------------
# Rerouted nets
# ---------------------------------------------------------------------------
# Every net whose routed wiring differs between the base's final DEF and the
# ECO's, or that only one of them holds. A net may change when the edit list
# names it, when a reconnected pin or a removed cell's pin leaves it, or
# when the neighbour list names it with a reason. A clock net may not
# change at all. The count is the figure that the nets_rerouted goal of the
# sign-off configurations is set from.
ECO_REROUTED_BASE  ?= $(ECO_ESCALATION_BASE_FINAL)/fpin_top.def
ECO_REROUTED_ECO   ?= $(ECO_ESCALATION_FINAL)/fpin_top.def
ECO_REROUTED_EDITS ?= $(ECO_ESCALATION_EDITS)
ECO_REROUTED_DIR    = $(ECO_ESCALATION_CHECKS)/rerouted

# $(call eco_rerouted,base,eco,edit list,neighbours,net list,report)
eco_rerouted = $(PYTHON) $(PROJECT_ROOT)/scripts/eco_rerouted.py --base $(1) --eco $(2) --edits $(3) --neighbours $(4) \
	--list $(5) > $(6) 2>&1

check-eco-rerouted:
	$(call eco_inputs,$(ECO_REROUTED_BASE) $(ECO_REROUTED_ECO) $(ECO_REROUTED_EDITS) $(ECO_ESCALATION_NEIGHBOURS))
	@mkdir -p $(ECO_REROUTED_DIR)
	@$(call eco_rerouted,$(ECO_REROUTED_BASE),$(ECO_REROUTED_ECO),$(ECO_REROUTED_EDITS),$(ECO_ESCALATION_NEIGHBOURS),\
		$(ECO_REROUTED_DIR)/nets.tsv,$(ECO_REROUTED_DIR)/report.txt); status=$$?; \
	cat $(ECO_REROUTED_DIR)/report.txt; exit $$status

# A copy of the base's DEF in which one wire segment of five nets moves by
# one unit: a net that the case's edit list connects, a net of the cell
# that it removes, a net of its neighbour list, an untouched net and a
# clock net. The last two must fail by name and the first three pass. A
# second copy, in which the connected net has lost its wiring, must fail
# on that net as open. The base against itself must pass with no net, and
# an edit list line with a field missing and a missing neighbour list must
# stop the check.
ECO_REROUTED_TEST = $(ECO_REROUTED_DIR)/test

# $(call eco_rerouted_case,eco,edit list,neighbours,name)
eco_rerouted_case = $(call eco_rerouted,$(ECO_REROUTED_BASE),$(1),$(2),$(3),$(ECO_REROUTED_TEST)/$(strip $(4)).tsv,\
	$(ECO_REROUTED_TEST)/$(strip $(4)).log)

test-check-eco-rerouted:
	$(call eco_inputs,$(ECO_REROUTED_BASE))
	@rm -rf $(ECO_REROUTED_TEST)
	@mkdir -p $(ECO_REROUTED_TEST)
	$(PYTHON) $(ECO_CHECK_CASES)/eco_rerouted_case.py $(ECO_REROUTED_BASE) $(ECO_REROUTED_TEST)/moved.def \
		--edits $(ECO_REROUTED_TEST)/edits.tsv --neighbours $(ECO_REROUTED_TEST)/neighbours.tsv \
		--open $(ECO_REROUTED_TEST)/open.def --nets $(ECO_REROUTED_TEST)/nets.tsv
	$(call eco_rerouted_case,$(ECO_REROUTED_BASE),$(ECO_REROUTED_TEST)/edits.tsv,$(ECO_REROUTED_TEST)/neighbours.tsv,same) \
		|| { cat $(ECO_REROUTED_TEST)/same.log; exit 1; }
	@$(call eco_fails,$(ECO_REROUTED_TEST)/same.log,^rerouted nets PASS: 0 nets)
	! $(call eco_rerouted_case,$(ECO_REROUTED_TEST)/moved.def,$(ECO_REROUTED_TEST)/edits.tsv,\
		$(ECO_REROUTED_TEST)/neighbours.tsv,moved)
	@read untouched clock connected < $(ECO_REROUTED_TEST)/nets.tsv; \
		grep -q "^FAIL $$untouched: changed, not in the edit list" $(ECO_REROUTED_TEST)/moved.log && \
		grep -q "^FAIL $$clock: changed, clock net\$$" $(ECO_REROUTED_TEST)/moved.log || \
		{ cat $(ECO_REROUTED_TEST)/moved.log; echo "$$untouched and $$clock did not fail by name"; exit 1; }
	@$(call eco_fails,$(ECO_REROUTED_TEST)/moved.log,^nets rerouted 5 (0 new. 0 gone. 5 changed): 3 allowed. 1 outside the list. 1 clock nets$$)
	@$(call eco_fails,$(ECO_REROUTED_TEST)/moved.log,^rerouted nets FAIL: 2 of 5 rerouted nets)
	! $(call eco_rerouted_case,$(ECO_REROUTED_TEST)/open.def,$(ECO_REROUTED_TEST)/edits.tsv,$(ECO_REROUTED_TEST)/neighbours.tsv,\
		open)
	@read untouched clock connected < $(ECO_REROUTED_TEST)/nets.tsv; \
		grep -q "^FAIL $$connected: [0-9]* pins and no wiring in the ECO" $(ECO_REROUTED_TEST)/open.log || \
		{ cat $(ECO_REROUTED_TEST)/open.log; echo "$$connected did not fail as open"; exit 1; }
	printf 'connect\teco2_case_cell\tA\tcase: no net\n' > $(ECO_REROUTED_TEST)/unparsed_edits.tsv
	! $(call eco_rerouted_case,$(ECO_REROUTED_BASE),$(ECO_REROUTED_TEST)/unparsed_edits.tsv,\
		$(ECO_REROUTED_TEST)/neighbours.tsv,unparsed)
	@$(call eco_fails,$(ECO_REROUTED_TEST)/unparsed.log,cannot parse .*unparsed_edits.tsv line 1: connect takes 4 fields)
	! $(call eco_rerouted_case,$(ECO_REROUTED_BASE),$(ECO_REROUTED_TEST)/edits.tsv,$(ECO_REROUTED_TEST)/missing.tsv,\
		no_neighbours)
	@$(call eco_fails,$(ECO_REROUTED_TEST)/no_neighbours.log,cannot read the neighbour list)
	@grep -h 'allowed\|FAIL\|PASS\|cannot' $(addprefix $(ECO_REROUTED_TEST)/,same.log moved.log open.log unparsed.log \
		no_neighbours.log)
	@echo "rerouted-net check failed on its bad inputs and passed the base, as it should"

# ---------------------------------------------------------------------------
# Mask changes
# ---------------------------------------------------------------------------
# The ECO's GDS against the base's, layer by layer, with the XOR area and
# the bounding area of each layer's change. The layers that the sign-off
# configurations hold (M8, M9 and the cuts V7 to V9) must not change; every
# other layer may. The bad inputs hold M5 to M9 and their cuts, whatever
# the ECO holds, since they change M6.
ECO_ESCALATION_MASKS_HOLD = M8 M9 V7 V8 V9
ECO_ESCALATION_MASKS_TEST_HOLD = M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 V9
ECO_ESCALATION_MASKS_DIR  = $(ECO_ESCALATION_CHECKS)/masks

report-eco-escalation-masks:
	$(call eco_inputs,$(ECO_ESCALATION_BASE_FINAL)/fpin_top.gds $(ECO_ESCALATION_FINAL)/fpin_top.gds)
	@mkdir -p $(ECO_ESCALATION_MASKS_DIR)
	@$(mask_xor) --base $(ECO_ESCALATION_BASE_FINAL)/fpin_top.gds --eco $(ECO_ESCALATION_FINAL)/fpin_top.gds \
		--hold $(ECO_ESCALATION_MASKS_HOLD) --tile $(ECO_MASKS_TILE) --threads $(ECO_MASKS_THREADS) \
		> $(ECO_ESCALATION_MASKS_DIR)/report.txt 2>&1; \
	status=$$?; cat $(ECO_ESCALATION_MASKS_DIR)/report.txt; \
	[ $$status -eq 0 ] && tail -n 1 $(ECO_ESCALATION_MASKS_DIR)/report.txt | grep -q '^mask xor PASS'

# The small cases of the mask XOR under held layers: a base-layer shape, a
# label moved and an M6 strap must fail on M6 alone, the new M2 wire must
# pass, and a held name that the kit lacks must stop the run
ECO_ESCALATION_MASKS_TEST = $(ECO_ESCALATION_MASKS_DIR)/test
# $(call eco_escalation_masks_case,layout,held layers,log)
eco_escalation_masks_case = $(mask_xor) --base $(ECO_ESCALATION_MASKS_TEST)/base.gds --eco $(ECO_ESCALATION_MASKS_TEST)/$(1).gds \
	--hold $(2) --tile 2 --threads 2 > $(ECO_ESCALATION_MASKS_TEST)/$(3).log 2>&1

test-check-eco-escalation-masks:
	@rm -rf $(ECO_ESCALATION_MASKS_TEST)
	@mkdir -p $(ECO_ESCALATION_MASKS_TEST)
	$(LAYOUT_PYTHON) $(ECO_CHECK_CASES)/mask_xor_cases.py $(ECO_ESCALATION_MASKS_TEST)
	! $(call eco_escalation_masks_case,base_layers,$(ECO_ESCALATION_MASKS_TEST_HOLD),base_layers)
	@$(call eco_fails,$(ECO_ESCALATION_MASKS_TEST)/base_layers.log,^Active .* allowed$$)
	@$(call eco_fails,$(ECO_ESCALATION_MASKS_TEST)/base_layers.log,FAIL M6 60/0: changed. a held layer)
	@$(call eco_fails,$(ECO_ESCALATION_MASKS_TEST)/base_layers.log,^mask xor FAIL on M6$$)
	$(call eco_escalation_masks_case,metal,$(ECO_ESCALATION_MASKS_TEST_HOLD),metal) || { cat $(ECO_ESCALATION_MASKS_TEST)/metal.log; exit 1; }
	@$(call eco_fails,$(ECO_ESCALATION_MASKS_TEST)/metal.log,^mask xor PASS: differences on layers not held. M2. V1$$)
	! $(call eco_escalation_masks_case,metal,M5 M10,unknown_layer)
	@$(call eco_fails,$(ECO_ESCALATION_MASKS_TEST)/unknown_layer.log,held layer M10 is not a layer of the kit)
	@grep -h '^Active\|^M6\|^M2 \|FAIL\|PASS\|kit' $(addprefix $(ECO_ESCALATION_MASKS_TEST)/,base_layers.log metal.log \
		unknown_layer.log)
	@echo "mask XOR under held layers failed on its bad inputs and passed the metal change, as it should"

# ---------------------------------------------------------------------------
# Slack at the patched registers
# ---------------------------------------------------------------------------
# The pacing write data, build mask and suppress registers of u_lookup,
# whose data inputs the patch feeds. Each grade's functional constraints at
# the slow and fast corners, on the base's final database and the router's
# parasitics, then on the ECO's, with the partitions timed by their views.
ECO_ESCALATION_REGISTERS = pacing_wdata u_lookup.pacing_wdata* build_mask u_lookup.build_mask* \
	suppress_add u_lookup.suppress_add*
ECO_ESCALATION_SLACKS_DIR = $(ECO_ESCALATION_CHECKS)/register_slacks

# $(call eco_escalation_slacks_run,results folder,grade,corner,table,more settings)
eco_escalation_slacks_run = SLACK_LABEL='$(eco_escalation_grade_$(2)) $(3) corner' SLACK_ODB=$(1)/6_final.odb \
	SLACK_SPEF=$(1)/6_final.spef SLACK_SDC=$(PROJECT_ROOT)/constraints/fpin_top_func$(check_suffix_$(2)).sdc \
	SLACK_LIBS='$(call handoff_corner_libs,$(3)) $(TOP_MACRO_LIBS) $(ECO_ESCALATION_PART)/final/fpin_part_$(3).lib' \
	SLACK_GROUPS='$(ECO_ESCALATION_REGISTERS)' SLACK_PIN=D SLACK_TSV=$(strip $(4)) $(5) \
	$(call layout_script,$(PROJECT_ROOT)/scripts/register_slacks.tcl,$(strip $(4:.tsv=.log))) \
	|| { tail -n 20 $(strip $(4:.tsv=.log)); exit 1; }

# $(call eco_escalation_slacks_one,grade,corner): the base, then the ECO
# against it
eco_escalation_slacks_one = \
	$(call eco_escalation_slacks_run,$(ECO_ESCALATION_BASE_RESULTS),$(1),$(2),$(ECO_ESCALATION_SLACKS_DIR)/base_$(1)_$(2).tsv); \
	$(call eco_escalation_slacks_run,$(ECO_ESCALATION_RESULTS),$(1),$(2),$(ECO_ESCALATION_SLACKS_DIR)/eco_$(1)_$(2).tsv,\
		SLACK_BEFORE=$(ECO_ESCALATION_SLACKS_DIR)/base_$(1)_$(2).tsv); \
	sed -n '/^register slacks/,$$p' $(ECO_ESCALATION_SLACKS_DIR)/eco_$(1)_$(2).log >> $(ECO_ESCALATION_SLACKS_DIR)/report.txt;

report-eco-escalation-slacks:
	$(call eco_inputs,$(addprefix $(ECO_ESCALATION_BASE_RESULTS)/,6_final.odb 6_final.spef) \
		$(addprefix $(ECO_ESCALATION_RESULTS)/,6_final.odb 6_final.spef) \
		$(foreach corner,slow fast,$(ECO_ESCALATION_PART)/final/fpin_part_$(corner).lib))
	@rm -rf $(ECO_ESCALATION_SLACKS_DIR)
	@mkdir -p $(ECO_ESCALATION_SLACKS_DIR)
	@$(foreach grade,850 1g,$(foreach corner,slow fast,$(call eco_escalation_slacks_one,$(grade),$(corner))))
	@cat $(ECO_ESCALATION_SLACKS_DIR)/report.txt

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
# The whole die with the new cells of the edit list and the rerouted nets
# of check-eco-rerouted marked and other wiring hidden, so that the macros
# under the routing show, and a close picture of the new cells
ECO_PICTURE_DEF   ?= $(ECO_ESCALATION_FINAL)/fpin_top.def
ECO_PICTURE_EDITS ?= $(ECO_ESCALATION_EDITS)
ECO_PICTURE_NETS  ?= $(ECO_REROUTED_DIR)/nets.tsv
ECO_PICTURE_PNG   ?= $(ECO_ESCALATION_FINAL)/fpin_top_eco2.png
eco_picture_lefs   = $(TOP_MACRO_LEFS) $(ECO_ESCALATION_PART)/final/fpin_part.lef

picture-eco-escalation:
	$(call eco_inputs,$(ECO_PICTURE_DEF) $(ECO_PICTURE_EDITS) $(ECO_PICTURE_NETS) $(eco_picture_lefs))
	cd $(dir $(ECO_PICTURE_PNG)) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(ECO_PICTURE_DEF) \
		PICTURE_LEFS='$(eco_picture_lefs)' PICTURE_EDITS=$(ECO_PICTURE_EDITS) PICTURE_NETS=$(ECO_PICTURE_NETS) \
		PICTURE_RESOLUTION=0.2 PICTURE_JOIN_UM=5 PICTURE_PNG=$(ECO_PICTURE_PNG) \
		PICTURE_CLOSE_PNG=$(ECO_PICTURE_PNG:.png=_close.png) PICTURE_MARGIN_UM=3 PICTURE_CLOSE_RESOLUTION=0.05 \
		openroad -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_ROOT)/flow/eco_picture.tcl \
		> $(ECO_PICTURE_PNG:.png=.log) 2>&1 || { tail -n 20 $(ECO_PICTURE_PNG:.png=.log); exit 1; }
	@grep '^picture' $(ECO_PICTURE_PNG:.png=.log)
	@ls -l $(ECO_PICTURE_PNG) $(ECO_PICTURE_PNG:.png=_close.png)

test-checks: test-check-eco-rerouted test-check-eco-escalation-lef test-check-eco-escalation-masks \
	test-check-eco-escalation-decap
