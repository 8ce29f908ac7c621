# ---------------------------------------------------------------------------
# scan_order.tcl  Scan chains ordered by clock leaf on the built tree
# ---------------------------------------------------------------------------

# Each clock's flops are taken down its built tree, clock gates included, so
# that a chain passes every flop of one leaf net before it moves on, and
# moves to a leaf of the same branch where it can. A hop between two leaves
# is a hold path across their skew, and each such hop cost hold buffers at
# SI. Within each level of the tree the order follows location. The chains
# keep their ports, clocks, lengths and scan_out buffers from the stitch.
set block    [ord::get_db_block]
set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : ""}]

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# An open path through the points from start, ended near finish where one
# is given: nearest neighbour, then 2-opt
proc scan_path {points start finish} {
    set count [llength $points]
    set left  {}
    for {set index 0} {$index < $count} {incr index} {
        lappend left $index
    }
    set order {}
    set here  $start
    while {[llength $left]} {
        set best_at 0
        set best    ""
        set at 0
        foreach index $left {
            set distance [scan_distance $here [lindex $points $index]]
            if {$best eq "" || $distance < $best} {
                set best    $distance
                set best_at $at
            }
            incr at
        }
        set index [lindex $left $best_at]
        lappend order $index
        set here [lindex $points $index]
        set left [lreplace $left $best_at $best_at]
    }
    if {$count < 3 || $count > 400} {
        return $order
    }

    # Reversing order[i..j] swaps the links before i and after j
    for {set pass 0} {$pass < 20} {incr pass} {
        set better 0
        for {set i 0} {$i < $count - 1} {incr i} {
            set before [expr {$i == 0 ? $start : [lindex $points [lindex $order $i-1]]}]
            set first  [lindex $points [lindex $order $i]]
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set last [lindex $points [lindex $order $j]]
                if {$j == $count - 1} {
                    if {$finish eq ""} {
                        set gain [expr {[scan_distance $before $first] - [scan_distance $before $last]}]
                    } else {
                        set gain [expr {[scan_distance $before $first] + [scan_distance $last $finish]
                                        - [scan_distance $before $last] - [scan_distance $first $finish]}]
                    }
                } else {
                    set after [lindex $points [lindex $order $j+1]]
                    set gain [expr {[scan_distance $before $first] + [scan_distance $last $after]
                                    - [scan_distance $before $last] - [scan_distance $first $after]}]
                }
                if {$gain > 0} {
                    set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
                    set first [lindex $points [lindex $order $i]]
                    set better 1
                }
            }
        }
        if {!$better} {
            break
        }
    }
    return $order
}

proc scan_place {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

proc scan_microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ---------------------------------------------------------------------------
# Chains as stitched
# ---------------------------------------------------------------------------
# A chain is traced back from its scan_out buffer to its scan_in port. The
# buffers and inverters that repair put between two of its flops are kept
# aside, and those that drive nothing once the chain is relinked are removed.
set chain_flops   [dict create]
set chain_entry   [dict create]
set between_cells {}

# The placement step's setup repair may rebuild a scan_out buffer as a
# string of new buffers. The one next to the chain's last flop then takes
# the stitch's name again.
dict for {clock ports} $::env(SCAN_CHAINS) {
    foreach port $ports {
        if {[$block findInst scan_out_buffer_$port] ne "NULL"} {
            continue
        }
        set net  [[$block findBTerm "scan_out\[$port\]"] getNet]
        set last ""
        while {[scan_driver $net] ne "" && [scan_is_repeater [[scan_driver $net] getInst]]} {
            set last [[scan_driver $net] getInst]
            set net  [[$last findITerm A] getNet]
        }
        if {$last eq "" || ![string match BUF* [[$last getMaster] getName]]} {
            error "scan order: no scan_out_buffer_$port, and no buffer ends the chain"
        }
        puts "scan order: [$last getName] ends chain $port and becomes scan_out_buffer_$port"
        $last rename scan_out_buffer_$port
    }
}

dict for {clock ports} $::env(SCAN_CHAINS) {
    foreach port $ports {
        set out_buffer [$block findInst scan_out_buffer_$port]
        if {$out_buffer eq "NULL"} {
            error "scan order: no scan_out_buffer_$port"
        }
        set flops   {}
        set pending {}
        set net [[$out_buffer findITerm A] getNet]
        for {set step 0} {1} {incr step} {
            if {$step > 1000000} {
                error "scan order: chain $port does not end"
            }
            set bterms [$net getBTerms]
            if {[llength $bterms]} {
                if {[[lindex $bterms 0] getName] ne "scan_in\[$port\]"} {
                    error "scan order: chain $port starts at [[lindex $bterms 0] getName]"
                }
                break
            }
            set driver [scan_driver $net]
            if {$driver eq ""} {
                error "scan order: [$net getName] on chain $port has no driver"
            }
            set inst [$driver getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                if {[[$driver getMTerm] getName] ne "QN"} {
                    error "scan order: chain $port passes [$inst getName] through [[$driver getMTerm] getName]"
                }
                set flops [linsert $flops 0 $inst]
                lappend between_cells {*}$pending
                set pending {}
                set net [[$inst findITerm SI] getNet]
                set entry $net
            } elseif {[scan_is_repeater $inst]} {
                lappend pending $inst
                set net [[$inst findITerm A] getNet]
            } else {
                error "scan order: chain $port passes [$inst getName] ([[$inst getMaster] getName])"
            }
        }
        if {![llength $flops]} {
            error "scan order: chain $port holds no flop"
        }
        dict set chain_flops $port $flops
        dict set chain_entry $port $entry
    }
}

# Where each chain enters and leaves
set chain_ends [dict create]
dict for {port entry} $chain_entry {
    set driver [scan_driver $entry]
    if {$driver ne ""} {
        set start [scan_place [$driver getInst]]
    } else {
        set box [[lindex [$entry getBTerms] 0] getBBox]
        set start [list [$box xMin] [$box yMin]]
    }
    dict set chain_ends $port [list $start [scan_place [$block findInst scan_out_buffer_$port]]]
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# Each leaf net leads up to its clock port through the buffers, inverters
# and clock gates above it. Each net's flops and the location sums of the
# flops below it steer the walk.
proc scan_feed {net} {
    if {[llength [$net getBTerms]]} {
        return ""
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
        return ""
    }
    set inst [$driver getInst]
    foreach name {A CLK} {
        set input [$inst findITerm $name]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [$input getNet]
        }
    }
    return ""
}

proc scan_weigh {net} {
    set x 0
    set y 0
    set count 0
    if {[dict exists $::scan_own $net]} {
        foreach flop [dict get $::scan_own $net] {
            lassign [scan_place $flop] flop_x flop_y
            set x [expr {$x + $flop_x}]
            set y [expr {$y + $flop_y}]
            incr count
        }
    }
    if {[dict exists $::scan_children $net]} {
        foreach child [dict get $::scan_children $net] {
            lassign [scan_weigh $child] child_x child_y child_count
            set x [expr {$x + $child_x}]
            set y [expr {$y + $child_y}]
            incr count $child_count
        }
    }
    dict set ::scan_centre $net [list [expr {$x / $count}] [expr {$y / $count}]]
    list $x $y $count
}

# Depth first from the root: a net's own flops count as one item beside its
# branches, and the items of each net go in a path from where the chain
# stands towards the next item of the level above
proc scan_walk {net cursor finish} {
    set items {}
    if {[dict exists $::scan_own $net]} {
        set flops [dict get $::scan_own $net]
        set x 0
        set y 0
        foreach flop $flops {
            lassign [scan_place $flop] flop_x flop_y
            set x [expr {$x + $flop_x}]
            set y [expr {$y + $flop_y}]
        }
        lappend items [list flops $net [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]]
    }
    if {[dict exists $::scan_children $net]} {
        foreach child [dict get $::scan_children $net] {
            lappend items [list tree $child [dict get $::scan_centre $child]]
        }
    }
    set order [scan_path [lmap item $items {lindex $item 2}] $cursor $finish]
    set count [llength $order]
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $items [lindex $order $k]] kind object
        set next [expr {$k + 1 < $count ? [lindex $items [lindex $order $k+1] 2] : $finish}]
        if {$kind eq "flops"} {
            set flops [dict get $::scan_own $object]
            foreach index [scan_path [lmap flop $flops {scan_place $flop}] $cursor $next] {
                lappend ::scan_sequence [lindex $flops $index]
            }
            set cursor [scan_place [lindex $::scan_sequence end]]
        } else {
            set cursor [scan_walk $object $cursor $next]
        }
    }
    return $cursor
}

# Hops within one leaf net and within one branch, and the hop wire in dbu
proc scan_measure {flops} {
    set leaf   0
    set branch 0
    set wire   0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set from [lindex $flops $i-1]
        set to   [lindex $flops $i]
        set from_leaf [dict get $::scan_leaf $from]
        set to_leaf   [dict get $::scan_leaf $to]
        if {$from_leaf eq $to_leaf} {
            incr leaf
            incr branch
        } elseif {[dict get $::scan_parent $from_leaf] eq [dict get $::scan_parent $to_leaf]} {
            incr branch
        }
        set wire [expr {$wire + [scan_distance [scan_place $from] [scan_place $to]]}]
    }
    list $leaf $branch $wire
}

proc scan_ends {flops ends} {
    lassign $ends start finish
    expr {[scan_distance $start [scan_place [lindex $flops 0]]] + [scan_distance [scan_place [lindex $flops end]] $finish]}
}

# ---------------------------------------------------------------------------
# New order
# ---------------------------------------------------------------------------
set ::scan_own      [dict create]
set ::scan_children [dict create]
set ::scan_parent   [dict create]
set ::scan_leaf     [dict create]
set ::scan_centre   [dict create]
set chain_order     [dict create]
dict for {clock ports} $::env(SCAN_CHAINS) {
    set root [[$block findBTerm $clock] getNet]
    set flops {}
    foreach port $ports {
        lappend flops {*}[dict get $chain_flops $port]
    }
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        dict lappend ::scan_own $net $flop
        dict set ::scan_leaf $flop $net
        for {set depth 0} {$net ne $root && ![dict exists $::scan_parent $net]} {incr depth} {
            set feed [scan_feed $net]
            if {$feed eq "" || $depth > 64} {
                error "scan order: [$flop getName] hangs on no tree of $clock"
            }
            dict set ::scan_parent $net $feed
            dict lappend ::scan_children $feed $net
            set net $feed
        }
    }
    dict set ::scan_parent $root ""

    # One walk over the whole clock, cut as the stitch cut it
    set ::scan_sequence {}
    scan_weigh $root
    scan_walk $root [lindex [dict get $chain_ends [lindex $ports 0]] 0] [lindex [dict get $chain_ends [lindex $ports end]] 1]
    set count [llength $::scan_sequence]
    if {$count != [llength $flops] || [llength [lsort -unique $::scan_sequence]] != $count} {
        error "scan order: the walk of $clock found $count flops of [llength $flops]"
    }
    set chain_count [llength $ports]
    for {set c 0} {$c < $chain_count} {incr c} {
        set port  [lindex $ports $c]
        set order [lrange $::scan_sequence [expr {$c * $count / $chain_count}] [expr {($c + 1) * $count / $chain_count - 1}]]
        if {[llength $order] != [llength [dict get $chain_flops $port]]} {
            error "scan order: chain $port would change length"
        }
        set ends [dict get $chain_ends $port]
        if {[scan_ends [lreverse $order] $ends] < [scan_ends $order $ends]} {
            set order [lreverse $order]
        }

        # A chain must not end on a synchronizer's first stage, whose
        # capture of the scan output would cross clocks
        set last [expr {[llength $order] - 1}]
        set end  $last
        while {$not_last ne "" && $end > 0
               && [regexp $not_last [string map {\\ ""} [[lindex $order $end] getName]]]} {
            incr end -1
        }
        if {$end != $last} {
            set order [lreplace $order $end $last {*}[lrange $order $end+1 $last] [lindex $order $end]]
        }
        dict set chain_order $port $order
    }
}

# Loads of a net, ports included
proc scan_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# ---------------------------------------------------------------------------
# Relink
# ---------------------------------------------------------------------------
set split_buffers 0
set split_removed 0
dict for {port order} $chain_order {
    set previous [dict get $chain_entry $port]
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
        }
        set previous [[$flop findITerm QN] getNet]
    }
    set buffer [$block findInst scan_out_buffer_$port]
    set input  [$buffer findITerm A]
    if {[$input getNet] eq $previous} {
        continue
    }

    # Repairs may have put buffers between the scan_out buffer and its port,
    # and hung logic of the old chain end on that path. Logic loads are the
    # loads of the path's nets that are not the path's next cell.
    # A repair that removed buffers can also leave the port on a net of the
    # logic, with the scan_out buffer elsewhere. The port then leaves that
    # net for a buffer of its own, as with logic on the path.
    set port_term [$block findBTerm "scan_out\[$port\]"]
    set port_net  [$port_term getNet]
    set path_nets [list $port_net]
    set off_path  0
    set net $port_net
    while {[[scan_driver $net] getInst] ne $buffer} {
        set repeater [[scan_driver $net] getInst]
        if {![scan_is_repeater $repeater]} {
            puts "scan order: scan_out\[$port\] is driven through [$repeater getName], off its buffer's path"
            set off_path 1
            break
        }
        set net [[$repeater findITerm A] getNet]
        lappend path_nets $net
    }
    set logic_loads [expr {[scan_loads $port_net] - 1}]
    foreach net [lrange $path_nets 1 end] {
        incr logic_loads [expr {[scan_loads $net] - 1}]
    }
    if {$off_path} {
        set logic_loads [expr {max($logic_loads, 1)}]
    }

    # With logic on the path, the old scan_out buffer and its path stay with
    # the old chain end for the logic, and the port gets a buffer of its own
    # from the new end. The path's cells that then drive nothing go.
    if {$logic_loads > 0} {
        $buffer rename scan_out_logic_$port
        set new_net [odb::dbNet_create $block scan_out_$port]
        $port_term disconnect
        $port_term connect $new_net
        set old_buffer $buffer
        set buffer [odb::dbInst_create $block [$old_buffer getMaster] scan_out_buffer_$port]
        $buffer setLocation {*}[$old_buffer getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $new_net
        set input [$buffer findITerm A]
        set net $port_net
        while {[scan_loads $net] == 0 && [scan_driver $net] ne "" && [scan_is_repeater [[scan_driver $net] getInst]]} {
            set dead [[scan_driver $net] getInst]
            set next [[$dead findITerm A] getNet]
            odb::dbInst_destroy $dead
            odb::dbNet_destroy $net
            incr split_removed
            set net $next
        }
        incr split_buffers
        puts "scan order: scan_out_buffer_$port had $logic_loads logic loads on its path, which keep it as\
            scan_out_logic_$port"
    } else {
        $input disconnect
    }
    $input connect $previous
}
if {$split_buffers} {
    global_connect
    puts "scan order: $split_buffers scan_out buffers split, $split_removed cells of their paths removed"
}


# Repair cells of the old hops that now drive nothing
set removed 0
for {set changed 1} {$changed} {} {
    set changed 0
    set kept {}
    foreach inst $between_cells {
        set output [[$inst findITerm Y] getNet]
        if {[$inst isDoNotTouch] || ($output ne "NULL" && [scan_loads $output])} {
            lappend kept $inst
            continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
        incr removed
        set changed 1
    }
    set between_cells $kept
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set totals [lrepeat 8 0]
dict for {clock ports} $::env(SCAN_CHAINS) {
    foreach port $ports {
        set before [dict get $chain_flops $port]
        set after  [dict get $chain_order $port]
        set ends   [dict get $chain_ends $port]
        set figures [concat [scan_measure $before] [scan_ends $before $ends] [scan_measure $after] [scan_ends $after $ends]]
        set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
        lassign $figures leaf branch wire end new_leaf new_branch new_wire new_end
        puts [format "scan order: chain %d on %s, %d hops, within a leaf %d -> %d, within a branch %d -> %d,\
            wire %.1f -> %.1f um, ends %.1f -> %.1f um" $port $clock [expr {[llength $after] - 1}] \
            $leaf $new_leaf $branch $new_branch [scan_microns $wire] [scan_microns $new_wire] \
            [scan_microns $end] [scan_microns $new_end]]
    }
}
lassign $totals leaf branch wire end new_leaf new_branch new_wire new_end
puts [format "scan order: all chains, within a leaf %d -> %d, within a branch %d -> %d, wire %.1f -> %.1f um,\
    ends %.1f -> %.1f um, %d repair cells of old hops removed" $leaf $new_leaf $branch $new_branch \
    [scan_microns $wire] [scan_microns $new_wire] [scan_microns $end] [scan_microns $new_end] $removed]

# The scan check compares the chains of the final netlist with these lengths
dict for {clock ports} $::env(SCAN_CHAINS) {
    foreach port $ports {
        puts "scan stitch: chain $port on $clock, [llength [dict get $chain_order $port]] flops"
    }
}
