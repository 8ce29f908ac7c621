# ---------------------------------------------------------------------------
# flow.mk  Layout stages of both levels, redone on changed content
# ---------------------------------------------------------------------------

PROJECT_ROOT ?= $(abspath .)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3

include $(PROJECT_ROOT)/tools/tools.mk

.PHONY: FORCE synth-part floorplan-part place-part repair-part picture-part check-part equiv-part views-part test-check-floorplan

# Slow-corner libraries of the three Vt flavours
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TT_LIBS = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
FF_LIBS = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

# ---------------------------------------------------------------------------
# Content keys
# ---------------------------------------------------------------------------
# A stage's key is the hash of the key before it, its own input files and its
# settings. The key file is rewritten only when the hash changes, so a stage
# runs again only when something it reads has changed, whatever the dates.
# $(call write_key,files,settings)
define write_key
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "key changed: $@"; fi
endef

# RTL files of a level, as its design description lists them
design_description = $(firstword $(wildcard $(PROJECT_ROOT)/designs/$(1).json) $(PROJECT_ROOT)/design.json)
design_files = $(shell $(PYTHON) -c 'import json,sys; d = json.load(open(sys.argv[1])); \
	assert d["top"] == sys.argv[2], "no design description of " + sys.argv[2]; print(" ".join(d["files"]))' \
	$(call design_description,$(1)) $(1))

# ---------------------------------------------------------------------------
# Deep chip's design lists
# ---------------------------------------------------------------------------
# The deep chip's model and bench are the project's with the escalation rule
# of pacing. They are copied under build/ with the chip's patches applied,
# and its design lists name the copies, the project's RTL and the chip's
# define, as its sign-off configurations read them.
.PHONY: deep-design

DEEP_DIR     = $(BUILD_DIR)/deep
DEEP_SRC     = $(DEEP_DIR)/src
DEEP_SRC_REL = $(patsubst $(PROJECT_ROOT)/%,%,$(DEEP_SRC))
DEEP_PATCHES = $(addprefix $(PROJECT_ROOT)/designs/deep/,model.patch tb.patch)
deep_sources = $(sort $(wildcard $(PROJECT_ROOT)/model/* $(PROJECT_ROOT)/tb/*.* $(PROJECT_ROOT)/tb/*/*))

deep-design: $(DEEP_DIR)/design.done

$(DEEP_DIR)/design.key: FORCE
	$(call write_key,$(deep_sources) $(PROJECT_ROOT)/design.json $(PROJECT_ROOT)/designs/fpin_top_1g.json \
		$(DEEP_PATCHES) $(PROJECT_ROOT)/scripts/deep_design.py,$(DEEP_SRC_REL))

$(DEEP_DIR)/design.done: $(DEEP_DIR)/design.key
	rm -rf $(DEEP_SRC)
	mkdir -p $(DEEP_SRC)
	cp -r $(PROJECT_ROOT)/model $(PROJECT_ROOT)/tb $(DEEP_SRC)/
	for patch in $(DEEP_PATCHES); do \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(DEEP_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) $(PROJECT_ROOT)/scripts/deep_design.py $(PROJECT_ROOT)/design.json $(DEEP_SRC_REL) $(DEEP_DIR)/design.json
	$(PYTHON) $(PROJECT_ROOT)/scripts/deep_design.py $(PROJECT_ROOT)/designs/fpin_top_1g.json $(DEEP_SRC_REL) \
		$(DEEP_DIR)/design_1g.json
	touch $@

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The row outline (5.5:1) and the deep outline (about 3:1) share the RTL and
# the partition's synthesized netlist, which the row outline's folder holds.
# The deep chip's top is synthesized with its own pacing rule. Each
# outline's layout stages, from the floorplan on, have folders of their own,
# and each level's settings name the outline that its scripts follow.
OUTLINE ?= row
ifeq ($(filter row deep,$(OUTLINE)),)
$(error OUTLINE is row or deep, not $(OUTLINE))
endif
OUTLINE_SUFFIX = $(if $(filter deep,$(OUTLINE)),_deep)

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------
PART_SYNTH_DIR = $(BUILD_DIR)/fpin_part
PART_DIR     = $(BUILD_DIR)/fpin_part$(OUTLINE_SUFFIX)
PART_CONFIG  = $(PROJECT_ROOT)/flow/fpin_part/config$(OUTLINE_SUFFIX).mk
PART_CONFIG_FILES = $(sort $(PROJECT_ROOT)/flow/fpin_part/config.mk $(PART_CONFIG))
PART_RESULTS = $(PART_DIR)/results/asap7/fpin_part/base
PART_NETLIST = $(PART_SYNTH_DIR)/synth/fpin_part.v
PART_DEF     = $(PART_DIR)/fpin_part_placed.def
PART_PLACED  = $(PART_DIR)/fpin_part_placed.v
PART_MACROS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

synth-part:     $(PART_SYNTH_DIR)/synth.done
floorplan-part: $(PART_DIR)/floorplan.done
place-part:     $(PART_DIR)/place.done
repair-part:    $(PART_DIR)/repair.done
picture-part:   $(PART_DIR)/fpin_part_placed.png
check-part:     $(PART_DIR)/check.done
equiv-part:     $(PART_DIR)/equiv.done
views-part:     $(PART_DIR)/views.done

# Synthesis. At 1 GHz the medium effort left the placed partition at 70.2%
# of its core, over the floorplan's band, and the higher effort takes 1.4%
# less area.
PART_SYNTH_EFFORT = high

ifeq ($(OUTLINE),row)
$(PART_DIR)/synth.key: FORCE
	$(call write_key,$(addprefix $(PROJECT_ROOT)/,$(call design_files,fpin_part)) \
		$(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/constraints/fpin_part_func.sdc $(PROJECT_ROOT)/constraints/fpin_part_func_1g.sdc $(PART_MACROS),\
		$(FLOW_THREADS) $(PART_SYNTH_EFFORT) $(shell $(SYNTH_EXE) --version))

$(PART_DIR)/synth.done: $(PART_DIR)/synth.key
	rm -rf $(PART_DIR)/synth
	mkdir -p $(PART_DIR)/synth
	cd $(PROJECT_ROOT) && SYNTH_EFFORT=$(PART_SYNTH_EFFORT) MACRO_LIBS='$(PART_MACROS)' MACRO_LEFS='$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef' \
		$(call synthesize,fpin_part,constraints/fpin_part_func_1g.sdc,$(PART_NETLIST),$(PART_DIR)/synth/stages,$(PART_DIR)/synth/reports,\
		$(call design_files,fpin_part)) > $(PART_DIR)/synth/synth.log 2>&1
	touch $@
endif

# Floorplan, macros, taps, grid and scan swap
$(PART_DIR)/floorplan.key: $(PART_SYNTH_DIR)/synth.done FORCE
	$(call write_key,$(PART_SYNTH_DIR)/synth.key $(PART_CONFIG_FILES) $(PROJECT_ROOT)/flow/fpin_part/floorplan.tcl \
		$(PROJECT_ROOT)/flow/fpin_part/pdn.tcl $(PROJECT_ROOT)/flow/scan_swap.tcl \
		$(PROJECT_ROOT)/constraints/fpin_part_flow.sdc $(PROJECT_ROOT)/constraints/fpin_part_func.sdc $(PROJECT_ROOT)/constraints/fpin_part_func_1g.sdc,\
		$(FLOW_THREADS) $(PNR_DONT_USE))

$(PART_DIR)/floorplan.done: $(PART_DIR)/floorplan.key
	rm -rf $(PART_DIR)/results $(PART_DIR)/logs $(PART_DIR)/reports $(PART_DIR)/objects
	mkdir -p $(PART_RESULTS)
	cp $(PART_NETLIST) $(PART_RESULTS)/1_2_yosys.v
	echo 'source $(PROJECT_ROOT)/constraints/fpin_part_flow.sdc' > $(PART_RESULTS)/1_2_yosys.sdc
	$(call layout,$(PART_CONFIG),do-1_synth do-floorplan)
	! grep -H "WARNING STA-.* not found" $(PART_DIR)/logs/asap7/fpin_part/base/1_synth.log
	touch $@

# Global placement, scan stitching, repair of slew and load, legal placement
$(PART_DIR)/place.key: $(PART_DIR)/floorplan.done FORCE
	$(call write_key,$(PART_DIR)/floorplan.key $(PROJECT_ROOT)/flow/scan_stitch.tcl $(PROJECT_ROOT)/flow/spare_cells.tcl \
		$(PROJECT_ROOT)/flow/place_checks.tcl,$(FLOW_THREADS))

$(PART_DIR)/place.done: $(PART_DIR)/place.key
	$(call layout,$(PART_CONFIG),do-place)
	touch $@

# Placement timing repair, the placed DEF and its timing
$(PART_DIR)/repair.key: $(PART_DIR)/place.done FORCE
	$(call write_key,$(PART_DIR)/place.key $(PROJECT_ROOT)/flow/place_report.tcl $(PROJECT_ROOT)/flow/place_repair.tcl \
		$(PROJECT_ROOT)/flow/dont_use.tcl,$(FLOW_THREADS))

$(PART_DIR)/repair.done: $(PART_DIR)/repair.key
	$(call layout,$(PART_CONFIG),do-3_6_place_repair_timing \
		POST_REPAIR_TIMING_POST_PLACE_TCL=$(PROJECT_ROOT)/flow/place_report.tcl \
		PLACED_DEF=$(PART_DEF) PLACED_NETLIST=$(PART_PLACED))
	touch $@

# Picture of the placed partition
$(PART_DIR)/picture.key: $(PART_DIR)/repair.done FORCE
	$(call write_key,$(PART_DIR)/repair.key $(PROJECT_ROOT)/flow/picture.tcl,$(FLOW_THREADS))

$(PART_DIR)/fpin_part_placed.png: $(PART_DIR)/picture.key
	cd $(PART_DIR) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART_DEF) PICTURE_PNG=$@ \
		PICTURE_LEFS='$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef' \
		openroad -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_ROOT)/flow/picture.tcl > $(PART_DIR)/picture.log 2>&1

# Floorplan and scan targets on the placed DEF
$(PART_DIR)/check.done: $(PART_DIR)/repair.done $(PROJECT_ROOT)/scripts/check_floorplan.py
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --level fpin_part --def $(PART_DEF) \
		--config $(PART_CONFIG) --lef $(FLOW_HOME)/platforms/asap7/lef
	touch $@

# Placed netlist against the RTL, scan held off
$(PART_DIR)/equiv.key: $(PART_DIR)/repair.done FORCE
	$(call write_key,$(PART_DIR)/repair.key $(PROJECT_ROOT)/tools/equiv_job.py $(PROJECT_ROOT)/tools/strip_ports.py,$(FLOW_THREADS))

$(PART_DIR)/equiv.done: $(PART_DIR)/equiv.key
	rm -rf $(PART_DIR)/equiv
	mkdir -p $(PART_DIR)/equiv
	$(PYTHON) $(PROJECT_ROOT)/tools/strip_ports.py $(PART_PLACED) $(PART_DIR)/equiv/net.v scan_out
	cd $(PROJECT_ROOT) && $(call reference,fpin_part,$(PART_DIR)/equiv/ref.v,scan_out,$(SS_LIBS) $(PART_MACROS),\
		$(call design_files,fpin_part)) > $(PART_DIR)/equiv/reference.log 2>&1
	$(PYTHON) $(PROJECT_ROOT)/tools/equiv_job.py --top fpin_part --reference equiv/ref.v --netlist equiv/net.v \
		--hints synth/stages $(addprefix --lib ,$(SS_LIBS) $(PART_MACROS)) --clock clk_core \
		--constant scan_en=0 --reset rst_n=0 --threads $(FLOW_THREADS) --output $(PART_DIR)/equiv/job.yaml
	$(call equivalence,$(PART_DIR),equiv/job.yaml,$(PART_DIR)/equiv/equivalence.log)
	touch $@

# The placed partition's LEF and a timing view of each corner, for the top
PART_VIEWS = $(PART_DIR)/views
part_view  = VIEW_LIBS='$(2) $(PART_MACROS)' VIEW_ODB=$(PART_RESULTS)/3_6_place_repair_timing.odb \
	VIEW_SDC=$(PROJECT_ROOT)/constraints/fpin_part_view.sdc VIEW_NAME=fpin_part_$(1) \
	VIEW_LIB=$(PART_VIEWS)/fpin_part_$(1).lib FLOW_HOME=$(FLOW_HOME) $(3) \
	$(call layout_script,$(PROJECT_ROOT)/flow/abstract.tcl,$(PART_VIEWS)/$(1).log)
$(PART_DIR)/views.key: $(PART_DIR)/repair.done FORCE
	$(call write_key,$(PART_DIR)/repair.key $(PROJECT_ROOT)/flow/abstract.tcl $(PROJECT_ROOT)/constraints/fpin_part_view.sdc \
		$(PROJECT_ROOT)/constraints/fpin_part_func.sdc $(PROJECT_ROOT)/constraints/fpin_part_func_1g.sdc,$(FLOW_THREADS))

$(PART_DIR)/views.done: $(PART_DIR)/views.key
	rm -rf $(PART_VIEWS)
	mkdir -p $(PART_VIEWS)
	$(call part_view,slow,$(SS_LIBS),VIEW_LEF=$(PART_VIEWS)/fpin_part.lef)
	$(call part_view,typical,$(TT_LIBS))
	$(call part_view,fast,$(FF_LIBS))
	touch $@

# The floorplan's targets before placement: macros, pins, keep-outs, layers
# and the utilization that the netlist will have
.PHONY: check-floorplan-part
check-floorplan-part: $(PART_DIR)/floorplan_check.done

$(PART_DIR)/floorplan_check.done: $(PART_DIR)/floorplan.done $(PROJECT_ROOT)/flow/floorplan_def.tcl $(PROJECT_ROOT)/scripts/check_floorplan.py
	FLOORPLAN_ODB=$(PART_RESULTS)/2_floorplan.odb FLOORPLAN_DEF=$(PART_DIR)/fpin_part_floorplan.def \
		$(call layout_script,$(PROJECT_ROOT)/flow/floorplan_def.tcl,$(PART_DIR)/floorplan_def.log)
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --level fpin_part --stage floorplan \
		--def $(PART_DIR)/fpin_part_floorplan.def --config $(PART_CONFIG) --lef $(FLOW_HOME)/platforms/asap7/lef
	touch $@

# The floorplan check must fail on a layout that breaks its targets, in each
# outline on that outline's own bars
test-check-floorplan:
	@mkdir -p $(BUILD_DIR)/checks
	! $(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --level fpin_part \
		--def $(PROJECT_ROOT)/tests/cases/floorplan_bad_part.def --config $(PROJECT_ROOT)/flow/fpin_part/config.mk \
		--lef $(FLOW_HOME)/platforms/asap7/lef > $(BUILD_DIR)/checks/test_floorplan_row.log
	grep -q "FAIL macro orientation .*u_lane1.u_bank.u_ram_a.u_macro is N" $(BUILD_DIR)/checks/test_floorplan_row.log
	! $(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --level fpin_part --stage floorplan \
		--def $(PROJECT_ROOT)/tests/cases/floorplan_bad_part_deep.def --config $(PROJECT_ROOT)/flow/fpin_part/config_deep.mk \
		--lef $(FLOW_HOME)/platforms/asap7/lef > $(BUILD_DIR)/checks/test_floorplan_deep.log
	grep -q "FAIL macro rows .*row 1 (lanes \[2, 3\]) 1.35 um below row 0" $(BUILD_DIR)/checks/test_floorplan_deep.log
	grep -q "FAIL pin sides .*west of the east end" $(BUILD_DIR)/checks/test_floorplan_deep.log
	! $(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --level fpin_part --stage floorplan \
		--def $(PROJECT_ROOT)/tests/cases/floorplan_bad_part_deep.def --config $(PROJECT_ROOT)/flow/fpin_part/config.mk \
		--lef $(FLOW_HOME)/platforms/asap7/lef > $(BUILD_DIR)/checks/test_floorplan_deep_row_bars.log
	grep -q "FAIL macro rows .*row 0 (lanes \[0, 1, 2, 3\]) is not level" $(BUILD_DIR)/checks/test_floorplan_deep_row_bars.log
	@cat $(BUILD_DIR)/checks/test_floorplan_row.log $(BUILD_DIR)/checks/test_floorplan_deep.log
	@echo "the floorplan check failed on its bad inputs of both outlines, as it should"

test-checks: test-check-floorplan

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
TOP_DIR     = $(BUILD_DIR)/fpin_top$(OUTLINE_SUFFIX)
TOP_SYNTH_DIR = $(TOP_DIR)
TOP_CONFIG  = $(PROJECT_ROOT)/flow/fpin_top/config$(OUTLINE_SUFFIX).mk
TOP_CONFIG_FILES = $(sort $(PROJECT_ROOT)/flow/fpin_top/config.mk $(TOP_CONFIG))
TOP_RESULTS = $(TOP_DIR)/results/asap7/fpin_top/base
TOP_NETLIST = $(TOP_SYNTH_DIR)/synth/fpin_top.v
TOP_DEF     = $(TOP_DIR)/fpin_top_placed.def
TOP_PLACED  = $(TOP_DIR)/fpin_top_placed.v
TOP_MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
TOP_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

.PHONY: synth-top floorplan-top place-top repair-top picture-top check-top corridor-top

synth-top:     $(TOP_SYNTH_DIR)/synth.done
floorplan-top: $(TOP_DIR)/floorplan.done
place-top:     $(TOP_DIR)/place.done
repair-top:    $(TOP_DIR)/repair.done
picture-top:   $(TOP_DIR)/fpin_top_placed.png
check-top:     $(TOP_DIR)/check.done
corridor-top:  $(TOP_DIR)/corridor.done

# The deep chip takes the escalation rule of pacing
TOP_DEFINES = $(if $(filter deep,$(OUTLINE)),FPIN_PACE_ESCALATION)

# Synthesis of each outline's top with its chip's rule, the partitions as
# instances timed by the row outline's placed partition, whose views serve
# both outlines
ROW_PART_VIEWS = $(BUILD_DIR)/fpin_part/views

$(TOP_DIR)/synth.key: $(BUILD_DIR)/fpin_part/views.done FORCE
	$(call write_key,$(addprefix $(PROJECT_ROOT)/,$(call design_files,fpin_top)) \
		$(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/constraints/fpin_top_func.sdc $(PROJECT_ROOT)/constraints/fpin_top_func_1g.sdc $(TOP_MACRO_LIBS) \
		$(ROW_PART_VIEWS)/fpin_part.lef $(ROW_PART_VIEWS)/fpin_part_slow.lib $(ROW_PART_VIEWS)/fpin_part_fast.lib,\
		$(FLOW_THREADS) $(TOP_DEFINES) $(shell $(SYNTH_EXE) --version))

$(TOP_DIR)/synth.done: $(TOP_DIR)/synth.key
	rm -rf $(TOP_DIR)/synth
	mkdir -p $(TOP_DIR)/synth
	cd $(PROJECT_ROOT) && BLACKBOXES=fpin_part RTL_DEFINES='$(TOP_DEFINES)' \
		MACRO_LIBS='$(TOP_MACRO_LIBS) $(ROW_PART_VIEWS)/fpin_part_slow.lib' \
		MACRO_LEFS='$(TOP_MACRO_LEFS) $(ROW_PART_VIEWS)/fpin_part.lef' \
		$(call synthesize,fpin_top,constraints/fpin_top_func_1g.sdc,$(TOP_NETLIST),$(TOP_DIR)/synth/stages,$(TOP_DIR)/synth/reports,\
		$(call design_files,fpin_top)) > $(TOP_DIR)/synth/synth.log 2>&1
	touch $@

# Floorplan, partitions, macros, taps, grid and scan swap
$(TOP_DIR)/floorplan.key: $(TOP_SYNTH_DIR)/synth.done $(PART_DIR)/views.done FORCE
	$(call write_key,$(TOP_SYNTH_DIR)/synth.key $(PART_DIR)/views.key $(TOP_CONFIG_FILES) $(PROJECT_ROOT)/flow/fpin_top/floorplan.tcl \
		$(PROJECT_ROOT)/flow/fpin_top/pdn.tcl $(PROJECT_ROOT)/flow/scan_swap.tcl $(PROJECT_ROOT)/flow/dont_use.tcl \
		$(PROJECT_ROOT)/constraints/fpin_top_flow.sdc $(PROJECT_ROOT)/constraints/fpin_top_func.sdc $(PROJECT_ROOT)/constraints/fpin_top_func_1g.sdc,\
		$(FLOW_THREADS) $(PNR_DONT_USE))

$(TOP_DIR)/floorplan.done: $(TOP_DIR)/floorplan.key
	rm -rf $(TOP_DIR)/results $(TOP_DIR)/logs $(TOP_DIR)/reports $(TOP_DIR)/objects
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	echo 'source $(PROJECT_ROOT)/constraints/fpin_top_flow.sdc' > $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,$(TOP_CONFIG),do-1_synth do-floorplan)
	! grep -H "WARNING STA-.* not found" $(TOP_DIR)/logs/asap7/fpin_top/base/1_synth.log
	touch $@

# Global placement, scan stitching, repair of slew and load, legal placement
$(TOP_DIR)/place.key: $(TOP_DIR)/floorplan.done FORCE
	$(call write_key,$(TOP_DIR)/floorplan.key $(PROJECT_ROOT)/flow/scan_stitch.tcl $(PROJECT_ROOT)/flow/spare_cells.tcl \
		$(PROJECT_ROOT)/flow/place_checks.tcl,$(FLOW_THREADS))

$(TOP_DIR)/place.done: $(TOP_DIR)/place.key
	$(call layout,$(TOP_CONFIG),do-place)
	touch $@

# Placement timing repair, the placed DEF and its timing
$(TOP_DIR)/repair.key: $(TOP_DIR)/place.done FORCE
	$(call write_key,$(TOP_DIR)/place.key $(PROJECT_ROOT)/flow/place_report.tcl $(PROJECT_ROOT)/flow/place_repair.tcl \
		$(PROJECT_ROOT)/flow/dont_use.tcl,$(FLOW_THREADS))

$(TOP_DIR)/repair.done: $(TOP_DIR)/repair.key
	$(call layout,$(TOP_CONFIG),do-3_6_place_repair_timing \
		POST_REPAIR_TIMING_POST_PLACE_TCL=$(PROJECT_ROOT)/flow/place_report.tcl \
		PLACED_DEF=$(TOP_DEF) PLACED_NETLIST=$(TOP_PLACED))
	touch $@

# Global route of the placed top, for the corridor's load
$(TOP_DIR)/corridor.key: $(TOP_DIR)/repair.done FORCE
	$(call write_key,$(TOP_DIR)/repair.key $(PROJECT_ROOT)/flow/fpin_top/corridor.tcl \
		$(PROJECT_ROOT)/flow/fpin_top/corridor_usage.tcl,$(FLOW_THREADS))

$(TOP_DIR)/corridor.done: $(TOP_DIR)/corridor.key
	rm -rf $(TOP_DIR)/corridor
	mkdir -p $(TOP_DIR)/corridor
	CORRIDOR_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb CORRIDOR_DIR=$(TOP_DIR)/corridor \
		$(call layout_script,$(PROJECT_ROOT)/flow/fpin_top/corridor.tcl,$(TOP_DIR)/corridor/global_route.log)
	grep -A 12 "Final congestion report" $(TOP_DIR)/corridor/global_route.log >> $(TOP_DIR)/corridor/corridor.rpt
	touch $@

# Picture of the placed top
$(TOP_DIR)/picture.key: $(TOP_DIR)/repair.done FORCE
	$(call write_key,$(TOP_DIR)/repair.key $(PROJECT_ROOT)/flow/picture.tcl,$(FLOW_THREADS))

$(TOP_DIR)/fpin_top_placed.png: $(TOP_DIR)/picture.key
	cd $(TOP_DIR) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DEF) PICTURE_PNG=$@ \
		PICTURE_LEFS='$(TOP_MACRO_LEFS) $(PART_VIEWS)/fpin_part.lef' \
		openroad -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_ROOT)/flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# Floorplan and scan targets on the placed DEF
$(TOP_DIR)/check.done: $(TOP_DIR)/repair.done $(PROJECT_ROOT)/scripts/check_floorplan.py
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --level fpin_top --def $(TOP_DEF) \
		--config $(TOP_CONFIG) --lef $(FLOW_HOME)/platforms/asap7/lef --lef $(PART_VIEWS)/fpin_part.lef \
		--part-def $(PART_DEF)
	touch $@
