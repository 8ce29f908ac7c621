# ---------------------------------------------------------------------------
# buffer_census.tcl  Layout buffers by stage, kind and path class
# ---------------------------------------------------------------------------

set started [clock milliseconds]
set level   $::env(CENSUS_LEVEL)
set build   [file normalize $::env(CENSUS_FOLDER)]
set table   $::env(CENSUS_TSV)
set netlist $::env(CENSUS_NETLIST)
set partition_master fpin_part

# ---------------------------------------------------------------------------
# Stage databases
# ---------------------------------------------------------------------------
# Each stage is compared with the one before it. The first stage holds the
# netlist as read, so it adds nothing. A stage list file holds one stage a
# line, a quoted label and a path below the level's build folder.
set place results/asap7/$level/base
set route route/results/asap7/$level/base
set stages [list \
    synthesis           $place/1_synth.odb \
    floorplan           $place/2_floorplan.odb \
    placement           $place/3_6_place_repair_timing.odb \
    "placement copy"    $route/3_place.odb \
    "clock tree"        $route/4_cts.odb \
    "global route"      $route/5_1_grt.odb \
    "detailed route"    $route/5_2_route.odb \
    "filler"            $route/5_3_fillcell.odb \
    "post-route repair" $route/5_4_eco.odb \
    final               $route/6_final.odb]
if {[info exists ::env(CENSUS_STAGES)]} {
    set handle [open $::env(CENSUS_STAGES)]
    set stages {}
    foreach line [split [read $handle] \n] {
        if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
            lappend stages {*}$line
        }
    }
    close $handle
}

set missing {}
foreach {stage path} $stages {
    if {![file isfile $build/$path]} {
        lappend missing "$stage ($build/$path)"
    }
}
if {![file isfile $netlist]} {
    lappend missing "netlist ($netlist)"
}
if {[llength $missing] > 0} {
    error "missing stage database: [join $missing {, }]"
}
if {[llength $stages] < 4} {
    error "the stage list needs the netlist stage and at least one more"
}

# ---------------------------------------------------------------------------
# Names and kinds
# ---------------------------------------------------------------------------
# Buffer, inverter and delay cells of the kit
proc is_buffer {master} {
    if {![info exists ::buffer_masters($master)]} {
        set ::buffer_masters($master) [regexp {^(BUF|INV|HB\d|CKINV|DLY)} $master]
    }
    return $::buffer_masters($master)
}

# Prefixes in the order that they are tried. Spare cells are counted apart
# from the layout's kinds. Cells that an ECO's edit list adds carry the
# ECO's number (eco2_) and count as its kind.
set kind_prefixes {
    spare_          spare
    hold            hold
    rebuffer        setup
    split           setup
    clone           setup
    input           port
    output          port
    load_slew       design
    max_length      design
    max_cap         design
    fanout          design
    wire            design
    clkbuf_         clock
    clk_tree_       clock
    clkload         clock
    clk_core_       clock
    clk_axi_        clock
    u_part*_clk_    clock
    scan_in_buffer  port
    scan_out_buffer other
    scan_out_logic  other
    remap           other
    eco[0-9]_       eco
}
set kinds {hold setup port design clock other eco}

# Spare cells enter at placement and stay to the end. Their outputs are open
# by design, until a change takes one into use.
set spare_stage placement
set spare_problems {}

proc kind_of {name {strict 1}} {
    foreach {prefix kind} $::kind_prefixes {
        if {[string match $prefix* $name]} {
            return $kind
        }
    }
    if {!$strict} {
        return ""
    }
    error "cannot classify the name $name: no kind has its prefix"
}

# Instance names of the synthesized netlist, without escapes
set handle [open $netlist]
set text [read $handle]
close $handle
set netlist_names [dict create]
foreach {line name} [regexp -all -line -inline {^\s+[A-Za-z_]\w*\s+(\S+)\s*\($} $text] {
    dict set netlist_names [string map {\\ ""} $name] 1
}
unset text
if {[dict size $netlist_names] == 0} {
    error "no instances in the netlist $netlist"
}
puts "netlist $netlist, [dict size $netlist_names] instances"
foreach name [dict keys $netlist_names spare_*] {
    lappend spare_problems "spare cell $name is in the synthesized netlist"
}

# ---------------------------------------------------------------------------
# Stage differences
# ---------------------------------------------------------------------------
# Records hold a count and an area under a key of stage, kind and class.
# Array gone holds the cells that a later stage removed again, and array
# removed the cells that each stage took out.
proc area_of {master} {
    return $::master_area($master)
}

proc add_record {array key area} {
    upvar #0 $array records
    if {![info exists records($key)]} {
        set records($key) {0 0.0}
    }
    lassign $records($key) count sum
    set records($key) [list [incr count] [expr {$sum + $area}]]
}

set first      1
set stage_list {}
set entered    [dict create]
set spares_entered [dict create]
foreach {stage path} $stages {
    set database $build/$path
    if {!$first} {
        ord::clear
    }
    read_db $database
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set current [dict create]
    set netlist_buffers [dict create]
    set spares [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![is_buffer $master_name]} {
            continue
        }
        if {![info exists master_area($master_name)]} {
            set master_area($master_name) [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        }
        set name [string map {\\ ""} [$inst getName]]
        if {[dict exists $netlist_names $name]} {
            dict set netlist_buffers $name $master_name
        } elseif {[kind_of $name 0] eq "spare"} {
            dict set spares $name $master_name
        } else {
            dict set current $name $master_name
        }
    }
    puts [format "read %-18s %s  %d added cells, %d spare cells" $stage $database [dict size $current] [dict size $spares]]

    if {$first} {
        set first 0
        set baseline $stage
        set first_added [dict size $current]
        dict for {name master} $spares {
            dict set spares_entered $name [list $stage $master]
        }
    } else {
        lappend stage_list $stage
        dict for {name master} $current {
            if {![dict exists $previous $name]} {
                kind_of $name
                dict set entered $name [list $stage $master]
            }
        }
        dict for {name master} $previous {
            if {![dict exists $current $name]} {
                set kind [kind_of $name]
                add_record removed [list $stage $kind layout] [area_of $master]
                if {[dict exists $entered $name]} {
                    lassign [dict get $entered $name] from from_master
                    add_record gone [list $from $kind] [area_of $from_master]
                    dict unset entered $name
                }
            }
        }
        dict for {name master} $previous_netlist {
            if {![dict exists $netlist_buffers $name]} {
                add_record removed [list $stage netlist netlist] [area_of $master]
            }
        }
        dict for {name master} $spares {
            if {![dict exists $previous_spares $name]} {
                dict set spares_entered $name [list $stage $master]
            }
        }
        dict for {name master} $previous_spares {
            if {![dict exists $spares $name]} {
                lappend spare_problems "spare cell $name ($master) is gone at the $stage stage"
            }
        }
    }
    set previous $current
    set previous_netlist $netlist_buffers
    set previous_spares $spares
}
set final_stage $stage
dict for {name record} $spares_entered {
    lassign $record entry_stage master
    if {$entry_stage ne $spare_stage} {
        lappend spare_problems "spare cell $name ($master) entered at the $entry_stage stage, not at $spare_stage"
    }
}

# ---------------------------------------------------------------------------
# Path classes on the final database
# ---------------------------------------------------------------------------
# Loads are reached forward through buffers and inverters, whether the
# layout or synthesis placed them. A load that would count as register to
# register counts as ll_ input when the chain starts at an ll_ev_ port.
set classes {
    "clock tree" "ll_ input" "partition ll_ pin" "partition pin" "scan hop"
    "memory input" "output port" "register to register"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc load_class {iterm clock_net} {
    set mterm  [$iterm getMTerm]
    set pin    [$mterm getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$clock_net || [$mterm getSigType] eq "CLOCK" || $pin eq "CLK"} {
        return "clock tree"
    }
    if {$master eq $::partition_master} {
        return [expr {[string match ll_* $pin] ? "partition ll_ pin" : "partition pin"}]
    }
    if {[string match fakeram* $master] || [string match fakeregfile* $master]} {
        return "memory input"
    }
    if {[string match SDFH* $master] && $pin eq "SI"} {
        return "scan hop"
    }
    return register
}

# Load classes behind one cell, class to count
proc loads_of {inst} {
    if {[info exists ::loads($inst)]} {
        return $::loads($inst)
    }
    set ::loads($inst) {}
    set counts [dict create]
    set output [output_of $inst]
    set net [expr {$output eq {} ? {} : [$output getNet]}]
    if {$net ne {} && $net ne "NULL"} {
        set clock_net [expr {[$net getSigType] eq "CLOCK"}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_buffer [[$load getMaster] getName]]} {
                dict for {class count} [loads_of $load] {
                    dict incr counts $class $count
                }
            } else {
                dict incr counts [load_class $iterm $clock_net]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict incr counts "output port"
            }
        }
    }
    set ::loads($inst) $counts
    return $counts
}

# Port or pin at the start of the chain of buffers that leads to a cell
proc source_of {inst} {
    if {[info exists ::sources($inst)]} {
        return $::sources($inst)
    }
    set ::sources($inst) none
    set source none
    set input [input_of $inst]
    set net [expr {$input eq {} ? {} : [$input getNet]}]
    if {$net ne {} && $net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set source "port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[is_buffer [[$driver getMaster] getName]]} {
                    set source [source_of $driver]
                } else {
                    set source "pin [$driver getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    set ::sources($inst) $source
    return $source
}

interp recursionlimit {} 20000
set block [ord::get_db_block]
set mixed [dict create]
set final_added 0
set unattributed 0
set placed_count 0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && [$inst isPlaced]} {
        incr placed_count
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![is_buffer $master_name] || [dict exists $netlist_names $name]} {
        continue
    }
    if {[kind_of $name 0] eq "spare"} {
        set output [output_of $inst]
        set net [expr {$output eq {} ? {} : [$output getNet]}]
        set use [expr {$net eq {} || $net eq "NULL" ? "open" : "connected"}]
        add_record spare [list $master_name $use] [area_of $master_name]
        continue
    }
    incr final_added

    set counts [loads_of $inst]
    if {[dict size $counts] == 0} {
        error "cannot classify $name ($master_name): its output reaches no load"
    }
    if {[dict exists $counts register]} {
        set register [dict get $counts register]
        dict unset counts register
        set from_port [string match "port ll_ev_*" [source_of $inst]]
        dict incr counts [expr {$from_port ? "ll_ input" : "register to register"}] $register
    }

    # Most loads decide, ties go to the class listed first
    set best {}
    set best_count 0
    foreach class $::classes {
        if {[dict exists $counts $class] && [dict get $counts $class] > $best_count} {
            set best $class
            set best_count [dict get $counts $class]
        }
    }
    if {[dict size $counts] > 1} {
        dict incr mixed $best
    }

    if {![dict exists $entered $name]} {
        incr unattributed
        continue
    }
    set stage [lindex [dict get $entered $name] 0]
    set kind [kind_of $name]
    add_record added [list $stage $kind $best] [area_of $master_name]
    if {$kind eq "hold"} {
        add_record hold [list $stage $best] [area_of $master_name]
    }
}

# ---------------------------------------------------------------------------
# Totals
# ---------------------------------------------------------------------------
proc sum_records {array pattern} {
    upvar #0 $array records
    set count 0
    set area 0.0
    foreach key [array names records] {
        if {[string match $pattern $key]} {
            lassign $records($key) cells sum
            incr count $cells
            set area [expr {$area + $sum}]
        }
    }
    list $count $area
}

proc record {array key} {
    upvar #0 $array records
    if {[info exists records($key)]} {
        return $records($key)
    }
    return {0 0.0}
}

foreach array {added gone removed hold spare} {
    if {![array exists $array]} {
        array set $array {}
    }
}
lassign [sum_records added *] survived survived_area
lassign [sum_records gone *] gone_count
set entered_count [expr {$survived + $gone_count}]
lassign [sum_records removed {* layout}] removed_count

# ---------------------------------------------------------------------------
# Text tables
# ---------------------------------------------------------------------------
proc rule {} {
    puts [string repeat - 100]
}

puts ""
puts "buffer census $level, $build"
puts "stages from $baseline to $final_stage, netlist $netlist"
puts "cells still in the $final_stage database by the stage that added them, the repair kind that named them"
puts "and the class of their loads; area in um2 from the master at the end"
rule
puts [format "%-18s %-7s %-22s %7s %10s" stage kind class cells area]
rule
foreach stage $stage_list {
    foreach kind $kinds {
        foreach class $classes {
            lassign [record added [list $stage $kind $class]] count area
            if {$count > 0} {
                puts [format "%-18s %-7s %-22s %7d %10.2f" $stage $kind $class $count $area]
            }
        }
    }
    lassign [sum_records added [list $stage * *]] count area
    puts [format "%-18s %-7s %-22s %7d %10.2f" $stage total "" $count $area]
    rule
}
puts [format "%-18s %-7s %-22s %7d %10.2f" all total "" $survived $survived_area]

# Stage by class, counts then area
proc matrix {array title format_cell} {
    upvar #0 $array records
    set short {clock ll_in part_ll part scan memory output reg}
    puts ""
    puts $title
    puts [format "%-18s [string repeat "%9s " 9]" stage {*}$short total]
    set column_totals [lrepeat 9 0]
    foreach stage $::stage_list {
        set row {}
        set index 0
        foreach class $::classes {
            set key [expr {$array eq "hold" ? [list $stage $class] : [list $stage * $class]}]
            lassign [sum_records $array $key] count area
            set value [expr {$format_cell eq "count" ? $count : $area}]
            lappend row $value
            lset column_totals $index [expr {[lindex $column_totals $index] + $value}]
            incr index
        }
        set total [tcl::mathop::+ {*}$row]
        lset column_totals 8 [expr {[lindex $column_totals 8] + $total}]
        lappend row $total
        set cell [expr {$format_cell eq "count" ? "%9d " : "%9.2f "}]
        puts [format "%-18s [string repeat $cell 9]" $stage {*}$row]
    }
    set cell [expr {$format_cell eq "count" ? "%9d " : "%9.2f "}]
    puts [format "%-18s [string repeat $cell 9]" total {*}$column_totals]
}

matrix added "cells by stage and class" count
matrix added "area by stage and class (um2)" area
matrix hold "hold buffers by stage and class" count
matrix hold "hold buffer area by stage and class (um2)" area

puts ""
puts "cells that a stage added and a later stage removed, and cells that each stage removed"
puts [format "%-18s %-7s %12s %12s %12s" stage kind "added, gone" removed "area gone"]
foreach stage $stage_list {
    foreach kind [concat $kinds netlist] {
        lassign [record gone [list $stage $kind]] gone_cells gone_area
        set origin [expr {$kind eq "netlist" ? "netlist" : "layout"}]
        lassign [record removed [list $stage $kind $origin]] removed_cells
        if {$gone_cells > 0 || $removed_cells > 0} {
            puts [format "%-18s %-7s %12d %12d %12.2f" $stage $kind $gone_cells $removed_cells $gone_area]
        }
    }
}
puts "netlist: buffers and inverters of the synthesized netlist that the layout removed"

puts ""
set mixed_total 0
dict for {class count} $mixed {
    incr mixed_total $count
}
puts "cells whose loads belong to more than one class, counted under the class of most loads: $mixed_total"
foreach class $classes {
    if {[dict exists $mixed $class]} {
        puts [format "  %-22s %7d" $class [dict get $mixed $class]]
    }
}

puts ""
lassign [sum_records spare *] spare_count spare_area
puts "spare buffers, inverters and delay cells in the $final_stage database, apart from the tables above,\
    by master and output: $spare_count of [format %.2f $spare_area] um2"
foreach key [lsort [array names spare]] {
    lassign $spare($key) count area
    puts [format "  %-24s %-9s %7d %10.2f" {*}$key $count $area]
}

puts ""
puts [format "cross-check: %s holds %d placed cells of %.2f um2 without fillers and tap cells, %d added cells of %.2f um2 (%.1f%% of the cells, %.1f%% of the area)" \
    $final_stage $placed_count $placed_area $final_added $survived_area \
    [expr {100.0 * $final_added / $placed_count}] [expr {100.0 * $survived_area / $placed_area}]]
puts "stages added $entered_count cells and removed $removed_count of them, $survived are left by the stage count"
puts "run time [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"

# ---------------------------------------------------------------------------
# Table file
# ---------------------------------------------------------------------------
file mkdir [file dirname $table]
set handle [open $table w]
puts $handle [join {record stage kind class cells area_um2} \t]
foreach stage $stage_list {
    foreach kind $kinds {
        foreach class $classes {
            lassign [record added [list $stage $kind $class]] count area
            if {$count > 0} {
                puts $handle [join [list added $stage $kind $class $count [format %.4f $area]] \t]
            }
        }
        lassign [record gone [list $stage $kind]] count area
        if {$count > 0} {
            puts $handle [join [list gone $stage $kind - $count [format %.4f $area]] \t]
        }
    }
    foreach kind [concat $kinds netlist] {
        set origin [expr {$kind eq "netlist" ? "netlist" : "layout"}]
        lassign [record removed [list $stage $kind $origin]] count area
        if {$count > 0} {
            puts $handle [join [list removed $stage $kind $origin $count [format %.4f $area]] \t]
        }
    }
}
dict for {class count} $mixed {
    puts $handle [join [list mixed all all $class $count -] \t]
}
foreach key [lsort [array names spare]] {
    lassign $spare($key) count area
    puts $handle [join [list spare $final_stage {*}$key $count [format %.4f $area]] \t]
}
puts $handle [join [list final $final_stage all all $final_added [format %.4f $survived_area]] \t]
puts $handle [join [list placed $final_stage all all $placed_count [format %.4f $placed_area]] \t]
close $handle

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
# Checked after the tables are written, so that a failing run still shows
# which stage is short
if {$survived != $final_added || $entered_count - $removed_count != $final_added} {
    error "the stages do not add up: $survived cells by the stage count and $entered_count added less $removed_count removed,\
        against $final_added added cells in the $final_stage database, $unattributed of them already in the $baseline\
        database, which holds $first_added cells that are not in the netlist"
}
puts "balance: the stages account for all $final_added added cells of the $final_stage database"

if {[llength $spare_problems] > 0} {
    error "spare cells out of place: [join $spare_problems {; }]"
}
puts "spares: all $spare_count spare buffers, inverters and delay cells entered at $spare_stage and stayed"
