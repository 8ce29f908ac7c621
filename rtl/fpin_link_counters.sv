// ---------------------------------------------------------------------------
// fpin_link_counters.sv  Link error counters with threshold compare
// ---------------------------------------------------------------------------

module fpin_link_counters
  import fpin_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [15:0]            error_valid,
  input  logic [15:0][5:0]       error_flags,
  input  logic [15:0][5:0]       restart,
  input  logic [5:0][15:0]       threshold,
  output logic [15:0][5:0][15:0] count,
  output logic [15:0][5:0]       over_threshold
);

  logic [5:0] threshold_set;

  for (genvar flag = 0; flag < LINK_ERROR_TYPES; flag++) begin : g_threshold
    assign threshold_set[flag] = |threshold[flag];
  end

  for (genvar port = 0; port < PART_PORTS; port++) begin : g_port
    for (genvar flag = 0; flag < LINK_ERROR_TYPES; flag++) begin : g_flag
      logic        error;
      logic        counter_clock;
      logic [15:0] counter;

      assign error = error_valid[port] & error_flags[port][flag];

      // Each counter is clocked only on a restart or on an error below
      // saturation, which leaves the increment without a clamp
      fpin_clock_gate u_gate (
        .clk       (clk),
        .enable    ((error & ~&counter) | restart[port][flag]),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (counter_clock)
      );

      // An error in the cycle of the restart counts towards the next notification
      always_ff @(posedge counter_clock) begin
        if (reset)
          counter <= '0;
        else if (restart[port][flag])
          counter <= {15'd0, error};
        else
          counter <= counter + 16'd1;
      end

      assign count[port][flag]          = counter;
      assign over_threshold[port][flag] = threshold_set[flag] & (counter >= threshold[flag]);
    end
  end

endmodule
