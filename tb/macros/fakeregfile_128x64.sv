// ---------------------------------------------------------------------------
// fakeregfile_128x64.sv  Two-port 128x64 register file model
// ---------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // Read port
  // A read at the edge of a write to the same row returns the old value.
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // Write port, masked
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (fpin_macro_log_pkg::hist_log_enable)
        fpin_macro_log_pkg::log_hist_write($sformatf("%m"), waddr_in, wmask_in, wdata_in, $time);
      else
        fpin_macro_log_pkg::count_hist_write();
    end
  end

endmodule
