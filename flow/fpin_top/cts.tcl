# ---------------------------------------------------------------------------
# cts.tcl  Top register trees, with partitions and memories set aside
# ---------------------------------------------------------------------------

source $::env(LAYOUT_SESSION_TCL)

# Clock leaves are estimated as M5 wire, whose resistance is well under the
# platform's figure for clocks, since the trees are routed from M4 up
set_wire_rc -clock -layer M5

# Placement's constraints leave out the clock-path limit, so the tree builder
# reads them again with it, still with the port budgets of ideal clocks
set ::clock_tree_building 1
source $::env(CTS_SDC_FILE)

# ---------------------------------------------------------------------------
# Sinks that the trunk and the register trees take later
# ---------------------------------------------------------------------------
# The partitions' clock pins get a trunk of their own along the corridor,
# and the tree builder would put them and the memories on one macro tree
# far from the registers' latency. Both leave clk_core for the build; the
# trunk and the memory taps follow it (post_cts.tcl).
set block      [ord::get_db_block]
set core_clock [[$block findBTerm clk_core] getNet]

set ::partition_clock_pins {}
set ::memory_clock_pins    {}
foreach iterm [$core_clock getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$master eq "fpin_part"} {
        lappend ::partition_clock_pins $pin
        $iterm disconnect
    } elseif {[string match fakeram* $master]} {
        lappend ::memory_clock_pins $pin
        $iterm disconnect
    }
}

if {[llength $::partition_clock_pins] != 4 || [llength $::memory_clock_pins] != 8} {
    error "cts: found [llength $::partition_clock_pins] partition and [llength $::memory_clock_pins]\
        memory clock pins on clk_core, expected 4 and 8"
}
puts "cts: [llength $::partition_clock_pins] partition and [llength $::memory_clock_pins] memory clock pins set aside"

# ---------------------------------------------------------------------------
# Memory clock drivers
# ---------------------------------------------------------------------------
# Each memory's clock pin loads 25 fF. Two of them on one tree net took it
# to 123 ps of slew at the slow corner and 147 ps at the leaf buffers beside
# them, so each memory gets a BUFx8 of its own beside its pin edge, whose
# input then takes the tap (post_cts.tcl).
set memory_driver [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set gap           [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set memory_pins   $::memory_clock_pins
set ::memory_clock_pins {}
set index 0
foreach pin $memory_pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set box   [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $gap - [$memory_driver getWidth]}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    set driver [odb::dbInst_create $block $memory_driver clk_core_memory_$index]
    $driver setLocation $x $pin_y
    $driver setPlacementStatus PLACED
    set output [odb::dbNet_create $block clk_core_memory_${index}_out]
    $output setSigType CLOCK
    [$driver findITerm Y] connect $output
    $iterm connect $output
    lappend ::memory_clock_pins clk_core_memory_$index/A
    incr index
}
detailed_placement
