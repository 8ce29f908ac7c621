// ---------------------------------------------------------------------------
// fpin_scan_top_tb.sv  Scan shift bench of the top netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fpin_scan_top_tb;

  // Both clocks shift at 100 MHz on the same edges. Every functional input is
  // unknown, since scan_en must keep it out of the chains.
  localparam real SHIFT_PERIOD = 10.0;

  logic          clock = 1'b0;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;
  logic [127:0]  ll_cong_level;
  logic          els_desc_valid;
  logic [127:0]  els_desc_data;
  logic          els_desc_last;
  logic          axi_awready;
  logic          axi_wready;
  logic          axi_bvalid;
  logic [1:0]    axi_bresp;
  logic          axi_arready;
  logic          axi_rvalid;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  always #(SHIFT_PERIOD / 2.0) clock = !clock;

  fpin_top dut (
    .clk_core       (clock),
    .clk_axi        (clock),
    .rst_core_n     (1'bx),
    .rst_axi_n      (1'bx),
    .ll_ev_valid    (64'bx),
    .ll_ev_data     (1536'bx),
    .ll_cong_level  (ll_cong_level),
    .els_desc_valid (els_desc_valid),
    .els_desc_ready (1'bx),
    .els_desc_data  (els_desc_data),
    .els_desc_last  (els_desc_last),
    .axi_awvalid    (1'bx),
    .axi_awready    (axi_awready),
    .axi_awaddr     (16'bx),
    .axi_wvalid     (1'bx),
    .axi_wready     (axi_wready),
    .axi_wdata      (32'bx),
    .axi_wstrb      (4'bx),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'bx),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (1'bx),
    .axi_arready    (axi_arready),
    .axi_araddr     (16'bx),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'bx),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  fpin_scan_checker #(
    .CHAINS (20)
  ) u_checker (
    .clk      (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
