// ---------------------------------------------------------------------------
// fpin_macro_log_pkg.sv  Write log kept by the macro models
// ---------------------------------------------------------------------------

package fpin_macro_log_pkg;

  typedef struct {
    string       instance_path;
    int unsigned row;
    logic [63:0] mask;
    logic [63:0] data;
    time         at;
  } hist_write_t;

  // Logging is off until the bench turns it on, to keep long runs small
  bit          hist_log_enable = 1'b0;
  hist_write_t hist_writes[$];
  longint unsigned hist_write_total = 0;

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
    hist_writes.push_back(entry);
  endfunction

endpackage
