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

# ---------------------------------------------------------------------------
# Density blockages
# ---------------------------------------------------------------------------
# A blockage that holds a region to a density serves global placement only.
# It must be soft for the taps under it, and DEF can't carry one that is
# both soft and partial, so it is removed before any DEF is written.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
