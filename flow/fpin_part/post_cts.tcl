# ---------------------------------------------------------------------------
# post_cts.tcl  Timing repair on the partition's built tree
# ---------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival once the
# tree stands, so the constraints are read again before the repair
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. spare_lock.tcl]

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------
# Ahead of the repair, so that it buffers the few hops left between leaves
source $::env(SCAN_ORDER_TCL)

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
source [file join [file dirname [info script]] .. hold_repair.tcl]
repair_timing_helper
detailed_placement
estimate_parasitics -placement

source $::env(STAGE_REPORT_TCL)

# ---------------------------------------------------------------------------
# Macro clocks against their lane
# ---------------------------------------------------------------------------
# Clock arrival at each macro beside the lane's registers, mid-way between
# early and late at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Register clock pins below a net, through the tree's buffers
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
        } elseif {[string match SDF* $master]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/$::env(STAGE_REPORT)_macros.rpt w]
dict for {gate macro_gates} $::lane_gates {
    set registers {}
    foreach pin [clock_sinks [[[$block findInst $gate] findITerm GCLK] getNet]] {
        set arrival [clock_arrival [get_pins $pin]]
        if {$arrival ne ""} {
            lappend registers $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $report [format "%-34s registers %5.1f to %5.1f ps, mean %5.1f" $gate \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean]
    foreach pair $macro_gates {
        lassign $pair macro_gate macro_pin
        puts $report [format "  %-40s %5.1f ps" $macro_pin [clock_arrival [get_pins $macro_pin]]]
    }
}
close $report
