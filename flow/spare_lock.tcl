# ---------------------------------------------------------------------------
# spare_lock.tcl  Spare flops and clock gates kept as the tree left them
# ---------------------------------------------------------------------------

# The tree builder stops on a dont_touch sink, so the spare flops and clock
# gates stay free until it has wired their clock pins. From here on the
# repairs must neither size nor remove them.
set spare_sinks 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [llength [$clock_net getBTerms]]} {
        error "spare lock: [$inst getName] is not on a clock tree leaf"
    }
    $inst setDoNotTouch 1
    incr spare_sinks
}
puts "spare lock: $spare_sinks spare flops and clock gates set dont_touch"
