# ---------------------------------------------------------------------------
# handoff.mk  Views of the routed top for chip integration
# ---------------------------------------------------------------------------

.PHONY: handoff

HANDOFF_DIR = $(BUILD_DIR)/handoff

handoff: $(HANDOFF_DIR)/handoff.done

# The top's timing views leave out the ports' driving cell, which the chip's
# own drivers replace; the SDC without it is made here from the functional one
top_view = VIEW_LIBS='$(2) $(PART_MACROS) $(TOP_MACRO_LIBS) $(PART_FINAL)/fpin_part_$(1).lib' \
	VIEW_ODB=$(TOP_ROUTE_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_ROUTE_RESULTS)/6_final.spef \
	VIEW_SDC=$(HANDOFF_DIR)/fpin_top_view.sdc VIEW_NAME=fpin_top_$(1) VIEW_LIB=$(HANDOFF_DIR)/fpin_top_$(1).lib $(3) \
	$(call layout_script,$(PROJECT_ROOT)/flow/fpin_part/views.tcl,$(HANDOFF_DIR)/views_$(1).log)

$(HANDOFF_DIR)/handoff.done: $(TOP_ROUTE_DIR)/final.done $(PART_ROUTE_DIR)/views.done \
		$(PROJECT_ROOT)/flow/fpin_part/views.tcl $(PROJECT_ROOT)/constraints/fpin_top_func.sdc \
		$(PROJECT_ROOT)/constraints/fpin_top_shift.sdc
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(TOP_FINAL)/fpin_top.gds $(TOP_FINAL)/fpin_top.v $(HANDOFF_DIR)/
	cp $(PART_FINAL)/fpin_part.v $(HANDOFF_DIR)/
	cp $(TOP_ROUTE_RESULTS)/6_final.spef $(HANDOFF_DIR)/fpin_top.spef
	cp $(PART_ROUTE_RESULTS)/6_final.spef $(HANDOFF_DIR)/fpin_part.spef
	cp $(PROJECT_ROOT)/constraints/fpin_top_func.sdc $(PROJECT_ROOT)/constraints/fpin_top_shift.sdc $(HANDOFF_DIR)/
	sed '/^set_driving_cell/d' $(PROJECT_ROOT)/constraints/fpin_top_func.sdc > $(HANDOFF_DIR)/fpin_top_view.sdc
	$(call top_view,slow,$(SS_LIBS),VIEW_LEF=$(HANDOFF_DIR)/fpin_top.lef)
	$(call top_view,typical,$(TT_LIBS))
	$(call top_view,fast,$(FF_LIBS))
	rm -f $(HANDOFF_DIR)/fpin_top_view.sdc
	touch $@
