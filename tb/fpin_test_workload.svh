// ---------------------------------------------------------------------------
// fpin_test_workload.svh  Sustained update rate on every port
// ---------------------------------------------------------------------------

  // Four samples per partition per cycle, one in each lane. Each lane stays on
  // one port and one bin for a block of cycles, so updates of one bin come back
  // to back, and the blocks move over all 64 ports.
  task run_lane_traffic(int unsigned cycles, logic [21:0] lane_value [4][4]);
    int unsigned block_left [4];
    int unsigned lane_port  [4][4];

    for (int p = 0; p < 4; p++)
      block_left[p] = 0;

    repeat (cycles) begin
      for (int p = 0; p < 4; p++) begin
        if (block_left[p] == 0) begin
          int unsigned used;
          block_left[p]   = 1 << random.below(5);
          lane_port[p][0] = 2 * random.below(8);
          lane_port[p][1] = 2 * random.below(8) + 1;
          used            = (1 << lane_port[p][0]) | (1 << lane_port[p][1]);
          for (int lane = 2; lane < 4; lane++) begin
            do
              lane_port[p][lane] = random.below(16);
            while (used[lane_port[p][lane]]);
            used = used | (1 << lane_port[p][lane]);
          end
        end
        block_left[p]--;
        post_event(16 * p + lane_port[p][0], 2'd0, lane_value[p][0]);
        post_event(16 * p + lane_port[p][1], 2'd0, lane_value[p][1]);
        post_event(16 * p + lane_port[p][2], 2'd1, lane_value[p][2]);
        post_event(16 * p + lane_port[p][3], 2'd2, lane_value[p][3]);
      end
      @(posedge clk_core);
    end
  endtask

  task test_workload();
    logic [21:0]     lane_value [4][4];
    int unsigned     window;
    int unsigned     warmup;
    longint unsigned window_start;
    longint unsigned window_end;
    longint unsigned writes_before;
    longint unsigned writes_after;
    longint unsigned samples_before;
    int unsigned     committed [4];
    real             rate [4];
    real             lowest;
    realtime         start_ns;
    realtime         end_ns;
    logic [31:0]     data;

    window = 2000;
    warmup = 64;
    void'($value$plusargs("window=%d", window));

    // Idle ports hold their data, as a link layer would
    junk_data = 0;
    bring_up();

    // One bin per lane and partition
    for (int p = 0; p < 4; p++) begin
      lane_value[p][0] = fpin_binning::value_for_bin(random.below(64), random);
      lane_value[p][1] = random.chance(50) ? lane_value[p][0] : fpin_binning::value_for_bin(random.below(64), random);
      lane_value[p][2] = fpin_binning::value_for_bin(64 + random.below(32), random);
      lane_value[p][3] = fpin_binning::value_for_bin(96 + random.below(32), random);
    end

    // Traffic and window
    fpin_macro_log_pkg::hist_writes.delete();
    fpin_macro_log_pkg::hist_log_enable = 1'b1;
    writes_before  = fpin_macro_log_pkg::hist_write_total;
    samples_before = events_driven;
    window_start   = fpin_macro_log_pkg::core_cycle + warmup;
    window_end     = window_start + window;
    fork
      run_lane_traffic(warmup + window + 32, lane_value);
      begin
        wait (fpin_macro_log_pkg::core_cycle == window_start);
        start_ns = $realtime;
        wait (fpin_macro_log_pkg::core_cycle == window_end);
        end_ns = $realtime;
      end
    join
    settle_samples();
    writes_after = fpin_macro_log_pkg::hist_write_total;
    fpin_macro_log_pkg::hist_log_enable = 1'b0;

    // Committed updates per partition
    for (int p = 0; p < 4; p++)
      committed[p] = 0;
    foreach (fpin_macro_log_pkg::hist_writes[i]) begin
      int partition;
      partition = fpin_macro_log_pkg::partition_of(fpin_macro_log_pkg::hist_writes[i].instance_path);
      if (partition < 0)
        fail($sformatf("histogram write from %s outside the partitions", fpin_macro_log_pkg::hist_writes[i].instance_path));
      else if (fpin_macro_log_pkg::hist_writes[i].cycle >= window_start &&
               fpin_macro_log_pkg::hist_writes[i].cycle < window_end)
        committed[partition]++;
    end
    fpin_macro_log_pkg::hist_writes.delete();

    lowest = 4.0;
    for (int p = 0; p < 4; p++) begin
      rate[p] = real'(committed[p]) / real'(window);
      if (rate[p] < lowest)
        lowest = rate[p];
      note($sformatf("partition %0d committed %0d updates in %0d cycles, %0.3f per cycle", p, committed[p], window, rate[p]));
      if (committed[p] != 4 * window)
        fail($sformatf("partition %0d committed %0d updates in the window, expected %0d", p, committed[p], 4 * window));
    end
    if (writes_after - writes_before != events_driven - samples_before)
      fail($sformatf("%0d histogram writes for %0d samples", writes_after - writes_before, events_driven - samples_before));

    $display("FIGURE updates_per_cycle %0.2f", lowest);
    $display("FIGURE workload_window_start_ns %0.1f", start_ns);
    $display("FIGURE workload_window_end_ns %0.1f", end_ns);

    // No sample dropped, and totals by register reads
    for (int port = 0; port < 64; port++) begin
      reg_read(port_address(port, PORT_DROP_COUNT), data);
      if (data !== 0)
        fail($sformatf("port %0d dropped %0d samples under the workload", port, data));
    end
    for (int p = 0; p < 4; p++)
      for (int port = 16 * p; port < 16 * p + 16; port++) begin
        check_bin(port, fpin_binning::port_bin(2'd0, lane_value[p][port % 2]));
        check_bin(port, fpin_binning::port_bin(2'd1, lane_value[p][2]));
        check_bin(port, fpin_binning::port_bin(2'd2, lane_value[p][3]));
      end

    full_load_wait();
  endtask

  // =========================================================================
  // Wait under full load
  // =========================================================================

  // Port, kind and bin of a logged sample write. A lane's bin index is
  // {queue, bin} on lanes 0 and 1 and {port, bin} on lanes 2 and 3, and
  // index bit 8 picks the macro, bits 7 to 1 the row and bit 0 the half.
  function bit place_of_write(fpin_macro_log_pkg::hist_write_t entry, output int unsigned port,
                              output int unsigned kind, output int unsigned bin, output int unsigned lane);
    int          partition;
    int          lane_found;
    int          macro;
    int unsigned half;
    int unsigned index;
    partition  = fpin_macro_log_pkg::partition_of(entry.instance_path);
    lane_found = fpin_macro_log_pkg::lane_of(entry.instance_path);
    macro      = fpin_macro_log_pkg::macro_of(entry.instance_path);
    if (entry.mask == 64'h0000_0000_FFFF_FFFF)
      half = 0;
    else if (entry.mask == 64'hFFFF_FFFF_0000_0000)
      half = 1;
    else
      return 0;
    if (partition < 0 || lane_found < 0 || macro < 0)
      return 0;
    lane  = lane_found;
    index = 256 * macro + 2 * entry.row + half;
    if (lane < 2) begin
      port = 16 * partition + 2 * (index / 64) + lane;
      kind = 0;
      bin  = index % 64;
    end
    else begin
      port = 16 * partition + index / 32;
      kind = lane - 1;
      bin  = index % 32;
    end
    return 1;
  endfunction

  // Every port offers a sample in every cycle, each kind in turn, so every
  // queue of every lane stays full. A sample waits for at most
  // EVENT_QUEUE_DEPTH turns of its queue, each after at most one sample of
  // every other queue of its lane, so it is written within
  // EVENT_QUEUE_DEPTH x queues + 3 cycles of its capture. Each sample's bin
  // counts its offers of that kind, which names it among the offers of some
  // 96 cycles at least.
  task full_load_wait();
    localparam int unsigned LOAD_CYCLES = 240;
    localparam int unsigned OFFERS      = LOAD_CYCLES / 3;
    longint unsigned offered_at [3][OFFERS];
    int unsigned     next_offer [64][3];
    int unsigned     written [64][3];
    int unsigned     bound [4];
    int unsigned     longest [4];
    int unsigned     lane_writes [4][4];

    for (int lane = 0; lane < 4; lane++) begin
      bound[lane]   = fpin_pkg::EVENT_QUEUE_DEPTH * ((lane < 2) ? 8 : 16) + 3;
      longest[lane] = 0;
      for (int p = 0; p < 4; p++)
        lane_writes[p][lane] = 0;
    end
    for (int port = 0; port < 64; port++)
      for (int kind = 0; kind < 3; kind++) begin
        next_offer[port][kind] = 0;
        written[port][kind]    = 0;
      end

    // Offer n of a kind carries tag n in its bin
    account_samples = 0;
    fpin_macro_log_pkg::hist_writes.delete();
    fpin_macro_log_pkg::hist_log_enable = 1'b1;
    for (int cycle = 0; cycle < int'(OFFERS) * 3; cycle++) begin
      int unsigned kind;
      int unsigned tag;
      kind = cycle % 3;
      tag  = (kind == 0) ? (cycle / 3) % 64 : (cycle / 3) % 32;
      drive_point();
      for (int port = 0; port < 64; port++)
        post_event_now(port, 2'(kind), fpin_binning::value_for_bin((kind == 0) ? tag : 32 + 32 * kind + tag, random));
      @(posedge clk_core);
      offered_at[kind][cycle / 3] = capture_cycle[0];
    end
    settle_samples();
    core_cycles(40);
    fpin_macro_log_pkg::hist_log_enable = 1'b0;
    account_samples = 1;

    // Each write against the oldest offer of its tag; the offers before it
    // were dropped
    foreach (fpin_macro_log_pkg::hist_writes[i]) begin
      int unsigned port;
      int unsigned kind;
      int unsigned bin;
      int unsigned lane;
      int unsigned latency;
      int unsigned tags;
      if (!place_of_write(fpin_macro_log_pkg::hist_writes[i], port, kind, bin, lane)) begin
        fail($sformatf("full load: write to row %0d mask %016h of %s names no sample",
                       fpin_macro_log_pkg::hist_writes[i].row, fpin_macro_log_pkg::hist_writes[i].mask,
                       fpin_macro_log_pkg::hist_writes[i].instance_path));
        continue;
      end
      tags = (kind == 0) ? 64 : 32;
      while (next_offer[port][kind] < OFFERS && next_offer[port][kind] % tags != bin)
        next_offer[port][kind]++;
      if (next_offer[port][kind] >= OFFERS) begin
        fail($sformatf("full load: port %0d kind %0d bin %0d written at cycle %0d with no such sample waiting",
                       port, kind, bin, fpin_macro_log_pkg::hist_writes[i].cycle));
        continue;
      end
      latency = int'(fpin_macro_log_pkg::hist_writes[i].cycle - offered_at[kind][next_offer[port][kind]]);
      next_offer[port][kind]++;
      written[port][kind]++;
      lane_writes[port / 16][lane]++;
      if (latency > longest[lane])
        longest[lane] = latency;
      if (latency < SAMPLE_TO_WRITE || latency > bound[lane])
        fail($sformatf("full load: port %0d kind %0d sample written %0d cycles after capture, bound %0d on lane %0d",
                       port, kind, latency, bound[lane], lane));
    end
    fpin_macro_log_pkg::hist_writes.delete();

    // Every queue served in every round of its lane, every lane busy
    for (int port = 0; port < 64; port++)
      for (int kind = 0; kind < 3; kind++) begin
        int unsigned queues;
        queues = (kind == 0) ? 8 : 16;
        if (written[port][kind] < LOAD_CYCLES / queues - 2)
          fail($sformatf("full load: port %0d kind %0d written %0d times in %0d cycles of %0d queues",
                         port, kind, written[port][kind], LOAD_CYCLES, queues));
      end
    for (int p = 0; p < 4; p++)
      for (int lane = 0; lane < 4; lane++)
        if (lane_writes[p][lane] < LOAD_CYCLES - 8)
          fail($sformatf("full load: lane %0d of partition %0d wrote %0d samples in %0d cycles", lane, p,
                         lane_writes[p][lane], LOAD_CYCLES));
    $display("FIGURE full_load_wait_frame_cycles %0d", (longest[0] > longest[1]) ? longest[0] : longest[1]);
    $display("FIGURE full_load_wait_coarse_cycles %0d", (longest[2] > longest[3]) ? longest[2] : longest[3]);
    note($sformatf("full load: longest waits %0d %0d %0d %0d cycles on lanes 0 to 3, bounds %0d and %0d",
                   longest[0], longest[1], longest[2], longest[3], bound[0], bound[2]));
  endtask
