# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location, one clock per chain
# ---------------------------------------------------------------------------

# SCAN_CHAINS pairs each clock with the numbers of its chains' scan_in and
# scan_out ports, as in {clk_core {0 1 2 3}}. Each clock's flops are ordered
# in a snake over bands of rows and cut into chains of equal length. SDFH
# has only QN, so every stage inverts the shifted data.
set block     [ord::get_db_block]
set db        [ord::get_db]
set dbu       [$block getDbUnitsPerMicron]
set band      [expr {round(5.4 * $dbu)}]
set out_cell  [$db findMaster BUFx2_ASAP7_75t_L]
set not_last  [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : ""}]

# The clock port that a clock pin leads back to, through buffers and gates
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Output net of a flop, made where the netlist left QN open
proc scan_output_net {block inst} {
    set qn  [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}

# The port's net, made where the netlist left the port open
proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [scan_clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan stitch: [$inst getName] reaches no clock port"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst [expr {$y / $band}] $x]
}

foreach clock [dict keys $flops] {
    if {![dict exists $::env(SCAN_CHAINS) $clock]} {
        error "scan stitch: SCAN_CHAINS names no chains for $clock"
    }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
dict for {clock chains} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $clock]} {
        error "scan stitch: no scan flops on $clock"
    }

    # Snake: bands from north to south, east to west in even bands
    set bands [dict create]
    foreach entry [dict get $flops $clock] {
        dict lappend bands [lindex $entry 1] $entry
    }
    set snake {}
    set turn 0
    foreach key [lsort -integer -decreasing [dict keys $bands]] {
        set row [lsort -integer -index 2 [dict get $bands $key]]
        if {$turn % 2 == 0} {
            set row [lreverse $row]
        }
        lappend snake {*}$row
        incr turn
    }

    set count  [llength $snake]
    set chain_count [llength $chains]
    for {set c 0} {$c < $chain_count} {incr c} {
        set port  [lindex $chains $c]
        set first [expr {$c * $count / $chain_count}]
        set last  [expr {($c + 1) * $count / $chain_count - 1}]

        # A chain must not end on a synchronizer's first stage, whose
        # capture of the scan output would cross clocks
        set end $last
        while {$not_last ne "" && $end > $first
               && [regexp $not_last [string map {\\ ""} [[lindex $snake $end 0] getName]]]} {
            incr end -1
        }
        if {$end != $last} {
            set snake [lreplace $snake $end $last {*}[lrange $snake $end+1 $last] [lindex $snake $end]]
        }

        # The chain's start takes scan_in through a buffer of its own, since
        # every port needs one and the port is otherwise unloaded
        set in_buffer [odb::dbInst_create $block $out_cell "scan_in_buffer_$port"]
        set previous  [odb::dbNet_create $block "scan_in_$port"]
        [$in_buffer findITerm A] connect [scan_port_net $block "scan_in\[$port\]"]
        [$in_buffer findITerm Y] connect $previous
        lassign [[lindex $snake $first 0] getLocation] x y
        $in_buffer setLocation $x $y
        $in_buffer setPlacementStatus PLACED

        for {set i $first} {$i <= $last} {incr i} {
            set inst [lindex $snake $i 0]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [scan_output_net $block $inst]
        }

        # The chain's end drives scan_out through a buffer of its own
        set out_net [scan_port_net $block "scan_out\[$port\]"]
        foreach iterm [$out_net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set tie [$iterm getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                error "scan stitch: scan_out\[$port\] is driven by [$tie getName]"
            }
            $iterm disconnect
            set still_used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                    set still_used 1
                }
            }
            if {!$still_used} {
                odb::dbInst_destroy $tie
            }
        }
        set buffer [odb::dbInst_create $block $out_cell "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [[lindex $snake $last 0] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        puts "scan stitch: chain $port on $clock, [expr {$last - $first + 1}] flops"
    }
}

# The new port buffers join the supplies
global_connect
