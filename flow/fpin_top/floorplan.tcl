# ---------------------------------------------------------------------------
# floorplan.tcl  Top regions, partitions, center macros and pins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set row_height 0.27

# Snap to the rows' site of 0.054 um
proc on_site {x} {
    expr {round($x / 0.054) * 0.054}
}

# The memories' 24 nm M4 pins on their west edge must fall between the M3
# and M5 tracks, or the router's vias there break spacing to the memories'
# M4 supply bars. The pin edge keeps one place on the 0.432 um grid common
# to both tracks: 0.270 past a grid line facing west, 0.152 facing east (MY).
proc pins_on_grid {x width orient} {
    if {$orient eq "MY"} {
        set edge [expr {round(($x + $width - 0.152) / 0.432) * 0.432 + 0.152}]
        return [expr {$edge - $width}]
    }
    expr {round(($x - 0.270) / 0.432) * 0.432 + 0.270}
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# From the west: margin, P0, gap, P1, gap, center, gap, P2, gap, P3, margin.
# The partitions stand 2 um above the south edge, over the strip of the
# south port buffers, with the corridor of about 12 um above them.
set west_margin  5.0
set part_gap     8.0
set center_width [dict get {row 126.0 deep 93.0} $::env(OUTLINE)]
set part_y       [expr {8 * $row_height}]

set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fpin_part"} {
        lappend parts [list [$inst getName] $inst]
    }
}
if {[llength $parts] != 4} {
    error "floorplan: found [llength $parts] partitions, expected 4"
}
set parts [lsort -index 0 $parts]
set part_width [expr {[[[lindex $parts 0 1] getMaster] getWidth] / double($dbu)}]

set x [on_site $west_margin]
set region_x {}
foreach slot {0 1 center 2 3} {
    lappend region_x $x
    set width [expr {$slot eq "center" ? $center_width : $part_width}]
    set x [on_site [expr {$x + $width + $part_gap}]]
}
lassign $region_x x_part0 x_part1 center_x x_part2 x_part3

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# All four copies stay upright, so that each keeps the link layer's port order
foreach entry $parts part_x [list $x_part0 $x_part1 $x_part2 $x_part3] {
    place_macro -macro_name [lindex $entry 0] -location [list $part_x $part_y] -orientation R0
}

# ---------------------------------------------------------------------------
# Center macros
# ---------------------------------------------------------------------------
# Every view has its pins on the west edge. The record macros stand in two
# facing pairs at both ends of the center, A mirrored (MY) beside B across a
# pin channel. In the row outline the pacing macros stand in two stacked
# pairs between them, on either side of the lookup logic, their pins towards
# it. The deep outline's center is too narrow for those stacks and taller.
# There the pacing macros stand in two facing pairs at the south, each
# pair's pin channel in line with the pin channel of the record pair above
# it, so that the pins of all four macros of a lookup half face one channel
# of logic that opens to the corridor at the north. The record pairs stand
# next to the output FIFO and the corridor, which the record data and the
# notifications reach. With the record pairs at the south instead, the top
# placed 300 more buffers on the record and FIFO buses; with the pacing
# pairs under the outer ends of the record pairs, their pin channels were
# closed at the north and the record channels at the south, and the top
# placed 460 more buffers.
set records {}
set pacing  {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend records [list $name $inst] }
        fakeram7_256x32 { lappend pacing  [list $name $inst] }
    }
}
if {[llength $records] != 4 || [llength $pacing] != 4} {
    error "floorplan: found [llength $records] record and [llength $pacing] pacing macros, expected 4 each"
}
set records [lsort -index 0 $records]
set pacing  [lsort -index 0 $pacing]

set record_width  [expr {[[[lindex $records 0 1] getMaster] getWidth] / double($dbu)}]
set pacing_width  [expr {[[[lindex $pacing 0 1] getMaster] getWidth] / double($dbu)}]
set pacing_height [expr {[[[lindex $pacing 0 1] getMaster] getHeight] / double($dbu)}]
set record_channel 8.0
set edge_gap       1.08
set stack_gap      [expr {4 * $row_height}]

# Record pairs at both ends of the center
set west_a [pins_on_grid [expr {$center_x + $edge_gap}] $record_width MY]
set west_b [pins_on_grid [expr {$west_a + $record_width + $record_channel}] $record_width R0]
set east_b [pins_on_grid [expr {$center_x + $center_width - $edge_gap - $record_width}] $record_width R0]
set east_a [pins_on_grid [expr {$east_b - $record_channel - $record_width}] $record_width MY]
# In the deep outline the record macros' keep-out meets the pacing macros'
# one, since a row left between the two had rails that no strap reached.
# They stand on the 0.048 um grid of the M4 tracks, as the pacing macros do,
# for their M4 pins.
switch $::env(OUTLINE) {
    row     { set record_y $part_y }
    deep    { set record_y [expr {ceil(($part_y + $pacing_height + $stack_gap) / 0.048) * 0.048}] }
    default { error "floorplan: unknown outline $::env(OUTLINE)" }
}
foreach {entry macro_x orient} [list [lindex $records 0] $west_a MY [lindex $records 1] $west_b R0 \
                                     [lindex $records 2] $east_a MY [lindex $records 3] $east_b R0] {
    place_macro -macro_name [[lindex $entry 1] getName] -location [list $macro_x $record_y] -orientation $orient
}

switch $::env(OUTLINE) {
    row {
        # Pacing stacks beside the record pairs, facing the lookup logic between them
        set pacing_west [pins_on_grid [expr {$west_b + $record_width + $edge_gap}] $pacing_width MY]
        set pacing_east [pins_on_grid [expr {$east_a - $edge_gap - $pacing_width}] $pacing_width R0]
        set upper_y     [expr {$part_y + $pacing_height + $stack_gap}]
        set upper_y     [expr {ceil($upper_y / $row_height) * $row_height}]
        set pacing_places [list [lindex $pacing 0] $pacing_west $part_y  MY \
                                [lindex $pacing 1] $pacing_west $upper_y MY \
                                [lindex $pacing 2] $pacing_east $part_y  R0 \
                                [lindex $pacing 3] $pacing_east $upper_y R0]
    }
    deep {
        # Pacing pairs under the record pairs, each pair's pin channel in
        # line with the record pair's, so that both open into one channel
        set west_pa   [pins_on_grid [expr {$west_a + $record_width - $pacing_width}] $pacing_width MY]
        set west_pb   $west_b
        set east_pa   [pins_on_grid [expr {$east_a + $record_width - $pacing_width}] $pacing_width MY]
        set east_pb   $east_b
        set pacing_places [list [lindex $pacing 0] $west_pa $part_y MY \
                                [lindex $pacing 1] $west_pb $part_y R0 \
                                [lindex $pacing 2] $east_pa $part_y MY \
                                [lindex $pacing 3] $east_pb $part_y R0]
    }
}
foreach {entry macro_x macro_y orient} $pacing_places {
    place_macro -macro_name [[lindex $entry 1] getName] -location [list $macro_x $macro_y] -orientation $orient
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ---------------------------------------------------------------------------
# South pins
# ---------------------------------------------------------------------------
# Each ll_ port stands right under the partition pin that it feeds, so that
# its port buffer and wire run straight north across the 2 um strip
set vertical_layer M3
set vertical_x0    0.009
set vertical_pitch 0.036
set pin_size       {0.018 0.384}

set placed_south 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ll_* $name]} {
        continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "fpin_part"} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "floorplan: $name reaches no partition pin"
    }
    lassign [$target getAvgXY] found pin_x pin_y
    if {!$found} {
        error "floorplan: partition pin of $name has no shape"
    }
    set x [expr {$pin_x / double($dbu)}]
    set x [expr {$vertical_x0 + round(($x - $vertical_x0) / $vertical_pitch) * $vertical_pitch}]
    place_pin -pin_name $name -layer $vertical_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
    incr placed_south
}
puts "floorplan: $placed_south link pins under their partition pins"

# ---------------------------------------------------------------------------
# North pins
# ---------------------------------------------------------------------------
# The ELS stream over the output FIFO, with clocks and resets in its middle
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
proc ports_named {names pattern} {
    lsort -dictionary [lsearch -all -inline -glob $names $pattern]
}
set data [ports_named $port_names {els_desc_data\[*}]
set north_names [concat [lrange $data 0 63] \
                        [list els_desc_valid els_desc_ready els_desc_last clk_core rst_core_n clk_axi rst_axi_n] \
                        [lrange $data 64 end]]
set pin_pitch [expr {6 * $vertical_pitch}]
set x [expr {$center_x + $center_width / 2.0 - ([llength $north_names] - 1) * $pin_pitch / 2.0}]
set x [expr {$vertical_x0 + round(($x - $vertical_x0) / $vertical_pitch) * $vertical_pitch}]
foreach name $north_names {
    place_pin -pin_name $name -layer $vertical_layer -location [list $x $die_height] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

# ---------------------------------------------------------------------------
# West pins
# ---------------------------------------------------------------------------
# AXI4-Lite at the top of the west edge, where the corridor starts, then scan
set horizontal_layer M4
set horizontal_y0    0.012
set horizontal_pitch 0.048
set west_pitch [expr {6 * $horizontal_pitch}]
set west_size  {0.384 0.024}

set west_names [concat [ports_named $port_names {axi_*}] [list scan_en] \
                       [ports_named $port_names {scan_in\[*}] [ports_named $port_names {scan_out\[*}]]
set y [expr {$die_height - 1.0}]
foreach name $west_names {
    set y [expr {$horizontal_y0 + round(($y - $horizontal_y0) / $horizontal_pitch) * $horizontal_pitch}]
    place_pin -pin_name $name -layer $horizontal_layer -location [list 0 $y] -pin_size $west_size -force_to_die_boundary
    set y [expr {$y - $west_pitch}]
}

# ---------------------------------------------------------------------------
# Corridor at the inner partitions' pins
# ---------------------------------------------------------------------------
# P1's and P2's buses rise from the east end of their north edges and join
# the end partitions' buses on the way to the center. The placer spread the
# notification buffers from the center (31% full) into the corridor there,
# and their pins took the M2 tracks that the turning buses need: global
# routing overflowed at P1's north-east corner. A partial blockage holds the
# corridor from those pins to the center to a low density, which leaves
# room for the bus registers and repeaters only.
set corridor_y0      [expr {$part_y + [[[lindex $parts 0 1] getMaster] getHeight] / double($dbu)}]
set corridor_density 20
foreach entry [lrange $parts 1 1] {
    set inst [lindex $entry 1]
    set origin_x [lindex [$inst getOrigin] 0]
    set pins_x0 1e9
    set pins_x1 -1e9
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [string match ll_* [$mterm getName]]} {
            continue
        }
        set box [$mterm getBBox]
        set pins_x0 [expr {min($pins_x0, ($origin_x + [$box xMin]) / double($dbu))}]
        set pins_x1 [expr {max($pins_x1, ($origin_x + [$box xMax]) / double($dbu))}]
    }
    if {$pins_x0 < $center_x} {
        set x0 $pins_x0
        set x1 $center_x
    } else {
        set x0 [expr {$center_x + $center_width}]
        set x1 $pins_x1
    }
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($corridor_y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($die_height * $dbu)}]]
    $blockage setMaxDensity $corridor_density
    $blockage setSoft
    puts [format "floorplan: corridor at %.1f to %.1f um held to %d%%" $x0 $x1 $corridor_density]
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
