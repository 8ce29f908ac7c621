# ---------------------------------------------------------------------------
# clock_slew_no_limit.sdc  Partition clock without a clock-path limit
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 1176 [get_ports clk_core]
set_max_transition 320 [current_design]
