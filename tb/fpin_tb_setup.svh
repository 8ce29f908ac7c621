// ---------------------------------------------------------------------------
// fpin_tb_setup.svh  Resets, bring-up, records and descriptor checks
// ---------------------------------------------------------------------------

  // Shadow of the shared record staging register, words 0 to 2
  logic [31:0] staging [3];
  bit          staging_known = 0;

  // Shadow of PACE_INTERVAL
  logic [23:0] pace_interval = 0;

  // =========================================================================
  // Resets
  // =========================================================================

  // The model resets once the pin is low, so that a descriptor completed
  // before the reset is still checked against the old records
  task assert_core_reset();
    drive_point();
    rst_core_n = 1'b0;
    @(posedge clk_core);
    core_model_reset();
  endtask

  task release_core_reset();
    drive_point();
    rst_core_n = 1'b1;
  endtask

  // Core reset held for a number of core cycles
  task pulse_core_reset(int unsigned cycles);
    assert_core_reset();
    repeat (cycles - 1) @(posedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task assert_axi_reset();
    drive_point();
    axi_reset_now();
  endtask

  // The master drops its valids and readies with the reset, as AXI asks
  task axi_reset_now();
    rst_axi_n   = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
  endtask

  // AXI reset held for a number of clk_axi cycles
  task pulse_axi_reset(int unsigned cycles);
    assert_axi_reset();
    repeat (cycles) @(posedge clk_axi);
    rst_axi_n = 1'b1;
  endtask

  // Both pins low together for a number of core cycles, which must be even
  task pulse_both_resets(int unsigned core_cycles_low);
    @(posedge clk_axi);
    rst_core_n = 1'b0;
    axi_reset_now();
    @(posedge clk_core);
    core_model_reset();
    repeat (core_cycles_low - 1) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
  endtask

  // The core reset returns every core register and table of the model to reset
  function void core_model_reset();
    drain_received();
    hist.clear_all();
    congestion.reset_all();
    devices.clear();
    scoreboard.clear_fields();
    scoreboard.restart_order();
    scoreboard.clear_owed();
    forget_raised();
    staging_known = 0;
    pace_interval = 0;
  endfunction

  // =========================================================================
  // Bring-up
  // =========================================================================

  // Wait for the bank and table clears that follow a core reset
  task wait_clears(bit expect_busy);
    logic [31:0] status;
    bit          seen_busy;
    int unsigned polls;

    // The bank clear is the shorter one, so it is looked at first
    reg_read(part_address(seed % 4, PART_STATUS), status);
    if (expect_busy && status[0] !== 1'b1)
      fail($sformatf("PART_STATUS.CLEAR_BUSY of partition %0d was not high after the core reset", seed % 4));

    seen_busy = 0;
    polls     = 0;
    do begin
      reg_read(top_address(TOP_STATUS), status);
      if (status[0])
        seen_busy = 1;
      polls++;
    end while (status[0] && polls < 200);
    if (status[0])
      fail("STATUS.CLEAR_BUSY stays high");
    if (expect_busy && !seen_busy)
      fail("STATUS.CLEAR_BUSY was not seen high after the core reset");

    for (int p = 0; p < 4; p++) begin
      polls = 0;
      do begin
        reg_read(part_address(p, PART_STATUS), status);
        polls++;
      end while (status[0] && polls < 200);
      if (status[0])
        fail($sformatf("PART_STATUS.CLEAR_BUSY of partition %0d stays high", p));
    end
  endtask

  // Reset from power-up: both pins low, released, clears awaited
  task bring_up(int unsigned core_cycles_low = 24);
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    core_model_reset();
    repeat (core_cycles_low) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    judge      = 1'b1;
    core_cycles(12);
    wait_clears(1);
  endtask

  // =========================================================================
  // Programming
  // =========================================================================

  task set_ntf_enable(bit enable);
    reg_write(top_address(TOP_CTRL), {31'd0, enable});
  endtask

  task set_pace_interval(logic [23:0] interval);
    reg_write(top_address(TOP_PACE_INTERVAL), {8'd0, interval});
    pace_interval = interval;
  endtask

  // Descriptor fields with random values
  task program_fields();
    fpin_descriptor::fields_t fields;
    fields.switch_name_hi    = random.next();
    fields.switch_name_lo    = random.next() & 32'hFFFF_FFC0;
    fields.li_threshold_time = random.next();
    fields.event_period      = random.next();
    reg_write(top_address(TOP_SWITCH_NAME_HI), fields.switch_name_hi);
    reg_write(top_address(TOP_SWITCH_NAME_LO), fields.switch_name_lo | (random.next() & 32'h3F));
    reg_write(top_address(TOP_LI_THRESHOLD), fields.li_threshold_time);
    reg_write(top_address(TOP_EVENT_PERIOD), fields.event_period);
    scoreboard.fields = fields;
  endtask

  // Record write through the staging register; words already staged are not written again
  task write_record(int unsigned device, logic [127:0] record);
    for (int w = 0; w < 3; w++)
      if (!staging_known || staging[w] !== record[32 * w +: 32]) begin
        reg_write(record_address(device, w), record[32 * w +: 32]);
        staging[w] = record[32 * w +: 32];
      end
    staging_known = 1;
    reg_write(record_address(device, 3), record[127:96]);
    devices.set_record(device, record);
  endtask

  // Fresh N_Port ID, unique among the records
  function logic [23:0] new_id();
    logic [23:0] id;
    do
      id = 24'(random.next());
    while (devices.known_id(id) || id == 0);
    return id;
  endfunction

  // Record with the given registrations; the port name is shared by the port's devices
  function logic [127:0] make_record(int unsigned device, logic [2:0] classes);
    logic [127:0] record;
    logic [63:0]  port_name;
    port_name     = {32'h5000_0000 | 32'(device >> 4), 32'hA5C3_0000 ^ 32'(device >> 4) * 32'h0101_0101};
    record        = '0;
    record[23:0]  = new_id();
    record[26:24] = classes;
    record[95:32] = port_name;
    return record;
  endfunction

  // =========================================================================
  // Descriptors
  // =========================================================================

  // Check every descriptor the receiver has completed
  function void drain_received();
    descriptor_t descriptor;
    string       problem;
    while (received.size() > 0) begin
      descriptor = received.pop_front();
      problem    = scoreboard.check(descriptor.beat, descriptor.beats);
      if (problem != "")
        fail($sformatf("descriptor at core cycle %0d: %s", descriptor.cycle, problem));
    end
  endfunction

  // Wait until the top has taken a number of notifications in all, has finished
  // their lookups and has sent every descriptor
  task wait_notifications(int unsigned expected, string what, int unsigned limit = 20000);
    logic [31:0]     count;
    logic [31:0]     status;
    longint unsigned start;
    start = fpin_macro_log_pkg::core_cycle;
    do begin
      reg_read(top_address(TOP_NTF_COUNT), count);
      if (count == expected)
        reg_read(top_address(TOP_STATUS), status);
    end while ((count != expected || status[2:1] != 2'b01) && fpin_macro_log_pkg::core_cycle - start < limit);
    if (count != expected)
      fail($sformatf("%s: NTF_COUNT reads %0d after %0d cycles, expected %0d", what, count, limit, expected));
    else if (status[2:1] != 2'b01)
      fail($sformatf("%s: STATUS reads %08h long after the last notification", what, status));
    while (els_desc_valid === 1'b1 && fpin_macro_log_pkg::core_cycle - start < limit + 4000)
      @(posedge clk_core);
    core_cycles(4);
    drain_received();
  endtask

  // Wait until the descriptor output has been idle for a while
  task wait_descriptors_idle(int unsigned quiet_cycles = 64, int unsigned limit = 40000);
    int unsigned quiet;
    int unsigned waited;
    quiet  = 0;
    waited = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk_core);
      waited++;
      if (els_desc_valid === 1'b1)
        quiet = 0;
      else
        quiet++;
      if (waited > limit) begin
        fail("descriptor output never went idle");
        break;
      end
    end
    drain_received();
  endtask

  // =========================================================================
  // Common checks
  // =========================================================================

  task check_port_counters_zero(int unsigned port);
    reg_expect(port_address(port, PORT_LE_COUNT01), 0, $sformatf("port %0d LE_COUNT01", port));
    reg_expect(port_address(port, PORT_LE_COUNT23), 0, $sformatf("port %0d LE_COUNT23", port));
    reg_expect(port_address(port, PORT_LE_COUNT45), 0, $sformatf("port %0d LE_COUNT45", port));
    reg_expect(port_address(port, PORT_CZ_TOTAL), 0, $sformatf("port %0d CZ_TOTAL", port));
    reg_expect(port_address(port, PORT_LAST_PERIOD), 0, $sformatf("port %0d LAST_PERIOD", port));
    reg_expect(port_address(port, PORT_PEER_COUNT), 0, $sformatf("port %0d PEER_COUNT", port));
    reg_expect(port_address(port, PORT_DROP_COUNT), 0, $sformatf("port %0d DROP_COUNT", port));
    reg_expect(port_address(port, PORT_STATUS), 0, $sformatf("port %0d PORT_STATUS", port));
  endtask

  task check_partition_reset_values(int unsigned partition);
    reg_expect(part_address(partition, PART_STATUS), 0, $sformatf("partition %0d PART_STATUS", partition));
    reg_expect(part_address(partition, PART_PERIOD), 0, $sformatf("partition %0d PERIOD", partition));
    reg_expect(part_address(partition, PART_CZ_WARN), 0, $sformatf("partition %0d CZ_WARN", partition));
    reg_expect(part_address(partition, PART_CZ_ALARM), 0, $sformatf("partition %0d CZ_ALARM", partition));
    reg_expect(part_address(partition, PART_CZ_HOLD), 0, $sformatf("partition %0d CZ_HOLD", partition));
    reg_expect(part_address(partition, PART_PEER_BIN), 0, $sformatf("partition %0d PEER_BIN", partition));
    reg_expect(part_address(partition, PART_PEER_THRESH), 0, $sformatf("partition %0d PEER_THRESH", partition));
    for (int t = 0; t < 6; t++)
      reg_expect(part_address(partition, PART_LE_THRESH + 10'(4 * t)), 0,
                 $sformatf("partition %0d LE_THRESH%0d", partition, t));
  endtask

  // Core cycle at the end of the last core reset
  longint unsigned core_release_cycle = 0;


  // Top registers after a core reset; TIME has counted the steps since
  task check_top_reset_values();
    logic [31:0]     data;
    longint unsigned cycles_since_reset;
    reg_expect(top_address(TOP_ID), ID_VALUE, "ID");
    reg_expect(top_address(TOP_CTRL), 0, "CTRL");
    reg_expect(top_address(TOP_PACE_INTERVAL), 0, "PACE_INTERVAL");
    reg_expect(top_address(TOP_SWITCH_NAME_HI), 0, "SWITCH_NAME_HI");
    reg_expect(top_address(TOP_SWITCH_NAME_LO), 0, "SWITCH_NAME_LO");
    reg_expect(top_address(TOP_LI_THRESHOLD), 0, "LI_THRESHOLD_TIME");
    reg_expect(top_address(TOP_EVENT_PERIOD), 0, "EVENT_PERIOD");
    reg_expect(top_address(TOP_NTF_COUNT), 0, "NTF_COUNT");
    reg_expect(top_address(TOP_DESC_COUNT), 0, "DESC_COUNT");
    reg_expect(top_address(TOP_SUPPRESS_COUNT), 0, "SUPPRESS_COUNT");
    reg_read(top_address(TOP_TIME), data);
    cycles_since_reset = fpin_macro_log_pkg::core_cycle - core_release_cycle;
    if (data < 1 || data > 32'(1 + cycles_since_reset / TIME_UNIT_CYCLES + 1))
      fail($sformatf("TIME reads %0d at %0d cycles after the core reset", data, cycles_since_reset));
    reg_read(top_address(TOP_STATUS), data);
    if (data !== 32'h0000_0002)
      fail($sformatf("STATUS reads %08h when idle, expected 00000002", data));
  endtask

  // Histogram bin against the model
  task check_bin(int unsigned port, int unsigned bin);
    logic [31:0] data;
    reg_read(hist_address(port, bin), data);
    if (data !== hist.expected(port, bin))
      fail($sformatf("port %0d bin %0d reads %0d, expected %0d", port, bin, data, hist.expected(port, bin)));
  endtask

  // =========================================================================
  // Link integrity rounds
  // =========================================================================

  // Register a number of logins of a port for link integrity and arm the given
  // types of its partition at a threshold of one
  task arm_link_integrity(int unsigned port, int unsigned count, logic [5:0] types = 6'h3F);
    int unsigned logins [$];
    for (int login = 0; login < 16; login++)
      logins.push_back(login);
    logins.shuffle();
    for (int i = 0; i < int'(count); i++) begin
      int unsigned device;
      device = 16 * port + logins[i];
      if (!devices.registered(device, 2'd0))
        write_record(device, make_record(device, 3'b001 | 3'(random.below(8)) & 3'b110));
    end
    for (int t = 0; t < 6; t++)
      if (types[t])
        reg_write(part_address(port / 16, PART_LE_THRESH + 10'(4 * t)), 1);
  endtask

  // One link error event with the given flags; each registered device gets one
  // descriptor of each flagged type with a count of one
  task link_integrity_round(int unsigned port, logic [5:0] flags, string what);
    int unsigned registered [$];
    int unsigned earlier [16][6];

    registered = devices.devices_of(port, 2'd0);
    foreach (registered[i])
      for (int t = 0; t < 6; t++)
        earlier[i][t] = scoreboard.received[registered[i]][0][t];
    post_event(port, 2'd3, 22'(flags));
    @(posedge clk_core);
    core_cycles(40);
    wait_descriptors_idle(48);
    foreach (registered[i])
      for (int t = 0; t < 6; t++)
        if (scoreboard.received[registered[i]][0][t] - earlier[i][t] != 32'(flags[t]))
          fail($sformatf("%s: device %0d got %0d descriptors of link integrity type %0d, expected %0d",
                         what, registered[i], scoreboard.received[registered[i]][0][t] - earlier[i][t], t, flags[t]));
    if (registered.size() == 0)
      fail($sformatf("%s: no device of port %0d is registered", what, port));
  endtask

  // =========================================================================
  // Reset-time output checks
  // =========================================================================

  int unsigned core_reset_cycles = 0;

  // Descriptors checked as they complete, core-domain outputs judged in every cycle
  task watch_core();
    fork
      forever begin
        @(posedge rst_core_n);
        core_release_cycle = fpin_macro_log_pkg::core_cycle;
      end
      forever begin
        @(posedge clk_core);
        if (received.size() > 0)
          drain_received();
        if (!rst_core_n) begin
          core_reset_cycles++;
          if (core_reset_cycles > 6 && ll_cong_level !== '0)
            fail($sformatf("ll_cong_level is %032h after %0d cycles of core reset", ll_cong_level, core_reset_cycles));
        end
        else begin
          core_reset_cycles = 0;
          if (judge && $isunknown(ll_cong_level))
            fail("ll_cong_level unknown");
        end
      end
    join
  endtask
