# ---------------------------------------------------------------------------
# hold_repair.tcl  Setup repair, then hold repair with hold buffers
# ---------------------------------------------------------------------------

# The barred list takes every *xp* cell off the repairs to ease congestion,
# and with them the library's hold buffers. Hold repair alone gets them back:
# at FF on a light load HB4xp67 delays 34 to 45 ps against 19 ps for a BUFx2,
# at 1.4 times its area, so a hold miss takes fewer cells. Setup repair and
# the slew and load repairs never see them.
set ::hold_buffers [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L
                                   */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
if {[llength $::hold_buffers] == 0} {
    error "hold repair: no hold buffers in the libraries"
}

# Options of the hold repair that only the router has come from its make
# include (HOLD_REPAIR_ARGS)
proc repair_hold {args} {
    unset_dont_use $::hold_buffers
    set status [catch {repair_timing -hold {*}$::env(HOLD_REPAIR_ARGS) {*}$args -verbose} message]
    set_dont_use $::hold_buffers
    if {$status} {
        error $message
    }
}

# The stock stages call one repair of setup and hold together. It becomes a
# setup repair followed by the hold repair above, with the stage's margins.
if {[info commands ::stock_repair_timing_helper] eq "" && [info commands ::repair_timing_helper] ne ""} {
    rename ::repair_timing_helper ::stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::stock_repair_timing_helper -setup {*}$args
        repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    }
}
