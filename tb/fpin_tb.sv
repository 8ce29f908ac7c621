// ---------------------------------------------------------------------------
// fpin_tb.sv  Self-checking bench of the whole block
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fpin_tb;

  import fpin_tb_pkg::*;

  fpin_bench bench;

  // =========================================================================
  // Clocks
  // =========================================================================

  real           period_ns = 1.176;
  logic [19:0]   scan_out;

  // clk_axi rises with every other rising edge of clk_core
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi  = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi  = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // =========================================================================
  // Pins
  // =========================================================================

  logic          rst_core_pin    = 1'b0;
  logic          rst_axi_pin     = 1'b0;
  logic [63:0]   ll_ev_valid_pin = '0;
  logic [1535:0] ll_ev_data_pin  = '0;
  logic          awvalid_pin     = 1'b0;
  logic [15:0]   awaddr_pin      = '0;
  logic          wvalid_pin      = 1'b0;
  logic [31:0]   wdata_pin       = '0;
  logic [3:0]    wstrb_pin       = '0;
  logic          bready_pin      = 1'b0;
  logic          arvalid_pin     = 1'b0;
  logic [15:0]   araddr_pin      = '0;
  logic          rready_pin      = 1'b0;
  logic [63:0]   ll_ev_valid_next;
  logic [1535:0] ll_ev_data_next;
  longint unsigned cycle = 0;

  // Requests of the bench reach the pins at the falling edge, half a cycle
  // before they are sampled. Verilator lets a flop see an input changed right
  // after a rising edge at that same edge, so no input changes there.
  always @(negedge clk_core) begin
    cycle++;
    fpin_macro_log_pkg::core_cycle = cycle;
    rst_core_pin = rst_core_n;
    rst_axi_pin  = rst_axi_n;
    awvalid_pin  = axi_awvalid;
    awaddr_pin   = axi_awaddr;
    wvalid_pin   = axi_wvalid;
    wdata_pin    = axi_wdata;
    wstrb_pin    = axi_wstrb;
    bready_pin   = axi_bready;
    arvalid_pin  = axi_arvalid;
    araddr_pin   = axi_araddr;
    rready_pin   = axi_rready;
    if (bench != null) begin
      ll_ev_data_next = ll_ev_data_pin;
      bench.apply_events(cycle, ll_ev_valid_next, ll_ev_data_next);
      ll_ev_valid_pin = ll_ev_valid_next;
      ll_ev_data_pin  = ll_ev_data_next;
    end
  end

  // =========================================================================
  // Design and bench components
  // =========================================================================

  fpin_top dut (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .rst_core_n     (rst_core_pin),
    .rst_axi_n      (rst_axi_pin),
    .ll_ev_valid    (ll_ev_valid_pin),
    .ll_ev_data     (ll_ev_data_pin),
    .ll_cong_level  (ll_cong_level),
    .els_desc_valid (els_desc_valid),
    .els_desc_ready (els_desc_ready),
    .els_desc_data  (els_desc_data),
    .els_desc_last  (els_desc_last),
    .axi_awvalid    (awvalid_pin),
    .axi_awready    (axi_awready),
    .axi_awaddr     (awaddr_pin),
    .axi_wvalid     (wvalid_pin),
    .axi_wready     (axi_wready),
    .axi_wdata      (wdata_pin),
    .axi_wstrb      (wstrb_pin),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (bready_pin),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (arvalid_pin),
    .axi_arready    (axi_arready),
    .axi_araddr     (araddr_pin),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (rready_pin),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  fpin_els_receiver u_receiver (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_pin),
    .judge          (judge),
    .els_desc_valid (els_desc_valid),
    .els_desc_ready (els_desc_ready),
    .els_desc_data  (els_desc_data),
    .els_desc_last  (els_desc_last)
  );

  fpin_axi_checker u_axi_checker (
    .clk_axi        (clk_axi),
    .rst_axi_n      (rst_axi_pin),
    .judge          (judge),
    .axi_awvalid    (awvalid_pin),
    .axi_awready    (axi_awready),
    .axi_wvalid     (wvalid_pin),
    .axi_wready     (axi_wready),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (bready_pin),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (arvalid_pin),
    .axi_arready    (axi_arready),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (rready_pin),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    bench = new();
    bench.run();
  end

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    forever begin
      @(posedge clk_core);
      if (fpin_macro_log_pkg::core_cycle >= watchdog_cycles || stop_request)
        break;
    end
    if (!stop_request)
      fail($sformatf("watchdog: still running after %0d core cycles", watchdog_cycles));
    bench.finish_run();
  end

endmodule
