// ---------------------------------------------------------------------------
// gating_suppress_gate_shut.sv  Top registers whose suppress counter gate never opens
// ---------------------------------------------------------------------------

module fpin_top_regs
  import fpin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register access
  input  logic        reg_write,
  input  logic [3:0]  reg_index,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Status and counted events
  input  logic        clear_busy,
  input  logic        fifo_empty,
  input  logic        lookup_busy,
  input  logic        ntf_taken,
  input  logic        desc_written,
  input  logic [2:0]  suppress_add,

  // Settings
  output logic        ntf_enable,
  output logic [23:0] time_value,
  output logic        time_step,
  output logic [23:0] pace_interval,
  output logic [31:0] switch_name_hi,
  output logic [25:0] switch_name_lo,
  output logic [31:0] li_threshold,
  output logic [31:0] event_period
);

  // ---------------------------------------------------------------------------
  // Register indices
  // ---------------------------------------------------------------------------

  localparam logic [3:0] INDEX_ID             = 4'd0;
  localparam logic [3:0] INDEX_CTRL           = 4'd1;
  localparam logic [3:0] INDEX_STATUS         = 4'd2;
  localparam logic [3:0] INDEX_TIME           = 4'd3;
  localparam logic [3:0] INDEX_PACE_INTERVAL  = 4'd4;
  localparam logic [3:0] INDEX_SWITCH_NAME_HI = 4'd5;
  localparam logic [3:0] INDEX_SWITCH_NAME_LO = 4'd6;
  localparam logic [3:0] INDEX_LI_THRESHOLD   = 4'd7;
  localparam logic [3:0] INDEX_EVENT_PERIOD   = 4'd8;
  localparam logic [3:0] INDEX_NTF_COUNT      = 4'd9;
  localparam logic [3:0] INDEX_DESC_COUNT     = 4'd10;
  localparam logic [3:0] INDEX_SUPPRESS_COUNT = 4'd11;

  logic [15:0] write_select;

  always_comb begin
    write_select = 16'd0;
    write_select[reg_index] = reg_write;
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      ntf_enable <= 1'b0;
    else if (write_select[INDEX_CTRL])
      ntf_enable <= reg_wdata[0];
  end

  // ---------------------------------------------------------------------------
  // Settings registers
  // ---------------------------------------------------------------------------

  logic [4:0] setting_clk;
  logic [4:0] setting_load;

  assign setting_load = {write_select[INDEX_EVENT_PERIOD],
                         write_select[INDEX_LI_THRESHOLD],
                         write_select[INDEX_SWITCH_NAME_LO],
                         write_select[INDEX_SWITCH_NAME_HI],
                         write_select[INDEX_PACE_INTERVAL]};

  for (genvar setting = 0; setting < 5; setting++) begin : g_setting_gate
    fpin_clock_gate u_setting_gate (
      .clk       (clk),
      .enable    (setting_load[setting]),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (setting_clk[setting])
    );
  end

  always_ff @(posedge setting_clk[0]) begin
    if (!rst_n)
      pace_interval <= 24'd0;
    else
      pace_interval <= reg_wdata[23:0];
  end

  always_ff @(posedge setting_clk[1]) begin
    if (!rst_n)
      switch_name_hi <= 32'd0;
    else
      switch_name_hi <= reg_wdata;
  end

  always_ff @(posedge setting_clk[2]) begin
    if (!rst_n)
      switch_name_lo <= 26'd0;
    else
      switch_name_lo <= reg_wdata[31:6];
  end

  always_ff @(posedge setting_clk[3]) begin
    if (!rst_n)
      li_threshold <= 32'd0;
    else
      li_threshold <= reg_wdata;
  end

  always_ff @(posedge setting_clk[4]) begin
    if (!rst_n)
      event_period <= 32'd0;
    else
      event_period <= reg_wdata;
  end

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------

  // The time runs from 1 to 2^24-1 and wraps to 1, since 0 marks a pacing
  // entry that was never sent or has expired
  logic [9:0]  prescaler;
  logic        prescaler_wrap;
  logic        time_clk;
  logic [23:0] time_next;

  assign prescaler_wrap = (prescaler == 10'd1023);
  assign time_next      = (time_value == 24'hFF_FFFF) ? 24'd1 : time_value + 24'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= 10'd0;
      time_step <= 1'b0;
    end else begin
      prescaler <= prescaler + 10'd1;
      time_step <= prescaler_wrap;
    end
  end

  fpin_clock_gate u_time_gate (
    .clk       (clk),
    .enable    (prescaler_wrap | write_select[INDEX_TIME]),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (time_clk)
  );

  always_ff @(posedge time_clk) begin
    if (!rst_n)
      time_value <= 24'd1;
    else if (write_select[INDEX_TIME])
      time_value <= (reg_wdata[23:0] == 24'd0) ? 24'd1 : reg_wdata[23:0];
    else
      time_value <= time_next;
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [31:0] ntf_count;
  logic [31:0] desc_count;
  logic [31:0] suppress_count;
  logic [2:0]  counter_clk;

  fpin_clock_gate u_ntf_count_gate (
    .clk       (clk),
    .enable    (ntf_taken),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk[0])
  );

  fpin_clock_gate u_desc_count_gate (
    .clk       (clk),
    .enable    (desc_written),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk[1])
  );

  // Enable stuck at zero, so SUPPRESS_COUNT never counts
  fpin_clock_gate u_suppress_count_gate (
    .clk       (clk),
    .enable    (1'b0),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk[2])
  );

  always_ff @(posedge counter_clk[0]) begin
    if (!rst_n)
      ntf_count <= 32'd0;
    else
      ntf_count <= ntf_count + 32'd1;
  end

  always_ff @(posedge counter_clk[1]) begin
    if (!rst_n)
      desc_count <= 32'd0;
    else
      desc_count <= desc_count + 32'd1;
  end

  always_ff @(posedge counter_clk[2]) begin
    if (!rst_n)
      suppress_count <= 32'd0;
    else
      suppress_count <= suppress_count + {29'd0, suppress_add};
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    case (reg_index)
      INDEX_ID:             reg_rdata = TOP_ID;
      INDEX_CTRL:           reg_rdata = {31'd0, ntf_enable};
      INDEX_STATUS:         reg_rdata = {29'd0, lookup_busy, fifo_empty, clear_busy};
      INDEX_TIME:           reg_rdata = {8'd0, time_value};
      INDEX_PACE_INTERVAL:  reg_rdata = {8'd0, pace_interval};
      INDEX_SWITCH_NAME_HI: reg_rdata = switch_name_hi;
      INDEX_SWITCH_NAME_LO: reg_rdata = {switch_name_lo, 6'd0};
      INDEX_LI_THRESHOLD:   reg_rdata = li_threshold;
      INDEX_EVENT_PERIOD:   reg_rdata = event_period;
      INDEX_NTF_COUNT:      reg_rdata = ntf_count;
      INDEX_DESC_COUNT:     reg_rdata = desc_count;
      INDEX_SUPPRESS_COUNT: reg_rdata = suppress_count;
      default:              reg_rdata = 32'd0;
    endcase
  end

endmodule
