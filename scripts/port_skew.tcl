# ---------------------------------------------------------------------------
# port_skew.tcl  Clock insertion at the registers on port paths
# ---------------------------------------------------------------------------

set report [open $::env(SKEW_REPORT) w]
set failed 0

proc say {text} {
    puts "SKEW $text"
    puts $::report $text
}

proc fail {text} {
    say "FAIL $text"
    set ::failed 1
}

# Statistics of a list of arrivals in ps
proc spread {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    return [list [llength $values] [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

proc clock_pins_of {cells} {
    get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"
}

# Midway between the early and the late arrival of the rising edge, as the
# port budgets take the mean arrival
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# ---------------------------------------------------------------------------
# Database with its tree
# ---------------------------------------------------------------------------
if {[info exists ::env(SKEW_DEF)]} {
    foreach lef $::env(SKEW_LEFS) {
        read_lef $lef
    }
    read_def $::env(SKEW_DEF)
    set layout $::env(SKEW_DEF)
} else {
    read_db $::env(SKEW_ODB)
    set layout $::env(SKEW_ODB)
}
foreach lib $::env(SKEW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(SKEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed wires are extracted, and estimated from placement before routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# The timer sees an extraction only once it is read back from SPEF
if {$routed} {
    set spef [file rootname $::env(SKEW_REPORT)].spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    say "layout $layout, parasitics extracted from its routes"
} else {
    estimate_parasitics -placement
    say "layout $layout, parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

# A clock port that drives registers straight has no tree behind it
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net    [get_nets -of_objects $source]
        set direct [get_pins -quiet -of_objects $net -filter "is_register_clock == 1"]
        if {[llength $direct] > 1} {
            fail "no clock tree: [get_full_name $source] drives [llength $direct] register clock pins directly"
        }
    }
}
if {$failed} {
    close $report
    exit 1
}

# ---------------------------------------------------------------------------
# Mean insertion of each clock
# ---------------------------------------------------------------------------
# A hardened block's own insertion to its port registers, from its own run
set copies {}
set inside [dict create]
if {$::env(SKEW_BLOCK) ne ""} {
    set copies [get_cells -quiet -filter "ref_name == $::env(SKEW_BLOCK)" *]
    set handle [open $::env(SKEW_BLOCK_FIGURES)]
    foreach {group clock mean} [read $handle] {
        dict set inside $group,$clock $mean
    }
    close $handle
    say "[llength $copies] copies of $::env(SKEW_BLOCK), insertion inside from $::env(SKEW_BLOCK_FIGURES)"
}
# Hardened blocks and cells that Liberty calls macros are no sinks of the
# registers' tree, as the port budgets count it
set sinks [dict create]
foreach pin [clock_pins_of [get_cells -hierarchical *]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [lsearch -exact $copies $cell] >= 0} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_property $clock full_name] [arrival $pin]
    }
}
if {[dict size $sinks] == 0} {
    fail "no register clock pin has a clock"
}

# The bar is a share of the period that the grade's constraints give
set bars [dict create]
dict for {clock values} $sinks {
    lassign [spread $values] count mean low high
    set period [get_property [get_clocks $clock] period]
    dict set bars $clock [expr {max($::env(SKEW_SHARE) * $period, $::env(SKEW_LEAST_PS))}]
    say [format "clock %-9s %6d sinks  insertion mean %6.1f  min %6.1f  max %6.1f ps, period %.1f ps, bar %.1f ps" \
             $clock $count $mean $low $high $period [dict get $bars $clock]]
}

# ---------------------------------------------------------------------------
# Reference registers of the hand-off
# ---------------------------------------------------------------------------
# The hand-off's port delays count from the clock's arrival at one register,
# so each block copy's port registers are held to that arrival here
set references [dict create]
if {$::env(SKEW_BLOCK) ne ""} {
    source [file join [file dirname [info script]] sdc_references.tcl]
    set named [sdc_references $::env(SKEW_HANDOFF_SDC)]
    foreach clock [dict keys $bars] {
        set pins [expr {[dict exists $named $clock] ? [dict get $named $clock] : {}}]
        if {[llength $pins] != 1} {
            fail "$::env(SKEW_HANDOFF_SDC) names [llength $pins] reference registers for $clock[expr {[llength $pins] ? ": $pins" : ""}]"
            continue
        }
        set pin [get_pins -quiet [lindex $pins 0]]
        if {[llength $pin] != 1} {
            fail "reference register [lindex $pins 0] of $clock is not a pin of this layout"
            continue
        }
        dict set references $clock [list [lindex $pins 0] [arrival $pin]]
        say [format "clock %-9s reference %s at %.1f ps, from %s" $clock [lindex $pins 0] [arrival $pin] \
                 $::env(SKEW_HANDOFF_SDC)]
    }
}

# ---------------------------------------------------------------------------
# Port registers by port group
# ---------------------------------------------------------------------------
# The groups name data ports alone. Scan ports reach every flop and clocks
# are the tree itself, so neither makes a register a port register.
set figures [open $::env(SKEW_FIGURES) w]
foreach group $::env(SKEW_GROUPS) {
    set inputs  [get_ports -quiet -filter "direction == input" ${group}_*]
    set outputs [get_ports -quiet -filter "direction == output" ${group}_*]
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_cells -quiet -of_objects [get_fanout -from $inputs -endpoints_only -flat]]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_cells -quiet -of_objects [get_fanin -to $outputs -startpoints_only -flat]]
    }
    set own {}
    set blocks {}
    foreach cell [lsort -unique $cells] {
        if {[lsearch -exact $copies $cell] >= 0} {
            lappend blocks $cell
        } else {
            lappend own {*}[clock_pins_of $cell]
        }
    }
    if {[llength $own] == 0 && [llength $blocks] == 0} {
        fail "port group $group reaches no register"
        continue
    }

    # The level's own registers by clock, for the level above
    set values [dict create]
    foreach pin $own {
        foreach clock [get_property $pin clocks] {
            dict lappend values [get_property $clock full_name] [arrival $pin]
        }
    }
    dict for {clock arrivals} $values {
        lassign [spread $arrivals] count mean low high
        say [format "ports %-6s %-9s %6d registers  insertion mean %6.1f  min %6.1f  max %6.1f ps" \
                 $group $clock $count $mean $low $high]
        puts $figures "$group $clock $mean"
    }

    # Each copy of the block is clocked at its pin, and its own registers on
    # these ports a mean insertion later, as its own run measured
    foreach cell $blocks {
        set pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
        if {[llength $pin] != 1} {
            fail "[get_full_name $cell] has [llength $pin] clock pins"
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            fail "[get_full_name $cell] has [llength $clocks] clocks at its clock pin"
            continue
        }
        set clock [get_property [lindex $clocks 0] full_name]
        if {![dict exists $inside $group,$clock]} {
            fail "[get_full_name $cell]: its own run gives no insertion for $group on $clock"
            continue
        }
        if {![dict exists $references $clock]} {
            fail "[get_full_name $cell]: no reference register for $clock"
            continue
        }
        set effective [expr {[arrival $pin] + [dict get $inside $group,$clock]}]
        set bar [dict get $bars $clock]
        lassign [dict get $references $clock] reference at
        set apart [expr {abs($effective - $at)}]
        set line [format "ports %-6s %-9s %-8s at pin %6.1f + inside %6.1f = %6.1f ps, %5.1f from the reference %6.1f (at most %.1f)" \
                      $group $clock [get_full_name $cell] [arrival $pin] [dict get $inside $group,$clock] $effective $apart $at $bar]
        if {$apart <= $bar} {
            say "PASS $line"
        } else {
            fail $line
        }
    }
}
close $figures

say [expr {$failed ? "FAIL" : "PASS"}]
close $report
if {$failed} {
    exit 1
}
