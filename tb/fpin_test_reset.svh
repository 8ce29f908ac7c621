// ---------------------------------------------------------------------------
// fpin_test_reset.svh  Resets alone, together, at minimum and swept
// ---------------------------------------------------------------------------

  bit traffic_run = 0;

  // Background samples on every port and link errors on armed ports
  task background_traffic(int unsigned percent, int unsigned armed [$]);
    while (traffic_run) begin
      for (int port = 0; port < 64; port++)
        if (random.chance(percent)) begin
          int unsigned bin;
          bin = random.below(128);
          post_event(port, fpin_binning::kind_of_bin(bin), fpin_binning::value_for_bin(bin, random));
        end
      if (armed.size() > 0 && random.chance(2)) begin
        int unsigned port;
        port = armed[random.below(armed.size())];
        if (!next_valid[port])
          post_event(port, 2'd3, 22'(1 << random.below(6)));
      end
      @(posedge clk_core);
    end
  endtask

  // Register write and read back of a unique value, which must not be answered one behind
  int unsigned probe_count = 0;

  task probe_registers(string what, bit with_top = 1);
    logic [31:0] value;
    logic [31:0] data;
    int unsigned partition;
    probe_count++;
    partition = probe_count % 4;
    value = {8'd0, 8'(probe_count), 16'(random.next())};
    reg_write(part_address(partition, PART_CZ_WARN), value);
    reg_read(part_address(partition, PART_CZ_WARN), data);
    if (data !== value)
      fail($sformatf("%s: CZ_WARN of partition %0d reads %08h after writing %08h", what, partition, data, value));
    if (!with_top)
      return;
    value = {8'd0, 24'(random.next())};
    reg_write(top_address(TOP_PACE_INTERVAL), value);
    reg_read(top_address(TOP_PACE_INTERVAL), data);
    if (data !== value)
      fail($sformatf("%s: PACE_INTERVAL reads %08h after writing %08h", what, data, value));
    pace_interval = value[23:0];
  endtask

  // Access in the first cycle after the core reset ends: either refused with no
  // effect while the synchronized reset still holds, or done
  task access_at_core_release(string what);
    axi_result_t result;
    logic [31:0] value;
    logic [31:0] data;
    value = {8'd0, 24'(random.next()) | 24'h1};
    release_core_reset();
    axi_write(top_address(TOP_EVENT_PERIOD), value, 4'hF, result);
    if (!result.done)
      fail($sformatf("%s: write in the first cycle after the core reset did not complete", what));
    core_cycles(8);
    reg_read(top_address(TOP_EVENT_PERIOD), data);
    if (result.resp === OKAY && data !== value)
      fail($sformatf("%s: write answered OKAY in the first cycle after the core reset, EVENT_PERIOD reads %08h, expected %08h",
                     what, data, value));
    if (result.resp === SLVERR && data !== 0)
      fail($sformatf("%s: write refused in the first cycle after the core reset took effect, EVENT_PERIOD reads %08h", what, data));
    if (result.resp !== OKAY && result.resp !== SLVERR)
      fail($sformatf("%s: write in the first cycle after the core reset answered %02b", what, result.resp));
    note($sformatf("%s: access in the first cycle after the core reset answered %s", what,
                   result.resp === OKAY ? "OKAY" : "SLVERR"));
    reg_write(top_address(TOP_EVENT_PERIOD), 0);
  endtask

  // =========================================================================
  // Core reset alone
  // =========================================================================

  task test_reset_core();
    int unsigned armed [$];
    int unsigned clear_drops [64];
    int unsigned clear_bins [64];
    logic [31:0] data;
    axi_result_t result;

    bring_up();
    program_fields();
    for (int i = 0; i < 6; i++) begin
      int unsigned port;
      port = 16 * (i % 4) + random.below(16);
      arm_link_integrity(port, 1 + random.below(3));
      armed.push_back(port);
    end
    set_ntf_enable(1);
    scoreboard.strict_order = 1;

    // Mid-traffic, with an access in flight when the reset starts
    traffic_run = 1;
    fork
      background_traffic(5, armed);
      begin
        for (int i = 0; i < 20; i++) begin
          int unsigned port;
          port = random.below(64);
          reg_read(hist_address(port, random.below(128)), data);
        end
        fork
          axi_read(hist_address(random.below(64), random.below(128)), result);
          begin
            core_cycles(2 + random.below(6));
            account_samples = 0;
            assert_core_reset();
          end
        join
        if (!result.done)
          fail("bin read in flight at the core reset did not complete");
        else if (result.resp !== SLVERR && result.resp !== OKAY)
          fail($sformatf("bin read in flight at the core reset answered %02b", result.resp));
        traffic_run = 0;
      end
    join
    for (int port = 0; port < 64; port++)
      clear_drops[port] = 0;

    // While in reset: samples ignored, accesses refused
    core_cycles(8);
    for (int port = 0; port < 64; port++)
      if (random.chance(50))
        post_event(port, 2'd0, 22'(random.next()));
    @(posedge clk_core);
    axi_write(top_address(TOP_CTRL), 1, 4'hF, result);
    if (!result.done || result.resp !== SLVERR)
      fail($sformatf("write during the core reset answered %02b, expected SLVERR", result.resp));
    axi_read(top_address(TOP_ID), result);
    if (!result.done || result.resp !== SLVERR || result.data !== 0)
      fail($sformatf("read during the core reset answered %02b data %08h, expected SLVERR and 0", result.resp, result.data));
    axi_read(hist_address(3, 3), result);
    if (!result.done || result.resp !== SLVERR || result.data !== 0)
      fail($sformatf("bin read during the core reset answered %02b data %08h, expected SLVERR and 0", result.resp, result.data));
    core_cycles(4);

    // First cycle after the reset, while samples arrive during the bank clear
    // Exchange completion only, which feeds no period total
    for (int port = 0; port < 64; port++)
      clear_bins[port] = 64 + random.below(32);
    fork
      access_at_core_release("core reset alone");
      begin
        wait (rst_core_n === 1'b1);
        core_cycles(16);
        repeat (24) begin
          for (int port = 0; port < 64; port++)
            if (random.chance(40)) begin
              post_event(port, fpin_binning::kind_of_bin(clear_bins[port]),
                         fpin_binning::value_for_bin(clear_bins[port], random));
              clear_drops[port]++;
            end
          @(posedge clk_core);
        end
      end
    join
    account_samples = 1;
    wait_clears(0);
    for (int port = 0; port < 64; port++) begin
      reg_expect(port_address(port, PORT_DROP_COUNT), clear_drops[port], $sformatf("port %0d DROP_COUNT after the bank clear", port));
      check_bin(port, clear_bins[port]);
    end

    // Everything else back at reset
    check_top_reset_values();
    for (int p = 0; p < 4; p++)
      check_partition_reset_values(p);
    for (int i = 0; i < 8; i++) begin
      int unsigned port;
      port = random.below(64);
      reg_expect(port_address(port, PORT_LE_COUNT01), 0, "LE_COUNT01 after the core reset");
      reg_expect(port_address(port, PORT_STATUS), 0, "PORT_STATUS after the core reset");
      reg_expect(port_address(port, PORT_CZ_TOTAL), 0, "CZ_TOTAL after the core reset");
    end
    foreach (armed[i])
      for (int login = 0; login < 16; login++)
        if (login % 5 == 0 || login == 15) begin
          reg_expect(record_address(16 * armed[i] + login, 0), 0, "record word 0 after the core reset");
          reg_expect(record_address(16 * armed[i] + login, 1), 0, "record word 1 after the core reset");
          reg_expect(record_address(16 * armed[i] + login, 3), 0, "record word 3 after the core reset");
          reg_expect(pace_address(16 * armed[i] + login), 0, "pacing entry after the core reset");
        end
    for (int i = 0; i < 8; i++)
      reg_expect(pace_address(random.below(1024)), 0, "pacing entry after the core reset");

    // Working again
    program_fields();
    arm_link_integrity(armed[0], 2);
    set_ntf_enable(1);
    link_integrity_round(armed[0], 6'b000001, "after the core reset");

    // A core reset in each cycle of a descriptor stream
    core_reset_in_descriptor(0);
    core_reset_in_descriptor(1);
    note($sformatf("%0d descriptors cut by a core reset, %0d beats that did not start a descriptor, %0d first beats repeated",
                   cut_by_reset, malformed, first_repeated));

    partition_reads_at_release();
    writes_during_table_clear();
  endtask

  // Reads around the end of a core reset. The counts are not cleared in the
  // task that raises them, because Verilator 5.046 then reads them as zero
  // after its loop.
  int unsigned release_reads_answered = 0;
  int unsigned release_reads_refused  = 0;

  // A read of PART_STATUS accepted in each core cycle around the end of a core
  // reset is refused, or answered once with its own value: CLEAR_BUSY, as the
  // bank clear has just begun. The first sample on the bin at index 0 of each
  // lane then counts once.
  task partition_reads_at_release();
    for (int offset = 0; offset < 14; offset++) begin
      int unsigned p;
      axi_result_t result;
      p = (offset + seed) % 4;
      assert_core_reset();
      core_cycles(CORE_RESET_MIN);
      fork
        begin
          core_cycles(6);
          release_core_reset();
        end
      join_none
      core_cycles(offset);
      axi_read(part_address(p, PART_STATUS), result);
      if (!result.done)
        fail($sformatf("PART_STATUS of partition %0d read %0d cycles into the end of a core reset did not complete", p, offset));
      else if (result.resp === SLVERR && result.data === 0)
        release_reads_refused++;
      else if (result.resp === OKAY && result.data === 32'h1)
        release_reads_answered++;
      else
        fail($sformatf("PART_STATUS of partition %0d read %0d cycles into the end of a core reset answered %02b data %08h, expected SLVERR and 0 or OKAY and 1",
                       p, offset, result.resp, result.data));
      core_cycles(24);
    end
    note($sformatf("partition reads around the end of a core reset: %0d refused, %0d answered",
                   release_reads_refused, release_reads_answered));
    if (release_reads_answered == 0 || release_reads_refused == 0)
      fail("partition reads around the end of a core reset were not both refused and answered");
    wait_clears(0);

    for (int p = 0; p < 4; p++) begin
      post_event(16 * p, 2'd0, 22'd0);
      post_event(16 * p + 1, 2'd0, 22'd0);
      @(posedge clk_core);
      post_event(16 * p, 2'd1, 22'd0);
      @(posedge clk_core);
      post_event(16 * p, 2'd2, 22'd0);
      @(posedge clk_core);
    end
    settle_samples();
    for (int p = 0; p < 4; p++) begin
      check_bin(16 * p, 0);
      check_bin(16 * p + 1, 0);
      check_bin(16 * p, 64);
      check_bin(16 * p, 96);
    end
  endtask

  // Register writes, the record staging register's among them, while the
  // table clear runs leave every record and pacing entry zero
  task writes_during_table_clear();
    logic [31:0] status;
    int unsigned writes;
    int unsigned device;
    pulse_core_reset(CORE_RESET_MIN);
    core_cycles(8);
    writes = 0;
    device = random.below(1024);
    do begin
      case (writes % 4)
        0: begin
          scoreboard.fields.li_threshold_time = random.next() | 32'h8000_0001;
          reg_write(top_address(TOP_LI_THRESHOLD), scoreboard.fields.li_threshold_time);
        end
        1: reg_write(record_address(device, 0), random.next() | 32'h0100_0001);
        2: reg_write(part_address(writes % 3, PART_CZ_WARN), random.next() | 32'h1);
        default: reg_write(record_address(device, 1 + writes % 2), random.next() | 32'h1);
      endcase
      writes++;
      reg_read(top_address(TOP_STATUS), status);
    end while (status[0] === 1'b1 && writes < 64);
    note($sformatf("%0d register writes during the table clear", writes));
    staging_known = 0;
    if (writes < 4)
      fail($sformatf("only %0d register writes fit in the table clear", writes));
    wait_clears(0);
    for (int row = 255; row >= 250; row -= 5)
      for (int m = 0; m < 4; m++)
        for (int w = 0; w < 4; w++)
          reg_expect(record_address(4 * row + m, w), 0, $sformatf("device %0d record word %0d after writes during the table clear", 4 * row + m, w));
    for (int i = 0; i < 8; i++) begin
      int unsigned other;
      other = random.below(1024);
      reg_expect(record_address(other, 3), 0, $sformatf("device %0d record word 3 after writes during the table clear", other));
      reg_expect(pace_address(other), 0, $sformatf("device %0d pacing entry after writes during the table clear", other));
    end
  endtask

  // The receiver shares the core reset; a cut descriptor must leave nothing behind
  task core_reset_in_descriptor(bit random_ready);
    int unsigned port;
    int unsigned offsets;
    offsets = random_ready ? 10 : 8;
    port    = random.below(64);
    program_fields();
    for (int offset = 0; offset < int'(offsets); offset++) begin
      ready_mode = random_ready ? READY_RANDOM : READY_HIGH;
      arm_link_integrity(port, 2, 6'b000111);
      set_ntf_enable(1);
      post_event(port, 2'd3, 22'(6'b000011));
      @(posedge clk_core);
      while (els_desc_valid !== 1'b1)
        @(posedge clk_core);
      repeat (offset)
        @(posedge clk_core);
      pulse_core_reset(CORE_RESET_MIN);
      core_cycles(12);
      wait_clears(1);
      scoreboard.restart_order();
      arm_link_integrity(port, 2, 6'b000111);
      set_ntf_enable(1);
      link_integrity_round(port, 6'b000100, $sformatf("core reset %0d cycles into a descriptor", offset));
    end
    ready_mode = READY_HIGH;
  endtask

  // =========================================================================
  // AXI reset alone
  // =========================================================================

  task test_reset_axi();
    int unsigned armed [$];
    logic [31:0] data;
    logic [31:0] fields_before [4];
    logic [31:0] desc_count;
    axi_result_t result;

    bring_up();
    program_fields();
    for (int i = 0; i < 4; i++) begin
      int unsigned port;
      port = 16 * i + random.below(16);
      arm_link_integrity(port, 1 + random.below(3));
      armed.push_back(port);
    end
    set_ntf_enable(1);
    set_pace_interval(0);
    scoreboard.strict_order = 1;

    // Mid-traffic, in the middle of a bin read
    traffic_run = 1;
    fork
      background_traffic(5, armed);
      begin
        for (int i = 0; i < 10; i++)
          reg_read(hist_address(random.below(64), random.below(128)), data);
        fork
          axi_read(hist_address(random.below(64), random.below(128)), result);
          begin
            axi_cycles(1 + random.below(4));
            pulse_axi_reset(6);
          end
        join
        probe_registers("AXI reset in mid-traffic");
        for (int i = 0; i < 10; i++)
          reg_read(hist_address(random.below(64), random.below(128)), data);
        traffic_run = 0;
      end
    join
    settle_samples();
    wait_descriptors_idle();

    // The core carried on: bins, registers and descriptors
    for (int i = 0; i < 64; i++) begin
      int unsigned port;
      int unsigned bin;
      port = random.below(64);
      bin  = random.below(128);
      check_bin(port, bin);
    end
    fields_before[0] = scoreboard.fields.switch_name_hi;
    fields_before[1] = scoreboard.fields.switch_name_lo;
    fields_before[2] = scoreboard.fields.li_threshold_time;
    fields_before[3] = scoreboard.fields.event_period;
    reg_expect(top_address(TOP_SWITCH_NAME_HI), fields_before[0], "SWITCH_NAME_HI after the AXI reset");
    reg_expect(top_address(TOP_SWITCH_NAME_LO), fields_before[1], "SWITCH_NAME_LO after the AXI reset");
    reg_expect(top_address(TOP_LI_THRESHOLD), fields_before[2], "LI_THRESHOLD_TIME after the AXI reset");
    reg_expect(top_address(TOP_EVENT_PERIOD), fields_before[3], "EVENT_PERIOD after the AXI reset");
    reg_expect(top_address(TOP_CTRL), 1, "CTRL after the AXI reset");
    reg_read(top_address(TOP_DESC_COUNT), desc_count);
    if (desc_count !== scoreboard.total)
      fail($sformatf("DESC_COUNT reads %0d, %0d descriptors received", desc_count, scoreboard.total));
    for (int p = 0; p < 4; p++)
      reg_expect(part_address(p, PART_LE_THRESH), 1, "LE_THRESH0 after the AXI reset");

    // An AXI reset in each cycle of a write, a read and a bin read under traffic
    axi_reset_sweep(0);
    axi_reset_sweep(1);
    traffic_run = 1;
    fork
      background_traffic(3, armed);
      begin
        axi_reset_sweep(2);
        traffic_run = 0;
      end
    join
    settle_samples();
    wait_descriptors_idle();
    set_pace_interval(0);
    link_integrity_round(armed[1], 6'b100000, "after the AXI reset sweep");
    for (int i = 0; i < 32; i++)
      check_bin(random.below(64), random.below(128));
  endtask

  // kind 0 register write, 1 register read, 2 bin read
  task axi_reset_sweep(int unsigned kind);
    axi_result_t result;
    int unsigned length;

    // Length of the transaction without a reset
    if (kind == 0)
      axi_write(part_address(1, PART_CZ_ALARM), 32'h1234, 4'hF, result);
    else if (kind == 1)
      axi_read(part_address(1, PART_CZ_ALARM), result);
    else
      axi_read(hist_address(random.below(64), random.below(128)), result);
    length = result.cycles;

    for (int offset = 0; offset <= int'(length) + 1; offset++) begin
      fork
        begin
          if (kind == 0)
            axi_write(part_address(1, PART_CZ_ALARM), 32'(offset), 4'hF, result);
          else if (kind == 1)
            axi_read(part_address(1, PART_CZ_ALARM), result);
          else
            axi_read(hist_address(random.below(64), random.below(128)), result);
        end
        begin
          axi_cycles(offset);
          pulse_axi_reset(AXI_RESET_MIN);
        end
      join
      probe_registers($sformatf("AXI reset %0d cycles into a %s", offset,
                                kind == 0 ? "register write" : kind == 1 ? "register read" : "bin read"));
    end
  endtask

  // =========================================================================
  // Minimum lengths
  // =========================================================================

  task test_reset_min();
    logic [31:0] data;
    int unsigned port;

    // From whatever state the design starts in, both at minimum
    bring_up(CORE_RESET_MIN);
    check_top_reset_values();
    for (int p = 0; p < 4; p++)
      check_partition_reset_values(p);
    for (int g = 0; g < 64; g++)
      check_port_counters_zero(g);
    check_descriptor_path("both resets at minimum from power-up");

    // Core alone at minimum, AXI untouched
    pulse_core_reset(CORE_RESET_MIN);
    core_cycles(12);
    wait_clears(1);
    check_top_reset_values();
    port = random.below(64);
    reg_expect(record_address(16 * port + 3, 0), 0, "record after the core reset at minimum");
    check_port_counters_zero(port);
    check_descriptor_path("core reset alone at minimum");

    // AXI alone at minimum, core untouched
    port = random.below(64);
    arm_link_integrity(port, 2);
    pulse_axi_reset(AXI_RESET_MIN);
    probe_registers("AXI reset alone at minimum");
    set_pace_interval(0);
    reg_expect(top_address(TOP_CTRL), 1, "CTRL after the AXI reset at minimum");
    link_integrity_round(port, 6'b010000, "AXI reset alone at minimum");

    // Both at minimum, twice, the second time starting on the other core phase
    pulse_both_resets(CORE_RESET_MIN);
    core_cycles(12);
    wait_clears(1);
    check_top_reset_values();
    check_descriptor_path("both resets at minimum");
    @(posedge clk_axi);
    @(posedge clk_core);
    rst_core_n = 1'b0;
    axi_reset_now();
    @(posedge clk_core);
    core_model_reset();
    repeat (CORE_RESET_MIN - 1) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    core_cycles(12);
    wait_clears(1);
    check_top_reset_values();
    for (int g = 0; g < 64; g += 9)
      check_port_counters_zero(g);
    check_descriptor_path("both resets at minimum, other phase");

    // AXI reset at minimum while the core is in reset
    assert_core_reset();
    core_cycles(2);
    pulse_axi_reset(AXI_RESET_MIN);
    core_cycles(3);
    release_core_reset();
    core_cycles(12);
    wait_clears(1);
    probe_registers("AXI reset inside a core reset");
    check_descriptor_path("AXI reset inside a core reset");
  endtask

  // One record, one notification, one descriptor, and a sample in its bin
  task check_descriptor_path(string what);
    int unsigned port;
    int unsigned bin;
    port = random.below(64);
    bin  = random.below(128);
    program_fields();
    arm_link_integrity(port, 1);
    set_ntf_enable(1);
    link_integrity_round(port, 6'(1 << random.below(6)), what);
    post_event(port, fpin_binning::kind_of_bin(bin), fpin_binning::value_for_bin(bin, random));
    @(posedge clk_core);
    settle_samples();
    check_bin(port, bin);
  endtask

  // =========================================================================
  // Resets in each cycle of a transaction
  // =========================================================================

  // A bin read issued just after a core reset waits for the bank clear
  task start_waiting_bin_read(output axi_result_t result, input int unsigned port, input int unsigned bin);
    pulse_core_reset(CORE_RESET_MIN);
    core_cycles(10);
    axi_read(hist_address(port, bin), result);
  endtask

  task wait_read_accepted();
    do
      @(posedge clk_axi);
    while (!(axi_arvalid && axi_arready));
  endtask

  // Step of a reset sweep: every cycle near the start and the end of a
  // transaction, every few cycles between
  function int sweep_stride(int offset, int length, int edge_cycles, int stride);
    if (offset < edge_cycles || offset > length - edge_cycles)
      return 1;
    return stride;
  endfunction

  task test_reset_sweep();
    axi_result_t result;
    int unsigned length;
    int unsigned port;
    int unsigned bin;

    bring_up();

    // Length of a bin read that waits for the bank clear
    port = random.below(64);
    bin  = random.below(128);
    start_waiting_bin_read(result, port, bin);
    length = result.cycles;
    note($sformatf("a bin read after a core reset takes %0d AXI cycles", length));
    if (!result.done || result.resp !== OKAY || result.data !== 0)
      fail($sformatf("bin read after a core reset answered %02b data %08h, expected OKAY and 0", result.resp, result.data));
    if (length < 20)
      fail($sformatf("bin read after a core reset took %0d AXI cycles, too few to have waited for the bank clear", length));
    probe_registers("after the waiting bin read");

    // AXI reset at minimum in each cycle of the waiting read; in the long wait
    // for the clear, where nothing changes at the pins, only every few cycles
    for (int offset = 0; offset <= int'(length) + 1; offset += sweep_stride(offset, int'(length), 12, 3)) begin
      fork
        start_waiting_bin_read(result, port, bin);
        begin
          core_cycles(2);
          wait_read_accepted();
          axi_cycles(offset);
          pulse_axi_reset(AXI_RESET_MIN);
        end
      join
      probe_registers($sformatf("AXI reset %0d cycles into a bin read waiting for the bank clear", offset), offset % 4 == 0);
    end

    // Core reset at minimum in each cycle of the waiting read, with the same
    // thinning in the wait for the clear
    for (int offset = 0; offset <= 2 * int'(length) + 2; offset += sweep_stride(offset, 2 * int'(length), 20, 5)) begin
      fork
        start_waiting_bin_read(result, port, bin);
        begin
          core_cycles(2);
          wait_read_accepted();
          repeat (offset)
            @(posedge clk_core);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      if (!result.done)
        fail($sformatf("core reset %0d cycles into a waiting bin read: the read did not end", offset));
      else if (result.data !== 0 || (result.resp !== OKAY && result.resp !== SLVERR))
        fail($sformatf("core reset %0d cycles into a waiting bin read: answered %02b data %08h", offset, result.resp, result.data));
      core_cycles(10);
      probe_registers($sformatf("core reset %0d cycles into a bin read waiting for the bank clear", offset), offset % 4 == 0);
    end

    // Core reset in each cycle of a register write and a register read
    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 0)
        axi_write(part_address(2, PART_PEER_THRESH), 32'h55, 4'hF, result);
      else
        axi_read(part_address(2, PART_PEER_THRESH), result);
      length = 2 * result.cycles + 2;
      for (int offset = 0; offset <= int'(length); offset++) begin
        fork
          begin
            if (kind == 0)
              axi_write(part_address(2, PART_PEER_THRESH), 32'(offset + 1), 4'hF, result);
            else
              axi_read(part_address(2, PART_PEER_THRESH), result);
          end
          begin
            repeat (offset)
              @(posedge clk_core);
            pulse_core_reset(CORE_RESET_MIN);
          end
        join
        if (!result.done)
          fail($sformatf("core reset %0d cycles into a register %s: no response", offset, kind == 0 ? "write" : "read"));
        core_cycles(10);
        probe_registers($sformatf("core reset %0d cycles into a register %s", offset, kind == 0 ? "write" : "read"));
      end
    end

    // Everything still works
    wait_clears(0);
    check_descriptor_path("after the reset sweeps");
  endtask
