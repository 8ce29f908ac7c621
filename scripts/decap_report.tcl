# ---------------------------------------------------------------------------
# decap_report.tcl  Decap, filler and spare reserve of a layout
# ---------------------------------------------------------------------------

# DECAP_ODB names the database, or DECAP_DEF a DEF with DECAP_LEFS
set level     $::env(DECAP_LEVEL)
set min_share 50.0
set min_free  4

if {[info exists ::env(DECAP_DEF)]} {
    foreach lef $::env(DECAP_LEFS) {
        read_lef $lef
    }
    read_def $::env(DECAP_DEF)
} else {
    read_db $::env(DECAP_ODB)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "decap report: no design in the input"
}
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Rows and cells
# ---------------------------------------------------------------------------
set rows [$block getRows]
if {![llength $rows]} {
    error "decap report: the design has no rows"
}
set site       [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_base   [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMin}]] 0]
set site_area  [expr {$site_width * $row_height / double($dbu * $dbu)}]

set row_sites 0
foreach row $rows {
    set box [$row getBBox]
    incr row_sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
}

# Kinds: decap, filler, spare of a cluster, or cell (logic, tap, block)
set decap_count [dict create]
set decap_sites   0
set filler_sites  0
set clusters      [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set name   [$master getName]
    set box    [$inst getBBox]
    set sites  [expr {([$box xMax] - [$box xMin]) / $site_width}]
    if {[string match DECAP* $name]} {
        set kind decap
        dict incr decap_count $name
        incr decap_sites $sites
    } elseif {[string match FILLER* $name]} {
        set kind filler
        incr filler_sites $sites
    } elseif {[regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
        set kind $cluster
        dict incr clusters $cluster
    } else {
        set kind cell
    }
    set first [expr {([$box yMin] - $row_base) / $row_height}]
    set last  [expr {([$box yMax] - $row_base - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        lappend spans($index) [list [$box xMin] [$box xMax] $kind]
    }
}

# Gaps of one row between the spans whose kind is not skipped, each as
# start, end and the kinds at its west and east ends
proc row_gaps {box spans skip} {
    set gaps {}
    set x [$box xMin]
    set west {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1 kind
        if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $kind in $skip} {
            continue
        }
        if {$x0 > $x} {
            lappend gaps [list $x $x0 $west $kind]
        }
        if {$x1 > $x} {
            set x $x1
            set west $kind
        }
    }
    if {$x < [$box xMax]} {
        lappend gaps [list $x [$box xMax] $west {}]
    }
    return $gaps
}

# Free sites are those that no cell, spare or tap takes. A run of filler or
# empty sites is beside a cluster when one of its ends is a spare cell of
# that cluster.
set free_sites   0
set cluster_free [dict create]
foreach cluster [dict keys $clusters] {
    dict set cluster_free $cluster 0
}
foreach row $rows {
    set box   [$row getBBox]
    set index [expr {([$box yMin] - $row_base) / $row_height}]
    set row_spans [expr {[info exists spans($index)] ? $spans($index) : {}}]
    foreach gap [row_gaps $box $row_spans {decap filler}] {
        lassign $gap x0 x1
        incr free_sites [expr {($x1 - $x0) / $site_width}]
    }
    foreach gap [row_gaps $box $row_spans {filler}] {
        lassign $gap x0 x1 west east
        foreach end [lsort -unique [list $west $east]] {
            if {[dict exists $clusters $end]} {
                dict incr cluster_free $end [expr {($x1 - $x0) / $site_width}]
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# The capacitance is an estimate, since no view of the kit gives it. The
# kit's CDL gives DECAPxN an NMOS and a PMOS gate of 3N fins each, and INVx1's
# input pin, 3 + 3 fins of the same gates, is 0.62 fF in the TT Liberty.
set fins {DECAPx1 3 DECAPx2 6 DECAPx4 12 DECAPx6 18 DECAPx10 30}
set cap_per_fin [expr {0.62 / 3}]

set failures {}
set decap_cells 0
set decap_cap   0.0
puts "decap report $level"
puts [format "  %-24s %8s %10s" master cells "area um^2"]
foreach name [lsort -dictionary [dict keys $decap_count]] {
    set count [dict get $decap_count $name]
    set master [[ord::get_db] findMaster $name]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu) * $count}]
    puts [format "  %-24s %8d %10.1f" $name $count $area]
    incr decap_cells $count
    regexp {^(DECAPx[0-9]+)_} $name -> size
    set decap_cap [expr {$decap_cap + $count * [dict get $fins $size] * $cap_per_fin}]
}
set share [expr {$free_sites ? 100.0 * $decap_sites / $free_sites : 0.0}]
puts [format "  %-24s %8d %10.1f" "decap cells" $decap_cells [expr {$decap_sites * $site_area}]]
puts [format "  %-35s %10.1f" "row area um^2" [expr {$row_sites * $site_area}]]
puts [format "  %-35s %10.1f" "free row area um^2" [expr {$free_sites * $site_area}]]
puts [format "  %-35s %10.1f" "decap share of free area %" $share]
puts [format "  %-35s %10d" "filler sites" $filler_sites]
puts [format "  %-35s %10d" "empty sites" [expr {$free_sites - $decap_sites - $filler_sites}]]
puts [format "  %-35s %10.0f" "decap capacitance fF, estimate" $decap_cap]
if {$share < $min_share} {
    lappend failures [format "decap share %.1f%% of the free area, under %.0f%%" $share $min_share]
}

if {![dict size $clusters]} {
    puts "  no spare cells (spare_c<NN>_), no cluster to judge"
}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set free [dict get $cluster_free $cluster]
    puts [format "  spare cluster %-6s %3d cells %5d free sites beside it" $cluster [dict get $clusters $cluster] $free]
    if {$free < $min_free} {
        lappend failures "spare cluster $cluster has $free free sites beside it, under $min_free"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS decap $level"
