// ---------------------------------------------------------------------------
// fpin_model_pkg.sv  Reference model of the block
// ---------------------------------------------------------------------------

package fpin_model_pkg;

  `include "fpin_random.svh"
  `include "fpin_binning.svh"
  `include "fpin_hist_model.svh"
  `include "fpin_congestion_model.svh"
  `include "fpin_device_model.svh"
  `include "fpin_descriptor.svh"
  `include "fpin_scoreboard.svh"

endpackage
