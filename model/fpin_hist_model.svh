// ---------------------------------------------------------------------------
// fpin_hist_model.svh  Expected histogram bin_counts and sample accounting
// ---------------------------------------------------------------------------

class fpin_hist_model;

  localparam int PORTS = 64;
  localparam int BINS  = 128;

  longint unsigned bin_counts [PORTS][BINS];

  function new();
    clear_all();
  endfunction

  // Bank clear
  function void clear_all();
    for (int p = 0; p < PORTS / 16; p++)
      clear_partition(p);
  endfunction

  function void clear_partition(int unsigned partition);
    for (int port = 16 * partition; port < 16 * partition + 16; port++) begin
      for (int bin = 0; bin < BINS; bin++)
        bin_counts[port][bin] = 0;
    end
  endfunction

  // Counted sample, saturating at 2^32-1
  function void count(int unsigned port, int unsigned bin);
    if (bin_counts[port][bin] < 64'hFFFF_FFFF)
      bin_counts[port][bin]++;
  endfunction

  function void add_sample(int unsigned port, logic [1:0] kind, logic [21:0] value);
    count(port, fpin_binning::port_bin(kind, value));
  endfunction

  function void write_bin(int unsigned port, int unsigned bin, logic [31:0] value);
    bin_counts[port][bin] = value;
  endfunction

  function logic [31:0] expected(int unsigned port, int unsigned bin);
    return bin_counts[port][bin][31:0];
  endfunction

endclass
