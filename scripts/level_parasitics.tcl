# ---------------------------------------------------------------------------
# level_parasitics.tcl  A level's netlist and parasitics from its database
# ---------------------------------------------------------------------------

read_db $::env(LEVEL_ODB)
foreach lib $::env(LEVEL_LIBS) {
    read_liberty $lib
}

# Routed wires are extracted. Before routing the wires are priced as the
# layout flow prices them, from placement alone.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(LEVEL_SPEF)
    set how "extracted from the routes of $::env(LEVEL_ODB)"
} else {
    estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)
    set how "estimated from the placement of $::env(LEVEL_ODB)"
}
set handle [open $::env(LEVEL_SPEF).how w]
puts $handle $how
close $handle

# The netlist comes from the same database, so that its names match the
# parasitics. Tap cells have no pins and stay out, as in the flow's netlists.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(LEVEL_NETLIST)
