// ---------------------------------------------------------------------------
// fpin_congestion_model.svh  Per-port levels, alarm runs and raises
// ---------------------------------------------------------------------------

class fpin_congestion_model;

  localparam int PORTS = 64;

  typedef struct packed {
    bit          congestion;
    bit          peer;
    logic [1:0]  level;
    logic [7:0]  run;
    logic [31:0] last_period;
  } period_end_t;

  // Partition settings
  logic [23:0] cz_warn     [4];
  logic [23:0] cz_alarm    [4];
  logic [7:0]  cz_hold     [4];
  logic [5:0]  peer_bin    [4];
  logic [15:0] peer_thresh [4];

  // Port state
  logic [1:0]  level       [PORTS];
  logic [7:0]  run         [PORTS];
  logic [23:0] total       [PORTS];
  logic [15:0] peer_count  [PORTS];
  logic [31:0] last_period [PORTS];

  function new();
    reset_all();
  endfunction

  function void reset_partition(int unsigned partition);
    cz_warn[partition]     = 0;
    cz_alarm[partition]    = 0;
    cz_hold[partition]     = 0;
    peer_bin[partition]    = 0;
    peer_thresh[partition] = 0;
    for (int port = 16 * partition; port < 16 * partition + 16; port++) begin
      level[port]       = 0;
      run[port]         = 0;
      total[port]       = 0;
      peer_count[port]  = 0;
      last_period[port] = 0;
    end
  endfunction

  function void reset_all();
    for (int p = 0; p < 4; p++)
      reset_partition(p);
  endfunction

  // Sample accounting within the current period
  function void add_sample(int unsigned port, logic [1:0] kind, logic [21:0] value);
    int unsigned partition;
    partition = port / 16;
    if (kind == 2'd2) begin
      if (25'(total[port]) + 25'(value) > 25'hFF_FFFF)
        total[port] = 24'hFF_FFFF;
      else
        total[port] = total[port] + 24'(value);
    end
    if (kind == 2'd0 && fpin_binning::frame_bin(value) >= peer_bin[partition]) begin
      if (peer_count[port] != 16'hFFFF)
        peer_count[port]++;
    end
  endfunction

  // End of a measurement period
  function period_end_t period_end(int unsigned port);
    period_end_t result;
    int unsigned partition;
    logic [1:0]  old_level;

    partition = port / 16;
    old_level = level[port];

    if (cz_alarm[partition] != 0 && total[port] >= cz_alarm[partition]) begin
      if (run[port] != 8'hFF)
        run[port]++;
      level[port] = (cz_hold[partition] != 0 && run[port] >= cz_hold[partition]) ? 2'd3 : 2'd2;
    end
    else if (cz_warn[partition] != 0 && total[port] >= cz_warn[partition]) begin
      level[port] = 2'd1;
      run[port]   = 0;
    end
    else begin
      level[port] = 2'd0;
      run[port]   = 0;
    end

    last_period[port] = {peer_count[port], total[port][23:8]};

    result.congestion  = (level[port] != 0) || (old_level != 0);
    result.peer        = (peer_thresh[partition] != 0) && (peer_count[port] >= peer_thresh[partition]);
    result.level       = level[port];
    result.run         = run[port];
    result.last_period = last_period[port];

    total[port]      = 0;
    peer_count[port] = 0;
    return result;
  endfunction

  // PORT_STATUS without its pending bits
  function logic [31:0] port_status(int unsigned port);
    return {8'd0, run[port], 8'd0, 6'd0, level[port]};
  endfunction

endclass
