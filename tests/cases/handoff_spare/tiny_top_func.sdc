# ---------------------------------------------------------------------------
# tiny_top_func.sdc  Hand-off constraints counted from a spare flop
# ---------------------------------------------------------------------------

set_units -time ps -capacitance fF
create_clock -name clk_core -period 1176.000 [get_ports {clk_core}]
set_clock_uncertainty -setup 35.000 [get_clocks {clk_core}]
set_clock_uncertainty -hold 8.000 [get_clocks {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 0.000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {spare_c03_flop0/CLK}] \
    [get_ports {cfg_in ev_data[*] ev_valid}]
set_input_delay 470.000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {spare_c03_flop0/CLK}] \
    [get_ports {cfg_in ev_data[*] ev_valid}]
set_output_delay 0.000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {spare_c03_flop0/CLK}] \
    [get_ports {cfg_out ev_level}]
set_output_delay 470.000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {spare_c03_flop0/CLK}] \
    [get_ports {cfg_out ev_level}]
set_load -pin_load 5.000 [get_ports {cfg_out ev_level}]
