# ---------------------------------------------------------------------------
# fpin_part_flow.sdc  Partition timing read by the layout flow
# ---------------------------------------------------------------------------

# Until the tree builder runs the clock nets are ideal, and a clock-path
# limit would only weigh their unbuffered slew in placement and its repairs.
# The tree step reads these constraints again, with the limit (cts.tcl).
if {![info exists ::clock_tree_built] && ![info exists ::clock_tree_building]} {
    set ideal_clocks 1
}

# scan_en stays free here, so that placement and repair also see the shift
# paths from scan flop to scan flop, at the functional clock
source [file join [file dirname [info script]] fpin_part_func_1g.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, with test clock cycles to
# settle, so its setup is timed in shift mode alone, against the tester's
# budget
set_false_path -setup -from [get_ports scan_en]

# The top's repair keeps 11 ps of hold at the partitions' ll_ pins, as the
# partition's view gives it, and with the partitions' registers a few ps
# before the top's mean at FF it added 418 hold buffers there at global
# route on the first 1 GHz layouts. The partition's own repair therefore
# keeps 10 ps more at its ll_ inputs, where its port buffers take the delay,
# and sign-off keeps the budget of 0.
set_input_delay {*}$outside -min -10 $link_inputs
