# ---------------------------------------------------------------------------
# sdc_compare.tcl  Port slacks of the hand-off SDC against the project's
# ---------------------------------------------------------------------------

set label   $::env(COMPARE_LABEL)
set report  $::env(COMPARE_REPORT)
set limit   $::env(COMPARE_LIMIT_PS)
set corners $::env(COMPARE_CORNERS)
set signoff [info exists ::env(COMPARE_SIGNOFF_SDC)]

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

set against [expr {$signoff ? "sign-off's [file tail $::env(COMPARE_SIGNOFF_SDC)]" : [file tail $::env(COMPARE_SDC)]}]
say "$label: hand-off [file tail $::env(COMPARE_HANDOFF)] against $against at $corners"

# ---------------------------------------------------------------------------
# Layout, libraries and parasitics
# ---------------------------------------------------------------------------
# The router reads no database of sign-off's program, whose schema is older,
# so the DEF that sign-off exported beside its database is read instead.
# Each corner takes the partition's view and the parasitics of that corner.
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(COMPARE_SPEF_$corner)
    }
}

if {[catch {
    define_corners {*}$corners
    foreach lef $::env(COMPARE_LEFS) {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib $::env(COMPARE_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_def $::env(COMPARE_DEF)
    read_parasitics
} message]} {
    give_up "cannot read the layout: $message"
}
say "layout [file tail $::env(COMPARE_DEF)], parasitics [join [lmap corner $corners {file tail $::env(COMPARE_SPEF_$corner)}]]"

# ---------------------------------------------------------------------------
# Port slacks
# ---------------------------------------------------------------------------
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# {port {corner {setup hold}}} in ps, with an empty value where nothing is
# timed. Each port must also give the timer's own worst over the corners,
# which guards the reading of the per-corner reports. With several corners
# loaded, a clock's source port gets that worst at every corner.
proc port_slacks {mode} {
    set scenes [lsort [lmap scene [get_scenes -modes $mode] {$scene name}]]
    if {$scenes ne [lsort $::corners]} {
        give_up "mode $mode times the scenes {$scenes}, not the corners {$::corners}"
    }
    set found [dict create]
    set astray {}
    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input output}} {
            continue
        }
        set name [get_full_name $port]
        set worst {"" ""}
        foreach corner $::corners {
            with_output_to_variable lines {report_slack -scene $corner -digits 6 $port}
            set values {"" ""}
            foreach {match early late} [regexp -all -inline {(\S+):(\S+)} $lines] {
                foreach side {0 1} value [list $late $early] {
                    set known [lindex $values $side]
                    if {[timed $value] && ($known eq "" || $value < $known)} {
                        lset values $side $value
                    }
                }
            }
            dict set found $name $corner $values
            foreach side {0 1} value $values {
                set known [lindex $worst $side]
                if {$value ne "" && ($known eq "" || $value < $known)} {
                    lset worst $side $value
                }
            }
        }
        foreach side {0 1} property {slack_max slack_min} {
            set slack [get_property $port $property]
            set own [expr {[timed $slack] ? $slack : ""}]
            set mine [lindex $worst $side]
            if {($own eq "") != ($mine eq "") || ($own ne "" && abs($own - $mine) > 0.001)} {
                lappend astray $name
            }
        }
    }
    if {[llength $astray]} {
        give_up "the per-corner slacks of [llength $astray] port checks in mode $mode miss the timer's worst: [lrange $astray 0 4]"
    }
    return $found
}

# Reference registers of port delays, read and moved
source [file join [file dirname [info script]] sdc_references.tcl]

proc is_spare {pin} {
    regexp -- $::env(COMPARE_SPARE_MARK) [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

# A spare flop's clock pin can move in a metal fix, so the hand-off must
# count its port delays from functional registers
set handoff_references [sdc_references $::env(COMPARE_HANDOFF)]
dict for {clock pins} $handoff_references {
    foreach pin $pins {
        if {[is_spare $pin]} {
            fail "$clock counts from the spare flop $pin in the hand-off SDC"
        }
    }
}

# ---------------------------------------------------------------------------
# Constraints to compare with
# ---------------------------------------------------------------------------
# The project's constraints are sourced as sign-off reads them. With every
# corner loaded, at_mean_arrival resolves one register for each clock, as
# the hand-off writer did before it replaced a spare flop by a functional
# register. Sign-off's own constraints of one corner, as it wrote them after
# sourcing, keep the register that it took there.
# The parasitics are read again after either, because the timer keeps each
# net's reduced model from the first arrival asked for, which a later
# set_load does not reach.
if {$signoff} {
    # Sign-off writes its constraints in ns without set_units
    if {[catch {
        set_cmd_units -time ns
        read_sdc $::env(COMPARE_SIGNOFF_SDC)
        set_cmd_units -time ps
        read_parasitics
    } message]} {
        give_up "cannot read $::env(COMPARE_SIGNOFF_SDC): $message"
    }
} else {
    set ::clock_tree_built 1
    set here [pwd]
    if {[catch {
        cd $::env(COMPARE_ROOT)
        source $::env(COMPARE_SDC)
        cd $here
        set_propagated_clock [all_clocks]
        read_parasitics
    } message]} {
        give_up "cannot read $::env(COMPARE_SDC): $message"
    }
}
set own_sdc [file rootname $report]_constraints.sdc
write_sdc -digits 6 $own_sdc
set own_references [sdc_references $own_sdc]
set own [port_slacks default]

# Where the project's constraints take a spare flop and the hand-off a
# functional register, the hand-off must hold the project's constraints with
# that register in place of the spare, command for command as the timer
# writes them. The ports that count from it, and the clock's own port, are
# then timed otherwise, since the timer credits the clock path that a port's
# register shares with the reference, so their slack change is reported, not
# judged.
set moves [dict create]
set moved_ports [dict create]
if {!$signoff} {
    dict for {clock pins} $own_references {
        if {[llength $pins] == 1 && [is_spare [lindex $pins 0]] && [dict exists $handoff_references $clock]} {
            set theirs [dict get $handoff_references $clock]
            if {[llength $theirs] == 1 && ![is_spare [lindex $theirs 0]]} {
                dict set moves $clock [lindex $theirs 0]
            }
        }
    }
}
if {[dict size $moves]} {
    set stem [file rootname $report]_functional
    write_sdc -digits 3 $stem.written.sdc
    if {[catch {move_in_file $stem.written.sdc $moves $stem.moved.sdc} moved]} {
        give_up "cannot move the project's port delays off the spare flops: $moved"
    }
    set moved_ports [ports_of_clocks $stem.written.sdc [dict keys $moves]]
    dict for {clock registers} $moved {
        say "$clock: the project's constraints take the spare flop [lindex $registers 0],\
            the hand-off [lindex $registers 1], for [dict size $moved_ports] ports"
    }
}

# Sign-off's own report of the output ports' slacks, in ns, which this
# timer need not repeat on the same constraints
if {$signoff} {
    set handle [open $::env(COMPARE_SIGNOFF_SLACKS)]
    set reported [dict create]
    foreach line [split [read $handle] \n] {
        lassign [split $line \t] kind side role is_port slack endpoint
        if {$kind eq "slack" && $is_port eq "1"} {
            dict lappend reported [list $endpoint [expr {$side eq "max" ? "setup" : "hold"}]] [expr {$slack * 1000}]
        }
    }
    close $handle
    if {![dict size $reported]} {
        give_up "[file tail $::env(COMPARE_SIGNOFF_SLACKS)] reports no port slack"
    }
}

proc against_report {name slacks} {
    set corner [lindex $::corners 0]
    set worst {0 ""}
    set over 0
    set missing 0
    dict for {key values} $::reported {
        lassign $key port side
        set mine ""
        if {[dict exists $slacks $port $corner]} {
            set mine [lindex [dict get $slacks $port $corner] [expr {$side eq "setup" ? 0 : 1}]]
        }
        if {$mine eq ""} {
            incr missing
            continue
        }
        set difference [expr {$mine - [tcl::mathfunc::min {*}$values]}]
        if {abs($difference) > abs([lindex $worst 0])} {
            set worst [list $difference $key]
        }
        incr over [expr {abs($difference) > $::limit}]
    }
    say [format "sign-off's report of %d output port checks against %s here: worst %+.2f ps (%s), %d over %s ps, %d not timed" \
        [dict size $::reported] $name [lindex $worst 0] [join [lindex $worst 1]] $over $::limit $missing]
}

# ---------------------------------------------------------------------------
# The hand-off constraints
# ---------------------------------------------------------------------------
# The first new mode drops the constraints before it and takes over every
# corner's scene, which port_slacks confirms
if {[catch {
    set_mode handoff
    read_sdc $::env(COMPARE_HANDOFF)
    read_parasitics
} message]} {
    give_up "cannot read [file tail $::env(COMPARE_HANDOFF)]: $message"
}
set written [port_slacks handoff]
if {[dict size $moves]} {
    write_sdc -digits 3 $stem.handoff.sdc
    set difference [command_difference $stem.moved.sdc $stem.handoff.sdc]
    if {$difference eq ""} {
        say "the hand-off holds the project's constraints with the functional reference registers, command for command"
    } else {
        fail "the hand-off holds other constraints than the project's with the functional reference registers: $difference"
    }
}
if {$signoff} {
    against_report "its own constraints" $own
    against_report "the hand-off" $written
}

# ---------------------------------------------------------------------------
# Reference registers
# ---------------------------------------------------------------------------
foreach clock [lsort [dict keys [dict merge $own_references $handoff_references]]] {
    set ours   [expr {[dict exists $own_references $clock] ? [dict get $own_references $clock] : {}}]
    set theirs [expr {[dict exists $handoff_references $clock] ? [dict get $handoff_references $clock] : {}}]
    if {$signoff} {
        say [format "reference %-8s %s in sign-off, %s in the hand-off" $clock [join $ours] [join $theirs]]
    } elseif {[llength $ours] == 1 && $ours eq $theirs} {
        say [format "reference %-8s %s in both" $clock [lindex $ours 0]]
    } elseif {[llength $ours] == 1 && [llength $theirs] == 1 && [is_spare [lindex $ours 0]] \
            && ![is_spare [lindex $theirs 0]]} {
        say [format "reference %-8s %s here, a spare flop, and %s in the hand-off" $clock [lindex $ours 0] [lindex $theirs 0]]
    } else {
        fail "$clock has the reference registers {[join $ours]} here and {[join $theirs]} in the hand-off SDC"
    }
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
# {side {difference port}} of the largest difference at the corner, the
# checks over the limit, those that only one side times and {side count}
# of those timed
proc compare {corner} {
    set worst [dict create setup {0 ""} hold {0 ""}]
    set count [dict create setup 0 hold 0]
    set over {}
    set one_way {}
    set ::shifted {0 ""}
    dict for {port corners} $::own {
        set others [expr {[dict exists $::written $port $corner] ? [dict get $::written $port $corner] : {"" ""}}]
        foreach side {setup hold} mine [dict get $corners $corner] theirs $others {
            if {($mine eq "") != ($theirs eq "")} {
                lappend one_way "$port $side"
                continue
            }
            if {$mine eq ""} {
                continue
            }
            if {[dict exists $::moved_ports $port]} {
                if {abs($theirs - $mine) > abs([lindex $::shifted 0])} {
                    set ::shifted [list [expr {$theirs - $mine}] "$port $side"]
                }
                continue
            }
            dict incr count $side
            set difference [expr {$theirs - $mine}]
            if {abs($difference) > abs([lindex [dict get $worst $side] 0])} {
                dict set worst $side [list $difference $port]
            }
            if {abs($difference) > $::limit} {
                lappend over "$port $side"
            }
        }
    }
    list $worst $over $one_way $count
}

# Each port's slacks by the constraints, and the hand-off's differences
set details [open [file rootname $report].ports w]
set heading [format %-24s port]
foreach corner $corners {
    append heading [format " %11s %8s %11s %8s" "$corner setup" change "$corner hold" change]
}
puts $details $heading
dict for {port values} $own {
    set line [format %-24s $port]
    foreach corner $corners {
        set others [expr {[dict exists $written $port $corner] ? [dict get $written $port $corner] : {"" ""}}]
        foreach mine [dict get $values $corner] theirs $others {
            if {$mine eq "" && $theirs eq ""} {
                set change -
            } elseif {$mine eq "" || $theirs eq ""} {
                set change ONE
            } else {
                set change [format %+.2f [expr {$theirs - $mine}]]
            }
            append line [format " %11s %8s" [if {$mine eq ""} {string cat -} {format %.2f $mine}] $change]
        }
    }
    puts $details [string trimright $line]
}
close $details

# Against the project's constraints every port must time alike at every
# corner. Against sign-off, which takes each corner's own reference
# register, the differences are only reported.
set name [expr {$signoff ? "against sign-off" : "same session"}]
say "[dict size $own] ports"
foreach corner $corners {
    lassign [compare $corner] worst over one_way count
    foreach side {setup hold} {
        lassign [dict get $worst $side] difference port
        say [format "%-5s %-2s %-5s %s worst difference %+6.2f ps%s, %d of %d over %s ps" $label $corner $side $name \
            $difference [expr {$port eq "" ? "" : " at $port"}] [llength [lsearch -all -inline $over "* $side"]] \
            [dict get $count $side] $limit]
    }
    if {[dict size $moved_ports]} {
        say [format "%-5s %-2s %d ports from the functional register in place of the spare: slack change up to %+.2f ps%s" \
            $label $corner [dict size $moved_ports] [lindex $shifted 0] \
            [expr {[lindex $shifted 1] eq "" ? "" : " at [lindex $shifted 1]"}]]
    }
    if {[dict get $count setup] + [dict get $count hold] == 0} {
        fail "nothing is timed at $corner"
    }
    if {[llength $one_way]} {
        set text "[llength $one_way] port checks at $corner timed by one SDC only: [lrange $one_way 0 4]"
        if {$signoff} {
            say $text
        } else {
            fail $text
        }
    }
    if {!$signoff && [llength $over]} {
        fail "[llength $over] port slacks at $corner differ by more than $limit ps, listed in [file tail [file rootname $report]].ports"
    }
}

say [expr {$failed ? "FAIL" : "PASS"}]
close $summary
if {$failed} {
    exit 1
}
