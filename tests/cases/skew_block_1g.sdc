# ---------------------------------------------------------------------------
# skew_block_1g.sdc  Clock and port budget of the small top at 1 GHz
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]
set_input_delay 470 -clock clk_core [get_ports ll_ev_valid]
