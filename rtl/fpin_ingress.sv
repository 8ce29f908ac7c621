// ---------------------------------------------------------------------------
// fpin_ingress.sv  Port capture flops, kind decode and binning
// ---------------------------------------------------------------------------

module fpin_ingress
  import fpin_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [15:0]            ll_ev_valid,
  input  logic [383:0]           ll_ev_data,
  output logic [15:0]            frame_valid,
  output logic [15:0]            exchange_valid,
  output logic [15:0]            credit_valid,
  output logic [15:0]            error_valid,
  output logic [15:0][5:0]       frame_bin,
  output logic [15:0][4:0]       coarse_bin,
  output logic [15:0][21:0]      sample_value
);

  logic [15:0]  capture_valid;
  logic [383:0] capture_data;

  // -------------------------------------------------------------------------
  // Capture
  // -------------------------------------------------------------------------

  // Qualified by the registered reset. The rst_n pin rises one edge earlier
  // and would let an event in while the partition is still in reset.
  always_ff @(posedge clk) begin
    if (reset)
      capture_valid <= '0;
    else
      capture_valid <= ll_ev_valid;
  end

  always_ff @(posedge clk) begin
    capture_data <= ll_ev_data;
  end

  // -------------------------------------------------------------------------
  // Decode and bin
  // -------------------------------------------------------------------------

  for (genvar port = 0; port < PART_PORTS; port++) begin : g_port
    logic [1:0] kind;

    assign kind               = capture_data[EVENT_WIDTH*port + 22 +: 2];
    assign sample_value[port] = capture_data[EVENT_WIDTH*port +: 22];

    assign frame_valid[port]    = capture_valid[port] & (kind == KIND_FRAME_TRANSIT);
    assign exchange_valid[port] = capture_valid[port] & (kind == KIND_EXCHANGE);
    assign credit_valid[port]   = capture_valid[port] & (kind == KIND_CREDIT_ZERO);
    assign error_valid[port]    = capture_valid[port] & (kind == KIND_LINK_ERROR);

    fpin_log_bin u_log_bin (
      .value      (sample_value[port]),
      .frame_bin  (frame_bin[port]),
      .coarse_bin (coarse_bin[port])
    );
  end

endmodule
