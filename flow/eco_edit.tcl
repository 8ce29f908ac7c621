# ---------------------------------------------------------------------------
# eco_edit.tcl  Edit list applied and new cells placed on filler
# ---------------------------------------------------------------------------
# New cells go on runs of filler sites nearest the pins that they connect.
# No other cell moves, decap stays, and a filler run that ends at a spare
# cell is the spare cluster's reserve, so it is never taken. The filler
# under a new cell is removed, and the gaps that new and removed cells
# leave are filled again.

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "ECO STOP: $message"
  exit 1
}

proc is_filler {inst} { string match FILLER* [[$inst getMaster] getName] }
proc is_spare {inst} { string match spare_* [$inst getName] }

# ---------------------------------------------------------------------------
# Pin shapes
# ---------------------------------------------------------------------------
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} { continue }
      set rect [$box getBox]
      $transform apply $rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Edit list
# ---------------------------------------------------------------------------
set edits {}
set input [open $::env(ECO_EDITS) r]
while {[gets $input line] >= 0} {
  if {[string match #* $line] || $line eq ""} { continue }
  lappend edits [split $line \t]
}
close $input

set touched   [dict create]
set moves     {}
set left      {}
set new_cells {}
set removed   {}

proc touch {name} { dict set ::touched $name 1 }

foreach edit $edits {
  switch -- [lindex $edit 0] {
    net {
      set name [lindex $edit 1]
      if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
      odb::dbNet_create $block $name
      touch $name
    }
    add {
      lassign $edit - name cell
      set master [$db findMaster $cell]
      if {$master eq "NULL"} { fail "no cell $cell for $name" }
      if {[$block findInst $name] ne "NULL"} { fail "instance $name exists already" }
      odb::dbInst_create $block $master $name
      lappend new_cells $name
    }
    connect {
      lassign $edit - name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { fail "no instance $name" }
      set iterm [$inst findITerm $pin]
      set net [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} { fail "cannot connect $name/$pin to $net_name" }
      set old [$iterm getNet]
      set from "-"
      if {$old ne "NULL"} {
        set from [$old getName]
        touch $from
        lappend left [list $from "$name/$pin" [pin_shapes $iterm]]
        $iterm disconnect
      }
      $iterm connect $net
      touch $net_name
      lappend moves [list $from "$name/$pin" $net_name]
    }
    remove {
      lassign $edit - name cell
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { fail "no instance $name to remove" }
      if {[[$inst getMaster] getName] ne $cell} { fail "$name is [[$inst getMaster] getName], the edit list says $cell" }
      if {[is_spare $inst]} { fail "$name is a spare cell" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        touch [$net getName]
        lappend left [list [$net getName] [pin_name $iterm] [pin_shapes $iterm]]
        lappend moves [list [$net getName] [pin_name $iterm] "-"]
      }
      set box [$inst getBBox]
      lappend removed [list $name $cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbInst_destroy $inst
    }
    default { fail "unknown edit: $edit" }
  }
}

# ---------------------------------------------------------------------------
# Free runs of each row
# ---------------------------------------------------------------------------
# A run is a stretch of filler between other cells. Runs that touch a spare
# cell at either end are the cluster's reserve.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
# Rows are cut by blocks, so one height holds several row segments
set row_by_y [dict create]
foreach row $rows {
  dict lappend row_by_y [[$row getBBox] yMin] $row
}

# Decap and filler give way to new cells, spares and the filler gaps beside
# them never do
proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} { return filler }
  if {[string match DECAP* $master]} { return decap }
  if {[is_spare $inst]} { return spare }
  return cell
}

set spans [dict create]
set all_spans [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { continue }
  set kind [kind_of $inst]
  if {$kind eq "filler"} { continue }
  set box [$inst getBBox]
  dict for {y row} $row_by_y {
    if {[$box yMax] > $y && [$box yMin] < $y + $row_height} {
      dict lappend all_spans $y [list [$box xMin] [$box xMax] $kind]
      if {$kind ne "decap"} { dict lappend spans $y [list [$box xMin] [$box xMax] $kind] }
    }
  }
}

# Signal wiring on M1 to M3 over a site would leave a new cell's pins with
# no access, so a new cell only goes where none runs
set pin_layers {M1 M2 M3}
set row_base [lindex [lsort -integer [dict keys $row_by_y]] 0]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $pin_layers} { continue }
    set y0 [$shape yMin]
    set first [expr {$y0 - ($y0 - $row_base) % $row_height}]
    for {set y $first} {$y < [$shape yMax]} {incr y $row_height} {
      if {[dict exists $row_by_y $y]} { dict lappend spans $y [list [$shape xMin] [$shape xMax] wire] }
    }
  }
}

# The filler gap at each side of a spare cell, up to the next cell or decap
set reserved_sites 0
dict for {y row_spans} $all_spans {
  set sorted [lsort -integer -index 0 $row_spans]
  set count [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $sorted $index] x0 x1 kind
    if {$kind ne "spare"} { continue }
    set segment [lindex [dict get $row_by_y $y] 0]
    foreach row [dict get $row_by_y $y] {
      if {[[$row getBBox] xMin] <= $x0 && [[$row getBBox] xMax] >= $x1} { set segment $row }
    }
    set box [$segment getBBox]
    set west [expr {$index > 0 ? max([lindex $sorted $index-1 1], [$box xMin]) : [$box xMin]}]
    set east [expr {$index < $count - 1 ? min([lindex $sorted $index+1 0], [$box xMax]) : [$box xMax]}]
    if {$west < $x0} {
      dict lappend spans $y [list $west $x0 spare]
      incr reserved_sites [expr {($x0 - $west) / $site_width}]
    }
    if {$east > $x1} {
      dict lappend spans $y [list $x1 $east spare]
      incr reserved_sites [expr {($east - $x1) / $site_width}]
    }
  }
}

proc row_runs {y} {
  set runs {}
  set row_spans [expr {[dict exists $::spans $y] ? [dict get $::spans $y] : {}}]
  set sorted [lsort -integer -index 0 $row_spans]
  foreach row [dict get $::row_by_y $y] {
    set box [$row getBBox]
    set x [$box xMin]
    set west "edge"
    foreach span $sorted {
      lassign $span x0 x1 kind
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} { continue }
      if {$x0 > $x} { lappend runs [list $x $x0 $west $kind $row] }
      if {$x1 > $x} {
        set x $x1
        set west $kind
      }
    }
    if {$x < [$box xMax]} { lappend runs [list $x [$box xMax] $west "edge" $row] }
  }
  return $runs
}

# Nearest legal place for a cell of the given width, or none within reach
proc find_place {width target_x target_y reach} {
  set best {}
  set best_cost 0
  dict for {y segments} $::row_by_y {
    set dy [expr {abs($y + $::row_height / 2 - $target_y)}]
    if {$dy > $reach} { continue }
    foreach run [row_runs $y] {
      lassign $run x0 x1 west east row
      if {$west eq "spare" || $east eq "spare" || $x1 - $x0 < $width} { continue }
      set origin [[$row getBBox] xMin]
      set x [expr {$target_x - $width / 2}]
      set x [expr {max($x0, min($x1 - $width, $x))}]
      set x [expr {$origin + (($x - $origin) / $::site_width) * $::site_width}]
      if {$x < $x0} { set x [expr {$x + $::site_width}] }
      if {$x + $width > $x1} { continue }
      set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $x $y [$row getOrient]]
        set best_cost $cost
      }
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------
# A cell's target is the mean of the placed pins on its nets. Cells whose
# nets reach only unplaced cells wait for a later pass.
# A cell goes next to the pins that it drives, so that its own output wire
# stays short; the sinks are placed first and each cell follows its loads.
# A cell whose loads are all unplaced new cells waits, and one that reads
# only unplaced cells takes the mean of its placed inputs.
proc target_of {inst outputs_only} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set driven [$iterm isOutputSignal]
    if {$outputs_only && !$driven} { continue }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} { continue }
      if {!$driven && ![$other isOutputSignal]} { continue }
      lassign [pin_center $other] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set base_spans $spans
set reach [expr {20 * $dbu}]
set placed_report {}
set waiting $new_cells
set outputs_only 1
while {[llength $waiting]} {
  set next {}
  foreach name $waiting {
    set inst [$block findInst $name]
    set target [target_of $inst $outputs_only]
    if {$target eq ""} {
      lappend next $name
      continue
    }
    lassign $target target_x target_y
    set width [[$inst getMaster] getWidth]
    set place [find_place $width $target_x $target_y $reach]
    if {$place eq ""} { set place [find_place $width $target_x $target_y [expr {4 * $reach}]] }
    if {$place eq ""} { fail "no free run for $name within [expr {80}] um" }
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend spans $y [list $x [expr {$x + $width}] cell]
    lappend placed_report [list $name [[$inst getMaster] getName] $x $y \
      [expr {(abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)) / double($dbu)}]]
  }
  if {[llength $next] == [llength $waiting]} {
    if {!$outputs_only} { fail "cells with no placed neighbour: $next" }
    set outputs_only 0
  } else {
    set outputs_only 1
  }
  set waiting $next
}

# ---------------------------------------------------------------------------
# Tap buffers
# ---------------------------------------------------------------------------
# New cells sit by their loads, so a base net that feeds them gains a long
# branch, which its driver, sized for its old loads, cannot drive. A buffer
# next to the driver takes the new loads onto a net of its own.
set tap_cell  $::env(ECO_TAP_CELL)
set tap_reach [expr {$::env(ECO_TAP_UM) * $dbu}]
set taps {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [string match $::env(ECO_PREFIX)* $name]} { continue }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[lsearch -exact $new_cells [[$iterm getInst] getName]] >= 0} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} { continue }
  lassign [pin_center $driver] driver_x driver_y
  set far 0
  foreach iterm $loads {
    lassign [pin_center $iterm] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$far < $tap_reach} { continue }
  set tap_name "$::env(ECO_PREFIX)tap[llength $taps]"
  set tap_net [odb::dbNet_create $block "$::env(ECO_PREFIX)tapnet[llength $taps]"]
  set tap [odb::dbInst_create $block [$db findMaster $tap_cell] $tap_name]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  set width [[$tap getMaster] getWidth]
  set place [find_place $width $driver_x $driver_y $reach]
  if {$place eq ""} { set place [find_place $width $driver_x $driver_y [expr {4 * $reach}]] }
  if {$place eq ""} { fail "no free run for $tap_name" }
  lassign $place x y orient
  $tap setOrient $orient
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  dict lappend spans $y [list $x [expr {$x + $width}] cell]
  lappend new_cells $tap_name
  touch [$tap_net getName]
  lappend taps [list $tap_name $name [llength $loads] [expr {$far / double($dbu)}]]
}
puts "ECO taps: [llength $taps] buffers on base nets whose new loads lie $::env(ECO_TAP_UM) um or more from the driver"

# ---------------------------------------------------------------------------
# Timing repair of the patch
# ---------------------------------------------------------------------------
# Every cell and net of the base is held, so the repair can only size the
# new cells. The cells are then placed again from where they stood.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_sdc $::env(ECO_SDC)
source $::env(ECO_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set base_nets [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}
foreach edit $edits {
  if {[lindex $edit 0] eq "net"} { dict unset base_nets [lindex $edit 1] }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] < 0} { $inst setDoNotTouch 1 }
}
dict for {name -} $base_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
puts "ECO repair: worst setup [format %.1f [worst_slack -max]] ps before"
# Sizes only: buffers that the repair adds split new nets where the later
# placement cannot follow them, and their wiring did not close
if {$::env(ECO_REPAIR)} {
  set_opt_config -area_per_period 30
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_REPAIR_SEQUENCE)
  puts "ECO repair: worst setup [format %.1f [worst_slack -max]] ps after"
}

foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact $new_cells [$inst getName]] < 0} {
    fail "the repair made [$inst getName], which the edit list does not hold"
  }
}

# Pins of new cells, buffers included, join their nets as they stand now
set kept_moves {}
foreach move $moves {
  if {[lsearch -exact $new_cells [lindex [split [lindex $move 1] /] 0]] < 0} { lappend kept_moves $move }
}
set moves $kept_moves
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    lappend moves [list - [pin_name $iterm] [$net getName]]
    touch [$net getName]
  }
}

set spans $base_spans
set placed_report {}
foreach name $new_cells {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set target_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set place [find_place $width $target_x $target_y $reach]
  if {$place eq ""} { set place [find_place $width $target_x $target_y [expr {4 * $reach}]] }
  if {$place eq ""} { fail "no free run for $name after the repair" }
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend spans $y [list $x [expr {$x + $width}] cell]
  lappend placed_report [list $name [[$inst getMaster] getName] $x $y \
    [expr {(abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)) / double($dbu)}]]
}
estimate_parasitics -placement
puts "ECO repair: worst setup [format %.1f [worst_slack -max]] ps placed again, [llength $new_cells] cells new"

# Placing the sized cells again costs some of the repair's gain, which a
# second pass takes back with cells of the same footprint, so that nothing
# moves again
if {$::env(ECO_REPAIR)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -match_cell_footprint -skip_cell_moves -skip_buffering
  puts "ECO repair: worst setup [format %.1f [worst_slack -max]] ps after the same-footprint pass"
}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact $new_cells [$inst getName]] < 0} {
    fail "the repair made [$inst getName], which the edit list does not hold"
  }
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
report_checks -path_delay max -group_path_count 2 -fields {cap slew fanout} -digits 1

# ---------------------------------------------------------------------------
# Filler
# ---------------------------------------------------------------------------
set removable_by_row [dict create]
foreach inst [$block getInsts] {
  if {[kind_of $inst] in {filler decap}} { dict lappend removable_by_row [[$inst getBBox] yMin] $inst }
}
set fillers_removed 0
set decap_removed [dict create]
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  set kept {}
  foreach inst [dict get $removable_by_row [$box yMin]] {
    set other [$inst getBBox]
    if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]} {
      if {[kind_of $inst] eq "decap"} {
        dict incr decap_removed [[$inst getMaster] getName]
      } else {
        incr fillers_removed
      }
      odb::dbInst_destroy $inst
    } else {
      lappend kept $inst
    }
  }
  dict set removable_by_row [$box yMin] $kept
}
set filler_before [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
filler_placement $::env(FILL_CELLS)
set filler_after [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Nets that lost every pin go
set nets_removed {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    lappend nets_removed $name
    odb::dbNet_destroy $net
  }
}

# ---------------------------------------------------------------------------
# Reports and the edited layout
# ---------------------------------------------------------------------------
set out [open $::env(ECO_PLACED) w]
puts $out "instance\tcell\tx_um\ty_um\tfrom_target_um"
foreach entry $placed_report {
  lassign $entry name cell x y distance
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%.2f" $name $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
foreach entry $removed {
  lassign $entry name cell x0 y0
  puts $out [format "%s\t%s\t%.3f\t%.3f\tremoved" $name $cell [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}
close $out

set out [open $::env(ECO_PINS) w]
puts $out "# pins of the nets that the edits touch, and the pins that left them"
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  foreach iterm [$net getITerms] {
    foreach shape [pin_shapes $iterm] {
      puts $out "pin\t$name\t[pin_name $iterm]\t[join $shape \t]"
    }
  }
}
foreach entry $left {
  lassign $entry net pin shapes
  foreach shape $shapes {
    puts $out "pin\t-\t$pin\t[join $shape \t]"
  }
}
foreach move $moves {
  lassign $move from pin to
  if {$to ne "-" && [$block findNet $to] eq "NULL"} { fail "$pin joined $to, which has no pins left" }
  puts $out "moved\t[join $move \t]"
}
close $out

# Edit list of the layout: the patch's, with every new cell at the size
# that the repair left and the tap buffers with their nets
set patch_cells [dict create]
foreach edit $edits {
  if {[lindex $edit 0] eq "add"} { dict set patch_cells [lindex $edit 1] [list [lindex $edit 2] [lindex $edit 3]] }
}
set out [open $::env(ECO_FINAL_EDITS) w]
puts $out "# edit\tobject\tdetail\treason"
foreach edit $edits {
  if {[lindex $edit 0] in {net remove} && [lindex $edit 0] eq "net" && [$block findNet [lindex $edit 1]] eq "NULL"} { continue }
  if {[lindex $edit 0] eq "add" || ([lindex $edit 0] eq "connect" && [dict exists $patch_cells [lindex $edit 1]])} { continue }
  puts $out [join $edit \t]
}
foreach entry $taps {
  lassign $entry tap_name net_name count far
  puts $out "net\t[[[[$block findInst $tap_name] findITerm Y] getNet] getName]\ttap of $net_name"
}
foreach name $new_cells {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $patch_cells $name]} {
    lassign [dict get $patch_cells $name] synthesized reason
    if {$synthesized ne $master} { append reason ", sized by the repair from $synthesized" }
  } else {
    set entry [lsearch -inline -index 0 $taps $name]
    set reason [format "tap buffer by the driver of %s, whose %d new loads lie up to %.1f um away" \
      [lindex $entry 1] [lindex $entry 2] [lindex $entry 3]]
  }
  puts $out "add\t$name\t$master\t$reason"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    puts $out "connect\t$name\t[[$iterm getMTerm] getName]\t[$net getName]\t$reason"
  }
}
close $out

write_def $::env(ECO_EDITED_DEF)
puts "ECO edits: [llength $new_cells] cells placed ([llength $taps] taps), [llength $removed] removed, $fillers_removed fillers and\
 [tcl::mathop::+ 0 {*}[dict values $decap_removed]] decap cells ($decap_removed) removed, $reserved_sites sites beside spares kept,\
 filler cells $filler_before before refill and $filler_after after, [dict size $touched] nets touched,\
 [llength $nets_removed] nets removed"
