// ---------------------------------------------------------------------------
// gating_record_ram_stuck_open.sv  Record memory whose clock gate never closes
// ---------------------------------------------------------------------------

module fpin_rec_ram (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ram_clk;

  // The enable is stuck at one, so the memory's clock runs while idle
  fpin_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (1'b1),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
