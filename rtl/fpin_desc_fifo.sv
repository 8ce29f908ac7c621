// ---------------------------------------------------------------------------
// fpin_desc_fifo.sv  Twelve-beat descriptor output FIFO
// ---------------------------------------------------------------------------

module fpin_desc_fifo
  import fpin_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // From the descriptor builder
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic [3:0]   free,
  output logic         empty,

  // ELS transmit path
  output logic         els_desc_valid,
  input  logic         els_desc_ready,
  output logic [127:0] els_desc_data,
  output logic         els_desc_last
);

  // The output register is the twelfth beat, so the port is driven from flops
  localparam int STORED = DESC_FIFO_BEATS - 1;

  // ---------------------------------------------------------------------------
  // Stored beats
  // ---------------------------------------------------------------------------

  // One-hot pointers, because eleven entries leave a binary pointer with
  // codes that select nothing
  logic [128:0]      entry [STORED];
  logic [STORED-1:0] write_select;
  logic [STORED-1:0] read_select;
  logic [3:0]        stored;
  logic [STORED-1:0] entry_clk;
  logic [128:0]      head;
  logic              load_out;
  logic              beat_leaves;

  assign load_out    = (stored != 4'd0) && (!els_desc_valid || els_desc_ready);
  assign beat_leaves = els_desc_valid && els_desc_ready;

  for (genvar slot = 0; slot < STORED; slot++) begin : g_entry
    logic [128:0] held;

    fpin_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (beat_valid && write_select[slot]),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      held <= {beat_last, beat_data};
    end

    assign entry[slot] = held;
  end

  always_comb begin
    head = 129'd0;
    for (int slot = 0; slot < STORED; slot++) begin
      if (read_select[slot])
        head = head | entry[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= STORED'(1);
      read_select  <= STORED'(1);
      stored       <= 4'd0;
      free         <= 4'(DESC_FIFO_BEATS);
    end else begin
      if (beat_valid)
        write_select <= {write_select[STORED-2:0], write_select[STORED-1]};
      if (load_out)
        read_select <= {read_select[STORED-2:0], read_select[STORED-1]};
      stored <= stored + {3'd0, beat_valid} - {3'd0, load_out};
      free   <= free - {3'd0, beat_valid} + {3'd0, beat_leaves};
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic out_clk;

  fpin_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      els_desc_valid <= 1'b0;
    else if (load_out)
      els_desc_valid <= 1'b1;
    else if (els_desc_ready)
      els_desc_valid <= 1'b0;
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n)
      {els_desc_last, els_desc_data} <= 129'd0;
    else
      {els_desc_last, els_desc_data} <= head;
  end

  assign empty = (stored == 4'd0) && !els_desc_valid;

endmodule
