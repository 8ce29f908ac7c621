// ---------------------------------------------------------------------------
// fpin_test_overflow.svh  Queue overflow, drop counts and conservation
// ---------------------------------------------------------------------------

  // Drop counts read so far, by port
  logic [31:0] drops_seen [64];

  // Counted plus dropped against offered, on a few ports of each partition
  task check_conservation(int unsigned target_bins [64][3], string what);
    logic [31:0]     dropped;
    logic [31:0]     data;
    longint unsigned counted;
    longint unsigned total_offered;
    for (int i = 0; i < 16; i++) begin
      int unsigned port;
      port    = 4 * i + random.below(4);
      counted = 0;
      for (int k = 0; k < 3; k++) begin
        reg_read(hist_address(port, target_bins[port][k]), data);
        counted += data;
      end
      reg_read(port_address(port, PORT_DROP_COUNT), dropped);
      drops_seen[port] = dropped;
      total_offered    = offered[port][0] + offered[port][1] + offered[port][2];
      if (counted + dropped != total_offered)
        fail($sformatf("%s: port %0d counted %0d and dropped %0d of %0d samples", what, port, counted, dropped, total_offered));
    end
  endtask

  // All ports of one lane offer one sample in each of a number of cycles, on
  // the given bins in turn
  task lane_burst(int unsigned partition, int unsigned lane, int unsigned cycles, int unsigned lane_bins [64][3][3],
                  int unsigned choices);
    for (int cycle = 0; cycle < int'(cycles); cycle++) begin
      for (int local_port = 0; local_port < 16; local_port++) begin
        int unsigned port;
        int unsigned kind;
        port = 16 * partition + local_port;
        kind = (lane < 2) ? 0 : lane - 1;
        if (lane >= 2 || local_port % 2 == lane)
          post_event(port, 2'(kind), fpin_binning::value_for_bin(lane_bins[port][kind][cycle % choices], random));
      end
      @(posedge clk_core);
    end
    settle_samples();
  endtask

  // Drops of a lane's ports since they were last read
  task lane_drops(int unsigned partition, int unsigned lane, output int unsigned dropped);
    logic [31:0] data;
    dropped = 0;
    for (int local_port = 0; local_port < 16; local_port++)
      if (lane >= 2 || local_port % 2 == lane) begin
        int unsigned port;
        port = 16 * partition + local_port;
        reg_read(port_address(port, PORT_DROP_COUNT), data);
        dropped         += data - drops_seen[port];
        drops_seen[port] = data;
      end
  endtask

  function int unsigned bin_of_kind(int unsigned kind);
    return (kind == 0) ? random.below(64) : 32 + 32 * kind + random.below(32);
  endfunction

  task test_overflow();
    int unsigned target_bins [64][3];
    int unsigned burst_bins [64][3][3];
    int unsigned dropped;
    int unsigned depth;
    logic [31:0] data;

    bring_up();
    depth = fpin_pkg::EVENT_QUEUE_DEPTH;

    // Four different bins for each port and kind
    for (int port = 0; port < 64; port++) begin
      drops_seen[port] = 0;
      for (int kind = 0; kind < 3; kind++) begin
        int unsigned chosen [$];
        while (chosen.size() < 4) begin
          int unsigned bin;
          bin = bin_of_kind(kind);
          if (!(bin inside {chosen}))
            chosen.push_back(bin);
        end
        target_bins[port][kind] = chosen[0];
        for (int i = 0; i < 3; i++)
          burst_bins[port][kind][i] = chosen[i + 1];
      end
    end

    // Overload, one kind per port in each round and every kind of every port
    // over the rounds: every port drops, and what it counted and dropped adds
    // up to what it was offered
    for (int round = 0; round < 3; round++) begin
      account_samples = 0;
      for (int port = 0; port < 64; port++)
        for (int k = 0; k < 3; k++)
          offered[port][k] = 0;
      for (int cycle = 0; cycle < 100; cycle++) begin
        for (int port = 0; port < 64; port++)
          if (random.chance(90)) begin
            int unsigned kind;
            kind = (port + round + seed) % 3;
            post_event(port, 2'(kind), fpin_binning::value_for_bin(target_bins[port][kind], random));
            offered[port][kind]++;
          end
        @(posedge clk_core);
      end
      settle_samples();
      account_samples = 1;
      for (int port = 0; port < 64; port++) begin
        int unsigned kind;
        kind = (port + round + seed) % 3;
        reg_read(hist_address(port, target_bins[port][kind]), data);
        hist.write_bin(port, target_bins[port][kind], data);
        reg_read(port_address(port, PORT_DROP_COUNT), dropped);
        if (dropped == drops_seen[port])
          fail($sformatf("port %0d dropped nothing of kind %0d under overload", port, kind));
        if (data + dropped - drops_seen[port] != offered[port][kind])
          fail($sformatf("overload round %0d: port %0d counted %0d and dropped %0d of %0d samples of kind %0d",
                         round, port, data, dropped - drops_seen[port], offered[port][kind], kind));
        drops_seen[port] = dropped;
      end
    end

    // A burst of the queue depth on two bins in turn is counted whole, one more
    // overflows
    for (int lane = 0; lane < 4; lane++) begin
      int unsigned partition;
      int unsigned queues;
      int unsigned kind;
      partition = (lane + seed) % 4;
      queues    = (lane < 2) ? 8 : 16;
      kind      = (lane < 2) ? 0 : lane - 1;
      lane_burst(partition, lane, depth, burst_bins, 2);
      for (int local_port = 0; local_port < 16; local_port++)
        if (lane >= 2 || local_port % 2 == lane) begin
          check_bin(16 * partition + local_port, burst_bins[16 * partition + local_port][kind][0]);
          check_bin(16 * partition + local_port, burst_bins[16 * partition + local_port][kind][1]);
        end
      account_samples = 0;
      lane_burst(partition, lane, depth + 1, burst_bins, 1);
      account_samples = 1;
      lane_drops(partition, lane, dropped);
      if (dropped < queues - depth - 1)
        fail($sformatf("lane %0d of partition %0d dropped %0d samples of a burst of %0d on %0d queues, expected at least %0d",
                       lane, partition, dropped, depth + 1, queues, queues - depth - 1));
      core_cycles(16);
    end

    // A queue at its depth takes a sample at the edge where one leaves: a port
    // at one sample per cycle, with one bin access to its lane, drops nothing
    for (int lane = 0; lane < 4; lane++) begin
      int unsigned port;
      int unsigned other;
      int unsigned kind;
      logic [31:0] drops_before;
      port  = 16 * random.below(4) + ((lane < 2) ? 2 * random.below(8) + lane : random.below(16));
      other = (lane < 2) ? 16 * (port / 16) + (port % 16 + 2) % 16 : 16 * (port / 16) + (port % 16 + 1) % 16;
      kind  = (lane < 2) ? 0 : lane - 1;
      reg_read(port_address(port, PORT_DROP_COUNT), drops_before);
      fork
        repeat (60) begin
          post_event(port, 2'(kind), fpin_binning::value_for_bin(burst_bins[port][kind][1], random));
          @(posedge clk_core);
        end
        begin
          core_cycles(20);
          reg_read(hist_address(other, target_bins[other][kind]), data);
        end
      join
      settle_samples();
      reg_expect(port_address(port, PORT_DROP_COUNT), drops_before,
                 $sformatf("port %0d DROP_COUNT after a stream of one sample per cycle and one access to its lane", port));
      check_bin(port, burst_bins[port][kind][1]);
      drops_seen[port] = drops_before;
    end

    // The same on every queue of one partition, four lanes at a time. Each
    // round streams four different ports, one per lane, while an access to
    // each lane takes a slot.
    for (int round = 0; round < 16; round++) begin
      int unsigned partition;
      int unsigned ports [4];
      int unsigned kinds [4];
      logic [31:0] drops_before [4];
      partition = seed % 4;
      ports[0]  = 16 * partition + 2 * (round % 8);
      ports[1]  = 16 * partition + 2 * (round % 8) + 1;
      ports[2]  = 16 * partition + (2 * (round % 8) + 2 + round / 8) % 16;
      ports[3]  = 16 * partition + (2 * (round % 8) + 4 + round / 8) % 16;
      kinds     = '{0, 0, 1, 2};
      for (int lane = 0; lane < 4; lane++)
        reg_read(port_address(ports[lane], PORT_DROP_COUNT), drops_before[lane]);
      fork
        repeat (160) begin
          for (int lane = 0; lane < 4; lane++)
            post_event(ports[lane], 2'(kinds[lane]),
                       fpin_binning::value_for_bin(burst_bins[ports[lane]][kinds[lane]][2], random));
          @(posedge clk_core);
        end
        begin
          core_cycles(12);
          for (int lane = 0; lane < 4; lane++) begin
            int unsigned other;
            other = (lane < 2) ? 16 * partition + (ports[lane] % 16 + 2) % 16
                               : 16 * partition + (ports[lane] % 16 + 1) % 16;
            reg_read(hist_address(other, target_bins[other][kinds[lane]]), data);
          end
        end
      join
      settle_samples();
      for (int lane = 0; lane < 4; lane++) begin
        reg_expect(port_address(ports[lane], PORT_DROP_COUNT), drops_before[lane],
                   $sformatf("port %0d kind %0d DROP_COUNT after a stream with an access to its lane",
                             ports[lane], kinds[lane]));
        check_bin(ports[lane], burst_bins[ports[lane]][kinds[lane]][2]);
        drops_seen[ports[lane]] = drops_before[lane];
      end
    end

    // A write clears DROP_COUNT, on every port, each of which dropped above
    for (int port = 0; port < 64; port++) begin
      reg_read(port_address(port, PORT_DROP_COUNT), data);
      if (data == 0)
        fail($sformatf("port %0d DROP_COUNT is 0 before its clear", port));
      reg_write(port_address(port, PORT_DROP_COUNT), random.next());
      reg_expect(port_address(port, PORT_DROP_COUNT), 0, $sformatf("port %0d DROP_COUNT after a write", port));
    end

    // Samples during a core reset are ignored, during the bank clear dropped and counted
    account_samples = 0;
    assert_core_reset();
    clear_offered();
    core_cycles(7);
    repeat (4) begin
      for (int port = 0; port < 64; port++)
        post_event(port, 2'd1, fpin_binning::value_for_bin(target_bins[port][1], random));
      @(posedge clk_core);
    end
    release_core_reset();
    core_cycles(16);
    // Every kind on every port, each kind on its own cycles
    for (int cycle = 0; cycle < 42; cycle++) begin
      for (int port = 0; port < 64; port++)
        if (random.chance(50)) begin
          int unsigned kind;
          kind = (cycle + port) % 3;
          post_event(port, 2'(kind), fpin_binning::value_for_bin(target_bins[port][kind], random));
          offered[port][kind]++;
        end
      @(posedge clk_core);
    end
    account_samples = 1;
    wait_clears(0);
    for (int port = 0; port < 64; port++) begin
      longint unsigned total_offered;
      total_offered = offered[port][0] + offered[port][1] + offered[port][2];
      reg_expect(port_address(port, PORT_DROP_COUNT), 32'(total_offered), $sformatf("port %0d drops during the bank clear", port));
      if (port % 4 == seed % 4)
        for (int k = 0; k < 3; k++)
          check_bin(port, target_bins[port][k]);
    end

    // Conservation again after the clear, the drops of the clear included
    for (int cycle = 0; cycle < 200; cycle++) begin
      for (int port = 0; port < 64; port++)
        if (random.chance(60)) begin
          int unsigned kind;
          kind = random.below(3);
          post_event(port, 2'(kind), fpin_binning::value_for_bin(target_bins[port][kind], random));
        end
      @(posedge clk_core);
    end
    settle_samples();
    check_conservation(target_bins, "after the clear");
  endtask
