// ---------------------------------------------------------------------------
// fpin_reset_tb.sv  Four-state reset from unknown state
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fpin_reset_tb;

  // =========================================================================
  // Register map and reset figures
  // =========================================================================

  localparam logic [15:0] TOP_BASE         = 16'hE000;
  localparam logic [15:0] PART_BASE        = 16'hD000;
  localparam logic [15:0] RECORD_BASE      = 16'h8000;
  localparam logic [15:0] PACE_BASE        = 16'hC000;

  localparam logic [15:0] ID               = TOP_BASE + 16'h000;
  localparam logic [15:0] CTRL             = TOP_BASE + 16'h004;
  localparam logic [15:0] STATUS           = TOP_BASE + 16'h008;
  localparam logic [15:0] TIME             = TOP_BASE + 16'h00C;
  localparam logic [15:0] SWITCH_NAME_HI   = TOP_BASE + 16'h014;
  localparam logic [15:0] SWITCH_NAME_LO   = TOP_BASE + 16'h018;
  localparam logic [15:0] LI_THRESHOLD     = TOP_BASE + 16'h01C;
  localparam logic [15:0] NTF_COUNT        = TOP_BASE + 16'h024;
  localparam logic [15:0] DESC_COUNT       = TOP_BASE + 16'h028;
  localparam logic [15:0] SUPPRESS_COUNT   = TOP_BASE + 16'h02C;

  localparam logic [15:0] PART_STATUS      = 16'h000;
  localparam logic [15:0] LE_THRESH0       = 16'h020;

  localparam logic [31:0] ID_VALUE         = 32'h4650_494E;
  localparam logic [1:0]  OKAY             = 2'b00;

  localparam int          CORE_RESET_MIN   = 8;
  localparam int          AXI_RESET_MIN    = 4;
  localparam int          AXI_TIMEOUT      = 1000;
  localparam int          CLEAR_POLLS      = 200;
  localparam int          RUN_CYCLES       = 400_000;
  localparam int          FAILURES_SHOWN   = 20;

  // Counter registers of a port's block, from LE_COUNT01 to PORT_STATUS
  localparam int          PORT_REGISTERS   = 8;

  // The notification of the descriptor check
  localparam int          EVENT_PORT       = 37;
  localparam int          EVENT_LOGIN      = 9;
  localparam logic [23:0] DESTINATION_ID   = 24'h0A1B2C;
  localparam logic [63:0] ATTACHED_NAME    = 64'h2011_0022_3344_5566;
  localparam logic [31:0] NAME_HI          = 32'h2000_0024;
  localparam logic [31:0] NAME_LO          = 32'hFF00_AA80;
  localparam logic [31:0] THRESHOLD_TIME   = 32'h0000_1234;

  // =========================================================================
  // Clocks and ports
  // =========================================================================

  real           period_ns      = 1.176;

  logic          clk_core       = 1'b0;
  logic          clk_axi        = 1'b0;
  logic          rst_core_n     = 1'b0;
  logic          rst_axi_n      = 1'b0;

  // Data inputs are unknown whenever their valid is low, so that a control
  // path that reads them shows up as unknown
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

  function automatic void stop(string reason);
    $display("RESET FAIL: %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
    if (failures >= FAILURES_SHOWN)
      stop($sformatf("stopped after %0d failures", failures));
  endfunction

  // A run that hangs on unknown handshakes ends here
  initial begin
    repeat (RUN_CYCLES) @(posedge clk_core);
    stop($sformatf("still running after %0d core cycles", RUN_CYCLES));
  end

  // =========================================================================
  // Control outputs known after reset
  // =========================================================================

  bit          judge         = 1'b0;
  int unsigned unknown_edges = 0;

  always @(posedge clk_core) begin
    if (judge) begin
      if ($isunknown({ll_cong_level, els_desc_valid, els_desc_last})) begin
        unknown_edges++;
        if (unknown_edges <= 10)
          fail($sformatf("unknown core output at %0t: ll_cong_level %h els_desc_valid %b els_desc_last %b",
                         $realtime, ll_cong_level, els_desc_valid, els_desc_last));
      end
      if (els_desc_valid === 1'b1 && $isunknown(els_desc_data))
        fail($sformatf("unknown descriptor data at %0t: %h", $realtime, els_desc_data));
    end
  end

  always @(posedge clk_axi) begin
    if (judge) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp})) begin
        unknown_edges++;
        if (unknown_edges <= 10)
          fail($sformatf("unknown AXI output at %0t: ready aw %b w %b ar %b, bvalid %b bresp %b, rvalid %b rresp %b",
                         $realtime, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp));
      end
    end
  end

  // =========================================================================
  // AXI4-Lite master
  // =========================================================================

  // Inputs change at falling edges of clk_core, away from every sampling edge
  task automatic drive_point();
    @(negedge clk_core);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    int unsigned cycles;
    bit          address_done;
    bit          data_done;

    response     = 2'bxx;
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
      if (++cycles > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
    end

    axi_bready = 1'b1;
    cycles     = 0;
    do begin
      @(posedge clk_axi);
      if (++cycles > AXI_TIMEOUT) begin
        fail($sformatf("write to %h never answered", address));
        break;
      end
    end while (axi_bvalid !== 1'b1);
    response = axi_bresp;
    drive_point();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int unsigned cycles;

    data        = 'x;
    response    = 2'bxx;
    drive_point();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    cycles      = 0;
    do begin
      @(posedge clk_axi);
      if (++cycles > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        drive_point();
        axi_arvalid = 1'b0;
        return;
      end
    end while (axi_arready !== 1'b1);
    drive_point();
    axi_arvalid = 1'b0;
    axi_araddr  = 'x;
    axi_rready  = 1'b1;

    cycles = 0;
    do begin
      @(posedge clk_axi);
      if (++cycles > AXI_TIMEOUT) begin
        fail($sformatf("read of %h never answered", address));
        break;
      end
    end while (axi_rvalid !== 1'b1);
    data     = axi_rdata;
    response = axi_rresp;
    drive_point();
    axi_rready = 1'b0;
  endtask

  task automatic write_expect_okay(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;

    axi_write(address, data, response);
    if (response !== OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  // A value that is not exactly the expected one, X included, fails
  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0]  response;

    axi_read(address, data, response);
    if (response !== OKAY || data !== expected)
      fail($sformatf("%s at %h reads %h (response %b), expected %h", name, address, data, response, expected));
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
  // Steps
  // =========================================================================

  // Both resets at their minimum lengths from time 0, no traffic
  task automatic reset_at_minimum();
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_MIN) @(posedge clk_axi);
        @(negedge clk_core);
        rst_axi_n = 1'b1;
      end
    join
    judge = 1'b1;
    $display("NOTE resets released at %0t, outputs judged from here on", $realtime);
  endtask

  task automatic wait_clears();
    logic [31:0] data;
    logic [1:0]  response;
    int unsigned polls;

    polls = 0;
    do begin
      axi_read(STATUS, data, response);
      if (++polls > CLEAR_POLLS) begin
        fail("STATUS.CLEAR_BUSY never fell");
        return;
      end
    end while (data[0] !== 1'b0 && response === OKAY);
    for (int p = 0; p < 4; p++) begin
      polls = 0;
      do begin
        axi_read(part_register(p, PART_STATUS), data, response);
        if (++polls > CLEAR_POLLS) begin
          fail($sformatf("PART_STATUS.CLEAR_BUSY of partition %0d never fell", p));
          return;
        end
      end while (data[0] !== 1'b0 && response === OKAY);
    end
    $display("NOTE clears ended by %0t", $realtime);
  endtask

  // Every counter reads known and zero, the bins with a stride
  task automatic check_counters(int unsigned bin_stride);
    int unsigned reads;

    read_expect(ID,             ID_VALUE, "ID");
    read_expect(CTRL,           32'd0,    "CTRL");
    read_expect(TIME,           32'd1,    "TIME");
    read_expect(NTF_COUNT,      32'd0,    "NTF_COUNT");
    read_expect(DESC_COUNT,     32'd0,    "DESC_COUNT");
    read_expect(SUPPRESS_COUNT, 32'd0,    "SUPPRESS_COUNT");
    reads = 6;

    for (int port = 0; port < 64; port++) begin
      for (int index = 0; index < PORT_REGISTERS; index++) begin
        read_expect(port_register(port, index), 32'd0, $sformatf("port %0d counter register %0d", port, index));
        reads++;
      end
      for (int bin = port % bin_stride; bin < 128; bin += bin_stride) begin
        read_expect(bin_address(port, bin), 32'd0, $sformatf("port %0d bin %0d", port, bin));
        reads++;
      end
    end

    // Cleared tables of the devices that the notification concerns
    for (int login = 0; login < 16; login++) begin
      read_expect(record_address(16 * EVENT_PORT + login, 0), 32'd0, $sformatf("record word 0 of device %0d", 16 * EVENT_PORT + login));
      read_expect(pace_address(16 * EVENT_PORT + login), 32'd0, $sformatf("pacing state of device %0d", 16 * EVENT_PORT + login));
      reads += 2;
    end
    $display("NOTE %0d registers read back after the clears", reads);
  endtask

  // One registered device and one link failure at its threshold
  task automatic one_notification();
    int unsigned device;
    int unsigned partition;
    int unsigned local_port;
    logic [63:0] detecting_name;
    logic [383:0] expected;
    logic [383:0] received;
    int unsigned beats;
    int unsigned descriptors;
    int unsigned cycles;

    device     = 16 * EVENT_PORT + EVENT_LOGIN;
    partition  = EVENT_PORT / 16;
    local_port = EVENT_PORT % 16;

    write_expect_okay(SWITCH_NAME_HI, NAME_HI);
    write_expect_okay(SWITCH_NAME_LO, NAME_LO);
    write_expect_okay(LI_THRESHOLD, THRESHOLD_TIME);
    write_expect_okay(record_address(device, 0), {7'd0, 1'b1, DESTINATION_ID});
    write_expect_okay(record_address(device, 1), ATTACHED_NAME[31:0]);
    write_expect_okay(record_address(device, 2), ATTACHED_NAME[63:32]);
    write_expect_okay(record_address(device, 3), 32'd0);
    write_expect_okay(part_register(partition, LE_THRESH0), 32'd1);
    write_expect_okay(CTRL, 32'd1);

    // Link failure, flag bit 0
    drive_point();
    ll_ev_valid[EVENT_PORT]                 = 1'b1;
    ll_ev_data[24 * EVENT_PORT +: 24]       = {2'd3, 16'd0, 6'b000001};
    drive_point();
    ll_ev_valid[EVENT_PORT]                 = 1'b0;
    ll_ev_data[24 * EVENT_PORT +: 24]       = 'x;

    // Every beat until the output has been idle for a while
    beats       = 0;
    descriptors = 0;
    cycles      = 0;
    received    = '0;
    while (cycles < 3000) begin
      @(posedge clk_core);
      cycles++;
      if (els_desc_valid === 1'b1 && els_desc_ready) begin
        if (beats < 3)
          received[383 - 128 * beats -: 128] = els_desc_data;
        beats++;
        if (els_desc_last === 1'b1) begin
          descriptors++;
          if (descriptors == 1)
            $display("NOTE descriptor of %0d beats at %0t", beats, $realtime);
        end
      end
    end

    detecting_name = {NAME_HI, NAME_LO[31:6], 6'(EVENT_PORT)};
    expected = {8'd0, DESTINATION_ID, 32'h0002_0001, 32'd32, detecting_name, ATTACHED_NAME,
                16'd1, 16'd0, THRESHOLD_TIME, 32'd1, 32'd0, 32'd0};
    if (descriptors != 1 || beats != 3)
      fail($sformatf("%0d descriptors in %0d beats, expected one of three", descriptors, beats));
    else if (received !== expected)
      fail($sformatf("descriptor %h, expected %h", received, expected));

    read_expect(NTF_COUNT,      32'd1, "NTF_COUNT after the notification");
    read_expect(DESC_COUNT,     32'd1, "DESC_COUNT after the notification");
    read_expect(SUPPRESS_COUNT, 32'd0, "SUPPRESS_COUNT after the notification");
    read_expect(port_register(EVENT_PORT, 0), 32'd0, "LE_COUNT01 after the notification left");
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  int unsigned bin_stride = 1;

  initial begin
    void'($value$plusargs("bin_stride=%d", bin_stride));
    if (bin_stride == 0)
      bin_stride = 1;

    reset_at_minimum();
    wait_clears();
    check_counters(bin_stride);
    one_notification();

    $display("NOTE %0d clock edges with an unknown control output", unknown_edges);
    if (failures == 0) begin
      $display("RESET PASS");
    end
    else begin
      stop($sformatf("%0d failures", failures));
    end
    $finish;
  end

endmodule
