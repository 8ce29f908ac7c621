# ---------------------------------------------------------------------------
# eco_picture.tcl  Close picture of an ECO's edited cells and nets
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

# Edited cells and the nets whose pins moved, from the edit list
set cells {}
set nets {}
set edits [open $::env(PICTURE_EDITS) r]
while {[gets $edits line] >= 0} {
    if {[string match #* $line] || [string match instance\t* $line]} {
        continue
    }
    lassign [split $line \t] cell master pin from to
    lappend cells $cell
    lappend nets $from $to
}
close $edits
set cells [lsort -unique $cells]
set nets [lsort -unique $nets]

# One picture for each place: edited cells within a few um share one
set margin [expr {$::env(PICTURE_MARGIN_UM) * $dbu}]
set places {}
foreach name $cells {
    set box [[$block findInst $name] getBBox]
    set joined 0
    for {set i 0} {$i < [llength $places]} {incr i} {
        lassign [lindex $places $i] x0 y0 x1 y1
        if {[$box xMin] < $x1 + 2 * $margin && [$box xMax] > $x0 - 2 * $margin \
                && [$box yMin] < $y1 + 2 * $margin && [$box yMax] > $y0 - 2 * $margin} {
            lset places $i [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend places [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Other nets' wiring is hidden, so the edited nets and cells stand out
set script "
    foreach name {$cells} { gui::highlight_inst \$name 3 }
    foreach name {$nets} { gui::highlight_net \$name 0 }
    gui::set_display_controls {Nets/*} visible false
"
set number 0
foreach place [lsort -real -index 1 $places] {
    incr number
    lassign $place x0 y0 x1 y1
    set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
        [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
    append script "save_image -area {$area} -resolution $::env(PICTURE_RESOLUTION) [file rootname $::env(PICTURE_PNG)]_$number.png\n"
    puts "picture $number: area $area"
}
gui::show "$script exit" false
