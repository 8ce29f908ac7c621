# ---------------------------------------------------------------------------
# config_deep.mk  Layout settings of fpin_top in the deep outline
# ---------------------------------------------------------------------------

# Every setting of the row outline holds but those below
include $(PROJECT_ROOT)/flow/fpin_top/config.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export OUTLINE                          = deep
export WORK_HOME                        = $(BUILD_DIR)/fpin_top_deep
export SYNTH_NETLIST_FILES              = $(BUILD_DIR)/fpin_top_deep/synth/fpin_top.v

# The deep outline's placed partition
export PART_VIEWS                       = $(BUILD_DIR)/fpin_part_deep/views

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# 443 x 148 um (3:1): four partitions of 77 x 133.65 um 2 um above the south
# edge, the center region of 93 um, margins of 5 um and gaps of 8 um, and
# the corridor of 12 um above the partitions
export DIE_AREA                         = 0 0 443.016 147.96
export CORE_AREA                        = 0 0 443.016 147.96

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# The deep center is taller, and at the row outline's density the top's own
# logic spread over it, with about 600 more buffers on long wires and eight
# more spare clusters than in the row outline. A closer placement keeps the
# top under its placed-cell goal.
export PLACE_DENSITY                    = 0.55
