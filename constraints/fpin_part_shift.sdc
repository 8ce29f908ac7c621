# ---------------------------------------------------------------------------
# fpin_part_shift.sdc  Partition timing in scan shift
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# clk_core
# ---------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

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

# The histogram macros have a typical view only, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Tester, every port but the clock
set tester_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 3000 $tester_inputs
set_input_delay  {*}$outside -min 0    $tester_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
