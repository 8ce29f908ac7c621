# ---------------------------------------------------------------------------
# spare_cells.tcl  Spare cell clusters beside the level's registers
# ---------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every register lies within 15 um of each spare function. A cluster of
# three rows keeps its cell centers within about 1.1 um of its center, and
# the detailed placement moves registers by up to about 1 um after this
# step, so centers are chosen to reach every register within 13 um.
set reach         13.0
set cluster_rows  3
set reserve_sites 4

# The lowest rows under the south pins hold the port buffers and the
# ingress flops, the fullest rows of both levels
set south_band_rows 8
set south_band_reach 5.0

# ---------------------------------------------------------------------------
# Cluster contents
# ---------------------------------------------------------------------------
# Each function takes the master that the level's netlist uses most. Hold
# buffers come only with the tree's repairs, so the smallest one of the
# flops' Vt stands in for them. The two complex gates are the level's most
# used AO and OA gates.
proc master_counts {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    return $counts
}

proc most_used {counts pattern} {
    set best ""
    set best_count 0
    dict for {master count} $counts {
        if {[regexp $pattern $master] && $count > $best_count} {
            set best $master
            set best_count $count
        }
    }
    return $best
}

set counts [master_counts]
set flop_master [most_used $counts {^SDFHx\d+_ASAP7_75t_}]
if {$flop_master eq ""} {
    error "spare cells: the level has no scan flops"
}
set vt [lindex [split $flop_master _] end]

set complex_gates {}
set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
foreach {master count} $ranked {
    if {[regexp {^(AO|OA)\d+x\d+_ASAP7_75t_} $master] && [llength $complex_gates] < 2} {
        lappend complex_gates $master
    }
}

set inverter_master [most_used $counts {^INVx\d+_ASAP7_75t_}]
set contents [list \
    flop        $flop_master \
    flop        $flop_master \
    inverter    $inverter_master \
    inverter    $inverter_master \
    buffer      [most_used $counts {^BUFx\d+_ASAP7_75t_}] \
    nand2       [most_used $counts {^NAND2x\d+_ASAP7_75t_}] \
    nor2        [most_used $counts {^NOR2x\d+_ASAP7_75t_}] \
    xor2        [most_used $counts {^XOR2x\d+_ASAP7_75t_}] \
    hold_buffer HB1xp67_ASAP7_75t_$vt \
    clock_gate  [most_used $counts {^ICGx\d+_ASAP7_75t_}]]
foreach master $complex_gates {
    lappend contents [string tolower [regsub {x\d+_ASAP7_75t_.*$} $master ""]] $master
}
lappend contents tie TIELOx1_ASAP7_75t_$vt

# Instance names: the function, numbered where a cluster holds two
set cells {}
set cluster_width 0.0
foreach {function master} $contents {
    set object [$db findMaster $master]
    if {$master eq "" || $object eq "NULL"} {
        error "spare cells: no master for $function"
    }
    set name $function
    if {[llength [lsearch -all -exact $contents $function]] > 1} {
        set name $function[llength [lsearch -all -exact -index 0 $cells $function]]
    }
    lappend cells [list $function $name $master [$object getWidth]]
    set cluster_width [expr {$cluster_width + [$object getWidth] / double($dbu)}]
}
puts [format "spare cells: %d cells of %.2f um a cluster: %s" [llength $cells] $cluster_width \
    [join [lmap cell $cells {lindex $cell 2}] " "]]

# ---------------------------------------------------------------------------
# Registers and their clocks
# ---------------------------------------------------------------------------
# A register's clock is the port that its clock pin traces back to through
# clock gates and buffers
proc root_clock {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Global placement leaves some registers over macros, partitions and their
# halos. The clusters are placed for the registers' legal places, which a
# first legalisation gives; the detailed placement step legalises again
# round the fixed spares.
detailed_placement

set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set clock_net [[$inst findITerm CLK] getNet]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [root_clock $clock_net]]
}
puts "spare cells: [llength $registers] registers"

# ---------------------------------------------------------------------------
# Allowed places
# ---------------------------------------------------------------------------
# Rows by height, each with its spans and orientation
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    dict lappend rows $y [list [$box xMin] [$box xMax]]
    dict set row_orient $y [$row getOrient]
}
set row_heights [lsort -integer [dict keys $rows]]
set row_pitch   [expr {[lindex $row_heights 1] - [lindex $row_heights 0]}]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]

# The floorplan cuts the rows at each macro's and partition's halo, so a
# cluster whose rows stand whole stays out of every halo. The blocks
# themselves are kept out as well, in case a row runs under one.
set keepouts $blocks

# Fixed cells (taps) take their sites in each row
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc in_row {rows y x0 x1} {
    if {![dict exists $rows $y]} {
        return 0
    }
    foreach span [dict get $rows $y] {
        if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

proc in_keepout {keepouts x0 y0 x1 y1} {
    foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            return 1
        }
    }
    return 0
}

# A center is allowed where the cluster's rows stand whole beside it, out of
# the south band and every keep-out
set half_span [expr {round(($cluster_width / $cluster_rows / 2.0 + 0.3) * $dbu)}]
set step_x    [expr {round(1.08 * $dbu)}]
set first_row [expr {[lindex $row_heights 0] + $south_band_rows * $row_pitch}]
set south_pins {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] == [[$block getDieArea] yMin]} {
        lappend south_pins [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set south_pins [lsort -integer $south_pins]

proc near_pin {pins x0 x1 distance} {
    foreach pin $pins {
        if {$pin > $x0 - $distance && $pin < $x1 + $distance} {
            return 1
        }
    }
    return 0
}

set candidates {}
for {set index 0} {$index < [llength $row_heights] - $cluster_rows + 1} {incr index $cluster_rows} {
    set y [lindex $row_heights $index]
    set in_band [expr {$y < $first_row}]
    set top [expr {$y + $cluster_rows * $row_pitch}]
    foreach span [dict get $rows $y] {
        lassign $span row_x0 row_x1
        for {set x [expr {$row_x0 + $half_span}]} {$x + $half_span <= $row_x1} {incr x $step_x} {
            set x0 [expr {$x - $half_span}]
            set x1 [expr {$x + $half_span}]
            set whole 1
            for {set row 1} {$row < $cluster_rows} {incr row} {
                if {![in_row $rows [expr {$y + $row * $row_pitch}] $x0 $x1]} {
                    set whole 0
                }
            }
            if {$in_band && [near_pin $south_pins $x0 $x1 [expr {round($south_band_reach * $dbu)}]]} {
                continue
            }
            if {$whole && ![in_keepout $keepouts $x0 $y $x1 $top]} {
                lappend candidates [list [expr {$x / double($dbu)}] [expr {($y + $top) / 2.0 / $dbu}] $y]
            }
        }
    }
}
puts "spare cells: [llength $candidates] allowed cluster centers"

# ---------------------------------------------------------------------------
# Cluster centers
# ---------------------------------------------------------------------------
# The fewest centers that reach every register: a greedy cover improved by
# exchanges (flow/spare_centers.py)
set register_file  $::env(RESULTS_DIR)/spare_registers.txt
set candidate_file $::env(RESULTS_DIR)/spare_candidates.txt
set table [open $register_file w]
foreach register $registers {
    puts $table [lrange $register 0 1]
}
close $table
set table [open $candidate_file w]
foreach candidate $candidates {
    puts $table [lrange $candidate 0 1]
}
close $table
set kept [exec python3 [file join [file dirname [info script]] spare_centers.py] --registers $register_file \
    --candidates $candidate_file --reach $reach 2>@ stdout]
puts "spare cells: [llength $kept] cluster centers"

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# Each cluster fills its rows from the center outwards in both directions,
# passing taps. Spares are fixed, so the legaliser moves the logic round
# them and the list below stays true of the layout. Gates are dont_touch at
# once. Flops and the clock gate become dont_touch once the tree has wired
# their clocks, since the tree builder stops on a dont_touch sink.
proc free_x {taken y x width} {
    set moved 1
    while {$moved} {
        set moved 0
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set x [lindex $span 1]
                    set moved 1
                }
            }
        }
    }
    return $x
}

set list_file [open $::env(RESULTS_DIR)/spares.tsv w]
puts $list_file "# spare cells of $::env(DESIGN_NAME), written by flow/spare_cells.tcl at placement"
puts $list_file [join {instance master cluster function x_um y_um orient} \t]

set cluster 0
foreach center $kept {
    lassign [lindex $candidates $center] cx cy row_y
    set name [format c%02d $cluster]

    # The clock of most registers in reach
    set clocks [dict create]
    foreach register $registers {
        lassign $register x y clock
        if {$clock ne "" && ($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy) <= $reach * $reach} {
            dict incr clocks $clock
        }
    }
    set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
    if {$clock eq ""} {
        error "spare cells: no register in reach of cluster $name traces to a clock port"
    }
    set clock_net [[$block findBTerm $clock] getNet]

    set tie_net [odb::dbNet_create $block spare_${name}_tie_lo]

    # Widest cells first, each on the row that is shorter so far
    set placing [lsort -index 3 -integer -decreasing $cells]
    set center_x [expr {round($cx * $dbu / $site_width) * $site_width}]
    for {set row 0} {$row < $cluster_rows} {incr row} {
        set right($row) $center_x
        set left($row)  $center_x
    }
    foreach cell $placing {
        lassign $cell function suffix master width
        set row 0
        for {set other 1} {$other < $cluster_rows} {incr other} {
            if {$right($other) - $left($other) < $right($row) - $left($row)} {
                set row $other
            }
        }
        set y [expr {$row_y + $row * $row_pitch}]
        if {$center_x - $left($row) < $right($row) - $center_x} {
            set x [expr {$left($row) - $width}]
            while {[free_x $taken $y $x $width] != $x} {
                set x [expr {$x - $site_width}]
            }
            set left($row) $x
        } else {
            set x [free_x $taken $y $right($row) $width]
            set right($row) [expr {$x + $width}]
        }
        if {![in_row $rows $y $x [expr {$x + $width}]]} {
            error "spare cells: cluster $name leaves its row at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
        }
        dict lappend taken $y [list $x [expr {$x + $width}]]

        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$suffix]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set iterm [$inst findITerm [$mterm getName]]
            if {$function eq "tie"} {
                $iterm connect $tie_net
            } elseif {[$mterm getIoType] ne "INPUT"} {
                continue
            } elseif {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        if {$function ni {flop clock_gate}} {
            $inst setDoNotTouch 1
        }
        lassign [$inst getOrigin] origin_x origin_y
        puts $list_file [join [list [$inst getName] $master $name $function \
            [format %.3f [expr {$origin_x / double($dbu)}]] [format %.3f [expr {$origin_y / double($dbu)}]] \
            [$inst getOrient]] \t]
    }
    $tie_net setDoNotTouch 1

    # Free sites beside each of the cluster's rows, held by a blockage until
    # the decap stage takes it away, since the legaliser would fill them
    for {set row 0} {$row < $cluster_rows} {incr row} {
        set y  [expr {$row_y + $row * $row_pitch}]
        set x0 $right($row)
        set x1 [expr {$x0 + $reserve_sites * $site_width}]
        if {[free_x $taken $y $x0 [expr {$x1 - $x0}]] != $x0 || ![in_row $rows $y $x0 $x1]} {
            set x1 $left($row)
            set x0 [expr {$x1 - $reserve_sites * $site_width}]
        }
        if {[free_x $taken $y $x0 [expr {$x1 - $x0}]] != $x0 || ![in_row $rows $y $x0 $x1]} {
            error "spare cells: no free sites beside cluster $name at [expr {$y / double($dbu)}] um"
        }
        odb::dbBlockage_create $block $x0 $y $x1 [expr {$y + $row_pitch}]
        dict lappend taken $y [list $x0 $x1]
    }
    incr cluster
}
close $list_file
global_connect
puts "spare cells: $cluster clusters placed"
