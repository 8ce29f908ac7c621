# ---------------------------------------------------------------------------
# eco.mk  ECO 1, congestion severity codes, on the release 1.3 top
# ---------------------------------------------------------------------------
# Included by the Makefile after flow/backend.mk.

.PHONY: eco-severity-src eco-severity-synth

ECO_SEVERITY       = $(PROJECT_ROOT)/eco/severity
ECO_SEVERITY_DIR   = $(BUILD_DIR)/eco/severity
ECO_SEVERITY_SRC   = $(ECO_SEVERITY_DIR)/src
ECO_SEVERITY_NET   = $(ECO_SEVERITY_DIR)/synth/fpin_top.v

# Patches in the order they apply, RTL first
ECO_SEVERITY_PATCHES = $(addprefix $(ECO_SEVERITY)/,rtl.patch model.patch tb.patch)

# The copy's folder as the sign-off configuration and the design list name it
ECO_SEVERITY_REL = $(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SEVERITY_SRC))

eco-severity-src:   $(ECO_SEVERITY_DIR)/src.done
eco-severity-synth: $(ECO_SEVERITY_DIR)/synth.done

# ---------------------------------------------------------------------------
# Patched copy of the RTL, model and testbench
# ---------------------------------------------------------------------------
# The frozen design stays as it is. Its RTL, model and bench are copied
# under build/ and the patches applied there, and the copy's design list
# names the copied files.
eco_severity_sources = $(sort $(wildcard $(PROJECT_ROOT)/rtl/* $(PROJECT_ROOT)/model/* \
	$(PROJECT_ROOT)/tb/*.* $(PROJECT_ROOT)/tb/*/*))

$(ECO_SEVERITY_DIR)/src.key: FORCE
	$(call write_key,$(eco_severity_sources) $(PROJECT_ROOT)/design.json $(ECO_SEVERITY_PATCHES) \
		$(ECO_SEVERITY)/design_list.py,$(ECO_SEVERITY_REL))

$(ECO_SEVERITY_DIR)/src.done: $(ECO_SEVERITY_DIR)/src.key
	rm -rf $(ECO_SEVERITY_SRC)
	mkdir -p $(ECO_SEVERITY_SRC)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/model $(PROJECT_ROOT)/tb $(ECO_SEVERITY_SRC)/
	for patch in $(ECO_SEVERITY_PATCHES); do \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SEVERITY_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) $(ECO_SEVERITY)/design_list.py $(PROJECT_ROOT)/design.json $(ECO_SEVERITY_REL) $(ECO_SEVERITY_SRC)/design.json
	touch $@

# ---------------------------------------------------------------------------
# Synthesis of the patched copy
# ---------------------------------------------------------------------------
# The same script, constraints, libraries and partition views as the base
# top, so that equivalence compares the layout with what the base flow
# would have made of the patched RTL.
eco_severity_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(ECO_SEVERITY_SRC)/design.json 2>/dev/null)

$(ECO_SEVERITY_DIR)/synth.key: $(ECO_SEVERITY_DIR)/src.done $(PART_DIR)/views.done FORCE
	$(call write_key,$(ECO_SEVERITY_DIR)/src.key $(PROJECT_ROOT)/tools/synth.tcl \
		$(PROJECT_ROOT)/constraints/fpin_top_func.sdc $(TOP_MACRO_LIBS) \
		$(PART_VIEWS)/fpin_part.lef $(PART_VIEWS)/fpin_part_slow.lib $(PART_VIEWS)/fpin_part_fast.lib,\
		$(FLOW_THREADS) $(shell $(SYNTH_EXE) --version))

$(ECO_SEVERITY_DIR)/synth.done: $(ECO_SEVERITY_DIR)/synth.key
	rm -rf $(ECO_SEVERITY_DIR)/synth
	mkdir -p $(ECO_SEVERITY_DIR)/synth
	cd $(PROJECT_ROOT) && BLACKBOXES=fpin_part \
		MACRO_LIBS='$(TOP_MACRO_LIBS) $(PART_VIEWS)/fpin_part_slow.lib' \
		MACRO_LEFS='$(TOP_MACRO_LEFS) $(PART_VIEWS)/fpin_part.lef' \
		$(call synthesize,fpin_top,constraints/fpin_top_func.sdc,$(ECO_SEVERITY_NET),$(ECO_SEVERITY_DIR)/synth/stages,\
		$(ECO_SEVERITY_DIR)/synth/reports,$(eco_severity_files)) > $(ECO_SEVERITY_DIR)/synth/synth.log 2>&1
	touch $@

# ---------------------------------------------------------------------------
# Register inputs that the patch changes
# ---------------------------------------------------------------------------
# Both syntheses compared by function; the edits are derived from this list
ECO_SEVERITY_CHANGED = $(ECO_SEVERITY_DIR)/changed.tsv
eco_cone_compare = $(PYTHON) $(ECO_SEVERITY)/cone_compare.py $(addprefix --lib ,$(SS_LIBS))

$(ECO_SEVERITY_CHANGED): $(ECO_SEVERITY_DIR)/synth.done $(TOP_DIR)/synth.done $(ECO_SEVERITY)/cone_compare.py
	$(eco_cone_compare) $(TOP_NETLIST) $(ECO_SEVERITY_NET) --output $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Metal-only edit of the routed base top
# ---------------------------------------------------------------------------
# The base's layer digests are checked first, so that no metal is drawn for
# a base other than the release's. The edit moves pins, the held wiring of
# each touched net is trimmed, the new branches are routed in a scratch
# layout and spliced in, and the final stage writes the reports, netlist,
# parasitics and GDS from the result. No filler or decap step runs.
.PHONY: eco-severity-layout
eco-severity-layout: $(ECO_SEVERITY_DIR)/layout.done

ECO_SEVERITY_ROUTE   = $(ECO_SEVERITY_DIR)/route
ECO_SEVERITY_RESULTS = $(ECO_SEVERITY_ROUTE)/results/asap7/fpin_top/base
ECO_SEVERITY_FINAL   = $(ECO_SEVERITY_DIR)/final
ECO_SEVERITY_WORK    = $(ECO_SEVERITY_DIR)/work

# The new branches on the lowest layers that reach
ECO_BOTTOM_LAYER = M2
ECO_TOP_LAYER    = M4

eco_scripts = $(ECO_SEVERITY)/edit.tcl $(PROJECT_ROOT)/flow/eco_wiring.py $(PROJECT_ROOT)/flow/eco_route.tcl \
	$(PROJECT_ROOT)/flow/eco_db.tcl

$(ECO_SEVERITY_DIR)/layout.key: $(ECO_SEVERITY_CHANGED) $(TOP_ROUTE_DIR)/final.done FORCE
	$(call write_key,$(TOP_ROUTE_DIR)/final.key $(ECO_SEVERITY_CHANGED) $(eco_scripts),\
		$(FLOW_THREADS) $(ECO_BOTTOM_LAYER) $(ECO_TOP_LAYER))

$(ECO_SEVERITY_DIR)/layout.done: $(ECO_SEVERITY_DIR)/layout.key
	$(MAKE) --no-print-directory check-eco-base
	rm -rf $(ECO_SEVERITY_ROUTE) $(ECO_SEVERITY_WORK) $(ECO_SEVERITY_FINAL)
	mkdir -p $(ECO_SEVERITY_RESULTS) $(ECO_SEVERITY_WORK) $(ECO_SEVERITY_FINAL)
	ECO_BASE_ODB=$(TOP_ROUTE_RESULTS)/6_final.odb ECO_CHANGED=$(ECO_SEVERITY_CHANGED) \
		ECO_EDITS=$(ECO_SEVERITY_WORK)/edits.tsv ECO_PINS=$(ECO_SEVERITY_WORK)/pins.tsv \
		ECO_EDITED_DEF=$(ECO_SEVERITY_WORK)/edited.def \
		$(call layout_script,$(ECO_SEVERITY)/edit.tcl,$(ECO_SEVERITY_WORK)/edit.log) \
		|| { tail -n 20 $(ECO_SEVERITY_WORK)/edit.log; exit 1; }
	$(PYTHON) $(PROJECT_ROOT)/flow/eco_wiring.py trim --def $(ECO_SEVERITY_WORK)/edited.def --pins $(ECO_SEVERITY_WORK)/pins.tsv \
		--output $(ECO_SEVERITY_WORK)/trimmed.def --report $(ECO_SEVERITY_WORK)/trim.tsv
	$(PYTHON) $(PROJECT_ROOT)/flow/eco_wiring.py plan --pins $(ECO_SEVERITY_WORK)/pins.tsv --output $(ECO_SEVERITY_WORK)/plan.tsv
	ECO_LEFS='$(ECO_LEFS)' ECO_TRIMMED_DEF=$(ECO_SEVERITY_WORK)/trimmed.def ECO_PLAN=$(ECO_SEVERITY_WORK)/plan.tsv \
		ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_ROUTE_DRC=$(ECO_SEVERITY_WORK)/scratch_drc.rpt \
		ECO_SCRATCH_DEF=$(ECO_SEVERITY_WORK)/scratch.def \
		$(call layout_script,$(PROJECT_ROOT)/flow/eco_route.tcl,$(ECO_SEVERITY_WORK)/route.log) \
		|| { tail -n 20 $(ECO_SEVERITY_WORK)/route.log; exit 1; }
	$(PYTHON) $(PROJECT_ROOT)/flow/eco_wiring.py splice --def $(ECO_SEVERITY_WORK)/trimmed.def \
		--scratch $(ECO_SEVERITY_WORK)/scratch.def --plan $(ECO_SEVERITY_WORK)/plan.tsv \
		--output $(ECO_SEVERITY_WORK)/eco.def --report $(ECO_SEVERITY_WORK)/splice.tsv
	ECO_LEFS='$(ECO_LEFS)' ECO_DEF=$(ECO_SEVERITY_WORK)/eco.def ECO_DRC=$(ECO_SEVERITY_WORK)/eco_drc.rpt \
		ECO_ODB=$(ECO_SEVERITY_RESULTS)/6_1_fill.odb \
		$(call layout_script,$(PROJECT_ROOT)/flow/eco_db.tcl,$(ECO_SEVERITY_WORK)/db.log) \
		|| { tail -n 20 $(ECO_SEVERITY_WORK)/db.log; exit 1; }
	cp $(TOP_ROUTE_RESULTS)/5_route.sdc $(TOP_ROUTE_RESULTS)/6_1_fill.sdc $(ECO_SEVERITY_RESULTS)/
	$(call top_backend,do-6_final.sdc do-6_report do-gds STAGE_REPORT=6_final_timing) WORK_HOME=$(ECO_SEVERITY_ROUTE)
	cp $(ECO_SEVERITY_RESULTS)/6_final.def $(ECO_SEVERITY_FINAL)/fpin_top.def
	cp $(ECO_SEVERITY_RESULTS)/6_final.gds $(ECO_SEVERITY_FINAL)/fpin_top.gds
	cp $(ECO_SEVERITY_RESULTS)/6_final.v $(ECO_SEVERITY_FINAL)/fpin_top.v
	cp $(ECO_SEVERITY_WORK)/edits.tsv $(ECO_SEVERITY_WORK)/trim.tsv $(ECO_SEVERITY_WORK)/splice.tsv $(ECO_SEVERITY_FINAL)/
	touch $@

# ---------------------------------------------------------------------------
# Pictures of the edits
# ---------------------------------------------------------------------------
# One close picture for each place where cells were edited, with the edited
# cells and the nets whose pins moved marked, other wiring hidden
.PHONY: eco-severity-picture
eco-severity-picture: $(ECO_SEVERITY_FINAL)/pictures.done

$(ECO_SEVERITY_FINAL)/pictures.done: $(ECO_SEVERITY_DIR)/layout.done $(PROJECT_ROOT)/flow/eco_picture.tcl
	rm -f $(ECO_SEVERITY_FINAL)/edit_*.png
	cd $(ECO_SEVERITY_FINAL) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_SEVERITY_FINAL)/fpin_top.def \
		PICTURE_LEFS='$(TOP_MACRO_LEFS) $(PART_FINAL)/fpin_part.lef' PICTURE_EDITS=$(ECO_SEVERITY_FINAL)/edits.tsv \
		PICTURE_MARGIN_UM=1.5 PICTURE_RESOLUTION=0.01 PICTURE_PNG=$(ECO_SEVERITY_FINAL)/edit.png \
		openroad -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_ROOT)/flow/eco_picture.tcl > $(ECO_SEVERITY_FINAL)/picture.log 2>&1
	ls $(ECO_SEVERITY_FINAL)/edit_*.png
	touch $@

# ---------------------------------------------------------------------------
# Bad input of the ECO's rule check
# ---------------------------------------------------------------------------
# The edited DEF before its stubs are cut: the moved pins still touch the
# old nets' wiring, which the rule check must stop on
.PHONY: test-eco-severity-rule-check
test-eco-severity-rule-check: $(ECO_SEVERITY_DIR)/layout.done
	@mkdir -p $(ECO_SEVERITY_WORK)/test
	! ECO_LEFS='$(ECO_LEFS)' ECO_DEF=$(ECO_SEVERITY_WORK)/edited.def ECO_DRC=$(ECO_SEVERITY_WORK)/test/edited_drc.rpt \
		ECO_ODB=$(ECO_SEVERITY_WORK)/test/edited.odb \
		$(call layout_script,$(PROJECT_ROOT)/flow/eco_db.tcl,$(ECO_SEVERITY_WORK)/test/edited_db.log)
	@$(call check_fails,$(ECO_SEVERITY_WORK)/test/edited_db.log,^ECO STOP: the spliced layout has [0-9]* rule violations)
	@grep -c 'violation type: Short' $(ECO_SEVERITY_WORK)/test/edited_drc.rpt
	@grep '^ECO STOP' $(ECO_SEVERITY_WORK)/test/edited_db.log
	@[ ! -f $(ECO_SEVERITY_WORK)/test/edited.odb ] || { echo "a database was written for the bad input"; exit 1; }
	@echo "ECO rule check stopped on its bad input, as it should"

test-checks: test-eco-severity-rule-check

# The edit script on a comparison that also names a register outside the
# descriptor FIFO, which it must refuse before any edit
.PHONY: test-eco-severity-edit
test-eco-severity-edit: $(TOP_ROUTE_DIR)/final.done
	@mkdir -p $(ECO_SEVERITY_DIR)/test_edit
	! ECO_BASE_ODB=$(TOP_ROUTE_RESULTS)/6_final.odb ECO_CHANGED=$(PROJECT_ROOT)/tests/cases/eco_changed_outside.tsv \
		ECO_EDITS=$(ECO_SEVERITY_DIR)/test_edit/edits.tsv ECO_PINS=$(ECO_SEVERITY_DIR)/test_edit/pins.tsv \
		ECO_EDITED_DEF=$(ECO_SEVERITY_DIR)/test_edit/edited.def \
		$(call layout_script,$(ECO_SEVERITY)/edit.tcl,$(ECO_SEVERITY_DIR)/test_edit/edit.log)
	@$(call check_fails,$(ECO_SEVERITY_DIR)/test_edit/edit.log,^ECO STOP: a register outside the descriptor FIFO.s entries changed: u_top_regs.time_value)
	@grep '^ECO STOP' $(ECO_SEVERITY_DIR)/test_edit/edit.log
	@[ ! -f $(ECO_SEVERITY_DIR)/test_edit/edited.def ] || { echo "an edited layout was written for the bad input"; exit 1; }
	@echo "ECO edit script stopped on its bad input, as it should"

test-checks: test-eco-severity-edit
