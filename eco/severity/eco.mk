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
