# ---------------------------------------------------------------------------
# handoff.mk  Views of the routed top for chip integration
# ---------------------------------------------------------------------------

.PHONY: handoff handoff-signoff test-check-handoff

# Each outline has its own hand-off, from its own layouts and sign-off runs
HANDOFF_DIR          = $(BUILD_DIR)/handoff$(OUTLINE_SUFFIX)
HANDOFF_LOGS         = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS      = slow typical fast
HANDOFF_MODES        = func shift
HANDOFF_SUPPLY_LAYER = M9
SIGNOFF_PART_OUT     ?= $(BUILD_DIR)/signoff/fpin_part$(OUTLINE_SUFFIX)
SIGNOFF_TOP_OUT      ?= $(BUILD_DIR)/signoff/fpin_top$(OUTLINE_SUFFIX)

# The die as the top's layout settings give it, width x height in um
HANDOFF_DIE = $(shell sed -n 's/^export *DIE_AREA *= *0 0 \([0-9.]*\) \([0-9.]*\) *$$/\1x\2/p' $(TOP_CONFIG))

# The 1 GHz grade's runs of the same layouts, named after those of 850 MHz
SIGNOFF_PART_1G_OUT  ?= $(SIGNOFF_PART_OUT)_1g
SIGNOFF_TOP_1G_OUT   ?= $(SIGNOFF_TOP_OUT)_1g

# Sign-off names its parasitics by the kit's corner
handoff_kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# ---------------------------------------------------------------------------
# Grades
# ---------------------------------------------------------------------------
# The layout views, the parasitics and the shift constraints serve both
# grades. Each grade has its own functional SDC and the functional timing
# views written from it: 850 MHz beside the layout views, 1 GHz in 1g/.
HANDOFF_1G_DIR  = $(HANDOFF_DIR)/1g
HANDOFF_1G_LOGS = $(HANDOFF_LOGS)/1g

# $(call handoff_grade_dir,grade)
handoff_grade_dir = $(if $(filter 1g,$(1)),$(HANDOFF_1G_DIR),$(HANDOFF_DIR))

# $(call handoff_sdc_file,grade,mode): the hand-off SDC of a mode at a grade
handoff_sdc_file = $(if $(filter func,$(2)),$(call handoff_grade_dir,$(1)),$(HANDOFF_DIR))/fpin_top_$(2).sdc

# The views of the layouts alone, and those that rest on the sign-off runs
HANDOFF_COPIES     = $(addprefix $(HANDOFF_DIR)/,fpin_top.gds fpin_top.v fpin_part.v)
HANDOFF_FUNC_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fpin_top_$(corner).lib)
HANDOFF_SHIFT_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fpin_top_shift_$(corner).lib)
HANDOFF_1G_LIBS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_1G_DIR)/fpin_top_$(corner).lib)
HANDOFF_VIEWS      = $(HANDOFF_COPIES) $(HANDOFF_DIR)/fpin_top.lef $(HANDOFF_FUNC_LIBS) $(HANDOFF_SHIFT_LIBS)
HANDOFF_SPEFS      = $(foreach level,fpin_top fpin_part,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).spef))
HANDOFF_SDCS       = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/fpin_top_$(mode).sdc)
HANDOFF_1G_SDC     = $(HANDOFF_1G_DIR)/fpin_top_func.sdc
HANDOFF_SIGNOFF_VIEWS = $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

# make builds the first part, and make signoff the second once the sign-off
# runs of both grades are done, with the comparison of each grade's SDC
# (check-handoff-sdc and check-handoff-sdc-1g)
handoff: $(HANDOFF_DIR)/check.txt $(HANDOFF_1G_DIR)/check.txt
handoff-signoff: $(HANDOFF_DIR)/MANIFEST.txt check-handoff-sdc check-handoff-sdc-1g

# ---------------------------------------------------------------------------
# Layout and netlists as built
# ---------------------------------------------------------------------------
# The top's GDS already holds the partition's, merged by the final stage
$(HANDOFF_DIR)/fpin_top.gds $(HANDOFF_DIR)/fpin_top.v: $(HANDOFF_DIR)/%: $(TOP_ROUTE_DIR)/final.done
	@mkdir -p $(@D)
	cp $(TOP_FINAL)/$* $@

$(HANDOFF_DIR)/fpin_part.v: $(PART_ROUTE_DIR)/final.done
	@mkdir -p $(@D)
	cp $(PART_FINAL)/fpin_part.v $@

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
$(HANDOFF_DIR)/fpin_top.lef: $(TOP_ROUTE_DIR)/final.done $(PROJECT_ROOT)/flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF_LOGS)
	LEF_ODB=$(TOP_ROUTE_RESULTS)/6_final.odb LEF_SUPPLY_NETS='VDD VSS' LEF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) \
		LEF_OUT=$@ $(call layout_script,$(PROJECT_ROOT)/flow/handoff_lef.tcl,$(HANDOFF_LOGS)/fpin_top_lef.log) \
		|| { tail -n 20 $(HANDOFF_LOGS)/fpin_top_lef.log; exit 1; }

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------
# One session for each corner and mode. The views leave out the ports'
# driving cell, which the chip's own drivers replace, so they are written
# from copies of the mode's SDC without it. The copies keep their names, so
# that the 1 GHz file sources the copy of the 850 MHz one beside it.
HANDOFF_VIEW_SDC = $(HANDOFF_LOGS)/views

$(HANDOFF_VIEW_SDC)/%.sdc: $(PROJECT_ROOT)/constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_VIEW_SDC)/fpin_top_func_1g.sdc: $(HANDOFF_VIEW_SDC)/fpin_top_func.sdc

handoff_corner_libs = $(if $(filter slow,$(1)),$(SS_LIBS),$(if $(filter typical,$(1)),$(TT_LIBS),$(FF_LIBS)))

# $(call handoff_view,constraints,corner,log folder): the partitions are
# timed by their own view of the same corner
handoff_view = VIEW_LIBS='$(call handoff_corner_libs,$(2)) $(TOP_MACRO_LIBS) $(PART_FINAL)/fpin_part_$(2).lib' \
	VIEW_ODB=$(TOP_ROUTE_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_ROUTE_RESULTS)/6_final.spef \
	VIEW_SDC=$(HANDOFF_VIEW_SDC)/$(1).sdc VIEW_NAME=$(basename $(@F)) VIEW_LIB=$@ \
	$(call layout_script,$(PROJECT_ROOT)/flow/fpin_part/views.tcl,$(3)/$(basename $(@F)).log) \
	|| { tail -n 20 $(3)/$(basename $(@F)).log; exit 1; }

handoff_view_inputs = $(TOP_ROUTE_DIR)/final.done $(PART_ROUTE_DIR)/views.done $(PROJECT_ROOT)/flow/fpin_part/views.tcl

$(HANDOFF_FUNC_LIBS): $(HANDOFF_DIR)/fpin_top_%.lib: $(HANDOFF_VIEW_SDC)/fpin_top_func.sdc $(handoff_view_inputs)
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_view,fpin_top_func,$*,$(HANDOFF_LOGS))

$(HANDOFF_SHIFT_LIBS): $(HANDOFF_DIR)/fpin_top_shift_%.lib: $(HANDOFF_VIEW_SDC)/fpin_top_shift.sdc $(handoff_view_inputs)
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_view,fpin_top_shift,$*,$(HANDOFF_LOGS))

$(HANDOFF_1G_LIBS): $(HANDOFF_1G_DIR)/fpin_top_%.lib: $(HANDOFF_VIEW_SDC)/fpin_top_func_1g.sdc $(handoff_view_inputs)
	@mkdir -p $(@D) $(HANDOFF_1G_LOGS)
	$(call handoff_view,fpin_top_func_1g,$*,$(HANDOFF_1G_LOGS))

# ---------------------------------------------------------------------------
# Parasitics and constraints that sign-off timed
# ---------------------------------------------------------------------------
# Both levels' parasitics from their sign-off runs, one file a corner, in
# place of the router's own extraction that the views are written from
handoff_signoff_spef = $(1)/parasitics/$(call handoff_kit_corner,$(2)).spef

define handoff_spef_rule
$(HANDOFF_DIR)/$(1)_$(2).spef: $(call handoff_signoff_spef,$(3),$(2))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,fpin_top,$(corner),$(SIGNOFF_TOP_OUT))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,fpin_part,$(corner),$(SIGNOFF_PART_OUT))))

# Each mode in one session with every corner loaded, on the routed top with
# sign-off's parasitics of the grade's run, so that each clock's port delays
# get one reference register for all corners, never a spare flop. The
# session reads the written file back and fails unless every port times as
# with the project's constraints.
handoff_sdc_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signoff_spef,$(1),$(corner)))

# $(call handoff_sdc_settings,sign-off run)
handoff_sdc_settings = SDC_CORNERS='$(HANDOFF_CORNERS)' SDC_ODB=$(TOP_ROUTE_RESULTS)/6_final.odb SDC_SPARE_MARK='$(SPARE_MARK)' \
	$(foreach corner,$(HANDOFF_CORNERS),SDC_LIBS_$(corner)='$(call handoff_corner_libs,$(corner)) $(TOP_MACRO_LIBS) \
	$(PART_FINAL)/fpin_part_$(corner).lib' SDC_SPEF_$(corner)=$(call handoff_signoff_spef,$(1),$(corner)))

# $(call handoff_sdc,mode,project's constraints,sign-off run,log folder)
handoff_sdc = mkdir -p $(4); \
	SDC_MODE=$(1) SDC_IN=$(2) SDC_OUT=$@.new SDC_REPORT=$(4)/fpin_top_$(1)_reference.txt $(call handoff_sdc_settings,$(3)) \
		$(call layout_script,$(PROJECT_ROOT)/flow/handoff_sdc.tcl,$(4)/fpin_top_$(1)_sdc.log) \
		|| { tail -n 20 $(4)/fpin_top_$(1)_sdc.log; exit 1; }; \
	mv $@.new $@; \
	cat $(4)/fpin_top_$(1)_reference.txt

$(HANDOFF_SDCS): $(HANDOFF_DIR)/fpin_top_%.sdc: $(PROJECT_ROOT)/constraints/fpin_top_%.sdc $(PROJECT_ROOT)/flow/handoff_sdc.tcl \
		$(handoff_view_inputs) $(call handoff_sdc_spefs,$(SIGNOFF_TOP_OUT))
	$(call handoff_sdc,$*,$<,$(SIGNOFF_TOP_OUT),$(HANDOFF_LOGS))

$(HANDOFF_1G_SDC): $(PROJECT_ROOT)/constraints/fpin_top_func_1g.sdc $(PROJECT_ROOT)/constraints/fpin_top_func.sdc \
		$(PROJECT_ROOT)/flow/handoff_sdc.tcl $(handoff_view_inputs) $(call handoff_sdc_spefs,$(SIGNOFF_TOP_1G_OUT))
	@mkdir -p $(@D)
	$(call handoff_sdc,func,$<,$(SIGNOFF_TOP_1G_OUT),$(HANDOFF_1G_LOGS))

# ---------------------------------------------------------------------------
# Content check and manifest
# ---------------------------------------------------------------------------
# Port edges and layers from the specification's floorplan. In functional
# mode scan_en is held low and scan_in is false for setup, the resets are
# bounded for setup only, and the responses' low bits are constant. In shift
# scan_en is timed to the top's own scan flops and clock gates.
# The partitions' own views are functional, so in shift the partitions'
# chains (scan_in 0 to 15) keep their hold checks and lose their setup.
HANDOFF_EDGES = 'll_*=S:M3' 'els_*=N:M3' 'clk_*=N:M3' 'rst_*=N:M3' 'axi_*=W:M4' 'scan_*=W:M4'
HANDOFF_ARCS  = --no-arcs 'func:scan_en' 'func:axi_bresp[[]0]' 'func:axi_rresp[[]0]' 'shift:axi_bresp[[]0]' \
		'shift:axi_rresp[[]0]' \
	--setup-only 'func:rst_*' 'shift:rst_*' \
	--hold-only 'func:scan_in*' 'shift:scan_in[[]?]' 'shift:scan_in[[]1[0-5]]'

# $(call check_handoff,folder,top,block,block GDS,die,extra options)
check_handoff = $(PYTHON) $(PROJECT_ROOT)/flow/handoff_check.py --folder $(1) --top $(2) --block $(3) \
	--block-count 4 $(if $(4),--block-gds $(4)) --die $(5) --supply VDD=POWER VSS=GROUND \
	--supply-layer $(HANDOFF_SUPPLY_LAYER) --obs-layers M1 M2 M3 M4 M5 M6 M7 M8 M9 $(6)

handoff_check_common = --corners $(HANDOFF_CORNERS) --clocks clk_core clk_axi --edge $(HANDOFF_EDGES) $(HANDOFF_ARCS) \
	--macro fakeram_256x128:top:4 fakeram7_256x32:top:4 fakeregfile_128x64:block:8 --spare-mark '$(SPARE_MARK)'
handoff_check_options = $(handoff_check_common) --modes $(HANDOFF_MODES)

$(HANDOFF_DIR)/check.txt: $(HANDOFF_VIEWS) $(HANDOFF_VIEW_SDC)/fpin_top_func.sdc $(HANDOFF_VIEW_SDC)/fpin_top_shift.sdc \
		$(PART_ROUTE_DIR)/final.done $(PROJECT_ROOT)/flow/handoff_check.py
	$(call check_handoff,$(HANDOFF_DIR),fpin_top,fpin_part,$(PART_FINAL)/fpin_part.gds,$(HANDOFF_DIE),\
		$(handoff_check_options) --views lef liberty gds \
		--view-sdc $(HANDOFF_VIEW_SDC)/fpin_top_func.sdc $(HANDOFF_VIEW_SDC)/fpin_top_shift.sdc) > $@.new 2>&1 \
		|| { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

$(HANDOFF_DIR)/check_signoff.txt: $(HANDOFF_SIGNOFF_VIEWS) $(HANDOFF_COPIES) $(PROJECT_ROOT)/flow/handoff_check.py
	$(call check_handoff,$(HANDOFF_DIR),fpin_top,fpin_part,,$(HANDOFF_DIE),$(handoff_check_options) --views spef sdc) \
		> $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# The 1 GHz grade's functional views and SDC against the netlists beside
# the layout views
handoff_1g_check_options = $(handoff_check_common) --modes func --netlist-folder $(HANDOFF_DIR)

$(HANDOFF_1G_DIR)/check.txt: $(HANDOFF_1G_LIBS) $(HANDOFF_COPIES) $(HANDOFF_VIEW_SDC)/fpin_top_func_1g.sdc \
		$(PROJECT_ROOT)/flow/handoff_check.py
	$(call check_handoff,$(HANDOFF_1G_DIR),fpin_top,fpin_part,,$(HANDOFF_DIE),$(handoff_1g_check_options) --views liberty \
		--view-sdc $(HANDOFF_VIEW_SDC)/fpin_top_func_1g.sdc) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

$(HANDOFF_1G_DIR)/check_signoff.txt: $(HANDOFF_1G_SDC) $(HANDOFF_COPIES) $(PROJECT_ROOT)/flow/handoff_check.py
	$(call check_handoff,$(HANDOFF_1G_DIR),fpin_top,fpin_part,,$(HANDOFF_DIE),$(handoff_1g_check_options) --views sdc) \
		> $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# The manifest lists the files of both grades, each marked with its grade,
# and is checked for paths of this machine once it is written
HANDOFF_850_FILES = $(HANDOFF_FUNC_LIBS) $(HANDOFF_DIR)/fpin_top_func.sdc
HANDOFF_1G_FILES  = $(HANDOFF_1G_LIBS) $(HANDOFF_1G_SDC) $(HANDOFF_1G_DIR)/check.txt $(HANDOFF_1G_DIR)/check_signoff.txt
HANDOFF_CHECKS    = $(HANDOFF_DIR)/check.txt $(HANDOFF_DIR)/check_signoff.txt $(HANDOFF_1G_DIR)/check.txt \
	$(HANDOFF_1G_DIR)/check_signoff.txt

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_CHECKS) $(PROJECT_ROOT)/flow/handoff_manifest.py
	$(PYTHON) $(PROJECT_ROOT)/flow/handoff_manifest.py \
		$(filter-out $(HANDOFF_850_FILES) $(HANDOFF_1G_FILES),$(HANDOFF_VIEWS) $(HANDOFF_SIGNOFF_VIEWS) $(HANDOFF_CHECKS)) \
		--grade 850MHz $(HANDOFF_850_FILES) --grade 1GHz $(HANDOFF_1G_FILES) --output $@ \
		--commit "$$(git -C $(PROJECT_ROOT) rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git -C $(PROJECT_ROOT) \
		diff --quiet HEAD 2>/dev/null || echo ' with changes not committed')"
	$(call check_handoff,$(HANDOFF_DIR),fpin_top,fpin_part,,$(HANDOFF_DIE),$(handoff_check_options) --views manifest) \
		> $(HANDOFF_LOGS)/manifest_check.txt 2>&1 || { cat $(HANDOFF_LOGS)/manifest_check.txt; rm -f $@; exit 1; }

# ---------------------------------------------------------------------------
# Bad inputs of the check
# ---------------------------------------------------------------------------
# A small top whose LEF has supply pins off M9 and a pin on the wrong edge,
# and whose fast view was written with the slow corner loaded, with release
# 1.0's SDC, which sources the sign-off helper, and its manifest. Then a
# plain SDC of the same top whose port delays count from a spare flop.
HANDOFF_CASES = $(PROJECT_ROOT)/tests/cases/handoff

test-check-handoff:
	@mkdir -p $(BUILD_DIR)/checks
	! $(call check_handoff,$(HANDOFF_CASES),tiny_top,tiny_part,,20x10,--views lef liberty sdc manifest \
		--corners slow fast --modes func --clocks clk_core --edge 'ev_*=S:M3' 'clk_*=N:M3' 'cfg_*=W:M4') \
		> $(BUILD_DIR)/checks/test_handoff.log 2>&1
	@$(call check_fails,$(BUILD_DIR)/checks/test_handoff.log,FAIL  supply pin VDD shapes on .*M1.*M9)
	@$(call check_fails,$(BUILD_DIR)/checks/test_handoff.log,FAIL  supply pin VSS USE SIGNAL)
	@$(call check_fails,$(BUILD_DIR)/checks/test_handoff.log,FAIL  OBS .*none on ..M7)
	@$(call check_fails,$(BUILD_DIR)/checks/test_handoff.log,FAIL  every signal pin on its edge.*cfg_in)
	@$(call check_fails,$(BUILD_DIR)/checks/test_handoff.log,FAIL  fast: port arcs.*ev_data\[1\] setup True hold False)
	@$(call check_fails,$(BUILD_DIR)/checks/test_handoff.log,FAIL  func: clock-to-output falls)
	@$(call check_fails,$(BUILD_DIR)/checks/test_handoff.log,FAIL  tiny_top_func.sdc: source: 1 found)
	@$(call check_fails,$(BUILD_DIR)/checks/test_handoff.log,FAIL  tiny_top_func.sdc: Tcl control flow: 2 found.*(if))
	@$(call check_fails,$(BUILD_DIR)/checks/test_handoff.log,FAIL  tiny_top_func.sdc: Tcl variables: .*(set))
	@$(call check_fails,$(BUILD_DIR)/checks/test_handoff.log,FAIL  tiny_top_func.sdc: variable substitution)
	@$(call check_fails,$(BUILD_DIR)/checks/test_handoff.log,FAIL  tiny_top_func.sdc: 1 paths of the build machine.*/opt/signoff)
	@$(call check_fails,$(BUILD_DIR)/checks/test_handoff.log,FAIL  MANIFEST.txt: 1 paths of the build machine.*/work/)
	! $(call check_handoff,$(PROJECT_ROOT)/tests/cases/handoff_spare,tiny_top,tiny_part,,20x10,--views sdc \
		--netlist-folder $(HANDOFF_CASES) --corners slow fast --modes func --clocks clk_core --edge 'ev_*=S:M3' \
		--spare-mark '$(SPARE_MARK)') > $(BUILD_DIR)/checks/test_handoff_spare.log 2>&1
	@$(call check_fails,$(BUILD_DIR)/checks/test_handoff_spare.log,FAIL  tiny_top_func.sdc: reference register of clk_core spare_c03_flop0/CLK. a spare flop)
	@$(call check_fails,$(BUILD_DIR)/checks/test_handoff_spare.log,HANDOFF FAIL: 1 checks failed)
	@cat $(BUILD_DIR)/checks/test_handoff.log
	@grep FAIL $(BUILD_DIR)/checks/test_handoff_spare.log
	@echo "hand-off check failed on its bad inputs, as it should"

test-checks: test-check-handoff
