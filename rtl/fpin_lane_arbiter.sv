// ---------------------------------------------------------------------------
// fpin_lane_arbiter.sv  Lane slot selection between bin access and queues
// ---------------------------------------------------------------------------

module fpin_lane_arbiter #(
  parameter int QUEUES    = 16,
  parameter int BIN_WIDTH = 5
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic [QUEUES-1:0]                request,
  input  logic [QUEUES-1:0][BIN_WIDTH-1:0] head,
  output logic [QUEUES-1:0]                pop,
  input  logic                             access_start,
  input  logic                             access_write,
  input  logic [8:0]                       access_index,
  output logic                             select_update,
  output logic                             select_read,
  output logic                             select_write,
  output logic [8:0]                       select_index
);

  localparam int QUEUE_BITS = $clog2(QUEUES);

  logic [QUEUES-1:0]     grant;
  logic                  take_sample;
  logic [QUEUE_BITS-1:0] grant_queue;
  logic [BIN_WIDTH-1:0]  grant_bin;

  // -------------------------------------------------------------------------
  // Round robin over the queues
  // -------------------------------------------------------------------------

  // A bin access takes the slot, and the queues keep their samples
  assign take_sample = (|request) & ~access_start;
  assign pop         = grant & {QUEUES{~access_start}};

  fpin_round_robin #(
    .WIDTH (QUEUES)
  ) u_round_robin (
    .clk     (clk),
    .reset   (reset),
    .request (request),
    .advance (take_sample),
    .grant   (grant)
  );

  // Granted queue and its head bin
  always_comb begin
    grant_queue = '0;
    grant_bin   = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      grant_queue = grant_queue | ({QUEUE_BITS{grant[queue]}} & QUEUE_BITS'(queue));
      grant_bin   = grant_bin | ({BIN_WIDTH{grant[queue]}} & head[queue]);
    end
  end

  // -------------------------------------------------------------------------
  // Select register
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      select_update <= 1'b0;
      select_read   <= 1'b0;
      select_write  <= 1'b0;
    end else begin
      select_update <= take_sample;
      select_read   <= access_start & ~access_write;
      select_write  <= access_start & access_write;
    end
  end

  always_ff @(posedge clk) begin
    select_index <= access_start ? access_index : {grant_queue, grant_bin};
  end

endmodule
