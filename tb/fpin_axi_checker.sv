// ---------------------------------------------------------------------------
// fpin_axi_checker.sv  AXI4-Lite slave rules seen at the ports
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fpin_axi_checker (
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        judge,
  input  logic        axi_awvalid,
  input  logic        axi_awready,
  input  logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic        axi_rvalid,
  input  logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  import fpin_tb_pkg::*;

  // Cycles of AXI reset after which the outputs must have reset
  localparam int RESET_GRACE = 3;

  bit          address_taken = 0;
  bit          data_taken    = 0;
  bit          write_pending = 0;
  bit          read_pending  = 0;
  bit          b_held        = 0;
  logic [1:0]  b_held_resp   = '0;
  bit          r_held        = 0;
  logic [31:0] r_held_data   = '0;
  logic [1:0]  r_held_resp   = '0;
  int unsigned reset_cycles  = 0;

  // Counts for the tests
  int unsigned writes_answered = 0;
  int unsigned reads_answered  = 0;

  always @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      address_taken = 0;
      data_taken    = 0;
      write_pending = 0;
      read_pending  = 0;
      b_held        = 0;
      r_held        = 0;
      reset_cycles++;
      if (reset_cycles > RESET_GRACE &&
          {axi_bvalid, axi_rvalid, axi_awready, axi_wready, axi_arready} !== 5'b0)
        fail($sformatf("AXI outputs bvalid %b rvalid %b awready %b wready %b arready %b after %0d cycles of AXI reset",
                       axi_bvalid, axi_rvalid, axi_awready, axi_wready, axi_arready, reset_cycles));
    end
    else begin
      reset_cycles = 0;
      if (judge)
        check_cycle();
    end
  end

  task automatic check_cycle();
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit b_handshake;
    bit r_handshake;
    bit in_progress;

    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
      fail("AXI ready or response valid unknown");
      return;
    end
    if (axi_bvalid && $isunknown(axi_bresp))
      fail("axi_bresp unknown while valid");
    if (axi_rvalid && $isunknown({axi_rdata, axi_rresp}))
      fail("axi_rdata or axi_rresp unknown while valid");

    aw_handshake = axi_awvalid && axi_awready;
    w_handshake  = axi_wvalid && axi_wready;
    ar_handshake = axi_arvalid && axi_arready;
    b_handshake  = axi_bvalid && axi_bready;
    r_handshake  = axi_rvalid && axi_rready;
    in_progress  = write_pending || read_pending;

    // One transaction at a time, readies low until its response is taken
    if (in_progress && (axi_awready || axi_wready || axi_arready))
      fail($sformatf("ready high during a transaction: awready %b wready %b arready %b",
                     axi_awready, axi_wready, axi_arready));
    if (ar_handshake && (aw_handshake || w_handshake || address_taken || data_taken))
      fail("read accepted together with a write");

    // Responses only to accepted transactions
    if (axi_bvalid && !write_pending)
      fail("write response with no write outstanding");
    if (axi_rvalid && !read_pending)
      fail("read response with no read outstanding");

    // Responses hold until taken
    if (b_held && (!axi_bvalid || axi_bresp !== b_held_resp))
      fail("write response changed before axi_bready");
    if (r_held && (!axi_rvalid || axi_rdata !== r_held_data || axi_rresp !== r_held_resp))
      fail("read response changed before axi_rready");
    b_held      = axi_bvalid && !axi_bready;
    b_held_resp = axi_bresp;
    r_held      = axi_rvalid && !axi_rready;
    r_held_data = axi_rdata;
    r_held_resp = axi_rresp;

    if (b_handshake && !(axi_bresp inside {2'b00, 2'b10}))
      fail($sformatf("write response code %0d", axi_bresp));
    if (r_handshake && !(axi_rresp inside {2'b00, 2'b10}))
      fail($sformatf("read response code %0d", axi_rresp));
    if (r_handshake && axi_rresp == 2'b10 && axi_rdata !== 32'd0)
      fail($sformatf("SLVERR read returned data %08h", axi_rdata));

    // Bookkeeping
    if (b_handshake) begin
      write_pending = 0;
      writes_answered++;
    end
    if (r_handshake) begin
      read_pending = 0;
      reads_answered++;
    end
    if (aw_handshake)
      address_taken = 1;
    if (w_handshake)
      data_taken = 1;
    if (address_taken && data_taken) begin
      write_pending = 1;
      address_taken = 0;
      data_taken    = 0;
    end
    if (ar_handshake)
      read_pending = 1;
  endtask

endmodule
