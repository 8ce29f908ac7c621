# ---------------------------------------------------------------------------
# eco_db.tcl  Database of an ECO's spliced DEF, checked for violations
# ---------------------------------------------------------------------------

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# Violations as type, sources and box, one string each
proc read_violations {path} {
  set found {}
  set report [open $path r]
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      gets $report sources
      gets $report box
      lappend found "$type | [string trim $sources] | [string trim $box]"
    }
  }
  close $report
  return $found
}

# The router's own rule check on the whole layout, before anything is
# written. Violations that the base layout already has, as the same check
# reports them, are listed and not counted.
drt::check_drc -output_file $::env(ECO_DRC)
set base {}
if {[info exists ::env(ECO_BASE_DRC)]} {
  set base [read_violations $::env(ECO_BASE_DRC)]
}
set violations 0
foreach violation [read_violations $::env(ECO_DRC)] {
  if {[lsearch -exact $base $violation] >= 0} {
    puts "ECO database: in the base as well: $violation"
  } else {
    incr violations
  }
}
puts "ECO database: $violations rule violations that the base does not have"
if {$violations > 0} {
  puts "ECO STOP: the spliced layout has $violations rule violations, see $::env(ECO_DRC)"
  exit 1
}
write_db $::env(ECO_ODB)
