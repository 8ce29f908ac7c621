# ---------------------------------------------------------------------------
# decap.tcl  Decap cells in the free rows before detailed routing
# ---------------------------------------------------------------------------

source $::env(LAYOUT_SESSION_TCL)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set db     [ord::get_db]

# The spare insertion holds four free sites beside each cluster's rows with
# hard blockages through placement and its repairs. They go now, and the
# gaps they leave touch a spare cell, so they stay free for filler.
set reserves 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr reserves
    }
}
puts "decap: $reserves reserve blockages beside the spare clusters taken away"

# ---------------------------------------------------------------------------
# Rule
# ---------------------------------------------------------------------------
# Decap goes in by a placement rule, not by the static drop. Decap serves the
# dynamic drop of switching cells, which no analysis on hand can see,
# while the static drop follows the mean current that the grid's straps
# already carry. Each gap between cells in a row takes decap from its west
# end and keeps a fifth of its sites, and at least two, free at its east
# end for filler. The post-route repair then finds free sites in every part
# of the rows, since the decap cells are fixed where they stand.
set reserve_share 0.2
set reserve_min   2

# Kit decap widths in sites, widest first
set decap_sizes {10 22 6 14 4 10 2 6 1 4}

# Gaps that touch a spare cell keep all their sites free, so each spare
# cluster has room beside it for the cells of a later metal change.
set spare_pattern {^spare_(c[0-9]+)_}

# The fullest rows, the partition's south pin band over its ingress flops
# and the top's strip under the partitions, take decap like the others.
# Decap shapes stay on M1 and below inside the cell, and with decap the
# router's violation count at each pass was the same as without it at both
# levels, ending at none.

# ---------------------------------------------------------------------------
# Cells in each row
# ---------------------------------------------------------------------------
set rows [$block getRows]
if {![llength $rows]} {
    error "decap: the design has no rows"
}
set site       [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_base   [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMin}]] 0]

# Spans of every placed cell but filler and decap, by row index
set spare_cells 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $row_base) / $row_height}]
    set last  [expr {([$box yMax] - $row_base - 1) / $row_height}]
    set cluster ""
    if {[regexp $spare_pattern [$inst getName] -> cluster]} {
        incr spare_cells
        dict lappend cluster_cells $cluster [$inst getName]
    }
    for {set index $first} {$index <= $last} {incr index} {
        lappend spans($index) [list [$box xMin] [$box xMax] [$inst getName] $cluster]
    }
}
if {![info exists cluster_cells]} {
    set cluster_cells [dict create]
}
puts "decap: [dict size $cluster_cells] spare clusters of $spare_cells cells by name spare_c<NN>_"

# Vt flavour of a cell, R for other masters and an empty row
proc decap_flavour {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst ne "NULL" && [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        return $flavour
    }
    return R
}

# ---------------------------------------------------------------------------
# Gaps and decap
# ---------------------------------------------------------------------------
set free_sites    0
set decap_sites   0
set decap_count   [dict create]
set cluster_free  [dict create]
foreach cluster [dict keys $cluster_cells] {
    dict set cluster_free $cluster 0
}
set serial 0

foreach row $rows {
    set box    [$row getBBox]
    set orient [$row getOrient]
    set index  [expr {([$box yMin] - $row_base) / $row_height}]
    set row_y  [$box yMin]
    set cells  {}
    if {[info exists spans($index)]} {
        set cells [lsort -integer -index 0 $spans($index)]
    }

    # Gaps as start, end, west and east neighbour
    set gaps {}
    set x [$box xMin]
    set west {}
    foreach cell $cells {
        lassign $cell cell_x0 cell_x1
        if {$cell_x1 <= [$box xMin] || $cell_x0 >= [$box xMax]} {
            continue
        }
        if {$cell_x0 > $x} {
            lappend gaps [list $x $cell_x0 $west $cell]
        }
        if {$cell_x1 > $x} {
            set x $cell_x1
            set west $cell
        }
    }
    if {$x < [$box xMax]} {
        lappend gaps [list $x [$box xMax] $west {}]
    }

    foreach gap $gaps {
        lassign $gap gap_x0 gap_x1 west east
        set width [expr {($gap_x1 - $gap_x0) / $site_width}]
        incr free_sites $width

        # Beside a spare cell the whole gap stays free
        set clusters {}
        foreach neighbour [list $west $east] {
            set cluster [lindex $neighbour 3]
            if {$cluster ne "" && $cluster ni $clusters} {
                lappend clusters $cluster
            }
        }
        if {[llength $clusters]} {
            foreach cluster $clusters {
                dict incr cluster_free $cluster $width
            }
            continue
        }

        # Decap from the west end, an even number of sites and none left
        # that one decap cell could not take
        set fill [expr {$width - max($reserve_min, int(ceil($reserve_share * $width)))}]
        if {$fill % 2} {
            incr fill -1
        }
        if {$fill < 4} {
            continue
        }
        set flavour [decap_flavour [lindex [expr {[llength $west] ? $west : $east}] 2]]
        set x $gap_x0
        foreach {size sites} $decap_sizes {
            while {$fill >= $sites && ($fill - $sites == 0 || $fill - $sites >= 4)} {
                set master_name DECAPx${size}_ASAP7_75t_$flavour
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} {
                    error "decap: no master $master_name"
                }
                set inst [odb::dbInst_create $block $master decap_[incr serial]]
                $inst setOrient $orient
                $inst setLocation $x $row_y
                $inst setPlacementStatus LOCKED
                dict incr decap_count $master_name
                incr decap_sites $sites
                incr fill -$sites
                set x [expr {$x + $sites * $site_width}]
            }
        }
    }
}

global_connect

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
set site_area [expr {$site_width * $row_height / double($dbu * $dbu)}]
foreach master_name [lsort -dictionary [dict keys $decap_count]] {
    puts [format "decap: %-22s %7d" $master_name [dict get $decap_count $master_name]]
}
puts [format "decap: %d cells, %.1f um^2 of %.1f um^2 free row area, %.1f%%" \
    $serial [expr {$decap_sites * $site_area}] [expr {$free_sites * $site_area}] \
    [expr {$free_sites ? 100.0 * $decap_sites / $free_sites : 0}]]
if {![dict size $cluster_cells]} {
    puts "decap: no spare cells, so no gap is kept free for a cluster"
}
dict for {cluster sites} $cluster_free {
    set note [expr {$sites < 4 ? "  under 4: the cluster's neighbours leave no more room" : ""}]
    puts [format "decap: cluster %-5s %3d cells  %4d free sites beside it%s" \
        $cluster [llength [dict get $cluster_cells $cluster]] $sites $note]
}
