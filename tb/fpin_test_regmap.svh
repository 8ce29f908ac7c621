// ---------------------------------------------------------------------------
// fpin_test_regmap.svh  Register map, bins, tables and error responses
// ---------------------------------------------------------------------------

  typedef struct {
    int unsigned port;
    logic [1:0]  kind;
    logic [21:0] value;
  } sample_t;

  // Samples in every bin of every port, one to three each. Each lane gets at
  // most one sample per cycle, so no queue can overflow.
  task run_bin_coverage();
    sample_t lanes [4][4][$];
    bit      pending;

    for (int port = 0; port < 64; port++)
      for (int bin = 0; bin < 128; bin++) begin
        int unsigned lane;
        lane = (bin < 64) ? port % 2 : (bin < 96) ? 2 : 3;
        repeat (1 + random.below(3)) begin
          sample_t sample;
          sample.port  = port;
          sample.kind  = fpin_binning::kind_of_bin(bin);
          sample.value = fpin_binning::value_for_bin(bin, random);
          lanes[port / 16][lane].push_back(sample);
        end
      end
    for (int p = 0; p < 4; p++)
      for (int lane = 0; lane < 4; lane++)
        lanes[p][lane].shuffle();

    do begin
      pending = 0;
      for (int p = 0; p < 4; p++) begin
        logic [15:0] used;
        used = '0;
        for (int lane = 0; lane < 4; lane++)
          for (int k = 0; k < lanes[p][lane].size() && k < 8; k++)
            if (!used[lanes[p][lane][k].port % 16]) begin
              sample_t sample;
              sample = lanes[p][lane][k];
              lanes[p][lane].delete(k);
              used[sample.port % 16] = 1'b1;
              post_event(sample.port, sample.kind, sample.value);
              break;
            end
        for (int lane = 0; lane < 4; lane++)
          if (lanes[p][lane].size() > 0)
            pending = 1;
      end
      @(posedge clk_core);
    end while (pending);
    settle_samples();
  endtask

  // Bin write while samples run on the same bin: the write acts once, so the
  // value afterwards is the written value plus the samples counted after it
  task bin_write_under_traffic(int unsigned port, int unsigned bin, bit every_cycle);
    logic [21:0]     value;
    logic [31:0]     written;
    logic [31:0]     data;
    longint unsigned issued;
    longint unsigned answered;
    longint unsigned captures [$];
    int unsigned     after_issue;
    int unsigned     after_answer;
    bit              stop;
    axi_result_t     result;

    value   = fpin_binning::value_for_bin(bin, random);
    written = random.next() & 32'h7FFF_FFFF;
    stop    = 0;
    account_samples = 0;
    fork
      begin
        int unsigned cycle;
        cycle = 0;
        while (!stop) begin
          if (every_cycle || cycle % 2 == 0)
            post_event(port, fpin_binning::kind_of_bin(bin), value);
          @(posedge clk_core);
          if (every_cycle || cycle % 2 == 0)
            captures.push_back(capture_cycle[port]);
          cycle++;
        end
      end
      begin
        core_cycles(20 + random.below(8));
        issued = fpin_macro_log_pkg::core_cycle;
        axi_write(hist_address(port, bin), written, 4'hF, result);
        answered = fpin_macro_log_pkg::core_cycle;
        if (!result.done || result.resp !== OKAY)
          fail($sformatf("bin write under traffic to port %0d bin %0d answered %02b", port, bin, result.resp));
        core_cycles(30);
        stop = 1;
      end
    join
    settle_samples();
    account_samples = 1;

    after_issue  = 0;
    after_answer = 0;
    foreach (captures[i]) begin
      if (captures[i] >= issued)
        after_issue++;
      if (captures[i] > answered)
        after_answer++;
    end
    reg_read(hist_address(port, bin), data);
    if (data < written + after_answer || data > written + after_issue + fpin_pkg::EVENT_QUEUE_DEPTH)
      fail($sformatf("port %0d bin %0d written %0d under traffic reads %0d: %0d samples after the response, %0d after the request",
                     port, bin, written, data, after_answer, after_issue));
    hist.write_bin(port, bin, data);
  endtask

  // Read and write presented in one cycle are taken write first
  task write_and_read_together(logic [15:0] address, logic [31:0] data, logic [31:0] expected);
    bit          write_done;
    bit          read_done;
    bit          read_taken;
    bit          address_taken;
    bit          data_taken;
    bit          write_answered;
    bit          read_answered;
    logic [31:0] read_data;
    int unsigned cycles;

    write_done = 0;
    read_done  = 0;
    cycles     = 0;
    drive_point();
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_bready  = 1'b1;
    axi_rready  = 1'b1;
    while (!(write_done && read_done) && cycles < axi_timeout) begin
      @(posedge clk_axi);
      cycles++;
      address_taken  = axi_awvalid && axi_awready;
      data_taken     = axi_wvalid && axi_wready;
      read_taken     = axi_arvalid && axi_arready;
      write_answered = axi_bvalid && axi_bready;
      read_answered  = axi_rvalid && axi_rready;
      if (read_taken && !write_done)
        fail("read taken before the write presented in the same cycle was answered");
      if (write_answered && axi_bresp !== OKAY)
        fail($sformatf("write of the pair answered %02b", axi_bresp));
      if (read_answered) begin
        read_data = axi_rdata;
        if (!write_done && !write_answered)
          fail("read answered before the write presented in the same cycle");
        if (axi_rresp !== OKAY)
          fail($sformatf("read of the pair answered %02b", axi_rresp));
      end
      if (address_taken)
        axi_awvalid = 1'b0;
      if (data_taken)
        axi_wvalid = 1'b0;
      if (read_taken)
        axi_arvalid = 1'b0;
      if (write_answered) begin
        write_done = 1;
        axi_bready = 1'b0;
      end
      if (read_answered) begin
        read_done  = 1;
        axi_rready = 1'b0;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
    if (!(write_done && read_done))
      fail("write and read presented together did not both complete");
    else if (read_data !== expected)
      fail($sformatf("read presented with a write returns %08h, expected %08h", read_data, expected));
  endtask

  // =========================================================================
  // Test
  // =========================================================================

  task test_regmap();
    logic [31:0] data;
    logic [31:0] value;
    int unsigned walking [$];
    int unsigned full_port [2];

    bring_up();

    // Reset values
    check_top_reset_values();
    for (int p = 0; p < 4; p++)
      check_partition_reset_values(p);
    for (int i = 0; i < 8; i++)
      check_port_counters_zero(8 * i + random.below(8));

    // Top registers, all ones first
    begin
      logic [11:0] offsets [5];
      logic [31:0] masks   [5];
      offsets = '{TOP_PACE_INTERVAL, TOP_SWITCH_NAME_HI, TOP_SWITCH_NAME_LO, TOP_LI_THRESHOLD, TOP_EVENT_PERIOD};
      masks   = '{32'h00FF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFC0, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      foreach (offsets[r])
        reg_write(top_address(offsets[r]), 32'hFFFF_FFFF);
      foreach (offsets[r])
        reg_expect(top_address(offsets[r]), masks[r], $sformatf("top register %03h after writing ones", offsets[r]));
    end
    reg_write(top_address(TOP_CTRL), 32'hFFFF_FFFE);
    reg_expect(top_address(TOP_CTRL), 0, "CTRL after writing FFFFFFFE");
    reg_write(top_address(TOP_CTRL), 32'hFFFF_FFFF);
    reg_expect(top_address(TOP_CTRL), 1, "CTRL after writing FFFFFFFF");
    reg_write(top_address(TOP_CTRL), 0);
    value = random.next();
    reg_write(top_address(TOP_PACE_INTERVAL), value);
    reg_expect(top_address(TOP_PACE_INTERVAL), value & 32'h00FF_FFFF, "PACE_INTERVAL");
    reg_write(top_address(TOP_PACE_INTERVAL), 0);
    value = random.next();
    reg_write(top_address(TOP_SWITCH_NAME_HI), value);
    reg_expect(top_address(TOP_SWITCH_NAME_HI), value, "SWITCH_NAME_HI");
    value = random.next() | 32'h3F;
    reg_write(top_address(TOP_SWITCH_NAME_LO), value);
    reg_expect(top_address(TOP_SWITCH_NAME_LO), value & 32'hFFFF_FFC0, "SWITCH_NAME_LO");
    value = random.next();
    reg_write(top_address(TOP_LI_THRESHOLD), value);
    reg_expect(top_address(TOP_LI_THRESHOLD), value, "LI_THRESHOLD_TIME");
    value = random.next();
    reg_write(top_address(TOP_EVENT_PERIOD), value);
    reg_expect(top_address(TOP_EVENT_PERIOD), value, "EVENT_PERIOD");

    // Read-only top registers ignore writes and answer OKAY
    reg_write(top_address(TOP_ID), ~ID_VALUE);
    reg_expect(top_address(TOP_ID), ID_VALUE, "ID after a write");
    reg_write(top_address(TOP_STATUS), 32'hFFFF_FFFF);
    reg_expect(top_address(TOP_STATUS), 32'h2, "STATUS after a write");
    reg_write(top_address(TOP_NTF_COUNT), 32'h1234_5678);
    reg_expect(top_address(TOP_NTF_COUNT), 0, "NTF_COUNT after a write");
    reg_write(top_address(TOP_DESC_COUNT), 32'h1234_5678);
    reg_expect(top_address(TOP_DESC_COUNT), 0, "DESC_COUNT after a write");
    reg_write(top_address(TOP_SUPPRESS_COUNT), 32'h1234_5678);
    reg_expect(top_address(TOP_SUPPRESS_COUNT), 0, "SUPPRESS_COUNT after a write");

    // TIME: 24 bits, a write of 0 loads 1, and the count skips 0 at the wrap
    value = random.next() & 32'h007F_FFFF | 32'h10;
    reg_write(top_address(TOP_TIME), value | 32'hFF00_0000);
    reg_read(top_address(TOP_TIME), data);
    if (data !== value && data !== value + 1)
      fail($sformatf("TIME reads %08h after writing %08h", data, value | 32'hFF00_0000));
    reg_write(top_address(TOP_TIME), 0);
    reg_read(top_address(TOP_TIME), data);
    if (data !== 1 && data !== 2)
      fail($sformatf("TIME reads %08h after writing 0, expected 1", data));
    // Three to four steps of 1,024 cycles from FFFFFF, skipping 0
    reg_write(top_address(TOP_TIME), 32'h00FF_FFFF);
    core_cycles(3 * TIME_UNIT_CYCLES + 100);
    reg_read(top_address(TOP_TIME), data);
    if (data !== 3 && data !== 4)
      fail($sformatf("TIME reads %08h about 3,170 cycles after FFFFFF was written, expected 3 or 4", data));

    // Partition registers and their widths
    for (int p = 0; p < 4; p++) begin
      logic [31:0] values [7];
      logic [31:0] masks  [7];
      logic [9:0]  offsets [7];
      offsets = '{PART_PERIOD, PART_CZ_WARN, PART_CZ_ALARM, PART_CZ_HOLD, PART_PEER_BIN, PART_PEER_THRESH, PART_LE_THRESH};
      masks   = '{32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h0000_00FF, 32'h0000_003F, 32'h0000_FFFF, 32'h0000_FFFF};
      for (int r = 0; r < 7; r++)
        reg_write(part_address(p, offsets[r]), 32'hFFFF_FFFF);
      for (int r = 0; r < 7; r++)
        reg_expect(part_address(p, offsets[r]), masks[r], $sformatf("partition %0d register %03h after writing ones", p, offsets[r]));
      for (int r = 0; r < 7; r++) begin
        values[r] = random.next();
        reg_write(part_address(p, offsets[r]), values[r]);
      end
      for (int t = 1 + p % 2; t < 6; t += 2)
        reg_write(part_address(p, PART_LE_THRESH + 10'(4 * t)), 32'hFFFF_0000 | 32'(t * 4099 + p));
      for (int r = 0; r < 7; r++)
        reg_expect(part_address(p, offsets[r]), values[r] & masks[r], $sformatf("partition %0d register %03h", p, offsets[r]));
      for (int t = 1 + p % 2; t < 6; t += 2)
        reg_expect(part_address(p, PART_LE_THRESH + 10'(4 * t)), 32'(t * 4099 + p),
                   $sformatf("partition %0d LE_THRESH%0d", p, t));
      reg_write(part_address(p, PART_STATUS), 32'hFFFF_FFFF);
      reg_expect(part_address(p, PART_STATUS), 0, $sformatf("partition %0d PART_STATUS after a write", p));
      reg_write(part_address(p, PART_PERIOD), 0);
    end

    // Per-port read-only registers ignore writes
    for (int i = 0; i < 3; i++) begin
      int unsigned port;
      port = random.below(64);
      for (int r = 0; r < 8; r++)
        if (r != 6)
          reg_write(port_address(port, 5'(4 * r)), 32'hFFFF_FFFF);
      check_port_counters_zero(port);
    end

    // Histograms through the sample path, every bin of every port
    run_bin_coverage();
    // Each port position once over the partitions, both macros of each bank,
    // every bin address bit and both halves of a row; all bins of two ports
    walking = '{0, 1, 2, 4, 8, 16, 32, 63, 64, 65, 80, 95, 96, 97, 112, 127};
    full_port[0] = 16 * random.below(4) + random.below(8);
    full_port[1] = 16 * random.below(4) + 8 + random.below(8);
    for (int local_port = 0; local_port < 16; local_port++) begin
      int unsigned port;
      port = 16 * ((local_port + seed) % 4) + local_port;
      foreach (walking[i])
        check_bin(port, walking[i]);
      check_bin(port, random.below(128));
    end
    for (int i = 0; i < 2; i++)
      for (int bin = 0; bin < 128; bin++)
        check_bin(full_port[i], bin);

    // Bin writes with unique values, read back after all are written
    begin
      int unsigned targets [$];
      for (int i = 0; i < 16; i++)
        targets.push_back(128 * (4 * i + random.below(4)) + random.below(128));
      foreach (walking[i])
        targets.push_back(128 * (16 * random.below(4) + i) + walking[i]);
      foreach (targets[i]) begin
        value = {8'(i), 24'(random.next())};
        reg_write(hist_address(targets[i] / 128, targets[i] % 128), value);
        hist.write_bin(targets[i] / 128, targets[i] % 128, value);
      end
      targets.shuffle();
      foreach (targets[i])
        check_bin(targets[i] / 128, targets[i] % 128);
    end

    // Saturation at 2^32-1
    for (int kind = 0; kind < 3; kind++) begin
      int unsigned port;
      int unsigned bin;
      port = random.below(64);
      bin  = (kind == 0) ? random.below(64) : 64 + 32 * (kind - 1) + random.below(32);
      reg_write(hist_address(port, bin), 32'hFFFF_FFFD);
      hist.write_bin(port, bin, 32'hFFFF_FFFD);
      repeat (4) begin
        post_event(port, 2'(kind), fpin_binning::value_for_bin(bin, random));
        @(posedge clk_core);
      end
      settle_samples();
      check_bin(port, bin);
    end

    // Bin writes under traffic on the same bin
    for (int lane = 0; lane < 4; lane++) begin
      int unsigned port;
      int unsigned bin;
      port = 16 * random.below(4) + ((lane < 2) ? 2 * random.below(8) + lane : random.below(16));
      bin  = (lane < 2) ? random.below(64) : (lane == 2) ? 64 + random.below(32) : 96 + random.below(32);
      bin_write_under_traffic(port, bin, lane != 1);
    end

    // Device records through the staging register
    for (int i = 0; i < 3; i++) begin
      int unsigned  device;
      logic [127:0] record;
      device = random.below(1024);
      record = {random.next(), random.next(), random.next(), random.next()};
      for (int w = 0; w < 4; w++)
        reg_write(record_address(device, w), record[32 * w +: 32]);
      staging_known = 0;
      devices.set_record(device, record);
      for (int w = 0; w < 4; w++)
        reg_expect(record_address(device, w), record[32 * w +: 32], $sformatf("device %0d record word %0d", device, w));
    end
    begin
      int unsigned  first;
      int unsigned  second;
      logic [127:0] staged;
      first  = random.below(512);
      second = 512 + random.below(512);
      staged = {random.next(), random.next(), random.next(), random.next()};
      for (int w = 0; w < 3; w++)
        reg_write(record_address(first, w), staged[32 * w +: 32]);
      reg_expect(record_address(first, 0), devices.records[first][31:0], "record word 0 before its commit");
      reg_write(record_address(second, 3), staged[127:96]);
      devices.set_record(second, staged);
      for (int w = 0; w < 4; w++) begin
        reg_expect(record_address(second, w), staged[32 * w +: 32], $sformatf("device %0d committed from staging, word %0d", second, w));
        reg_expect(record_address(first, w), devices.records[first][32 * w +: 32], $sformatf("device %0d not committed, word %0d", first, w));
      end
      staging_known = 0;
    end

    // Pacing entries, in rows that the ageing sweep does not reach during the run
    for (int i = 0; i < 6; i++) begin
      int unsigned device;
      device = 512 + random.below(512);
      value  = random.next();
      reg_write(pace_address(device), value);
      devices.set_pace_entry(device, value);
    end
    for (int i = 0; i < 4; i++) begin
      int unsigned device;
      device = random.below(1024);
      reg_expect(pace_address(device), devices.pace_entry(device), $sformatf("device %0d pacing entry", device));
    end
    for (int d = 512; d < 1024; d++)
      if (devices.pace_entry(d) != 0)
        reg_expect(pace_address(d), devices.pace_entry(d), $sformatf("device %0d pacing entry", d));

    // Error responses, with no effect
    reg_write(top_address(TOP_PACE_INTERVAL), 32'h0012_3456);
    reg_write(top_address(TOP_EVENT_PERIOD), 32'h89AB_CDEF);
    for (int p = 0; p < 4; p++) begin
      reg_write(part_address(p, PART_CZ_WARN), 32'h005A_5A5A ^ 32'(p));
      reg_write(part_address(p, PART_CZ_ALARM), 32'h000A_0B0C ^ 32'(p));
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_slverr_write(top_address(TOP_PACE_INTERVAL) + 16'(offset), 32'h00FF_FFFF, 4'hF, "unaligned top register");
      expect_slverr_read(top_address(TOP_PACE_INTERVAL) + 16'(offset), "unaligned top register");
      expect_slverr_write(hist_address(5, 9) + 16'(offset), 32'h1, 4'hF, "unaligned bin");
      expect_slverr_read(hist_address(5, 9) + 16'(offset), "unaligned bin");
      expect_slverr_write(record_address(700, 3) + 16'(offset), 32'h1, 4'hF, "unaligned record");
      expect_slverr_read(pace_address(700) + 16'(offset), "unaligned pacing entry");
      expect_slverr_write(part_address(offset, PART_CZ_WARN) + 16'(offset), 32'h1, 4'hF, "unaligned partition register");
      expect_slverr_read(port_address(17 * offset, PORT_DROP_COUNT) + 16'(offset), "unaligned port register");
    end
    begin
      logic [3:0] strobes [5];
      strobes = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};
      foreach (strobes[i]) begin
        expect_slverr_write(top_address(TOP_EVENT_PERIOD), 32'h0, strobes[i], "partial strobe on a top register");
        expect_slverr_write(hist_address(5, 9), 32'h0, strobes[i], "partial strobe on a bin");
        expect_slverr_write(part_address(2, PART_CZ_ALARM), 32'h1, strobes[i], "partial strobe on a partition register");
      end
    end
    begin
      logic [15:0] unmapped [$];
      unmapped = '{16'hE030, 16'hE03C, 16'hE040, 16'hE0FC, 16'hE400, 16'hEFFC, 16'hF000, 16'hFFFC};
      unmapped.push_back(part_address(random.below(4), 10'h040));
      unmapped.push_back(part_address(random.below(4), 10'h100 + 10'(4 * random.below(64))));
      unmapped.push_back(part_address(random.below(4), 10'h1FC));
      unmapped.push_back(part_address(random.below(4), 10'h01C));
      unmapped.push_back(part_address(random.below(4), 10'h038));
      unmapped.push_back(part_address(random.below(4), 10'h03C));
      foreach (unmapped[i]) begin
        expect_slverr_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, "unmapped address");
        expect_slverr_read(unmapped[i], "unmapped address");
      end
    end
    reg_expect(top_address(TOP_PACE_INTERVAL), 32'h0012_3456, "PACE_INTERVAL after refused accesses");
    reg_expect(top_address(TOP_EVENT_PERIOD), 32'h89AB_CDEF, "EVENT_PERIOD after refused accesses");
    for (int p = 0; p < 4; p++) begin
      reg_expect(part_address(p, PART_CZ_WARN), 32'h005A_5A5A ^ 32'(p), $sformatf("partition %0d CZ_WARN after refused accesses", p));
      reg_expect(part_address(p, PART_CZ_ALARM), 32'h000A_0B0C ^ 32'(p), $sformatf("partition %0d CZ_ALARM after refused accesses", p));
    end
    check_bin(5, 9);
    reg_expect(record_address(700, 3), devices.records[700][127:96], "device 700 word 3 after refused accesses");

    // Write and read in one cycle
    value = random.next();
    write_and_read_together(top_address(TOP_SWITCH_NAME_HI), value, value);
    value = random.next();
    write_and_read_together(hist_address(33, 70), value, value);
    hist.write_bin(33, 70, value);

    // Registers of every kind once more, with the bin contents
    reg_expect(top_address(TOP_ID), ID_VALUE, "ID at the end");
    check_bin(33, 70);
  endtask
