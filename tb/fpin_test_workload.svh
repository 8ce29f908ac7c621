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
  endtask
