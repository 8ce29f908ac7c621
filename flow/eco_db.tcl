# ---------------------------------------------------------------------------
# eco_db.tcl  Database of an ECO's spliced DEF, checked for violations
# ---------------------------------------------------------------------------

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# The router's own rule check on the whole layout, before anything is written
drt::check_drc -output_file $::env(ECO_DRC)
set violations 0
set report [open $::env(ECO_DRC) r]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $report
puts "ECO database: $violations rule violations"
if {$violations > 0} {
  puts "ECO STOP: the spliced layout has $violations rule violations, see $::env(ECO_DRC)"
  exit 1
}
write_db $::env(ECO_ODB)
