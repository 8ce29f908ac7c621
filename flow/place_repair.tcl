# ---------------------------------------------------------------------------
# place_repair.tcl  Setup-only timing repair after placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] dont_use.tcl]

# The stock step repairs setup and hold together, and hold under ideal
# clocks is not the hold of the built tree: the top's memory taps and the
# partitions' clock pins are set after the tree is built. The stages after
# the tree repair hold on propagated clocks, so this step repairs setup only.
if {[info commands ::stock_repair_timing] eq ""} {
    rename ::repair_timing ::stock_repair_timing
    proc ::repair_timing {args} {
        ::stock_repair_timing -setup {*}$args
    }
}
