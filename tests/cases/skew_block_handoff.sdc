# ---------------------------------------------------------------------------
# skew_block_handoff.sdc  Hand-off port budget of the small top
# ---------------------------------------------------------------------------

set_units -time ps -capacitance fF
create_clock -name clk_core -period 1176.000 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 0.000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {flop_0/CLK}] \
    [get_ports {ll_ev_valid}]
set_input_delay 470.000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {flop_0/CLK}] \
    [get_ports {ll_ev_valid}]
