// ---------------------------------------------------------------------------
// fpin_part_access.sv  Register requests to the four partitions
// ---------------------------------------------------------------------------

module fpin_part_access (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // From the core access unit
  input  logic         req,
  input  logic         write,
  input  logic [1:0]   select,
  input  logic [11:0]  addr,
  input  logic [31:0]  wdata,
  output logic         rsp_valid,
  output logic         rsp_error,
  output logic [31:0]  rsp_rdata,

  // Partition corridor, registered at this end both ways
  output logic [3:0]   csr_req_valid,
  output logic         csr_req_write,
  output logic [11:0]  csr_req_addr,
  output logic [31:0]  csr_req_wdata,
  input  logic [3:0]   csr_rsp_valid,
  input  logic [127:0] csr_rsp_rdata,
  input  logic [3:0]   csr_rsp_error
);

  // ---------------------------------------------------------------------------
  // Request strobes and shared bus
  // ---------------------------------------------------------------------------

  logic request_clk;

  fpin_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (req),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_req_valid <= 4'd0;
    end else begin
      for (int part = 0; part < 4; part++)
        csr_req_valid[part] <= req && (select == part[1:0]);
    end
  end

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      csr_req_write <= 1'b0;
      csr_req_addr  <= 12'd0;
      csr_req_wdata <= 32'd0;
    end else begin
      csr_req_write <= write;
      csr_req_addr  <= addr;
      csr_req_wdata <= wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Response capture
  // ---------------------------------------------------------------------------

  logic [3:0]  response_valid;
  logic [3:0]  response_error;
  logic [31:0] response_rdata [4];
  logic [3:0]  response_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 4'd0;
    else
      response_valid <= csr_rsp_valid;
  end

  for (genvar part = 0; part < 4; part++) begin : g_response
    fpin_clock_gate u_response_gate (
      .clk       (clk),
      .enable    (csr_rsp_valid[part]),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (response_clk[part])
    );

    logic        held_error;
    logic [31:0] held_rdata;

    always_ff @(posedge response_clk[part]) begin
      held_error <= csr_rsp_error[part];
      held_rdata <= csr_rsp_rdata[32*part +: 32];
    end

    assign response_error[part] = held_error;
    assign response_rdata[part] = held_rdata;
  end

  // Only one request is outstanding, so at most one response is valid
  always_comb begin
    rsp_valid = |response_valid;
    rsp_error = 1'b0;
    rsp_rdata = 32'd0;
    for (int part = 0; part < 4; part++) begin
      if (response_valid[part]) begin
        rsp_error = rsp_error | response_error[part];
        rsp_rdata = rsp_rdata | response_rdata[part];
      end
    end
  end

endmodule
