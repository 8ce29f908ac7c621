// ---------------------------------------------------------------------------
// fpin_gate_monitor.sv  Edge counter bound into every clock gate
// ---------------------------------------------------------------------------

module fpin_gate_monitor (
  input logic gated_clk
);

  int gate;

  initial gate = fpin_gating_pkg::add_gate($sformatf("%m"));

  always @(gated_clk)
    fpin_gating_pkg::count_edge(gate, gated_clk);

endmodule

bind fpin_clock_gate fpin_gate_monitor u_gate_monitor (
  .gated_clk (gated_clk)
);
