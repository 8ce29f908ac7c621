// ---------------------------------------------------------------------------
// fpin_reset_sync.sv  Reset synchronizer with registered copies
// ---------------------------------------------------------------------------

module fpin_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_async_n,
  output logic [COPIES-1:0] rst_n
);

  logic synced_n;

  // Both edges pass the synchronizer, because the scan flops have no
  // asynchronous reset
  fpin_sync u_sync (
    .clk (clk),
    .d   (rst_async_n),
    .q   (synced_n)
  );

  // One copy per reset region keeps the synchronizer's load small
  always_ff @(posedge clk) begin
    rst_n <= {COPIES{synced_n}};
  end

endmodule
