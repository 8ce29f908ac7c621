# ---------------------------------------------------------------------------
# pre_grt.tcl  Router settings and repairs of the partition's global route
# ---------------------------------------------------------------------------

source $::env(LAYOUT_SESSION_TCL)
source [file join [file dirname [info script]] .. hold_repair.tcl]
