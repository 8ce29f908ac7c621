# ---------------------------------------------------------------------------
# spare_report.tcl  Spare cells of a final layout against their list
# ---------------------------------------------------------------------------

set level       $::env(SPARES_LEVEL)
set list_file   $::env(SPARES_LIST)
set report      $::env(SPARES_REPORT)
set reach       $::env(SPARES_REACH_UM)
set clock_ports $::env(SPARES_CLOCK_PORTS)

file mkdir [file dirname $report]
set summary [open $report w]

proc say {text} {
    puts $text
    puts $::summary $text
}

set problems {}
proc fail {text} {
    lappend ::problems $text
}

proc finish {} {
    foreach problem $::problems {
        say "FAIL $problem"
    }
    set passed [expr {[llength $::problems] == 0}]
    set count [llength $::problems]
    say [expr {$passed ? "PASS" : "FAIL $count [expr {$count == 1 ? {problem} : {problems}}]"}]
    close $::summary
    exit [expr {$passed ? 0 : 1}]
}

say "spare cells $level, list $list_file"

# ---------------------------------------------------------------------------
# List
# ---------------------------------------------------------------------------
# Each function but the complex gates by the masters that can serve it. A
# complex gate's function is its master's family in lower case.
set function_masters {
    flop        {^(SDF|DFF)}
    inverter    {^(INV|CKINV)}
    buffer      {^BUF}
    nand2       {^NAND2x}
    nor2        {^NOR2x}
    xor2        {^XOR2x}
    hold_buffer {^HB\d}
    clock_gate  {^ICG}
    tie         {^TIE(HI|LO)x}
}
set orients {R0 R90 R180 R270 MX MY MXR90 MYR90}
set header  {instance master cluster function x_um y_um orient}

proc family_of {master} {
    if {![regexp {^([A-Z0-9]+?)x} $master -> family]} {
        return ""
    }
    return [string tolower $family]
}

set handle [open $list_file]
set lines [split [read $handle] \n]
close $handle
if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
}

# Comments may come before the header too
set listed [dict create]
set number 0
set header_line 0
foreach line $lines {
    incr number
    if {[string match #* $line]} {
        continue
    }
    if {$header_line == 0} {
        set header_line $number
        if {[split $line \t] ne $header} {
            fail "line $number is not the header '[join $header { }]': '$line'"
        }
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 7} {
        fail "cannot parse line $number, [llength $fields] tab-separated fields for 7: '$line'"
        continue
    }
    lassign $fields name master cluster function x y orient
    set reasons {}
    if {![regexp {^spare_\S+$} $name]} {
        lappend reasons "instance name without the spare_ prefix"
    }
    if {![regexp {^\S+$} $master] || ![regexp {^\S+$} $cluster]} {
        lappend reasons "empty master or cluster"
    }
    if {![string is double -strict $x] || ![string is double -strict $y]} {
        lappend reasons "position is not a number"
    }
    if {$orient ni $orients} {
        lappend reasons "unknown orientation"
    }
    if {[dict exists $function_masters $function]} {
        if {![regexp [dict get $function_masters $function] $master]} {
            lappend reasons "master does not serve the function"
        }
    } elseif {$function ne [family_of $master] || $function eq ""} {
        lappend reasons "function is neither a listed one nor the master's family"
    }
    if {[dict exists $listed $name]} {
        lappend reasons "instance listed twice"
    }
    if {[llength $reasons] > 0} {
        fail "cannot parse line $number, [join $reasons {, }]: '$line'"
        continue
    }
    dict set listed $name [dict create master $master cluster $cluster function $function \
        x $x y $y orient $orient]
}
if {$header_line == 0} {
    fail "the list has no header"
}
if {[llength $problems] > 0} {
    finish
}
if {[dict size $listed] == 0} {
    fail "no spares in the list"
    finish
}
say "list: [dict size $listed] spare cells"

# An ECO's edit list names the spares that it takes. Those keep their place
# and master but may have connected inputs and outputs; every other spare is
# checked as before.
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set handle [open $::env(SPARES_USED)]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string match #* $line] || [string match instance\t* $line]} {
            continue
        }
        set name [lindex [split $line \t] 0]
        if {![string match spare_* $name] || $name in $used} {
            continue
        }
        if {![dict exists $listed $name]} {
            fail "the edit list takes $name, which is not a spare of the list"
        }
        lappend used $name
    }
    close $handle
    say "edit list $::env(SPARES_USED): [expr {[llength $used] == 0 ? {no spare used} : "[llength $used] spares used: [join $used {, }]"}]"
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
say "layout $::env(SPARES_ODB)"

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

# Flip-flops of the level, by the master's sequential flag or its name. Clock
# gates, latches and blocks such as memories are not registers.
set registers {}
set spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        dict set spares $name $inst
        continue
    }
    set master_name [$master getName]
    if {[$master getType] ne "CORE" || [regexp {^(ICG|DHL|DLL)} $master_name]} {
        continue
    }
    if {[$master isSequential] || [regexp {^(SDFH|DFF)} $master_name]} {
        lappend registers [list [string map {\\ ""} $name] {*}[center_of $inst]]
    }
}
say "layout: [dict size $spares] spare-named cells, [llength $registers] registers"

# ---------------------------------------------------------------------------
# Spares against the list
# ---------------------------------------------------------------------------
dict for {name entry} $listed {
    if {![dict exists $spares $name]} {
        fail "missing spare $name ([dict get $entry master]) of the list"
        continue
    }
    set inst [dict get $spares $name]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $entry master]} {
        fail "resized spare $name: $master in the layout, [dict get $entry master] in the list"
    }
    lassign [$inst getOrigin] origin_x origin_y
    set x [expr {double($origin_x) / $units}]
    set y [expr {double($origin_y) / $units}]
    if {abs($x - [dict get $entry x]) > 0.0005 || abs($y - [dict get $entry y]) > 0.0005} {
        fail [format "moved spare %s: origin %.3f %.3f in the layout, %s %s in the list" \
            $name $x $y [dict get $entry x] [dict get $entry y]]
    }
    if {[$inst getOrient] ne [dict get $entry orient]} {
        fail "turned spare $name: [$inst getOrient] in the layout, [dict get $entry orient] in the list"
    }
    if {![$inst isFixed]} {
        fail "spare $name is [$inst getPlacementStatus], not fixed"
    }
}
dict for {name inst} $spares {
    if {![dict exists $listed $name]} {
        fail "extra spare-named cell $name ([[$inst getMaster] getName]) not in the list"
    }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# A clock pin's net must lead back through buffers, inverters and clock gates
# to a clock port of the level
proc clock_root {net} {
    for {set step 0} {$step < 200} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {[$bterm getName] in $::clock_ports ? [$bterm getName] : ""}]
            }
        }
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            set pin ""
            if {[regexp {^(BUF|INV|CKINV|HB\d)} $master]} {
                foreach term [$driver getITerms] {
                    if {[$term isInputSignal]} {
                        set pin $term
                    }
                }
            } elseif {[regexp {^ICG} $master]} {
                set pin [$driver findITerm CLK]
            } else {
                return ""
            }
            set next [expr {$pin eq "" || $pin eq "NULL" ? "NULL" : [$pin getNet]}]
        }
        if {$next eq {} || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# The spare tie cell that drives a net, or nothing
proc tie_of {net} {
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] && [dict exists $::listed $name] \
                && [dict get $::listed $name function] eq "tie"} {
            return $name
        }
    }
    return ""
}

set tied_inputs  0
set clock_pins   0
set open_outputs 0
set tie_nets     [dict create]
dict for {name entry} $listed {
    if {![dict exists $spares $name]} {
        continue
    }
    set inst [dict get $spares $name]
    set function [dict get $entry function]
    if {$name in $used} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net ""
        }
        if {[$iterm isOutputSignal]} {
            if {$function eq "tie"} {
                if {$net ne ""} {
                    dict set tie_nets [$net getName] $name
                }
            } elseif {$net ne ""} {
                fail "output $name/$pin drives net [$net getName], not open"
            } else {
                incr open_outputs
            }
        } elseif {[$iterm isInputSignal]} {
            if {$pin eq "CLK" || [$mterm getSigType] eq "CLOCK"} {
                set root [expr {$net eq "" ? "" : [clock_root $net]}]
                if {$root eq ""} {
                    fail "clock pin $name/$pin is on [expr {$net eq {} ? {no net} : "net [$net getName]"}],\
                        which no clock port of the level drives"
                } else {
                    incr clock_pins
                }
                continue
            }
            set tie [expr {$net eq "" ? "" : [tie_of $net]}]
            if {$tie eq ""} {
                fail "input $name/$pin is on [expr {$net eq {} ? {no net} : "net [$net getName]"}], not tied to a spare tie cell"
            } elseif {[dict get $listed $tie cluster] ne [dict get $entry cluster]} {
                fail "input $name/$pin is tied to $tie of cluster [dict get $listed $tie cluster], not its own [dict get $entry cluster]"
            } else {
                incr tied_inputs
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
# Functions in the order of their masters' table, then the complex gates
set function_order [dict keys $function_masters]
set complex {}
dict for {name entry} $listed {
    set function [dict get $entry function]
    if {$function ni $function_order && $function ni $complex} {
        lappend complex $function
    }
}
set function_order [concat $function_order [lsort $complex]]

set clusters [dict create]
dict for {name entry} $listed {
    dict lappend clusters [dict get $entry cluster] $name
}

proc rule {} {
    say [string repeat - 100]
}

say ""
say "clusters: [dict size $clusters], placed as the list gives them (origin in um)"
rule
say [format "%-8s %5s  %-17s %-17s  %s" cluster cells "x from, to" "y from, to" functions]
rule
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set counts [dict create]
    set xs {}
    set ys {}
    foreach name [dict get $clusters $cluster] {
        dict incr counts [dict get $listed $name function]
        lappend xs [dict get $listed $name x]
        lappend ys [dict get $listed $name y]
    }
    set functions {}
    foreach function $function_order {
        if {[dict exists $counts $function]} {
            lappend functions "$function [dict get $counts $function]"
        }
    }
    say [format "%-8s %5d  %8.3f %8.3f %8.3f %8.3f  %s" $cluster [llength [dict get $clusters $cluster]] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
        [join $functions {, }]]
}

say ""
say "cells by cluster"
rule
say [format "%-24s %-8s %-12s %-24s %9s %9s %-6s" instance cluster function master x_um y_um orient]
rule
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set cells {}
    foreach name [dict get $clusters $cluster] {
        set entry [dict get $listed $name]
        lappend cells [list [lsearch $function_order [dict get $entry function]] [dict get $entry y] [dict get $entry x] $name]
    }
    foreach cell [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 -real $cells]]] {
        set name [lindex $cell 3]
        set entry [dict get $listed $name]
        say [format "%-24s %-8s %-12s %-24s %9.3f %9.3f %-6s" $name $cluster [dict get $entry function] \
            [dict get $entry master] [dict get $entry x] [dict get $entry y] [dict get $entry orient]]
    }
}

# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------
# Cell center to cell center, from each register to the nearest spare of
# each function, and the largest of these per function

say ""
say "reach: largest distance from a register to the nearest spare of each function, at most $reach um"
rule
say [format "%-12s %6s %9s  %-24s %s" function spares distance "nearest spare" register]
rule
if {[llength $registers] == 0} {
    fail "no registers in the layout"
}
# The tie cells only hold the spares' inputs, so no fix takes one
foreach function [lsearch -all -inline -not -exact $function_order tie] {
    set candidates {}
    dict for {name entry} $listed {
        if {[dict get $entry function] eq $function && [dict exists $spares $name]} {
            lappend candidates [list $name {*}[center_of [dict get $spares $name]]]
        }
    }
    if {[llength $candidates] == 0} {
        say [format "%-12s %6d %9s" $function 0 none]
        fail "no spare of function $function"
        continue
    }
    set worst -1.0
    set worst_register ""
    set worst_spare ""
    foreach register $registers {
        lassign $register register_name rx ry
        set nearest 1e30
        set nearest_spare ""
        foreach candidate $candidates {
            lassign $candidate spare_name sx sy
            set distance [expr {hypot($sx - $rx, $sy - $ry)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_spare $spare_name
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_register $register_name
            set worst_spare $nearest_spare
        }
    }
    say [format "%-12s %6d %9.2f  %-24s %s" $function [llength $candidates] $worst $worst_spare $worst_register]
    if {$worst > $reach} {
        fail [format "%s: register %s is %.2f um from the nearest %s spare %s, beyond the %s um reach" \
            $function $worst_register $worst $function $worst_spare $reach]
    }
}

# ---------------------------------------------------------------------------
# Pin summary
# ---------------------------------------------------------------------------
say ""
say "pins: $tied_inputs inputs tied, $clock_pins clock pins on clock nets, $open_outputs outputs open,\
    [dict size $tie_nets] tie nets"
finish
