# ---------------------------------------------------------------------------
# picture.tcl  Small layout picture of a placed DEF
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

# Marks need the layout viewer's own session, which draws the picture too.
# Supply straps would hide the cells, so the plain picture leaves them out.
# The resolution is in um per pixel.
if {[info exists ::env(PICTURE_MARK)]} {
    gui::show "source [file join [file dirname [file normalize [info script]]] picture_marks.tcl]" false
} else {
    set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
    save_image -resolution $resolution \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        $::env(PICTURE_PNG)
}
