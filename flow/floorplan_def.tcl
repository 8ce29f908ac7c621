# ---------------------------------------------------------------------------
# floorplan_def.tcl  DEF of a floorplan, for its check
# ---------------------------------------------------------------------------

read_db $::env(FLOORPLAN_ODB)
write_def $::env(FLOORPLAN_DEF)
