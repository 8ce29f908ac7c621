// ---------------------------------------------------------------------------
// fpin_desc_fifo.sv  Twelve-beat descriptor output FIFO with skid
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

  // The output register and the skid register are the last two of the
  // twelve beats, so the port is driven from flops
  localparam int STORED = DESC_FIFO_BEATS - 2;

  // ---------------------------------------------------------------------------
  // Stored beats
  // ---------------------------------------------------------------------------

  // One-hot pointers, because ten entries leave a binary pointer with codes
  // that select nothing
  logic [128:0]      entry [STORED];
  logic [STORED-1:0] write_select;
  logic [STORED-1:0] read_select;
  logic [3:0]        stored;
  logic [STORED-1:0] entry_clk;
  logic [128:0]      head;
  logic              pop;
  logic              skid_valid;
  logic              beat_left;

  // The stored beats move on only by registered state. els_desc_ready
  // reaches no further than the output and skid registers, so the port's
  // input has the cycle to itself.
  assign pop = (stored != 4'd0) && !skid_valid;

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

  // A beat that left the port frees its place one cycle later, which only
  // delays the builder by that cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= STORED'(1);
      read_select  <= STORED'(1);
      stored       <= 4'd0;
      free         <= 4'(DESC_FIFO_BEATS);
      beat_left    <= 1'b0;
    end else begin
      if (beat_valid)
        write_select <= {write_select[STORED-2:0], write_select[STORED-1]};
      if (pop)
        read_select <= {read_select[STORED-2:0], read_select[STORED-1]};
      stored    <= stored + {3'd0, beat_valid} - {3'd0, pop};
      free      <= free - {3'd0, beat_valid} + {3'd0, beat_left};
      beat_left <= els_desc_valid && els_desc_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Output and skid registers
  // ---------------------------------------------------------------------------
  // The output register takes the skid beat first, then the head. A head
  // beat that finds the output register held goes to the skid register,
  // which stops the pops until it has moved on, so beats keep their order.

  logic         take;
  logic         load_out;
  logic         load_skid;
  logic [128:0] skid_beat;
  logic         out_clk;
  logic         skid_clk;

  assign take      = !els_desc_valid || els_desc_ready;
  assign load_out  = take && (skid_valid || pop);
  assign load_skid = !take && pop;

  fpin_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  fpin_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (load_skid),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      els_desc_valid <= 1'b0;
      skid_valid     <= 1'b0;
    end else begin
      if (take)
        els_desc_valid <= skid_valid || pop;
      if (take)
        skid_valid <= 1'b0;
      else if (pop)
        skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n)
      {els_desc_last, els_desc_data} <= 129'd0;
    else if (skid_valid)
      {els_desc_last, els_desc_data} <= skid_beat;
    else
      {els_desc_last, els_desc_data} <= head;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= head;
  end

  assign empty = (stored == 4'd0) && !skid_valid && !els_desc_valid;

endmodule
