// ---------------------------------------------------------------------------
// fpin_test_backpressure.svh  Every port notifying while the ELS path stalls
// ---------------------------------------------------------------------------

  // Stop each partition's periods right after the end that the levels show
  task one_period_end(int unsigned period);
    logic [31:0] levels_before [4];
    for (int p = 0; p < 4; p++)
      levels_before[p] = ll_cong_level[32 * p +: 32];
    for (int p = 0; p < 4; p++)
      reg_write(part_address(p, PART_PERIOD), period);
    for (int p = 0; p < 4; p++) begin
      int unsigned waited;
      waited = 0;
      while (ll_cong_level[32 * p +: 32] === levels_before[p] && waited < 2 * period) begin
        @(posedge clk_core);
        waited++;
      end
      if (ll_cong_level[32 * p +: 32] === levels_before[p])
        fail($sformatf("partition %0d: no level changed within %0d cycles", p, 2 * period));
      reg_write(part_address(p, PART_PERIOD), 0);
    end
  endtask

  // Pacing decisions of the model for everything raised in one phase, all at one
  // time of the time base; sent descriptors stay in the expected counts
  function void pace_phase(logic [23:0] now, int unsigned expected_li [1024][6]);
    for (int d = 0; d < 1024; d++) begin
      int unsigned sent [3][6];
      int unsigned sent_congestion [3];
      for (int t = 0; t < 6; t++) begin
        sent[0][t] = 0;
        repeat (expected_li[d][t])
          sent[0][t] += devices.pace(d, now, pace_interval, 2'd0, 2'd0);
      end
      owe_device(d, now, sent_congestion);
      for (int level = 0; level < 3; level++)
        expected_congestion[d][level] = sent_congestion[level];
      sent[2][0] = 0;
      repeat (expected_peer[d])
        sent[2][0] += devices.pace(d, now, pace_interval, 2'd2, 2'd0);
      expected_peer[d] = sent[2][0];
      for (int t = 0; t < 6; t++)
        expected_li_sent[d][t] = sent[0][t];
    end
  endfunction

  int unsigned expected_li_sent [1024][6];

  task test_backpressure();
    logic [5:0]  flags [64];
    bit          alarm [64];
    bit          peer [64];
    logic [31:0] ntf_before;
    logic [31:0] desc_before;
    logic [31:0] desc_after;
    logic [31:0] suppress_before;
    logic [31:0] suppress_after;
    logic [31:0] data;
    int unsigned raised;
    int unsigned expected_li [1024][6];
    int unsigned total_suppressed;
    logic [23:0] now;

    bring_up();
    program_fields();
    set_pace_interval(0);
    scoreboard.strict_order = 1;
    for (int d = 0; d < 1024; d++) begin
      expected_congestion[d] = '{0, 0, 0};
      expected_peer[d]       = 0;
      for (int t = 0; t < 6; t++)
        expected_li[d][t] = 0;
    end

    // Thresholds and registrations on every port
    for (int p = 0; p < 4; p++) begin
      congestion.cz_warn[p]     = 500;
      congestion.cz_alarm[p]    = 1000;
      congestion.cz_hold[p]     = 2;
      congestion.peer_bin[p]    = 10;
      congestion.peer_thresh[p] = 1;
      reg_write(part_address(p, PART_CZ_WARN), 500);
      reg_write(part_address(p, PART_CZ_ALARM), 1000);
      reg_write(part_address(p, PART_CZ_HOLD), 2);
      reg_write(part_address(p, PART_PEER_BIN), 10);
      reg_write(part_address(p, PART_PEER_THRESH), 1);
      for (int t = 0; t < 6; t++)
        reg_write(part_address(p, PART_LE_THRESH + 10'(4 * t)), 1);
    end
    for (int port = 0; port < 64; port++) begin
      int unsigned count;
      count = random.chance(25) ? 2 : 1;
      for (int i = 0; i < int'(count); i++) begin
        int unsigned device;
        device = 16 * port + 8 * i + random.below(8);
        write_record(device, make_record(device, 3'(1 + random.below(7))));
      end
    end
    set_ntf_enable(1);

    // Phase A: ready low while every port raises link integrity, congestion and peer congestion
    reg_read(top_address(TOP_NTF_COUNT), ntf_before);
    ready_mode = READY_LOW;
    raised     = 0;
    for (int port = 0; port < 64; port++) begin
      int unsigned registered [$];
      do
        flags[port] = 6'(random.next());
      while (flags[port] == 0);
      post_event(port, 2'd3, 22'(flags[port]));
      raised += $countones(flags[port]);
      for (int t = 0; t < 6; t++)
        if (flags[port][t]) begin
          registered = devices.devices_of(port, 2'd0);
          foreach (registered[i])
            expected_li[registered[i]][t]++;
        end
    end
    @(posedge clk_core);
    for (int port = 0; port < 64; port++)
      post_event(port, 2'd2, 22'(1000 + random.below(3000)));
    @(posedge clk_core);
    for (int port = 0; port < 64; port++)
      post_event(port, 2'd0, fpin_binning::value_for_bin(10 + random.below(54), random));
    @(posedge clk_core);
    one_period_end(1000);
    raised_total = 0;
    for (int p = 0; p < 4; p++)
      model_period_end(p);
    raised += raised_total;
    read_time(now);
    pace_phase(now, expected_li);
    core_cycles(200);
    if (scoreboard.total != 0)
      fail("descriptors moved while els_desc_ready was low");
    reg_read(top_address(TOP_STATUS), data);
    if (data[1] !== 1'b0)
      fail($sformatf("STATUS reads %08h with the output FIFO held full", data));
    ready_mode = READY_RANDOM;
    wait_notifications(ntf_before + raised, "phase A");
    ready_mode = READY_HIGH;
    check_congestion_descriptors("phase A");
    for (int d = 0; d < 1024; d++)
      for (int t = 0; t < 6; t++)
        if (scoreboard.received[d][0][t] != expected_li_sent[d][t] || scoreboard.li_value_sum[d][t] != expected_li_sent[d][t])
          fail($sformatf("phase A: device %0d got %0d link integrity descriptors of type %0d counting %0d, expected %0d of 1",
                         d, scoreboard.received[d][0][t], t, scoreboard.li_value_sum[d][t], expected_li_sent[d][t]));
    reg_expect(top_address(TOP_DESC_COUNT), scoreboard.total, "DESC_COUNT after phase A");
    reg_expect(top_address(TOP_SUPPRESS_COUNT), 0, "SUPPRESS_COUNT after phase A");

    // Phase B: a long interval suppresses all but congestion clears
    scoreboard.strict_order = 0;
    set_pace_interval(24'h40_0000);
    reg_read(top_address(TOP_NTF_COUNT), ntf_before);
    reg_read(top_address(TOP_DESC_COUNT), desc_before);
    reg_read(top_address(TOP_SUPPRESS_COUNT), suppress_before);
    scoreboard.clear_accounting();
    for (int d = 0; d < 1024; d++) begin
      expected_congestion[d] = '{0, 0, 0};
      expected_peer[d]       = 0;
      for (int t = 0; t < 6; t++)
        expected_li[d][t] = 0;
    end
    ready_mode = READY_LOW;
    raised     = 0;
    for (int port = 0; port < 64; port++) begin
      int unsigned registered [$];
      flags[port] = ~flags[port];
      alarm[port] = random.chance(50);
      peer[port]  = random.chance(50);
      if (flags[port] != 0)
        post_event(port, 2'd3, 22'(flags[port]));
      raised += $countones(flags[port]);
      registered = devices.devices_of(port, 2'd0);
      foreach (registered[i])
        for (int t = 0; t < 6; t++)
          expected_li[registered[i]][t] += flags[port][t];
    end
    @(posedge clk_core);
    for (int port = 0; port < 64; port++)
      if (alarm[port])
        post_event(port, 2'd2, 22'(1000 + random.below(3000)));
    @(posedge clk_core);
    for (int port = 0; port < 64; port++)
      if (peer[port])
        post_event(port, 2'd0, fpin_binning::value_for_bin(10 + random.below(54), random));
    @(posedge clk_core);
    one_period_end(1000);
    raised_total = 0;
    for (int p = 0; p < 4; p++)
      model_period_end(p);
    raised += raised_total;

    // Within the interval only congestion clears are sent
    read_time(now);
    pace_phase(now, expected_li);
    core_cycles(200);
    if (scoreboard.total != 0)
      fail("phase B: descriptors moved while els_desc_ready was low");
    ready_mode = READY_RANDOM;
    wait_notifications(ntf_before + raised, "phase B");
    ready_mode = READY_HIGH;

    reg_read(top_address(TOP_DESC_COUNT), desc_after);
    reg_read(top_address(TOP_SUPPRESS_COUNT), suppress_after);
    check_congestion_descriptors("phase B");
    if (desc_after - desc_before != scoreboard.total)
      fail($sformatf("phase B: DESC_COUNT rose by %0d, %0d descriptors received", desc_after - desc_before, scoreboard.total));
    total_suppressed = 0;
    for (int d = 0; d < 1024; d++) begin
      total_suppressed += devices.pace_count[d];
      for (int t = 0; t < 6; t++)
        if (scoreboard.received[d][0][t] != expected_li_sent[d][t])
          fail($sformatf("phase B: device %0d got %0d link integrity descriptors of type %0d, expected %0d",
                         d, scoreboard.received[d][0][t], t, expected_li_sent[d][t]));
      if (devices.records[d][26:24] != 0) begin
        reg_read(pace_address(d), data);
        if (data[31:24] !== devices.pace_count[d] || data[23:0] == 0)
          fail($sformatf("phase B: device %0d pacing entry %08h, expected suppressed count %0d and a time",
                         d, data, devices.pace_count[d]));
      end
    end
    if (suppress_after - suppress_before != total_suppressed)
      fail($sformatf("phase B: SUPPRESS_COUNT rose by %0d, expected %0d", suppress_after - suppress_before, total_suppressed));

    // Unregistered devices of busy ports keep empty entries
    for (int i = 0; i < 16; i++) begin
      int unsigned device;
      device = random.below(1024);
      if (devices.records[device][26:24] == 0)
        reg_expect(pace_address(device), 0, $sformatf("pacing entry of unregistered device %0d", device));
    end
  endtask
