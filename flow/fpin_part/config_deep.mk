# ---------------------------------------------------------------------------
# config_deep.mk  Layout settings of fpin_part in the deep outline
# ---------------------------------------------------------------------------

# Every setting of the row outline holds but those below
include $(PROJECT_ROOT)/flow/fpin_part/config.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export OUTLINE                          = deep
export WORK_HOME                        = $(BUILD_DIR)/fpin_part_deep

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# 77 x 133.65 um, the partition's slot in the deep top. The core, 1.08 um
# inside, keeps at least the row outline's 9,835 um2, since the same netlist
# fills 69% of that at 1 GHz.
export DIE_AREA                         = 0 0 77.004 133.65
export CORE_AREA                        = 1.08 1.08 75.924 132.57
