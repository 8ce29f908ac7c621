// ---------------------------------------------------------------------------
// scan_broken_part.v  Partition netlist whose chain 2 passes a gate
// ---------------------------------------------------------------------------

module fpin_part (clk_core, rst_n, ll_ev_valid, ll_ev_data, ll_cong_level, csr_req_valid,
    csr_req_write, csr_req_addr, csr_req_wdata, csr_rsp_valid, csr_rsp_rdata, csr_rsp_error,
    ntf_valid, ntf_data, ntf_credit, scan_en, scan_in, scan_out);
 input clk_core;
 input rst_n;
 input [15:0] ll_ev_valid;
 input [383:0] ll_ev_data;
 output [31:0] ll_cong_level;
 input csr_req_valid;
 input csr_req_write;
 input [11:0] csr_req_addr;
 input [31:0] csr_req_wdata;
 output csr_rsp_valid;
 output [31:0] csr_rsp_rdata;
 output csr_rsp_error;
 output ntf_valid;
 output [25:0] ntf_data;
 input ntf_credit;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 wire chain0_q0;
 SDFHx1_ASAP7_75t_L \chain0_flop0  (.CLK(clk_core),
    .D(ll_ev_valid[0]),
    .QN(chain0_q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 wire chain0_q1;
 SDFHx1_ASAP7_75t_L \chain0_flop1  (.CLK(clk_core),
    .D(ll_ev_valid[1]),
    .QN(chain0_q1),
    .SE(scan_en),
    .SI(chain0_q0));
 wire chain0_q2;
 SDFHx1_ASAP7_75t_L \chain0_flop2  (.CLK(clk_core),
    .D(ll_ev_valid[2]),
    .QN(chain0_q2),
    .SE(scan_en),
    .SI(chain0_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(chain0_q2),
    .Y(scan_out[0]));
 wire chain1_q0;
 SDFHx1_ASAP7_75t_L \chain1_flop0  (.CLK(clk_core),
    .D(ll_ev_valid[4]),
    .QN(chain1_q0),
    .SE(scan_en),
    .SI(scan_in[1]));
 wire chain1_link;
 INVx1_ASAP7_75t_L chain1_inverter (.A(chain1_q0),
    .Y(chain1_link));
 wire chain1_q1;
 SDFHx1_ASAP7_75t_L \chain1_flop1  (.CLK(clk_core),
    .D(ll_ev_valid[5]),
    .QN(chain1_q1),
    .SE(scan_en),
    .SI(chain1_link));
 wire chain1_q2;
 SDFHx1_ASAP7_75t_L \chain1_flop2  (.CLK(clk_core),
    .D(ll_ev_valid[6]),
    .QN(chain1_q2),
    .SE(scan_en),
    .SI(chain1_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(chain1_q2),
    .Y(scan_out[1]));
 wire chain2_q0;
 SDFHx1_ASAP7_75t_L \chain2_flop0  (.CLK(clk_core),
    .D(ll_ev_valid[8]),
    .QN(chain2_q0),
    .SE(scan_en),
    .SI(scan_in[2]));
 wire chain2_link;
 NAND2xp5_ASAP7_75t_L chain2_gate (.A(chain2_q0),
    .B(csr_req_valid),
    .Y(chain2_link));
 wire chain2_q1;
 SDFHx1_ASAP7_75t_L \chain2_flop1  (.CLK(clk_core),
    .D(ll_ev_valid[9]),
    .QN(chain2_q1),
    .SE(scan_en),
    .SI(chain2_link));
 wire chain2_q2;
 SDFHx1_ASAP7_75t_L \chain2_flop2  (.CLK(clk_core),
    .D(ll_ev_valid[10]),
    .QN(chain2_q2),
    .SE(scan_en),
    .SI(chain2_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(chain2_q2),
    .Y(scan_out[2]));
 wire chain3_q0;
 SDFHx1_ASAP7_75t_L \chain3_flop0  (.CLK(clk_core),
    .D(ll_ev_valid[12]),
    .QN(chain3_q0),
    .SE(scan_en),
    .SI(scan_in[3]));
 wire chain3_q1;
 SDFHx1_ASAP7_75t_L \chain3_flop1  (.CLK(clk_core),
    .D(ll_ev_valid[13]),
    .QN(chain3_q1),
    .SE(scan_en),
    .SI(chain3_q0));
 wire chain3_q2;
 SDFHx1_ASAP7_75t_L \chain3_flop2  (.CLK(clk_core),
    .D(ll_ev_valid[14]),
    .QN(chain3_q2),
    .SE(scan_en),
    .SI(chain3_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(chain3_q2),
    .Y(scan_out[3]));
endmodule
