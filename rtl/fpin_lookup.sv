// ---------------------------------------------------------------------------
// fpin_lookup.sv  Device lookup, pacing, ageing sweep and table clear
// ---------------------------------------------------------------------------

module fpin_lookup
  import fpin_pkg::*;
#(
  parameter bit PACE_ESCALATION = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Notification from the merge
  input  logic                 ntf_valid,
  input  logic [5:0]           ntf_port,
  input  logic [1:0]           ntf_class,
  input  logic [3:0]           ntf_type,
  output logic                 ntf_done,

  // Time base and pacing
  input  logic [23:0]          time_value,
  input  logic                 time_step,
  input  logic [23:0]          pace_interval,

  // Software table access
  input  logic                 table_req,
  input  logic                 table_write,
  input  logic                 table_pacing,
  input  logic [9:0]           table_device,
  input  logic [1:0]           table_word,
  input  logic [127:0]         table_wdata,
  output logic                 table_done,
  output logic [31:0]          table_rdata,

  // Descriptor jobs, one per device to be sent
  output logic                 job_valid,
  output logic [23:0]          job_port_id,
  output logic [63:0]          job_port_name,
  input  logic                 job_take,

  // Status
  output logic                 clear_busy,
  output logic                 busy,
  output logic [2:0]           suppress_add
);

  localparam int MACROS = 4;

  // A congestion clear is never paced, because no later notification
  // would repeat it
  logic never_suppress;

  assign never_suppress = (ntf_class == CLASS_CONGESTION) && (ntf_type == 4'd0);

  // ---------------------------------------------------------------------------
  // Table sequencer
  // ---------------------------------------------------------------------------

  // Every table operation runs alone from its read to its write-back, so a
  // software access or the sweep never splits a lookup step
  typedef enum logic [2:0] {
    CLEAR            = 3'd0,
    IDLE             = 3'd1,
    SOFTWARE_ACCESS  = 3'd2,
    SOFTWARE_CAPTURE = 3'd3,
    ROW_READ         = 3'd4,
    ROW_CAPTURE      = 3'd5,
    ROW_AGE          = 3'd6,
    ROW_DECIDE       = 3'd7
  } state_t;

  state_t      state;
  logic [7:0]  clear_row;
  logic        software_pending;
  logic        sweep_pending;
  logic        sweep_turn;
  logic [7:0]  sweep_row;
  logic        operation_lookup;
  logic [2:0]  step_count;
  logic [3:0]  build_mask;

  logic        lookup_ready;
  logic        grant_software;
  logic        grant_sweep;
  logic        grant_lookup;
  logic        lookup_in_flight;
  logic [3:0]  send;
  logic [3:0]  suppress;
  logic [3:0]  job_select;

  assign lookup_ready     = ntf_valid && (step_count != 3'd4) && (build_mask == 4'd0);
  assign grant_software   = (state == IDLE) && software_pending;
  assign grant_sweep      = (state == IDLE) && !software_pending && sweep_pending && (sweep_turn || !lookup_ready);
  assign grant_lookup     = (state == IDLE) && !software_pending && !grant_sweep && lookup_ready;
  assign lookup_in_flight = operation_lookup && (state inside {ROW_READ, ROW_CAPTURE, ROW_AGE, ROW_DECIDE});
  assign ntf_done         = ntf_valid && (step_count == 3'd4) && !lookup_in_flight && (build_mask == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= CLEAR;
      clear_row        <= 8'd0;
      clear_busy       <= 1'b1;
      software_pending <= 1'b0;
      sweep_pending    <= 1'b0;
      sweep_turn       <= 1'b0;
      sweep_row        <= 8'd0;
      operation_lookup <= 1'b0;
      step_count       <= 3'd0;
      table_done       <= 1'b0;
    end else begin
      table_done <= 1'b0;

      // Requests
      if (table_req)
        software_pending <= 1'b1;
      else if (grant_software)
        software_pending <= 1'b0;

      if (time_step)
        sweep_pending <= 1'b1;
      else if (grant_sweep)
        sweep_pending <= 1'b0;

      if (grant_sweep)
        sweep_turn <= 1'b0;
      else if (grant_lookup && sweep_pending)
        sweep_turn <= 1'b1;

      if (grant_sweep)
        sweep_row <= sweep_row + 8'd1;

      if (ntf_done)
        step_count <= 3'd0;
      else if (grant_lookup)
        step_count <= step_count + 3'd1;

      // Operation steps
      case (state)
        CLEAR: begin
          clear_row <= clear_row + 8'd1;
          if (clear_row == 8'd255) begin
            state      <= IDLE;
            clear_busy <= 1'b0;
          end
        end

        IDLE: begin
          if (grant_software) begin
            state <= SOFTWARE_ACCESS;
          end else if (grant_sweep || grant_lookup) begin
            state            <= ROW_READ;
            operation_lookup <= grant_lookup;
          end
        end

        SOFTWARE_ACCESS: begin
          state <= SOFTWARE_CAPTURE;
        end

        SOFTWARE_CAPTURE: begin
          state      <= IDLE;
          table_done <= 1'b1;
        end

        ROW_READ: begin
          state <= ROW_CAPTURE;
        end

        ROW_CAPTURE: begin
          state <= ROW_AGE;
        end

        ROW_AGE: begin
          state <= ROW_DECIDE;
        end

        ROW_DECIDE: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Memory inputs
  // ---------------------------------------------------------------------------

  logic [MACROS-1:0] record_enable;
  logic [MACROS-1:0] record_write;
  logic [MACROS-1:0] pacing_enable;
  logic [MACROS-1:0] pacing_write;
  logic [7:0]        ram_addr;
  logic [127:0]      record_wdata;
  logic [31:0]       pacing_wdata [MACROS];
  logic [31:0]       pacing_next [MACROS];
  logic [MACROS-1:0] pacing_update;
  logic [MACROS-1:0] software_macro;
  logic              record_wdata_clk;
  logic              pacing_wdata_clk;

  always_comb begin
    software_macro = '0;
    software_macro[table_device[1:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_enable <= '0;
      record_write  <= '0;
      pacing_enable <= '0;
      pacing_write  <= '0;
      ram_addr      <= 8'd0;
    end else begin
      record_enable <= '0;
      record_write  <= '0;
      pacing_enable <= '0;
      pacing_write  <= '0;
      if (state == CLEAR) begin
        record_enable <= '1;
        record_write  <= '1;
        pacing_enable <= '1;
        pacing_write  <= '1;
        ram_addr      <= clear_row;
      end else if (grant_software) begin
        ram_addr <= table_device[9:2];
        if (table_pacing) begin
          pacing_enable <= software_macro;
          pacing_write  <= table_write ? software_macro : '0;
        end else begin
          record_enable <= software_macro;
          record_write  <= table_write ? software_macro : '0;
        end
      end else if (grant_sweep) begin
        ram_addr      <= sweep_row;
        pacing_enable <= '1;
      end else if (grant_lookup) begin
        ram_addr      <= {ntf_port, step_count[1:0]};
        record_enable <= '1;
        pacing_enable <= '1;
      end else if (state == ROW_DECIDE) begin
        pacing_enable <= pacing_update;
        pacing_write  <= pacing_update;
      end
    end
  end

  // The write data registers start at zero, which the table clear writes
  fpin_clock_gate u_record_wdata_gate (
    .clk       (clk),
    .enable    (grant_software && !table_pacing && table_write),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (record_wdata_clk)
  );

  fpin_clock_gate u_pacing_wdata_gate (
    .clk       (clk),
    .enable    ((grant_software && table_pacing && table_write) | (state == ROW_DECIDE)),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (pacing_wdata_clk)
  );

  always_ff @(posedge record_wdata_clk) begin
    if (!rst_n)
      record_wdata <= 128'd0;
    else
      record_wdata <= table_wdata;
  end

  // A software pacing write takes the written word, which sits in the top
  // word of the record write data
  always_ff @(posedge pacing_wdata_clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!rst_n)
        pacing_wdata[macro] <= 32'd0;
      else if (state == ROW_DECIDE)
        pacing_wdata[macro] <= pacing_next[macro];
      else
        pacing_wdata[macro] <= table_wdata[127:96];
    end
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  // Record macro m holds logins m, m+4, m+8 and m+12 of every port, so one
  // row read gives four devices of one step
  logic [127:0] record_rdata [MACROS];
  logic [31:0]  pacing_rdata [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_ram
    fpin_rec_ram u_rec_ram (
      .clk     (clk),
      .reset   (!rst_n),
      .scan_en (scan_en),
      .enable  (record_enable[macro]),
      .write   (record_write[macro]),
      .addr    (ram_addr),
      .wdata   (record_wdata),
      .rdata   (record_rdata[macro])
    );

    fpin_pace_ram u_pace_ram (
      .clk     (clk),
      .reset   (!rst_n),
      .scan_en (scan_en),
      .enable  (pacing_enable[macro]),
      .write   (pacing_write[macro]),
      .addr    (ram_addr),
      .wdata   (pacing_wdata[macro]),
      .rdata   (pacing_rdata[macro])
    );
  end

  // ---------------------------------------------------------------------------
  // Memory outputs
  // ---------------------------------------------------------------------------

  logic [23:0] record_port_id   [MACROS];
  logic [63:0] record_port_name [MACROS];
  logic [2:0]  record_class     [MACROS];
  logic [31:0] pacing_state     [MACROS];
  logic        record_clk;
  logic        pacing_clk;
  logic        software_clk;
  logic [31:0] software_word;

  fpin_clock_gate u_record_capture_gate (
    .clk       (clk),
    .enable    ((state == ROW_CAPTURE) && operation_lookup),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  fpin_clock_gate u_pacing_capture_gate (
    .clk       (clk),
    .enable    (state == ROW_CAPTURE),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (pacing_clk)
  );

  fpin_clock_gate u_software_capture_gate (
    .clk       (clk),
    .enable    (state == SOFTWARE_CAPTURE),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (software_clk)
  );

  always_ff @(posedge record_clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      record_port_id[macro]   <= record_rdata[macro][23:0];
      record_class[macro]     <= record_rdata[macro][26:24];
      record_port_name[macro] <= record_rdata[macro][95:32];
    end
  end

  always_ff @(posedge pacing_clk) begin
    for (int macro = 0; macro < MACROS; macro++)
      pacing_state[macro] <= pacing_rdata[macro];
  end

  always_comb begin
    if (table_pacing)
      software_word = pacing_rdata[table_device[1:0]];
    else
      software_word = record_rdata[table_device[1:0]][32*table_word +: 32];
  end

  always_ff @(posedge software_clk) begin
    if (!rst_n)
      table_rdata <= 32'd0;
    else
      table_rdata <= software_word;
  end

  // ---------------------------------------------------------------------------
  // Age
  // ---------------------------------------------------------------------------

  logic [23:0]       age [MACROS];
  logic [MACROS-1:0] time_set;
  logic [23:0]       time_sample;
  logic              age_clk;

  fpin_clock_gate u_age_gate (
    .clk       (clk),
    .enable    (state == ROW_AGE),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  always_ff @(posedge age_clk) begin
    time_sample <= time_value;
    for (int macro = 0; macro < MACROS; macro++) begin
      age[macro]      <= time_value - pacing_state[macro][23:0];
      time_set[macro] <= (pacing_state[macro][23:0] != 24'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Pacing decision
  // ---------------------------------------------------------------------------

  // A lookup step writes back every registered device. The sweep writes back
  // only the times that it expires, at an age of 2^23 or more.
  logic [MACROS-1:0] registered;
  logic [MACROS-1:0] recent;
  logic [3:0]        class_select;

  always_comb begin
    class_select = 4'd0;
    class_select[ntf_class] = operation_lookup;
  end

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      registered[macro] = |({1'b0, record_class[macro]} & class_select);
      recent[macro]     = time_set[macro] && (age[macro] < pace_interval);
    end
  end

  if (PACE_ESCALATION) begin : g_escalation
    // Deep chip: severity in bits 31:30, suppressed count in bits 29:24
    logic              congestion;
    logic [1:0]        ntf_severity;
    logic [MACROS-1:0] escalation;
    logic [1:0]        severity [MACROS];
    logic [1:0]        severity_rank [MACROS];
    logic [1:0]        severity_next [MACROS];
    logic [5:0]        count [MACROS];
    logic [5:0]        count_raised [MACROS];

    assign congestion = (ntf_class == CLASS_CONGESTION);

    // Congestion severity: 0 clear, 1 warning, 2 error for levels 2 and 3
    always_comb begin
      if (!congestion)
        ntf_severity = 2'd0;
      else if (ntf_type[1])
        ntf_severity = 2'd2;
      else
        ntf_severity = {1'b0, ntf_type[0]};
    end

    always_comb begin
      for (int macro = 0; macro < MACROS; macro++) begin
        severity[macro]      = pacing_state[macro][31:30];
        severity_rank[macro] = severity[macro][1] ? 2'd2 : severity[macro];
        count[macro]         = pacing_state[macro][29:24];
        count_raised[macro]  = (count[macro] == 6'h3F) ? count[macro] : count[macro] + 6'd1;
        escalation[macro]    = ntf_severity > severity_rank[macro];
        suppress[macro]      = registered[macro] && recent[macro] && !never_suppress && !escalation[macro];
        send[macro]          = registered[macro] && !suppress[macro];

        // A sent congestion descriptor stores its severity, anything else
        // keeps the stored one
        if (send[macro] && congestion)
          severity_next[macro] = ntf_severity;
        else
          severity_next[macro] = severity[macro];

        if (operation_lookup) begin
          pacing_update[macro] = registered[macro];
          if (send[macro])
            pacing_next[macro] = {severity_next[macro], count[macro], time_sample};
          else
            pacing_next[macro] = {severity_next[macro], count_raised[macro], pacing_state[macro][23:0]};
        end else begin
          pacing_update[macro] = time_set[macro] && age[macro][23];
          pacing_next[macro]   = {severity[macro], count[macro], 24'd0};
        end
      end
    end
  end else begin : g_row
    // Row chip: suppressed count in bits 31:24
    logic [7:0] count [MACROS];
    logic [7:0] count_raised [MACROS];

    always_comb begin
      for (int macro = 0; macro < MACROS; macro++) begin
        count[macro]        = pacing_state[macro][31:24];
        count_raised[macro] = (count[macro] == 8'hFF) ? count[macro] : count[macro] + 8'd1;
        suppress[macro]     = registered[macro] && recent[macro] && !never_suppress;
        send[macro]         = registered[macro] && !suppress[macro];

        if (operation_lookup) begin
          pacing_update[macro] = registered[macro];
          if (send[macro])
            pacing_next[macro] = {count[macro], time_sample};
          else
            pacing_next[macro] = {count_raised[macro], pacing_state[macro][23:0]};
        end else begin
          pacing_update[macro] = time_set[macro] && age[macro][23];
          pacing_next[macro]   = {count[macro], 24'd0};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor jobs and counts
  // ---------------------------------------------------------------------------

  always_comb begin
    job_select = 4'd0;
    if (build_mask[0])
      job_select[0] = 1'b1;
    else if (build_mask[1])
      job_select[1] = 1'b1;
    else if (build_mask[2])
      job_select[2] = 1'b1;
    else if (build_mask[3])
      job_select[3] = 1'b1;
  end

  always_comb begin
    job_port_id   = 24'd0;
    job_port_name = 64'd0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (job_select[macro]) begin
        job_port_id   = job_port_id | record_port_id[macro];
        job_port_name = job_port_name | record_port_name[macro];
      end
    end
  end

  assign job_valid = (build_mask != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_mask   <= 4'd0;
      suppress_add <= 3'd0;
    end else begin
      suppress_add <= 3'd0;
      if ((state == ROW_DECIDE) && operation_lookup) begin
        build_mask   <= send;
        suppress_add <= 3'(suppress[0]) + 3'(suppress[1]) + 3'(suppress[2]) + 3'(suppress[3]);
      end else if (job_take) begin
        build_mask <= build_mask & ~job_select;
      end
    end
  end

  assign busy = ntf_valid || job_valid;

endmodule
