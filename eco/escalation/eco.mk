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
	$(call write_key,$(ECO_ESCALATION_DIR)/src.key $(PROJECT_ROOT)/tools/synth.tcl \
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
