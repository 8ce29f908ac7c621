// ---------------------------------------------------------------------------
// fpin_macro_log_pkg.sv  Write log kept by the macro models
// ---------------------------------------------------------------------------

package fpin_macro_log_pkg;

  typedef struct {
    string           instance_path;
    int unsigned     row;
    logic [63:0]     mask;
    logic [63:0]     data;
    time             at;
    longint unsigned cycle;
  } hist_write_t;

  // Logging is off until the bench turns it on, to keep long runs small
  bit          hist_log_enable = 1'b0;
  hist_write_t hist_writes[$];
  longint unsigned hist_write_total = 0;

  // Core cycle stamp, advanced by the bench at each falling edge of clk_core so
  // that a write at a rising edge reads it without a race
  longint unsigned core_cycle = 0;

  function automatic void count_hist_write();
    hist_write_total++;
  endfunction

  function automatic void log_hist_write(string instance_path, int unsigned row,
                                         logic [63:0] mask, logic [63:0] data, time at);
    hist_write_t entry;
    hist_write_total++;
    if (!hist_log_enable)
      return;
    entry.instance_path = instance_path;
    entry.row           = row;
    entry.mask          = mask;
    entry.data          = data;
    entry.at            = at;
    entry.cycle         = core_cycle;
    hist_writes.push_back(entry);
  endfunction

  // Partition of a logged write, from the u_part<N> scope in its path
  function automatic int partition_of(string instance_path);
    for (int i = 0; i + 6 < instance_path.len(); i++)
      if (instance_path.substr(i, i + 5) == "u_part") begin
        byte digit;
        digit = instance_path[i + 6];
        if (digit >= "0" && digit <= "3")
          return digit - "0";
      end
    return -1;
  endfunction

  // Lane of a logged write, from the u_lane<N> scope in its path
  function automatic int lane_of(string instance_path);
    for (int i = 0; i + 6 < instance_path.len(); i++)
      if (instance_path.substr(i, i + 5) == "u_lane") begin
        byte digit;
        digit = instance_path[i + 6];
        if (digit >= "0" && digit <= "3")
          return digit - "0";
      end
    return -1;
  endfunction

  // Macro of a logged write within its bank, 0 for u_ram_a and 1 for u_ram_b
  function automatic int macro_of(string instance_path);
    for (int i = 0; i + 6 < instance_path.len(); i++)
      if (instance_path.substr(i, i + 5) == "u_ram_") begin
        if (instance_path[i + 6] == "a")
          return 0;
        if (instance_path[i + 6] == "b")
          return 1;
      end
    return -1;
  endfunction

endpackage
