# ---------------------------------------------------------------------------
# register_slacks.tcl  Worst setup and hold slack of named register groups
# ---------------------------------------------------------------------------

foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_db   $::env(SLACK_ODB)
read_spef $::env(SLACK_SPEF)
read_sdc  $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# SLACK_GROUPS holds pairs of a group name and a glob on register names. The
# group's endpoints are the data pins (SLACK_PIN) of the registers it matches.
set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
set endpoints [dict create]
foreach {group pattern} $::env(SLACK_GROUPS) {
    set names [lsearch -all -inline -glob $registers $pattern]
    if {![llength $names]} {
        error "register slacks: no register matches $pattern"
    }
    set pins [get_pins -quiet [lmap name $names {string cat $name / $::env(SLACK_PIN)}]]
    if {[llength $pins] != [llength $names]} {
        error "register slacks: [llength $names] registers of $pattern but [llength $pins] $::env(SLACK_PIN) pins"
    }
    dict set endpoints $group $pins
}

# Worst path to each pin, the worst of the group kept
proc worst {pins kind} {
    set paths [find_timing_paths -to $pins -path_delay $kind -group_path_count [llength $pins] -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    if {![llength $paths]} {
        return [list [llength $pins] 0 none none]
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    list [llength $pins] [llength $paths] [format %.2f [get_property $worst slack]] \
        [get_full_name [get_property $worst endpoint]]
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
# One line a group and check: registers, timed endpoints, worst slack in ps
# and its endpoint. With SLACK_BEFORE, the table of an earlier run of the
# same groups gives the change of each line.
set rows {}
dict for {group pins} $endpoints {
    foreach {check kind} {setup max hold min} {
        lappend rows [list $group $check {*}[worst $pins $kind]]
    }
}

set before [dict create]
if {[info exists ::env(SLACK_BEFORE)]} {
    set handle [open $::env(SLACK_BEFORE)]
    foreach line [split [string trim [read $handle]] \n] {
        if {![string match #* $line]} {
            lassign [split $line \t] group check registers timed slack
            dict set before "$group $check" $slack
        }
    }
    close $handle
}

set handle [open $::env(SLACK_TSV) w]
puts $handle "# group\tcheck\tregisters\ttimed\tslack_ps\tendpoint"
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle

puts "register slacks, $::env(SLACK_LABEL)"
set compared [info exists ::env(SLACK_BEFORE)]
if {$compared} {
    puts [format "%-14s %-6s %9s %6s %10s %10s %10s  %s" group check registers timed before after change "worst endpoint"]
} else {
    puts [format "%-14s %-6s %9s %6s %10s  %s" group check registers timed slack "worst endpoint"]
}
set missing 0
foreach row $rows {
    lassign $row group check registers timed slack endpoint
    if {!$compared} {
        puts [format "%-14s %-6s %9d %6d %10s  %s" $group $check $registers $timed $slack $endpoint]
        incr missing [expr {$slack eq "none"}]
        continue
    }
    set old none
    if {[dict exists $before "$group $check"]} {
        set old [dict get $before "$group $check"]
    }
    set change "-"
    if {$old eq "none" || $slack eq "none"} {
        incr missing
    } else {
        set change [format %+.2f [expr {$slack - $old}]]
    }
    puts [format "%-14s %-6s %9d %6d %10s %10s %10s  %s" $group $check $registers $timed $old $slack $change $endpoint]
}
if {$missing} {
    error "register slacks: $missing groups and checks without a timed path in a run"
}
