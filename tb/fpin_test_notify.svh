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
  endtask
