# ---------------------------------------------------------------------------
# place_report.tcl  Placed DEF and functional timing by corner
# ---------------------------------------------------------------------------

# The DEF carries the placement to sign-off's early checks and to pictures,
# the netlist to the equivalence check
write_def $::env(PLACED_DEF)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(PLACED_NETLIST)

# The flow times scan_en free. Functional mode holds it low, as sign-off does.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/3_6_place_timing.rpt
file delete $report_file
foreach delay {max min} {
    report_worst_slack -$delay -digits 1 >> $report_file
    report_tns         -$delay -digits 1 >> $report_file
}
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format slack_only >> $report_file
    report_checks -path_delay min -corner $corner -format slack_only >> $report_file
}

report_checks -path_delay max -corner slow -group_path_count 30 -format end              >> $report_file
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} >> $report_file
report_checks -path_delay min -corner fast -group_path_count 10 -format end              >> $report_file
report_design_area >> $report_file
