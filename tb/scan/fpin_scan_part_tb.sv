// ---------------------------------------------------------------------------
// fpin_scan_part_tb.sv  Scan shift bench of the partition netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fpin_scan_part_tb;

  // Shift at 100 MHz. Every functional input is unknown, since scan_en must
  // keep it out of the chains.
  localparam real SHIFT_PERIOD = 10.0;

  logic         clk_core = 1'b0;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic [31:0]  ll_cong_level;
  logic         csr_rsp_valid;
  logic [31:0]  csr_rsp_rdata;
  logic         csr_rsp_error;
  logic         ntf_valid;
  logic [25:0]  ntf_data;

  always #(SHIFT_PERIOD / 2.0) clk_core = !clk_core;

  fpin_part dut (
    .clk_core      (clk_core),
    .rst_n         (1'bx),
    .ll_ev_valid   (16'bx),
    .ll_ev_data    (384'bx),
    .ll_cong_level (ll_cong_level),
    .csr_req_valid (1'bx),
    .csr_req_write (1'bx),
    .csr_req_addr  (12'bx),
    .csr_req_wdata (32'bx),
    .csr_rsp_valid (csr_rsp_valid),
    .csr_rsp_rdata (csr_rsp_rdata),
    .csr_rsp_error (csr_rsp_error),
    .ntf_valid     (ntf_valid),
    .ntf_data      (ntf_data),
    .ntf_credit    (1'bx),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  fpin_scan_checker #(
    .CHAINS (4)
  ) u_checker (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
