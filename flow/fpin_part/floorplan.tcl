# ---------------------------------------------------------------------------
# floorplan.tcl  Partition macro row and pins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set site_width 0.054
set row_height 0.27
set core_y0    [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# ---------------------------------------------------------------------------
# Histogram macros
# ---------------------------------------------------------------------------
# One facing pair for each lane, 4 um below the north edge. The view has
# every pin on its west edge, so macro A (rows 0 to 127) is mirrored (MY) and
# its pins face those of macro B across the channel that holds the bank's
# select, forward, increment and write registers.
#
# The row outline stands the four pairs in one row. The deep outline is too
# narrow for that and stands them in two rows of two, lanes 0 and 1 to the
# north. The pairs are not turned there, since the pins under the macro's M3
# obstruction would then face north under the M5 straps, and the macro's M4
# supply bars would run parallel to those straps.
set bank_pattern  {lane\[?(\d)\]?\..*ram_([ab])\.}
set channel_width 7.02
set north_gap     4.0
set row_gap       5.4

switch $::env(OUTLINE) {
    row     { set macro_rows {{0 1 2 3}} }
    deep    { set macro_rows {{0 1} {2 3}} }
    default { error "floorplan: unknown outline $::env(OUTLINE)" }
}

set banks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp $bank_pattern [string map {\\ ""} [$inst getName]] -> lane half]} {
        error "floorplan: macro [$inst getName] belongs to no lane"
    }
    dict set banks $lane $half $inst
}
if {[dict size $banks] != 4} {
    error "floorplan: found [dict size $banks] lanes of macros, expected 4"
}

set macro_master [[dict get $banks 0 a] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# The north row stands on a row boundary, its top at least 4 um below the
# north edge, and each further row one macro and the gap below it
set macro_y    [expr {$core_y0 + floor(($die_height - $north_gap - $macro_height - $core_y0) / $row_height) * $row_height}]
set row_step   [expr {ceil(($macro_height + $row_gap) / $row_height) * $row_height}]

# Pairs are spread evenly across each row, with the backs of neighbouring
# pairs facing. Macro A stands on a 0.432 um grid, the common pitch of the
# sites and of the M3, M4 and M5 tracks, so that every pair meets the tracks
# alike. A pair 0.054 um off it had M3 and M5 tracks across its 24 nm M4
# pins, and the router's vias there broke spacing to the macros' M4 supply
# bars.
set pair_width [expr {2 * $macro_width + $channel_width}]
set macro_grid 0.432

set y $macro_y
foreach lanes $macro_rows {
    set pairs    [llength $lanes]
    set pair_gap [expr {($die_width - $pairs * $pair_width) / ($pairs + 1.0)}]
    set slot 0
    foreach lane $lanes {
        set x_a [expr {round(($pair_gap + $slot * ($pair_width + $pair_gap)) / $macro_grid) * $macro_grid}]
        set x_b [expr {round(($x_a + $macro_width + $channel_width) / $site_width) * $site_width}]
        place_macro -macro_name [[dict get $banks $lane a] getName] -location [list $x_a $y] -orientation MY
        place_macro -macro_name [[dict get $banks $lane b] getName] -location [list $x_b $y] -orientation R0
        incr slot
    }
    set y [expr {$y - $row_step}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ---------------------------------------------------------------------------
# South pins
# ---------------------------------------------------------------------------
# The link layer's ports in its order, port 0 at the west end, each port's
# valid, event word and congestion level together over its ingress flops.
# Pins are on M3, which carries no supply straps, so no pin meets one. The
# row outline spaces them six tracks apart. The deep outline's 77 um edge
# takes the 432 pins at four tracks (62 um), since M4, the only other layer
# without supply, runs along the edge.
set pin_layer   M3
set track_x0    0.009
set track_pitch 0.036
set pin_tracks  [dict get {row 6 deep 4} $::env(OUTLINE)]
set pin_pitch   [expr {$pin_tracks * $track_pitch}]
set pin_size    {0.018 0.384}

set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
set ports      [llength [lsearch -all -regexp $port_names {^ll_ev_valid\[}]]
set port_slot  [expr {$die_width / $ports}]

for {set port 0} {$port < $ports} {incr port} {
    set names [list "ll_ev_valid\[$port\]"]
    for {set bit 0} {$bit < 24} {incr bit} {
        lappend names "ll_ev_data\[[expr {24 * $port + $bit}]\]"
    }
    lappend names "ll_cong_level\[[expr {2 * $port}]\]" "ll_cong_level\[[expr {2 * $port + 1}]\]"

    set group_width [expr {([llength $names] - 1) * $pin_pitch}]
    set x [expr {$port * $port_slot + ($port_slot - $group_width) / 2.0}]
    set x [expr {$track_x0 + round(($x - $track_x0) / $track_pitch) * $track_pitch}]
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: port $name not found"
        }
        place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
    }
}

# ---------------------------------------------------------------------------
# North pins
# ---------------------------------------------------------------------------
# Register access, notifications, reset, clock and scan at the east end, in
# the order in which the top's corridor buses arrive from the west. They
# stand wider apart than the south pins, since the corridor's buses turn
# over them.
set north_order {csr_req_wdata csr_req_addr csr_req_write csr_req_valid
                 csr_rsp_rdata csr_rsp_error csr_rsp_valid
                 ntf_data ntf_valid ntf_credit
                 rst_n clk_core scan_en scan_in scan_out}
set east_margin 2.0
set north_pitch [expr {8 * $track_pitch}]

set north_names {}
foreach prefix $north_order {
    set found [lsort -dictionary [lsearch -all -inline -regexp $port_names "^${prefix}(\\\[|\$)"]]
    if {![llength $found]} {
        error "floorplan: no port named $prefix"
    }
    lappend north_names {*}$found
}

set x [expr {$die_width - $east_margin - ([llength $north_names] - 1) * $north_pitch}]
set x [expr {$track_x0 + round(($x - $track_x0) / $track_pitch) * $track_pitch}]
foreach name $north_names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
}

# Every signal port must now have its place
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}
