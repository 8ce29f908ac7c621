// ---------------------------------------------------------------------------
// fpin_top_ports_tb.sv  Reset and credit edges at the top's ports
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fpin_top_ports_tb;

  // =========================================================================
  // Addresses
  // =========================================================================

  localparam logic [15:0] TOP_ID              = 16'hE000;
  localparam logic [15:0] TOP_CTRL            = 16'hE004;
  localparam logic [15:0] TOP_STATUS          = 16'hE008;
  localparam logic [15:0] TOP_SWITCH_NAME_HI  = 16'hE014;
  localparam logic [15:0] TOP_NTF_COUNT       = 16'hE024;
  localparam logic [15:0] TOP_DESC_COUNT      = 16'hE028;

  localparam logic [15:0] PART_BASE           = 16'hD000;
  localparam logic [15:0] RECORD_BASE         = 16'h8000;

  localparam logic [9:0]  PART_PERIOD         = 10'h004;
  localparam logic [9:0]  PART_CZ_WARN        = 10'h008;
  localparam logic [9:0]  PART_CZ_ALARM       = 10'h00C;
  localparam logic [9:0]  PART_LE_THRESH0     = 10'h020;

  localparam logic [4:0]  PORT_LE_COUNT01     = 5'h00;
  localparam logic [4:0]  PORT_DROP_COUNT     = 5'h18;
  localparam logic [4:0]  PORT_STATUS         = 5'h1C;

  localparam logic [31:0] ID_VALUE            = 32'h4650_494E;
  localparam logic [1:0]  OKAY                = 2'd0;
  localparam logic [1:0]  SLVERR              = 2'd2;

  localparam logic [1:0]  KIND_EXCHANGE       = 2'd1;
  localparam logic [1:0]  KIND_CREDIT         = 2'd2;
  localparam logic [1:0]  KIND_LINK           = 2'd3;

  localparam logic [31:0] TAG_LINK            = 32'h0002_0001;
  localparam logic [31:0] TAG_CONGESTION      = 32'h0002_0004;

  localparam int          AXI_TIMEOUT         = 400;

  // =========================================================================
  // Case settings
  // =========================================================================

  // Edges are counted from the first rising edge of clk_core that samples
  // rst_core_n high. The top's core logic runs from edge 4 and the
  // partitions from edge 5.
  localparam int          CORE_RUN_EDGE       = 4;
  localparam int          PART_RUN_EDGE       = 5;
  localparam int          RESET_LOW_CYCLES    = 10;

  localparam int          ACCESS_EDGE_FIRST   = 0;
  localparam int          ACCESS_EDGE_LAST    = 5;

  localparam int          EVENT_EDGE_FIRST    = 1;
  localparam int          EVENT_EDGE_LAST     = 7;
  localparam logic [21:0] EXCHANGE_VALUE      = 22'd1000;
  localparam int          EXCHANGE_BIN        = 83;
  localparam int          LINK_PORT_BASE      = 8;

  localparam int          PERIOD              = 401;
  localparam int          CZ_WARN             = 100;
  localparam int          CZ_SAMPLE           = 300;
  localparam int          LINK_PORT           = 0;
  localparam int          WATCHED_PORT        = 5;
  localparam logic [23:0] WATCHED_ID          = 24'h0B_0005;

  // Edges of the enable write's acceptance before the period end E that
  // clears the level, one a pass, spanning both clk_axi phases
  localparam int          ENABLE_LEAD_FIRST   = 14;
  localparam int          ENABLE_LEAD_LAST    = 4;

  // =========================================================================
  // Clocks and pins
  // =========================================================================

  real             period_ns  = 1.176;
  logic            clk_core   = 1'b0;
  logic            clk_axi    = 1'b0;
  longint unsigned edge_count = 0;

  // clk_axi rises with the odd rising edges of clk_core
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi  = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi  = 1'b0;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core)
    edge_count <= edge_count + 1;

  function automatic bit axi_edge(longint unsigned core_edge);
    return core_edge % 2 == 1;
  endfunction

  // Inputs change only at the falling edge of clk_core, half a cycle before
  // they are sampled, because Verilator lets a flop see an input changed
  // right after a rising edge at that same edge.
  logic          rst_core_n     = 1'b0;
  logic          rst_axi_n      = 1'b0;
  logic [63:0]   ll_ev_valid    = '0;
  logic [1535:0] ll_ev_data     = '0;
  logic          els_desc_ready = 1'b1;
  logic          axi_awvalid    = 1'b0;
  logic [15:0]   axi_awaddr     = '0;
  logic          axi_wvalid     = 1'b0;
  logic [31:0]   axi_wdata      = '0;
  logic [3:0]    axi_wstrb      = '0;
  logic          axi_bready     = 1'b1;
  logic          axi_arvalid    = 1'b0;
  logic [15:0]   axi_araddr     = '0;
  logic          axi_rready     = 1'b1;

  logic [127:0]  ll_cong_level;
  logic          els_desc_valid;
  logic [127:0]  els_desc_data;
  logic          els_desc_last;
  logic          axi_awready;
  logic          axi_wready;
  logic          axi_bvalid;
  logic [1:0]    axi_bresp;
  logic          axi_arready;
  logic          axi_rvalid;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic [19:0]   scan_out;

  fpin_top dut (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .ll_ev_valid    (ll_ev_valid),
    .ll_ev_data     (ll_ev_data),
    .ll_cong_level  (ll_cong_level),
    .els_desc_valid (els_desc_valid),
    .els_desc_ready (els_desc_ready),
    .els_desc_data  (els_desc_data),
    .els_desc_last  (els_desc_last),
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
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Failures
  // =========================================================================

  string       test_name = "axi_reset";
  int unsigned failures  = 0;
  int unsigned checks    = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL at edge %0d: %s", edge_count, message);
  endfunction

  function automatic void check(bit good, string message);
    checks++;
    if (!good)
      fail(message);
  endfunction

  task automatic finish_run();
    $display("NOTE test %s: %0d edges, %0d checks", test_name, edge_count, checks);
    if (checks == 0)
      fail($sformatf("test %s checked nothing", test_name));
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
      $error("%0d failures in test %s", failures, test_name);
    end
    $finish;
  endtask

  // =========================================================================
  // Descriptor receiver
  // =========================================================================

  typedef struct {
    longint unsigned last_edge;
    logic [127:0]    beats [3];
    int              count;
  } descriptor_t;

  descriptor_t received [$];
  descriptor_t building;
  bit          judge = 1'b0;

  // els_desc_ready stays high, so every beat seen valid moves at the next
  // rising edge
  always @(negedge clk_core) begin
    if (!judge)
      building.count = 0;
    else if (els_desc_valid === 1'b1) begin
      if (building.count < 3)
        building.beats[building.count] = els_desc_data;
      building.count++;
      if (els_desc_last === 1'b1) begin
        building.last_edge = edge_count;
        received.push_back(building);
        building.count = 0;
      end
    end
    else if (els_desc_valid !== 1'b0)
      fail("els_desc_valid unknown");
  end

  function automatic logic [23:0] destination(descriptor_t descriptor);
    return descriptor.beats[0][119:96];
  endfunction

  function automatic logic [31:0] tag(descriptor_t descriptor);
    return descriptor.beats[0][95:64];
  endfunction

  function automatic logic [7:0] severity(descriptor_t descriptor);
    return descriptor.beats[1][95:88];
  endfunction

  // =========================================================================
  // AXI4-Lite master
  // =========================================================================

  typedef struct {
    bit              done;
    logic [1:0]      resp;
    logic [31:0]     data;
    longint unsigned address_edge;
    longint unsigned data_edge;
  } axi_result_t;

  // The ready and response outputs are read a quarter cycle after the
  // falling edge, once the request driven there has settled, and a
  // handshake is counted only for a rising edge of clk_axi.
  task automatic settle();
    #(period_ns / 4.0);
  endtask

  // Address and data are first offered for the edges given (0 for the next
  // one) and held until taken
  task automatic axi_write_at(logic [15:0] address, logic [31:0] data, longint unsigned address_from,
                              longint unsigned data_from, output axi_result_t result);
    bit address_done;
    bit data_done;
    int waited;
    result       = '{0, 2'bxx, '0, 0, 0};
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    forever begin
      @(negedge clk_core);
      axi_awvalid = !address_done && edge_count + 1 >= address_from;
      axi_awaddr  = address;
      axi_wvalid  = !data_done && edge_count + 1 >= data_from;
      axi_wdata   = data;
      axi_wstrb   = 4'hF;
      settle();
      if (axi_edge(edge_count + 1)) begin
        if (axi_awvalid && axi_awready === 1'b1) begin
          address_done        = 1'b1;
          result.address_edge = edge_count + 1;
        end
        if (axi_wvalid && axi_wready === 1'b1) begin
          data_done        = 1'b1;
          result.data_edge = edge_count + 1;
        end
        if (axi_bvalid === 1'b1) begin
          if (!(address_done && data_done) || result.address_edge == edge_count + 1
              || result.data_edge == edge_count + 1)
            fail($sformatf("write to %04h answered before its address and data were taken", address));
          result.done = 1'b1;
          result.resp = axi_bresp;
        end
      end
      if (result.done)
        break;
      if (axi_awvalid || axi_wvalid || address_done || data_done)
        waited++;
      if (waited >= AXI_TIMEOUT) begin
        fail($sformatf("write to %04h not answered in %0d cycles", address, AXI_TIMEOUT));
        break;
      end
    end
    @(negedge clk_core);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
  endtask

  task automatic axi_read_at(logic [15:0] address, longint unsigned address_from, output axi_result_t result);
    bit address_done;
    int waited;
    result       = '{0, 2'bxx, '0, 0, 0};
    address_done = 1'b0;
    waited       = 0;
    forever begin
      @(negedge clk_core);
      axi_arvalid = !address_done && edge_count + 1 >= address_from;
      axi_araddr  = address;
      settle();
      if (axi_edge(edge_count + 1)) begin
        if (axi_arvalid && axi_arready === 1'b1) begin
          address_done        = 1'b1;
          result.address_edge = edge_count + 1;
        end
        else if (axi_rvalid === 1'b1) begin
          if (!address_done)
            fail($sformatf("read of %04h answered before its address was taken", address));
          result.done = 1'b1;
          result.resp = axi_rresp;
          result.data = axi_rdata;
        end
      end
      if (result.done)
        break;
      if (axi_arvalid || address_done)
        waited++;
      if (waited >= AXI_TIMEOUT) begin
        fail($sformatf("read of %04h not answered in %0d cycles", address, AXI_TIMEOUT));
        break;
      end
    end
    @(negedge clk_core);
    axi_arvalid = 1'b0;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    axi_result_t result;
    axi_write_at(address, data, 0, 0, result);
    check(result.done && result.resp === OKAY,
          $sformatf("write of %08h to %04h: expected OKAY, seen %02b", data, address, result.resp));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    axi_result_t result;
    axi_read_at(address, 0, result);
    data = result.data;
    check(result.done && result.resp === OKAY,
          $sformatf("read of %04h: expected OKAY, seen %02b", address, result.resp));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    check(data === expected, $sformatf("%s: expected %08h, seen %08h", what, expected, data));
  endtask

  function automatic logic [15:0] part_address(int partition, logic [9:0] offset);
    return PART_BASE + 16'(partition * 16'h400) + 16'(offset);
  endfunction

  function automatic logic [15:0] port_address(int port, logic [4:0] offset);
    return part_address(port / 16, 10'h200 + 10'((port % 16) * 32) + 10'(offset));
  endfunction

  function automatic logic [15:0] bin_address(int port, int bin);
    return 16'(port * 512 + bin * 4);
  endfunction

  // Staging words 0 to 2, then word 3 commits the record
  task automatic register_device(int device, logic [23:0] id, bit link, bit congestion);
    logic [15:0] base;
    base = RECORD_BASE + 16'(device * 16);
    reg_write(base, {5'd0, 1'b0, congestion, link, id});
    reg_write(base + 4, 32'h2000_0000 | 32'(device));
    reg_write(base + 8, 32'h1000_0000);
    reg_write(base + 12, 32'd0);
  endtask

  // =========================================================================
  // Stimulus and reset
  // =========================================================================

  task automatic cycles(int count);
    repeat (count)
      @(negedge clk_core);
  endtask

  task automatic wait_edge(longint unsigned target, string what);
    if (edge_count > target)
      fail($sformatf("bench behind its schedule at %s: edge %0d, planned by %0d", what, edge_count, target));
    while (edge_count < target)
      @(negedge clk_core);
  endtask

  task automatic send_event(int port, logic [1:0] kind, logic [21:0] value);
    @(negedge clk_core);
    ll_ev_valid[port]           = 1'b1;
    ll_ev_data[24 * port +: 24] = {kind, value};
    @(negedge clk_core);
    ll_ev_valid[port] = 1'b0;
  endtask

  function automatic logic [1:0] port_level(int port);
    return ll_cong_level[2 * port +: 2];
  endfunction

  longint unsigned edge_one;

  // rst_core_n falls now and rises at the falling edge before edge_one,
  // which is placed on a clk_axi edge when axi_phase is 1
  task automatic start_core_reset(bit axi_phase);
    longint unsigned release_drive;
    @(negedge clk_core);
    judge      = 1'b0;
    rst_core_n = 1'b0;
    release_drive = edge_count + RESET_LOW_CYCLES;
    if (axi_edge(release_drive + 1) != axi_phase)
      release_drive++;
    edge_one = release_drive + 1;
  endtask

  task automatic release_core_reset();
    wait_edge(edge_one - 1, "reset release");
    rst_core_n = 1'b1;
  endtask

  function automatic longint unsigned at_edge(int edge_number);
    return edge_one + longint'(edge_number) - 1;
  endfunction

  task automatic core_reset();
    start_core_reset(1'b1);
    release_core_reset();
    judge = 1'b1;
  endtask

  task automatic wait_table_clear();
    logic [31:0] status;
    for (int i = 0; i < 80; i++) begin
      reg_read(TOP_STATUS, status);
      if (status[0] === 1'b0)
        return;
      cycles(8);
    end
    fail("STATUS.CLEAR_BUSY still high after the table clear");
  endtask

  task automatic first_reset();
    rst_axi_n  = 1'b0;
    rst_core_n = 1'b0;
    cycles(RESET_LOW_CYCLES + 2);
    rst_axi_n = 1'b1;
    cycles(8);
  endtask

  // =========================================================================
  // Test axi_reset: accesses accepted at each edge as the core reset ends
  // =========================================================================

  // The slave may raise a ready only after it sees the valid, so a request
  // is offered ahead of the edge it aims at. An access that misses its edge
  // is judged at the edge where it was taken, and the lead is corrected for
  // another try.
  localparam int ACCESS_TRIES = 4;

  longint read_lead      = 0;
  longint first_lead [2]  = '{0, 0};
  longint second_lead [2] = '{0, 0};

  // The access is aimed at edge_one + edge - 1, so the edge's phase picks
  // the falling edge that releases the reset
  function automatic bit access_phase(int edge_number);
    return (edge_number % 2 == 1);
  endfunction

  function automatic int edge_number_of(longint unsigned core_edge);
    return int'(longint'(core_edge) - longint'(edge_one)) + 1;
  endfunction

  function automatic string expectation(int accepted);
    return (accepted < CORE_RUN_EDGE) ? "SLVERR, data 0, no effect (core logic in reset)" : "OKAY";
  endfunction

  function automatic string response_name(logic [1:0] resp);
    return (resp === OKAY) ? "OKAY" : (resp === SLVERR) ? "SLVERR" : $sformatf("%02b", resp);
  endfunction

  task automatic read_pass(int edge_number);
    axi_result_t result;
    int          accepted;
    string       what;
    bit          good;
    for (int attempt = 0; attempt < ACCESS_TRIES; attempt++) begin
      start_core_reset(access_phase(edge_number));
      fork
        release_core_reset();
        axi_read_at(TOP_ID, at_edge(edge_number) - read_lead, result);
      join
      accepted = edge_number_of(result.address_edge);
      what     = $sformatf("read of ID accepted at edge %0d after rst_core_n rises", accepted);
      if (accepted < CORE_RUN_EDGE)
        good = result.done && result.resp === SLVERR && result.data === 32'd0;
      else
        good = result.done && result.resp === OKAY && result.data === ID_VALUE;
      check(good, $sformatf("%s: expected %s, seen %s data %08h", what, expectation(accepted),
                            response_name(result.resp), result.data));
      $display("NOTE %s: %s data %08h", what, response_name(result.resp), result.data);
      cycles(8);
      if (result.address_edge == at_edge(edge_number))
        return;
      read_lead += longint'(result.address_edge) - longint'(at_edge(edge_number));
    end
    fail($sformatf("no read of ID was accepted at edge %0d after rst_core_n rises in %0d tries", edge_number,
                   ACCESS_TRIES));
  endtask

  // The first of address and data is taken two edges before the second,
  // which completes the write at the edge aimed at
  task automatic write_pass(int edge_number, bit address_first);
    axi_result_t     result;
    string           what;
    logic [31:0]     value;
    logic [31:0]     name;
    longint unsigned first_from;
    longint unsigned second_from;
    longint unsigned first_edge;
    longint unsigned second_edge;
    int              accepted;
    value = 32'hA500_0000 | (32'(edge_number) << 8) | 32'(address_first);
    for (int attempt = 0; attempt < ACCESS_TRIES; attempt++) begin
      start_core_reset(access_phase(edge_number));
      first_from  = at_edge(edge_number - 2) - first_lead[address_first];
      second_from = at_edge(edge_number) - second_lead[address_first];
      fork
        release_core_reset();
        if (address_first)
          axi_write_at(TOP_SWITCH_NAME_HI, value, first_from, second_from, result);
        else
          axi_write_at(TOP_SWITCH_NAME_HI, value, second_from, first_from, result);
      join
      first_edge  = address_first ? result.address_edge : result.data_edge;
      second_edge = address_first ? result.data_edge : result.address_edge;
      accepted    = edge_number_of(second_edge > first_edge ? second_edge : first_edge);
      what        = $sformatf("write of SWITCH_NAME_HI, address taken at edge %0d and data at edge %0d after rst_core_n rises",
                              edge_number_of(result.address_edge), edge_number_of(result.data_edge));

      // Read back once the core runs
      wait_edge(edge_one + 16, "read back");
      reg_read(TOP_SWITCH_NAME_HI, name);
      if (accepted < CORE_RUN_EDGE)
        check(result.done && result.resp === SLVERR && name === 32'd0,
              $sformatf("%s: expected %s, seen %s and SWITCH_NAME_HI %08h", what, expectation(accepted),
                        response_name(result.resp), name));
      else
        check(result.done && result.resp === OKAY && name === value,
              $sformatf("%s: expected OKAY and SWITCH_NAME_HI %08h, seen %s and %08h", what, value,
                        response_name(result.resp), name));
      $display("NOTE %s: %s, SWITCH_NAME_HI %08h", what, response_name(result.resp), name);
      if (first_edge == at_edge(edge_number - 2) && second_edge == at_edge(edge_number))
        return;
      first_lead[address_first]  += longint'(first_edge) - longint'(at_edge(edge_number - 2));
      second_lead[address_first] += longint'(second_edge) - longint'(at_edge(edge_number));
    end
    fail($sformatf("no write of SWITCH_NAME_HI with %s first completed at edge %0d after rst_core_n rises in %0d tries",
                   address_first ? "address" : "data", edge_number, ACCESS_TRIES));
  endtask

  task automatic test_axi_reset();
    first_reset();
    for (int edge_number = ACCESS_EDGE_FIRST; edge_number <= ACCESS_EDGE_LAST; edge_number++) begin
      read_pass(edge_number);
      write_pass(edge_number, 1'b1);
      write_pass(edge_number, 1'b0);
    end
  endtask

  // =========================================================================
  // Test reset_edge: one event at each edge as the partitions' reset ends
  // =========================================================================

  // At edge k, local port k-1 of every partition takes an exchange sample
  // and local port 8+k-1 a link error
  function automatic int exchange_port(int partition, int edge_number);
    return 16 * partition + edge_number - EVENT_EDGE_FIRST;
  endfunction

  function automatic int link_port(int partition, int edge_number);
    return 16 * partition + LINK_PORT_BASE + edge_number - EVENT_EDGE_FIRST;
  endfunction

  function automatic logic [23:0] link_id(int port);
    return 24'h0A_0000 | 24'(port);
  endfunction

  task automatic test_reset_edge();
    int          taken_links;
    int          seen [64];
    logic [31:0] value;

    first_reset();
    start_core_reset(1'b1);
    while (edge_count < edge_one + EVENT_EDGE_LAST) begin
      if (edge_count + 1 == edge_one)
        rst_core_n = 1'b1;
      ll_ev_valid = '0;
      for (int edge_number = EVENT_EDGE_FIRST; edge_number <= EVENT_EDGE_LAST; edge_number++)
        if (edge_count + 1 == at_edge(edge_number))
          for (int partition = 0; partition < 4; partition++) begin
            ll_ev_valid[exchange_port(partition, edge_number)]            = 1'b1;
            ll_ev_data[24 * exchange_port(partition, edge_number) +: 24] = {KIND_EXCHANGE, EXCHANGE_VALUE};
            ll_ev_valid[link_port(partition, edge_number)]                = 1'b1;
            ll_ev_data[24 * link_port(partition, edge_number) +: 24]     = {KIND_LINK, 22'h01};
          end
      @(negedge clk_core);
    end
    ll_ev_valid = '0;
    judge       = 1'b1;
    wait_table_clear();

    // Counted only from the edge at which the partitions run
    taken_links = 0;
    for (int edge_number = EVENT_EDGE_FIRST; edge_number <= EVENT_EDGE_LAST; edge_number++)
      for (int partition = 0; partition < 4; partition++) begin
        int    taken;
        string what;
        taken = (edge_number >= PART_RUN_EDGE) ? 1 : 0;
        taken_links += taken;
        what  = $sformatf("event at edge %0d after rst_core_n rises (partitions run from edge %0d)", edge_number,
                          PART_RUN_EDGE);
        reg_expect(port_address(exchange_port(partition, edge_number), PORT_DROP_COUNT), taken,
                   $sformatf("%s: port %0d DROP_COUNT", what, exchange_port(partition, edge_number)));
        reg_expect(bin_address(exchange_port(partition, edge_number), EXCHANGE_BIN), 0,
                   $sformatf("%s: port %0d exchange bin %0d", what, exchange_port(partition, edge_number),
                             EXCHANGE_BIN));
        reg_expect(port_address(link_port(partition, edge_number), PORT_LE_COUNT01), taken,
                   $sformatf("%s: port %0d LE_COUNT01", what, link_port(partition, edge_number)));
        register_device(16 * link_port(partition, edge_number), link_id(link_port(partition, edge_number)), 1'b1,
                        1'b0);
      end

    // A descriptor for each link error taken
    for (int partition = 0; partition < 4; partition++)
      reg_write(part_address(partition, PART_LE_THRESH0), 1);
    reg_write(TOP_CTRL, 1);
    cycles(1500);
    foreach (seen[port])
      seen[port] = 0;
    foreach (received[i]) begin
      int port;
      port = int'(destination(received[i]) & 24'hFF);
      check(tag(received[i]) == TAG_LINK && destination(received[i]) == link_id(port) && port < 64,
            $sformatf("expected link integrity descriptors only, seen tag %08h to %06h", tag(received[i]),
                      destination(received[i])));
      if (port < 64)
        seen[port]++;
      check(received[i].beats[1][31:16] == 16'd1 && received[i].beats[2][95:64] == 32'd1,
            $sformatf("descriptor to %06h: expected link failure with count 1, seen type %0d count %0d",
                      destination(received[i]), received[i].beats[1][31:16], received[i].beats[2][95:64]));
    end
    for (int edge_number = EVENT_EDGE_FIRST; edge_number <= EVENT_EDGE_LAST; edge_number++)
      for (int partition = 0; partition < 4; partition++) begin
        int port;
        port = link_port(partition, edge_number);
        check(seen[port] == ((edge_number >= PART_RUN_EDGE) ? 1 : 0),
              $sformatf("link error on port %0d at edge %0d after rst_core_n rises: expected %0d descriptors, seen %0d",
                        port, edge_number, (edge_number >= PART_RUN_EDGE) ? 1 : 0, seen[port]));
      end
    reg_expect(TOP_NTF_COUNT, taken_links, "NTF_COUNT");
    reg_expect(TOP_DESC_COUNT, taken_links, "DESC_COUNT");
  endtask

  // =========================================================================
  // Test congestion_credit: enable write near a period end
  // =========================================================================

  bit outcome_single [int];

  // Edges from the first offer of a write to its acceptance, on an idle
  // slave, so the enable write can be aimed at one edge
  longint unsigned write_lead = 0;

  task automatic measure_write_lead();
    axi_result_t     result;
    longint unsigned offer;
    offer = edge_count + 4;
    if (!axi_edge(offer))
      offer++;
    axi_write_at(TOP_CTRL, 0, offer, offer, result);
    check(result.done && result.resp === OKAY && result.address_edge == result.data_edge,
          $sformatf("write of CTRL: expected OKAY with address and data taken together, seen %s at edges %0d and %0d",
                    response_name(result.resp), result.address_edge, result.data_edge));
    write_lead = result.address_edge - offer;
  endtask

  task automatic watch_level(int port, logic [1:0] level, longint unsigned limit, output longint unsigned seen_edge);
    seen_edge = 0;
    while (edge_count < limit) begin
      @(negedge clk_core);
      if (port_level(port) === level) begin
        seen_edge = edge_count;
        return;
      end
    end
  endtask

  // The lead picks the level drop at the second or third period end, whose
  // phases to clk_axi differ since PERIOD is odd
  task automatic congestion_pass(int lead);
    string           what;
    axi_result_t     result;
    longint unsigned period_strobe;
    longint unsigned first_end;
    longint unsigned period_end;
    longint unsigned seen_end;
    longint unsigned enable_edge;
    int              warning_periods;
    descriptor_t     mine [$];
    string           seen;
    bit              single;
    bit              good;
    logic [31:0]     status;

    what = $sformatf("congestion, enable write accepted at E-%0d", lead);
    core_reset();
    wait_table_clear();
    received.delete();
    for (int t = 0; t < 6; t++)
      reg_write(part_address(0, PART_LE_THRESH0 + 10'(4 * t)), 1);
    reg_write(part_address(0, PART_CZ_WARN), CZ_WARN);
    reg_write(part_address(0, PART_CZ_ALARM), 0);
    register_device(16 * WATCHED_PORT, WATCHED_ID, 1'b0, 1'b1);
    reg_write(part_address(0, PART_PERIOD), PERIOD);
    period_strobe = edge_count;

    // Four link integrity notifications fill the partition's buffer entries
    send_event(LINK_PORT, KIND_LINK, 22'h0F);
    cycles(20);
    send_event(WATCHED_PORT, KIND_CREDIT, CZ_SAMPLE);
    watch_level(WATCHED_PORT, 2'd1, period_strobe + 2 * PERIOD, first_end);
    if (first_end == 0) begin
      fail($sformatf("%s: port %0d never reached level 1", what, WATCHED_PORT));
      return;
    end

    // Level 1 for one or two period ends, then a clear at E
    warning_periods = 1;
    period_end      = first_end + PERIOD;
    enable_edge     = period_end - longint'(lead);
    if (!axi_edge(enable_edge)) begin
      warning_periods = 2;
      period_end      = first_end + 2 * PERIOD;
      enable_edge     = period_end - longint'(lead);
      cycles(40);
      send_event(WATCHED_PORT, KIND_CREDIT, CZ_SAMPLE);
    end
    cycles(20);
    reg_read(port_address(WATCHED_PORT, PORT_STATUS), status);
    check(status[1:0] == 2'd1 && status[15:8] == 8'h40,
          $sformatf("%s: expected PORT_STATUS level 1 with bit 6 pending, seen %08h", what, status));
    measure_write_lead();
    fork
      axi_write_at(TOP_CTRL, 1, enable_edge - write_lead, enable_edge - write_lead, result);
      watch_level(WATCHED_PORT, 2'd0, period_end + 8, seen_end);
    join
    check(result.address_edge == enable_edge && result.data_edge == enable_edge && result.resp === OKAY,
          $sformatf("%s: expected the write taken at edge %0d with OKAY, seen edges %0d and %0d, response %02b",
                    what, enable_edge, result.address_edge, result.data_edge, result.resp));
    check(seen_end == period_end, $sformatf("%s: expected the level to clear at edge %0d, seen %0d", what,
                                            period_end, seen_end));
    wait_edge(period_end + 250, "descriptors");

    // Congestion descriptors to the registered device
    foreach (received[i])
      if (tag(received[i]) == TAG_CONGESTION && destination(received[i]) == WATCHED_ID)
        mine.push_back(received[i]);
      else
        fail($sformatf("%s: unexpected descriptor with tag %08h to %06h", what, tag(received[i]),
                       destination(received[i])));
    seen = (mine.size() == 0) ? "none" : "";
    foreach (mine[i])
      seen = {seen, (i > 0) ? ", then " : "", $sformatf("severity %02h at edge %0d", severity(mine[i]),
                                                          mine[i].last_edge)};
    if (mine.size() == 2 && severity(mine[0]) == severity(mine[1]))
      seen = {seen, ", the same severity sent twice"};
    single = mine.size() == 1 && severity(mine[0]) == 8'h00;
    good   = single || (mine.size() == 2 && severity(mine[0]) == 8'hF1 && severity(mine[1]) == 8'h00);
    check(good, $sformatf("%s: expected one congestion descriptor with severity 00, or F1 then 00; seen %s", what,
                          seen));
    $display("NOTE %s (level 1 for %0d periods): seen %s", what, warning_periods, seen);
    outcome_single[lead] = single;
    reg_expect(TOP_NTF_COUNT, 32'(4 + mine.size()), $sformatf("%s: NTF_COUNT", what));
  endtask

  task automatic test_congestion_credit();
    int changes;
    first_reset();
    for (int lead = ENABLE_LEAD_FIRST; lead >= ENABLE_LEAD_LAST; lead--)
      congestion_pass(lead);

    // Earlier writes send the warning first and later ones only the clear
    changes = 0;
    for (int lead = ENABLE_LEAD_FIRST - 1; lead >= ENABLE_LEAD_LAST; lead--)
      if (outcome_single[lead] != outcome_single[lead + 1])
        changes++;
    check(!outcome_single[ENABLE_LEAD_FIRST] && outcome_single[ENABLE_LEAD_LAST] && changes == 1,
          $sformatf("congestion: expected two descriptors for the earliest enable writes and one for the latest, changing once; seen %0d changes",
                    changes));
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  longint unsigned watchdog_edges;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    watchdog_edges = (test_name == "congestion_credit") ? 30_000 : 12_000;
    $display("NOTE test %s clk_core period %0.3f ns", test_name, period_ns);
    case (test_name)
      "axi_reset":         test_axi_reset();
      "reset_edge":        test_reset_edge();
      "congestion_credit": test_congestion_credit();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    wait (edge_count >= watchdog_edges);
    fail($sformatf("watchdog: still running after %0d edges", watchdog_edges));
    finish_run();
  end

endmodule
