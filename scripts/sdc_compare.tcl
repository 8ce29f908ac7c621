# ---------------------------------------------------------------------------
# sdc_compare.tcl  Port slacks of the hand-off SDC against the project's
# ---------------------------------------------------------------------------

set label  $::env(COMPARE_LABEL)
set report $::env(COMPARE_REPORT)
set limit  $::env(COMPARE_LIMIT_PS)

file mkdir [file dirname $report]
set summary [open $report w]
set failed  0

proc say {text} {
    puts "COMPARE $text"
    puts $::summary $text
}

proc fail {text} {
    say "FAIL $text"
    set ::failed 1
}

proc give_up {text} {
    fail $text
    say FAIL
    close $::summary
    exit 1
}

say "$label: [file tail $::env(COMPARE_SDC)] against hand-off [file tail $::env(COMPARE_HANDOFF)]"

# ---------------------------------------------------------------------------
# Layout, libraries and parasitics
# ---------------------------------------------------------------------------
# The router reads no database of sign-off's program, whose schema is older,
# so the DEF that sign-off exported beside its database is read instead
if {[catch {
    foreach lef $::env(COMPARE_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(COMPARE_LIBS) {
        read_liberty $lib
    }
    read_def $::env(COMPARE_DEF)
    read_spef $::env(COMPARE_SPEF)
} message]} {
    give_up "cannot read the layout: $message"
}
say "layout [file tail $::env(COMPARE_DEF)], parasitics [file tail $::env(COMPARE_SPEF)], [llength $::env(COMPARE_LIBS)] libraries"

# ---------------------------------------------------------------------------
# Port slacks
# ---------------------------------------------------------------------------
# {port {setup hold}} in ps, with an empty value where nothing is timed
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

# {clock pin}: the reference pin of each clock's port delays
proc references {file} {
    set found [dict create]
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {\-clock \[get_clocks (\{[^\}]+\}|[^\s\]]+)\].*-reference_pin \[get_pins (\{[^\}]+\}|[^\s\]]+)\]} \
                 $line -> clock pin]} {
            dict lappend found [string trim $clock "{}"] [string trim $pin "{}"]
        }
    }
    close $handle
    return [dict map {clock pins} $found {lsort -unique $pins}]
}

# Midway between early and late, as the budgets count
proc rise_arrival {name} {
    set pin [get_pins $name]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# ---------------------------------------------------------------------------
# The project's constraints
# ---------------------------------------------------------------------------
# The budgets are resolved after the tree, and the parasitics are read again
# after them, because the timer keeps each net's reduced model from the
# first arrival asked for, which a later set_load does not reach
set ::clock_tree_built 1
set here [pwd]
if {[catch {
    cd $::env(COMPARE_ROOT)
    source $::env(COMPARE_SDC)
    cd $here
    set_propagated_clock [all_clocks]
    read_spef $::env(COMPARE_SPEF)
} message]} {
    give_up "cannot read $::env(COMPARE_SDC): $message"
}
set own_sdc [file rootname $report]_constraints.sdc
write_sdc -digits 6 $own_sdc
set own_references [references $own_sdc]
set own [port_slacks]

# ---------------------------------------------------------------------------
# The hand-off constraints
# ---------------------------------------------------------------------------
# Each new mode starts without the constraints before it and takes over the
# session's scene. The hand-off SDC is timed as written, and again with each
# clock's reference register replaced by the one that the constraints took
# here, which leaves only what the written form itself changes.
proc time_mode {mode file} {
    if {[catch {
        set_mode $mode
        read_sdc $file
        read_spef $::env(COMPARE_SPEF)
    } message]} {
        give_up "cannot read [file tail $file]: $message"
    }
    port_slacks
}

set handoff_references [references $::env(COMPARE_HANDOFF)]
set written [time_mode handoff $::env(COMPARE_HANDOFF)]

set swaps {}
foreach clock [lsort [dict keys $own_references]] {
    set ours [dict get $own_references $clock]
    if {![dict exists $handoff_references $clock]} {
        fail "$clock has port delays against [join $ours] here and no reference in the hand-off SDC"
        continue
    }
    set theirs [dict get $handoff_references $clock]
    if {[llength $ours] != 1 || [llength $theirs] != 1} {
        fail "$clock has references [join $ours] here and [join $theirs] in the hand-off SDC, one each expected"
        continue
    }
    set ours   [lindex $ours 0]
    set theirs [lindex $theirs 0]
    say [format "reference %-8s %s here, %s in the hand-off, %+.2f ps apart" $clock $ours $theirs \
        [expr {[rise_arrival $theirs] - [rise_arrival $ours]}]]
    lappend swaps "-reference_pin \[get_pins {$theirs}\]" "-reference_pin \[get_pins {$ours}\]"
}
set handle [open $::env(COMPARE_HANDOFF)]
set text [read $handle]
close $handle
set same_sdc [file rootname $report]_same_reference.sdc
set handle [open $same_sdc w]
puts -nonewline $handle [string map $swaps $text]
close $handle
set same [time_mode same_reference $same_sdc]

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
# {side {difference port}} of the largest difference, the ports over the
# limit and the checks that only one side times
proc compare {own other} {
    set worst [dict create setup {0 ""} hold {0 ""}]
    set over {}
    set one_way {}
    dict for {port values} $own {
        set others [expr {[dict exists $other $port] ? [dict get $other $port] : {"" ""}}]
        foreach side {setup hold} mine $values theirs $others {
            if {($mine eq "") != ($theirs eq "")} {
                lappend one_way "$port $side"
                continue
            }
            if {$mine eq ""} {
                continue
            }
            set difference [expr {$theirs - $mine}]
            if {abs($difference) > abs([lindex [dict get $worst $side] 0])} {
                dict set worst $side [list $difference $port]
            }
            if {abs($difference) > $::limit} {
                lappend over "$port $side"
            }
        }
    }
    list $worst $over $one_way
}

# Each port's slacks by the constraints, and the hand-off's differences
proc cell {mine theirs} {
    if {$mine eq "" && $theirs eq ""} {
        return -
    }
    if {$mine eq "" || $theirs eq ""} {
        return ONE
    }
    format %+.2f [expr {$theirs - $mine}]
}

set details [open [file rootname $report].ports w]
puts $details [format "%-24s %9s %9s %9s  %9s %9s %9s" port setup written same hold written same]
dict for {port values} $own {
    set line [format "%-24s" $port]
    foreach side {0 1} {
        set mine [lindex $values $side]
        append line [format " %9s" [expr {$mine eq "" ? "-" : [format %.2f $mine]}]]
        foreach other [list $written $same] {
            set theirs [expr {[dict exists $other $port] ? [lindex [dict get $other $port] $side] : ""}]
            append line [format " %9s" [cell $mine $theirs]]
        }
        append line " "
    }
    puts $details [string trimright $line]
}
close $details

set timed 0
dict for {port values} $own {
    foreach value $values {
        incr timed [expr {$value ne ""}]
    }
}
say "[dict size $own] ports, $timed port checks timed by the constraints"

# The written form must give the constraints' own slacks. The common
# reference moves them too, through the common clock path that the timer
# credits between the reference register and each port's register, and
# that difference is reported.
foreach {name slacks} [list "same reference" $same "as written" $written] {
    lassign [compare $own $slacks] worst over one_way
    foreach side {setup hold} {
        lassign [dict get $worst $side] difference port
        say [format "%-14s %-5s worst difference %+6.2f ps%s, %d over %s ps" $name $side $difference \
            [expr {$port eq "" ? "" : " at $port"}] [llength [lsearch -all -inline $over "* $side"]] $limit]
    }
    if {$name eq "same reference"} {
        if {[llength $one_way]} {
            fail "[llength $one_way] port checks timed by one SDC only: [lrange $one_way 0 4]"
        }
        if {[llength $over]} {
            fail "[llength $over] port slacks differ by more than $limit ps, listed in [file tail [file rootname $report]].ports"
        }
    } elseif {[llength $one_way]} {
        fail "[llength $one_way] port checks timed by one SDC only, as written: [lrange $one_way 0 4]"
    }
}

say [expr {$failed ? "FAIL" : "PASS"}]
close $summary
if {$failed} {
    exit 1
}
