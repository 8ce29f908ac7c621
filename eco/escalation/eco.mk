# ---------------------------------------------------------------------------
# eco.mk  ECO 2, congestion escalation, on the release 1.6 deep top
# ---------------------------------------------------------------------------
# Included by the Makefile after flow/backend.mk. The layout targets run in
# a make with OUTLINE=deep; the source and synthesis targets in either.

.PHONY: eco-escalation-src eco-escalation-synth eco-escalation-changed

ECO_ESCALATION     = $(PROJECT_ROOT)/eco/escalation
ECO_ESCALATION_DIR = $(BUILD_DIR)/eco/escalation
ECO_ESCALATION_SRC = $(ECO_ESCALATION_DIR)/src
ECO_ESCALATION_NET = $(ECO_ESCALATION_DIR)/synth/fpin_top.v

# Patches in the order they apply, RTL first
ECO_ESCALATION_PATCHES = $(addprefix $(ECO_ESCALATION)/,rtl.patch model.patch tb.patch)

# The copy's folder as the sign-off configurations and the design list name it
ECO_ESCALATION_REL = $(patsubst $(PROJECT_ROOT)/%,%,$(ECO_ESCALATION_SRC))

eco-escalation-src:     $(ECO_ESCALATION_DIR)/src.done
eco-escalation-synth:   $(ECO_ESCALATION_DIR)/synth.done
eco-escalation-changed: $(ECO_ESCALATION_DIR)/changed.tsv

# ---------------------------------------------------------------------------
# Patched copy of the RTL, model and testbench
# ---------------------------------------------------------------------------
# The release 1.6 design stays as it is. Its RTL, model and bench are copied
# under build/ and the patches applied there, and the copy's design list
# names the copied files.
eco_escalation_sources = $(sort $(wildcard $(PROJECT_ROOT)/rtl/* $(PROJECT_ROOT)/model/* \
	$(PROJECT_ROOT)/tb/*.* $(PROJECT_ROOT)/tb/*/*))

$(ECO_ESCALATION_DIR)/src.key: FORCE
	$(call write_key,$(eco_escalation_sources) $(PROJECT_ROOT)/design.json $(PROJECT_ROOT)/designs/fpin_top_1g.json \
		$(ECO_ESCALATION_PATCHES) \
		$(ECO_ESCALATION)/design_list.py,$(ECO_ESCALATION_REL))

$(ECO_ESCALATION_DIR)/src.done: $(ECO_ESCALATION_DIR)/src.key
	rm -rf $(ECO_ESCALATION_SRC)
	mkdir -p $(ECO_ESCALATION_SRC)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/model $(PROJECT_ROOT)/tb $(ECO_ESCALATION_SRC)/
	for patch in $(ECO_ESCALATION_PATCHES); do \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_ESCALATION_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) $(ECO_ESCALATION)/design_list.py $(PROJECT_ROOT)/design.json $(ECO_ESCALATION_REL) $(ECO_ESCALATION_SRC)/design.json
	$(PYTHON) $(ECO_ESCALATION)/design_list.py $(PROJECT_ROOT)/designs/fpin_top_1g.json $(ECO_ESCALATION_REL) \
		$(ECO_ESCALATION_SRC)/design_1g.json
	touch $@

# ---------------------------------------------------------------------------
# Synthesis of the patched copy
# ---------------------------------------------------------------------------
# The base top's script, constraints, libraries and partition views (the row
# outline's placed partition, whose views time the one top synthesis of both
# outlines), so that equivalence compares the layout with what the base flow
# makes of the patched RTL.
ECO_ESCALATION_PART_VIEWS = $(BUILD_DIR)/fpin_part/views

eco_escalation_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(ECO_ESCALATION_SRC)/design.json 2>/dev/null)

$(ECO_ESCALATION_DIR)/synth.key: $(ECO_ESCALATION_DIR)/src.done FORCE
	$(call write_key,$(wildcard $(ECO_ESCALATION_SRC)/rtl/*) $(PROJECT_ROOT)/tools/synth.tcl \
		$(PROJECT_ROOT)/constraints/fpin_top_func.sdc $(PROJECT_ROOT)/constraints/fpin_top_func_1g.sdc $(TOP_MACRO_LIBS) \
		$(addprefix $(ECO_ESCALATION_PART_VIEWS)/,fpin_part.lef fpin_part_slow.lib fpin_part_fast.lib),\
		$(FLOW_THREADS) $(shell $(SYNTH_EXE) --version))

$(ECO_ESCALATION_DIR)/synth.done: $(ECO_ESCALATION_DIR)/synth.key
	rm -rf $(ECO_ESCALATION_DIR)/synth
	mkdir -p $(ECO_ESCALATION_DIR)/synth
	cd $(PROJECT_ROOT) && BLACKBOXES=fpin_part \
		MACRO_LIBS='$(TOP_MACRO_LIBS) $(ECO_ESCALATION_PART_VIEWS)/fpin_part_slow.lib' \
		MACRO_LEFS='$(TOP_MACRO_LEFS) $(ECO_ESCALATION_PART_VIEWS)/fpin_part.lef' \
		$(call synthesize,fpin_top,constraints/fpin_top_func_1g.sdc,$(ECO_ESCALATION_NET),$(ECO_ESCALATION_DIR)/synth/stages,\
		$(ECO_ESCALATION_DIR)/synth/reports,$(eco_escalation_files)) > $(ECO_ESCALATION_DIR)/synth/synth.log 2>&1
	touch $@

# ---------------------------------------------------------------------------
# Logic patch
# ---------------------------------------------------------------------------
# The base deep top's final netlist against the patched synthesis. The scan
# outputs are left out, since the base's chains are stitched by place.
.PHONY: eco-escalation-patch
eco-escalation-patch: $(ECO_ESCALATION_DIR)/patch.done

ECO_ESCALATION_BASE_NET = $(BUILD_DIR)/fpin_top_deep/final/fpin_top.v
ECO_ESCALATION_BASE_DEF = $(BUILD_DIR)/fpin_top_deep/final/fpin_top.def
ECO_ESCALATION_PATCH_EDITS = $(ECO_ESCALATION_DIR)/patch/edits.tsv
ECO_ESCALATION_PATTERNS = 65536

$(ECO_ESCALATION_DIR)/patch.key: $(ECO_ESCALATION_DIR)/synth.done FORCE
	$(call write_key,$(ECO_ESCALATION_DIR)/synth.key $(ECO_ESCALATION_BASE_NET) $(ECO_ESCALATION_BASE_DEF) \
		$(PROJECT_ROOT)/flow/eco_patch.py,\
		$(ECO_ESCALATION_PATTERNS))

$(ECO_ESCALATION_DIR)/patch.done: $(ECO_ESCALATION_DIR)/patch.key
	rm -rf $(ECO_ESCALATION_DIR)/patch
	mkdir -p $(ECO_ESCALATION_DIR)/patch
	$(PYTHON) $(PROJECT_ROOT)/flow/eco_patch.py --base $(ECO_ESCALATION_BASE_NET) --patched $(ECO_ESCALATION_NET) \
		--def $(ECO_ESCALATION_BASE_DEF) \
		$(addprefix --lib ,$(SS_LIBS)) --scope u_lookup. --prefix eco2_ --patterns $(ECO_ESCALATION_PATTERNS) \
		--ignore 'port scan_out\[.*\]' --output $(ECO_ESCALATION_PATCH_EDITS) --report $(ECO_ESCALATION_DIR)/patch/patch.log
	touch $@

# ---------------------------------------------------------------------------
# Patch placed and routed on the routed base deep top
# ---------------------------------------------------------------------------
# The base's layer digests are checked first, so that nothing is drawn for a
# base other than the release's. The edit step places the new cells on
# filler; the touched nets keep their wiring less the stubs to pins that
# left, the new branches and new nets are routed in a scratch layout with
# every other net held, and spliced in; the final stage writes the reports,
# netlist, parasitics and GDS.
# The deep outline's stages start from the row outline's syntheses, whose
# rules only a make of the row outline holds, so those come first
.PHONY: eco-escalation eco-escalation-layout
eco-escalation: synth-top
	$(MAKE) --no-print-directory OUTLINE=deep eco-escalation-layout

ECO_ESCALATION_ROUTE   = $(ECO_ESCALATION_DIR)/route
ECO_ESCALATION_RESULTS = $(ECO_ESCALATION_ROUTE)/results/asap7/fpin_top/base
ECO_ESCALATION_FINAL   = $(ECO_ESCALATION_DIR)/final
ECO_ESCALATION_WORK    = $(ECO_ESCALATION_DIR)/work

# Setup margin of the patch's repair on placement parasitics, in ps, at the
# 1 GHz grade that the layout is built for. The repair sizes the new cells
# and adds no buffer (runs/32_eco2_escalation.rst).
ECO_ESCALATION_REPAIR          = 1
ECO_ESCALATION_REPAIR_SEQUENCE = sizeup

# A base net whose new loads lie this far from its driver gets a tap buffer
ECO_ESCALATION_TAP_CELL = BUFx4f_ASAP7_75t_R
ECO_ESCALATION_TAP_UM   = 15
ECO_ESCALATION_SETUP_MARGIN = 30

# Route passes: each later one keeps away from the places where the spliced
# wiring of the one before broke a rule against held wiring
ECO_ESCALATION_PASSES = 1 2 3 4 5 6

# New branches and nets on M2 to M4, with vias down to the cells' M1 pins
ECO_ESCALATION_BOTTOM = M2
ECO_ESCALATION_TOP    = M7

ECO_ESCALATION_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(TOP_MACRO_LEFS) $(PART_FINAL)/fpin_part.lef

eco_escalation_scripts = $(PROJECT_ROOT)/flow/eco_edit.tcl $(PROJECT_ROOT)/flow/eco_wiring.py \
	$(PROJECT_ROOT)/flow/eco_route.tcl $(PROJECT_ROOT)/flow/eco_db.tcl $(PROJECT_ROOT)/flow/eco_base_drc.tcl

ifeq ($(OUTLINE),deep)
eco-escalation-layout: $(ECO_ESCALATION_DIR)/layout.done

# The patch reads the base's final netlist and DEF
$(ECO_ESCALATION_DIR)/patch.key: $(TOP_ROUTE_DIR)/final.done

$(ECO_ESCALATION_DIR)/layout.key: $(ECO_ESCALATION_DIR)/patch.done $(TOP_ROUTE_DIR)/final.done FORCE
	$(call write_key,$(TOP_ROUTE_DIR)/final.key $(ECO_ESCALATION_DIR)/patch.key $(eco_escalation_scripts),\
		$(FLOW_THREADS) $(ECO_ESCALATION_BOTTOM) $(ECO_ESCALATION_TOP) $(ECO_ESCALATION_PASSES) $(FILL_CELLS_ALL) \
		$(ECO_ESCALATION_REPAIR) $(ECO_ESCALATION_REPAIR_SEQUENCE) $(ECO_ESCALATION_SETUP_MARGIN) \
		$(ECO_ESCALATION_TAP_CELL) $(ECO_ESCALATION_TAP_UM) $(PNR_DONT_USE))

$(ECO_ESCALATION_DIR)/layout.done: $(ECO_ESCALATION_DIR)/layout.key
	$(MAKE) --no-print-directory check-eco-base
	rm -rf $(ECO_ESCALATION_ROUTE) $(ECO_ESCALATION_WORK) $(ECO_ESCALATION_FINAL)
	mkdir -p $(ECO_ESCALATION_RESULTS) $(ECO_ESCALATION_WORK) $(ECO_ESCALATION_FINAL)
	ECO_BASE_ODB=$(TOP_ROUTE_RESULTS)/6_final.odb ECO_EDITS=$(ECO_ESCALATION_PATCH_EDITS) FILL_CELLS='$(FILL_CELLS_ALL)' \
		ECO_LIBS='$(SS_LIBS) $(TOP_MACRO_LIBS) $(PART_FINAL)/fpin_part_slow.lib' ECO_SDC=$(TOP_ROUTE_RESULTS)/5_route.sdc \
		ECO_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl ECO_SETUP_MARGIN=$(ECO_ESCALATION_SETUP_MARGIN) \
		ECO_REPAIR=$(ECO_ESCALATION_REPAIR) ECO_REPAIR_SEQUENCE=$(ECO_ESCALATION_REPAIR_SEQUENCE) \
		ECO_PREFIX=eco2_ ECO_TAP_CELL=$(ECO_ESCALATION_TAP_CELL) ECO_TAP_UM=$(ECO_ESCALATION_TAP_UM) \
		DONT_USE_CELLS='$(PNR_DONT_USE)' \
		ECO_FINAL_EDITS=$(ECO_ESCALATION_WORK)/edits.tsv \
		ECO_PINS=$(ECO_ESCALATION_WORK)/pins.tsv ECO_PLACED=$(ECO_ESCALATION_WORK)/placed.tsv \
		ECO_EDITED_DEF=$(ECO_ESCALATION_WORK)/edited.def \
		$(call layout_script,$(PROJECT_ROOT)/flow/eco_edit.tcl,$(ECO_ESCALATION_WORK)/edit.log) \
		|| { tail -n 20 $(ECO_ESCALATION_WORK)/edit.log; exit 1; }
	ECO_LEFS='$(ECO_ESCALATION_LEFS)' ECO_DEF=$(TOP_FINAL)/fpin_top.def ECO_DRC=$(ECO_ESCALATION_WORK)/base_drc.rpt \
		$(call layout_script,$(PROJECT_ROOT)/flow/eco_base_drc.tcl,$(ECO_ESCALATION_WORK)/base_drc.log) \
		|| { tail -n 20 $(ECO_ESCALATION_WORK)/base_drc.log; exit 1; }
	touch $(ECO_ESCALATION_WORK)/avoid.tsv
	for pass in $(ECO_ESCALATION_PASSES); do \
		echo "ECO route pass $$pass"; \
		$(PYTHON) $(PROJECT_ROOT)/flow/eco_wiring.py trim --def $(ECO_ESCALATION_WORK)/edited.def \
			--pins $(ECO_ESCALATION_WORK)/pins.tsv --avoid $(ECO_ESCALATION_WORK)/avoid.tsv \
			--output $(ECO_ESCALATION_WORK)/trimmed.def --report $(ECO_ESCALATION_WORK)/trim.tsv || exit 1; \
		$(PYTHON) $(PROJECT_ROOT)/flow/eco_wiring.py plan --pins $(ECO_ESCALATION_WORK)/pins.tsv \
			--avoid $(ECO_ESCALATION_WORK)/avoid.tsv --output $(ECO_ESCALATION_WORK)/plan.tsv || exit 1; \
		ECO_LEFS='$(ECO_ESCALATION_LEFS)' ECO_TRIMMED_DEF=$(ECO_ESCALATION_WORK)/trimmed.def ECO_PLAN=$(ECO_ESCALATION_WORK)/plan.tsv \
			ECO_BOTTOM_LAYER=$(ECO_ESCALATION_BOTTOM) ECO_TOP_LAYER=$(ECO_ESCALATION_TOP) ECO_AVOID=$(ECO_ESCALATION_WORK)/avoid.tsv \
			ECO_ROUTE_DRC=$(ECO_ESCALATION_WORK)/scratch_drc.rpt ECO_SCRATCH_DEF=$(ECO_ESCALATION_WORK)/scratch.def \
			$(call layout_script,$(PROJECT_ROOT)/flow/eco_route.tcl,$(ECO_ESCALATION_WORK)/route_$$pass.log) \
			|| { tail -n 5 $(ECO_ESCALATION_WORK)/route_$$pass.log; grep -q 'DRT-0073' $(ECO_ESCALATION_WORK)/route_$$pass.log || exit 1; \
			$(PYTHON) $(PROJECT_ROOT)/flow/eco_wiring.py avoid --route-log $(ECO_ESCALATION_WORK)/route_$$pass.log \
				--plan $(ECO_ESCALATION_WORK)/plan.tsv --pins $(ECO_ESCALATION_WORK)/pins.tsv \
				--output $(ECO_ESCALATION_WORK)/avoid.tsv || exit 1; continue; }; \
		$(PYTHON) $(PROJECT_ROOT)/flow/eco_wiring.py splice --def $(ECO_ESCALATION_WORK)/trimmed.def \
			--scratch $(ECO_ESCALATION_WORK)/scratch.def --plan $(ECO_ESCALATION_WORK)/plan.tsv \
			--output $(ECO_ESCALATION_WORK)/eco.def --report $(ECO_ESCALATION_WORK)/splice.tsv || exit 1; \
		ECO_LEFS='$(ECO_ESCALATION_LEFS)' ECO_DEF=$(ECO_ESCALATION_WORK)/eco.def ECO_DRC=$(ECO_ESCALATION_WORK)/eco_drc_$$pass.rpt \
			ECO_BASE_DRC=$(ECO_ESCALATION_WORK)/base_drc.rpt ECO_ODB=$(ECO_ESCALATION_RESULTS)/6_1_fill.odb \
			$(call layout_script,$(PROJECT_ROOT)/flow/eco_db.tcl,$(ECO_ESCALATION_WORK)/db_$$pass.log) && break; \
		grep 'ECO STOP' $(ECO_ESCALATION_WORK)/db_$$pass.log || { tail -n 20 $(ECO_ESCALATION_WORK)/db_$$pass.log; exit 1; }; \
		$(PYTHON) $(PROJECT_ROOT)/flow/eco_wiring.py avoid --drc $(ECO_ESCALATION_WORK)/eco_drc_$$pass.rpt \
			--plan $(ECO_ESCALATION_WORK)/plan.tsv --pins $(ECO_ESCALATION_WORK)/pins.tsv \
			--output $(ECO_ESCALATION_WORK)/avoid.tsv || exit 1; \
	done
	test -f $(ECO_ESCALATION_RESULTS)/6_1_fill.odb
	cp $(TOP_ROUTE_RESULTS)/5_route.sdc $(TOP_ROUTE_RESULTS)/6_1_fill.sdc $(ECO_ESCALATION_RESULTS)/
	$(call top_backend,do-6_final.sdc do-6_report do-gds STAGE_REPORT=6_final_timing) WORK_HOME=$(ECO_ESCALATION_ROUTE)
	cp $(ECO_ESCALATION_RESULTS)/6_final.def $(ECO_ESCALATION_FINAL)/fpin_top.def
	cp $(ECO_ESCALATION_RESULTS)/6_final.gds $(ECO_ESCALATION_FINAL)/fpin_top.gds
	cp $(ECO_ESCALATION_RESULTS)/6_final.v $(ECO_ESCALATION_FINAL)/fpin_top.v
	cp $(addprefix $(ECO_ESCALATION_WORK)/,edits.tsv placed.tsv trim.tsv plan.tsv splice.tsv avoid.tsv) \
		$(ECO_ESCALATION_FINAL)/
	touch $@
endif
