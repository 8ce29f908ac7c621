// ---------------------------------------------------------------------------
// fpin_clock_gate.sv  Clock gate wrapper around the kit's ICG cell
// ---------------------------------------------------------------------------

module fpin_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // The reset term keeps the gate open through a synchronous reset, so that
  // every flop behind it sees the reset edges even with no traffic.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
