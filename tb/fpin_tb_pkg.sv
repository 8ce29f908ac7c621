// ---------------------------------------------------------------------------
// fpin_tb_pkg.sv  Shared state of the bench's checkers and tests
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package fpin_tb_pkg;

  import fpin_model_pkg::*;

  // =========================================================================
  // Pins of the design
  // =========================================================================

  // The bench's classes request input values here, and the top module copies
  // them to the pins at each falling edge of clk_core. Outputs come straight
  // from the design.
  logic          clk_core       = 1'b0;
  logic          clk_axi        = 1'b0;
  logic          rst_core_n     = 1'b0;
  logic          rst_axi_n      = 1'b0;

  logic [127:0]  ll_cong_level;

  logic          els_desc_valid;
  logic          els_desc_ready;
  logic [127:0]  els_desc_data;
  logic          els_desc_last;

  logic          axi_awvalid    = 1'b0;
  logic          axi_awready;
  logic [15:0]   axi_awaddr     = '0;
  logic          axi_wvalid     = 1'b0;
  logic          axi_wready;
  logic [31:0]   axi_wdata      = '0;
  logic [3:0]    axi_wstrb      = '0;
  logic          axi_bvalid;
  logic          axi_bready     = 1'b0;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid    = 1'b0;
  logic          axi_arready;
  logic [15:0]   axi_araddr     = '0;
  logic          axi_rvalid;
  logic          axi_rready     = 1'b0;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  // Outputs are judged once the first reset has acted
  logic          judge          = 1'b0;

  // AXI requests handed to the bench's transaction process
  int unsigned   axi_issued     = 0;
  int unsigned   axi_finished   = 0;

  // Failures
  int unsigned failures      = 0;
  int unsigned print_limit   = 40;
  int unsigned failure_limit = 400;
  bit          stop_request  = 0;

  // Watchdog limit in core cycles, raised by the long phases
  longint unsigned watchdog_cycles = 60_000;

  function automatic void fail(string message);
    failures++;
    if (failures <= print_limit)
      $display("BENCH FAIL at core cycle %0d: %s", fpin_macro_log_pkg::core_cycle, message);
    if (failures >= failure_limit)
      stop_request = 1;
  endfunction

  function automatic void note(string message);
    $display("NOTE at core cycle %0d: %s", fpin_macro_log_pkg::core_cycle, message);
  endfunction

  // Descriptors taken by the receiver
  typedef struct {
    logic [127:0]    beat [3];
    int unsigned     beats;
    longint unsigned cycle;
  } descriptor_t;

  descriptor_t received[$];

  // ELS ready pattern
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode    = READY_HIGH;
  int unsigned ready_percent = 50;

  // Receiver findings
  int unsigned malformed      = 0;
  int unsigned first_repeated = 0;
  int unsigned cut_by_reset   = 0;

  `include "fpin_bench.svh"

endpackage
