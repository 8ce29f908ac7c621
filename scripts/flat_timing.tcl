# ---------------------------------------------------------------------------
# flat_timing.tcl  Both levels timed flat in one mode and corner
# ---------------------------------------------------------------------------

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top    $::env(FLAT_TOP)
set report $::env(FLAT_REPORT)

proc say {text} {
    puts "FLAT $text"
    puts $::summary "$text"
}

proc give_up {text} {
    say "FAIL: $text"
    close $::summary
    exit 1
}

file mkdir [file dirname $report]
set summary [open $report w]
say "mode $mode, corner $corner, parasitics $::env(FLAT_PARASITICS)"

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
say "read [llength $::env(FLAT_LIBS)] Liberty files of the $corner corner"

foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
    say "read netlist $netlist"
}

# The router links against LEF masters, and keeps the hierarchy so that each
# partition's parasitics can be read under its instance. sta needs neither.
if {[info commands read_lef] ne ""} {
    foreach lef $::env(FLAT_LEFS) {
        read_lef $lef
    }
    link_design -hier $top
} else {
    link_design $top
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A file beside the parasitics says how they were made, where it exists
proc origin {spef} {
    if {![file exists $spef.how]} {
        return ""
    }
    set handle [open $spef.how]
    set how [string trim [read $handle]]
    close $handle
    return ", $how"
}

read_spef $::env(FLAT_TOP_SPEF)
say "read parasitics of $top from $::env(FLAT_TOP_SPEF)[origin $::env(FLAT_TOP_SPEF)]"
foreach instance $::env(FLAT_BLOCK_INSTANCES) {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
    say "read parasitics of $instance from $::env(FLAT_BLOCK_SPEF)[origin $::env(FLAT_BLOCK_SPEF)]"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# With the trees built, the port budgets count from the mean arrival at the
# registers of both levels, which the constraints measure only when told
if {$::env(FLAT_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
say "read constraints $::env(FLAT_SDC)"

# Read flat, the constraints take the register nearest the mean of both
# levels. The port budgets are moved to the hand-off's reference registers,
# which the chip times them from, in a new mode.
if {[info exists ::env(FLAT_HANDOFF_SDC)] && $::env(FLAT_HANDOFF_SDC) ne ""} {
    source [file join [file dirname [info script]] sdc_references.tcl]
    set moves [dict create]
    dict for {clock pins} [sdc_references $::env(FLAT_HANDOFF_SDC)] {
        if {[llength $pins] != 1} {
            give_up "$::env(FLAT_HANDOFF_SDC) names [llength $pins] reference registers for $clock"
        }
        dict set moves $clock [lindex $pins 0]
    }
    if {![dict size $moves]} {
        give_up "$::env(FLAT_HANDOFF_SDC) names no reference register"
    }
    if {[catch {move_references $moves handoff_references $report} moved]} {
        give_up "cannot count the port budgets from the hand-off's reference registers: $moved"
    }
    dict for {clock registers} $moved {
        say "port budgets of $clock from [lindex $registers 1] of $::env(FLAT_HANDOFF_SDC),\
            read flat from [lindex $registers 0]"
    }
}

# The top's constraints derate only its own macros. The histogram macros of
# the partitions have a typical view alone too, so they get the same 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

if {$::env(FLAT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
    say "clocks propagated through the built trees"
} else {
    say "clocks ideal, since no clock tree is built yet"
}

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
# Every net that carries a signal to a load must have parasitics, or the
# timing is not flat. A driver without a load, such as an adder's unused
# carry, needs none, and neither does a tie cell's constant.
report_parasitic_annotation -report_unannotated > $report.annotation
set handle [open $report.annotation]
set annotation [read $handle]
close $handle
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    give_up "no annotation report in $report.annotation"
}
set unannotated {}
set listed      0
set listing     0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count]} {
        incr listed $count
        set listing 1
        continue
    }
    if {$name eq "" || !$listing} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        give_up "unannotated driver $name not found"
    }
    set cell   [get_cells -of_objects $pin]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set net    [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength $inputs] == 0} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
        lappend unannotated $name
    }
}
say "drivers without parasitics: $listed, of them with a load: [llength $unannotated] [lrange $unannotated 0 4]"
set unannotated [llength $unannotated]

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set setup_tns   [sta::total_negative_slack -max]
set hold_tns    [sta::total_negative_slack -min]
set hold_floor  $::env(FLAT_HOLD_FLOOR_PS)
say [format "setup worst %.1f ps, total %.1f ps" $setup_slack $setup_tns]
say [format "hold  worst %.1f ps, total %.1f ps, floor %.1f ps" $hold_slack $hold_tns $hold_floor]

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $report.setup
report_checks -path_delay min -group_path_count 3 -digits 1 > $report.hold
check_setup -verbose > $report.setup_check

# ---------------------------------------------------------------------------
# Paths between the clocks
# ---------------------------------------------------------------------------
# Worst setup and hold slack from each clock to each other one, as the
# window of clk_axi against clk_core in the constraints leaves them
proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}

set clock_names [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
foreach from $clock_names {
    foreach to $clock_names {
        if {$from eq $to} {
            continue
        }
        set ends [list -from [get_clocks $from] -to [get_clocks $to]]
        say "from $from to $to: setup worst [worst_path_slack {*}$ends -path_delay max],\
            hold worst [worst_path_slack {*}$ends -path_delay min]"
    }
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# Where scan_en is free, the time from its pin to the last scan flop or
# clock gate that it reaches, through both levels
set scan_enable [get_ports -quiet scan_en]
if {$scan_enable ne ""} {
    set paths [find_timing_paths -from $scan_enable -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        say "scan_en: no timed path, held by the constraints"
    } else {
        set path   [lindex $paths 0]
        set points [get_property $path points]
        set settle [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        say [format "scan_en settles %.1f ps after its pin at %s, setup slack %.1f ps, hold worst %s" \
            $settle [get_full_name [get_property [lindex $points end] pin]] [get_property $path slack] \
            [worst_path_slack -from $scan_enable -path_delay min]]
    }
}

if {$hold_slack < $hold_floor} {
    say [format "hold worst %.1f ps is under the floor of %.1f ps" $hold_slack $hold_floor]
}
set passed [expr {$setup_slack >= 0 && $hold_slack >= $hold_floor && $unannotated == 0}]
say [expr {$passed ? "PASS" : "FAIL"}]
close $summary

if {!$passed} {
    exit 1
}
