# ---------------------------------------------------------------------------
# skew_block.sdc  Clock and port budget of the small top
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 1176 [get_ports clk_core]
set_input_delay 470 -clock clk_core [get_ports ll_ev_valid]
