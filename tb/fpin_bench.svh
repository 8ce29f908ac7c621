// ---------------------------------------------------------------------------
// fpin_bench.svh  Tests, stimulus and checks of the whole block
// ---------------------------------------------------------------------------

class fpin_bench;

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [15:0] TOP_BASE           = 16'hE000;
  localparam logic [15:0] PART_BASE          = 16'hD000;
  localparam logic [15:0] RECORD_BASE        = 16'h8000;
  localparam logic [15:0] PACE_BASE          = 16'hC000;

  localparam logic [11:0] TOP_ID             = 12'h000;
  localparam logic [11:0] TOP_CTRL           = 12'h004;
  localparam logic [11:0] TOP_STATUS         = 12'h008;
  localparam logic [11:0] TOP_TIME           = 12'h00C;
  localparam logic [11:0] TOP_PACE_INTERVAL  = 12'h010;
  localparam logic [11:0] TOP_SWITCH_NAME_HI = 12'h014;
  localparam logic [11:0] TOP_SWITCH_NAME_LO = 12'h018;
  localparam logic [11:0] TOP_LI_THRESHOLD   = 12'h01C;
  localparam logic [11:0] TOP_EVENT_PERIOD   = 12'h020;
  localparam logic [11:0] TOP_NTF_COUNT      = 12'h024;
  localparam logic [11:0] TOP_DESC_COUNT     = 12'h028;
  localparam logic [11:0] TOP_SUPPRESS_COUNT = 12'h02C;

  localparam logic [9:0]  PART_STATUS        = 10'h000;
  localparam logic [9:0]  PART_PERIOD        = 10'h004;
  localparam logic [9:0]  PART_CZ_WARN       = 10'h008;
  localparam logic [9:0]  PART_CZ_ALARM      = 10'h00C;
  localparam logic [9:0]  PART_CZ_HOLD       = 10'h010;
  localparam logic [9:0]  PART_PEER_BIN      = 10'h014;
  localparam logic [9:0]  PART_PEER_THRESH   = 10'h018;
  localparam logic [9:0]  PART_LE_THRESH     = 10'h020;

  localparam logic [4:0]  PORT_LE_COUNT01    = 5'h00;
  localparam logic [4:0]  PORT_LE_COUNT23    = 5'h04;
  localparam logic [4:0]  PORT_LE_COUNT45    = 5'h08;
  localparam logic [4:0]  PORT_CZ_TOTAL      = 5'h0C;
  localparam logic [4:0]  PORT_LAST_PERIOD   = 5'h10;
  localparam logic [4:0]  PORT_PEER_COUNT    = 5'h14;
  localparam logic [4:0]  PORT_DROP_COUNT    = 5'h18;
  localparam logic [4:0]  PORT_STATUS        = 5'h1C;

  localparam logic [1:0]  OKAY               = 2'b00;
  localparam logic [1:0]  SLVERR             = 2'b10;

  localparam logic [31:0] ID_VALUE           = 32'h4650_494E;

  // Timing of the block
  localparam int          SAMPLE_TO_WRITE     = 4;
  localparam int          SAMPLE_TO_WRITE_MAX = 7;
  localparam int          CORE_RESET_MIN      = 8;
  localparam int          AXI_RESET_MIN       = 4;
  localparam int          TIME_UNIT_CYCLES    = 1024;

  // =========================================================================
  // Model
  // =========================================================================

  int unsigned          seed      = 1;
  string                test_name = "workload";
  fpin_random           random;
  fpin_hist_model       hist;
  fpin_congestion_model congestion;
  fpin_device_model     devices;
  fpin_scoreboard       scoreboard;

  function new();
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random     = new(64'(seed));
    hist       = new();
    congestion = new();
    devices    = new();
    scoreboard = new(devices);
    init_stimulus();
  endfunction

  `include "fpin_tb_axi.svh"
  `include "fpin_tb_stimulus.svh"
  `include "fpin_tb_setup.svh"
  `include "fpin_test_workload.svh"
  `include "fpin_test_latency.svh"
  `include "fpin_test_regmap.svh"
  `include "fpin_test_reset.svh"
  `include "fpin_test_overflow.svh"
  `include "fpin_test_notify.svh"
  `include "fpin_test_congestion.svh"
  `include "fpin_test_pacing.svh"
  `include "fpin_test_backpressure.svh"

  // =========================================================================
  // Run
  // =========================================================================

  task run();
    real period_ns;
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("NOTE test %s seed %0d clk_core period %0.3f ns", test_name, seed, period_ns);

    fork
      axi_server();
      watch_core();
    join_none

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "regmap":       test_regmap();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "reset_min":    test_reset_min();
      "reset_sweep":  test_reset_sweep();
      "overflow":     test_overflow();
      "notify":       test_notify();
      "congestion":   test_congestion();
      "pacing":       test_pacing();
      "backpressure": test_backpressure();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  endtask

  task finish_run();
    drain_received();
    if (scoreboard.owed_total() != 0)
      fail($sformatf("%0d congestion descriptors that the model raised never came", scoreboard.owed_total()));
    $display("NOTE %0d core cycles, %0d histogram writes, %0d descriptors checked",
             fpin_macro_log_pkg::core_cycle, fpin_macro_log_pkg::hist_write_total, scoreboard.total);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
      $error("%0d failures in test %s", failures, test_name);
    end
    $finish;
  endtask

endclass
