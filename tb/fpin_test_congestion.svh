// ---------------------------------------------------------------------------
// fpin_test_congestion.svh  Measurement periods, levels and peer congestion
// ---------------------------------------------------------------------------

  int unsigned expected_congestion [1024][3];
  int unsigned expected_peer       [1024];

  task wait_until_cycle(longint unsigned cycle, string what);
    if (fpin_macro_log_pkg::core_cycle > cycle)
      fail($sformatf("bench behind its schedule at %s by %0d cycles", what, fpin_macro_log_pkg::core_cycle - cycle));
    while (fpin_macro_log_pkg::core_cycle < cycle)
      @(posedge clk_core);
  endtask

  // Notifications raised by the model's period ends
  int unsigned raised_total = 0;

  // Congestion levels raised for each device and not yet owed by the scoreboard
  logic [1:0] raised_level [1024][$];

  // Model of one period end on every port of a partition
  function void model_period_end(int unsigned partition);
    for (int port = 16 * partition; port < 16 * partition + 16; port++) begin
      fpin_congestion_model::period_end_t result;
      int unsigned registered [$];
      result = congestion.period_end(port);
      if (result.congestion) begin
        raised_total++;
        registered = devices.devices_of(port, 2'd1);
        foreach (registered[i]) begin
          expected_congestion[registered[i]][(result.level > 2) ? 2 : result.level]++;
          raised_level[registered[i]].push_back(result.level);
        end
      end
      if (result.peer) begin
        raised_total++;
        registered = devices.devices_of(port, 2'd2);
        foreach (registered[i])
          expected_peer[registered[i]]++;
      end
    end
  endfunction

  // Raised levels of one device that pacing at time now lets through, owed by
  // the scoreboard and counted by level (2 for 2 and 3)
  function void owe_device(int unsigned device, logic [23:0] now, output int unsigned sent [3]);
    sent = '{0, 0, 0};
    for (int i = 0; i < raised_level[device].size(); i++)
      if (devices.pace(device, now, pace_interval, 2'd1, raised_level[device][i])) begin
        sent[(raised_level[device][i] > 2) ? 2 : raised_level[device][i]]++;
        scoreboard.owe_congestion(device, raised_level[device][i]);
      end
    raised_level[device].delete();
  endfunction

  function void owe_raised(logic [23:0] now);
    int unsigned sent [3];
    for (int d = 0; d < 1024; d++)
      if (raised_level[d].size() > 0)
        owe_device(d, now, sent);
  endfunction

  function void forget_raised();
    for (int d = 0; d < 1024; d++)
      raised_level[d].delete();
  endfunction

  task check_congestion_descriptors(string what);
    for (int d = 0; d < 1024; d++) begin
      for (int level = 0; level < 3; level++)
        if (scoreboard.received[d][1][level] != expected_congestion[d][level])
          fail($sformatf("%s: device %0d got %0d congestion descriptors of level %0d, expected %0d",
                         what, d, scoreboard.received[d][1][level], level, expected_congestion[d][level]));
      if (scoreboard.received[d][2][0] != expected_peer[d])
        fail($sformatf("%s: device %0d got %0d peer congestion descriptors, expected %0d",
                       what, d, scoreboard.received[d][2][0], expected_peer[d]));
    end
  endtask

  // Samples of one period for one port: a credit-zero total and a latency count
  sample_t period_list [$];

  task period_samples(int unsigned port, bit active);
    int unsigned partition;
    int unsigned choice;
    longint unsigned target;
    int unsigned peer_samples;

    partition = port / 16;
    choice    = random.below(10);
    if (!active)
      return;
    if (choice < 4)
      target = 0;
    else if (choice < 6)
      target = 1 + random.below(congestion.cz_warn[partition] - 1);
    else if (choice < 8)
      target = congestion.cz_warn[partition] + random.below(congestion.cz_alarm[partition] - congestion.cz_warn[partition]);
    else
      target = congestion.cz_alarm[partition] + random.below(3 * congestion.cz_alarm[partition]);
    while (target > 0) begin
      sample_t sample;
      longint unsigned part;
      part = (target > 600) ? 1 + random.below(32'(target)) : target;
      sample.port  = port;
      sample.kind  = 2'd2;
      sample.value = 22'(part);
      period_list.push_back(sample);
      target -= part;
    end

    peer_samples = random.below(congestion.peer_thresh[partition] + 3);
    repeat (peer_samples) begin
      sample_t sample;
      sample.port  = port;
      sample.kind  = 2'd0;
      sample.value = fpin_binning::value_for_bin(congestion.peer_bin[partition] + random.below(64 - congestion.peer_bin[partition]), random);
      period_list.push_back(sample);
    end
    repeat (random.below(3)) begin
      sample_t sample;
      sample.port  = port;
      sample.kind  = 2'd0;
      sample.value = fpin_binning::value_for_bin(random.below(congestion.peer_bin[partition]), random);
      period_list.push_back(sample);
    end
  endtask

  // Spread samples over a window: one per port and cycle, and at most one per
  // lane and cycle so that no queue can fill
  task spread_samples(sample_t samples[$], int unsigned cycles);
    samples.shuffle();
    for (int cycle = 0; cycle < int'(cycles) && samples.size() > 0; cycle++) begin
      logic [63:0] used;
      logic [15:0] lane_used;
      used      = '0;
      lane_used = '0;
      for (int k = 0; k < samples.size(); k++) begin
        int unsigned lane;
        lane = 4 * (samples[k].port / 16) + ((samples[k].kind == 0) ? samples[k].port % 2 : samples[k].kind + 1);
        if (!used[samples[k].port] && !lane_used[lane]) begin
          used[samples[k].port] = 1'b1;
          lane_used[lane]       = 1'b1;
          post_event(samples[k].port, samples[k].kind, samples[k].value);
          samples.delete(k);
          k--;
        end
      end
      @(posedge clk_core);
    end
    if (samples.size() > 0)
      fail("bench could not place every sample of the period");
  endtask

  // Congestion, peer congestion or both, sometimes with link integrity
  function logic [2:0] congestion_classes();
    logic [2:0] classes;
    case (random.below(3))
      0:       classes = 3'b010;
      1:       classes = 3'b100;
      default: classes = 3'b110;
    endcase
    return classes | 3'(random.chance(30));
  endfunction

  // A device of the port registered for congestion alone, at its first free login
  task register_congestion(int unsigned port);
    for (int login = 0; login < 16; login++)
      if (devices.records[16 * port + login][26:24] == 0) begin
        write_record(16 * port + login, make_record(16 * port + login, 3'b010));
        return;
      end
    fail($sformatf("port %0d has no free login for a congestion device", port));
  endtask

  // Period ends of 16 cycles on a partition that gets no samples: the first
  // takes what its period holds, the second clears every level and run, and
  // later ones raise nothing. The model's two ends are owed before PERIOD is
  // written.
  task clear_partition(int unsigned partition, logic [31:0] ntf_before, string what);
    model_period_end(partition);
    model_period_end(partition);
    owe_raised(0);
    reg_write(part_address(partition, PART_PERIOD), 16);
    core_cycles(64);
    reg_write(part_address(partition, PART_PERIOD), 0);
    wait_notifications(ntf_before + raised_total, what, 4000);
  endtask

  // Periods of a given length on the port's partition with a credit-zero
  // sample in every cycle from 16 cycles before the first period to 16 after
  // the last. Both PERIOD writes carry address and data together, so they take
  // the same time to act, and PERIOD 0 follows the last period end by half a
  // period, so that this time cannot move an end across it. A period must be
  // long enough for each notification to leave before the next end, because a
  // raise while the notification waits merges with it.
  task held_alarm(int unsigned port, int unsigned periods, int unsigned length);
    int unsigned     order;
    longint unsigned start;
    order       = axi_order;
    axi_order   = 0;
    traffic_run = 1;
    start       = fpin_macro_log_pkg::core_cycle + 16;
    fork
      while (traffic_run) begin
        post_event(port, 2'd2, 22'h3F_FFFF);
        @(posedge clk_core);
      end
      begin
        wait_until_cycle(start, "held alarm PERIOD");
        reg_write(part_address(port / 16, PART_PERIOD), length);
        wait_until_cycle(start + longint'(length) * periods + length / 2, "held alarm PERIOD 0");
        reg_write(part_address(port / 16, PART_PERIOD), 0);
        core_cycles(16);
        traffic_run = 0;
      end

      // Each model period end is owed half a period ahead of the design's
      for (int k = 0; k < int'(periods); k++) begin
        wait_until_cycle(start + longint'(length) * k + length / 2, "held alarm period levels");
        model_period_end(port / 16);
        owe_raised(0);
      end
    join
    axi_order = order;
  endtask

  task test_congestion();
    int unsigned     period;
    longint unsigned end_seen [4];
    longint unsigned reference;
    longint unsigned start;
    int unsigned     periods;
    logic [31:0]     ntf_before;
    logic [31:0]     data;
    int unsigned     saturating_port;
    int unsigned     lead;
    int unsigned     registered [$];

    bring_up();
    program_fields();
    set_pace_interval(0);
    scoreboard.strict_order = 1;
    for (int d = 0; d < 1024; d++) begin
      expected_congestion[d] = '{0, 0, 0};
      expected_peer[d]       = 0;
    end

    // Thresholds per partition; the hold differs, 0 included
    for (int p = 0; p < 4; p++) begin
      logic [7:0] holds [4];
      holds = '{8'd0, 8'd2, 8'd3, 8'd1};
      congestion.cz_warn[p]     = 24'(1500 + random.below(1500));
      congestion.cz_alarm[p]    = congestion.cz_warn[p] + 24'(1000 + random.below(3000));
      congestion.cz_hold[p]     = holds[p];
      congestion.peer_bin[p]    = 6'(12 + random.below(30));
      congestion.peer_thresh[p] = 16'(2 + random.below(3));
      reg_write(part_address(p, PART_CZ_WARN), congestion.cz_warn[p]);
      reg_write(part_address(p, PART_CZ_ALARM), congestion.cz_alarm[p]);
      reg_write(part_address(p, PART_CZ_HOLD), congestion.cz_hold[p]);
      reg_write(part_address(p, PART_PEER_BIN), congestion.peer_bin[p]);
      reg_write(part_address(p, PART_PEER_THRESH), congestion.peer_thresh[p]);
    end

    // Registrations: congestion, peer congestion or both
    for (int port = 0; port < 64; port++)
      if (random.chance(35) || port % 16 == 0)
        for (int i = 0; i < 1 + random.below(2); i++) begin
          int unsigned device;
          device = 16 * port + random.below(16);
          write_record(device, make_record(device, congestion_classes()));
        end

    // Port 0 notifies congestion, so that its warning at the first period end has a descriptor
    registered = devices.devices_of(0, 2'd1);
    if (registered.size() == 0)
      register_congestion(0);
    set_ntf_enable(1);
    reg_read(top_address(TOP_NTF_COUNT), ntf_before);

    // Period ends found from the level of port 0 of each partition
    period = 2000 + random.below(100);
    start  = fpin_macro_log_pkg::core_cycle;
    for (int p = 0; p < 4; p++)
      reg_write(part_address(p, PART_PERIOD), period);

    // First period: one credit-zero sample on every port and every total read
    // back. Port 0 of each partition gets the warning threshold and the others
    // less, so that only those four raise a notification at the first end.
    // Each total is a single add from zero, because two adds through a wrong
    // input bit of the adder can cancel.
    period_list.delete();
    for (int port = 0; port < 64; port++) begin
      sample_t sample;
      sample.port  = port;
      sample.kind  = 2'd2;
      sample.value = (port % 16 == 0) ? 22'(congestion.cz_warn[port / 16])
                                      : 22'(1 + random.below(congestion.cz_warn[port / 16] - 1));
      period_list.push_back(sample);
    end
    spread_samples(period_list, 32);
    core_cycles(40);
    for (int port = 0; port < 64; port++)
      reg_expect(port_address(port, PORT_CZ_TOTAL), congestion.total[port], $sformatf("first period port %0d CZ_TOTAL", port));
    if (fpin_macro_log_pkg::core_cycle + 100 > start + period)
      fail($sformatf("bench behind its schedule after the first totals: core cycle %0d, first period end near %0d",
                     fpin_macro_log_pkg::core_cycle, start + period));

    // The model's levels are owed before the design can send a descriptor.
    // Nothing is paced with PACE_INTERVAL 0.
    raised_total = 0;
    for (int p = 0; p < 4; p++)
      model_period_end(p);
    owe_raised(0);
    for (int p = 0; p < 4; p++)
      end_seen[p] = 0;
    begin
      int unsigned waited;
      waited = 0;
      while ((end_seen[0] == 0 || end_seen[1] == 0 || end_seen[2] == 0 || end_seen[3] == 0) && waited < 3 * period) begin
        @(posedge clk_core);
        waited++;
        for (int p = 0; p < 4; p++)
          if (end_seen[p] == 0 && ll_cong_level[32 * p +: 2] != 0)
            end_seen[p] = fpin_macro_log_pkg::core_cycle;
      end
    end
    reference = 0;
    for (int p = 0; p < 4; p++) begin
      if (end_seen[p] == 0) begin
        fail($sformatf("partition %0d: no period end within %0d cycles of PERIOD %0d", p, 3 * period, period));
        return;
      end
      if (end_seen[p] > reference)
        reference = end_seen[p];
    end
    lead = 32;
    for (int p = 0; p < 4; p++) begin
      note($sformatf("partition %0d ends its periods %0d cycles before the last partition", p, reference - end_seen[p]));
      if (reference - end_seen[p] + 32 > lead)
        lead = 32'(reference - end_seen[p] + 32);
    end

    // Periods with random totals and latency counts
    periods = 6;
    void'($value$plusargs("periods=%d", periods));
    for (int k = 0; k < int'(periods); k++) begin
      longint unsigned base;
      int unsigned     probe;
      base = reference + longint'(k) * period;

      // Levels and descriptors of the period that just ended
      wait_until_cycle(base + 30, "level check");
      for (int port = 0; port < 64; port++)
        if (ll_cong_level[2 * port +: 2] !== congestion.level[port])
          fail($sformatf("period %0d: ll_cong_level of port %0d is %0d, expected %0d", k, port,
                         ll_cong_level[2 * port +: 2], congestion.level[port]));
      wait_notifications(ntf_before + raised_total, $sformatf("period %0d", k), period / 2 - 300);
      check_congestion_descriptors($sformatf("period %0d", k));
      for (int p = 0; p < 4; p++) begin
        probe = 16 * p + random.below(16);
        reg_expect(port_address(probe, PORT_LAST_PERIOD), congestion.last_period[probe], $sformatf("period %0d port %0d LAST_PERIOD", k, probe));
        reg_expect(port_address(probe, PORT_STATUS), congestion.port_status(probe), $sformatf("period %0d port %0d PORT_STATUS", k, probe));
      end

      // Samples of the next period, away from its ends
      wait_until_cycle(base + period / 2, "samples");
      period_list.delete();
      for (int port = 0; port < 64; port++)
        period_samples(port, (port + k) % 4 == 0 || random.chance(5));
      spread_samples(period_list, period / 4);

      wait_until_cycle(base + 3 * period / 4 + 40, "totals");
      for (int p = 0; p < 4; p++) begin
        probe = 16 * p + random.below(16);
        reg_expect(port_address(probe, PORT_CZ_TOTAL), congestion.total[probe], $sformatf("period %0d port %0d CZ_TOTAL", k, probe));
        reg_expect(port_address(probe, PORT_PEER_COUNT), congestion.peer_count[probe], $sformatf("period %0d port %0d PEER_COUNT", k, probe));
      end

      // Levels of the period, owed before the first partition ends it
      wait_until_cycle(base + period - lead, "period levels");
      for (int p = 0; p < 4; p++)
        model_period_end(p);
      owe_raised(0);
    end
    wait_until_cycle(reference + longint'(periods) * period + 30, "last level check");
    for (int port = 0; port < 64; port++)
      if (ll_cong_level[2 * port +: 2] !== congestion.level[port])
        fail($sformatf("last period: ll_cong_level of port %0d is %0d, expected %0d", port,
                       ll_cong_level[2 * port +: 2], congestion.level[port]));
    wait_notifications(ntf_before + raised_total, "last period", period / 2);
    check_congestion_descriptors("last period");

    // PERIOD 0 stops the periods: the total keeps growing and the level holds
    for (int p = 0; p < 4; p++)
      reg_write(part_address(p, PART_PERIOD), 0);
    if (fpin_macro_log_pkg::core_cycle + lead > reference + longint'(periods + 1) * period)
      fail($sformatf("bench behind its schedule at PERIOD 0: core cycle %0d, next period end near %0d",
                     fpin_macro_log_pkg::core_cycle, reference + longint'(periods + 1) * period));
    for (int i = 0; i < 5; i++) begin
      post_event(5, 2'd2, 22'h3F_FFFF);
      @(posedge clk_core);
    end

    // Alarm run and credit-zero total saturate under a credit-zero sample in
    // every cycle, from a cleared partition, with a device of the port
    // registered for congestion. Its descriptors give levels 0, 2 and 3.
    saturating_port = 48 + random.below(16);
    registered      = devices.devices_of(saturating_port, 2'd1);
    if (registered.size() == 0)
      register_congestion(saturating_port);
    clear_partition(3, ntf_before, "partition 3 cleared");
    congestion.cz_alarm[3] = 100;
    congestion.cz_hold[3]  = 200;
    reg_write(part_address(3, PART_CZ_ALARM), 100);
    reg_write(part_address(3, PART_CZ_HOLD), 200);
    held_alarm(saturating_port, 262, 32);
    reg_read(port_address(saturating_port, PORT_STATUS), data);
    if (data[1:0] !== 2'd3 || data[23:16] !== 8'hFF)
      fail($sformatf("port %0d after 262 alarm periods: level %0d run %0d, expected 3 and 255",
                     saturating_port, data[1:0], data[23:16]));
    reg_read(port_address(saturating_port, PORT_LAST_PERIOD), data);
    if (data !== 32'h0000_FFFF)
      fail($sformatf("port %0d LAST_PERIOD reads %08h with a saturated total", saturating_port, data));
    if (ll_cong_level[2 * saturating_port +: 2] !== 2'd3)
      fail($sformatf("port %0d ll_cong_level is %0d in a held alarm", saturating_port, ll_cong_level[2 * saturating_port +: 2]));
    wait_notifications(ntf_before + raised_total, "held alarm", 4000);
    clear_partition(3, ntf_before, "held alarm cleared");
    check_congestion_descriptors("held alarm");

    for (int port = 0; port < 64; port++)
      if (ll_cong_level[2 * port +: 2] !== congestion.level[port])
        fail($sformatf("PERIOD 0: ll_cong_level of port %0d changed to %0d", port, ll_cong_level[2 * port +: 2]));
    reg_expect(port_address(5, PORT_CZ_TOTAL), congestion.total[5], "CZ_TOTAL saturating with PERIOD 0");
    wait_descriptors_idle();

    // Every severity code checked
    note($sformatf("congestion descriptors checked at levels 0 to 3: %0d, %0d, %0d, %0d", scoreboard.severity_checked[0],
                   scoreboard.severity_checked[1], scoreboard.severity_checked[2], scoreboard.severity_checked[3]));
    for (int level = 0; level < 4; level++)
      if (scoreboard.severity_checked[level] == 0)
        fail($sformatf("no congestion descriptor of level %0d was checked", level));
  endtask
