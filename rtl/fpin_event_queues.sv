// ---------------------------------------------------------------------------
// fpin_event_queues.sv  Per-port sample queues and drop counters
// ---------------------------------------------------------------------------

module fpin_event_queues
  import fpin_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   clear_busy,
  input  logic [15:0]            frame_valid,
  input  logic [15:0]            exchange_valid,
  input  logic [15:0]            credit_valid,
  input  logic [15:0][5:0]       frame_bin,
  input  logic [15:0][4:0]       coarse_bin,
  input  logic [15:0]            frame_pop,
  input  logic [15:0]            exchange_pop,
  input  logic [15:0]            credit_pop,
  output logic [15:0]            frame_request,
  output logic [15:0]            exchange_request,
  output logic [15:0]            credit_request,
  output logic [15:0][5:0]       frame_head,
  output logic [15:0][4:0]       exchange_head,
  output logic [15:0][4:0]       credit_head,
  input  logic [15:0]            drop_clear,
  output logic [15:0][15:0]      drop_count
);

  logic [15:0] frame_full;
  logic [15:0] exchange_full;
  logic [15:0] credit_full;
  logic [15:0] drop;

  for (genvar port = 0; port < PART_PORTS; port++) begin : g_port
    logic        drop_clock;
    logic [15:0] drops;

    // -----------------------------------------------------------------------
    // Queues, one per kind
    // -----------------------------------------------------------------------

    fpin_event_queue #(
      .WIDTH (6)
    ) u_frame_queue (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (frame_valid[port] & ~clear_busy),
      .push_data (frame_bin[port]),
      .pop       (frame_pop[port]),
      .head      (frame_head[port]),
      .not_empty (frame_request[port]),
      .full      (frame_full[port])
    );

    fpin_event_queue #(
      .WIDTH (5)
    ) u_exchange_queue (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (exchange_valid[port] & ~clear_busy),
      .push_data (coarse_bin[port]),
      .pop       (exchange_pop[port]),
      .head      (exchange_head[port]),
      .not_empty (exchange_request[port]),
      .full      (exchange_full[port])
    );

    fpin_event_queue #(
      .WIDTH (5)
    ) u_credit_queue (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (credit_valid[port] & ~clear_busy),
      .push_data (coarse_bin[port]),
      .pop       (credit_pop[port]),
      .head      (credit_head[port]),
      .not_empty (credit_request[port]),
      .full      (credit_full[port])
    );

    // -----------------------------------------------------------------------
    // Drop counter
    // -----------------------------------------------------------------------

    // Full queue or bank clear
    assign drop[port] = (frame_valid[port]    & (frame_full[port]    | clear_busy))
                      | (exchange_valid[port] & (exchange_full[port] | clear_busy))
                      | (credit_valid[port]   & (credit_full[port]   | clear_busy));

    // Clocked only on a clear or on a drop below saturation, so neither a
    // hold path nor a clamp is needed
    fpin_clock_gate u_drop_gate (
      .clk       (clk),
      .enable    ((drop[port] & ~&drops) | drop_clear[port]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (drop_clock)
    );

    always_ff @(posedge drop_clock) begin
      if (reset)
        drops <= '0;
      else if (drop_clear[port])
        drops <= {15'd0, drop[port]};
      else
        drops <= drops + 16'd1;
    end

    assign drop_count[port] = drops;
  end

endmodule
