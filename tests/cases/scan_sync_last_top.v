// ---------------------------------------------------------------------------
// scan_sync_last_top.v  Top netlist whose chain 1 ends on a synchronizer
// ---------------------------------------------------------------------------

module fpin_top (clk_core, clk_axi, rst_core_n, rst_axi_n, scan_en, scan_in, scan_out);
 input clk_core;
 input clk_axi;
 input rst_core_n;
 input rst_axi_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire core_q0;
 wire core_q1;
 wire core_sync_q;
 wire axi_q0;
 wire axi_reset_d;
 wire axi_sync_q;
 SDFHx1_ASAP7_75t_L \u_core_reset.u_sync.stage  (.CLK(clk_core),
    .D(rst_core_n),
    .QN(core_q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_core_reset.u_sync.q  (.CLK(clk_core),
    .D(core_q0),
    .QN(core_q1),
    .SE(scan_en),
    .SI(core_q0));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(core_q1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_axi_reset.q  (.CLK(clk_axi),
    .D(axi_sync_q),
    .QN(axi_q0),
    .SE(scan_en),
    .SI(scan_in[1]));
 BUFx2_ASAP7_75t_L input_buffer_rst_axi_n (.A(rst_axi_n),
    .Y(axi_reset_d));
 SDFHx1_ASAP7_75t_L \u_axi_reset.stage  (.CLK(clk_axi),
    .D(axi_reset_d),
    .QN(axi_sync_q),
    .SE(scan_en),
    .SI(axi_q0));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(axi_sync_q),
    .Y(scan_out[1]));
endmodule
