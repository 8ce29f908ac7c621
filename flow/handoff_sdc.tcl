# ---------------------------------------------------------------------------
# handoff_sdc.tcl  Plain hand-off SDC of one mode, every corner loaded
# ---------------------------------------------------------------------------

set corners $::env(SDC_CORNERS)
set report  [open $::env(SDC_REPORT) w]

proc say {text} {
    puts "SDC $text"
    puts $::report $text
}

# ---------------------------------------------------------------------------
# Libraries, layout and parasitics
# ---------------------------------------------------------------------------
# Each corner takes the partition's own view and the parasitics that
# sign-off timed there
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(SDC_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(SDC_ODB)

proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(SDC_SPEF_$corner)
    }
}
read_parasitics

# {port {setup hold}}, the worst over the corners, empty where not timed
proc port_slacks {} {
    set found [dict create]
    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input output}} {
            continue
        }
        set values {}
        foreach property {slack_max slack_min} {
            set slack [get_property $port $property]
            lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : ""}]
        }
        dict set found [get_full_name $port] $values
    }
    return $found
}

# ---------------------------------------------------------------------------
# The project's constraints
# ---------------------------------------------------------------------------
# With every corner loaded, at_mean_arrival names one register for each
# clock, the one nearest the mean arrival at every corner. The port delays
# keep it as their -reference_pin. A timer reads that at each corner's own
# tree and keeps the common-path credit that sign-off counted, where a fixed
# clock latency would need a number for each corner and lose that credit.
set ::clock_tree_built 1
source $::env(SDC_IN)
set_propagated_clock [all_clocks]

# The timer keeps each net's reduced model from the first arrival asked for,
# which the loads set after it don't reach until the parasitics are read again
read_parasitics
set sourced [port_slacks]

set sdc_name [current_design]_$::env(SDC_MODE).sdc
set raw [file join [file dirname $::env(SDC_REPORT)] [file rootname $sdc_name]_written.sdc]
write_sdc -digits 3 $raw

# ---------------------------------------------------------------------------
# Plain form
# ---------------------------------------------------------------------------
# Bits of each bus, to name a whole bus as BUS[*]
set bus_width [dict create]
foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
        dict incr bus_width $bus
    }
}

proc port_list {names} {
    set bits [dict create]
    set single {}
    foreach name [lsort -unique $names] {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            dict lappend bits $bus $name
        } else {
            lappend single $name
        }
    }
    dict for {bus members} $bits {
        if {[llength $members] == [dict get $::bus_width $bus]} {
            lappend single "$bus\[*\]"
        } else {
            lappend single {*}$members
        }
    }
    return [lsort -dictionary $single]
}

# Long port lists go on over lines inside the braces
proc get_ports_text {names} {
    set lines {}
    set line ""
    foreach name [port_list $names] {
        if {[string length $line] + [string length $name] > 90} {
            lappend lines $line
            set line ""
        }
        append line [expr {$line eq "" ? "" : " "}] $name
    }
    lappend lines $line
    return "\[get_ports \{[join $lines " \\\n    "]\}\]"
}

# Commands of a written file, one a line
proc commands_of {file} {
    set handle [open $file]
    set commands {}
    set command ""
    foreach line [split [read $handle] \n] {
        if {[string index $line end] eq "\\"} {
            append command [string range $line 0 end-1] " "
            continue
        }
        append command $line
        set command [string trim [regsub -all {\s+} $command " "]]
        if {$command ne "" && [string index $command 0] ne "#"} {
            lappend commands $command
        }
        set command ""
    }
    close $handle
    return $commands
}
set commands [commands_of $raw]

# ---------------------------------------------------------------------------
# Functional reference registers
# ---------------------------------------------------------------------------
# The constraints may take a spare flop, whose clock pin a metal fix can
# move. Such a clock takes instead the functional register whose arrival
# lies nearest the mean at every corner, with the mean over all of its
# registers as before.
if {[info commands ::clock_arrival::sinks] eq ""} {
    error "the sign-off helper has no ::clock_arrival::sinks here, so the registers can't be measured"
}

proc instance_of {pin} {
    string range $pin 0 [expr {[string last / $pin] - 1}]
}

proc is_spare {pin} {
    regexp -- $::env(SDC_SPARE_MARK) [instance_of $pin]
}

set reference_pattern {\-clock \[get_clocks \{?([^\s\}\]]+)\}?\].*-reference_pin \[get_pins \{([^\}]+)\}\]}
set taken [dict create]
foreach command $commands {
    if {[regexp $reference_pattern $command -> clock pin]} {
        dict set taken $clock $pin 1
    }
}
set moves [dict create]
dict for {clock pins} $taken {
    if {[dict size $pins] != 1} {
        error "$clock has [dict size $pins] reference registers in the constraints: [dict keys $pins]"
    }
    set pin [lindex [dict keys $pins] 0]
    if {![is_spare $pin]} {
        continue
    }
    set gaps [dict create]
    dict for {corner latencies} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $latencies]
        dict for {sink time} $latencies {
            set name [get_full_name $sink]
            if {![is_spare $name]} {
                dict lappend gaps $name [expr {abs($time - $mean)}]
            }
        }
    }
    if {![dict size $gaps]} {
        error "$clock reaches no functional register to count its port delays from"
    }
    set ranked [lmap {name values} $gaps {list [tcl::mathfunc::max {*}$values] $name}]
    set functional [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    dict set moves $clock [list $pin $functional]
    set commands [lmap command $commands {
        string map [list "-reference_pin \[get_pins \{$pin\}\]" "-reference_pin \[get_pins \{$functional\}\]"] $command
    }]
    say "$clock: the constraints take the spare flop $pin, the hand-off the functional register $functional"
}

# Ports whose delays count from a register that moved, and the clock's
# own port, whose slack the timer takes from every path of the clock. The
# timer credits the clock path that a port's register shares with the
# reference, so these ports time otherwise than by the constraints.
set moved_ports [dict create]
foreach command $commands {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{?([^\s\}\]]+)\}?\].* \[get_ports \{?([^\}\]]+\]?)\}?\]$} \
            $command -> clock port] && [dict exists $moves $clock]} {
        dict set moved_ports $port 1
    }
}
foreach clock [dict keys $moves] {
    foreach source [get_property [get_clocks $clock] sources] {
        dict set moved_ports [get_full_name $source] 1
    }
}

# What the written form loses or ties to one corner is stated again:
#   the library of one corner in set_driving_cell is left out;
#   a design derate without a type is set on cells and nets, as the
#   project's constraints do, so that no reader's default derates checks;
#   lib cell derates, once for each corner's library, name the cell in any;
#   a clock given by its bare name is given by get_clocks, where the
#   uncertainty between two clocks already names both.
set port_pattern {\[get_ports (?:\{([^\}]+)\}|([^\s\]\{]+))\]}
set plain {}
set groups [dict create]
foreach command $commands {
    regsub { -library \S+} $command "" command
    regsub {^(set_clock_uncertainty .*) ([A-Za-z_][^\s\[\]\{\}]*)$} $command {\1 [get_clocks {\2}]} command
    regsub -all {\[get_lib_cells \{?[^/\s\}]+/([^\s\}\]]+)\}?\]} $command {[get_lib_cells {*/\1}]} command
    if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $command -> side value]} {
        lappend plain "set_timing_derate $side -cell_delay $value" "set_timing_derate $side -net_delay $value"
        continue
    }
    while {[regexp {\[list ((?:\[get_ports (?:\{[^\}]+\}|[^\s\]\{]+)\] ?)+)\]} $command whole members]} {
        set names [lmap {match braced bare} [regexp -all -inline $::port_pattern $members] {string cat $braced $bare}]
        set command [string map [list $whole [get_ports_text $names]] $command]
    }
    if {[regexp "^((?:set_input_delay|set_output_delay|set_load|set_driving_cell) .*) $::port_pattern\$" \
            $command -> head braced bare]} {
        if {![dict exists $groups $head]} {
            lappend plain "\x01$head"
        }
        dict lappend groups $head "$braced$bare"
        continue
    }
    lappend plain $command
}

set out [open $::env(SDC_OUT) w]
puts $out "# ---------------------------------------------------------------------------"
puts $out "# $sdc_name  Hand-off constraints of [current_design], $::env(SDC_MODE) mode"
puts $out "# ---------------------------------------------------------------------------"
puts $out "# Written from the project's [file tail $::env(SDC_IN)] on the routed top. Port delays"
puts $out "# count from the clock's arrival at one reference register for all corners."
puts $out ""
puts $out "set_units -time ps -capacitance fF"
set done [dict create]
foreach command $plain {
    if {[string index $command 0] eq "\x01"} {
        set head [string range $command 1 end]
        set command "$head \\\n    [get_ports_text [dict get $groups $head]]"
    }
    if {![dict exists $done $command]} {
        puts $out $command
        dict set done $command 1
    }
}
close $out

# ---------------------------------------------------------------------------
# Reference registers and their spread
# ---------------------------------------------------------------------------
# Each corner alone would take the register nearest its own mean
set handle [open $::env(SDC_OUT)]
set written [read $handle]
close $handle
set references [dict create]
foreach {match clock pin} [regexp -all -inline \
        {\-clock \[get_clocks \{?([^\s\}\]]+)\}?\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
    dict set references $clock $pin 1
}
say [format "%-9s %-8s %-50s %9s %9s  %s" clock corner "reference register" "mean ps" "apart ps" "nearest at this corner alone"]
foreach clock [lsort [dict keys $references]] {
    set pins [dict keys [dict get $references $clock]]
    if {[llength $pins] != 1} {
        error "$clock has [llength $pins] reference registers: $pins"
    }
    set common [lindex $pins 0]
    if {[is_spare $common]} {
        error "the reference register of $clock, $common, is a spare flop"
    }
    dict for {corner latencies} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $latencies]
        set times [dict create]
        dict for {pin time} $latencies {
            dict set times [get_full_name $pin] $time
        }
        set nearest [lindex [lsort -real -index 0 [lsort -index 1 [lmap {name time} $times {
            list [expr {abs($time - $mean)}] $name
        }]]] 0 1]
        say [format "%-9s %-8s %-50s %9.2f %+9.2f  %s" $clock $corner $common $mean \
            [expr {[dict get $times $common] - [dict get $times $nearest]}] $nearest]
    }
}

# ---------------------------------------------------------------------------
# Round trip
# ---------------------------------------------------------------------------
# The plain file, read into a new mode, must leave the timer with the same
# constraints, limits such as the clock path's transition included, and time
# every port as the sourced constraints did
set_mode plain
read_sdc $::env(SDC_OUT)
read_parasitics
set again [file join [file dirname $raw] [file rootname $sdc_name]_read_back.sdc]
write_sdc -digits 3 $again
set before [lsort $commands]
set after  [lsort [commands_of $again]]
set lost   [lmap command $before {expr {$command in $after ? [continue] : $command}}]
set gained [lmap command $after {expr {$command in $before ? [continue] : $command}}]
say "read back: [llength $before] constraints as written, [llength $lost] missing and [llength $gained] new"
set read_back [port_slacks]
set worst   {0.0 ""}
set shifted {0.0 ""}
set faults {}
dict for {port values} $sourced {
    foreach side {setup hold} mine $values theirs [dict get $read_back $port] {
        if {($mine eq "") != ($theirs eq "")} {
            lappend faults "$port $side"
            continue
        } elseif {$mine eq ""} {
            continue
        }
        set kind [expr {[dict exists $moved_ports $port] ? "shifted" : "worst"}]
        if {abs($theirs - $mine) > abs([lindex [set $kind] 0])} {
            set $kind [list [expr {$theirs - $mine}] "$port $side"]
        }
    }
}
say [format "read back: worst port slack difference %+.3f ps over %d ports%s" [lindex $worst 0] \
    [expr {[dict size $sourced] - [dict size $moved_ports]}] [expr {[lindex $worst 1] eq "" ? "" : ", at [lindex $worst 1]"}]]
if {[dict size $moves]} {
    say [format "read back: %d ports count from a functional register in place of a spare, slack changed by up to %+.3f ps at %s" \
        [dict size $moved_ports] {*}$shifted]
}
close $report
if {[llength $lost] || [llength $gained]} {
    error "the timer holds other constraints from the plain SDC: missing [lrange $lost 0 2], new [lrange $gained 0 2]"
}
if {[llength $faults] || abs([lindex $worst 0]) > 0.01} {
    error "the plain SDC times differently: [llength $faults] port checks on one side only [lrange $faults 0 4]"
}
