# ---------------------------------------------------------------------------
# fpin_top_flow.sdc  Top timing read by the layout flow
# ---------------------------------------------------------------------------

# Until the tree builder runs the clock nets are ideal, and a clock-path
# limit would only weigh their unbuffered slew in placement and its repairs.
# The tree step reads these constraints again, with the limit (cts.tcl).
if {![info exists ::clock_tree_built] && ![info exists ::clock_tree_building]} {
    set ideal_clocks 1
}

# scan_en stays free here, so that placement and repair also see the shift
# paths from scan flop to scan flop, at the functional clocks
source [file join [file dirname [info script]] fpin_top_func_1g.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, with test clock cycles to
# settle, so its setup is timed in shift mode alone, against the tester's
# budget
set_false_path -setup -from [get_ports scan_en]
