# ---------------------------------------------------------------------------
# edit.tcl  Pin moves of ECO 1 on the routed base top
# ---------------------------------------------------------------------------
# Severity byte of a congestion descriptor, bits 95 to 88 of its second
# beat, ahead of the descriptor FIFO's entries:
#   bits 95 to 92  level nonzero            unchanged
#   bit  91        level 2 or 3  -> 0
#   bits 90, 89    level 1       -> level 2 or 3
#   bit  88        level 1       -> level nonzero
# Every object is found from register names that synthesis kept and from
# the structure around them, which is checked before anything moves, so a
# base that differs stops the ECO instead of taking a wrong edit.

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------
proc fail {message} {
  puts "ECO STOP: $message"
  exit 1
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  fail "net [$net getName] has no driving cell"
}

proc function {inst} {
  regsub {x[0-9a-z]*_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} base
  return $base
}

proc expect_function {inst functions what} {
  if {[lsearch -exact $functions [function $inst]] < 0} {
    fail "$what is [[$inst getMaster] getName] ([$inst getName]), expected one of $functions"
  }
}

# Through buffers to the net that carries the logic
proc through_buffers {net} {
  set inst [driver $net]
  while {[function $inst] eq "BUF"} {
    set net [pin_net $inst A]
    set inst [driver $net]
  }
  return $net
}

proc register_output {name} {
  set inst [find_inst $name]
  return [pin_net $inst QN]
}

# ---------------------------------------------------------------------------
# Changed register inputs, from the comparison of the two syntheses
# ---------------------------------------------------------------------------
set changed_bits {}
set changed [open $::env(ECO_CHANGED) r]
while {[gets $changed line] >= 0} {
  if {![regexp {^changed\t(.*)/D$} $line -> register]} { fail "unexpected comparison line: $line" }
  if {![regexp {^u_desc_fifo\.g_entry\[([0-9]+)\]\.held\[([0-9]+)\]\$_DFF_P_$} $register -> entry bit]} {
    fail "a register outside the descriptor FIFO's entries changed: $register"
  }
  dict lappend changed_bits $bit $entry
}
close $changed
if {[lsort -integer [dict keys $changed_bits]] ne {88 89 90 91}} {
  fail "changed bits are [lsort -integer [dict keys $changed_bits]], expected 88 to 91"
}

# One data net per bit feeds all eleven entries
proc bit_net {bit} {
  set net ""
  for {set entry 0} {$entry < 11} {incr entry} {
    set inst [find_inst "u_desc_fifo.g_entry\[$entry\].held\[$bit\]\$_DFF_P_"]
    set entry_net [pin_net $inst D]
    if {$net ne "" && $entry_net ne $net} { fail "bit $bit: entries $entry and 0 have different data nets" }
    set net $entry_net
  }
  return $net
}

foreach bit {88 89 90 91 92 93 94 95} {
  set gate($bit) [driver [bit_net $bit]]
}

# ---------------------------------------------------------------------------
# Structure of the severity bits
# ---------------------------------------------------------------------------
# Bits 88 to 90 and 92 to 95: OAI21, A1 the port name bit, A2 the select,
# B the inverted condition that sets the bit in a congestion descriptor
foreach bit {88 89 90 92 93 94 95} {
  expect_function $gate($bit) {OAI21} "bit $bit's gate"
}
expect_function $gate(91) {OAI22} "bit 91's gate"

set type1_n [register_output "u_desc_build.ntf_type\[1\]\$_DFF_P_"]
set type0_n [register_output "u_desc_build.ntf_type\[0\]\$_DFF_P_"]

# Level 1 condition, shared by bits 88 to 90: ~(cb & ~t1 & t0) by an OR3 of
# ~cb, t1 (an inverter on ntf_type[1]'s QN) and ~t0 (ntf_type[0]'s QN)
set level1_net [pin_net $gate(88) B]
foreach bit {89 90} {
  if {[pin_net $gate($bit) B] ne $level1_net} { fail "bit $bit does not share bit 88's condition" }
}
set level1_or [driver [through_buffers $level1_net]]
expect_function $level1_or {OR3} "the level 1 condition"
set type1_pin ""
set type0_pin ""
set congestion_n ""
foreach pin {A B C} {
  set net [pin_net $level1_or $pin]
  set source [driver $net]
  if {$net eq $type0_n} {
    set type0_pin $pin
  } elseif {[function $source] eq "INV" && [pin_net $source A] eq $type1_n} {
    set type1_pin $pin
  } else {
    set congestion_n $net
  }
}
if {$type1_pin eq "" || $type0_pin eq "" || $congestion_n eq ""} {
  fail "the level 1 condition's inputs are not ~cb, t1 and ~t0"
}

# Level 2-or-3 condition of bit 91: OAI22 with B1 ntf_type[1]'s QN and
# B2 ~cb, the inverted congestion-second-beat term
if {[pin_net $gate(91) B1] ne $type1_n} { fail "bit 91's B1 is not ntf_type\[1\]'s QN" }
if {[pin_net $gate(91) B2] ne $congestion_n} { fail "bit 91's B2 is not the level 1 condition's ~cb" }
set congestion_inverter [driver $congestion_n]
expect_function $congestion_inverter {INV} "the driver of ~cb"
set congestion_p [pin_net $congestion_inverter A]

# Level nonzero condition, shared by bits 92 to 95
set nonzero_net [pin_net $gate(92) B]
foreach bit {93 94 95} {
  if {[pin_net $gate($bit) B] ne $nonzero_net} { fail "bit $bit does not share bit 92's condition" }
}
set nonzero_gate [driver [through_buffers $nonzero_net]]
expect_function $nonzero_gate {AO21} "the level nonzero condition"
if {[pin_net $nonzero_gate B] ne $congestion_n} { fail "the level nonzero condition does not take ~cb" }

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
set edits {}
set touched {}

proc move_pin {inst pin net reason} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} { fail "[$inst getName]/$pin is already on [$net getName]" }
  $iterm disconnect
  $iterm connect $net
  lappend ::edits [list [$inst getName] [[$inst getMaster] getName] $pin [$old getName] [$net getName] $reason]
  foreach changed_net [list $old $net] {
    if {[lsearch -exact $::touched [$changed_net getName]] < 0} { lappend ::touched [$changed_net getName] }
  }
}

# Bit 88 takes the level nonzero condition of bits 92 to 95
move_pin $gate(88) B $nonzero_net "bit 88 set for levels 1 to 3 (F1h and F7h)"

# The shared condition of bits 89 and 90 becomes ~cb | ~t1, level 2 or 3
move_pin $level1_or $type1_pin $type1_n "bits 89 and 90 set for levels 2 and 3 (F7h), the inverse of ntf_type\[1\] in place of ntf_type\[1\]"
move_pin $level1_or $type0_pin $congestion_n "bits 89 and 90 no longer depend on ntf_type\[0\], ~cb repeated on the OR's third input"

# Bit 91's condition term becomes cb | ~cb, so the bit is clear in every congestion descriptor
move_pin $gate(91) B1 $congestion_p "bit 91 clear in congestion descriptors (F1h and F7h)"

# ---------------------------------------------------------------------------
# Edit list, pin shapes of the touched nets and the edited layout
# ---------------------------------------------------------------------------
set out [open $::env(ECO_EDITS) w]
puts $out "# Generated by eco/severity/edit.tcl: each pin move of ECO 1"
puts $out "instance\tcell\tpin\tfrom_net\tto_net\treason"
foreach edit $edits {
  puts $out [join $edit "\t"]
}
close $out

# Every pin of each touched net, with its shapes, for the wiring step
set out [open $::env(ECO_PINS) w]
puts $out "# Generated by eco/severity/edit.tcl: pins of the nets that the edits touch"
foreach name $touched {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        $transform apply $rect
        puts $out "pin\t$name\t[$inst getName]/[[$iterm getMTerm] getName]\t[[$box getTechLayer] getName]\t[$rect xMin]\t[$rect yMin]\t[$rect xMax]\t[$rect yMax]"
      }
    }
  }
}
foreach edit $edits {
  lassign $edit inst cell pin from to
  puts $out "moved\t$from\t$inst/$pin\t$to"
}
close $out

write_def $::env(ECO_EDITED_DEF)
puts "ECO edits: [llength $edits] pin moves on [llength $touched] nets: [join $touched { }]"
