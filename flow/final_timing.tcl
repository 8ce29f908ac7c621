# ---------------------------------------------------------------------------
# final_timing.tcl  Routed timing on the extraction at each corner
# ---------------------------------------------------------------------------

# The stock final report reads the extraction once, which leaves the fast
# corner on estimates, so each corner reads it again
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(STAGE_REPORT_TCL)
