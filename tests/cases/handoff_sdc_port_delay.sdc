# ---------------------------------------------------------------------------
# handoff_sdc_port_delay.sdc  Hand-off SDC with one output delay 5 ps long
# ---------------------------------------------------------------------------
# The functional hand-off SDC as written from the release 1.0 layout, with
# the output delay of els_desc_last at 535 ps in place of 530 ps.

set_units -time ps -capacitance fF
current_design fpin_top
create_clock -name clk_core -period 1176.000 [get_ports {clk_core}]
set_clock_uncertainty -setup 35.000 [get_clocks {clk_core}]
set_clock_uncertainty -hold 8.000 [get_clocks {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_axi -period 2352.000 [get_ports {clk_axi}]
set_clock_uncertainty -setup 35.000 [get_clocks {clk_axi}]
set_clock_uncertainty -hold 8.000 [get_clocks {clk_axi}]
set_propagated_clock [get_clocks {clk_axi}]
set_input_delay 0.000 -clock [get_clocks {clk_axi}] -min -add_delay -reference_pin [get_pins {u_axi_slave.handoff_addr[3]$_DFF_P_/CLK}] \
    [get_ports {axi_araddr[*] axi_arvalid axi_awaddr[*] axi_awvalid axi_bready axi_rready axi_wdata[*] \
    axi_wstrb[*] axi_wvalid scan_in[19]}]
set_input_delay 1100.000 -clock [get_clocks {clk_axi}] -max -add_delay -reference_pin [get_pins {u_axi_slave.handoff_addr[3]$_DFF_P_/CLK}] \
    [get_ports {axi_araddr[*] axi_arvalid axi_awaddr[*] axi_awvalid axi_bready axi_rready axi_wdata[*] \
    axi_wstrb[*] axi_wvalid}]
set_input_delay 0.000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_desc_fifo.g_entry[10].held[53]$_DFF_P_/CLK}] \
    [get_ports {els_desc_ready ll_ev_data[*] ll_ev_valid[*] scan_en scan_in[0] scan_in[1] scan_in[2] \
    scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] \
    scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] \
    scan_in[18]}]
set_input_delay 530.000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_desc_fifo.g_entry[10].held[53]$_DFF_P_/CLK}] \
    [get_ports {els_desc_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] \
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] \
    scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set_input_delay 470.000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_desc_fifo.g_entry[10].held[53]$_DFF_P_/CLK}] \
    [get_ports {ll_ev_data[*] ll_ev_valid[*]}]
set_input_delay 0.000 -clock [get_clocks {clk_axi}] -add_delay -reference_pin [get_pins {u_axi_slave.handoff_addr[3]$_DFF_P_/CLK}] \
    [get_ports {rst_axi_n}]
set_input_delay 0.000 -clock [get_clocks {clk_core}] -add_delay -reference_pin [get_pins {u_desc_fifo.g_entry[10].held[53]$_DFF_P_/CLK}] \
    [get_ports {rst_core_n}]
set_input_delay 530.000 -clock [get_clocks {clk_axi}] -max -add_delay -reference_pin [get_pins {u_axi_slave.handoff_addr[3]$_DFF_P_/CLK}] \
    [get_ports {scan_in[19]}]
set_output_delay 0.000 -clock [get_clocks {clk_axi}] -min -add_delay -reference_pin [get_pins {u_axi_slave.handoff_addr[3]$_DFF_P_/CLK}] \
    [get_ports {axi_arready axi_awready axi_bresp[*] axi_bvalid axi_rdata[*] axi_rresp[*] axi_rvalid \
    axi_wready scan_out[19]}]
set_output_delay 1100.000 -clock [get_clocks {clk_axi}] -max -add_delay -reference_pin [get_pins {u_axi_slave.handoff_addr[3]$_DFF_P_/CLK}] \
    [get_ports {axi_arready axi_awready axi_bresp[*] axi_bvalid axi_rdata[*] axi_rresp[*] axi_rvalid \
    axi_wready}]
set_output_delay 0.000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_desc_fifo.g_entry[10].held[53]$_DFF_P_/CLK}] \
    [get_ports {els_desc_data[*] els_desc_last els_desc_valid ll_cong_level[*] scan_out[0] scan_out[1] \
    scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] \
    scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] \
    scan_out[16] scan_out[17] scan_out[18]}]
set_output_delay 535.000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_desc_fifo.g_entry[10].held[53]$_DFF_P_/CLK}] \
    [get_ports {els_desc_last}]
set_output_delay 530.000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_desc_fifo.g_entry[10].held[53]$_DFF_P_/CLK}] \
    [get_ports {els_desc_data[*] els_desc_valid scan_out[0] scan_out[1] scan_out[2] \
    scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] \
    scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] \
    scan_out[17] scan_out[18]}]
set_output_delay 470.000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_desc_fifo.g_entry[10].held[53]$_DFF_P_/CLK}] \
    [get_ports {ll_cong_level[*]}]
set_output_delay 530.000 -clock [get_clocks {clk_axi}] -max -add_delay -reference_pin [get_pins {u_axi_slave.handoff_addr[3]$_DFF_P_/CLK}] \
    [get_ports {scan_out[19]}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_axi_n}] 2352.000
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n}] 1176.000
set_false_path -hold -from [get_ports {rst_axi_n rst_core_n}]
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
set_load -pin_load 10.000 \
    [get_ports {axi_araddr[*] axi_arready axi_arvalid axi_awaddr[*] axi_awready axi_awvalid axi_bready \
    axi_bresp[*] axi_bvalid axi_rdata[*] axi_rready axi_rresp[*] axi_rvalid axi_wdata[*] \
    axi_wready axi_wstrb[*] axi_wvalid}]
set_load -pin_load 5.000 \
    [get_ports {els_desc_data[*] els_desc_last els_desc_valid ll_cong_level[*] scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.000 -input_transition_fall 0.000 \
    [get_ports {axi_araddr[*] axi_arvalid axi_awaddr[*] axi_awvalid axi_bready axi_rready axi_wdata[*] \
    axi_wstrb[*] axi_wvalid clk_axi clk_core els_desc_ready ll_ev_data[*] ll_ev_valid[*] \
    rst_axi_n rst_core_n scan_en scan_in[*]}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early -cell_delay 0.950
set_timing_derate -early -net_delay 0.950
set_timing_derate -late -cell_delay 1.050
set_timing_derate -late -net_delay 1.050
set_timing_derate -cell_delay -early 0.900 [get_lib_cells {*/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.100 [get_lib_cells {*/fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.900 [get_lib_cells {*/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.100 [get_lib_cells {*/fakeram_256x128}]
set_max_transition -clock_path 75.000 [get_clocks {clk_core}]
set_max_transition -clock_path 75.000 [get_clocks {clk_axi}]
