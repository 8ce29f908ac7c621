# ---------------------------------------------------------------------------
# fpin_top_func.sdc  Top timing in functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# clk_axi is divided from clk_core outside the block, and each of its rising
# edges meets one of clk_core, so the two stay related and paths between them
# are timed as synchronous paths.
# The 850 MHz grade, unless a grade's own file sets the period first
if {![info exists core_period]} {
    set core_period 1176
}
set axi_period [expr {2 * $core_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axi  -period $axi_period  [get_ports clk_axi]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_axi}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_axi}]

# The chip may bring clk_axi to its pin up to axi_window ps before or after
# clk_core (integration notes, section 3.1). Sign-off times each end of the
# window in a mode of its own, in which AXI_WINDOW_END moves clk_axi early
# or late by the whole window. Every other reader takes the window as
# uncertainty on the paths between the two clocks, both ways, so the layout
# repairs them for it and the hand-off carries it.
set axi_window 50
if {[info exists ::env(AXI_WINDOW_END)]} {
    set axi_offset [dict get {early -1 late 1} $::env(AXI_WINDOW_END)]
    set_clock_latency -source [expr {$axi_offset * $axi_window}] [get_clocks clk_axi]
} else {
    foreach {from to} {clk_core clk_axi clk_axi clk_core} {
        set_clock_uncertainty -setup [expr {35 + $axi_window}] -from [get_clocks $from] -to [get_clocks $to]
        set_clock_uncertainty -hold  [expr {8 + $axi_window}]  -from [get_clocks $from] -to [get_clocks $to]
    }
}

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

# Link layer, south edge
set link_inputs  [get_ports {ll_ev_valid[*] ll_ev_data[*]}]
set link_outputs [get_ports {ll_cong_level[*]}]
set_input_delay  {*}$core_outside -max 470 $link_inputs
set_input_delay  {*}$core_outside -min 0   $link_inputs
set_output_delay {*}$core_outside -max 470 $link_outputs
set_output_delay {*}$core_outside -min 0   $link_outputs

# ELS transmit path, north edge
set els_inputs  [get_ports {els_desc_ready}]
set els_outputs [get_ports {els_desc_valid els_desc_data[*] els_desc_last}]
set_input_delay  {*}$core_outside -max 530 $els_inputs
set_input_delay  {*}$core_outside -min 0   $els_inputs
set_output_delay {*}$core_outside -max 530 $els_outputs
set_output_delay {*}$core_outside -min 0   $els_outputs

# AXI4-Lite, west edge, on clk_axi
set axi_inputs  [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay  {*}$axi_outside -max 1100 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 1100 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# Scan, west edge
# Chains 0 to 18 shift on clk_core and chain 19 on clk_axi, and each scan
# port takes the clock of its chain
set core_scan_inputs  {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 530 [get_ports $core_scan_inputs]
set_input_delay  {*}$core_outside -min 0   [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 530 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0   [get_ports $core_scan_outputs]
set_input_delay  {*}$axi_outside  -max 530 [get_ports {scan_in[19]}]
set_input_delay  {*}$axi_outside  -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$axi_outside  -max 530 [get_ports {scan_out[19]}]
set_output_delay {*}$axi_outside  -min 0   [get_ports {scan_out[19]}]

# With scan_en low every scan flop loads its D input, so nothing that enters
# at scan_in or leaves at scan_out carries data in this mode. Their setup is
# timed in shift mode, and their hold checks stay.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Both resets are asynchronous at the pins and pass a two-flop synchronizer
# on their own clock. Each keeps a bound of one period of that clock to the
# first stage, and no hold check. The input delay only names the clock.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$axi_outside  0 [get_ports rst_axi_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports rst_axi_n]

# A later file in the same session starts from the 850 MHz grade again
unset core_period
