// ---------------------------------------------------------------------------
// fpin_test_notify.svh  Link integrity notifications and their counts
// ---------------------------------------------------------------------------

  // Link integrity counts reported to one device of a port, by type
  function longint unsigned reported_sum(int unsigned port, int unsigned type_index);
    int unsigned registered [$];
    registered = devices.devices_of(port, 2'd0);
    if (registered.size() == 0)
      return 0;
    return scoreboard.li_value_sum[registered[0]][type_index];
  endfunction

  // Every registered device of a port saw the same counts
  task check_same_counts(int unsigned port, string what);
    int unsigned registered [$];
    registered = devices.devices_of(port, 2'd0);
    foreach (registered[i])
      for (int t = 0; t < 6; t++)
        if (scoreboard.li_value_sum[registered[i]][t] != scoreboard.li_value_sum[registered[0]][t] ||
            scoreboard.received[registered[i]][0][t] != scoreboard.received[registered[0]][0][t])
          fail($sformatf("%s: devices %0d and %0d of port %0d got different type %0d counts", what,
                         registered[0], registered[i], port, t));
  endtask

  // Reported counts plus what the counters hold add up to every error sent
  task check_error_totals(int unsigned port, string what);
    logic [31:0] pair [3];
    reg_read(port_address(port, PORT_LE_COUNT01), pair[0]);
    reg_read(port_address(port, PORT_LE_COUNT23), pair[1]);
    reg_read(port_address(port, PORT_LE_COUNT45), pair[2]);
    for (int t = 0; t < 6; t++) begin
      logic [15:0]     held;
      longint unsigned reported;
      held     = pair[t / 2][16 * (t % 2) +: 16];
      reported = reported_sum(port, t);
      if (reported + held != link_errors[port][t])
        fail($sformatf("%s: port %0d type %0d: %0d reported and %0d held of %0d errors", what, port, t,
                       reported, held, link_errors[port][t]));
    end
    check_same_counts(port, what);
  endtask

  task set_le_thresh(int unsigned partition, int unsigned type_index, logic [15:0] threshold);
    reg_write(part_address(partition, PART_LE_THRESH + 10'(4 * type_index)), {16'd0, threshold});
  endtask

  task register_link_integrity(int unsigned port, int unsigned count);
    int unsigned logins [$];
    for (int login = 0; login < 16; login++)
      logins.push_back(login);
    logins.shuffle();
    for (int i = 0; i < int'(count); i++)
      if (!devices.registered(16 * port + logins[i], 2'd0))
        write_record(16 * port + logins[i], make_record(16 * port + logins[i], 3'b001));
  endtask

  function int unsigned descriptor_count(int unsigned port);
    int unsigned registered [$];
    int unsigned sum;
    registered = devices.devices_of(port, 2'd0);
    sum = 0;
    foreach (registered[i])
      sum += scoreboard.device_total(registered[i]);
    return sum;
  endfunction

  // =========================================================================
  // Test
  // =========================================================================

  task test_notify();
    int unsigned ports [4];
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] data;

    bring_up();
    program_fields();
    set_pace_interval(0);
    scoreboard.strict_order = 1;
    for (int p = 0; p < 4; p++) begin
      ports[p] = 16 * p + random.below(16);
      register_link_integrity(ports[p], 1 + random.below(4));
    end
    set_ntf_enable(1);

    // Three types at threshold in one event: three notifications, three descriptors per device
    for (int round = 0; round < 2; round++) begin
      int unsigned      port;
      int unsigned      types [$];
      logic [5:0]       flags;
      logic [15:0]      threshold;
      int unsigned      registered [$];
      int unsigned      earlier [16][6];

      port = ports[round];
      for (int t = 0; t < 6; t++)
        types.push_back(t);
      types.shuffle();
      flags = '0;
      for (int i = 0; i < 3; i++)
        flags[types[i]] = 1'b1;
      threshold = 3 + random.below(7);
      for (int t = 0; t < 6; t++)
        set_le_thresh(port / 16, t, flags[t] ? threshold : 16'd0);
      registered = devices.devices_of(port, 2'd0);
      foreach (registered[i])
        for (int t = 0; t < 6; t++)
          earlier[i][t] = scoreboard.received[registered[i]][0][t];

      repeat (threshold - 1) begin
        post_event(port, 2'd3, 22'(flags));
        @(posedge clk_core);
      end
      core_cycles(60);
      if (received.size() != 0 || els_desc_valid === 1'b1)
        fail($sformatf("port %0d: descriptor below the threshold of %0d", port, threshold));
      check_error_totals(port, "threshold minus one");
      reg_read(top_address(TOP_NTF_COUNT), count_before);

      if (round == 1)
        ready_mode = READY_LOW;
      post_event(port, 2'd3, 22'(flags));
      @(posedge clk_core);
      if (round == 1) begin
        core_cycles(220);
        ready_mode = READY_HIGH;
      end
      wait_descriptors_idle();
      reg_read(top_address(TOP_NTF_COUNT), count_after);
      if (count_after - count_before != 3)
        fail($sformatf("port %0d: %0d notifications taken for three types at threshold, expected 3",
                       port, count_after - count_before));
      foreach (registered[i])
        for (int t = 0; t < 6; t++) begin
          int unsigned got;
          got = scoreboard.received[registered[i]][0][t] - earlier[i][t];
          if (got != 32'(flags[t]))
            fail($sformatf("port %0d device %0d: %0d descriptors of type %0d, expected %0d", port, registered[i], got, t, flags[t]));
        end
      check_error_totals(port, "three types at threshold");
    end

    // 200 errors against a threshold of 100 with the ELS path held
    begin
      int unsigned port;
      logic [5:0]  flags;
      port  = ports[2];
      flags = 6'(1 << random.below(6)) | 6'(1 << random.below(6));
      for (int t = 0; t < 6; t++)
        set_le_thresh(port / 16, t, 100);
      ready_mode = READY_LOW;
      for (int i = 0; i < 200; i++) begin
        post_event(port, 2'd3, 22'(flags));
        @(posedge clk_core);
        if (random.chance(10))
          @(posedge clk_core);
      end
      core_cycles(200);
      ready_mode = READY_RANDOM;
      wait_descriptors_idle();
      ready_mode = READY_HIGH;
      check_error_totals(port, "200 errors with the ELS path held");
      for (int t = 0; t < 6; t++) begin
        int unsigned registered [$];
        registered = devices.devices_of(port, 2'd0);
        if (flags[t] && reported_sum(port, t) < 100)
          fail($sformatf("port %0d type %0d: only %0d of 200 errors reported at a threshold of 100", port, t, reported_sum(port, t)));
        foreach (registered[i])
          if (scoreboard.received[registered[i]][0][t] > 0 && scoreboard.li_value_min[registered[i]][t] < 100)
            fail($sformatf("port %0d type %0d: a notification reported %0d errors, below the threshold of 100",
                           port, t, scoreboard.li_value_min[registered[i]][t]));
      end
    end

    // Errors while processing is disabled wait, and nothing is lost
    begin
      int unsigned port;
      port = ports[3];
      for (int t = 0; t < 6; t++)
        set_le_thresh(port / 16, t, 7 + t);
      set_ntf_enable(0);
      reg_read(top_address(TOP_NTF_COUNT), count_before);
      for (int i = 0; i < 150; i++) begin
        post_event(port, 2'd3, 22'(random.below(64)));
        post_event(ports[0], 2'd3, 22'(random.below(64)));
        @(posedge clk_core);
      end
      core_cycles(100);
      reg_read(top_address(TOP_NTF_COUNT), count_after);
      if (count_after != count_before)
        fail($sformatf("%0d notifications taken while CTRL.NTF_ENABLE was 0", count_after - count_before));
      if (received.size() != 0)
        fail("descriptor sent while CTRL.NTF_ENABLE was 0");
      for (int t = 0; t < 6; t++)
        set_le_thresh(ports[0] / 16, t, 5);
      set_ntf_enable(1);
      wait_descriptors_idle();
      check_error_totals(port, "errors while processing was disabled");
      check_error_totals(ports[0], "errors while processing was disabled");
    end

    // A threshold of 0 raises nothing; a threshold at or below the count raises at once
    begin
      int unsigned port;
      int unsigned earlier;
      port = ports[1];
      for (int t = 0; t < 6; t++)
        set_le_thresh(port / 16, t, 0);
      earlier = descriptor_count(port);
      for (int i = 0; i < 40; i++) begin
        post_event(port, 2'd3, 22'(6'b010010));
        @(posedge clk_core);
      end
      core_cycles(100);
      if (descriptor_count(port) != earlier)
        fail($sformatf("port %0d: descriptors with LE_THRESH at 0", port));
      check_error_totals(port, "threshold 0");
      set_le_thresh(port / 16, 1, 16'(link_errors[port][1] - reported_sum(port, 1)));
      set_le_thresh(port / 16, 4, 16'(link_errors[port][4] - reported_sum(port, 4) - 3));
      wait_descriptors_idle();
      check_error_totals(port, "threshold lowered under the count");
    end

    // Errors on every port and type at random, thresholds random
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 6; t++)
        set_le_thresh(p, t, 1 + random.below(12));
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 600; i++) begin
      for (int p = 0; p < 4; p++)
        if (random.chance(60))
          post_event(ports[p], 2'd3, 22'(random.next()));
      @(posedge clk_core);
    end
    wait_descriptors_idle();
    ready_mode = READY_HIGH;
    for (int p = 0; p < 4; p++)
      check_error_totals(ports[p], "random errors");
    reg_read(top_address(TOP_DESC_COUNT), data);
    if (data !== scoreboard.total)
      fail($sformatf("DESC_COUNT reads %0d, %0d descriptors received", data, scoreboard.total));
    reg_expect(top_address(TOP_SUPPRESS_COUNT), 0, "SUPPRESS_COUNT with no pacing");
    reg_read(top_address(TOP_STATUS), data);
    if (data !== 32'h2)
      fail($sformatf("STATUS reads %08h when idle", data));

    // Scan and saturation, from a fresh reset with one device on every port
    register_every_port();
    notification_scan_bound();
    link_counter_saturation();
  endtask

  // =========================================================================
  // Scan under continuous errors
  // =========================================================================

  // One error of every type on every port in each of a number of cycles
  task error_stream(int unsigned cycles);
    repeat (cycles) begin
      drive_point();
      for (int port = 0; port < 64; port++)
        post_event_now(port, 2'd3, 22'h3F);
      @(posedge clk_core);
    end
    core_cycles(8);
  endtask

  // Core reset, then one device registered for link integrity on every port.
  // The devices share a port name, so only word 0 of the staging register
  // changes from one to the next.
  task register_every_port();
    logic [63:0] port_name;
    pulse_core_reset(CORE_RESET_MIN);
    core_cycles(12);
    wait_clears(1);
    scoreboard.clear_accounting();
    clear_offered();
    program_fields();
    port_name = {random.next(), random.next()};
    for (int port = 0; port < 64; port++) begin
      int unsigned  device;
      logic [127:0] record;
      device         = 16 * port + random.below(16);
      record         = make_record(device, 3'b001);
      record[95:32]  = port_name;
      record[127:96] = '0;
      write_record(device, record);
    end
  endtask

  // With every link integrity bit of a partition set, a bit is sent before at
  // most 6 x 16 - 1 others. A bit is set again within two cycles of leaving,
  // in which at most two others can leave.
  task notification_scan_bound();
    localparam int unsigned SCAN_BOUND = 6 * 16 - 1 + 2;
    int          last_seen [4][16][6];
    int unsigned sent [4];
    int unsigned longest;
    int unsigned stream_cycles;

    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 6; t++)
        set_le_thresh(p, t, 1);
    scoreboard.arrivals.delete();
    scoreboard.keep_arrivals = 1;
    set_ntf_enable(1);

    // Some 130 notifications of each partition, four partitions sharing one
    // lookup of about 9 cycles each
    stream_cycles = 130 * 4 * 9;
    error_stream(stream_cycles);
    wait_descriptors_idle();
    scoreboard.keep_arrivals = 0;

    // Others sent between two notifications of one bit, or before its first
    for (int p = 0; p < 4; p++) begin
      sent[p] = 0;
      for (int local_port = 0; local_port < 16; local_port++)
        for (int t = 0; t < 6; t++)
          last_seen[p][local_port][t] = -1;
    end
    longest = 0;
    foreach (scoreboard.arrivals[i]) begin
      int unsigned port;
      int unsigned partition;
      int unsigned t;
      int unsigned others;
      port      = scoreboard.arrivals[i].device / 16;
      partition = port / 16;
      t         = scoreboard.arrivals[i].event_type;
      if (scoreboard.arrivals[i].notification_class != 0 || t > 5) begin
        fail($sformatf("scan: device %0d got class %0d type %0d under link errors alone", scoreboard.arrivals[i].device,
                       scoreboard.arrivals[i].notification_class, t));
        continue;
      end
      others = sent[partition] - 32'(last_seen[partition][port % 16][t] + 1);
      if (others > longest)
        longest = others;
      if (others > SCAN_BOUND)
        fail($sformatf("scan: port %0d type %0d sent after %0d others of its partition, bound %0d",
                       port, t, others, SCAN_BOUND));
      last_seen[partition][port % 16][t] = int'(sent[partition]);
      sent[partition]++;
    end
    for (int p = 0; p < 4; p++) begin
      if (sent[p] <= SCAN_BOUND + 16)
        fail($sformatf("scan: partition %0d sent only %0d notifications, too few to judge the bound", p, sent[p]));
      for (int local_port = 0; local_port < 16; local_port++)
        for (int t = 0; t < 6; t++)
          if (last_seen[p][local_port][t] < 0)
            fail($sformatf("scan: port %0d type %0d never sent", 16 * p + local_port, t));
    end
    $display("FIGURE ntf_scan_wait_max %0d", longest);
    note($sformatf("scan: %0d, %0d, %0d and %0d notifications, at most %0d others before a bit", sent[0], sent[1],
                   sent[2], sent[3], longest));

    // Every error reported once, and no counter left above its threshold of 1
    for (int port = 0; port < 64; port++)
      for (int t = 0; t < 6; t++)
        if (reported_sum(port, t) != link_errors[port][t])
          fail($sformatf("scan: port %0d type %0d reported %0d of %0d errors", port, t, reported_sum(port, t),
                         link_errors[port][t]));
    for (int p = 0; p < 4; p++)
      check_error_totals(16 * p + random.below(16), "scan under continuous errors");
  endtask

  // =========================================================================
  // Counters past saturation
  // =========================================================================

  localparam int unsigned LE_SATURATED = 65_535;

  // Counters and pending bits of a port after a number of errors of each type
  task check_saturating_port(int unsigned port, longint unsigned errors, logic [15:0] thresholds [6], string what);
    logic [15:0] count;
    logic [31:0] expected;
    count = (errors > LE_SATURATED) ? 16'(LE_SATURATED) : 16'(errors);
    reg_expect(port_address(port, PORT_LE_COUNT01), {count, count}, $sformatf("%s: port %0d LE_COUNT01", what, port));
    reg_expect(port_address(port, PORT_LE_COUNT23), {count, count}, $sformatf("%s: port %0d LE_COUNT23", what, port));
    reg_expect(port_address(port, PORT_LE_COUNT45), {count, count}, $sformatf("%s: port %0d LE_COUNT45", what, port));
    expected = '0;
    for (int t = 0; t < 6; t++)
      if (thresholds[t] != 0 && count >= thresholds[t])
        expected[8 + t] = 1'b1;
    reg_expect(port_address(port, PORT_STATUS), expected, $sformatf("%s: port %0d PORT_STATUS", what, port));
  endtask

  // Every counter of every port runs past 65,535 errors while its
  // notification waits for a credit. Four notifications of each partition
  // fill its buffer in the top first, where they stay while CTRL.NTF_ENABLE
  // is 0, so the partition has no credit left.
  task link_counter_saturation();
    int unsigned     filler [4];
    int unsigned     watched [4];
    int unsigned     early;
    int unsigned     late;
    logic [15:0]     thresholds [6];
    longint unsigned errors;
    longint unsigned stops [5];
    int unsigned     earlier_count [64][6];
    longint unsigned earlier_sum [64][6];
    longint unsigned started;
    logic [31:0]     taken;

    watchdog_cycles = fpin_macro_log_pkg::core_cycle + 100_000;
    started         = fpin_macro_log_pkg::core_cycle;
    account_samples = 0;
    set_ntf_enable(0);
    reg_read(top_address(TOP_NTF_COUNT), taken);
    for (int port = 0; port < 64; port++)
      for (int t = 0; t < 6; t++) begin
        earlier_count[port][t] = scoreboard.received[devices.devices_of(port, 2'd0)[0]][0][t];
        earlier_sum[port][t]   = scoreboard.li_value_sum[devices.devices_of(port, 2'd0)[0]][t];
      end

    // Four notifications of types 0 to 3 from a filler port of each partition
    for (int p = 0; p < 4; p++) begin
      watched[p] = 16 * p + random.below(16);
      filler[p]  = 16 * p + (watched[p] % 16 + 1 + random.below(15)) % 16;
      for (int t = 0; t < 6; t++)
        set_le_thresh(p, t, (t < 4) ? 16'd1 : 16'd0);
    end
    for (int p = 0; p < 4; p++)
      post_event(filler[p], 2'd3, 22'h0F);
    @(posedge clk_core);
    core_cycles(40);
    for (int p = 0; p < 4; p++) begin
      reg_expect(port_address(filler[p], PORT_LE_COUNT01), 0, $sformatf("filler port %0d LE_COUNT01 after its notifications left", filler[p]));
      reg_expect(port_address(filler[p], PORT_LE_COUNT23), 0, $sformatf("filler port %0d LE_COUNT23 after its notifications left", filler[p]));
      reg_expect(port_address(filler[p], PORT_STATUS), 0, $sformatf("filler port %0d PORT_STATUS after its notifications left", filler[p]));
    end

    // One type at a threshold met only at saturation, one early, the rest at random
    late  = random.below(6);
    early = (late + 1 + random.below(5)) % 6;
    for (int t = 0; t < 6; t++)
      thresholds[t] = 16'(random.range(2, LE_SATURATED - 1));
    thresholds[late]  = 16'(LE_SATURATED);
    thresholds[early] = 16'(random.range(200, 2000));
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 6; t++)
        set_le_thresh(p, t, thresholds[t]);
    note($sformatf("saturation: thresholds %0d %0d %0d %0d %0d %0d, watched ports %0d %0d %0d %0d",
                   thresholds[0], thresholds[1], thresholds[2], thresholds[3], thresholds[4], thresholds[5],
                   watched[0], watched[1], watched[2], watched[3]));

    // Just below and at the early threshold, just below and at saturation,
    // and past it
    errors = 0;
    stops  = '{thresholds[early] - 1, thresholds[early], LE_SATURATED - 1, LE_SATURATED, LE_SATURATED + 64 + random.below(64)};
    foreach (stops[i]) begin
      error_stream(int'(stops[i] - errors));
      errors = stops[i];
      for (int p = 0; p < 4; p++)
        check_saturating_port(watched[p], errors, thresholds, $sformatf("%0d errors", errors));
    end

    for (int p = 0; p < 4; p++)
      check_saturating_port(filler[p], errors, thresholds, "saturated");
    reg_expect(top_address(TOP_NTF_COUNT), taken, "NTF_COUNT while CTRL.NTF_ENABLE was 0");

    // Each notification carries the count it leaves with, which shows every
    // counter held at saturation, and restarts its counter
    set_ntf_enable(1);
    wait_notifications(taken + 16 + 64 * 6, "notifications of saturated counters", 20_000);
    core_cycles(100);
    reg_expect(top_address(TOP_NTF_COUNT), taken + 16 + 64 * 6, "NTF_COUNT after the saturated counters were sent");
    for (int port = 0; port < 64; port++) begin
      int unsigned device;
      bit          is_filler;
      device    = devices.devices_of(port, 2'd0)[0];
      is_filler = (port == filler[port / 16]);
      for (int t = 0; t < 6; t++) begin
        int unsigned     got;
        longint unsigned sum;
        got = scoreboard.received[device][0][t] - earlier_count[port][t];
        sum = scoreboard.li_value_sum[device][t] - earlier_sum[port][t];
        if (is_filler && t < 4) begin
          if (got != 2 || sum != LE_SATURATED + 1)
            fail($sformatf("filler port %0d type %0d: %0d descriptors with counts adding up to %0d, expected 1 and %0d",
                           port, t, got, sum, LE_SATURATED));
        end
        else if (got != 1 || sum != LE_SATURATED)
          fail($sformatf("port %0d type %0d: %0d descriptors with counts adding up to %0d, expected one of %0d",
                         port, t, got, sum, LE_SATURATED));
      end
    end
    for (int p = 0; p < 4; p++) begin
      check_saturating_port(watched[p], 0, thresholds, "after the notifications left");
      check_saturating_port(filler[p], 0, thresholds, "after the notifications left");
    end
    note($sformatf("saturation phase took %0d core cycles", fpin_macro_log_pkg::core_cycle - started));
    account_samples = 1;
  endtask
