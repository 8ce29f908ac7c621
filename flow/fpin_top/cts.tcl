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
# far from the registers' latency. The partitions' pins and the memories'
# clock gates leave clk_core for the build; the trunk and the memory taps
# follow it (post_cts.tcl).
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core_clock [[$block findBTerm clk_core] getNet]

proc memory_pin {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
            return $iterm
        }
    }
    return ""
}

set ::partition_clock_pins {}
set memory_gates {}
foreach iterm [$core_clock getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "fpin_part"} {
        lappend ::partition_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        $iterm disconnect
    } elseif {[string match ICG* $master] && [memory_pin $inst] ne ""} {
        lappend memory_gates $inst
        $iterm disconnect
    }
}

if {[llength $::partition_clock_pins] != 4 || [llength $memory_gates] != 8} {
    error "cts: found [llength $::partition_clock_pins] partition clock pins and [llength $memory_gates]\
        memory clock gates on clk_core, expected 4 and 8"
}
puts "cts: [llength $::partition_clock_pins] partition clock pins and [llength $memory_gates] memory clock gates set aside"

# ---------------------------------------------------------------------------
# Memory clock gates and drivers
# ---------------------------------------------------------------------------
# Each memory's clock pin loads 25 fF, which its gate would drive at over
# 250 ps of slew at the slow corner. A BUFx8 beside the pin edge drives it,
# and the gate stands next to that buffer, whose clock input then takes the
# tap (post_cts.tcl).
set memory_driver [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set gap           [expr {round(1.0 * $dbu)}]
set ::memory_clock_pins {}
set ::memory_clock_iterms {}
set index 0
foreach gate $memory_gates {
    set iterm [memory_pin $gate]
    if {[llength [[$iterm getNet] getITerms]] != 2} {
        error "cts: [$gate getName] drives more than its memory's clock pin"
    }
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set driver [odb::dbInst_create $block $memory_driver clk_core_memory_$index]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set driver_x [expr {[$box xMin] - $gap - [$memory_driver getWidth]}]
        set gate_x   [expr {$driver_x - [[$gate getMaster] getWidth]}]
    } else {
        set driver_x [expr {[$box xMax] + $gap}]
        set gate_x   [expr {$driver_x + [$memory_driver getWidth]}]
    }
    $driver setLocation $driver_x $pin_y
    $driver setPlacementStatus PLACED
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED

    set output [odb::dbNet_create $block clk_core_memory_${index}_out]
    $output setSigType CLOCK
    $iterm disconnect
    [$driver findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$driver findITerm Y] connect $output
    $iterm connect $output
    lappend ::memory_clock_pins [$gate getName]/CLK
    lappend ::memory_clock_iterms [$gate findITerm CLK]
    incr index
}
detailed_placement
