# ---------------------------------------------------------------------------
# memory_clocks.tcl  Memory clock gates, latency and memory path slack
# ---------------------------------------------------------------------------

set corner $::env(MEMORY_CORNER)

foreach lib $::env(MEMORY_LIBS) {
    read_liberty $lib
}
read_db   $::env(MEMORY_ODB)
read_spef $::env(MEMORY_SPEF)
read_sdc  $::env(MEMORY_SDC)
set_propagated_clock [all_clocks]

proc worst_slack {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return "   none"
    }
    format "%7.1f" [get_property [lindex $paths 0] slack]
}

proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return "   none"
    }
    format "%7.1f" [expr {($early + $late) / 2.0}]
}

# Clock pin arrival of the registers that launch into each memory, mean
proc launch_arrival {memory} {
    set arrivals {}
    foreach path [find_timing_paths -path_delay min -to [get_pins -of_objects $memory -filter "direction == input"] \
                      -group_path_count 400 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[string first / [get_full_name $start]] < 0} {
            continue
        }
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
        if {$clock_pin ne ""} {
            set value [arrival $clock_pin]
            if {$value ne "   none"} {
                lappend arrivals $value
            }
        }
    }
    if {[llength $arrivals] == 0} {
        return "   none"
    }
    format "%7.1f" [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

puts "memory clocks, corner $corner, constraints $::env(MEMORY_SDC)"
puts [format "%-54s %7s %7s %7s %7s %7s %7s %7s" clock_pin clock launch enable enable input input output]
puts [format "%-54s %7s %7s %7s %7s %7s %7s %7s" "" arrival arrival setup hold setup hold setup]

foreach memory [get_cells -filter "ref_name =~ fake*"] {
    set clock_pins [get_pins -of_objects $memory -filter "is_clock"]
    foreach clock_pin $clock_pins {
        set name [get_full_name $clock_pin]

        # Gate behind the clock pin, through its driver buffer
        set enable ""
        set pin $clock_pin
        for {set level 0} {$level < 3 && $enable eq ""} {incr level} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {$driver eq ""} {
                break
            }
            set cell [get_cells -of_objects $driver]
            if {[string match ICG* [get_property $cell ref_name]]} {
                set enable [get_pins -of_objects $cell -filter "name == ENA"]
            } else {
                set pin [get_pins -of_objects $cell -filter "direction == input"]
            }
        }
        set port [string index [get_property $clock_pin name] 0]
        set inputs [get_pins -of_objects $memory -filter "direction == input && !is_clock"]
        if {$port eq "r"} {
            set inputs [get_pins -of_objects $memory -filter "direction == input && name =~ r*"]
        } elseif {$port eq "w"} {
            set inputs [get_pins -of_objects $memory -filter "direction == input && name =~ w*"]
        }
        set outputs [get_pins -quiet -of_objects $memory -filter "direction == output"]
        puts [format "%-54s %7s %7s %7s %7s %7s %7s %7s" $name [arrival $clock_pin] [launch_arrival $memory] \
            [expr {$enable eq "" ? "   none" : [worst_slack max -to $enable]}] \
            [expr {$enable eq "" ? "   none" : [worst_slack min -to $enable]}] \
            [worst_slack max -to $inputs] [worst_slack min -to $inputs] \
            [expr {$port eq "w" || [llength $outputs] == 0 ? "      -" : [worst_slack max -through $outputs]}]]
    }
}
