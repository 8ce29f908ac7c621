# ---------------------------------------------------------------------------
# backend.mk  Clock trees, routing, fill, GDS and views of both levels
# ---------------------------------------------------------------------------

include $(PROJECT_ROOT)/tools/layout_stages.mk

.PHONY: cts-part grt-part route-part eco-part final-part views-final-part picture-final-part picture-spares-part

# Spare instances in the pictures, grouped by cluster
SPARE_MARK = ^spare_(c[0-9]+)_

# Filler cells only. Decap goes in before detailed routing (flow/decap.tcl),
# since decap cells that come after routing can meet its wires.
FILL_CELLS_ALL = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# Settings that the stages after placement share at both levels
backend_settings = LAYOUT_SESSION_TCL=$(LAYOUT_SESSION_TCL) \
	STAGE_REPORT_TCL=$(PROJECT_ROOT)/flow/stage_report.tcl \
	SCAN_ORDER_TCL=$(PROJECT_ROOT)/flow/scan_order.tcl \
	SKIP_CTS_REPAIR_TIMING=1 SKIP_REPORT_METRICS=1 \
	CTS_ARGS='$(tree_args)' \
	PRE_GLOBAL_ROUTE_TCL=$(PROJECT_ROOT)/flow/fpin_part/pre_grt.tcl \
	HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)' \
	POST_GLOBAL_ROUTE_TCL=$(PROJECT_ROOT)/flow/stage_report.tcl \
	PRE_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/flow/decap.tcl \
	POST_FINAL_REPORT_TCL=$(PROJECT_ROOT)/flow/final_timing.tcl \
	FILL_CELLS='$(FILL_CELLS_ALL)'

# The post-route repair works on the layout's own extraction. Each level's
# hold margin there is the 3 ps floor of sign-off plus the most that the
# same endpoints read lower at sign-off than on that extraction (scripts/
# hold_drift.py on the routed layouts), so no repaired endpoint ends under
# the floor. Setup keeps no margin there, since the layouts meet it widely.
ECO_SETUP_MARGIN = 0

# Keys hash the scripts and the settings that a level's stages run with.
# The settings are hashed without the checkout's own path, so that a second
# checkout of the same commit finds the stages of its build folder done.
backend_settings_key = $(subst $(PROJECT_ROOT)/,,$(subst ',,$(backend_settings)))

backend_scripts = $(PROJECT_ROOT)/tools/layout_stages.mk $(PROJECT_ROOT)/tools/layout_session.tcl \
	$(PROJECT_ROOT)/flow/stage_report.tcl $(PROJECT_ROOT)/flow/final_timing.tcl $(PROJECT_ROOT)/flow/hold_repair.tcl \
	$(PROJECT_ROOT)/flow/fpin_part/pre_grt.tcl $(PROJECT_ROOT)/flow/scan_order.tcl $(PROJECT_ROOT)/flow/spare_lock.tcl \
	$(PROJECT_ROOT)/flow/decap.tcl

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------
# The stages after placement work in a folder of their own, which a new
# floorplan of the placement stages leaves alone
PART_ROUTE_DIR     = $(PART_DIR)/route
PART_ROUTE_RESULTS = $(PART_ROUTE_DIR)/results/asap7/fpin_part/base
PART_FINAL         = $(PART_DIR)/final

# The partition's global route reads 99% of the endpoints near the floor
# within 8 ps of sign-off, so its repairs keep 11 ps, and the post-route
# repair, whose extraction reads them within 2.5 ps, keeps 6 ps.
PART_HOLD_MARGIN     = 11
PART_SETUP_MARGIN    = 10
PART_ECO_HOLD_MARGIN = 6

part_backend = $(call layout,$(PART_CONFIG),$(1) WORK_HOME=$(PART_ROUTE_DIR) $(backend_settings) \
	CTS_SDC_FILE=$(PROJECT_ROOT)/constraints/fpin_part_flow.sdc \
	PRE_CTS_TCL=$(PROJECT_ROOT)/flow/fpin_part/cts.tcl \
	POST_CTS_TCL=$(PROJECT_ROOT)/flow/fpin_part/post_cts.tcl \
	HOLD_SLACK_MARGIN=$(PART_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(PART_SETUP_MARGIN))

cts-part:           $(PART_ROUTE_DIR)/cts.done
grt-part:           $(PART_ROUTE_DIR)/grt.done
route-part:         $(PART_ROUTE_DIR)/route.done
eco-part:           $(PART_ROUTE_DIR)/eco.done
final-part:         $(PART_ROUTE_DIR)/final.done
views-final-part:   $(PART_ROUTE_DIR)/views.done
picture-final-part: $(PART_FINAL)/fpin_part.png
picture-spares-part: $(PART_FINAL)/fpin_part_spares.png

# Clock tree and timing repair on it, from the repaired placement
$(PART_ROUTE_DIR)/cts.key: $(PART_DIR)/repair.done FORCE
	$(call write_key,$(PART_DIR)/repair.key $(backend_scripts) $(PROJECT_ROOT)/flow/fpin_part/cts.tcl \
		$(PROJECT_ROOT)/flow/fpin_part/post_cts.tcl $(PROJECT_ROOT)/constraints/fpin_part_flow.sdc \
		$(PROJECT_ROOT)/constraints/fpin_part_func.sdc $(PROJECT_ROOT)/constraints/fpin_part_func_1g.sdc,$(FLOW_THREADS) $(PNR_DONT_USE) $(backend_settings_key) \
		$(PART_HOLD_MARGIN) $(PART_SETUP_MARGIN))

$(PART_ROUTE_DIR)/cts.done: $(PART_ROUTE_DIR)/cts.key
	rm -rf $(PART_ROUTE_DIR)/results $(PART_ROUTE_DIR)/logs $(PART_ROUTE_DIR)/reports $(PART_ROUTE_DIR)/objects
	find $(PART_ROUTE_DIR) -maxdepth 1 -name '*.key' ! -name cts.key -delete
	mkdir -p $(PART_ROUTE_RESULTS)
	cp $(PART_RESULTS)/3_6_place_repair_timing.odb $(PART_ROUTE_RESULTS)/3_place.odb
	cp $(PART_RESULTS)/3_place.sdc $(PART_ROUTE_RESULTS)/3_place.sdc
	$(call part_backend,do-4_1_cts do-4_cts STAGE_REPORT=4_cts_timing)
	touch $@

# Global route with repair on its parasitics
$(PART_ROUTE_DIR)/grt.key: $(PART_ROUTE_DIR)/cts.done FORCE
	$(call write_key,$(PART_ROUTE_DIR)/cts.key,$(FLOW_THREADS))

$(PART_ROUTE_DIR)/grt.done: $(PART_ROUTE_DIR)/grt.key
	$(call part_backend,do-5_1_grt STAGE_REPORT=5_1_grt_timing)
	touch $@

# Detailed route and filler cells
$(PART_ROUTE_DIR)/route.key: $(PART_ROUTE_DIR)/grt.done FORCE
	$(call write_key,$(PART_ROUTE_DIR)/grt.key,$(FLOW_THREADS))

$(PART_ROUTE_DIR)/route.done: $(PART_ROUTE_DIR)/route.key
	$(call part_backend,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

# Extraction, final DEF, netlist and GDS, copied where sign-off reads them
# Timing repair on the routed layout's own extraction. New and changed cells
# are placed, their nets routed again, and the result replaces the routed
# database that the final stage reads.
$(PART_ROUTE_DIR)/eco.key: $(PART_ROUTE_DIR)/route.done FORCE
	$(call write_key,$(PART_ROUTE_DIR)/route.key $(PROJECT_ROOT)/flow/eco.tcl,$(FLOW_THREADS) $(ECO_SETUP_MARGIN) $(PART_ECO_HOLD_MARGIN))

$(PART_ROUTE_DIR)/eco.done: $(PART_ROUTE_DIR)/eco.key
	$(call part_backend,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(PART_ECO_HOLD_MARGIN))
	cp $(PART_ROUTE_RESULTS)/5_4_eco.odb $(PART_ROUTE_RESULTS)/5_route.odb
	touch $@

$(PART_ROUTE_DIR)/final.key: $(PART_ROUTE_DIR)/eco.done FORCE
	$(call write_key,$(PART_ROUTE_DIR)/eco.key $(PROJECT_ROOT)/flow/gds_own_vias.py,$(FLOW_THREADS))

$(PART_ROUTE_DIR)/final.done: $(PART_ROUTE_DIR)/final.key
	$(call part_backend,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds STAGE_REPORT=6_final_timing)
	mkdir -p $(PART_FINAL)
	cp $(PART_ROUTE_RESULTS)/6_final.def $(PART_FINAL)/fpin_part.def
	$(PYTHON) $(PROJECT_ROOT)/flow/gds_own_vias.py $(PART_ROUTE_RESULTS)/6_final.gds $(PART_FINAL)/fpin_part.gds fpin_part
	cp $(PART_ROUTE_RESULTS)/6_final.v $(PART_FINAL)/fpin_part.v
	touch $@

# The routed partition's LEF and a timing view of each corner, for the top
part_final_view = VIEW_LIBS='$(2) $(PART_MACROS)' VIEW_ODB=$(PART_ROUTE_RESULTS)/6_final.odb \
	VIEW_SPEF=$(PART_ROUTE_RESULTS)/6_final.spef VIEW_SDC=$(PROJECT_ROOT)/constraints/fpin_part_view.sdc \
	VIEW_NAME=fpin_part_$(1) VIEW_LIB=$(PART_FINAL)/fpin_part_$(1).lib $(3) \
	$(call layout_script,$(PROJECT_ROOT)/flow/fpin_part/views.tcl,$(PART_FINAL)/views_$(1).log)

$(PART_ROUTE_DIR)/views.key: $(PART_ROUTE_DIR)/final.done FORCE
	$(call write_key,$(PART_ROUTE_DIR)/final.key $(PROJECT_ROOT)/flow/fpin_part/views.tcl $(PROJECT_ROOT)/constraints/fpin_part_view.sdc \
		$(PROJECT_ROOT)/constraints/fpin_part_func.sdc $(PROJECT_ROOT)/constraints/fpin_part_func_1g.sdc,$(FLOW_THREADS))

$(PART_ROUTE_DIR)/views.done: $(PART_ROUTE_DIR)/views.key
	$(call part_final_view,slow,$(SS_LIBS),VIEW_LEF=$(PART_FINAL)/fpin_part.lef)
	$(call part_final_view,typical,$(TT_LIBS))
	$(call part_final_view,fast,$(FF_LIBS))
	touch $@

# Picture of the routed partition
$(PART_ROUTE_DIR)/picture.key: $(PART_ROUTE_DIR)/final.done FORCE
	$(call write_key,$(PART_ROUTE_DIR)/final.key $(PROJECT_ROOT)/flow/picture.tcl $(PROJECT_ROOT)/flow/picture_marks.tcl,$(FLOW_THREADS))

$(PART_FINAL)/fpin_part.png: $(PART_ROUTE_DIR)/picture.key
	cd $(PART_FINAL) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART_FINAL)/fpin_part.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 \
		PICTURE_LEFS='$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef' \
		openroad -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_ROOT)/flow/picture.tcl > $(PART_FINAL)/picture.log 2>&1

# The same with the spare clusters marked and named
$(PART_FINAL)/fpin_part_spares.png: $(PART_ROUTE_DIR)/picture.key
	cd $(PART_FINAL) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART_FINAL)/fpin_part.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 \
		PICTURE_LEFS='$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef' PICTURE_MARK='$(SPARE_MARK)' \
		openroad -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_ROOT)/flow/picture.tcl > $(PART_FINAL)/picture_spares.log 2>&1

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
.PHONY: cts-top grt-top route-top eco-top final-top picture-final-top picture-spares-top

TOP_ROUTE_DIR     = $(TOP_DIR)/route
TOP_ROUTE_RESULTS = $(TOP_ROUTE_DIR)/results/asap7/fpin_top/base
TOP_FINAL         = $(TOP_DIR)/final

# The top's global route reads 99% of the endpoints near the floor within
# 8 ps of sign-off, so its repairs keep 11 ps. Its post-route extraction
# puts the partitions' clock pins up to 6.6 ps earlier than sign-off's does,
# so the post-route repair keeps 10 ps and catches the rest.
TOP_HOLD_MARGIN     = 11
TOP_SETUP_MARGIN    = 10
TOP_ECO_HOLD_MARGIN = 10

# From the tree on, the partitions are timed by the routed partition's
# views, and its GDS goes into the top's. The flow's own drop analysis
# stops on the mesh's M8 and M9, which the platform gives no resistance;
# sign-off judges the drop.
top_backend = $(call layout,$(TOP_CONFIG),$(1) WORK_HOME=$(TOP_ROUTE_DIR) $(backend_settings) \
	PART_VIEWS=$(PART_FINAL) PART_VIEW_SLOW=$(PART_FINAL)/fpin_part_slow.lib PART_VIEW_FAST=$(PART_FINAL)/fpin_part_fast.lib \
	CTS_SDC_FILE=$(PROJECT_ROOT)/constraints/fpin_top_flow.sdc \
	PRE_CTS_TCL=$(PROJECT_ROOT)/flow/fpin_top/cts.tcl \
	POST_CTS_TCL=$(PROJECT_ROOT)/flow/fpin_top/post_cts.tcl \
	PRE_GLOBAL_ROUTE_TCL=$(PROJECT_ROOT)/flow/fpin_top/pre_grt.tcl \
	POST_GLOBAL_ROUTE_TCL=$(PROJECT_ROOT)/flow/fpin_top/post_grt.tcl \
	HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(TOP_SETUP_MARGIN) \
	ADDITIONAL_GDS=$(PART_FINAL)/fpin_part.gds GDS_ALLOW_EMPTY='fake.*' \
	PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=)

top_scripts = $(PROJECT_ROOT)/flow/fpin_top/cts.tcl $(PROJECT_ROOT)/flow/fpin_top/post_cts.tcl \
	$(PROJECT_ROOT)/flow/fpin_top/post_grt.tcl $(PROJECT_ROOT)/flow/fpin_top/corridor_usage.tcl \
	$(PROJECT_ROOT)/constraints/fpin_top_flow.sdc $(PROJECT_ROOT)/constraints/fpin_top_func.sdc $(PROJECT_ROOT)/constraints/fpin_top_func_1g.sdc

cts-top:           $(TOP_ROUTE_DIR)/cts.done
grt-top:           $(TOP_ROUTE_DIR)/grt.done
route-top:         $(TOP_ROUTE_DIR)/route.done
eco-top:           $(TOP_ROUTE_DIR)/eco.done
final-top:         $(TOP_ROUTE_DIR)/final.done
picture-final-top: $(TOP_FINAL)/fpin_top.png
picture-spares-top: $(TOP_FINAL)/fpin_top_spares.png

# Trees, corridor trunk and balance, and timing repair on them
$(TOP_ROUTE_DIR)/cts.key: $(TOP_DIR)/repair.done $(PART_ROUTE_DIR)/views.done FORCE
	$(call write_key,$(TOP_DIR)/repair.key $(PART_FINAL)/fpin_part.lef $(PART_FINAL)/fpin_part_slow.lib \
		$(PART_FINAL)/fpin_part_fast.lib $(backend_scripts) $(top_scripts),$(FLOW_THREADS) $(PNR_DONT_USE) \
		$(backend_settings_key) $(TOP_HOLD_MARGIN) $(TOP_SETUP_MARGIN))

$(TOP_ROUTE_DIR)/cts.done: $(TOP_ROUTE_DIR)/cts.key
	rm -rf $(TOP_ROUTE_DIR)/results $(TOP_ROUTE_DIR)/logs $(TOP_ROUTE_DIR)/reports $(TOP_ROUTE_DIR)/objects
	find $(TOP_ROUTE_DIR) -maxdepth 1 -name '*.key' ! -name cts.key -delete
	mkdir -p $(TOP_ROUTE_RESULTS)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_ROUTE_RESULTS)/3_place.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_ROUTE_RESULTS)/3_place.sdc
	$(call top_backend,do-4_1_cts do-4_cts STAGE_REPORT=4_cts_timing)
	touch $@

# Global route with repair on its parasitics, and the corridor's load
$(TOP_ROUTE_DIR)/grt.key: $(TOP_ROUTE_DIR)/cts.done FORCE
	$(call write_key,$(TOP_ROUTE_DIR)/cts.key $(PROJECT_ROOT)/flow/fpin_top/pre_grt.tcl,$(FLOW_THREADS))

$(TOP_ROUTE_DIR)/grt.done: $(TOP_ROUTE_DIR)/grt.key
	$(call top_backend,do-5_1_grt STAGE_REPORT=5_1_grt_timing)
	touch $@

# Detailed route and filler cells
$(TOP_ROUTE_DIR)/route.key: $(TOP_ROUTE_DIR)/grt.done FORCE
	$(call write_key,$(TOP_ROUTE_DIR)/grt.key,$(FLOW_THREADS))

$(TOP_ROUTE_DIR)/route.done: $(TOP_ROUTE_DIR)/route.key
	$(call top_backend,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

# Extraction, final DEF and netlist, and the GDS with the partition's merged
# Timing repair on the routed layout's own extraction, as at the partition
$(TOP_ROUTE_DIR)/eco.key: $(TOP_ROUTE_DIR)/route.done FORCE
	$(call write_key,$(TOP_ROUTE_DIR)/route.key $(PROJECT_ROOT)/flow/eco.tcl,$(FLOW_THREADS) $(ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN))

$(TOP_ROUTE_DIR)/eco.done: $(TOP_ROUTE_DIR)/eco.key
	$(call top_backend,run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN))
	cp $(TOP_ROUTE_RESULTS)/5_4_eco.odb $(TOP_ROUTE_RESULTS)/5_route.odb
	touch $@

$(TOP_ROUTE_DIR)/final.key: $(TOP_ROUTE_DIR)/eco.done $(PART_ROUTE_DIR)/final.done FORCE
	$(call write_key,$(TOP_ROUTE_DIR)/eco.key $(PART_FINAL)/fpin_part.gds,$(FLOW_THREADS))

$(TOP_ROUTE_DIR)/final.done: $(TOP_ROUTE_DIR)/final.key
	$(call top_backend,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds STAGE_REPORT=6_final_timing)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_ROUTE_RESULTS)/6_final.def $(TOP_FINAL)/fpin_top.def
	cp $(TOP_ROUTE_RESULTS)/6_final.gds $(TOP_FINAL)/fpin_top.gds
	cp $(TOP_ROUTE_RESULTS)/6_final.v $(TOP_FINAL)/fpin_top.v
	touch $@

# Picture of the routed top
$(TOP_ROUTE_DIR)/picture.key: $(TOP_ROUTE_DIR)/final.done FORCE
	$(call write_key,$(TOP_ROUTE_DIR)/final.key $(PROJECT_ROOT)/flow/picture.tcl $(PROJECT_ROOT)/flow/picture_marks.tcl,$(FLOW_THREADS))

$(TOP_FINAL)/fpin_top.png: $(TOP_ROUTE_DIR)/picture.key
	cd $(TOP_FINAL) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_FINAL)/fpin_top.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 \
		PICTURE_LEFS='$(TOP_MACRO_LEFS) $(PART_FINAL)/fpin_part.lef' \
		openroad -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_ROOT)/flow/picture.tcl > $(TOP_FINAL)/picture.log 2>&1

# The same with the spare clusters marked and named. A cluster spans about
# 13 pixels at this resolution, so its name is what finds it.
$(TOP_FINAL)/fpin_top_spares.png: $(TOP_ROUTE_DIR)/picture.key
	cd $(TOP_FINAL) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_FINAL)/fpin_top.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.3 \
		PICTURE_LEFS='$(TOP_MACRO_LEFS) $(PART_FINAL)/fpin_part.lef' PICTURE_MARK='$(SPARE_MARK)' \
		openroad -exit -no_init -threads $(FLOW_THREADS) $(PROJECT_ROOT)/flow/picture.tcl > $(TOP_FINAL)/picture_spares.log 2>&1

# ---------------------------------------------------------------------------
# Spare cell maps
# ---------------------------------------------------------------------------
.PHONY: spare-map test-check-spare-map

spare_map = $(PYTHON) $(PROJECT_ROOT)/scripts/spare_map.py --lef $(FLOW_HOME)/platforms/asap7/lef

# Each level's clusters from its placement's list, checked against the routed
# DEF, with the origins of the top's partition copies
spare-map: $(PART_ROUTE_DIR)/final.done $(TOP_ROUTE_DIR)/final.done $(PROJECT_ROOT)/scripts/spare_map.py
	$(spare_map) --level fpin_part --spares $(PART_RESULTS)/spares.tsv --def $(PART_FINAL)/fpin_part.def \
		--copies fpin_part --copies-def $(TOP_FINAL)/fpin_top.def --output $(PROJECT_ROOT)/doc/spare_map_fpin_part.rst
	$(spare_map) --level fpin_top --spares $(TOP_RESULTS)/spares.tsv --def $(TOP_FINAL)/fpin_top.def \
		--copies fpin_part --output $(PROJECT_ROOT)/doc/spare_map_fpin_top.rst

# The map must stop on a list whose cell stands elsewhere in the layout
test-check-spare-map:
	@mkdir -p $(BUILD_DIR)/checks
	! $(spare_map) --level spare_map_part --spares $(PROJECT_ROOT)/tests/cases/spare_map_moved.tsv \
		--def $(PROJECT_ROOT)/tests/cases/spare_map_part.def --output $(BUILD_DIR)/checks/spare_map_moved.rst \
		> $(BUILD_DIR)/checks/test_spare_map.log 2>&1
	@grep -q 'spare_c00_tie stands at 2.700 1.620 in the layout' $(BUILD_DIR)/checks/test_spare_map.log || \
		{ cat $(BUILD_DIR)/checks/test_spare_map.log; echo "the spare map did not fail as it should"; exit 1; }
	@echo "spare map failed on its bad input, as it should"

test-checks: test-check-spare-map
