// ---------------------------------------------------------------------------
// fpin_part_peer_tb.sv  Peer congestion counts of one partition
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fpin_part_peer_tb;

  // =========================================================================
  // Register words
  // =========================================================================

  localparam logic [7:0]  PART_STATUS      = 8'h00;
  localparam logic [7:0]  PART_PERIOD      = 8'h01;
  localparam logic [7:0]  PART_PEER_BIN    = 8'h05;
  localparam logic [7:0]  PART_PEER_THRESH = 8'h06;

  localparam logic [7:0]  PORT_CZ_TOTAL    = 8'h03;
  localparam logic [7:0]  PORT_LAST_PERIOD = 8'h04;
  localparam logic [7:0]  PORT_PEER_COUNT  = 8'h05;
  localparam logic [7:0]  PORT_DROP_COUNT  = 8'h06;
  localparam logic [7:0]  PORT_STATUS      = 8'h07;

  localparam logic [1:0]  KIND_FRAME       = 2'd0;
  localparam logic [1:0]  KIND_EXCHANGE    = 2'd1;
  localparam logic [1:0]  KIND_CREDIT      = 2'd2;

  localparam logic [1:0]  CLASS_PEER       = 2'd2;

  localparam int          PORTS            = 16;
  localparam int          CSR_TIMEOUT      = 200;

  // Eight even ports share lane 0 and eight odd ports lane 1, so one sample
  // per port every 16 cycles leaves every queue room to drain.
  localparam int          SLOT_CYCLES      = 16;

  // Samples and reads stay this far from a period end, since a sample near
  // the end may count in either period.
  localparam int          PERIOD_MARGIN    = 48;

  // Notifications of a period end leave within this many cycles
  localparam int          NOTIFY_CYCLES    = 200;

  // =========================================================================
  // Clock and pins
  // =========================================================================

  real             period_ns  = 1.176;
  logic            clk_core   = 1'b0;
  longint unsigned cycle      = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Inputs change only at the falling edge, half a cycle before they are
  // sampled, because Verilator lets a flop see an input changed right after
  // a rising edge at that same edge.
  logic          rst_n         = 1'b0;
  logic [15:0]   ll_ev_valid   = '0;
  logic [383:0]  ll_ev_data    = '0;
  logic          csr_req_valid = 1'b0;
  logic          csr_req_write = 1'b0;
  logic [11:0]   csr_req_addr  = '0;
  logic [31:0]   csr_req_wdata = '0;
  logic          ntf_credit    = 1'b0;

  logic [31:0]   ll_cong_level;
  logic          csr_rsp_valid;
  logic [31:0]   csr_rsp_rdata;
  logic          csr_rsp_error;
  logic          ntf_valid;
  logic [25:0]   ntf_data;
  logic [3:0]    scan_out;

  fpin_part dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .ll_ev_valid   (ll_ev_valid),
    .ll_ev_data    (ll_ev_data),
    .ll_cong_level (ll_cong_level),
    .csr_req_valid (csr_req_valid),
    .csr_req_write (csr_req_write),
    .csr_req_addr  (csr_req_addr),
    .csr_req_wdata (csr_req_wdata),
    .csr_rsp_valid (csr_rsp_valid),
    .csr_rsp_rdata (csr_rsp_rdata),
    .csr_rsp_error (csr_rsp_error),
    .ntf_valid     (ntf_valid),
    .ntf_data      (ntf_data),
    .ntf_credit    (ntf_credit),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Failures
  // =========================================================================

  string       test_name = "threshold";
  int unsigned failures  = 0;
  bit          judge     = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL at core cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("NOTE test %s: %0d core cycles, %0d notifications", test_name, cycle, notifications);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
      $error("%0d failures in test %s", failures, test_name);
    end
    $finish;
  endtask

  // =========================================================================
  // Notification receiver
  // =========================================================================

  // Each notification taken returns its credit at the next falling edge, as
  // the top does when it frees a buffer entry.
  logic [25:0] received [$];
  int unsigned notifications = 0;
  int unsigned credits_owed  = 0;

  always @(negedge clk_core) begin
    cycle++;
    if (!rst_n)
      credits_owed = 0;
    else if (judge && ntf_valid === 1'b1) begin
      received.push_back(ntf_data);
      notifications++;
      credits_owed++;
    end
    else if (judge && ntf_valid !== 1'b0)
      fail("ntf_valid unknown");
    ntf_credit = (credits_owed > 0);
    if (credits_owed > 0)
      credits_owed--;
  end

  // =========================================================================
  // Binning of the interface specification, section 5.1
  // =========================================================================

  function automatic int frame_bin(logic [21:0] value);
    int leading;
    if (value < 4)
      return int'(value);
    leading = 0;
    for (int i = 0; i < 22; i++)
      if (value[i])
        leading = i;
    if (4 * (leading - 1) + int'(value[leading - 1 -: 2]) > 63)
      return 63;
    return 4 * (leading - 1) + int'(value[leading - 1 -: 2]);
  endfunction

  // A value of the given frame transit bin, with pseudo-random low bits
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [21:0] value_for_bin(int bin);
    int          leading;
    logic [21:0] value;
    if (bin < 4)
      return 22'(bin);
    leading = bin / 4 + 1;
    value   = (22'd1 << leading) | (22'(bin % 4) << (leading - 2));
    if (leading > 2)
      value |= 22'(next_random()) & ((22'd1 << (leading - 2)) - 22'd1);
    if (bin == 63 && next_random() % 2 == 1)
      value = 22'd131_072 + 22'(next_random() % (32'h40_0000 - 32'd131_072));
    if (frame_bin(value) != bin)
      fail($sformatf("bench picked value %0d for bin %0d, which bins to %0d", value, bin, frame_bin(value)));
    return value;
  endfunction

  // =========================================================================
  // Register access
  // =========================================================================

  task automatic csr_access(bit write, logic [7:0] word, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge clk_core);
    csr_req_valid = 1'b1;
    csr_req_write = write;
    csr_req_addr  = {4'b1000, word};
    csr_req_wdata = wdata;
    waited        = 0;
    rdata         = 'x;
    forever begin
      @(negedge clk_core);
      csr_req_valid = 1'b0;
      if (csr_rsp_valid === 1'b1)
        break;
      if (++waited >= CSR_TIMEOUT) begin
        fail($sformatf("no response to the request at word 0x%02h in %0d cycles", word, CSR_TIMEOUT));
        return;
      end
    end
    rdata = csr_rsp_rdata;
    if (csr_rsp_error !== 1'b0)
      fail($sformatf("csr_rsp_error on the request at word 0x%02h", word));
    @(negedge clk_core);
    if (csr_rsp_valid !== 1'b0)
      fail($sformatf("csr_rsp_valid high for more than one cycle at word 0x%02h", word));
  endtask

  task automatic reg_write(logic [7:0] word, logic [31:0] value);
    logic [31:0] unused;
    csr_access(1'b1, word, value, unused);
  endtask

  task automatic reg_expect(logic [7:0] word, logic [31:0] expected, string what);
    logic [31:0] value;
    csr_access(1'b0, word, '0, value);
    if (value !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  function automatic logic [7:0] port_word(int port, logic [7:0] offset);
    return 8'h80 + 8'(8 * port) + offset;
  endfunction

  // =========================================================================
  // Stimulus
  // =========================================================================

  typedef struct {
    logic [1:0]  kind;
    logic [21:0] value;
  } sample_t;

  sample_t plan [PORTS][$];

  task automatic plan_sample(int port, logic [1:0] kind, logic [21:0] value);
    sample_t sample;
    sample.kind  = kind;
    sample.value = value;
    plan[port].push_back(sample);
  endtask

  // Each port's planned samples in a pseudo-random order
  task automatic shuffle_plan();
    for (int port = 0; port < PORTS; port++)
      for (int i = plan[port].size() - 1; i > 0; i--) begin
        int      j;
        sample_t swap;
        j              = int'(next_random() % 32'(i + 1));
        swap           = plan[port][i];
        plan[port][i]  = plan[port][j];
        plan[port][j]  = swap;
      end
  endtask

  // Every port sends its next planned sample in the same cycle, once a slot
  task automatic send_plan();
    bit more;
    do begin
      more = 1'b0;
      @(negedge clk_core);
      for (int port = 0; port < PORTS; port++)
        if (plan[port].size() > 0) begin
          ll_ev_valid[port]          = 1'b1;
          ll_ev_data[24 * port +: 24] = {plan[port][0].kind, plan[port][0].value};
          void'(plan[port].pop_front());
          more = 1'b1;
        end
      @(negedge clk_core);
      ll_ev_valid = '0;
      repeat (SLOT_CYCLES - 2)
        @(negedge clk_core);
    end while (more);
  endtask

  // Two ports stream hits, one every cycle
  task automatic stream_hits(int port_a, int port_b, int count, logic [21:0] value);
    repeat (count) begin
      @(negedge clk_core);
      ll_ev_valid[port_a]            = 1'b1;
      ll_ev_data[24 * port_a +: 24]  = {KIND_FRAME, value};
      ll_ev_valid[port_b]            = 1'b1;
      ll_ev_data[24 * port_b +: 24]  = {KIND_FRAME, value};
    end
    @(negedge clk_core);
    ll_ev_valid = '0;
  endtask

  task automatic wait_until(longint unsigned target, string what);
    if (cycle > target)
      fail($sformatf("bench behind its schedule at %s: core cycle %0d, planned by %0d", what, cycle, target));
    while (cycle < target)
      @(negedge clk_core);
  endtask

  // =========================================================================
  // Period checks
  // =========================================================================

  int unsigned expected_count [PORTS];
  int unsigned expected_total [PORTS];

  task automatic clear_expected();
    for (int port = 0; port < PORTS; port++) begin
      expected_count[port] = 0;
      expected_total[port] = 0;
    end
  endtask

  // Hits at or above the peer bin, misses below it, and exchange and
  // credit-zero samples, which never count however long
  task automatic plan_period(int hits [PORTS], int peer_bin, int misses);
    clear_expected();
    for (int port = 0; port < PORTS; port++) begin
      for (int i = 0; i < hits[port]; i++)
        plan_sample(port, KIND_FRAME, value_for_bin(peer_bin + int'(next_random() % 32'(64 - peer_bin))));
      plan_sample(port, KIND_FRAME, value_for_bin(peer_bin - 1));
      for (int i = 1; i < misses; i++)
        plan_sample(port, KIND_FRAME, value_for_bin(int'(next_random() % 32'(peer_bin))));
      plan_sample(port, KIND_EXCHANGE, 22'h3F_FFFF);
      plan_sample(port, KIND_CREDIT, 22'(1000 * (port + 1)));
      expected_count[port] = (hits[port] > 65535) ? 65535 : hits[port];
      expected_total[port] = 1000 * (port + 1);
    end
    shuffle_plan();
  endtask

  task automatic check_current(string what);
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(port_word(port, PORT_PEER_COUNT), 32'(expected_count[port]),
                 $sformatf("%s: port %0d PEER_COUNT", what, port));
      reg_expect(port_word(port, PORT_CZ_TOTAL), 32'(expected_total[port]),
                 $sformatf("%s: port %0d CZ_TOTAL", what, port));
    end
  endtask

  // The peer notifications of a period end, in any order, and the counts
  // moved to LAST_PERIOD
  task automatic check_period_end(string what, int unsigned thresh);
    int unsigned seen [PORTS];
    for (int port = 0; port < PORTS; port++)
      seen[port] = 0;
    foreach (received[i]) begin
      int port;
      port = int'(received[i][25:22]);
      if (received[i][21:20] != CLASS_PEER)
        fail($sformatf("%s: notification of class %0d from port %0d, expected only peer congestion",
                       what, received[i][21:20], port));
      else begin
        seen[port]++;
        if (received[i][19:16] != 4'd0)
          fail($sformatf("%s: port %0d peer notification type %0d, expected 0", what, port, received[i][19:16]));
        if (int'(received[i][15:0]) != expected_count[port])
          fail($sformatf("%s: port %0d peer notification value %0d, expected %0d",
                         what, port, received[i][15:0], expected_count[port]));
      end
    end
    received.delete();
    for (int port = 0; port < PORTS; port++) begin
      int unsigned owed;
      owed = (thresh != 0 && expected_count[port] >= thresh) ? 1 : 0;
      if (seen[port] != owed)
        fail($sformatf("%s: port %0d sent %0d peer notifications with count %0d and PEER_THRESH %0d, expected %0d",
                       what, port, seen[port], expected_count[port], thresh, owed));
    end
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(port_word(port, PORT_LAST_PERIOD), {16'(expected_count[port]), 16'(expected_total[port] >> 8)},
                 $sformatf("%s: port %0d LAST_PERIOD", what, port));
      reg_expect(port_word(port, PORT_PEER_COUNT), 32'd0, $sformatf("%s: port %0d PEER_COUNT of the new period", what, port));
      reg_expect(port_word(port, PORT_STATUS), 32'd0, $sformatf("%s: port %0d PORT_STATUS", what, port));
    end
  endtask

  task automatic check_no_drops();
    for (int port = 0; port < PORTS; port++)
      reg_expect(port_word(port, PORT_DROP_COUNT), 32'd0, $sformatf("port %0d DROP_COUNT", port));
  endtask

  // =========================================================================
  // Setup
  // =========================================================================

  longint unsigned period_start;

  task automatic reset_and_clear();
    logic [31:0] status;
    rst_n = 1'b0;
    repeat (16)
      @(negedge clk_core);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk_core);
    judge = 1'b1;
    for (int i = 0; i < 40; i++) begin
      csr_access(1'b0, PART_STATUS, '0, status);
      if (status[0] === 1'b0)
        break;
      if (i == 39)
        fail("PART_STATUS.CLEAR_BUSY still high after the bank clear");
    end
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(port_word(port, PORT_PEER_COUNT), 32'd0, $sformatf("port %0d PEER_COUNT after reset", port));
      reg_expect(port_word(port, PORT_LAST_PERIOD), 32'd0, $sformatf("port %0d LAST_PERIOD after reset", port));
    end
  endtask

  // PERIOD is 0 from reset, so its write starts the first period
  task automatic start_periods(int unsigned period);
    reg_write(PART_PERIOD, period);
    period_start = cycle;
  endtask

  // =========================================================================
  // Test threshold: counts across 16 and 32 at four settings
  // =========================================================================

  localparam int THRESHOLD_PERIOD = 3000;
  localparam int THRESHOLD_SAMPLES = 800;
  localparam int MIXED_HITS [PORTS] = '{0, 1, 15, 16, 17, 31, 32, 33, 47, 48, 63, 64, 16, 17, 18, 40};

  task automatic test_threshold();
    int hits [PORTS];
    int thresh [4];
    int peer_bin [4];

    thresh   = '{17, 17, 0, 16};
    peer_bin = '{20, 20, 20, 63};

    for (int k = 0; k < 4; k++) begin
      longint unsigned start;
      string           what;
      what = $sformatf("period %0d", k);

      // Counts of the period
      for (int port = 0; port < PORTS; port++)
        case (k)
          0: hits[port] = 10 + port;
          1: hits[port] = MIXED_HITS[port];
          2: hits[port] = 20 + port;
          default: hits[port] = 15 + port % 3;
        endcase

      // Settings of the period end, written before its samples
      if (k == 0) begin
        reg_write(PART_PEER_BIN, peer_bin[k]);
        reg_write(PART_PEER_THRESH, thresh[k]);
        start_periods(THRESHOLD_PERIOD);
      end
      else begin
        if (peer_bin[k] != peer_bin[k - 1])
          reg_write(PART_PEER_BIN, peer_bin[k]);
        if (thresh[k] != thresh[k - 1])
          reg_write(PART_PEER_THRESH, thresh[k]);
      end
      start = period_start + longint'(k) * THRESHOLD_PERIOD;
      wait_until(start + THRESHOLD_SAMPLES, $sformatf("%s samples", what));

      plan_period(hits, peer_bin[k], 3);
      send_plan();
      repeat (16)
        @(negedge clk_core);
      check_current(what);
      wait_until(start + THRESHOLD_PERIOD - PERIOD_MARGIN, $sformatf("%s end", what));
      if (received.size() != 0)
        fail($sformatf("%s: %0d notifications before the period end", what, received.size()));

      wait_until(start + THRESHOLD_PERIOD + NOTIFY_CYCLES, $sformatf("%s notifications", what));
      check_period_end(what, thresh[k]);
    end
    check_no_drops();
  endtask

  // =========================================================================
  // Test saturate: two ports past 65,535 hits in one period
  // =========================================================================

  localparam int SATURATE_PERIOD = 66_500;
  localparam int PORT_EVEN       = 14;
  localparam int PORT_ODD        = 7;

  task automatic expect_streamed(int count, string what);
    repeat (8)
      @(negedge clk_core);
    reg_expect(port_word(PORT_EVEN, PORT_PEER_COUNT), 32'(count), $sformatf("%s: port %0d PEER_COUNT", what, PORT_EVEN));
    reg_expect(port_word(PORT_ODD, PORT_PEER_COUNT), 32'(count), $sformatf("%s: port %0d PEER_COUNT", what, PORT_ODD));
  endtask

  task automatic test_saturate();
    logic [21:0] hit_value;
    int          hits [PORTS];

    reg_write(PART_PEER_BIN, 8);
    reg_write(PART_PEER_THRESH, 16'hFFFF);
    start_periods(SATURATE_PERIOD);
    wait_until(period_start + PERIOD_MARGIN, "stream");

    // One port of each frame transit lane, one hit every cycle, with pauses
    // to read the count at 16, 17, 65,534 and 65,535 hits and past them.
    // Each lane serves its one busy queue every cycle, so nothing drops.
    hit_value = value_for_bin(8 + int'(next_random() % 56));
    stream_hits(PORT_EVEN, PORT_ODD, 16, hit_value);
    expect_streamed(16, "16 hits");
    stream_hits(PORT_EVEN, PORT_ODD, 1, hit_value);
    expect_streamed(17, "17 hits");
    stream_hits(PORT_EVEN, PORT_ODD, 65_534 - 17, hit_value);
    expect_streamed(65_534, "65,534 hits");
    stream_hits(PORT_EVEN, PORT_ODD, 1, hit_value);
    expect_streamed(65_535, "65,535 hits");
    stream_hits(PORT_EVEN, PORT_ODD, 40, hit_value);
    expect_streamed(65_535, "65,575 hits");

    // The other ports, once the lanes are free
    for (int port = 0; port < PORTS; port++)
      hits[port] = (port == PORT_EVEN || port == PORT_ODD) ? 0 : 2 + port;
    plan_period(hits, 8, 1);
    expected_count[PORT_EVEN] = 65_535;
    expected_count[PORT_ODD]  = 65_535;
    send_plan();
    repeat (16)
      @(negedge clk_core);
    check_current("saturated period");
    wait_until(period_start + SATURATE_PERIOD - PERIOD_MARGIN, "saturated period end");
    if (received.size() != 0)
      fail($sformatf("saturated period: %0d notifications before the period end", received.size()));
    wait_until(period_start + SATURATE_PERIOD + NOTIFY_CYCLES, "saturated period notifications");
    check_period_end("saturated period", 16'hFFFF);

    // The count starts again from zero after saturation
    stream_hits(PORT_EVEN, PORT_ODD, 20, hit_value);
    expect_streamed(20, "next period");
    check_no_drops();
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  longint unsigned watchdog_cycles;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    watchdog_cycles = (test_name == "saturate") ? 72_000 : 20_000;
    $display("NOTE test %s clk_core period %0.3f ns", test_name, period_ns);
    reset_and_clear();
    case (test_name)
      "threshold": test_threshold();
      "saturate":  test_saturate();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: still running after %0d core cycles", watchdog_cycles));
    finish_run();
  end

endmodule
