# ---------------------------------------------------------------------------
# stage_report.tcl  Slack, tree, size and routing figures of a stage
# ---------------------------------------------------------------------------

# STAGE_REPORT names the report. The flow times scan_en free, so the shift
# paths are timed at the functional clock too; the functional figures hold
# scan_en low as sign-off's functional mode does, and the case analysis is
# taken off again before the stage writes its constraints.
set report_file $::env(REPORTS_DIR)/$::env(STAGE_REPORT).rpt
set report [open $report_file w]

proc stage_figure {report name value} {
    puts $report [format "%-28s %s" $name $value]
}

# ---------------------------------------------------------------------------
# Slack by mode and corner
# ---------------------------------------------------------------------------
foreach mode {flow func} {
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
    foreach corner {slow fast} {
        stage_figure $report "$mode $corner setup wns ps" [format %.1f [worst_slack -max -corner $corner]]
        stage_figure $report "$mode $corner setup tns ps" [format %.1f [total_negative_slack -max -corner $corner]]
        stage_figure $report "$mode $corner hold wns ps"  [format %.1f [worst_slack -min -corner $corner]]
        stage_figure $report "$mode $corner hold tns ps"  [format %.1f [total_negative_slack -min -corner $corner]]
    }
}

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match BUF* [$master getName]]} {
        incr buffers
    }
}
stage_figure $report "cells without taps and fill" $cells
stage_figure $report "buffers" $buffers
close $report

# ---------------------------------------------------------------------------
# Paths and tree
# ---------------------------------------------------------------------------
report_clock_latency -digits 1 >> $report_file
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -corner slow -fields {fanout cap slew} >> $report_file
report_checks -path_delay min -corner fast -fields {fanout cap slew} >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file

unset_case_analysis [get_ports scan_en]
