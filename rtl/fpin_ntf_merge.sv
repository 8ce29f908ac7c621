// ---------------------------------------------------------------------------
// fpin_ntf_merge.sv  Round robin merge of partition notifications
// ---------------------------------------------------------------------------

module fpin_ntf_merge
  import fpin_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Partition corridor
  input  logic [PARTITIONS-1:0]             ntf_valid,
  input  logic [PARTITIONS*NTF_WIDTH-1:0]   ntf_data,
  output logic [PARTITIONS-1:0]             ntf_credit,

  // Toward the lookup
  input  logic                              take_enable,
  output logic                              out_valid,
  output logic [NTF_WIDTH+1:0]              out_data,
  input  logic                              out_done,
  output logic                              ntf_taken
);

  // ---------------------------------------------------------------------------
  // Partition buffers
  // ---------------------------------------------------------------------------

  logic [PARTITIONS-1:0] head_valid;
  logic [NTF_WIDTH-1:0]  head_data [PARTITIONS];
  logic [PARTITIONS-1:0] pop;

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_buffer
    fpin_ntf_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .ntf_valid  (ntf_valid[part]),
      .ntf_data   (ntf_data[NTF_WIDTH*part +: NTF_WIDTH]),
      .ntf_credit (ntf_credit[part]),
      .head_valid (head_valid[part]),
      .head_data  (head_data[part]),
      .pop        (pop[part])
    );
  end

  // ---------------------------------------------------------------------------
  // Round robin
  // ---------------------------------------------------------------------------

  logic [1:0] last_grant;
  logic       grant_valid;
  logic [1:0] grant;
  logic       take;

  always_comb begin
    grant_valid = 1'b0;
    grant       = last_grant;
    for (int offset = 1; offset <= PARTITIONS; offset++) begin
      if (!grant_valid && head_valid[2'(last_grant + offset)]) begin
        grant_valid = 1'b1;
        grant       = 2'(last_grant + offset);
      end
    end
  end

  assign take = take_enable && grant_valid && (!out_valid || out_done);

  always_comb begin
    pop = '0;
    pop[grant] = take;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic out_clk;

  fpin_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (take),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      last_grant <= 2'd0;
      ntf_taken  <= 1'b0;
    end else begin
      if (take) begin
        out_valid  <= 1'b1;
        last_grant <= grant;
      end else if (out_done) begin
        out_valid <= 1'b0;
      end
      ntf_taken <= take;
    end
  end

  always_ff @(posedge out_clk) begin
    out_data <= {grant, head_data[grant]};
  end

endmodule
