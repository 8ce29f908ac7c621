// ---------------------------------------------------------------------------
// fpin_congestion_monitor.sv  Measurement periods, credit-zero and peer counts
// ---------------------------------------------------------------------------

module fpin_congestion_monitor
  import fpin_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [15:0]            credit_valid,
  input  logic [15:0]            frame_valid,
  input  logic [15:0][5:0]       frame_bin,
  input  logic [15:0][21:0]      sample_value,
  input  logic [23:0]            period,
  input  logic [23:0]            cz_warn,
  input  logic [23:0]            cz_alarm,
  input  logic [7:0]             cz_hold,
  input  logic [5:0]             peer_bin,
  input  logic [15:0]            peer_thresh,
  output logic [15:0][23:0]      cz_total,
  output logic [15:0][15:0]      peer_count,
  output logic [15:0][31:0]      last_period,
  output logic [15:0][1:0]       level,
  output logic [15:0][7:0]       alarm_run,
  output logic [15:0]            raise_congestion,
  output logic [15:0]            raise_peer
);

  logic [23:0] period_count;
  logic [23:0] period_next;
  logic        period_last;
  logic        period_end;
  logic        period_clock;
  logic        warn_set;
  logic        alarm_set;
  logic        hold_set;
  logic        peer_set;

  // -------------------------------------------------------------------------
  // Period counter
  // -------------------------------------------------------------------------

  // The compare is at or above, so a PERIOD written below the running
  // count ends the period at once instead of after a wrap.
  assign period_next = period_count + 24'd1;
  assign period_last = (|period) & (period_next >= period);

  always_ff @(posedge clk) begin
    if (reset | ~|period | period_last)
      period_count <= '0;
    else
      period_count <= period_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      period_end <= 1'b0;
    else
      period_end <= period_last;
  end

  fpin_clock_gate u_period_gate (
    .clk       (clk),
    .enable    (period_end),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (period_clock)
  );

  assign warn_set  = |cz_warn;
  assign alarm_set = |cz_alarm;
  assign hold_set  = |cz_hold;
  assign peer_set  = |peer_thresh;

  for (genvar port = 0; port < PART_PORTS; port++) begin : g_port
    logic        credit_clock;
    logic        peer_clock;
    logic [23:0] total;
    logic [24:0] total_sum;
    logic        hit;
    logic [15:0] hits;
    logic [1:0]  port_level;
    logic [7:0]  run;
    logic [8:0]  run_sum;
    logic [7:0]  run_count;
    logic [31:0] last;
    logic        alarm;
    logic        warn;
    logic        held;
    logic [1:0]  level_next;
    logic        congestion;
    logic        peer;

    // -----------------------------------------------------------------------
    // Credit-zero total
    // -----------------------------------------------------------------------

    assign total_sum = {1'b0, total} + {3'd0, sample_value[port]};

    fpin_clock_gate u_credit_gate (
      .clk       (clk),
      .enable    (credit_valid[port] | period_end),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (credit_clock)
    );

    // A sample in the cycle of the period end opens the new period
    always_ff @(posedge credit_clock) begin
      if (reset)
        total <= '0;
      else if (period_end)
        total <= {2'd0, sample_value[port] & {22{credit_valid[port]}}};
      else
        total <= total_sum[23:0] | {24{total_sum[24]}};
    end

    // -----------------------------------------------------------------------
    // Peer latency count
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (reset)
        hit <= 1'b0;
      else
        hit <= frame_valid[port] & (frame_bin[port] >= peer_bin);
    end

    // Clocked at a period end and on a hit below saturation
    fpin_clock_gate u_peer_gate (
      .clk       (clk),
      .enable    ((hit & ~&hits) | period_end),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (peer_clock)
    );

    always_ff @(posedge peer_clock) begin
      if (reset)
        hits <= '0;
      else if (period_end)
        hits <= {15'd0, hit};
      else
        hits <= hits + 16'd1;
    end

    // -----------------------------------------------------------------------
    // Level decision at the period end
    // -----------------------------------------------------------------------

    assign alarm     = alarm_set & (total >= cz_alarm);
    assign warn      = warn_set & (total >= cz_warn);
    assign run_sum   = {1'b0, run} + 9'd1;
    assign run_count = run_sum[7:0] | {8{run_sum[8]}};
    assign held      = hold_set & (run_count >= cz_hold);

    always_comb begin
      if (alarm)
        level_next = held ? 2'd3 : 2'd2;
      else if (warn)
        level_next = 2'd1;
      else
        level_next = 2'd0;
    end

    // Clocked only at a period end
    always_ff @(posedge period_clock) begin
      if (reset) begin
        port_level <= 2'd0;
        run        <= 8'd0;
        last       <= '0;
      end else begin
        port_level <= level_next;
        run        <= alarm ? run_count : 8'd0;
        last       <= {hits, total[23:8]};
      end
    end

    // Notification raises
    always_ff @(posedge clk) begin
      if (reset) begin
        congestion <= 1'b0;
        peer       <= 1'b0;
      end else begin
        congestion <= period_end & ((|level_next) | (|port_level));
        peer       <= period_end & peer_set & (hits >= peer_thresh);
      end
    end

    assign cz_total[port]         = total;
    assign peer_count[port]       = hits;
    assign level[port]            = port_level;
    assign alarm_run[port]        = run;
    assign last_period[port]      = last;
    assign raise_congestion[port] = congestion;
    assign raise_peer[port]       = peer;
  end

endmodule
