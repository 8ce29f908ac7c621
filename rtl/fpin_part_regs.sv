// ---------------------------------------------------------------------------
// fpin_part_regs.sv  Partition registers, register access and bank clear
// ---------------------------------------------------------------------------

module fpin_part_regs
  import fpin_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   csr_req_valid,
  input  logic                   csr_req_write,
  input  logic [11:0]            csr_req_addr,
  input  logic [31:0]            csr_req_wdata,
  output logic                   csr_rsp_valid,
  output logic [31:0]            csr_rsp_rdata,
  output logic                   csr_rsp_error,

  output logic [23:0]            period,
  output logic [23:0]            cz_warn,
  output logic [23:0]            cz_alarm,
  output logic [7:0]             cz_hold,
  output logic [5:0]             peer_bin,
  output logic [15:0]            peer_thresh,
  output logic [5:0][15:0]       le_thresh,

  output logic                   clear_busy,
  output logic                   clear_write,
  output logic [6:0]             clear_row,

  output logic [3:0]             access_start,
  output logic                   access_write,
  output logic [8:0]             access_index,
  output logic [31:0]            store_value,
  input  logic [3:0]             access_done,
  input  logic [3:0][31:0]       access_data,

  output logic [15:0]            drop_clear,

  input  logic [15:0][5:0][15:0] link_count,
  input  logic [15:0][23:0]      cz_total,
  input  logic [15:0][31:0]      last_period,
  input  logic [15:0][15:0]      peer_count,
  input  logic [15:0][15:0]      drop_count,
  input  logic [15:0][1:0]       level,
  input  logic [15:0][7:0]       pending,
  input  logic [15:0][7:0]       alarm_run
);

  // Global words
  localparam int WORD_PART_STATUS = 0;
  localparam int WORD_PERIOD      = 1;
  localparam int WORD_CZ_WARN     = 2;
  localparam int WORD_CZ_ALARM    = 3;
  localparam int WORD_CZ_HOLD     = 4;
  localparam int WORD_PEER_BIN    = 5;
  localparam int WORD_PEER_THRESH = 6;
  localparam int WORD_LE_THRESH   = 8;

  // Per-port words
  localparam int WORD_LE_COUNT01  = 0;
  localparam int WORD_LE_COUNT23  = 1;
  localparam int WORD_LE_COUNT45  = 2;
  localparam int WORD_CZ_TOTAL    = 3;
  localparam int WORD_LAST_PERIOD = 4;
  localparam int WORD_PEER_COUNT  = 5;
  localparam int WORD_DROP_COUNT  = 6;
  localparam int WORD_PORT_STATUS = 7;

  logic              request_clock;
  logic              request_valid;
  logic              request_write;
  logic [11:0]       request_address;
  logic [31:0]       request_data;

  logic              register_space;
  logic              upper_clear;
  logic              port_space;
  logic              global_space;
  logic [3:0]        global_word;
  logic [3:0]        request_port;
  logic [2:0]        port_word;
  logic              global_mapped;
  logic              register_mapped;
  logic              register_read;
  logic              register_write;
  logic [15:0]       global_write;

  logic [3:0]        bin_port;
  logic [6:0]        bin;
  logic [3:0]        bin_lane;
  logic              bin_wait;
  logic              bin_issue;

  logic [15:0]       global_select;
  logic [15:0]       port_select;
  logic [7:0]        word_select;
  logic              read_ready;
  logic              write_ack;
  logic              error_ready;
  logic [15:0][31:0] global_value;
  logic [7:0][31:0]  port_value;
  logic [31:0]       read_value;
  logic [31:0]       read_result;
  logic [31:0]       bin_result;
  logic              response_valid;
  logic [31:0]       response_data;

  // -------------------------------------------------------------------------
  // Request capture
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= csr_req_valid;
  end

  // The strobe lasts one cycle and the shared bus may move after it, so
  // the request is held in flops clocked only by the strobe
  fpin_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (csr_req_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write   <= csr_req_write;
    request_address <= csr_req_addr;
    request_data    <= csr_req_wdata;
  end

  // -------------------------------------------------------------------------
  // Decode
  // -------------------------------------------------------------------------

  assign register_space = request_address[11];
  assign upper_clear    = ~|request_address[10:8];
  assign port_space     = request_address[7];
  assign global_space   = ~request_address[7] & ~|request_address[6:4];
  assign global_word    = request_address[3:0];
  assign request_port   = request_address[6:3];
  assign port_word      = request_address[2:0];

  // Words 7, 14 and 15 of the global block map to nothing
  assign global_mapped   = global_space & (global_word != 4'd7) & (global_word < 4'd14);
  assign register_mapped = upper_clear & (port_space | global_mapped);
  assign register_read   = request_valid & register_space & register_mapped & ~request_write;
  assign register_write  = request_valid & register_space & register_mapped & request_write;

  always_comb begin
    for (int word = 0; word < 16; word++)
      global_write[word] = register_write & global_space & (global_word == 4'(word));
  end

  always_comb begin
    for (int port = 0; port < PART_PORTS; port++)
      drop_clear[port] = register_write & port_space & (request_port == 4'(port)) & (port_word == 3'(WORD_DROP_COUNT));
  end

  // -------------------------------------------------------------------------
  // Configuration registers
  // -------------------------------------------------------------------------

  fpin_config_register #(
    .WIDTH (24)
  ) u_period (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (global_write[WORD_PERIOD]),
    .data    (request_data[23:0]),
    .value   (period)
  );

  fpin_config_register #(
    .WIDTH (24)
  ) u_cz_warn (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (global_write[WORD_CZ_WARN]),
    .data    (request_data[23:0]),
    .value   (cz_warn)
  );

  fpin_config_register #(
    .WIDTH (24)
  ) u_cz_alarm (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (global_write[WORD_CZ_ALARM]),
    .data    (request_data[23:0]),
    .value   (cz_alarm)
  );

  fpin_config_register #(
    .WIDTH (8)
  ) u_cz_hold (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (global_write[WORD_CZ_HOLD]),
    .data    (request_data[7:0]),
    .value   (cz_hold)
  );

  fpin_config_register #(
    .WIDTH (6)
  ) u_peer_bin (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (global_write[WORD_PEER_BIN]),
    .data    (request_data[5:0]),
    .value   (peer_bin)
  );

  fpin_config_register #(
    .WIDTH (16)
  ) u_peer_thresh (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (global_write[WORD_PEER_THRESH]),
    .data    (request_data[15:0]),
    .value   (peer_thresh)
  );

  for (genvar flag = 0; flag < LINK_ERROR_TYPES; flag++) begin : g_le_thresh
    fpin_config_register #(
      .WIDTH (16)
    ) u_le_thresh (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .write   (global_write[WORD_LE_THRESH + flag]),
      .data    (request_data[15:0]),
      .value   (le_thresh[flag])
    );
  end

  // -------------------------------------------------------------------------
  // Bank clear
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy <= 1'b1;
      clear_row  <= '0;
    end else if (clear_busy) begin
      clear_row  <= clear_row + 7'd1;
      clear_busy <= ~&clear_row;
    end
  end

  assign clear_write = clear_busy & ~reset;

  // -------------------------------------------------------------------------
  // Bin access
  // -------------------------------------------------------------------------

  // Bins 0 to 63 are frame transit on the lane of the port's parity, 64 to
  // 95 exchange completion on lane 2 and 96 to 127 credit-zero on lane 3.
  assign bin_port = request_address[10:7];
  assign bin      = request_address[6:0];

  assign bin_lane[0] = ~bin[6] & ~bin_port[0];
  assign bin_lane[1] = ~bin[6] &  bin_port[0];
  assign bin_lane[2] =  bin[6] & ~bin[5];
  assign bin_lane[3] =  bin[6] &  bin[5];

  assign access_index = bin[6] ? {bin_port, bin[4:0]} : {bin_port[3:1], bin[5:0]};
  assign access_write = request_write;

  // The clear writes the store value, so it is held at zero meanwhile
  assign store_value = request_data & {32{~clear_busy}};

  // An access waits for the end of the clear, then takes one lane slot
  assign bin_issue    = bin_wait & ~clear_busy;
  assign access_start = bin_lane & {4{bin_issue}};

  always_ff @(posedge clk) begin
    if (reset)
      bin_wait <= 1'b0;
    else
      bin_wait <= (bin_wait & clear_busy) | (request_valid & ~register_space);
  end

  always_comb begin
    bin_result = '0;
    for (int lane = 0; lane < LANES; lane++)
      bin_result = bin_result | ({32{access_done[lane]}} & access_data[lane]);
  end

  // -------------------------------------------------------------------------
  // Register read
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      global_select <= '0;
      port_select   <= '0;
      word_select   <= '0;
    end else begin
      for (int word = 0; word < 16; word++)
        global_select[word] <= register_read & global_space & (global_word == 4'(word));
      for (int port = 0; port < PART_PORTS; port++)
        port_select[port] <= register_read & port_space & (request_port == 4'(port));
      for (int word = 0; word < 8; word++)
        word_select[word] <= register_read & port_space & (port_word == 3'(word));
    end
  end

  always_comb begin
    global_value                   = '0;
    global_value[WORD_PART_STATUS] = {31'd0, clear_busy};
    global_value[WORD_PERIOD]      = {8'd0, period};
    global_value[WORD_CZ_WARN]     = {8'd0, cz_warn};
    global_value[WORD_CZ_ALARM]    = {8'd0, cz_alarm};
    global_value[WORD_CZ_HOLD]     = {24'd0, cz_hold};
    global_value[WORD_PEER_BIN]    = {26'd0, peer_bin};
    global_value[WORD_PEER_THRESH] = {16'd0, peer_thresh};
    for (int flag = 0; flag < LINK_ERROR_TYPES; flag++)
      global_value[WORD_LE_THRESH + flag] = {16'd0, le_thresh[flag]};
  end

  // Port first, then word
  always_comb begin
    port_value = '0;
    for (int port = 0; port < PART_PORTS; port++) begin
      port_value[WORD_LE_COUNT01]  = port_value[WORD_LE_COUNT01]  | ({32{port_select[port]}} & {link_count[port][1], link_count[port][0]});
      port_value[WORD_LE_COUNT23]  = port_value[WORD_LE_COUNT23]  | ({32{port_select[port]}} & {link_count[port][3], link_count[port][2]});
      port_value[WORD_LE_COUNT45]  = port_value[WORD_LE_COUNT45]  | ({32{port_select[port]}} & {link_count[port][5], link_count[port][4]});
      port_value[WORD_CZ_TOTAL]    = port_value[WORD_CZ_TOTAL]    | ({32{port_select[port]}} & {8'd0, cz_total[port]});
      port_value[WORD_LAST_PERIOD] = port_value[WORD_LAST_PERIOD] | ({32{port_select[port]}} & last_period[port]);
      port_value[WORD_PEER_COUNT]  = port_value[WORD_PEER_COUNT]  | ({32{port_select[port]}} & {16'd0, peer_count[port]});
      port_value[WORD_DROP_COUNT]  = port_value[WORD_DROP_COUNT]  | ({32{port_select[port]}} & {16'd0, drop_count[port]});
      port_value[WORD_PORT_STATUS] = port_value[WORD_PORT_STATUS] | ({32{port_select[port]}} & {8'd0, alarm_run[port], pending[port], 6'd0, level[port]});
    end
  end

  always_comb begin
    read_value = '0;
    for (int word = 0; word < 16; word++)
      read_value = read_value | ({32{global_select[word]}} & global_value[word]);
    for (int word = 0; word < 8; word++)
      read_value = read_value | ({32{word_select[word]}} & port_value[word]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready  <= 1'b0;
      read_result <= '0;
    end else begin
      read_ready  <= (|global_select) | (|word_select);
      read_result <= read_value;
    end
  end

  // -------------------------------------------------------------------------
  // Response
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ack   <= 1'b0;
      error_ready <= 1'b0;
    end else begin
      write_ack   <= register_write;
      error_ready <= request_valid & register_space & ~register_mapped;
    end
  end

  // One request is outstanding at most, so the sources never meet
  assign response_valid = read_ready | write_ack | error_ready | (|access_done);
  assign response_data  = read_result | (bin_result & {32{~request_write}});

  always_ff @(posedge clk) begin
    if (reset) begin
      csr_rsp_valid <= 1'b0;
      csr_rsp_rdata <= '0;
      csr_rsp_error <= 1'b0;
    end else begin
      csr_rsp_valid <= response_valid;
      csr_rsp_rdata <= response_data;
      csr_rsp_error <= error_ready;
    end
  end

endmodule
