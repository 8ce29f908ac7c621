# ---------------------------------------------------------------------------
# eco_picture.tcl  Whole-die picture of an ECO's new cells and nets
# ---------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set resolution $::env(PICTURE_RESOLUTION)

# ---------------------------------------------------------------------------
# Marked objects
# ---------------------------------------------------------------------------
# New cells from the edit list's add lines, rerouted nets from the
# rerouted-net list, whose first two columns give each net's name and
# change. The lists give names without the DEF's escapes. A cell or a net
# that the layout lacks stops the picture, but for a net that the ECO
# removed.
proc table_rows {path} {
    set handle [open $path r]
    set rows {}
    while {[gets $handle line] >= 0} {
        if {$line ne "" && ![string match #* $line]} {
            lappend rows [split $line \t]
        }
    }
    close $handle
    return $rows
}

proc find_object {kind name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$::block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "picture: [string tolower $kind] $name is not in $::env(PICTURE_DEF)"
}

set cells {}
foreach row [table_rows $::env(PICTURE_EDITS)] {
    if {[lindex $row 0] eq "add"} {
        lappend cells [[find_object Inst [lindex $row 1]] getName]
    }
}
set cells [lsort -unique $cells]

set nets {}
set gone 0
foreach row [table_rows $::env(PICTURE_NETS)] {
    lassign $row name change
    if {$change eq "gone"} {
        incr gone
    } else {
        lappend nets [[find_object Net $name] getName]
    }
}
set nets [lsort -unique $nets]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
puts "picture: [llength $cells] new cells, [llength $nets] rerouted nets, $gone removed nets, [llength $macros] macros"
if {[llength $cells] == 0 && [llength $nets] == 0} {
    error "picture: nothing to mark, no add line in $::env(PICTURE_EDITS) and no net in $::env(PICTURE_NETS)"
}

# ---------------------------------------------------------------------------
# Groups of new cells
# ---------------------------------------------------------------------------
# A new cell spans a pixel or two at a whole-die resolution, so cells within
# PICTURE_JOIN_UM of each other form a group whose count is written above it
set join [expr {$::env(PICTURE_JOIN_UM) * $dbu}]
set groups {}
foreach name $cells {
    set box [[$block findInst $name] getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
    set kept {}
    foreach group $groups {
        lassign $group x0 y0 x1 y1 count
        lassign $cell a0 b0 a1 b1 number
        if {$a0 < $x1 + $join && $a1 > $x0 - $join && $b0 < $y1 + $join && $b1 > $y0 - $join} {
            set cell [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] \
                [expr {max($y1, $b1)}] [expr {$count + $number}]]
        } else {
            lappend kept $group
        }
    }
    set groups [concat $kept [list $cell]]
}

set script ""
foreach group $groups {
    lassign $group x0 y0 x1 y1 count
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {$y1 / double($dbu) + 2 * $resolution}]
    append script "add_label -position {$x $y} -anchor {bottom center} -color yellow {$count}\n"
    puts [format "picture: %3d new cells within %.2f %.2f %.2f %.2f um" $count \
        {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]]
}

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# Other wiring and the standard cells are hidden, so the macros and
# partitions show and the marked nets and cells stand out against them. The
# close picture, when asked for, frames the groups with a margin.
foreach name $cells {
    append script "gui::highlight_inst {$name} 2\n"
}
foreach name $nets {
    append script "gui::highlight_net {$name} 0\n"
}
append script "
    gui::fit
    gui::set_display_controls {Shape Types/Routing/*} visible false
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Instances/StdCells/*} visible false
    gui::set_display_controls {Instances/Physical/*} visible false
    save_image -resolution $resolution [file normalize $::env(PICTURE_PNG)]
"
if {[info exists ::env(PICTURE_CLOSE_PNG)] && [llength $groups]} {
    set margin [expr {$::env(PICTURE_MARGIN_UM) * $dbu}]
    set area [list [tcl::mathfunc::min {*}[lmap group $groups {lindex $group 0}]] \
        [tcl::mathfunc::min {*}[lmap group $groups {lindex $group 1}]] \
        [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 2}]] \
        [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 3}]]]
    set area [lmap value $area sign {-1 -1 1 1} {expr {($value + $sign * $margin) / double($dbu)}}]
    append script "save_image -area {$area} -resolution $::env(PICTURE_CLOSE_RESOLUTION)\
        [file normalize $::env(PICTURE_CLOSE_PNG)]\n"
    puts [format "picture: close picture of %.2f %.2f %.2f %.2f um" {*}$area]
}
gui::show "$script exit" false
