# ---------------------------------------------------------------------------
# picture_marks.tcl  Layout picture with named instances marked
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]

# PICTURE_MARK is a regular expression on instance names. Its first
# parenthesised part names the group that a marked instance belongs to
# (^spare_(c[0-9]+)_ puts spare_c07_flop0 in group c07).
set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp -- $::env(PICTURE_MARK) $name -> group]} {
        continue
    }
    gui::highlight_inst $name 3
    set box [$inst getBBox]
    dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $groups] == 0} {
    error "picture: no instance matches $::env(PICTURE_MARK)"
}

# A group is a few um wide, a few pixels at a full-die resolution, so its
# name is written above it as well
dict for {group boxes} $groups {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    add_label -position [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$y1 / double($dbu) + 2 * $resolution}]] \
        -anchor "bottom center" -color yellow $group
}
puts "picture: [dict size $groups] groups of $::env(PICTURE_MARK) marked"

# Routing is hidden, so the marks stand out against the cells
gui::fit
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -resolution $resolution [file normalize $::env(PICTURE_PNG)]
