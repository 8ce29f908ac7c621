# ---------------------------------------------------------------------------
# skew_no_tree.sdc  Clock and port budgets of the three-flop layout
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 1176 [get_ports clk_core]
set_input_delay  500 -clock clk_core [get_ports {ll_ev_valid[0]}]
set_output_delay 500 -clock clk_core [get_ports {ll_cong_level[0]}]
