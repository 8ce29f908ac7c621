# ---------------------------------------------------------------------------
# checks.mk  Own checks and hand-off views of the ECO 1 top
# ---------------------------------------------------------------------------
# Included by the Makefile after eco.mk. The targets read what
# eco-severity-layout and the sign-off run of signoff/fpin_top_eco1.toml
# have written, and a missing file fails them.
#
# The base's stage keys hold the absolute path of the checkout that built
# them, so a rule that reaches the base's final or view stamps from another
# checkout would redo its layout stages. Nothing here depends on those
# stamps: the ECO's own files are the prerequisites, and the hand-off's
# sub-make takes the base's stamps as old (-o).

.PHONY: checks-eco-severity handoff-eco-severity eco-severity-spares

ECO_SEVERITY_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/fpin_top_eco1
ECO_SEVERITY_CHECK_DIR    = $(BUILD_DIR)/checks_eco1
ECO_SEVERITY_HANDOFF      = $(BUILD_DIR)/handoff_eco1
ECO_SEVERITY_EDITS        = $(ECO_SEVERITY_FINAL)/edits.tsv
ECO_SEVERITY_ODB          = $(ECO_SEVERITY_RESULTS)/6_final.odb
eco_severity_signoff      = $(abspath $(ECO_SEVERITY_SIGNOFF_OUT))

# ---------------------------------------------------------------------------
# Build view
# ---------------------------------------------------------------------------
# The buffer census, decap and spare reports read a whole build folder. The
# view links the partition and the base top's folders and stage databases,
# with the files that the ECO wrote (6_1_fill, 6_final) in place of the
# base's. The synthesized netlist stays the base's, whose cells the ECO
# layout still holds; the patched synthesis serves equivalence only.
ECO_SEVERITY_VIEW         = $(ECO_SEVERITY_CHECK_DIR)/view
ECO_SEVERITY_VIEW_RESULTS = $(ECO_SEVERITY_VIEW)/fpin_top/route/results/asap7/fpin_top/base

$(ECO_SEVERITY_VIEW)/view.done: $(ECO_SEVERITY_ODB) $(ECO_SEVERITY_RESULTS)/6_1_fill.odb
	rm -rf $(ECO_SEVERITY_VIEW)
	mkdir -p $(ECO_SEVERITY_VIEW_RESULTS)
	ln -s $(PART_DIR) $(ECO_SEVERITY_VIEW)/fpin_part
	ln -s $(TOP_DIR)/results $(TOP_DIR)/synth $(ECO_SEVERITY_VIEW)/fpin_top/
	ln -s $(TOP_ROUTE_RESULTS)/* $(ECO_SEVERITY_VIEW_RESULTS)/
	ln -sf $(ECO_SEVERITY_RESULTS)/* $(ECO_SEVERITY_VIEW_RESULTS)/
	@cd $(ECO_SEVERITY_VIEW_RESULTS) && for file in *; do \
		case "$$(readlink $$file)" in $(ECO_SEVERITY_RESULTS)/*) echo "view: $$file from the ECO";; esac; done
	touch $@

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------
# The checks of tools/checks.mk with every input of the top taken from the
# ECO and the partition's kept, one sub-make a check so that each runs and
# any failure fails the target. Flat timing reads the top from the sign-off
# run alone, so that a missing run fails it instead of falling back to the
# router's extraction. Scan chains are traced on the ECO's final netlist
# with the base's tree stage log, since the ECO orders no chain.
# The buffer census compares the base's stage databases, which the ECO did
# not change, and judges only its final database and the loads of its cells.
# The hold drift report is left out, as the ECO has no repair stage.
ECO_SEVERITY_CHECKS = check-flat check-clock-slew check-skew check-ir-sum check-vt check-channels check-scan-top \
	check-clock-gating check-reset-rtl check-reset-netlist report-buffer-census report-decap eco-severity-spares

# The patched copy's RTL, and its benches and memory models in place of the
# project's, so that a bench patch of the ECO is read as well
eco_severity_rtl  = $(addprefix $(PROJECT_ROOT)/,$(eco_severity_files))
eco_severity_copy = $(patsubst $(PROJECT_ROOT)/tb/%,$(ECO_SEVERITY_SRC)/tb/%,$(1))

eco_severity_check_settings = CHECK_DIR=$(ECO_SEVERITY_CHECK_DIR) SIGNOFF_TOP_OUT=$(eco_severity_signoff) FLAT_TOP_SOURCE=signoff \
	FLAT_TOP_ODB=$(ECO_SEVERITY_ODB) SKEW_TOP_ODB=$(ECO_SEVERITY_ODB) SLEW_TOP_ODB=$(ECO_SEVERITY_ODB) \
	CHECK_TOP_LAYOUT=$(ECO_SEVERITY_FINAL)/fpin_top.def IR_TOP_REPORT=$(eco_severity_signoff)/report.json \
	SCAN_TOP_NETLIST=$(ECO_SEVERITY_FINAL)/fpin_top.v SCAN_TOP_LOG=$(TOP_ROUTE_DIR)/logs/asap7/fpin_top/base/4_1_cts.log \
	RESET_RTL='$(eco_severity_rtl)' GATING_RTL='$(eco_severity_rtl)' RESET_TOP_NETLIST=$(ECO_SEVERITY_NET) \
	RESET_BENCH='$(call eco_severity_copy,$(RESET_BENCH))' GATING_BENCH='$(call eco_severity_copy,$(GATING_BENCH))' \
	CHECK_MACRO_MODELS='$(call eco_severity_copy,$(CHECK_MACRO_MODELS))' \
	CENSUS_BUILD=$(ECO_SEVERITY_VIEW) DECAP_BUILD=$(ECO_SEVERITY_VIEW) SPARES_BUILD=$(ECO_SEVERITY_VIEW)

checks-eco-severity: $(ECO_SEVERITY_VIEW)/view.done
	$(call check_inputs,$(ECO_SEVERITY_SRC)/design.json $(ECO_SEVERITY_NET))
	@echo "ECO 1 top: $(ECO_SEVERITY_FINAL), $(ECO_SEVERITY_RESULTS), sign-off $(eco_severity_signoff)"
	@echo "patched RTL: $(words $(eco_severity_rtl)) files of $(ECO_SEVERITY_SRC)/design.json"
	@echo "view $(ECO_SEVERITY_VIEW), final database of the top $$(readlink $(ECO_SEVERITY_VIEW_RESULTS)/6_final.odb)"
	@passed=; failed=; for check in $(ECO_SEVERITY_CHECKS); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check $(eco_severity_check_settings); then passed="$$passed $$check"; \
		else failed="$$failed $$check"; fi; \
	done; \
	echo "ECO 1 checks passed:$${passed:- none}"; echo "ECO 1 checks failed:$${failed:- none}"; [ -z "$$failed" ]

# The top's spares against the base's list, with the spares that the edit
# list takes counted as used. The partition's run would read the top's edit
# list as its own, so it is left to the base's checks.
eco-severity-spares:
	$(call check_inputs,$(call spares_odb,fpin_top) $(call spares_list,fpin_top) $(ECO_SEVERITY_EDITS))
	@mkdir -p $(SPARES_DIR)
	@failed=0; SPARES_USED=$(ECO_SEVERITY_EDITS) \
		$(call spares_one,fpin_top,$(call spares_list,fpin_top),$(SPARES_DIR)/fpin_top.rpt) exit $$failed

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# flow/handoff.mk on the ECO's layout, parasitics and sign-off run, into a
# folder of its own. With the base's stamps taken as old, the copies and
# views no longer follow the layout, so the folder is cleared whenever the
# ECO's layout is newer than it.
eco_severity_handoff_layout = $(addprefix $(ECO_SEVERITY_FINAL)/,fpin_top.gds fpin_top.v) \
	$(ECO_SEVERITY_ODB) $(ECO_SEVERITY_RESULTS)/6_final.spef

$(ECO_SEVERITY_DIR)/handoff.done: $(eco_severity_handoff_layout)
	rm -rf $(ECO_SEVERITY_HANDOFF)
	touch $@

handoff-eco-severity: $(ECO_SEVERITY_DIR)/handoff.done
	$(MAKE) --no-print-directory handoff handoff-signoff HANDOFF_DIR=$(ECO_SEVERITY_HANDOFF) \
		TOP_ROUTE_RESULTS=$(ECO_SEVERITY_RESULTS) TOP_FINAL=$(ECO_SEVERITY_FINAL) \
		SIGNOFF_TOP_OUT=$(eco_severity_signoff) CHECK_DIR=$(ECO_SEVERITY_CHECK_DIR) \
		HANDOFF_SDC_DIR=$(ECO_SEVERITY_CHECK_DIR)/handoff_sdc \
		-o $(TOP_ROUTE_DIR)/final.done -o $(PART_ROUTE_DIR)/final.done -o $(PART_ROUTE_DIR)/views.done

# ---------------------------------------------------------------------------
# Slack at the edited endpoints
# ---------------------------------------------------------------------------
# The descriptor FIFO's entries of the severity byte, whose data inputs the
# edits feed, from the base's and the ECO's sign-off runs
.PHONY: report-eco-severity-slacks
ECO_SEVERITY_ENDPOINTS = u_desc_fifo\.g_entry\[\d+\]\.(held\[(?:8[89]|9[0-5])\])\$$

report-eco-severity-slacks:
	@mkdir -p $(ECO_SEVERITY_CHECK_DIR)
	$(PYTHON) $(PROJECT_ROOT)/scripts/endpoint_slacks.py --before $(SIGNOFF_TOP_OUT) --after $(eco_severity_signoff) \
		--endpoints '$(ECO_SEVERITY_ENDPOINTS)' --corners SS FF > $(ECO_SEVERITY_CHECK_DIR)/endpoint_slacks.txt
	@cat $(ECO_SEVERITY_CHECK_DIR)/endpoint_slacks.txt
