// ---------------------------------------------------------------------------
// fpin_top.sv  Bakerite-FPIN top with four partitions
// ---------------------------------------------------------------------------

module fpin_top
  import fpin_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_axi,
  input  logic          rst_core_n,
  input  logic          rst_axi_n,

  // Link layer
  input  logic [63:0]   ll_ev_valid,
  input  logic [1535:0] ll_ev_data,
  output logic [127:0]  ll_cong_level,

  // ELS transmit path
  output logic          els_desc_valid,
  input  logic          els_desc_ready,
  output logic [127:0]  els_desc_data,
  output logic          els_desc_last,

  // AXI4-Lite
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [15:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [15:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  // Test
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Copy 0 resets the top's core logic and copy p+1 drives partition p
  logic [PARTITIONS:0] core_rst_n;
  logic                axi_rst_n;
  logic                core_in_reset;

  fpin_reset_sync #(
    .COPIES (PARTITIONS + 1)
  ) u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  // The AXI domain is small, so its logic takes the synchronizer's output
  // directly and its outputs fall at the third clk_axi edge of a reset
  fpin_sync u_axi_reset (
    .clk (clk_axi),
    .d   (rst_axi_n),
    .q   (axi_rst_n)
  );

  assign core_in_reset = !core_rst_n[0];

  // ---------------------------------------------------------------------------
  // AXI4-Lite slave and hand-off
  // ---------------------------------------------------------------------------

  logic        handoff_valid;
  logic        handoff_tag;
  logic        handoff_write;
  logic [13:0] handoff_addr;
  logic [31:0] handoff_wdata;
  logic        core_busy;
  logic        core_rsp_valid;
  logic        core_rsp_tag;
  logic        core_rsp_error;
  logic [31:0] core_rsp_rdata;

  fpin_axi_slave u_axi_slave (
    .clk_axi        (clk_axi),
    .rst_n          (axi_rst_n),
    .scan_en        (scan_en),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .handoff_valid  (handoff_valid),
    .handoff_tag    (handoff_tag),
    .handoff_write  (handoff_write),
    .handoff_addr   (handoff_addr),
    .handoff_wdata  (handoff_wdata),
    .core_in_reset  (core_in_reset),
    .core_busy      (core_busy),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_tag   (core_rsp_tag),
    .core_rsp_error (core_rsp_error),
    .core_rsp_rdata (core_rsp_rdata)
  );

  logic         part_req;
  logic         access_write;
  logic [31:0]  access_wdata;
  logic [1:0]   part_select;
  logic [11:0]  part_addr;
  logic         part_rsp_valid;
  logic         part_rsp_error;
  logic [31:0]  part_rsp_rdata;
  logic         table_req;
  logic         table_pacing;
  logic [9:0]   table_device;
  logic [1:0]   table_word;
  logic [127:0] table_wdata;
  logic         table_done;
  logic [31:0]  table_rdata;
  logic         reg_write;
  logic [3:0]   reg_index;
  logic [31:0]  reg_rdata;

  fpin_core_access u_core_access (
    .clk            (clk_core),
    .rst_n          (core_rst_n[0]),
    .scan_en        (scan_en),
    .handoff_valid  (handoff_valid),
    .handoff_tag    (handoff_tag),
    .handoff_write  (handoff_write),
    .handoff_addr   (handoff_addr),
    .handoff_wdata  (handoff_wdata),
    .busy           (core_busy),
    .rsp_valid      (core_rsp_valid),
    .rsp_tag        (core_rsp_tag),
    .rsp_error      (core_rsp_error),
    .rsp_rdata      (core_rsp_rdata),
    .part_req       (part_req),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .part_select    (part_select),
    .part_addr      (part_addr),
    .part_rsp_valid (part_rsp_valid),
    .part_rsp_error (part_rsp_error),
    .part_rsp_rdata (part_rsp_rdata),
    .table_req      (table_req),
    .table_pacing   (table_pacing),
    .table_device   (table_device),
    .table_word     (table_word),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .reg_write      (reg_write),
    .reg_index      (reg_index),
    .reg_rdata      (reg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Partition register access
  // ---------------------------------------------------------------------------

  logic [PARTITIONS-1:0]     csr_req_valid;
  logic                      csr_req_write;
  logic [CSR_ADDR_WIDTH-1:0] csr_req_addr;
  logic [31:0]               csr_req_wdata;
  logic [PARTITIONS-1:0]     csr_rsp_valid;
  logic [32*PARTITIONS-1:0]  csr_rsp_rdata;
  logic [PARTITIONS-1:0]     csr_rsp_error;

  fpin_part_access u_part_access (
    .clk           (clk_core),
    .rst_n         (core_rst_n[0]),
    .scan_en       (scan_en),
    .req           (part_req),
    .write         (access_write),
    .select        (part_select),
    .addr          (part_addr),
    .wdata         (access_wdata),
    .rsp_valid     (part_rsp_valid),
    .rsp_error     (part_rsp_error),
    .rsp_rdata     (part_rsp_rdata),
    .csr_req_valid (csr_req_valid),
    .csr_req_write (csr_req_write),
    .csr_req_addr  (csr_req_addr),
    .csr_req_wdata (csr_req_wdata),
    .csr_rsp_valid (csr_rsp_valid),
    .csr_rsp_rdata (csr_rsp_rdata),
    .csr_rsp_error (csr_rsp_error)
  );

  // ---------------------------------------------------------------------------
  // Top registers and time base
  // ---------------------------------------------------------------------------

  logic        clear_busy;
  logic        fifo_empty;
  logic        lookup_busy;
  logic        build_busy;
  logic        ntf_taken;
  logic        desc_written;
  logic [2:0]  suppress_add;
  logic        ntf_enable;
  logic [23:0] time_value;
  logic        time_step;
  logic [23:0] pace_interval;
  logic [31:0] switch_name_hi;
  logic [25:0] switch_name_lo;
  logic [31:0] li_threshold;
  logic [31:0] event_period;

  fpin_top_regs u_top_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n[0]),
    .scan_en        (scan_en),
    .reg_write      (reg_write),
    .reg_index      (reg_index),
    .reg_wdata      (access_wdata),
    .reg_rdata      (reg_rdata),
    .clear_busy     (clear_busy),
    .fifo_empty     (fifo_empty),
    .lookup_busy    (lookup_busy | build_busy),
    .ntf_taken      (ntf_taken),
    .desc_written   (desc_written),
    .suppress_add   (suppress_add),
    .ntf_enable     (ntf_enable),
    .time_value     (time_value),
    .time_step      (time_step),
    .pace_interval  (pace_interval),
    .switch_name_hi (switch_name_hi),
    .switch_name_lo (switch_name_lo),
    .li_threshold   (li_threshold),
    .event_period   (event_period)
  );

  // ---------------------------------------------------------------------------
  // Notification merge
  // ---------------------------------------------------------------------------

  logic [PARTITIONS-1:0]           ntf_valid;
  logic [PARTITIONS*NTF_WIDTH-1:0] ntf_data;
  logic [PARTITIONS-1:0]           ntf_credit;
  logic                            merged_valid;
  logic [NTF_WIDTH+1:0]            merged_data;
  logic                            merged_done;

  fpin_ntf_merge u_ntf_merge (
    .clk         (clk_core),
    .rst_n       (core_rst_n[0]),
    .scan_en     (scan_en),
    .ntf_valid   (ntf_valid),
    .ntf_data    (ntf_data),
    .ntf_credit  (ntf_credit),
    .take_enable (ntf_enable && !clear_busy),
    .out_valid   (merged_valid),
    .out_data    (merged_data),
    .out_done    (merged_done),
    .ntf_taken   (ntf_taken)
  );

  // ---------------------------------------------------------------------------
  // Lookup, pacing and tables
  // ---------------------------------------------------------------------------

  logic        job_valid;
  logic [23:0] job_port_id;
  logic [63:0] job_port_name;
  logic        job_take;

  // Pacing rule of the chip
`ifdef FPIN_PACE_ESCALATION
  localparam bit PACE_ESCALATION = 1'b1;
`else
  localparam bit PACE_ESCALATION = 1'b0;
`endif

  fpin_lookup #(
    .PACE_ESCALATION (PACE_ESCALATION)
  ) u_lookup (
    .clk           (clk_core),
    .rst_n         (core_rst_n[0]),
    .scan_en       (scan_en),
    .ntf_valid     (merged_valid),
    .ntf_port      (merged_data[27:22]),
    .ntf_class     (merged_data[21:20]),
    .ntf_type      (merged_data[19:16]),
    .ntf_done      (merged_done),
    .time_value    (time_value),
    .time_step     (time_step),
    .pace_interval (pace_interval),
    .table_req     (table_req),
    .table_write   (access_write),
    .table_pacing  (table_pacing),
    .table_device  (table_device),
    .table_word    (table_word),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata),
    .job_valid     (job_valid),
    .job_port_id   (job_port_id),
    .job_port_name (job_port_name),
    .job_take      (job_take),
    .clear_busy    (clear_busy),
    .busy          (lookup_busy),
    .suppress_add  (suppress_add)
  );

  // ---------------------------------------------------------------------------
  // Descriptor output
  // ---------------------------------------------------------------------------

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [3:0]   fifo_free;

  fpin_desc_build u_desc_build (
    .clk            (clk_core),
    .rst_n          (core_rst_n[0]),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_port_id    (job_port_id),
    .job_port_name  (job_port_name),
    .ntf_data       (merged_data),
    .job_take       (job_take),
    .switch_name_hi (switch_name_hi),
    .switch_name_lo (switch_name_lo),
    .li_threshold   (li_threshold),
    .event_period   (event_period),
    .fifo_free      (fifo_free),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .busy           (build_busy),
    .desc_written   (desc_written)
  );

  fpin_desc_fifo u_desc_fifo (
    .clk            (clk_core),
    .rst_n          (core_rst_n[0]),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .free           (fifo_free),
    .empty          (fifo_empty),
    .els_desc_valid (els_desc_valid),
    .els_desc_ready (els_desc_ready),
    .els_desc_data  (els_desc_data),
    .els_desc_last  (els_desc_last)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  fpin_part u_part0 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n[1]),
    .ll_ev_valid   (ll_ev_valid[15:0]),
    .ll_ev_data    (ll_ev_data[383:0]),
    .ll_cong_level (ll_cong_level[31:0]),
    .csr_req_valid (csr_req_valid[0]),
    .csr_req_write (csr_req_write),
    .csr_req_addr  (csr_req_addr),
    .csr_req_wdata (csr_req_wdata),
    .csr_rsp_valid (csr_rsp_valid[0]),
    .csr_rsp_rdata (csr_rsp_rdata[31:0]),
    .csr_rsp_error (csr_rsp_error[0]),
    .ntf_valid     (ntf_valid[0]),
    .ntf_data      (ntf_data[25:0]),
    .ntf_credit    (ntf_credit[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  fpin_part u_part1 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n[2]),
    .ll_ev_valid   (ll_ev_valid[31:16]),
    .ll_ev_data    (ll_ev_data[767:384]),
    .ll_cong_level (ll_cong_level[63:32]),
    .csr_req_valid (csr_req_valid[1]),
    .csr_req_write (csr_req_write),
    .csr_req_addr  (csr_req_addr),
    .csr_req_wdata (csr_req_wdata),
    .csr_rsp_valid (csr_rsp_valid[1]),
    .csr_rsp_rdata (csr_rsp_rdata[63:32]),
    .csr_rsp_error (csr_rsp_error[1]),
    .ntf_valid     (ntf_valid[1]),
    .ntf_data      (ntf_data[51:26]),
    .ntf_credit    (ntf_credit[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  fpin_part u_part2 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n[3]),
    .ll_ev_valid   (ll_ev_valid[47:32]),
    .ll_ev_data    (ll_ev_data[1151:768]),
    .ll_cong_level (ll_cong_level[95:64]),
    .csr_req_valid (csr_req_valid[2]),
    .csr_req_write (csr_req_write),
    .csr_req_addr  (csr_req_addr),
    .csr_req_wdata (csr_req_wdata),
    .csr_rsp_valid (csr_rsp_valid[2]),
    .csr_rsp_rdata (csr_rsp_rdata[95:64]),
    .csr_rsp_error (csr_rsp_error[2]),
    .ntf_valid     (ntf_valid[2]),
    .ntf_data      (ntf_data[77:52]),
    .ntf_credit    (ntf_credit[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  fpin_part u_part3 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n[4]),
    .ll_ev_valid   (ll_ev_valid[63:48]),
    .ll_ev_data    (ll_ev_data[1535:1152]),
    .ll_cong_level (ll_cong_level[127:96]),
    .csr_req_valid (csr_req_valid[3]),
    .csr_req_write (csr_req_write),
    .csr_req_addr  (csr_req_addr),
    .csr_req_wdata (csr_req_wdata),
    .csr_rsp_valid (csr_rsp_valid[3]),
    .csr_rsp_rdata (csr_rsp_rdata[127:96]),
    .csr_rsp_error (csr_rsp_error[3]),
    .ntf_valid     (ntf_valid[3]),
    .ntf_data      (ntf_data[103:78]),
    .ntf_credit    (ntf_credit[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // ---------------------------------------------------------------------------
  // Top scan chains
  // ---------------------------------------------------------------------------

  // Chains 16 to 19 are stitched after placement, which also connects these
  // inputs and replaces the constant outputs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in     = scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

endmodule
