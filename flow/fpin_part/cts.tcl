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
# Lane clocks
# ---------------------------------------------------------------------------
# Each lane's two macros and its arbiter and bank registers run on the lane's
# clock gate. The macros stay on the gated net, where the tree builder
# balances them against the lane's registers under the skew bound; a driver
# of their own in the bank channel clocked them 35 ps after those registers.
set block [ord::get_db_block]
set ::lane_gates [dict create]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set gate ""
        foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: [$inst getName]/$pin is not driven by a clock gate"
        }
        dict set ::lane_gates [$gate getName] [$inst getName] 1
    }
}

if {[dict size $::lane_gates] != 4} {
    error "cts: the macros hang on [dict size $::lane_gates] clock gates, expected one per lane"
}
dict for {gate macros} $::lane_gates {
    if {[dict size $macros] != 2} {
        error "cts: $gate clocks [dict size $macros] macros, expected a bank's two"
    }
}
