# ---------------------------------------------------------------------------
# post_grt.tcl  Top figures and corridor load after global route
# ---------------------------------------------------------------------------

source $::env(STAGE_REPORT_TCL)

set corridor_report $::env(REPORTS_DIR)/$::env(STAGE_REPORT)_corridor.rpt
source [file join [file dirname [info script]] corridor_usage.tcl]
