# ---------------------------------------------------------------------------
# fpin_top_shift.sdc  Top timing in scan shift
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The tester runs both clocks at 100 MHz with their edges together
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axi  -period 10000 [get_ports clk_axi]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_axi}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_axi}]

# Sign-off's 60 ps at the clock pins at typical, carried to the slow corner
set_max_transition -clock_path 75 [all_clocks]

# The tester holds scan_en high through the shift and changes it between
# shift and capture. It is left free here, so that its paths to every scan
# flop and clock gate are timed against the tester's budget below.

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The record and pacing macros have a typical view only, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports {axi_*}]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside  [at_mean_arrival clk_axi]

# Tester, AXI4-Lite ports on clk_axi
set axi_inputs  [get_ports {axi_*} -filter "direction == input"]
set axi_outputs [get_ports {axi_*} -filter "direction == output"]
set_input_delay  {*}$axi_outside -max 3000 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 3000 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# Tester, the clk_axi scan chain
set_input_delay  {*}$axi_outside -max 3000 [get_ports {scan_in[19]}]
set_input_delay  {*}$axi_outside -min 0    [get_ports {scan_in[19]}]
set_output_delay {*}$axi_outside -max 3000 [get_ports {scan_out[19]}]
set_output_delay {*}$axi_outside -min 0    [get_ports {scan_out[19]}]

# Tester, every other port on clk_core
set core_inputs  {ll_ev_valid[*] ll_ev_data[*] els_desc_ready scan_en}
set core_outputs {ll_cong_level[*] els_desc_valid els_desc_data[*] els_desc_last}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 3000 [get_ports $core_inputs]
set_input_delay  {*}$core_outside -min 0    [get_ports $core_inputs]
set_output_delay {*}$core_outside -max 3000 [get_ports $core_outputs]
set_output_delay {*}$core_outside -min 0    [get_ports $core_outputs]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Both resets are asynchronous at the pins and pass a two-flop synchronizer
# on their own clock, which keeps a bound of one period and no hold check.
# The input delay only names the clock.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$axi_outside  0 [get_ports rst_axi_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports rst_axi_n]
