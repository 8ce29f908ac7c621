# ---------------------------------------------------------------------------
# clock_slew.tcl  Clock tree slew against the SDC's clock-path limit
# ---------------------------------------------------------------------------

set level  $::env(SLEW_LEVEL)
set mode   $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set report $::env(SLEW_REPORT)
set margin $::env(SLEW_MARGIN_PS)

file mkdir [file dirname $report]
set summary [open $report w]
set failed  0

proc say {text} {
    puts "SLEW $text"
    puts $::summary $text
}

proc fail {text} {
    say "FAIL $text"
    set ::failed 1
}

proc give_up {text} {
    fail $text
    close $::summary
    exit 1
}

say "$level, mode $mode, corner $corner"

# ---------------------------------------------------------------------------
# Layout, libraries and parasitics
# ---------------------------------------------------------------------------
# Any file of the corner that can't be read ends the run, since the slews
# would otherwise come from wire estimates or another corner
if {[catch {
    read_db $::env(SLEW_ODB)
    say "layout $::env(SLEW_ODB)"
    foreach lib $::env(SLEW_LIBS) {
        read_liberty $lib
    }
    say "read [llength $::env(SLEW_LIBS)] Liberty files of the $corner corner"
    read_spef $::env(SLEW_SPEF)
    say "parasitics $::env(SLEW_SPEF)"
    read_sdc $::env(SLEW_SDC)
    say "constraints $::env(SLEW_SDC)"
} message]} {
    give_up "cannot read the $corner corner: $message"
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Clock-path limits as the timer holds them
# ---------------------------------------------------------------------------
# The constraints are written back out, so that a limit set in a sourced
# file, in a loop or on all_clocks is read just as the timer took it
set written [file rootname $report].sdc
write_sdc -no_timestamp $written
set handle [open $written]
set limits [dict create]
foreach line [split [read $handle] \n] {
    if {![string match "set_max_transition *-clock_path*" $line]} {
        continue
    }
    if {![regexp {\s([-\d.]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> value clocks]} {
        give_up "unparsed limit: $line"
    }
    foreach clock $clocks {
        if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
            dict set limits $clock $value
        }
    }
}
close $handle

set clocks {}
foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    if {[llength [get_property $clock sources]] == 0} {
        continue
    }
    if {![dict exists $limits $name]} {
        fail "clock $name has no clock-path slew limit in $::env(SLEW_SDC)"
        continue
    }
    lappend clocks $name
    say [format "clock %-9s limit %6.1f ps on the clock path, each pin held to %.1f ps" $name [dict get $limits $name] \
        [expr {[dict get $limits $name] - $margin}]]
}
if {[llength [all_clocks]] == 0} {
    give_up "no clock in $::env(SLEW_SDC)"
}
if {$failed} {
    say FAIL
    close $summary
    exit 1
}

# ---------------------------------------------------------------------------
# Clock tree pins
# ---------------------------------------------------------------------------
# From each clock's source the tree is followed through buffers, inverters
# and clock gates whatever the case analysis, since shift holds the gates'
# test enable high and the timer then passes no edge through them. Other
# logic, such as a clock mux, is followed only where the timer sees the
# clock at its output. Registers, macros and partitions end the tree.
proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return source
    }
    set cell [get_property [get_cells -of_objects $pin] liberty_cell]
    if {$cell eq ""} {
        return unknown
    }
    foreach {property kind} {is_clock_gate gate is_buffer buffer is_inverter buffer
                             is_macro macro is_memory macro is_sequential register} {
        if {[get_property $cell $property]} {
            return $kind
        }
    }
    return logic
}

set tree_pins   [dict create]
set followed    [dict create]
set open_spares {}

proc add_pin {pin clock kind} {
    set name [get_full_name $pin]
    if {![dict exists $::tree_pins $name]} {
        dict set ::tree_pins $name [list $kind [list $clock] $pin]
        return
    }
    lassign [dict get $::tree_pins $name] kind clocks
    if {[lsearch -exact $clocks $clock] < 0} {
        dict set ::tree_pins $name [list $kind [concat $clocks $clock] $pin]
    }
}

proc follow {driver clock} {
    set key "[get_full_name $driver] $clock"
    if {[dict exists $::followed $key]} {
        return
    }
    dict set ::followed $key 1
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
        return
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set kind [pin_kind $load]
        switch $kind {
            register - macro {
                if {[get_property $load is_clock] || [get_property $load is_register_clock]} {
                    add_pin $load $clock $kind
                }
            }
            gate - buffer {
                if {$kind eq "gate" && ![get_property $load is_clock]} {
                    continue
                }
                add_pin $load $clock $kind
                foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                    # A spare clock gate's output is open until a fix uses
                    # it, so no tree hangs there
                    set cell_name [get_name [get_cells -of_objects $output]]
                    set output_net [get_nets -quiet -of_objects $output]
                    if {$output_net in {"" NULL} && [string match spare_* $cell_name]} {
                        lappend ::open_spares [get_full_name $output]
                        continue
                    }
                    add_pin $output $clock $kind
                    follow $output $clock
                }
            }
            default {
                # Logic that passes the clock, or a hardened block's pin
                set outputs {}
                foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                    if {[llength [get_property $output clocks]]} {
                        lappend outputs $output
                    }
                }
                if {[llength $outputs] == 0} {
                    if {[get_property $load is_clock] || [get_property $load is_register_clock]} {
                        add_pin $load $clock block
                    }
                    continue
                }
                add_pin $load $clock logic
                foreach output $outputs {
                    add_pin $output $clock logic
                    follow $output $clock
                }
            }
        }
    }
}

foreach clock $clocks {
    foreach source [get_property [get_clocks $clock] sources] {
        add_pin $source $clock source
        follow $source $clock
    }
}
if {[dict size $tree_pins] == 0} {
    give_up "no clock tree pins"
}
set open_spares [lsort -unique $open_spares]
if {[llength $open_spares]} {
    say "[llength $open_spares] spare clock gate outputs open by design, no tree behind them: [lrange $open_spares 0 2] ..."
}

# ---------------------------------------------------------------------------
# Parasitics of the tree
# ---------------------------------------------------------------------------
# A tree net without parasitics would be timed as a bare pin load
report_parasitic_annotation -report_unannotated > [file rootname $report].annotation
set handle [open [file rootname $report].annotation]
set annotation [read $handle]
close $handle
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    give_up "no annotation report in [file rootname $report].annotation"
}
set bare {}
foreach line [split $annotation \n] {
    set name [string map {\\ ""} [string trim $line]]
    if {[dict exists $tree_pins $name]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    fail "[llength $bare] tree drivers have no parasitics: [lrange $bare 0 4]"
}

# ---------------------------------------------------------------------------
# Slew at every pin
# ---------------------------------------------------------------------------
# Every pin must stay the margin under its limit, so that a small change of
# the tree or its parasitics after this check cannot reach the limit
set details [open [file rootname $report].pins w]
puts $details [format "%-8s %-9s %8s %8s  %s" kind clock "slew ps" "held ps" pin]
set worst [dict create]
set over  0
set worst_pin ""
dict for {name entry} $tree_pins {
    lassign $entry kind pin_clocks pin
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        fail "no slew at $name"
        continue
    }
    set slew [expr {max($rise, $fall)}]
    set limit [expr {[tcl::mathfunc::min {*}[lmap clock $pin_clocks {dict get $limits $clock}]] - $margin}]
    set clock [lindex $pin_clocks 0]
    puts $details [format "%-8s %-9s %8.1f %8.1f  %s%s" $kind $clock $slew $limit $name \
        [expr {$slew > $limit ? "  OVER" : ""}]]
    if {$slew > $limit} {
        incr over
    }
    if {$worst_pin eq "" || $slew - $limit > $worst_slew - $worst_limit} {
        lassign [list $name $slew $limit] worst_pin worst_slew worst_limit
    }
    set key "$clock $kind"
    if {![dict exists $worst $key]} {
        dict set worst $key [list 0 -1.0 ""]
    }
    lassign [dict get $worst $key] count high high_pin
    incr count
    if {$slew > $high} {
        set high $slew
        set high_pin $name
    }
    dict set worst $key [list $count $high $high_pin]
}
close $details

say ""
say [format "%-9s %-8s %6s %9s %9s  %s" clock kind pins "worst ps" "held ps" "worst pin"]
foreach clock $clocks {
    foreach kind {source buffer gate logic register macro block} {
        if {![dict exists $worst "$clock $kind"]} {
            continue
        }
        lassign [dict get $worst "$clock $kind"] count high high_pin
        set limit [expr {[dict get $limits $clock] - $margin}]
        say [format "%-9s %-8s %6d %9.1f %9.1f  %s%s" $clock $kind $count $high $limit $high_pin \
            [expr {$high > $limit ? "  OVER" : ""}]]
    }
}
say ""
say [format "%d clock tree pins, %d over the limit less %.1f ps, listed in %s" [dict size $tree_pins] $over $margin \
    [file rootname $report].pins]
if {$worst_pin ne ""} {
    say [format "worst against its limit less the margin: %.1f ps of %.1f ps at %s" $worst_slew $worst_limit $worst_pin]
}
if {$over} {
    fail "$over clock tree pins over the limit less the margin"
}

say [expr {$failed ? "FAIL" : "PASS"}]
close $summary
if {$failed} {
    exit 1
}
