# ---------------------------------------------------------------------------
# corridor_usage.tcl  Corridor cuts and layer usage of a global route
# ---------------------------------------------------------------------------

# The caller names the report in corridor_report

# ---------------------------------------------------------------------------
# Corridor and cuts
# ---------------------------------------------------------------------------
# The corridor runs from the partitions' north edges to the die's. A cut is
# a north-south line across it over the middle of each partition; a net
# crosses the cut where one of its guides spans the line inside the corridor.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

set cuts {}
set corridor_y0 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fpin_part"} {
        set box [$inst getBBox]
        lappend cuts [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
        set corridor_y0 [expr {max($corridor_y0, [$box yMax])}]
    }
}
set corridor_y1 [$die yMax]
set corridor_x0 [$die xMin]
set corridor_x1 [$die xMax]
set cuts [lsort -index 0 $cuts]

set report [open $corridor_report w]
puts $report [format "corridor  y %.2f to %.2f um, %.2f um tall" \
    [expr {$corridor_y0 / double($dbu)}] [expr {$corridor_y1 / double($dbu)}] \
    [expr {($corridor_y1 - $corridor_y0) / double($dbu)}]]

set layers {M2 M3 M4 M5 M6 M7}
foreach cut $cuts {
    lassign $cut name cut_x
    set nets 0
    foreach layer $layers {
        set crossing($layer) 0
    }
    foreach net [$block getNets] {
        set crosses 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < $cut_x && [$box xMax] > $cut_x && [$box yMax] > $corridor_y0 && [$box yMin] < $corridor_y1} {
                incr crossing([[$guide getLayer] getName])
                set crosses 1
            }
        }
        incr nets $crosses
    }
    set line [format "cut over %-8s x %7.2f um  %4d nets" $name [expr {$cut_x / double($dbu)}] $nets]
    foreach layer {M2 M4 M6} {
        set pitch  [[$tech findLayer $layer] getPitch]
        set tracks [expr {($corridor_y1 - $corridor_y0) / $pitch}]
        append line [format "  %s %3d of %3d tracks (%3.0f%%)" $layer $crossing($layer) $tracks [expr {100.0 * $crossing($layer) / $tracks}]]
    }
    puts $report $line
}

# ---------------------------------------------------------------------------
# Layer usage in the corridor
# ---------------------------------------------------------------------------
# Guide length along each layer's direction inside the corridor, against
# the tracks that the corridor holds on that layer
foreach layer $layers {
    set length($layer) 0
}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set x0 [expr {max([$box xMin], $corridor_x0)}]
        set x1 [expr {min([$box xMax], $corridor_x1)}]
        set y0 [expr {max([$box yMin], $corridor_y0)}]
        set y1 [expr {min([$box yMax], $corridor_y1)}]
        if {$x1 <= $x0 || $y1 <= $y0} {
            continue
        }
        set layer [$guide getLayer]
        set name  [$layer getName]
        if {$name ni $layers} {
            continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set length($name) [expr {$length($name) + ($x1 - $x0)}]
        } else {
            set length($name) [expr {$length($name) + ($y1 - $y0)}]
        }
    }
}
foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    set pitch [$tech_layer getPitch]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set capacity [expr {double($corridor_x1 - $corridor_x0) * ($corridor_y1 - $corridor_y0) / $pitch}]
    } else {
        set capacity [expr {double($corridor_y1 - $corridor_y0) * ($corridor_x1 - $corridor_x0) / $pitch}]
    }
    puts $report [format "usage %s  %5.1f%% of its tracks in the corridor" $layer [expr {100.0 * $length($layer) / $capacity}]]
}
close $report
