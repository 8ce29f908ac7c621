// ---------------------------------------------------------------------------
// fpin_rec_ram.sv  Device record memory, 256 rows of 128 bits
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

  // The macro's view charges internal energy at every clock edge, enabled
  // or not, so the clock runs only in cycles with an access
  fpin_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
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
