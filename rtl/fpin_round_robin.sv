// ---------------------------------------------------------------------------
// fpin_round_robin.sv  Round robin arbiter resuming after the last grant
// ---------------------------------------------------------------------------

module fpin_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_prefix;
  logic [WIDTH-1:0] request_prefix;
  logic [WIDTH-1:0] grant_prefix;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;

  assign masked = request & above_last;

  // Prefix OR, log depth
  always_comb begin
    masked_prefix  = masked;
    request_prefix = request;
    grant_prefix   = grant;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      masked_prefix  = masked_prefix | (masked_prefix << step);
      request_prefix = request_prefix | (request_prefix << step);
      grant_prefix   = grant_prefix | (grant_prefix << step);
    end
  end

  // Lowest request above the last grant, else lowest overall
  assign masked_first  = masked & ~(masked_prefix << 1);
  assign request_first = request & ~(request_prefix << 1);
  assign grant         = masked_prefix[WIDTH-1] ? masked_first : request_first;

  // Positions above the last grant
  always_ff @(posedge clk) begin
    if (reset)
      above_last <= '1;
    else if (advance)
      above_last <= grant_prefix << 1;
  end

endmodule
