// ---------------------------------------------------------------------------
// fpin_hist_ram.sv  Histogram memory wrapper, 128 rows of 64 bits
// ---------------------------------------------------------------------------

module fpin_hist_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // The macro's view charges internal energy at every edge of either clock
  // pin, enabled or not, so each pin is clocked only in the cycles where its
  // port is used.
  fpin_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  fpin_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
