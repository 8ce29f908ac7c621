// ---------------------------------------------------------------------------
// fpin_pace_ram.sv  Pacing state memory, 256 rows of 32 bits
// ---------------------------------------------------------------------------

module fpin_pace_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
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

  fakeram7_256x32 u_macro (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
