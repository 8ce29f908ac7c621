// ---------------------------------------------------------------------------
// fpin_ntf_buffer.sv  Four-entry notification buffer with credit return
// ---------------------------------------------------------------------------

module fpin_ntf_buffer
  import fpin_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Partition corridor, registered at this end both ways
  input  logic                 ntf_valid,
  input  logic [NTF_WIDTH-1:0] ntf_data,
  output logic                 ntf_credit,

  // Toward the merge
  output logic                 head_valid,
  output logic [NTF_WIDTH-1:0] head_data,
  input  logic                 pop
);

  // ---------------------------------------------------------------------------
  // Corridor input register
  // ---------------------------------------------------------------------------

  logic                 arrival_valid;
  logic [NTF_WIDTH-1:0] arrival_data;
  logic                 arrival_clk;

  fpin_clock_gate u_arrival_gate (
    .clk       (clk),
    .enable    (ntf_valid),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= ntf_valid;
  end

  always_ff @(posedge arrival_clk) begin
    arrival_data <= ntf_data;
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // The partition sends only against a credit, so an arrival always finds a
  // free entry
  logic [NTF_WIDTH-1:0] entry [NTF_CREDITS];
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           count;
  logic [3:0]           entry_clk;

  for (genvar slot = 0; slot < NTF_CREDITS; slot++) begin : g_entry
    fpin_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (arrival_valid && (write_pointer == slot[1:0])),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[slot])
    );

    logic [NTF_WIDTH-1:0] held;

    always_ff @(posedge entry_clk[slot]) begin
      held <= arrival_data;
    end

    assign entry[slot] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      ntf_credit    <= 1'b0;
    end else begin
      if (arrival_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count      <= count + {2'd0, arrival_valid} - {2'd0, pop};
      ntf_credit <= pop;
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_data  = entry[read_pointer];

endmodule
