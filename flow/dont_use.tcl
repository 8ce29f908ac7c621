# ---------------------------------------------------------------------------
# dont_use.tcl  Barred cells for steps that resize on their own
# ---------------------------------------------------------------------------

# The stock floorplan and post-placement repair steps don't read
# DONT_USE_CELLS themselves, so they would bring back the cells it bars
set_dont_use $::env(DONT_USE_CELLS)
