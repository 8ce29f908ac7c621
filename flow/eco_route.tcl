# ---------------------------------------------------------------------------
# eco_route.tcl  New branches of a metal-only ECO, in a scratch layout
# ---------------------------------------------------------------------------
# The router rips up and reroutes neighbours and clock trunks whatever their
# wire type, so in this scratch layout every net that is not being routed
# becomes a special net whose shapes are special wires, which the router
# never moves. Each net that gained a pin keeps only that pin and its
# nearest kept pin, and its held wiring stays as special wires of its own.
# Only the new branches are routed; they are spliced into the ECO's DEF.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_TRIMMED_DEF)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Branches to route
# ---------------------------------------------------------------------------
set branch_pins [dict create]
set plan [open $::env(ECO_PLAN) r]
gets $plan
while {[gets $plan line] >= 0} {
  lassign [split $line "\t"] net_name new_pin target_pin
  dict lappend branch_pins $net_name $new_pin $target_pin
}
close $plan

# ---------------------------------------------------------------------------
# Wiring held as special wires
# ---------------------------------------------------------------------------
proc hold_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      set x [expr {[$shape xMin] - [$via_box xMin]}]
      set y [expr {[$shape yMin] - [$via_box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $branch_pins $name]} {
    set keep [dict get $branch_pins $name]
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[lsearch -exact $keep $pin] < 0} { $iterm disconnect }
    }
    incr held_shapes [hold_wiring $net]
    continue
  }
  incr held_shapes [hold_wiring $net]
  $net setSpecial
  incr held_nets
}
puts "ECO route: $held_nets nets held as special wiring, $held_shapes shapes, [dict size $branch_pins] nets to route"

# ---------------------------------------------------------------------------
# Places to avoid
# ---------------------------------------------------------------------------
# A held wire is a special wire, against which the router checks plain
# spacing but not the end-of-line rules. Where a spliced branch broke one,
# an obstruction keeps the next pass's branches away.
set avoided 0
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
  set tech [ord::get_db_tech]
  set avoid [open $::env(ECO_AVOID) r]
  while {[gets $avoid line] >= 0} {
    lassign [split $line "\t"] kind layer_name x0 y0 x1 y1
    if {$kind ne "box"} { continue }
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    incr avoided
  }
  close $avoid
}
puts "ECO route: $avoided places avoided"

# ---------------------------------------------------------------------------
# Branches on the lowest layers that reach
# ---------------------------------------------------------------------------
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ECO_ROUTE_DRC) -verbose 1
write_def $::env(ECO_SCRATCH_DEF)
