// ---------------------------------------------------------------------------
// gating_lane_stuck_open.sv  Update lane whose clock gate never closes
// ---------------------------------------------------------------------------

module fpin_hist_lane #(
  parameter int QUEUES    = 16,
  parameter int BIN_WIDTH = 5
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             clear_write,
  input  logic [6:0]                       clear_row,
  input  logic [QUEUES-1:0]                request,
  input  logic [QUEUES-1:0][BIN_WIDTH-1:0] head,
  output logic [QUEUES-1:0]                pop,
  input  logic                             access_start,
  input  logic                             access_write,
  input  logic [8:0]                       access_index,
  input  logic [31:0]                      store_value,
  output logic                             access_done,
  output logic [31:0]                      access_data
);

  logic       lane_clock;
  logic       lane_enable;
  logic       select_update;
  logic       select_read;
  logic       select_write;
  logic [8:0] select_index;
  logic       bank_busy;

  // The request term is stuck at one, so the lane's clock runs while idle
  assign lane_enable = 1'b1
                     | access_start
                     | select_update
                     | select_read
                     | select_write
                     | bank_busy
                     | clear_write;

  fpin_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (lane_clock)
  );

  // Slot selection
  fpin_lane_arbiter #(
    .QUEUES    (QUEUES),
    .BIN_WIDTH (BIN_WIDTH)
  ) u_arbiter (
    .clk           (lane_clock),
    .reset         (reset),
    .request       (request),
    .head          (head),
    .pop           (pop),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_index  (access_index),
    .select_update (select_update),
    .select_read   (select_read),
    .select_write  (select_write),
    .select_index  (select_index)
  );

  // Bank
  fpin_hist_bank u_bank (
    .clk           (lane_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .clear_write   (clear_write),
    .clear_row     (clear_row),
    .select_update (select_update),
    .select_read   (select_read),
    .select_write  (select_write),
    .select_index  (select_index),
    .store_value   (store_value),
    .access_done   (access_done),
    .access_data   (access_data),
    .busy          (bank_busy)
  );

endmodule
