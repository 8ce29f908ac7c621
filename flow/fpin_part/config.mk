# ---------------------------------------------------------------------------
# config.mk  Layout settings of the partition fpin_part
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export PLATFORM                         = asap7
export DESIGN_NAME                      = fpin_part
export DESIGN_NICKNAME                  = fpin_part
export OUTLINE                          = row
export WORK_HOME                        = $(BUILD_DIR)/fpin_part
export SDC_FILE                         = $(PROJECT_ROOT)/constraints/fpin_part_flow.sdc

# The netlist comes from the project's synthesis step
export SYNTH_NETLIST_FILES              = $(BUILD_DIR)/fpin_part/synth/fpin_part.v

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
export ASAP7_USE_VT                     = LVT RVT SLVT
export CORNER                           = WC
export CORNERS                          = slow fast

export HIST_MACRO_LEF                   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export HIST_MACRO_LIB                   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS                  = $(HIST_MACRO_LEF)
export ADDITIONAL_LIBS                  = $(HIST_MACRO_LIB)
export SLOW_LIB_FILES                   = $(WC_NLDM_LIB_FILES) $(HIST_MACRO_LIB)
export FAST_LIB_FILES                   = $(BC_NLDM_LIB_FILES) $(HIST_MACRO_LIB)

# The kit ships no layout for the macro
export GDS_ALLOW_EMPTY                  = fake.*

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# 108 x 95 um, the partition's slot in the top, with the core 1.08 um inside.
# The width follows from the first synthesis (28,900 cells and 6,150 um2
# with the macros), for a start near 60% of the core.
export DIE_AREA                         = 0 0 108.054 95.04
export CORE_AREA                        = 1.08 1.08 106.974 93.96

export PRE_FLOORPLAN_TCL                = $(PROJECT_ROOT)/flow/dont_use.tcl
export MACRO_PLACEMENT_TCL              = $(PROJECT_ROOT)/flow/fpin_part/floorplan.tcl
export MACRO_ROWS_HALO_X                = 0.8
export MACRO_ROWS_HALO_Y                = 1.08
export PDN_TCL                          = $(PROJECT_ROOT)/flow/fpin_part/pdn.tcl
export POST_PDN_TCL                     = $(PROJECT_ROOT)/flow/scan_swap.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY                    = 0.62
export GPL_TIMING_DRIVEN                = 1
export GPL_ROUTABILITY_DRIVEN           = 1
export POST_GLOBAL_PLACE_TCL            = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL                   = $(PROJECT_ROOT)/flow/spare_cells.tcl
# Four chains of clk_core on scan_in[3:0] and scan_out[3:0]
export SCAN_CHAINS                      = clk_core {0 1 2 3}
export POST_DETAIL_PLACE_TCL            = $(PROJECT_ROOT)/flow/place_checks.tcl
export TNS_END_PERCENT                  = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER                = M2
export MAX_ROUTING_LAYER                = M6
