// ---------------------------------------------------------------------------
// fpin_test_latency.svh  Uncontended sample-to-write latency
// ---------------------------------------------------------------------------

  task test_latency();
    int unsigned     order [$];
    int unsigned     longest;
    int unsigned     measured;

    bring_up();
    fpin_macro_log_pkg::hist_log_enable = 1'b1;
    longest  = 0;
    measured = 0;

    // Every port and kind, in random order
    for (int i = 0; i < 64 * 3; i++)
      order.push_back(i);
    order.shuffle();
    foreach (order[i]) begin
      int unsigned     port;
      int unsigned     partition;
      logic [1:0]      kind;
      logic [21:0]     value;
      longint unsigned captured;
      int              latency;
      int unsigned     writes;

      port      = order[i] / 3;
      partition = port / 16;
      kind      = 2'(order[i] % 3);
      value     = fpin_binning::value_for_bin(kind == 0 ? random.below(64) : 64 + 32 * (kind - 1) + random.below(32), random);

      fpin_macro_log_pkg::hist_writes.delete();
      post_event(port, kind, value);
      @(posedge clk_core);
      captured = capture_cycle[port];
      core_cycles(SAMPLE_TO_WRITE_MAX + 6);

      // First write of this partition after the capture edge
      latency = -1;
      writes  = 0;
      foreach (fpin_macro_log_pkg::hist_writes[k])
        if (fpin_macro_log_pkg::partition_of(fpin_macro_log_pkg::hist_writes[k].instance_path) == int'(partition)) begin
          writes++;
          if (latency < 0)
            latency = int'(fpin_macro_log_pkg::hist_writes[k].cycle - captured);
        end
      if (latency < 0) begin
        fail($sformatf("port %0d kind %0d: no histogram write within %0d cycles", port, kind, SAMPLE_TO_WRITE_MAX + 6));
        continue;
      end
      measured++;
      if (latency > int'(longest))
        longest = latency;
      if (writes != 1)
        fail($sformatf("port %0d kind %0d: %0d histogram writes for one sample", port, kind, writes));
      if (latency != SAMPLE_TO_WRITE)
        fail($sformatf("port %0d kind %0d: sample written %0d cycles after capture, expected %0d",
                       port, kind, latency, SAMPLE_TO_WRITE));
    end
    fpin_macro_log_pkg::hist_log_enable = 1'b0;

    $display("FIGURE sample_to_write_cycles %0d", longest);
    note($sformatf("%0d samples measured, longest latency %0d cycles", measured, longest));
    if (longest > SAMPLE_TO_WRITE_MAX)
      fail($sformatf("sample-to-write latency %0d exceeds %0d", longest, SAMPLE_TO_WRITE_MAX));

    // Each sample counted once in its bin
    for (int port = 0; port < 64; port++)
      for (int bin = 0; bin < 128; bin++)
        if (hist.expected(port, bin) != 0)
          check_bin(port, bin);
  endtask
