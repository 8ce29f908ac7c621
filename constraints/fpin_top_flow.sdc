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
# settle, so its setup is timed in shift mode alone
set_false_path -setup -from [get_ports scan_en]

# Flat timing across both levels counts the port budgets from the mean clock
# arrival at the port registers of both levels. The partitions' ll_ capture
# registers, four times as many as the top's, lead the top's own registers
# at SS and pull that mean about 60 ps earlier than the top's own mean
# (337.8 against 397.4 ps on the release 1.3 layouts), where the hold of the
# ELS input into the descriptor FIFO read 3.3 ps short of zero. The layout
# flow keeps that difference as hold margin on the ELS input, so its repair
# covers both references.
set_input_delay {*}$core_outside -min -60 $els_inputs
