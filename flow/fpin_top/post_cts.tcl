# ---------------------------------------------------------------------------
# post_cts.tcl  Corridor trunk, memory taps and clock balance of the top
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The registers' mean latency counts from the built trees
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. spare_lock.tcl]

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
proc to_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# A clock buffer at x y um that takes input_net and drives a new net. The
# net's name differs from the buffer's, since a netlist can't hold both.
proc clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    return $output
}

# A buffer between a net and some of its loads, which then see the edge
# later; returns the net that the buffer drives
proc delay_loads {name master net loads} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [[lindex $loads 0] getAvgXY] found x y
    set output [clock_buffer $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.6}] $net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock latency at a pin, mid-way between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "post cts: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ---------------------------------------------------------------------------
# Memory taps
# ---------------------------------------------------------------------------
# A memory needs 50 ps of hold at its inputs. With its clock pin a few ps
# after the registers that launch into it, as on the net that feeds the
# register tree's nearest leaf, that cost 392 hold buffers at FF, while its
# inputs keep over 600 ps of setup at SS. Each memory's gate therefore takes
# the edge from the net on the way from that leaf up the register tree that
# puts the memory's clock pin nearest to memory_lead ps before the mean of
# its launching registers at FF. An earlier memory clock also gives its
# outputs more setup, and their hold has the memory's clock-to-output.
set memory_lead 40.0

# Largest slew at a memory gate's clock pin at SS, on placement's estimate.
# The routed slew of these pins read up to 8.1 ps above that estimate, and
# the clock slew check holds each pin 5 ps under the 75 ps limit, so the
# bound is 61 ps.
set memory_tap_slew 61.0

# Slew at a gate's clock pin, the worst of the loaded corners
proc tap_slew {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    expr {[get_property $pin slew_max]}
}

proc tree_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master]} {
            lappend leaves {*}[tree_leaves [[[$iterm getInst] findITerm Y] getNet]]
        } elseif {[string match SDF* $master]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

# The memory clock pin behind a memory's gate and the driver beside it
proc driven_memory_pin {gate} {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        foreach iterm [[[[$load getInst] findITerm Y] getNet] getITerms] {
            if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
                return $iterm
            }
        }
    }
    error "post cts: no memory behind [$gate getName]"
}

# Nets from a leaf's feed up to the register tree's first net
proc tree_path {leaf} {
    set path {}
    set net [[[[net_driver $leaf] getInst] findITerm A] getNet]
    while {[net_driver $net] ne ""} {
        lappend path $net
        set net [[[[net_driver $net] getInst] findITerm A] getNet]
    }
    return $path
}

proc net_arrival {net corner} {
    set driver [net_driver $net]
    clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $corner
}

set core_clock [[$block findBTerm clk_core] getNet]
set leaves [tree_leaves $core_clock]

set tap_report {}
foreach pin $::memory_clock_pins iterm $::memory_clock_iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach leaf $leaves {
        lassign [[net_driver $leaf] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set path [tree_path $nearest]
    $iterm connect [lindex $path 0]
    estimate_parasitics -placement

    # The memory's own clock pin and its launching registers at FF
    set gate        [$iterm getInst]
    set memory_pin  [driven_memory_pin $gate]
    set memory      [get_cells [[$memory_pin getInst] getName]]
    set memory_clock [clock_arrival [get_pins "[get_full_name $memory]/[[$memory_pin getMTerm] getName]"] fast]
    set inputs      [get_pins -of_objects $memory -filter "direction == input"]
    set launches    {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $start is_port] && [get_property $start is_register_clock]} {
            lappend launches [clock_arrival $start fast]
        }
    }
    set launch      [mean $launches]

    # Tap on the path whose arrival comes nearest the aim, among the nets
    # that still keep the gate's clock pin within the tap slew. A tap high
    # in the tree hangs a long branch on a net that drives other branches,
    # and its slew at SS read up to 74.3 ps against the 75 ps limit.
    set through [expr {$memory_clock - [net_arrival [lindex $path 0] fast]}]
    set aim     [expr {$launch - $memory_lead - $through}]
    set ranked  {}
    foreach net $path {
        lappend ranked [list [expr {abs([net_arrival $net fast] - $aim)}] $net]
    }
    set tap      ""
    set tap_slew 0.0
    foreach entry [lsort -real -index 0 $ranked] {
        set net [lindex $entry 1]
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        set slew [tap_slew $iterm]
        if {$tap eq "" || $slew < $tap_slew} {
            set tap      $net
            set tap_off  [lindex $entry 0]
            set tap_slew $slew
        }
        if {$slew <= $memory_tap_slew} {
            set tap      $net
            set tap_off  [lindex $entry 0]
            set tap_slew $slew
            break
        }
    }
    $iterm disconnect
    $iterm connect $tap
    lappend tap_report [format "%-44s on %-24s launch %6.1f ps, clock pin aimed at %6.1f ps, %d levels up, FF, slew %5.1f ps" \
        $pin [$tap getName] $launch [expr {[net_arrival $tap fast] + $through}] [lsearch -exact $path $tap] $tap_slew]
}
estimate_parasitics -placement
foreach line $tap_report {
    puts "post cts: $line"
}

# ---------------------------------------------------------------------------
# Long wires of the register trees
# ---------------------------------------------------------------------------
# Sign-off's extraction gives a long straight wire one resistor, with its
# coupling at one end, so the slew at the far pin reads well above the tree
# builder's estimate. At SS, 130 um of M7 to one buffer read 80.4 ps against
# 57.8 ps on the flow's extraction, and an 83 um branch to a clock gate read
# 70.8 ps. A repeater half way serves each load that lies more than
# tree_reach um from its driver in the builder's trees. The memory gates
# keep their taps, which the tap slew bounds, and the repeaters come after
# them, since a repeater on a tap's path would move the memory's lead.
set tree_reach    80.0
set tree_repeater BUFx12f_ASAP7_75t_L

proc inside_block {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Half way along one of the two L-shaped routes, or on the straight line,
# whichever is first off the memories and partitions
proc half_way {x0 y0 x1 y1} {
    set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2}]
    set step_x [expr {$x1 >= $x0 ? 1 : -1}]
    set step_y [expr {$y1 >= $y0 ? 1 : -1}]
    set candidates {}
    if {$half <= abs($x1 - $x0)} {
        lappend candidates [list [expr {$x0 + $step_x * $half}] $y0]
    } else {
        lappend candidates [list $x1 [expr {$y0 + $step_y * ($half - abs($x1 - $x0))}]]
    }
    if {$half <= abs($y1 - $y0)} {
        lappend candidates [list $x0 [expr {$y0 + $step_y * $half}]]
    } else {
        lappend candidates [list [expr {$x0 + $step_x * ($half - abs($y1 - $y0))}] $y1]
    }
    lappend candidates [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    foreach point $candidates {
        if {![inside_block {*}$point]} {
            return $point
        }
    }
    error "post cts: no place for a repeater between $x0 $y0 and $x1 $y1"
}

set reach_dbu [to_dbu $tree_reach]
set work {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            lappend work $net
        }
    }
}
set repeaters 0
while {[llength $work]} {
    set net  [lindex $work 0]
    set work [lrange $work 1 end]
    set driver [net_driver $net]
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || "[[$iterm getInst] getName]/CLK" in $::memory_clock_pins} {
            continue
        }
        lassign [$iterm getAvgXY] found load_x load_y
        if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= $reach_dbu} {
            continue
        }
        lassign [half_way $driver_x $driver_y $load_x $load_y] x y
        set name clk_tree_repeat_$repeaters
        $iterm disconnect
        set output [clock_buffer $name $tree_repeater [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net]
        $iterm connect $output
        lappend work $output
        puts [format "post cts: %s on %s to %s, %.1f um from its driver" $name [$net getName] \
            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
            [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]]
        incr repeaters
    }
}
puts "post cts: $repeaters repeaters on long tree wires"
if {$repeaters} {
    detailed_placement
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Corridor trunk
# ---------------------------------------------------------------------------
# One root buffer at the clk_core pin feeds the register trees and a trunk
# along the middle of the corridor. Each half of the trunk runs to a tap
# midway between its two partitions' clock pins, at the east end of each
# partition's north edge. A leaf buffer drives each pin from the gap just
# east of the partition, since the pin field's own corner is the corridor's
# tightest spot.
set trunk_buffer BUFx12f_ASAP7_75t_L
set leaf_buffer  BUFx8_ASAP7_75t_L
set root_buffer  BUFx16f_ASAP7_75t_L

set partition_top 0
set pins {}
foreach pin $::partition_clock_pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set partition_top [expr {max($partition_top, [$box yMax])}]
    lappend pins [list [expr {$x / double($dbu)}] $pin [expr {[$box xMax] / double($dbu) + 1.5}]]
}
set pins [lsort -real -index 0 $pins]
set trunk_y [expr {($partition_top + [[$block getDieArea] yMax]) / 2.0 / $dbu}]
set leaf_y  [expr {$partition_top / double($dbu) + 1.0}]

set port_x [expr {[[[$block findBTerm clk_core] getBBox] xMin] / double($dbu)}]

# Root: the port's only load, ahead of the register trees and the trunk
set root_net [clock_buffer clk_core_root $root_buffer $port_x [expr {$trunk_y + 2.0}] $core_clock]
set tree_loads {}
foreach iterm [$core_clock getITerms] {
    if {[[$iterm getInst] getName] ne "clk_core_root" && ![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $root_net
        lappend tree_loads $iterm
    }
}

# Halves of the trunk, west and east of the pin
foreach side {west east} pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
    set tap_x [expr {([lindex $pair 0 2] + [lindex $pair 1 2]) / 2.0}]
    set mid_x [expr {($port_x + $tap_x) / 2.0}]
    set mid_net [clock_buffer clk_core_${side}_trunk $trunk_buffer $mid_x $trunk_y $root_net]
    set tap_net [clock_buffer clk_core_${side}_tap $trunk_buffer $tap_x $trunk_y $mid_net]
    foreach entry $pair {
        lassign $entry x pin leaf_x
        set partition [lindex [split $pin /] 0]
        set leaf_net [clock_buffer ${partition}_clk_core $leaf_buffer $leaf_x $leaf_y $tap_net]
        [sta::sta_to_db_pin [get_pins $pin]] connect $leaf_net
        puts [format "post cts: %s from the %s tap at %.1f um, leaf at %.1f %.1f" $pin $side $tap_x $leaf_x $leaf_y]
    }
}

detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Balance against the partitions' latency
# ---------------------------------------------------------------------------
# A partition's registers see the edge at its pin plus the latency of its
# own tree, which its timing view gives as the clock tree path. Hold is
# judged at FF, where every ll_ bit pays in hold buffers for each ps that
# the partitions' registers stand after the top's mean, so the trees are
# balanced there: the partitions' registers a few ps before the top's
# registers, as sign-off reads them. On the placement's estimates the
# partitions' registers read 8 ps later against the top's at FF than on
# sign-off's parasitics, so the estimate may show them up to 8 ps late.
# Cells' delays grow 1.6 to 1.8 times from FF to SS and the trunk's wires
# less, so the partitions then stand some 20 to 30 ps early at SS, within
# the 50 ps that the port skew across both levels allows at 1 GHz. The east
# half of the trunk is longer, so the west half first waits for it. Setup is
# judged at SS after the repair.
set balance_corner fast
set estimate_offset 8.0

proc view_latency {lib_file slew} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set latency {}
    foreach kind {min max} {
        set at_arc      [string first "timing_type : ${kind}_clock_tree_path;" $text]
        if {$at_arc < 0 || ![regexp -start $at_arc {cell_rise\((\w+)\)[^"]*"([^"]*)"} $text -> template values]} {
            error "post cts: $lib_file has no ${kind}_clock_tree_path table"
        }
        set at_template [string first "lu_table_template($template)" $text]
        regexp -start $at_template {index_1\("([^"]*)"} $text -> slews
        set slews  [split $slews ,]
        set values [split $values ,]
        set at [lindex $values end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            set low  [lindex $slews [expr {$i - 1}]]
            set high [lindex $slews $i]
            if {$slew <= $high} {
                set share [expr {($slew - $low) / ($high - $low)}]
                set at [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
                break
            }
        }
        lappend latency $at
    }
    mean $latency
}

proc pin_arrivals {pins corner} {
    lmap pin $pins {clock_arrival [get_pins $pin] $corner}
}

set pin_slew      [tcl::mathfunc::max {*}[lmap pin $::partition_clock_pins {get_property [get_pins $pin] slew_max}]]
set view_latency  [view_latency $::env(PART_VIEW_FAST) $pin_slew]
set slow_latency  [view_latency $::env(PART_VIEW_SLOW) $pin_slew]

# A BUFx4 step adds about 14 ps at FF
set balance_cell  BUFx4_ASAP7_75t_L
set balance_limit 12.0
set west_pins [lmap entry [lrange $pins 0 1] {lindex $entry 1}]
set east_pins [lmap entry [lrange $pins 2 3] {lindex $entry 1}]

set report [open $::env(REPORTS_DIR)/$::env(STAGE_REPORT)_balance.rpt w]
puts $report [format "partition tree latency, fast view   %6.1f ps at a pin slew of %.1f ps" $view_latency $pin_slew]

# Halves of the trunk
set west_net [[[$block findInst clk_core_west_trunk] findITerm A] getNet]
for {set step 0} {$step < 6} {incr step} {
    set gap [expr {[mean [pin_arrivals $east_pins $balance_corner]] - [mean [pin_arrivals $west_pins $balance_corner]]}]
    puts $report [format "trunk halves  step %d  east later by %6.1f ps" $step $gap]
    if {$gap <= $balance_limit} {
        break
    }
    set west_net [delay_loads clk_core_west_delay_$step $balance_cell $west_net \
        [list [[$block findInst clk_core_west_trunk] findITerm A]]]
    detailed_placement
    estimate_parasitics -placement
}

# Register trees against the partitions, by delay steps at the trees' root
set tree_net $root_net
proc balance_gap {corner latency} {
    expr {[mean [pin_arrivals $::partition_clock_pins $corner]] + $latency - [mean_clock_arrival clk_core $corner]}
}

# A BUFx4 step moves the top's registers by about 14 ps at FF, more than the
# window. The partitions' leaf drivers are therefore sized last, which moves
# their registers by up to about 6 ps: the steps stop within that reach of
# the window, and the size that puts the estimate nearest balance_aim is
# kept. Where no size reaches the window, one more step is taken.
set leaf_sizes  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaf_reach  6.0
set balance_aim [expr {$estimate_offset - 4.0}]
set leaves [lmap pin $::partition_clock_pins {$block findInst "[lindex [split $pin /] 0]_clk_core"}]

proc size_leaves {leaves sizes aim corner latency report} {
    set best ""
    foreach size $sizes {
        foreach leaf $leaves {
            $leaf swapMaster [[ord::get_db] findMaster $size]
        }
        estimate_parasitics -placement
        set gap [balance_gap $corner $latency]
        puts $report [format "leaves %-20s partition registers late by %6.1f ps" $size $gap]
        if {$best eq "" || abs($gap - $aim) < abs($best_gap - $aim)} {
            set best     $size
            set best_gap $gap
        }
    }
    foreach leaf $leaves {
        $leaf swapMaster [[ord::get_db] findMaster $best]
    }
    detailed_placement
    estimate_parasitics -placement
    return $best
}

set tree_steps 0
for {set step 0} {$step < 12} {incr step} {
    set gap [balance_gap $balance_corner $view_latency]
    puts $report [format "trees  step %2d  partition registers late by %6.1f ps" $step $gap]
    if {$gap <= $estimate_offset + $leaf_reach} {
        break
    }
    set tree_net [delay_loads clk_core_tree_delay_$step $balance_cell $tree_net $tree_loads]
    incr tree_steps
    detailed_placement
    estimate_parasitics -placement
}
set best [size_leaves $leaves $leaf_sizes $balance_aim $balance_corner $view_latency $report]
set gap  [balance_gap $balance_corner $view_latency]
if {$gap > $estimate_offset} {
    set tree_net [delay_loads clk_core_tree_delay_$tree_steps $balance_cell $tree_net $tree_loads]
    incr tree_steps
    detailed_placement
    estimate_parasitics -placement
    set best [size_leaves $leaves $leaf_sizes $balance_aim $balance_corner $view_latency $report]
    set gap  [balance_gap $balance_corner $view_latency]
}
puts $report [format "trees  %d steps, leaves %s, partition registers late by %6.1f ps at FF, %6.1f ps at SS on the estimate" \
    $tree_steps $best $gap [balance_gap slow $slow_latency]]
if {$gap > $estimate_offset || $gap < $estimate_offset - $balance_limit} {
    error "post cts: partition registers late by [format %.1f $gap] ps at FF, outside the window"
}

foreach pin $::partition_clock_pins {
    puts $report [format "%-22s %6.1f ps at the pin, slow, %6.1f ps fast" $pin [clock_arrival [get_pins $pin] slow] \
        [clock_arrival [get_pins $pin] fast]]
}
foreach pin $::memory_clock_pins {
    puts $report [format "%-44s %6.1f ps slow, %6.1f ps fast" $pin [clock_arrival [get_pins $pin] slow] \
        [clock_arrival [get_pins $pin] fast]]
}

# ---------------------------------------------------------------------------
# clk_axi against clk_core
# ---------------------------------------------------------------------------
# The AXI slave hands its transactions to the core access block and takes
# the responses back, so clk_axi's tree is held to the latency of the core
# access registers, by buffers at its root while it is early
set axi_net  [[$block findBTerm clk_axi] getNet]
set axi_loads {}
foreach iterm [$axi_net getITerms] {
    lappend axi_loads $iterm
}
set handoff_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" u_core_access.*] -filter "name == CLK"]
for {set step 0} {$step < 16} {incr step} {
    set core_side [mean [lmap pin $handoff_pins {clock_arrival $pin $balance_corner}]]
    set axi_side  [mean_clock_arrival clk_axi $balance_corner]
    set gap [expr {$core_side - $axi_side}]
    puts $report [format "clk_axi  step %2d  core access %6.1f ps  clk_axi registers %6.1f ps  gap %6.1f ps" \
        $step $core_side $axi_side $gap]
    if {$gap <= $balance_limit} {
        break
    }
    set axi_net [delay_loads clk_axi_tree_delay_$step $balance_cell $axi_net $axi_loads]
    detailed_placement
    estimate_parasitics -placement
}
close $report

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------
# Ahead of the repair, so that it buffers the few hops left between leaves
source $::env(SCAN_ORDER_TCL)

# ---------------------------------------------------------------------------
# Timing repair on the trees
# ---------------------------------------------------------------------------
# The trunk, taps and balance buffers are fixed from here on, and the
# constraints are read again for the port budgets of the final latency
foreach inst [$block getInsts] {
    if {[string match clk_core_* [$inst getName]] || [string match clk_axi_* [$inst getName]]
        || [string match clk_tree_* [$inst getName]] || [string match *_clk_core [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
global_connect

source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] .. hold_repair.tcl]
repair_timing_helper
detailed_placement
estimate_parasitics -placement

source $::env(STAGE_REPORT_TCL)
