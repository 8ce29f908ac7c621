# ---------------------------------------------------------------------------
# sdc_references.tcl  Reference registers of port delays, read and moved
# ---------------------------------------------------------------------------

set sdc_reference_pattern {(-clock \[get_clocks \{?([^\s\}\]]+)\}?\].*-reference_pin \[get_pins )(\{[^\}]+\}|[^\s\]]+)\]}

# {clock {pin ...}}: the reference registers of each clock's port delays
proc sdc_references {file} {
    set handle [open $file]
    set found [dict create]
    foreach line [split [read $handle] \n] {
        if {[regexp $::sdc_reference_pattern $line -> head clock pin]} {
            dict set found $clock [string trim $pin "{}"] 1
        }
    }
    close $handle
    return [dict map {clock pins} $found {lsort [dict keys $pins]}]
}

# Commands of a written SDC, one a line
proc sdc_commands {file} {
    set handle [open $file]
    set text [string map {"\\\n" " "} [read $handle]]
    close $handle
    set commands {}
    foreach line [split $text \n] {
        set line [string trim [regsub -all {\s+} $line " "]]
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend commands $line
        }
    }
    return [lsort $commands]
}

# A written SDC with the port delays of each clock in moves ({clock pin})
# counted from that register, into out. Returns {clock {from to}} of the
# clocks moved; a clock of moves without a reference register is an error.
proc move_in_file {written moves out} {
    set handle [open $written]
    set lines [split [read $handle] \n]
    close $handle
    set moved [dict create]
    set lines [lmap line $lines {
        if {[regexp -indices $::sdc_reference_pattern $line -> head clock_at pin_at]} {
            set clock [string range $line {*}$clock_at]
            if {[dict exists $moves $clock]} {
                set to [dict get $moves $clock]
                dict set moved $clock [list [string trim [string range $line {*}$pin_at] "{}"] $to]
                set line [string replace $line {*}$pin_at "{$to}"]
            }
        }
        set line
    }]
    foreach clock [dict keys $moves] {
        if {![dict exists $moved $clock]} {
            error "the constraints give no port delay of $clock a reference register"
        }
    }
    set handle [open $out w]
    puts $handle [join $lines \n]
    close $handle
    return $moved
}

# Ports whose delays in a written SDC count from one of the clocks, and the
# clocks' own ports, whose slack the timer takes from every path of the clock
proc ports_of_clocks {written clocks} {
    set found [dict create]
    foreach command [sdc_commands $written] {
        if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{?([^\s\}\]]+)\}?\].* \[get_ports \{?([^\}\]]+\]?)\}?\]$} \
                $command -> clock port] && $clock in $clocks} {
            dict set found $port 1
        }
    }
    foreach clock $clocks {
        foreach source [get_property [get_clocks $clock] sources] {
            dict set found [get_full_name $source] 1
        }
    }
    return $found
}

# The constraints as the timer holds them are written, moved as above and
# read into a new mode, which must then hold the same constraints as written
# but for the reference pins. The files go beside stem.
proc move_references {moves mode stem} {
    write_sdc -digits 6 $stem.written.sdc
    set moved [move_in_file $stem.written.sdc $moves $stem.moved.sdc]

    # A design derate is written without its type, which read back would
    # derate the timing checks too, so it is given for cells and nets as the
    # project's constraints give it
    set handle [open $stem.moved.sdc]
    set lines [split [read $handle] \n]
    close $handle
    set handle [open $stem.read.sdc w]
    foreach line $lines {
        if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side value]} {
            puts $handle "set_timing_derate $side -cell_delay $value"
            puts $handle "set_timing_derate $side -net_delay $value"
        } else {
            puts $handle $line
        }
    }
    close $handle

    set_mode $mode
    read_sdc $stem.read.sdc
    write_sdc -digits 6 $stem.read_back.sdc
    set difference [command_difference $stem.moved.sdc $stem.read_back.sdc]
    if {$difference ne ""} {
        error "mode $mode holds other constraints than written: $difference"
    }
    return $moved
}

# How the commands of two written SDC files differ, empty where they do not
proc command_difference {expected found} {
    set before [sdc_commands $expected]
    set after  [sdc_commands $found]
    set lost   [lmap command $before {expr {$command in $after ? [continue] : $command}}]
    set gained [lmap command $after {expr {$command in $before ? [continue] : $command}}]
    if {![llength $lost] && ![llength $gained]} {
        return ""
    }
    return "missing [llength $lost] [lrange $lost 0 1], new [llength $gained] [lrange $gained 0 1]"
}
