// ---------------------------------------------------------------------------
// fpin_part.sv  Sixteen-port histogram and notification partition
// ---------------------------------------------------------------------------

module fpin_part
  import fpin_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic [15:0]  ll_ev_valid,
  input  logic [383:0] ll_ev_data,
  output logic [31:0]  ll_cong_level,

  input  logic         csr_req_valid,
  input  logic         csr_req_write,
  input  logic [11:0]  csr_req_addr,
  input  logic [31:0]  csr_req_wdata,
  output logic         csr_rsp_valid,
  output logic [31:0]  csr_rsp_rdata,
  output logic         csr_rsp_error,

  output logic         ntf_valid,
  output logic [25:0]  ntf_data,
  input  logic         ntf_credit,

  input  logic         scan_en,
  // The chains are stitched after placement, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic                   reset;

  logic [15:0]            frame_valid;
  logic [15:0]            exchange_valid;
  logic [15:0]            credit_valid;
  logic [15:0]            error_valid;
  logic [15:0][5:0]       frame_bin;
  logic [15:0][4:0]       coarse_bin;
  logic [15:0][21:0]      sample_value;
  logic [15:0][5:0]       error_flags;

  logic [15:0]            frame_request;
  logic [15:0]            exchange_request;
  logic [15:0]            credit_request;
  logic [15:0][5:0]       frame_head;
  logic [15:0][4:0]       exchange_head;
  logic [15:0][4:0]       credit_head;
  logic [15:0]            frame_pop;
  logic [15:0]            exchange_pop;
  logic [15:0]            credit_pop;
  logic [7:0]             even_request;
  logic [7:0]             odd_request;
  logic [7:0][5:0]        even_head;
  logic [7:0][5:0]        odd_head;
  logic [7:0]             even_pop;
  logic [7:0]             odd_pop;
  logic [15:0]            drop_clear;
  logic [15:0][15:0]      drop_count;

  logic                   clear_busy;
  logic                   clear_write;
  logic [6:0]             clear_row;
  logic [3:0]             access_start;
  logic                   access_write;
  logic [8:0]             access_index;
  logic [31:0]            store_value;
  logic [3:0]             access_done;
  logic [3:0][31:0]       access_data;

  logic [23:0]            period;
  logic [23:0]            cz_warn;
  logic [23:0]            cz_alarm;
  logic [7:0]             cz_hold;
  logic [5:0]             peer_bin;
  logic [15:0]            peer_thresh;
  logic [5:0][15:0]       le_thresh;

  logic [15:0][5:0][15:0] link_count;
  logic [15:0][5:0]       over_threshold;
  logic [15:0][5:0]       restart;
  logic [15:0][23:0]      cz_total;
  logic [15:0][15:0]      peer_count;
  logic [15:0][31:0]      last_period;
  logic [15:0][1:0]       level;
  logic [15:0][7:0]       alarm_run;
  logic [15:0]            raise_congestion;
  logic [15:0]            raise_peer;
  logic [15:0][7:0]       pending;

  // -------------------------------------------------------------------------
  // Reset and scan
  // -------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    reset <= ~rst_n;
  end

  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Capture, binning and queues
  // -------------------------------------------------------------------------

  fpin_ingress u_ingress (
    .clk            (clk_core),
    .reset          (reset),
    .ll_ev_valid    (ll_ev_valid),
    .ll_ev_data     (ll_ev_data),
    .frame_valid    (frame_valid),
    .exchange_valid (exchange_valid),
    .credit_valid   (credit_valid),
    .error_valid    (error_valid),
    .frame_bin      (frame_bin),
    .coarse_bin     (coarse_bin),
    .sample_value   (sample_value)
  );

  fpin_event_queues u_event_queues (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .clear_busy       (clear_busy),
    .frame_valid      (frame_valid),
    .exchange_valid   (exchange_valid),
    .credit_valid     (credit_valid),
    .frame_bin        (frame_bin),
    .coarse_bin       (coarse_bin),
    .frame_pop        (frame_pop),
    .exchange_pop     (exchange_pop),
    .credit_pop       (credit_pop),
    .frame_request    (frame_request),
    .exchange_request (exchange_request),
    .credit_request   (credit_request),
    .frame_head       (frame_head),
    .exchange_head    (exchange_head),
    .credit_head      (credit_head),
    .drop_clear       (drop_clear),
    .drop_count       (drop_count)
  );

  // -------------------------------------------------------------------------
  // Update lanes
  // -------------------------------------------------------------------------

  // Frame transit queues split by port parity, queue q of lanes 0 and 1
  // serving ports 2q and 2q+1
  for (genvar queue = 0; queue < 8; queue++) begin : g_frame_lane_map
    assign even_request[queue]   = frame_request[2*queue];
    assign odd_request[queue]    = frame_request[2*queue+1];
    assign even_head[queue]      = frame_head[2*queue];
    assign odd_head[queue]       = frame_head[2*queue+1];
    assign frame_pop[2*queue]    = even_pop[queue];
    assign frame_pop[2*queue+1]  = odd_pop[queue];
  end

  fpin_hist_lane #(
    .QUEUES    (8),
    .BIN_WIDTH (6)
  ) u_lane0 (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .clear_write  (clear_write),
    .clear_row    (clear_row),
    .request      (even_request),
    .head         (even_head),
    .pop          (even_pop),
    .access_start (access_start[0]),
    .access_write (access_write),
    .access_index (access_index),
    .store_value  (store_value),
    .access_done  (access_done[0]),
    .access_data  (access_data[0])
  );

  fpin_hist_lane #(
    .QUEUES    (8),
    .BIN_WIDTH (6)
  ) u_lane1 (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .clear_write  (clear_write),
    .clear_row    (clear_row),
    .request      (odd_request),
    .head         (odd_head),
    .pop          (odd_pop),
    .access_start (access_start[1]),
    .access_write (access_write),
    .access_index (access_index),
    .store_value  (store_value),
    .access_done  (access_done[1]),
    .access_data  (access_data[1])
  );

  fpin_hist_lane #(
    .QUEUES    (16),
    .BIN_WIDTH (5)
  ) u_lane2 (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .clear_write  (clear_write),
    .clear_row    (clear_row),
    .request      (exchange_request),
    .head         (exchange_head),
    .pop          (exchange_pop),
    .access_start (access_start[2]),
    .access_write (access_write),
    .access_index (access_index),
    .store_value  (store_value),
    .access_done  (access_done[2]),
    .access_data  (access_data[2])
  );

  fpin_hist_lane #(
    .QUEUES    (16),
    .BIN_WIDTH (5)
  ) u_lane3 (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .clear_write  (clear_write),
    .clear_row    (clear_row),
    .request      (credit_request),
    .head         (credit_head),
    .pop          (credit_pop),
    .access_start (access_start[3]),
    .access_write (access_write),
    .access_index (access_index),
    .store_value  (store_value),
    .access_done  (access_done[3]),
    .access_data  (access_data[3])
  );

  // -------------------------------------------------------------------------
  // Link errors and congestion
  // -------------------------------------------------------------------------

  for (genvar port = 0; port < PART_PORTS; port++) begin : g_error_flags
    assign error_flags[port] = sample_value[port][5:0];
  end

  fpin_link_counters u_link_counters (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .error_valid    (error_valid),
    .error_flags    (error_flags),
    .restart        (restart),
    .threshold      (le_thresh),
    .count          (link_count),
    .over_threshold (over_threshold)
  );

  fpin_congestion_monitor u_congestion_monitor (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .credit_valid     (credit_valid),
    .frame_valid      (frame_valid),
    .frame_bin        (frame_bin),
    .sample_value     (sample_value),
    .period           (period),
    .cz_warn          (cz_warn),
    .cz_alarm         (cz_alarm),
    .cz_hold          (cz_hold),
    .peer_bin         (peer_bin),
    .peer_thresh      (peer_thresh),
    .cz_total         (cz_total),
    .peer_count       (peer_count),
    .last_period      (last_period),
    .level            (level),
    .alarm_run        (alarm_run),
    .raise_congestion (raise_congestion),
    .raise_peer       (raise_peer)
  );

  assign ll_cong_level = level;

  // -------------------------------------------------------------------------
  // Notifications
  // -------------------------------------------------------------------------

  fpin_notify u_notify (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .ntf_credit       (ntf_credit),
    .over_threshold   (over_threshold),
    .raise_congestion (raise_congestion),
    .raise_peer       (raise_peer),
    .link_count       (link_count),
    .level            (level),
    .last_period      (last_period),
    .ntf_valid        (ntf_valid),
    .ntf_data         (ntf_data),
    .restart          (restart),
    .pending          (pending)
  );

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------

  fpin_part_regs u_regs (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .csr_req_valid (csr_req_valid),
    .csr_req_write (csr_req_write),
    .csr_req_addr  (csr_req_addr),
    .csr_req_wdata (csr_req_wdata),
    .csr_rsp_valid (csr_rsp_valid),
    .csr_rsp_rdata (csr_rsp_rdata),
    .csr_rsp_error (csr_rsp_error),
    .period        (period),
    .cz_warn       (cz_warn),
    .cz_alarm      (cz_alarm),
    .cz_hold       (cz_hold),
    .peer_bin      (peer_bin),
    .peer_thresh   (peer_thresh),
    .le_thresh     (le_thresh),
    .clear_busy    (clear_busy),
    .clear_write   (clear_write),
    .clear_row     (clear_row),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_index  (access_index),
    .store_value   (store_value),
    .access_done   (access_done),
    .access_data   (access_data),
    .drop_clear    (drop_clear),
    .link_count    (link_count),
    .cz_total      (cz_total),
    .last_period   (last_period),
    .peer_count    (peer_count),
    .drop_count    (drop_count),
    .level         (level),
    .pending       (pending),
    .alarm_run     (alarm_run)
  );

endmodule
