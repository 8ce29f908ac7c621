// ---------------------------------------------------------------------------
// fpin_axi_slave.sv  AXI4-Lite slave with tagged core hand-off
// ---------------------------------------------------------------------------

module fpin_axi_slave (
  input  logic        clk_axi,
  input  logic        rst_n,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Hand-off to the core side
  output logic        handoff_valid,
  output logic        handoff_tag,
  output logic        handoff_write,
  output logic [13:0] handoff_addr,
  output logic [31:0] handoff_wdata,
  input  logic        core_in_reset,
  input  logic        core_busy,
  input  logic        core_rsp_valid,
  input  logic        core_rsp_tag,
  input  logic        core_rsp_error,
  input  logic [31:0] core_rsp_rdata
);

  // ---------------------------------------------------------------------------
  // Transaction state
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    WRITE   = 3'd1,
    READ    = 3'd2,
    ISSUE   = 3'd3,
    WAIT    = 3'd4,
    RESPOND = 3'd5
  } state_t;

  state_t state;
  logic   address_taken;
  logic   data_taken;
  logic   access_error;
  logic   response_error;

  logic   aw_handshake;
  logic   w_handshake;
  logic   ar_handshake;
  logic   write_complete;
  logic   response_match;
  logic   response_handshake;
  logic   local_error;

  assign aw_handshake       = axi_awvalid & axi_awready;
  assign w_handshake        = axi_wvalid & axi_wready;
  assign ar_handshake       = axi_arvalid & axi_arready;
  assign write_complete     = (address_taken | aw_handshake) & (data_taken | w_handshake);
  assign response_match     = core_rsp_valid & (core_rsp_tag == handoff_tag);
  assign response_handshake = (axi_bvalid & axi_bready) | (axi_rvalid & axi_rready);
  assign local_error        = access_error | core_in_reset;

  // Readies open one cycle after a valid is seen, so that a write and a read
  // offered together are taken write first. A core transaction still running
  // from before an AXI reset keeps them closed until it ends.
  // The core reset is tested where the access is accepted, at the read's
  // handshake or the write's last one, and again at the issue for a reset
  // that starts in between.
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      state          <= IDLE;
      axi_awready    <= 1'b0;
      axi_wready     <= 1'b0;
      axi_arready    <= 1'b0;
      axi_bvalid     <= 1'b0;
      axi_rvalid     <= 1'b0;
      address_taken  <= 1'b0;
      data_taken     <= 1'b0;
      access_error   <= 1'b0;
      response_error <= 1'b0;
      handoff_valid  <= 1'b0;
      handoff_tag    <= 1'b0;
      handoff_write  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          address_taken <= 1'b0;
          data_taken    <= 1'b0;
          access_error  <= 1'b0;
          if (!core_busy) begin
            if (axi_awvalid || axi_wvalid) begin
              state         <= WRITE;
              axi_awready   <= 1'b1;
              axi_wready    <= 1'b1;
              handoff_write <= 1'b1;
            end else if (axi_arvalid) begin
              state         <= READ;
              axi_arready   <= 1'b1;
              handoff_write <= 1'b0;
            end
          end
        end

        WRITE: begin
          if (aw_handshake) begin
            axi_awready   <= 1'b0;
            address_taken <= 1'b1;
            if (axi_awaddr[1:0] != 2'b00)
              access_error <= 1'b1;
          end
          if (w_handshake) begin
            axi_wready <= 1'b0;
            data_taken <= 1'b1;
            if (axi_wstrb != 4'hF)
              access_error <= 1'b1;
          end
          if (write_complete) begin
            state <= ISSUE;
            if (core_in_reset)
              access_error <= 1'b1;
          end
        end

        READ: begin
          if (ar_handshake) begin
            axi_arready <= 1'b0;
            if ((axi_araddr[1:0] != 2'b00) || core_in_reset)
              access_error <= 1'b1;
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (local_error) begin
            state          <= RESPOND;
            response_error <= 1'b1;
            axi_bvalid     <= handoff_write;
            axi_rvalid     <= !handoff_write;
          end else begin
            state         <= WAIT;
            handoff_valid <= 1'b1;
            handoff_tag   <= !handoff_tag;
          end
        end

        WAIT: begin
          if (response_match || core_in_reset) begin
            state          <= RESPOND;
            handoff_valid  <= 1'b0;
            response_error <= response_match ? core_rsp_error : 1'b1;
            axi_bvalid     <= handoff_write;
            axi_rvalid     <= !handoff_write;
          end
        end

        RESPOND: begin
          if (response_handshake) begin
            state      <= IDLE;
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign axi_bresp = {response_error, 1'b0};
  assign axi_rresp = {response_error, 1'b0};

  // ---------------------------------------------------------------------------
  // Address, write data and read data
  // ---------------------------------------------------------------------------

  logic address_clk;
  logic wdata_clk;
  logic rdata_clk;
  logic rdata_load;
  logic rdata_good;

  assign rdata_load = ((state == WAIT) && (response_match || core_in_reset)) || ((state == ISSUE) && local_error);
  assign rdata_good = (state == WAIT) && response_match && !core_rsp_error;

  fpin_clock_gate u_address_gate (
    .clk       (clk_axi),
    .enable    (aw_handshake | ar_handshake),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  fpin_clock_gate u_wdata_gate (
    .clk       (clk_axi),
    .enable    (w_handshake),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  fpin_clock_gate u_rdata_gate (
    .clk       (clk_axi),
    .enable    (rdata_load),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge address_clk) begin
    handoff_addr <= aw_handshake ? axi_awaddr[15:2] : axi_araddr[15:2];
  end

  always_ff @(posedge wdata_clk) begin
    handoff_wdata <= axi_wdata;
  end

  // Read data is 0 on every error and after reset
  always_ff @(posedge rdata_clk) begin
    if (!rst_n || !rdata_good)
      axi_rdata <= 32'd0;
    else
      axi_rdata <= core_rsp_rdata;
  end

endmodule
