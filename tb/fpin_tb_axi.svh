// ---------------------------------------------------------------------------
// fpin_tb_axi.svh  AXI4-Lite master and register access
// ---------------------------------------------------------------------------

  typedef struct {
    bit          done;
    logic [1:0]  resp;
    logic [31:0] data;
    int unsigned cycles;
  } axi_result_t;

  // Order of address and data: 0 together, 1 address first, 2 data first, 3 drawn per write
  int unsigned axi_order          = 3;
  // Largest wait before a response is taken
  int unsigned axi_response_delay = 2;
  int unsigned axi_timeout        = 3000;

  // =========================================================================
  // Transactions
  // =========================================================================

  // Bench requests are made while clk_core is high and reach the pins at its
  // falling edge, half a cycle before the edge that samples them
  task drive_point();
    if (!clk_core)
      @(posedge clk_core);
  endtask

  task axi_write_cycle(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output axi_result_t result);
    int unsigned order;
    int unsigned delay;
    bit          address_done;
    bit          data_done;
    bit          address_taken;
    bit          data_taken;
    bit          response_taken;

    result.done   = 0;
    result.resp   = 2'bxx;
    result.data   = '0;
    result.cycles = 0;
    order         = (axi_order == 3) ? random.below(3) : axi_order;
    address_done  = 0;
    data_done     = 0;

    // Address and data
    drive_point();
    if (!rst_axi_n)
      return;
    if (order != 2) begin
      axi_awaddr  = address;
      axi_awvalid = 1'b1;
    end
    if (order != 1) begin
      axi_wdata  = data;
      axi_wstrb  = strobe;
      axi_wvalid = 1'b1;
    end
    while (!(address_done && data_done)) begin
      @(posedge clk_axi);
      result.cycles++;
      address_taken = axi_awvalid && axi_awready;
      data_taken    = axi_wvalid && axi_wready;
      if (!rst_axi_n) begin
        return;
      end
      if (address_taken) begin
        address_done = 1;
        axi_awvalid  = 1'b0;
      end
      if (data_taken) begin
        data_done  = 1;
        axi_wvalid = 1'b0;
      end
      if (order == 1 && address_done && !data_done && !axi_wvalid) begin
        axi_wdata  = data;
        axi_wstrb  = strobe;
        axi_wvalid = 1'b1;
      end
      if (order == 2 && data_done && !address_done && !axi_awvalid) begin
        axi_awaddr  = address;
        axi_awvalid = 1'b1;
      end
      if (result.cycles > axi_timeout && !(address_done && data_done)) begin
        fail($sformatf("AXI write to %04h not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
    end

    // Response
    delay      = random.below(axi_response_delay + 1);
    axi_bready = (delay == 0);
    forever begin
      @(posedge clk_axi);
      result.cycles++;
      response_taken = axi_bvalid && axi_bready;
      if (response_taken) begin
        result.resp = axi_bresp;
        result.done = 1;
      end
      if (!rst_axi_n) begin
        return;
      end
      if (response_taken) begin
        axi_bready = 1'b0;
        break;
      end
      if (axi_bvalid) begin
        if (delay <= 1)
          axi_bready = 1'b1;
        if (delay > 0)
          delay--;
      end
      if (result.cycles > axi_timeout) begin
        fail($sformatf("AXI write to %04h never answered", address));
        axi_bready = 1'b0;
        break;
      end
    end
  endtask

  task axi_read_cycle(input logic [15:0] address, output axi_result_t result);
    int unsigned delay;
    bit          address_taken;
    bit          response_taken;

    result.done   = 0;
    result.resp   = 2'bxx;
    result.data   = '0;
    result.cycles = 0;
    drive_point();
    if (!rst_axi_n)
      return;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    forever begin
      @(posedge clk_axi);
      result.cycles++;
      address_taken = axi_arvalid && axi_arready;
      if (!rst_axi_n) begin
        return;
      end
      if (address_taken) begin
        axi_arvalid = 1'b0;
        break;
      end
      if (result.cycles > axi_timeout) begin
        fail($sformatf("AXI read of %04h not accepted", address));
        axi_arvalid = 1'b0;
        return;
      end
    end

    delay      = random.below(axi_response_delay + 1);
    axi_rready = (delay == 0);
    forever begin
      @(posedge clk_axi);
      result.cycles++;
      response_taken = axi_rvalid && axi_rready;
      if (response_taken) begin
        result.resp = axi_rresp;
        result.data = axi_rdata;
        result.done = 1;
      end
      if (!rst_axi_n) begin
        return;
      end
      if (response_taken) begin
        axi_rready = 1'b0;
        break;
      end
      if (axi_rvalid) begin
        if (delay <= 1)
          axi_rready = 1'b1;
        if (delay > 0)
          delay--;
      end
      if (result.cycles > axi_timeout) begin
        fail($sformatf("AXI read of %04h never answered", address));
        axi_rready = 1'b0;
        break;
      end
    end
  endtask

  // =========================================================================
  // Requests
  // =========================================================================

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axi_request_t;

  // One process runs every transaction; tests hand it requests, one at a time
  axi_request_t axi_request;
  axi_result_t  axi_response;

  task axi_server();
    forever begin
      wait (axi_issued != axi_finished);
      if (axi_request.write)
        axi_write_cycle(axi_request.address, axi_request.data, axi_request.strobe, axi_response);
      else
        axi_read_cycle(axi_request.address, axi_response);
      axi_finished++;
    end
  endtask

  task axi_transact(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output axi_result_t result);
    int unsigned ticket;
    if (axi_issued != axi_finished)
      fail("bench started two AXI transactions at once");
    axi_request.write   = write;
    axi_request.address = address;
    axi_request.data    = data;
    axi_request.strobe  = strobe;
    axi_issued++;
    ticket = axi_issued;
    wait (axi_finished == ticket);
    result = axi_response;
  endtask

  task axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output axi_result_t result);
    axi_transact(1'b1, address, data, strobe, result);
  endtask

  task axi_read(input logic [15:0] address, output axi_result_t result);
    axi_transact(1'b0, address, '0, '0, result);
  endtask

  // =========================================================================
  // Register access
  // =========================================================================

  function logic [15:0] top_address(logic [11:0] offset);
    return TOP_BASE + 16'(offset);
  endfunction

  function logic [15:0] part_address(int unsigned partition, logic [9:0] offset);
    return PART_BASE + 16'(partition * 16'h400) + 16'(offset);
  endfunction

  function logic [15:0] port_address(int unsigned port, logic [4:0] offset);
    return part_address(port / 16, 10'h200 + 10'((port % 16) * 32) + 10'(offset));
  endfunction

  function logic [15:0] hist_address(int unsigned port, int unsigned bin);
    return 16'(port * 512 + bin * 4);
  endfunction

  function logic [15:0] record_address(int unsigned device, int unsigned word);
    return RECORD_BASE + 16'(device * 16 + word * 4);
  endfunction

  function logic [15:0] pace_address(int unsigned device);
    return PACE_BASE + 16'(device * 4);
  endfunction

  task reg_write(logic [15:0] address, logic [31:0] data);
    axi_result_t result;
    axi_write(address, data, 4'hF, result);
    if (!result.done)
      fail($sformatf("write of %08h to %04h did not complete", data, address));
    else if (result.resp !== OKAY)
      fail($sformatf("write of %08h to %04h answered %02b", data, address, result.resp));
  endtask

  task reg_read(logic [15:0] address, output logic [31:0] data);
    axi_result_t result;
    axi_read(address, result);
    data = result.data;
    if (!result.done)
      fail($sformatf("read of %04h did not complete", address));
    else if (result.resp !== OKAY)
      fail($sformatf("read of %04h answered %02b", address, result.resp));
  endtask

  task reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %04h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // Access that must end in SLVERR with no effect
  task expect_slverr_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, string what);
    axi_result_t result;
    axi_write(address, data, strobe, result);
    if (!result.done)
      fail($sformatf("%s: write to %04h did not complete", what, address));
    else if (result.resp !== SLVERR)
      fail($sformatf("%s: write to %04h strobe %h answered %02b, expected SLVERR", what, address, strobe, result.resp));
  endtask

  task expect_slverr_read(logic [15:0] address, string what);
    axi_result_t result;
    axi_read(address, result);
    if (!result.done)
      fail($sformatf("%s: read of %04h did not complete", what, address));
    else if (result.resp !== SLVERR || result.data !== 0)
      fail($sformatf("%s: read of %04h answered %02b data %08h, expected SLVERR and 0",
                     what, address, result.resp, result.data));
  endtask
