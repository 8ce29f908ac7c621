# ---------------------------------------------------------------------------
# cts.tcl  Partition clock tree from the east-end pin
# ---------------------------------------------------------------------------

source $::env(LAYOUT_SESSION_TCL)

# Clock leaves are estimated as M5 wire, whose resistance is well under the
# platform's figure for clocks, since the tree is routed from M4 up
set_wire_rc -clock -layer M5

# Placement's constraints leave out the clock-path limit, so the tree builder
# reads them again with it, still with the port budgets of ideal clocks
set ::clock_tree_building 1
source $::env(CTS_SDC_FILE)

# ---------------------------------------------------------------------------
# Macro clock gates
# ---------------------------------------------------------------------------
# Each macro's read and write clock pins have a clock gate of their own,
# which takes the lane's gated clock. A pin loads 25 fF, which a gate drives
# at over 250 ps of slew at the slow corner, so a BUFx8 beside the pin drives
# it and the gate stands next to that buffer.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::lane_gates [dict create]
set macro_driver [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set gap          [expr {round(1.0 * $dbu)}]
set index        0

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set gate  [net_driver [$iterm getNet]]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: [$inst getName]/$pin is not driven by a clock gate"
        }
        if {[llength [[$iterm getNet] getITerms]] != 2} {
            error "cts: [$gate getName] drives more than [$inst getName]/$pin"
        }
        set lane_gate [net_driver [[$gate findITerm CLK] getNet]]
        if {$lane_gate eq "" || ![string match ICG* [[$lane_gate getMaster] getName]]} {
            error "cts: [$gate getName] is not clocked by a lane clock gate"
        }
        dict lappend ::lane_gates [$lane_gate getName] [list [$gate getName] "[$inst getName]/$pin"]

        # Driver beside the pin, outside the macro's halo, and the gate beyond it
        lassign [$iterm getAvgXY] found pin_x pin_y
        set driver [odb::dbInst_create $block $macro_driver clk_core_macro_$index]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set driver_x [expr {[$box xMin] - $gap - [$macro_driver getWidth]}]
            set gate_x   [expr {$driver_x - [[$gate getMaster] getWidth]}]
        } else {
            set driver_x [expr {[$box xMax] + $gap}]
            set gate_x   [expr {$driver_x + [$macro_driver getWidth]}]
        }
        $driver setLocation $driver_x $pin_y
        $driver setPlacementStatus PLACED
        $gate setLocation $gate_x $pin_y
        $gate setPlacementStatus PLACED

        set output [odb::dbNet_create $block clk_core_macro_${index}_out]
        $output setSigType CLOCK
        $iterm disconnect
        [$driver findITerm A] connect [[$gate findITerm GCLK] getNet]
        [$driver findITerm Y] connect $output
        $iterm connect $output
        incr index
    }
}

if {[dict size $::lane_gates] != 4} {
    error "cts: the macro gates hang on [dict size $::lane_gates] lane gates, expected four"
}
dict for {lane_gate macro_gates} $::lane_gates {
    if {[llength $macro_gates] != 4} {
        error "cts: $lane_gate clocks [llength $macro_gates] macro gates, expected a bank's four"
    }
}
detailed_placement
