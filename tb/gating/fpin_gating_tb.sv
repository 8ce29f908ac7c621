// ---------------------------------------------------------------------------
// fpin_gating_tb.sv  Clock gates closed while idle, open under traffic
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fpin_gating_tb;

  import fpin_pkg::*;
  import fpin_gating_pkg::*;

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [15:0] TOP_BASE       = 16'hE000;
  localparam logic [15:0] PART_BASE      = 16'hD000;
  localparam logic [15:0] RECORD_BASE    = 16'h8000;
  localparam logic [15:0] PACE_BASE      = 16'hC000;

  localparam logic [15:0] CTRL           = TOP_BASE + 16'h004;
  localparam logic [15:0] STATUS         = TOP_BASE + 16'h008;
  localparam logic [15:0] TIME           = TOP_BASE + 16'h00C;
  localparam logic [15:0] PACE_INTERVAL  = TOP_BASE + 16'h010;
  localparam logic [15:0] SWITCH_NAME_HI = TOP_BASE + 16'h014;
  localparam logic [15:0] SWITCH_NAME_LO = TOP_BASE + 16'h018;
  localparam logic [15:0] LI_THRESHOLD   = TOP_BASE + 16'h01C;
  localparam logic [15:0] EVENT_PERIOD   = TOP_BASE + 16'h020;
  localparam logic [15:0] NTF_COUNT      = TOP_BASE + 16'h024;
  localparam logic [15:0] DESC_COUNT     = TOP_BASE + 16'h028;
  localparam logic [15:0] SUPPRESS_COUNT = TOP_BASE + 16'h02C;

  localparam logic [15:0] PART_STATUS    = 16'h000;
  localparam logic [15:0] PERIOD         = 16'h004;
  localparam logic [15:0] CZ_WARN        = 16'h008;
  localparam logic [15:0] CZ_ALARM       = 16'h00C;
  localparam logic [15:0] CZ_HOLD        = 16'h010;
  localparam logic [15:0] PEER_BIN       = 16'h014;
  localparam logic [15:0] PEER_THRESH    = 16'h018;
  localparam logic [15:0] LE_THRESH0     = 16'h020;

  localparam int          DROP_COUNT     = 6;
  localparam logic [1:0]  OKAY           = 2'b00;

  // =========================================================================
  // Windows and traffic
  // =========================================================================

  localparam int IDLE_CYCLES    = 8192;
  localparam int TIME_STEP      = 1024;
  localparam int PERIOD_CYCLES  = 1000;
  localparam int BURST_CYCLES   = 64;
  localparam int SETTLE_CYCLES  = 64;
  localparam int DRAIN_LIMIT    = 20_000;
  localparam int RUN_CYCLES     = 200_000;
  localparam int AXI_TIMEOUT    = 1000;
  localparam int CLEAR_POLLS    = 200;
  localparam int FAILURES_SHOWN = 40;

  // Only link error type 0 reaches its threshold, and congestion levels and
  // peer counts stay below theirs, so no notification follows the traffic
  localparam logic [31:0] NEVER_REACHED = 32'h00FF_FFFF;
  localparam int          PEER_FROM_BIN = 8;

  // One port per partition with devices registered for link integrity, in
  // two different record macros
  localparam int REGISTERED_PORTS [4] = '{5, 22, 39, 60};
  localparam int LOGINS           [2] = '{0, 7};

  // A gate that the bind missed would go unchecked, so the gates found must
  // number what the RTL's structure gives
  localparam int PART_GATES = LANES                                       // lanes
                            + LANES * 2 * 2                               // macro read and write clocks
                            + PART_PORTS * LINK_ERROR_TYPES               // link error counters
                            + 1 + 2 * PART_PORTS                          // period, credit-zero, peer
                            + PART_PORTS * (3 * EVENT_QUEUE_DEPTH + 1)    // queue entries, drops
                            + 1                                           // notification output
                            + 1 + 6 + LINK_ERROR_TYPES;                   // request, settings
  localparam int TOP_GATES  = 9                                           // settings, time, counters
                            + 1 + PARTITIONS * (1 + NTF_CREDITS)          // merge and buffers
                            + 1 + PARTITIONS                              // partition access
                            + 6                                           // lookup
                            + 2 * 4                                       // record and pacing memories
                            + 2 + 3                                       // core access, staging
                            + 3                                           // AXI slave
                            + 1                                           // descriptor build
                            + DESC_FIFO_BEATS;                            // FIFO entries and output
  localparam int ALL_GATES  = PARTITIONS * PART_GATES + TOP_GATES;

  // =========================================================================
  // Gates that run while idle
  // =========================================================================

  typedef enum int {
    TIME_BASE,
    MEASUREMENT_PERIOD
  } pace_t;

  typedef struct {
    string pattern;
    pace_t pace;
    string reason;
  } running_gate_t;

  // Each may open at most once per step of what paces it. PERIOD is 0 after
  // reset, which stops the period counter, so the congestion gates must be
  // silent in the first idle window.
  localparam int RUNNING_RULES = 8;

  running_gate_t RUNNING [RUNNING_RULES] = '{
    '{"u_top_regs.u_time_gate", TIME_BASE,
      "time base steps at every prescaler wrap"},
    '{"u_lookup.u_pacing_capture_gate", TIME_BASE,
      "ageing sweep reads one pacing row per time step"},
    '{"u_lookup.g_ram*.u_pace_ram.u_clock_gate", TIME_BASE,
      "ageing sweep reads one row of every pacing memory per time step"},
    '{"u_lookup.u_age_gate", TIME_BASE,
      "ageing sweep ages the row it read"},
    '{"u_lookup.u_pacing_wdata_gate", TIME_BASE,
      "ageing sweep loads its write-back word in ROW_DECIDE"},
    '{"u_part*.u_congestion_monitor.u_period_gate", MEASUREMENT_PERIOD,
      "level, alarm run and last period load at each period end"},
    '{"u_part*.u_congestion_monitor.g_port*.u_credit_gate", MEASUREMENT_PERIOD,
      "credit-zero total restarts at each period end"},
    '{"u_part*.u_congestion_monitor.g_port*.u_peer_gate", MEASUREMENT_PERIOD,
      "peer latency count restarts at each period end"}
  };

  // =========================================================================
  // Clocks and ports
  // =========================================================================

  real           period_ns      = 1.176;

  logic          clk_core       = 1'b0;
  logic          clk_axi        = 1'b0;
  logic          rst_core_n     = 1'b0;
  logic          rst_axi_n      = 1'b0;

  // Event data is unknown while its valid is low, so that a gate enable
  // that reads it unqualified shows as unknown edges
  logic [63:0]   ll_ev_valid    = '0;
  logic [1535:0] ll_ev_data     = 'x;
  logic [127:0]  ll_cong_level;

  logic          els_desc_valid;
  logic          els_desc_ready = 1'b1;
  logic [127:0]  els_desc_data;
  logic          els_desc_last;

  logic          axi_awvalid    = 1'b0;
  logic          axi_awready;
  logic [15:0]   axi_awaddr     = 'x;
  logic          axi_wvalid     = 1'b0;
  logic          axi_wready;
  logic [31:0]   axi_wdata      = 'x;
  logic [3:0]    axi_wstrb      = 'x;
  logic          axi_bvalid;
  logic          axi_bready     = 1'b0;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid    = 1'b0;
  logic          axi_arready;
  logic [15:0]   axi_araddr     = 'x;
  logic          axi_rvalid;
  logic          axi_rready     = 1'b0;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  logic          scan_en        = 1'b0;
  logic [19:0]   scan_in        = '0;
  logic [19:0]   scan_out;

  // clk_axi rises with every other rising edge of clk_core
  initial begin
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

  int unsigned cycle = 0;

  always @(posedge clk_core)
    cycle++;

  // The ELS receiver stalls one cycle in four in the busy window, so that
  // the descriptor FIFO's skid register takes beats as well
  always @(negedge clk_core)
    els_desc_ready <= (window != BUSY) || (cycle % 4 != 3);

  fpin_top dut (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .ll_ev_valid    (ll_ev_valid),
    .ll_ev_data     (ll_ev_data),
    .ll_cong_level  (ll_cong_level),
    .els_desc_valid (els_desc_valid),
    .els_desc_ready (els_desc_ready),
    .els_desc_data  (els_desc_data),
    .els_desc_last  (els_desc_last),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Failures
  // =========================================================================

  int unsigned failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURES_SHOWN)
      $display("FAIL %s", message);
  endfunction

  function automatic void stop(string reason);
    $display("GATING FAIL: %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  initial begin
    repeat (RUN_CYCLES) @(posedge clk_core);
    stop($sformatf("still running after %0d core cycles", RUN_CYCLES));
  end

  // =========================================================================
  // AXI4-Lite master
  // =========================================================================

  // Inputs change at falling edges of clk_core, away from every sampling edge
  task automatic drive_point();
    @(negedge clk_core);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int unsigned cycles;
    bit          address_done;
    bit          data_done;

    address_done = 1'b0;
    data_done    = 1'b0;
    drive_point();
    axi_awaddr   = address;
    axi_awvalid  = 1'b1;
    axi_wdata    = data;
    axi_wstrb    = 4'hF;
    axi_wvalid   = 1'b1;
    cycles       = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_axi);
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1'b1;
      drive_point();
      if (address_done) begin
        axi_awvalid = 1'b0;
        axi_awaddr  = 'x;
      end
      if (data_done) begin
        axi_wvalid = 1'b0;
        axi_wdata  = 'x;
        axi_wstrb  = 'x;
      end
      if (++cycles > AXI_TIMEOUT)
        stop($sformatf("write to %h not accepted", address));
    end

    axi_bready = 1'b1;
    cycles     = 0;
    do begin
      @(posedge clk_axi);
      if (++cycles > AXI_TIMEOUT)
        stop($sformatf("write to %h never answered", address));
    end while (axi_bvalid !== 1'b1);
    if (axi_bresp !== OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, axi_bresp));
    drive_point();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int unsigned cycles;

    drive_point();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    cycles      = 0;
    do begin
      @(posedge clk_axi);
      if (++cycles > AXI_TIMEOUT)
        stop($sformatf("read of %h not accepted", address));
    end while (axi_arready !== 1'b1);
    drive_point();
    axi_arvalid = 1'b0;
    axi_araddr  = 'x;
    axi_rready  = 1'b1;

    cycles = 0;
    do begin
      @(posedge clk_axi);
      if (++cycles > AXI_TIMEOUT)
        stop($sformatf("read of %h never answered", address));
    end while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    if (axi_rresp !== OKAY)
      fail($sformatf("read of %h answered %b", address, axi_rresp));
    drive_point();
    axi_rready = 1'b0;
  endtask

  // =========================================================================
  // Addresses
  // =========================================================================

  function automatic logic [15:0] part_register(int unsigned partition, logic [15:0] offset);
    return PART_BASE + 16'(partition) * 16'h400 + offset;
  endfunction

  function automatic logic [15:0] port_register(int unsigned port, int unsigned index);
    return part_register(port / 16, 16'h200 + 16'(port % 16) * 16'h20 + 16'(index) * 16'h4);
  endfunction

  function automatic logic [15:0] bin_address(int unsigned port, int unsigned bin);
    return {1'b0, 2'(port / 16), 4'(port % 16), 7'(bin), 2'b00};
  endfunction

  function automatic logic [15:0] record_address(int unsigned device, int unsigned word);
    return RECORD_BASE | 16'(device << 4) | 16'(word << 2);
  endfunction

  function automatic logic [15:0] pace_address(int unsigned device);
    return PACE_BASE | 16'(device << 2);
  endfunction

  // =========================================================================
  // Activity inside the design
  // =========================================================================

  `define FPIN_PART_ACTIVITY(part) \
    if (|dut.part.pending)                                       found = {found, " part.pending"}; \
    if (|{dut.part.frame_request, dut.part.exchange_request, dut.part.credit_request}) \
                                                                 found = {found, " part.queues"}; \
    if (dut.part.u_notify.flight_valid || dut.part.ntf_valid)    found = {found, " part.ntf_valid"}; \
    if (dut.part.clear_busy || dut.part.u_regs.bin_wait)         found = {found, " part.u_regs"};

  // Names of whatever still holds work, empty when the block is quiet
  function automatic string activity();
    string found;

    found = "";
    `FPIN_PART_ACTIVITY(u_part0)
    `FPIN_PART_ACTIVITY(u_part1)
    `FPIN_PART_ACTIVITY(u_part2)
    `FPIN_PART_ACTIVITY(u_part3)
    if (|dut.u_ntf_merge.head_valid || dut.merged_valid) found = {found, " u_ntf_merge"};
    if (dut.lookup_busy || dut.clear_busy)               found = {found, " u_lookup"};
    if (dut.build_busy || !dut.fifo_empty)               found = {found, " descriptors"};
    if (dut.core_busy || dut.handoff_valid)              found = {found, " register access"};
    return found;
  endfunction

  `undef FPIN_PART_ACTIVITY

  // =========================================================================
  // Windows
  // =========================================================================

  int unsigned window_cycles [WINDOWS];
  int unsigned window_period [WINDOWS];
  int unsigned window_start;

  // Both clocks are low here, so every gated clock is low and no opening is
  // split across a boundary
  task automatic boundary();
    @(negedge clk_axi);
    @(negedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic open_window(window_t which, int unsigned measurement_period);
    boundary();
    window_period[which] = measurement_period;
    window_start         = cycle;
    window               = which;
  endtask

  task automatic close_window();
    boundary();
    window_cycles[window] = cycle - window_start;
    window                = OUTSIDE;
  endtask

  task automatic idle_window(window_t which, int unsigned measurement_period, string name);
    string found;

    repeat (SETTLE_CYCLES) @(posedge clk_core);
    found = activity();
    if (dut.ntf_enable)
      found = {found, " NTF_ENABLE"};
    if (found != "")
      stop($sformatf("not idle at the start of the %s:%s", name, found));
    open_window(which, measurement_period);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    close_window();
    found = activity();
    if (found != "")
      fail($sformatf("work appeared in the %s:%s", name, found));
    $display("NOTE %s: %0d clk_core cycles, ended at %0t", name, window_cycles[which], $realtime);
  endtask

  // =========================================================================
  // Steps
  // =========================================================================

  task automatic reset_at_minimum();
    repeat (8) @(posedge clk_core);
    drive_point();
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
  endtask

  task automatic wait_clears();
    logic [31:0] data;
    int unsigned polls;

    polls = 0;
    do begin
      axi_read(STATUS, data);
      if (++polls > CLEAR_POLLS)
        stop("STATUS.CLEAR_BUSY never fell");
    end while (data[0] !== 1'b0);
    for (int p = 0; p < PARTITIONS; p++) begin
      polls = 0;
      do begin
        axi_read(part_register(p, PART_STATUS), data);
        if (++polls > CLEAR_POLLS)
          stop($sformatf("PART_STATUS.CLEAR_BUSY of partition %0d never fell", p));
      end while (data[0] !== 1'b0);
    end
    $display("NOTE clears ended by %0t", $realtime);
  endtask

  // Every setting of the top and of each partition
  task automatic configure();
    axi_write(SWITCH_NAME_HI, 32'h2000_0024);
    axi_write(SWITCH_NAME_LO, 32'hFF00_AA80);
    axi_write(LI_THRESHOLD,   32'h0000_1234);
    axi_write(EVENT_PERIOD,   32'h0000_0400);
    axi_write(PACE_INTERVAL,  32'd1000);
    axi_write(TIME,           32'd100);
    for (int p = 0; p < PARTITIONS; p++) begin
      axi_write(part_register(p, PERIOD),      PERIOD_CYCLES);
      axi_write(part_register(p, CZ_WARN),     NEVER_REACHED);
      axi_write(part_register(p, CZ_ALARM),    NEVER_REACHED);
      axi_write(part_register(p, CZ_HOLD),     32'd2);
      axi_write(part_register(p, PEER_BIN),    PEER_FROM_BIN);
      axi_write(part_register(p, PEER_THRESH), 32'hFFFF);
      axi_write(part_register(p, LE_THRESH0),  32'd1);
      for (int flag = 1; flag < LINK_ERROR_TYPES; flag++)
        axi_write(part_register(p, LE_THRESH0 + 16'(4 * flag)), 32'hFFFF);
    end
  endtask

  // Staging words once, then one commit per device, and a pacing write
  task automatic register_devices();
    logic [31:0] data;
    int unsigned device;

    axi_write(record_address(0, 0), {5'd0, 3'b001, 24'h0A1B2C});
    axi_write(record_address(0, 1), 32'h3344_5566);
    axi_write(record_address(0, 2), 32'h2011_0022);
    foreach (REGISTERED_PORTS[p]) begin
      foreach (LOGINS[l]) begin
        device = 16 * REGISTERED_PORTS[p] + LOGINS[l];
        axi_write(record_address(device, 3), 32'd0);
      end
    end
    device = 16 * REGISTERED_PORTS[0] + LOGINS[0];
    axi_read(record_address(device, 0), data);
    if (data !== {5'd0, 3'b001, 24'h0A1B2C})
      fail($sformatf("record word 0 of device %0d reads %h", device, data));
    axi_write(pace_address(device + 1), 32'd0);
    axi_read(pace_address(device + 1), data);
  endtask

  // Event word of a port in one cycle of a burst, kinds in turn
  function automatic logic [23:0] event_word(int unsigned port, int unsigned step);
    case ((port + step) % 4)
      0:       return {KIND_FRAME_TRANSIT, 22'(64 + 37 * step + port)};
      1:       return {KIND_EXCHANGE,      22'(1 + 3 * step)};
      2:       return {KIND_CREDIT_ZERO,   22'(50 + step)};
      default: return {KIND_LINK_ERROR,    16'd0, 6'b111111};
    endcase
  endfunction

  // Every port every cycle, more than the lanes drain, so queues fill and drop
  task automatic burst_all_ports();
    for (int step = 0; step < BURST_CYCLES; step++) begin
      drive_point();
      ll_ev_valid = '1;
      for (int port = 0; port < PORTS; port++)
        ll_ev_data[24 * port +: 24] = event_word(port, step);
    end
    drive_point();
    ll_ev_valid = '0;
    ll_ev_data  = 'x;
  endtask

  // A second notification for each registered device, inside its pacing
  // interval, so that it is suppressed
  task automatic burst_registered_ports();
    drive_point();
    foreach (REGISTERED_PORTS[p]) begin
      ll_ev_valid[REGISTERED_PORTS[p]]                = 1'b1;
      ll_ev_data[24 * REGISTERED_PORTS[p] +: 24]      = {KIND_LINK_ERROR, 16'd0, 6'b000001};
    end
    drive_point();
    ll_ev_valid = '0;
    ll_ev_data  = 'x;
  endtask

  // Register access to every partition while its lanes work
  task automatic access_partitions();
    logic [31:0] data;

    for (int p = 0; p < PARTITIONS; p++) begin
      axi_read(bin_address(16 * p + 3, 70), data);
      axi_read(port_register(16 * p + 3, DROP_COUNT), data);
      axi_write(port_register(16 * p + 3, DROP_COUNT), 32'd0);
    end
  endtask

  task automatic wait_quiet(string name);
    int unsigned cycles;

    cycles = 0;
    do begin
      @(posedge clk_core);
      if (++cycles > DRAIN_LIMIT)
        stop($sformatf("%s: still busy after %0d cycles:%s", name, DRAIN_LIMIT, activity()));
    end while (activity() != "");
  endtask

  task automatic busy_window();
    logic [31:0] data;

    open_window(BUSY, PERIOD_CYCLES);
    configure();
    register_devices();
    axi_write(CTRL, 32'd1);
    burst_all_ports();
    access_partitions();
    wait_quiet("first burst");
    burst_registered_ports();
    wait_quiet("second burst");

    // A whole period without samples, so that the idle window starts from
    // empty totals and counts
    repeat (PERIOD_CYCLES + SETTLE_CYCLES) @(posedge clk_core);
    axi_read(NTF_COUNT, data);
    $display("NOTE %0d notifications taken", data);
    axi_read(DESC_COUNT, data);
    $display("NOTE %0d descriptors written", data);
    if (data == 0)
      fail("no descriptor was written in the busy window");
    axi_read(SUPPRESS_COUNT, data);
    $display("NOTE %0d descriptors suppressed", data);
    axi_write(CTRL, 32'd0);
    close_window();
    $display("NOTE busy window: %0d clk_core cycles, ended at %0t", window_cycles[BUSY], $realtime);
  endtask

  // =========================================================================
  // Verdict
  // =========================================================================

  function automatic bit glob_match(string pattern, string text);
    int p;
    int t;
    int star;
    int mark;

    p    = 0;
    t    = 0;
    star = -1;
    mark = 0;
    while (t < text.len()) begin
      if (p < pattern.len() && pattern[p] == "*") begin
        star = p;
        mark = t;
        p++;
      end else if (p < pattern.len() && pattern[p] == text[t]) begin
        p++;
        t++;
      end else if (star >= 0) begin
        p = star + 1;
        mark++;
        t = mark;
      end else begin
        return 1'b0;
      end
    end
    while (p < pattern.len() && pattern[p] == "*")
      p++;
    return p == pattern.len();
  endfunction

  // u_part2.u_lane1.u_lane_gate belongs to unit u_part*.u_lane*
  function automatic string unit_of(string path);
    string parts [$];
    string unit;
    int    from;
    int    last;

    from = 0;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        parts.push_back(path.substr(from, i - 1));
        from = i + 1;
      end
    end
    unit = (parts[0].len() == 7 && parts[0].substr(0, 5) == "u_part") ? {parts[0], ".", parts[1]} : parts[0];
    for (int i = 0; i < unit.len(); i++) begin
      if (unit[i] >= "0" && unit[i] <= "9") begin
        last = i;
        while (last + 1 < unit.len() && unit[last + 1] >= "0" && unit[last + 1] <= "9")
          last++;
        unit = {unit.substr(0, i - 1), "*", unit.substr(last + 1, unit.len() - 1)};
      end
    end
    return unit;
  endfunction

  // Openings allowed to a running gate in an idle window
  function automatic int unsigned allowance(pace_t pace, window_t which);
    int unsigned interval;

    interval = (pace == TIME_BASE) ? TIME_STEP : window_period[which];
    if (interval == 0)
      return 0;
    return window_cycles[which] / interval + 1;
  endfunction

  function automatic string window_name(window_t which);
    return (which == IDLE_AFTER_RESET) ? "idle window after reset" :
           (which == BUSY)             ? "busy window" : "idle window after traffic";
  endfunction

  task automatic judge();
    string       prefix;
    string       path [$];
    int          rule [$];
    string       units [$];
    int unsigned unit_gates [string];
    int unsigned unit_edges [string][WINDOWS];
    int unsigned unit_opened [string];
    int unsigned matched [RUNNING_RULES];
    int unsigned running_edges [RUNNING_RULES][WINDOWS];
    int unsigned never_opened;
    int unsigned idle_toggled;
    int unsigned running_gates;
    string       unit;

    prefix = "fpin_gating_tb.dut.";
    foreach (matched[r]) begin
      matched[r] = 0;
      running_edges[r] = '{default: 0};
    end

    if (gates.size() != ALL_GATES)
      fail($sformatf("%0d clock gates found, the RTL's structure gives %0d", gates.size(), ALL_GATES));

    // Gate paths and the running rule of each
    foreach (gates[g]) begin
      string relative;

      relative = gates[g].path;
      if (relative.substr(0, prefix.len() - 1) == prefix)
        relative = relative.substr(prefix.len(), relative.len() - 1);
      path.push_back(relative);
      rule.push_back(-1);
      foreach (RUNNING[r]) begin
        if (rule[g] < 0 && glob_match(RUNNING[r].pattern, relative)) begin
          rule[g] = r;
          matched[r]++;
        end
      end
    end

    // Idle windows
    idle_toggled  = 0;
    running_gates = 0;
    foreach (gates[g]) begin
      if (rule[g] < 0 && gates[g].edges[IDLE_AFTER_RESET] + gates[g].edges[IDLE_AFTER_TRAFFIC] != 0)
        idle_toggled++;
      for (int w = 0; w < WINDOWS; w++) begin
        window_t which;
        which = window_t'(w);
        if (which == BUSY)
          continue;
        if (rule[g] < 0) begin
          if (gates[g].edges[w] != 0)
            fail($sformatf("%s: %0d edges in the %s", path[g], gates[g].edges[w], window_name(which)));
        end else begin
          running_edges[rule[g]][w] += gates[g].edges[w];
          if (gates[g].edges[w] > 2 * allowance(RUNNING[rule[g]].pace, which))
            fail($sformatf("%s: %0d edges in the %s, at most %0d allowed (%s)", path[g], gates[g].edges[w],
                           window_name(which), 2 * allowance(RUNNING[rule[g]].pace, which), RUNNING[rule[g]].reason));
        end
      end
      if (rule[g] >= 0)
        running_gates++;
    end

    // Busy window
    never_opened = 0;
    foreach (gates[g]) begin
      if (gates[g].rises[BUSY] == 0) begin
        never_opened++;
        fail($sformatf("%s: never opened in the busy window", path[g]));
      end
    end

    // Per unit
    foreach (gates[g]) begin
      unit = unit_of(path[g]);
      if (!unit_gates.exists(unit)) begin
        units.push_back(unit);
        unit_gates[unit]  = 0;
        unit_opened[unit] = 0;
        unit_edges[unit]  = '{default: 0};
      end
      unit_gates[unit]++;
      for (int w = 0; w < WINDOWS; w++)
        unit_edges[unit][w] += gates[g].edges[w];
      if (gates[g].rises[BUSY] != 0)
        unit_opened[unit]++;
    end

    $display("GATES %-34s %6s %10s %10s %8s %10s", "unit", "gates", "idle", "busy", "opened", "idle after");
    foreach (units[u])
      $display("GATES %-34s %6d %10d %10d %8d %10d", units[u], unit_gates[units[u]],
               unit_edges[units[u]][IDLE_AFTER_RESET], unit_edges[units[u]][BUSY], unit_opened[units[u]],
               unit_edges[units[u]][IDLE_AFTER_TRAFFIC]);

    // Running gates, each rule with its reason and what it matched
    foreach (RUNNING[r]) begin
      $display("RUNNING %-50s %3d gates, idle %4d edges (at most %4d), idle after %4d (at most %4d): %s",
               RUNNING[r].pattern, matched[r],
               running_edges[r][IDLE_AFTER_RESET],
               2 * matched[r] * allowance(RUNNING[r].pace, IDLE_AFTER_RESET),
               running_edges[r][IDLE_AFTER_TRAFFIC],
               2 * matched[r] * allowance(RUNNING[r].pace, IDLE_AFTER_TRAFFIC),
               RUNNING[r].reason);
      if (matched[r] == 0)
        fail($sformatf("running gate pattern %s matched no gate", RUNNING[r].pattern));
    end

    $display("NOTE %0d gates, %0d of them allowed to run while idle, %0d toggled in an idle window, %0d never opened under traffic",
             gates.size(), running_gates, idle_toggled, never_opened);
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    reset_at_minimum();
    wait_clears();
    idle_window(IDLE_AFTER_RESET, 0, window_name(IDLE_AFTER_RESET));
    busy_window();
    idle_window(IDLE_AFTER_TRAFFIC, PERIOD_CYCLES, window_name(IDLE_AFTER_TRAFFIC));
    judge();

    if (failures == 0) begin
      $display("GATING PASS %0d clock gates: none toggled while idle beyond the listed running gates, every one opened under traffic",
               gates.size());
    end
    else begin
      stop($sformatf("%0d failures", failures));
    end
    $finish;
  end

endmodule
