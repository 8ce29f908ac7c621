// ---------------------------------------------------------------------------
// fpin_test_pacing.svh  Pacing, suppressed counts, time base and ageing
// ---------------------------------------------------------------------------

  // Five seconds of time base units at 850 MHz
  localparam logic [23:0] FIVE_SECONDS = 24'h3F_5476;

  function logic [23:0] time_minus(logic [23:0] now, int unsigned amount);
    return now - 24'(amount);
  endfunction

  task read_time(output logic [23:0] now);
    logic [31:0] data;
    reg_read(top_address(TOP_TIME), data);
    now = data[23:0];
  endtask

  // One link failure event on a port, then the descriptors it gives
  task link_failure(int unsigned port, output longint unsigned captured);
    post_event(port, 2'd3, 22'd1);
    @(posedge clk_core);
    captured = capture_cycle[port];
    core_cycles(40);
    wait_descriptors_idle(48);
  endtask

  task check_suppress_count(logic [31:0] expected, string what);
    reg_expect(top_address(TOP_SUPPRESS_COUNT), expected, $sformatf("SUPPRESS_COUNT %s", what));
  endtask

  // Congestion period end seen on one port's level
  task wait_level(int unsigned port, logic [1:0] level, int unsigned limit, output longint unsigned seen);
    int unsigned waited;
    waited = 0;
    seen   = 0;
    while (ll_cong_level[2 * port +: 2] !== level && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (ll_cong_level[2 * port +: 2] !== level)
      fail($sformatf("port %0d never reached congestion level %0d", port, level));
    else
      seen = fpin_macro_log_pkg::core_cycle;
  endtask

  task test_pacing();
    int unsigned     port;
    int unsigned     registered [$];
    int unsigned     others [$];
    logic [23:0]     time_before;
    logic [23:0]     time_after;
    logic [23:0]     stamp [1024];
    logic [31:0]     suppressed;
    logic [31:0]     data;
    longint unsigned captured;
    int unsigned     aged_row;
    longint unsigned reset_at;
    logic [31:0]     aged_entry [5];

    bring_up();
    program_fields();

    // Ports 2 and 12 hold the ageing rows, port 43 device 700
    do
      port = random.below(64);
    while (port == 2 || port == 12 || port == 43);

    // Records written, a five-second interval, processing enabled: the first link failure goes out at once
    arm_link_integrity(port, 3);
    registered = devices.devices_of(port, 2'd0);
    set_pace_interval(FIVE_SECONDS);
    set_ntf_enable(1);
    read_time(time_before);
    link_failure(port, captured);
    read_time(time_after);
    foreach (registered[i]) begin
      logic [31:0] entry;
      if (scoreboard.received[registered[i]][0][0] != 1)
        fail($sformatf("device %0d: %0d link failure descriptors after the reset, expected 1 at once",
                       registered[i], scoreboard.received[registered[i]][0][0]));
      reg_read(pace_address(registered[i]), entry);
      stamp[registered[i]] = entry[23:0];
      if (entry[31:24] !== 0 || entry[23:0] < time_before || entry[23:0] > time_after)
        fail($sformatf("device %0d pacing entry %08h after a descriptor sent between times %0d and %0d",
                       registered[i], entry, time_before, time_after));
    end
    check_suppress_count(0, "after the first descriptors");

    // The second is suppressed and counted
    link_failure(port, captured);
    suppressed = registered.size();
    foreach (registered[i]) begin
      if (scoreboard.received[registered[i]][0][0] != 1)
        fail($sformatf("device %0d: link failure inside the pacing interval was sent", registered[i]));
      reg_expect(pace_address(registered[i]), {8'd1, stamp[registered[i]]}, $sformatf("device %0d pacing entry after a suppression", registered[i]));
    end
    check_suppress_count(suppressed, "after one suppression per device");

    // Unregistered devices keep their entries
    for (int login = 0; login < 16; login++)
      if (!devices.registered(16 * port + login, 2'd0))
        others.push_back(16 * port + login);
    others.shuffle();
    write_record(others[0], make_record(others[0], 3'b110));
    reg_write(pace_address(others[0]), {8'd5, time_minus(time_after, 3)});
    reg_write(pace_address(others[1]), {8'd77, time_after});
    link_failure(port, captured);
    suppressed += registered.size();
    reg_expect(pace_address(others[0]), {8'd5, time_minus(time_after, 3)}, "entry of a device registered for other classes");
    reg_expect(pace_address(others[1]), {8'd77, time_after}, "entry of an unregistered device");
    check_suppress_count(suppressed, "after a second suppression per device");

    // The suppressed count saturates at 255
    read_time(time_before);
    reg_write(pace_address(registered[0]), {8'd254, time_before});
    link_failure(port, captured);
    link_failure(port, captured);
    suppressed += 2 * registered.size();
    reg_expect(pace_address(registered[0]), {8'd255, time_before}, "suppressed count at 255");
    check_suppress_count(suppressed, "after the saturating suppressions");

    // Age across the wrap of the time base
    set_pace_interval(10);
    foreach (registered[i])
      reg_write(pace_address(registered[i]), 0);
    reg_write(top_address(TOP_TIME), 32'h00FF_FFFD);
    link_failure(port, captured);
    foreach (registered[i]) begin
      logic [31:0] entry;
      reg_read(pace_address(registered[i]), entry);
      if (entry[23:0] !== 24'hFF_FFFD && entry[23:0] !== 24'hFF_FFFE)
        fail($sformatf("device %0d pacing entry %08h after a descriptor at time FFFFFD", registered[i], entry));
      if (scoreboard.received[registered[i]][0][0] != 2)
        fail($sformatf("device %0d: no descriptor after its entry was cleared", registered[i]));
    end
    reg_write(top_address(TOP_TIME), 32'h0000_0003);
    link_failure(port, captured);
    suppressed += registered.size();
    check_suppress_count(suppressed, "six steps after the wrap");
    reg_write(top_address(TOP_TIME), 32'h0000_000C);
    link_failure(port, captured);
    foreach (registered[i])
      if (scoreboard.received[registered[i]][0][0] != 3)
        fail($sformatf("device %0d: no descriptor fourteen steps after the wrap with an interval of 10", registered[i]));
    check_suppress_count(suppressed, "fourteen steps after the wrap");

    // A descriptor to device 700, a core reset alone, then a notification later gives a descriptor
    write_record(700, make_record(700, 3'b001));
    set_le_thresh(2, 0, 1);
    set_pace_interval(FIVE_SECONDS);
    link_failure(43, captured);
    if (scoreboard.received[700][0][0] != 1)
      fail("device 700: no descriptor before the core reset");
    reg_read(pace_address(700), data);
    if (data[23:0] == 0)
      fail("device 700: pacing entry holds no time after its descriptor");
    pulse_core_reset(CORE_RESET_MIN);
    reset_at = fpin_macro_log_pkg::core_cycle;
    core_cycles(12);
    wait_clears(1);
    program_fields();
    scoreboard.clear_accounting();
    for (int w = 0; w < 4; w++)
      reg_expect(record_address(700, w), 0, $sformatf("device 700 record word %0d after the core reset", w));
    reg_expect(pace_address(700), 0, "device 700 pacing entry after the core reset");

    // Entries for the ageing sweep, which restarts at row 0 after the reset
    read_time(time_before);
    aged_row      = 8;
    aged_entry[0] = {8'd9,   time_minus(time_before, 24'h80_0000 + 40)};
    aged_entry[1] = {8'd3,   time_minus(time_before, 24'h80_0000 - 40)};
    aged_entry[2] = {8'd0,   24'd0};
    aged_entry[3] = {8'd200, time_before + 24'd100};
    aged_entry[4] = {8'd1,   time_minus(time_before, 24'h80_0000 + 40)};
    for (int m = 0; m < 4; m++) begin
      reg_write(pace_address(4 * aged_row + m), aged_entry[m]);
      devices.set_pace_entry(4 * aged_row + m, aged_entry[m]);
    end
    reg_write(pace_address(4 * (aged_row + 40)), aged_entry[4]);
    devices.set_pace_entry(4 * (aged_row + 40), aged_entry[4]);

    write_record(700, make_record(700, 3'b001));
    set_le_thresh(2, 0, 1);
    set_pace_interval(FIVE_SECONDS);
    set_ntf_enable(1);
    core_cycles(2000);
    link_failure(43, captured);
    if (scoreboard.received[700][0][0] != 1)
      fail("device 700: a notification after the core reset gave no descriptor");

    // Alarm, then clear one period later inside an interval of three periods
    begin
      int unsigned     congested;
      int unsigned     partition;
      int unsigned     cleared [$];
      longint unsigned first_end;
      longint unsigned seen;
      int unsigned     expected_clear;
      int unsigned     expected_alarm;
      logic [23:0]     time_start;

      do
        congested = random.below(64);
      while (congested == 2 || congested == 12 || congested == 43 || congested / 16 == 2);
      partition = congested / 16;
      for (int i = 0; i < 2; i++) begin
        int unsigned device;
        device = 16 * congested + 4 * i + random.below(4);
        write_record(device, make_record(device, 3'b010));
        cleared.push_back(device);
      end
      congestion.cz_alarm[partition] = 1000;
      reg_write(part_address(partition, PART_CZ_ALARM), 1000);
      set_pace_interval(3);
      reg_read(top_address(TOP_SUPPRESS_COUNT), suppressed);
      read_time(time_start);
      reg_write(part_address(partition, PART_PERIOD), TIME_UNIT_CYCLES);
      post_event(congested, 2'd2, 22'd2000);
      @(posedge clk_core);

      // Period end k is owed ahead of the design's, paced at time_start + k.
      // Periods are one time unit long, so the ages between ends are exact.
      model_period_end(partition);
      owe_raised(time_start + 24'd1);
      wait_level(congested, 2'd2, 3 * TIME_UNIT_CYCLES, first_end);
      expected_alarm = 1;
      expected_clear = 0;
      for (int k = 1; k <= 9; k++) begin
        logic [1:0] level;
        level = (k == 1 || k == 3 || k == 8) ? 2'd2 : 2'd0;
        if (k > 1) begin
          wait_until_cycle(first_end + longint'(k - 1) * TIME_UNIT_CYCLES + 30, "pacing period end");
          if (ll_cong_level[2 * congested +: 2] !== level)
            fail($sformatf("period %0d: port %0d level %0d, expected %0d", k, congested, ll_cong_level[2 * congested +: 2], level));
        end
        if (k == 2 || k == 4 || k == 9)
          expected_clear++;
        if (k == 8)
          expected_alarm++;
        wait_descriptors_idle(32, 300);
        foreach (cleared[i]) begin
          if (scoreboard.received[cleared[i]][1][0] != expected_clear)
            fail($sformatf("period %0d: device %0d got %0d clear descriptors, expected %0d", k, cleared[i],
                           scoreboard.received[cleared[i]][1][0], expected_clear));
          if (scoreboard.received[cleared[i]][1][2] != expected_alarm)
            fail($sformatf("period %0d: device %0d got %0d alarm descriptors, expected %0d", k, cleared[i],
                           scoreboard.received[cleared[i]][1][2], expected_alarm));
        end
        if (k == 2 || k == 7) begin
          wait_until_cycle(first_end + longint'(k - 1) * TIME_UNIT_CYCLES + TIME_UNIT_CYCLES / 2, "pacing alarm sample");
          post_event(congested, 2'd2, 22'd2000);
          @(posedge clk_core);
        end
        if (k < 9) begin
          wait_until_cycle(first_end + longint'(k) * TIME_UNIT_CYCLES - 64, "pacing period levels");
          model_period_end(partition);
          owe_raised(time_start + 24'(k + 1));
        end
      end
      check_suppress_count(suppressed + 2, "after one paced alarm per device");
      foreach (cleared[i]) begin
        reg_read(pace_address(cleared[i]), data);
        if (data[31:24] !== 1)
          fail($sformatf("device %0d suppressed count %0d after one paced alarm", cleared[i], data[31:24]));
      end
      reg_write(part_address(partition, PART_PERIOD), 0);
    end

    // The ageing sweep cleared the stale times of its row, and no other row yet
    while (fpin_macro_log_pkg::core_cycle < reset_at + (aged_row + 3) * TIME_UNIT_CYCLES)
      @(posedge clk_core);
    devices.age_row(aged_row, time_before + 24'(aged_row + 1));
    for (int m = 0; m < 4; m++)
      reg_expect(pace_address(4 * aged_row + m), devices.pace_entry(4 * aged_row + m),
                 $sformatf("entry %08h of row %0d after the sweep", aged_entry[m], aged_row));
    reg_expect(pace_address(4 * (aged_row + 40)), aged_entry[4], "stale entry in a row not yet swept");
    if (devices.pace_entry(4 * aged_row) != {aged_entry[0][31:24], 24'd0} || devices.pace_entry(4 * aged_row + 1) != aged_entry[1])
      fail("the entries chosen for the sweep no longer give one stale and one recent time");
  endtask
