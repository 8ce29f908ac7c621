# ---------------------------------------------------------------------------
# cts.tcl  Top register trees, with partitions and memories set aside
# ---------------------------------------------------------------------------

source $::env(LAYOUT_SESSION_TCL)

# Clock leaves are estimated as M5 wire, whose resistance is well under the
# platform's figure for clocks, since the trees are routed from M4 up
set_wire_rc -clock -layer M5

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
