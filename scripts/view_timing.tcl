# ---------------------------------------------------------------------------
# view_timing.tcl  Port slacks of a netlist or of its view
# ---------------------------------------------------------------------------

set side   $::env(VIEW_SIDE)
set top    $::env(VIEW_TOP)
set folder $::env(VIEW_FOLDER)
set sdc    $::env(VIEW_SDC)

proc give_up {text} {
    puts "VIEW ERROR $text"
    exit 1
}

if {$side ni {netlist view}} {
    give_up "VIEW_SIDE is netlist or view, not $side"
}
file mkdir $folder

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# The view side links a wrapper whose ports carry the names of the view's
# pins, each bus with the view's own range, and one instance of the view
if {$side eq "netlist"} {
    read_verilog $::env(VIEW_NETLIST)
    link_design $top
} else {
    set before [lmap lib [get_libs *] {get_name $lib}]
    read_liberty $::env(VIEW_LIB)
    set added [lmap lib [get_libs *] {expr {[get_name $lib] in $before ? [continue] : [get_name $lib]}}]
    if {[llength $added] != 1} {
        give_up "[file tail $::env(VIEW_LIB)] adds [llength $added] libraries"
    }
    set cell [get_lib_cells -quiet [lindex $added 0]/$top]
    if {$cell eq ""} {
        give_up "[file tail $::env(VIEW_LIB)] holds no cell $top"
    }

    # The timer gives a bus either as one port with members or as its bits,
    # so both are taken as bits and gathered again by name
    set names {}
    set bits [dict create]
    set directions [dict create]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        set direction [get_property $port direction]
        if {$direction ni {input output inout}} {
            give_up "pin [$port name] of the view is of direction $direction"
        }
        set members [list [$port name]]
        if {[$port is_bus]} {
            set members {}
            set iterator [$port member_iterator]
            while {[$iterator has_next]} {
                lappend members [[$iterator next] name]
            }
            $iterator finish
        }
        foreach member $members {
            set base $member
            set index ""
            regexp {^(.*)\[(\d+)\]$} $member -> base index
            if {![dict exists $directions $base]} {
                lappend names $base
                dict set directions $base $direction
                dict set bits $base {}
            } elseif {[dict get $directions $base] ne $direction} {
                give_up "bits of $base of the view differ in direction"
            }
            if {$index ne ""} {
                dict lappend bits $base $index
            }
        }
    }
    $ports finish

    set declarations {}
    set connections {}
    foreach name $names {
        set range ""
        set indices [dict get $bits $name]
        if {[llength $indices]} {
            set low  [tcl::mathfunc::min {*}$indices]
            set high [tcl::mathfunc::max {*}$indices]
            if {[llength [lsort -unique -integer $indices]] != [llength $indices]
                    || [llength $indices] != $high - $low + 1} {
                give_up "bus $name of the view has bits [lsort -integer $indices], not one range"
            }
            # The range runs the way the view gives its bits
            set range [expr {[lindex $indices 0] >= [lindex $indices end] ? "\[$high:$low\] " : "\[$low:$high\] "}]
        }
        lappend declarations "  [dict get $directions $name] $range$name;"
        lappend connections ".$name\($name\)"
    }

    set wrapper [file join $folder ${top}_view.v]
    set out [open $wrapper w]
    puts $out "module ${top}_view ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $top view ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${top}_view
}

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------
# As the views are written: the mode's constraints before the clocks are
# propagated, then the parasitics, and no source latency. A Liberty cell
# has no clock path that a reference register could share with a port's
# register, so common-path credit is off on both sides.
if {$side eq "netlist"} {
    read_sdc $sdc
    read_spef $::env(VIEW_SPEF)
} else {
    read_sdc [file join $folder view.sdc]
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
sta::set_crpr_enabled 0

# ---------------------------------------------------------------------------
# Port figures
# ---------------------------------------------------------------------------
# Each port's worst setup and hold slack over the paths from an input or to
# an output, with the check and the register or port at the far end. A port
# that case analysis holds constant has no path, whatever slack the timer
# keeps on its pin.
proc port_figures {port direction} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst [dict create]
    foreach path [find_timing_paths $side $port -path_delay min_max -group_path_count 1] {
        set kind [$path min_max]
        set slack [get_property $path slack]
        if {[dict exists $worst $kind] && [lindex [dict get $worst $kind] 0] <= $slack} {
            continue
        }
        set pin [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        set role [expr {[$path is_path_delay] ? "max_delay" : [string map {" " _} [$path check_role]]}]
        set cell [get_cells -quiet -of_objects $pin]
        set master [expr {$cell eq "" ? "port" : [get_property $cell ref_name]}]
        dict set worst $kind [list $slack "$role [get_full_name $pin] $master"]
    }
    set slacks {}
    set ends {}
    foreach kind {max min} {
        if {[dict exists $worst $kind]} {
            lassign [dict get $worst $kind] slack end
            lappend slacks [format %.3f $slack]
            lappend ends $end
        } else {
            lappend slacks none
            lappend ends -
        }
    }
    concat $slacks $ends
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
    }
}
set out [open [file join $folder $side.tsv] w]
foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
        puts $out [join [list $name clock none none - -] \t]
    } else {
        puts $out [join [list $name $direction {*}[port_figures $port $direction]] \t]
    }
}
puts $out "# end"
close $out
if {$side eq "view"} {
    exit 0
}

# ---------------------------------------------------------------------------
# Constraints of the view side
# ---------------------------------------------------------------------------
# Port delays that count from a reference register, whose clock pin the
# view's wrapper has not, count from the clock's edge instead, with the
# register's clock arrival that this run measured added, as the timer takes
# it: for an input the late one to max delays and the early one to min
# delays, for an output the early one to max delays and the late one to min
# delays.
# Without reference registers the view side reads the constraints as given.
proc commands_of {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set commands {}
    set command ""
    foreach line [split $text \n] {
        if {[string index $line end] eq "\\"} {
            append command [string range $line 0 end-1] " "
            continue
        }
        append command $line
        lappend commands [string trim [regsub -all {\s+} $command " "]]
        set command ""
    }
    return $commands
}

# The options hold bracketed commands, which are no Tcl list
proc has_word {text word} {
    regexp -- "(^| )[string map {- \\-} $word]( |\$)" $text
}

# Early and late arrival of a clock's rising edge at a register clock pin
proc clock_arrival {pin clock} {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
        give_up "reference register pin $pin is not in the netlist"
    }
    with_output_to_variable text [list report_arrival -digits 6 $object]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        give_up "the reference register $pin has no arrival of the rising edge of $clock, only: [string trim $text]"
    }
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    list [expr {$early - $edge}] [expr {$late - $edge}]
}

set reference_pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]\{]+))\](.*)$}
set lines {}
set references [dict create]
foreach command [commands_of $sdc] {
    if {[string index $command 0] eq "#" || ![string match "*-reference_pin*" $command]} {
        lappend lines $command
        continue
    }
    if {![regexp $reference_pattern $command -> name delay before braced bare after]} {
        give_up "reference register in a form the check does not take: $command"
    }
    set pin "$braced$bare"
    set options "$before$after"
    foreach flag {-clock_fall -rise -fall -network_latency_included -source_latency_included -reference_pin} {
        if {[has_word $options $flag]} {
            give_up "$flag beside a reference register: $command"
        }
    }
    if {![regexp {\-clock \[get_clocks \{?([^\s\}\]]+)\}?\]} $options -> clock]} {
        give_up "reference register without a clock: $command"
    }
    if {![dict exists $references $pin]} {
        dict set references $pin [list $clock {*}[clock_arrival $pin $clock]]
    }
    lassign [dict get $references $pin] taken early late
    if {$taken ne $clock} {
        give_up "$pin is the reference of both $taken and $clock"
    }
    # An input's register launches its data, so its late arrival counts for
    # setup and its early one for hold; an output's register captures, so
    # the other way round
    if {$name eq "set_input_delay"} {
        set sign 1
        set for_max $late
        set for_min $early
    } else {
        set sign -1
        set for_max $early
        set for_min $late
    }
    set limits [lmap limit {-max -min} {expr {[has_word $options $limit] ? $limit : [continue]}}]
    if {![llength $limits]} {
        lappend lines "$name [format %.6f [expr {$delay + $sign * $for_max}]] $options -max"
        set options [expr {[has_word $options -add_delay] ? $options : "$options -add_delay"}]
        lappend lines "$name [format %.6f [expr {$delay + $sign * $for_min}]] $options -min"
    } else {
        set arrival [expr {$limits eq "-max" ? $for_max : $for_min}]
        lappend lines "$name [format %.6f [expr {$delay + $sign * $arrival}]] $options"
    }
}

# The timer must hold no reference register that the text did not name
write_sdc -no_timestamp [file join $folder netlist_written.sdc]
foreach command [commands_of [file join $folder netlist_written.sdc]] {
    if {[regexp {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]\{]+))\]} $command -> braced bare]
            && ![dict exists $references "$braced$bare"]} {
        give_up "the constraints gave $braced$bare as a reference register in a form the check does not read"
    }
}

set out [open [file join $folder view.sdc] w]
if {[dict size $references]} {
    dict for {pin values} $references {
        lassign $values clock early late
        puts $out [format "# %s counts from %s, early %.3f late %.3f" $clock $pin $early $late]
    }
    puts $out [join $lines \n]
} else {
    puts $out "source [list [file normalize $sdc]]"
}
close $out
