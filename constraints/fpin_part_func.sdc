# ---------------------------------------------------------------------------
# fpin_part_func.sdc  Partition timing in functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# clk_core
# ---------------------------------------------------------------------------
# The 850 MHz grade, unless a grade's own file sets the period first
if {![info exists core_period]} {
    set core_period 1176
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# Sign-off's 60 ps at the clock pins at typical, carried to the slow corner.
# The layout flow leaves it out while the clocks are ideal.
if {![info exists ideal_clocks]} {
    set_max_transition -clock_path 75 [all_clocks]
}

# Scan shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The histogram macros have a typical view only, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
# The partition's timing views leave the driver out, since their arcs would
# count it a second time at the top
if {![info exists partition_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The top gives the link layer 470 ps outside its ll_ pins and spends about
# 30 ps in the south port buffer under each partition pin, so the partition's
# ll_ ports have 500 ps outside. At FF that buffer and its wire take at least
# 12.1 ps in front of every ll_ pin. Across both levels the registers behind
# the ll_ pins also take the 5% derates on the top's part of the clock path,
# about 10 ps at FF, which the partition's own timing does not see, and flat
# timing kept only 2.5 ps of hold on them with a 2 ps budget. The ll_ inputs
# therefore count no minimum delay.
# The corridor buses are registered at both ends, so the top's flop, wire and
# repeaters take 600 ps outside csr_, ntf_, rst_n and the scan ports, which
# sit beside them at the north edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Link layer, south edge
set link_inputs  [get_ports {ll_ev_valid[*] ll_ev_data[*]}]
set link_outputs [get_ports {ll_cong_level[*]}]
set_input_delay  {*}$outside -max 500 $link_inputs
set_input_delay  {*}$outside -min 0   $link_inputs
set_output_delay {*}$outside -max 500 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# Register access, notification, reset and scan, north edge
set top_inputs  [get_ports {rst_n csr_req_* ntf_credit scan_en scan_in[*]}]
set top_outputs [get_ports {csr_rsp_* ntf_valid ntf_data[*] scan_out[*]}]
set_input_delay  {*}$outside -max 600 $top_inputs
set_input_delay  {*}$outside -min 0   $top_inputs
set_output_delay {*}$outside -max 600 $top_outputs
set_output_delay {*}$outside -min 0   $top_outputs

# With scan_en low every scan flop loads its D input, so nothing that enters
# at scan_in or leaves at scan_out carries data in this mode. Their setup is
# timed in shift mode, and their hold checks stay.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]

# A later file in the same session starts from the 850 MHz grade again
unset core_period
