// ---------------------------------------------------------------------------
// fpin_tb_stimulus.svh  Link layer event driver and sample accounting
// ---------------------------------------------------------------------------

  // Events posted for the next capture edge
  bit              next_valid [64];
  logic [23:0]     next_word  [64];

  // Accounting of what reached the pins
  bit              account_samples = 1;
  bit              junk_data       = 1;
  longint unsigned capture_cycle   [64];
  longint unsigned offered         [64][4];
  longint unsigned link_errors     [64][6];
  longint unsigned events_driven   = 0;

  function void init_stimulus();
    for (int port = 0; port < 64; port++) begin
      next_valid[port]    = 0;
      next_word[port]     = '0;
      capture_cycle[port] = 0;
      for (int t = 0; t < 6; t++)
        link_errors[port][t] = 0;
      for (int k = 0; k < 4; k++)
        offered[port][k] = 0;
    end
  endfunction

  // Post one event; it reaches the pins at the next falling edge and is captured
  // at the rising edge after
  task post_event(int unsigned port, logic [1:0] kind, logic [21:0] value);
    drive_point();
    post_event_now(port, kind, value);
  endtask

  // The same without the wait for the drive point, for loops that post many
  // events in one cycle after one call of drive_point
  function void post_event_now(int unsigned port, logic [1:0] kind, logic [21:0] value);
    if (next_valid[port])
      fail($sformatf("bench posted two events for port %0d in one cycle", port));
    next_valid[port] = 1;
    next_word[port]  = {kind, value};
  endfunction

  // Events of the next cycle, called by the top at each falling edge
  function void apply_events(longint unsigned cycle, output logic [63:0] valid, inout logic [1535:0] data);
    for (int port = 0; port < 64; port++) begin
      if (next_valid[port]) begin
        valid[port]           = 1'b1;
        data[24 * port +: 24] = next_word[port];
        capture_cycle[port]   = cycle;
        events_driven++;
        if (account_samples)
          account_event(port, next_word[port]);
      end
      else begin
        valid[port] = 1'b0;
        if (junk_data)
          data[24 * port +: 24] = 24'(random.next());
      end
      next_valid[port] = 0;
    end
  endfunction

  function void account_event(int unsigned port, logic [23:0] word);
    logic [1:0]  kind;
    logic [21:0] value;
    kind  = word[23:22];
    value = word[21:0];
    offered[port][kind]++;
    if (kind == 2'd3) begin
      for (int t = 0; t < 6; t++)
        if (value[t])
          link_errors[port][t]++;
    end
    else begin
      hist.add_sample(port, kind, value);
    end
    congestion.add_sample(port, kind, value);
  endfunction

  function void clear_offered();
    for (int port = 0; port < 64; port++) begin
      for (int t = 0; t < 6; t++)
        link_errors[port][t] = 0;
      for (int k = 0; k < 4; k++)
        offered[port][k] = 0;
    end
  endfunction

  // =========================================================================
  // Waiting
  // =========================================================================

  task core_cycles(int unsigned count);
    repeat (count) @(posedge clk_core);
  endtask

  task axi_cycles(int unsigned count);
    repeat (count) @(posedge clk_axi);
  endtask

  // Let every posted sample reach its bin
  task settle_samples();
    core_cycles(24);
  endtask
