// ---------------------------------------------------------------------------
// fpin_event_queue.sv  Sample queue of one port and kind
// ---------------------------------------------------------------------------

module fpin_event_queue #(
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic             full
);

  localparam int DEPTH         = fpin_pkg::EVENT_QUEUE_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0]   FULL_COUNT = COUNT_WIDTH'(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [COUNT_WIDTH-1:0]      count;
  logic                        at_capacity;
  logic                        accept;

  // A full queue still takes a sample at the edge where one leaves
  assign at_capacity = (count == FULL_COUNT);
  assign full        = at_capacity & ~pop;
  assign not_empty   = (count != '0);
  assign accept      = push & ~full;
  assign head        = entries[read_pointer];

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (pop)
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      if (accept)
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      if (accept & ~pop)
        count <= count + 1'b1;
      else if (pop & ~accept)
        count <= count - 1'b1;
    end
  end

  // Entries, each clocked only when written
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    fpin_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (accept & (write_pointer == POINTER_WIDTH'(entry))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= push_data;
    end

    assign entries[entry] = entry_data;
  end

endmodule
