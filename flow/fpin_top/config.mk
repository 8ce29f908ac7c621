# ---------------------------------------------------------------------------
# config.mk  Layout settings of the top fpin_top
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export PLATFORM                         = asap7
export DESIGN_NAME                      = fpin_top
export DESIGN_NICKNAME                  = fpin_top
export OUTLINE                          = row
export WORK_HOME                        = $(BUILD_DIR)/fpin_top
export SDC_FILE                         = $(PROJECT_ROOT)/constraints/fpin_top_flow.sdc

# The netlist comes from the project's synthesis step
export SYNTH_NETLIST_FILES              = $(BUILD_DIR)/fpin_top/synth/fpin_top.v

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
export ASAP7_USE_VT                     = LVT RVT SLVT
export CORNER                           = WC
export CORNERS                          = slow fast

# The partitions come as the placed partition's LEF and timing views
export PART_VIEWS                       = $(BUILD_DIR)/fpin_part/views
export TOP_MACRO_LEFS                   = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export TOP_MACRO_LIBS                   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS                  = $(TOP_MACRO_LEFS) $(PART_VIEWS)/fpin_part.lef
export ADDITIONAL_LIBS                  = $(TOP_MACRO_LIBS) $(PART_VIEWS)/fpin_part_slow.lib
export SLOW_LIB_FILES                   = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(PART_VIEWS)/fpin_part_slow.lib
export FAST_LIB_FILES                   = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(PART_VIEWS)/fpin_part_fast.lib

# The kit ships no layout for its memories, and the partition's comes later
export GDS_ALLOW_EMPTY                  = fake.*|fpin_part

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# 600 x 109 um (5.5:1): four partitions of 108 x 95 um 2 um above the south
# edge, the center region of 126 um, margins of 5 um and gaps of 8 um, and
# the corridor of 12 um above the partitions
export DIE_AREA                         = 0 0 600.21 109.35
export CORE_AREA                        = 0 0 600.21 109.35

export PRE_FLOORPLAN_TCL                = $(PROJECT_ROOT)/flow/dont_use.tcl
export MACRO_PLACEMENT_TCL              = $(PROJECT_ROOT)/flow/fpin_top/floorplan.tcl
export MACRO_ROWS_HALO_X                = 1.08
export MACRO_ROWS_HALO_Y                = 0.54
export PDN_TCL                          = $(PROJECT_ROOT)/flow/fpin_top/pdn.tcl
export POST_PDN_TCL                     = $(PROJECT_ROOT)/flow/scan_swap.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY                    = 0.45
export GPL_TIMING_DRIVEN                = 1
export GPL_ROUTABILITY_DRIVEN           = 1
export POST_GLOBAL_PLACE_TCL            = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL                   = $(PROJECT_ROOT)/flow/spare_cells.tcl
# Three chains of clk_core and one of clk_axi; chains 0 to 15 are the partitions'
export SCAN_CHAINS                      = clk_core {16 17 18} clk_axi {19}
# No chain ends on a synchronizer's first stage, the register named stage
# in each fpin_sync, whose D is an asynchronous reset pin
export SCAN_NOT_LAST                    = \mstage\M
export POST_DETAIL_PLACE_TCL            = $(PROJECT_ROOT)/flow/place_checks.tcl
export TNS_END_PERCENT                  = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# M7 is the top's only signal layer above the partitions; M8 and M9 carry power
export MIN_ROUTING_LAYER                = M2
export MAX_ROUTING_LAYER                = M7
