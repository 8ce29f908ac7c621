# ---------------------------------------------------------------------------
# pdn.tcl  Top power grid, M8/M9 mesh down to the partitions
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------------
# Rails and M5/M6 straps where the top's own cells stand, M7 straps that
# join them to a mesh of M8 and M9 over the whole die, fed at its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays break the deck's cut spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# Straps on M7 cross each partition's M6 supply pins and meet the M8 mesh
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fpin_part -halo {0 0 0 0}

add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0

add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

# ---------------------------------------------------------------------------
# Record and pacing macros
# ---------------------------------------------------------------------------
# Their supply bars run east-west on M4. Straps on M5 over each macro pick
# them up and meet the top grid's M6 straps.
define_pdn_grid -name center_macros -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_256x32} -halo {1.08 0.54 1.08 0.54}

add_pdn_stripe -grid center_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid center_macros -layers {M4 M5}
add_pdn_connect -grid center_macros -layers {M5 M6}

# ---------------------------------------------------------------------------
# Top row under the north pins
# ---------------------------------------------------------------------------
# The north pins take the M5 tracks over their field, so the M5 straps stop
# short of the top row there and that row's rail is fed from the field's
# ends alone. The clock root buffer in it read 2.2% of drop on VSS at 1 GHz.
# The row holds no cells under the field but its tap cells, between which
# the blockages stand.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set field_x0 [$die xMax]
set field_x1 [$die xMin]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == [$die yMax]} {
                set field_x0 [expr {min($field_x0, [$box xMin])}]
                set field_x1 [expr {max($field_x1, [$box xMax])}]
            }
        }
    }
}
set field_x0 [expr {$field_x0 - $dbu}]
set field_x1 [expr {$field_x1 + $dbu}]
set row_y0   [expr {[$die yMax] - [[[lindex [$block getRows] 0] getSite] getHeight]}]

set taps {}
foreach inst [$block getInsts] {
    if {[string match TAP* [$inst getName]]} {
        set box [$inst getBBox]
        if {[$box yMin] >= $row_y0 && [$box xMax] > $field_x0 && [$box xMin] < $field_x1} {
            lappend taps [list [$box xMin] [$box xMax]]
        }
    }
}
set start $field_x0
foreach tap [lsort -integer -index 0 $taps] {
    if {[lindex $tap 0] > $start} {
        odb::dbBlockage_create $block $start $row_y0 [lindex $tap 0] [$die yMax]
    }
    set start [lindex $tap 1]
}
if {$start < $field_x1} {
    odb::dbBlockage_create $block $start $row_y0 $field_x1 [$die yMax]
}
puts [format "pdn: no cells in the top row from %.1f to %.1f um, %d tap cells kept" \
    [expr {$field_x0 / double($dbu)}] [expr {$field_x1 / double($dbu)}] [llength $taps]]
