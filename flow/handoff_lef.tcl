# ---------------------------------------------------------------------------
# handoff_lef.tcl  Abstract LEF of the routed top
# ---------------------------------------------------------------------------

read_db $::env(LEF_ODB)

set block [ord::get_db_block]
set supply_layer [[[ord::get_db] getTech] findLayer $::env(LEF_SUPPLY_LAYER)]

# Supply pins on the top supply layer only. The grid generator also makes a
# pin wherever a rail or strap meets the die edge (M1, M2, M6 and M8 here),
# which the chip's grid must not join. The database is not written back.
foreach name $::env(LEF_SUPPLY_NETS) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no supply pin $name in $::env(LEF_ODB)"
    }

    set kept {}
    foreach bpin [$bterm getBPins] {
        set status [$bpin getPlacementStatus]
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $supply_layer} {
                lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    if {![llength $kept]} {
        error "supply pin $name has no shape on $::env(LEF_SUPPLY_LAYER)"
    }

    set bpin [odb::dbBPin_create $bterm]
    foreach rect $kept {
        odb::dbBox_create $bpin $supply_layer {*}$rect
    }
    $bpin setPlacementStatus $status
    puts "supply pin $name: [llength $kept] shapes on $::env(LEF_SUPPLY_LAYER)"
}

write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
