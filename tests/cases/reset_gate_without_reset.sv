// ---------------------------------------------------------------------------
// reset_gate_without_reset.sv  Clock gate that ignores the reset
// ---------------------------------------------------------------------------

module fpin_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Without the reset term an idle unit's flops never see the reset edges
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
