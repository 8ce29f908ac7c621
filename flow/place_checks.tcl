# ---------------------------------------------------------------------------
# place_checks.tcl  Stop on open timing, illegal cells or open supplies
# ---------------------------------------------------------------------------

# check_setup prints a warning for each kind of gap and nothing when clean
set report_file $::env(REPORTS_DIR)/3_5_place_checks.rpt
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
    -no_clock -multiple_clock -loops > $report_file
if {[file size $report_file] > 0} {
    error "place checks: the constraints leave paths open, see $report_file"
}

# Both stop the step with an error on a fault, macros included
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_5_place_violations.rpt


foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_5_grid_$net.rpt
}
