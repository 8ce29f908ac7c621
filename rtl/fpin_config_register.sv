// ---------------------------------------------------------------------------
// fpin_config_register.sv  Gated configuration register written by access
// ---------------------------------------------------------------------------

module fpin_config_register #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic register_clock;

  fpin_clock_gate u_gate (
    .clk       (clk),
    .enable    (write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (register_clock)
  );

  always_ff @(posedge register_clock) begin
    if (reset)
      value <= '0;
    else
      value <= data;
  end

endmodule
