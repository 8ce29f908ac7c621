// ---------------------------------------------------------------------------
// fpin_part_ports_tb.sv  Credit and reset edges at partition ports
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fpin_part_ports_tb;

  // =========================================================================
  // Register words
  // =========================================================================

  localparam logic [7:0]  PART_STATUS      = 8'h00;
  localparam logic [7:0]  PART_PERIOD      = 8'h01;
  localparam logic [7:0]  PART_CZ_WARN     = 8'h02;
  localparam logic [7:0]  PART_CZ_ALARM    = 8'h03;
  localparam logic [7:0]  PART_PEER_BIN    = 8'h05;
  localparam logic [7:0]  PART_PEER_THRESH = 8'h06;
  localparam logic [7:0]  PART_LE_THRESH0  = 8'h08;

  localparam logic [7:0]  PORT_LE_COUNT01  = 8'h00;
  localparam logic [7:0]  PORT_LAST_PERIOD = 8'h04;
  localparam logic [7:0]  PORT_DROP_COUNT  = 8'h06;
  localparam logic [7:0]  PORT_STATUS      = 8'h07;

  localparam logic [1:0]  KIND_FRAME       = 2'd0;
  localparam logic [1:0]  KIND_EXCHANGE    = 2'd1;
  localparam logic [1:0]  KIND_CREDIT      = 2'd2;
  localparam logic [1:0]  KIND_LINK        = 2'd3;

  localparam logic [1:0]  CLASS_LINK       = 2'd0;
  localparam logic [1:0]  CLASS_CONGESTION = 2'd1;
  localparam logic [1:0]  CLASS_PEER       = 2'd2;

  localparam int          CSR_TIMEOUT      = 200;

  // =========================================================================
  // Case settings
  // =========================================================================

  localparam int          PERIOD           = 401;
  localparam int          CZ_WARN          = 100;
  localparam int          CZ_SAMPLE        = 300;
  localparam int          LINK_PORT        = 0;
  localparam int          WATCHED_PORT     = 5;

  // Credit edges from E-5 to E+1, where E is the period end that clears the
  // level and E-2 puts the grant on E itself
  localparam int          CREDIT_FIRST     = -3;
  localparam int          CREDIT_LAST      = 3;

  // Peer counts of the two periods, kept apart so the notifications tell
  // which period end they carry
  localparam int          PEER_BIN         = 8;
  localparam int          PEER_THRESH      = 2;
  localparam int          PEER_HITS_FIRST  = 3;
  localparam int          PEER_HITS_SECOND = 5;
  localparam logic [21:0] PEER_HIT_VALUE   = 22'd1000;

  // Reset edges are counted from the first rising edge of clk_core that
  // samples rst_core_n high at the top. The partition's rst_n pin lags that
  // by three edges, so edge 4 is the first at which the pin reads high.
  localparam int          PIN_RELEASE_EDGE = 4;
  localparam int          RESET_EDGE_FIRST = 1;
  localparam int          RESET_EDGE_LAST  = 7;
  localparam int          RUN_EDGE         = 5;
  localparam logic [21:0] EXCHANGE_VALUE   = 22'd1000;
  localparam int          EXCHANGE_BIN     = 83;
  localparam int          LINK_PORT_BASE   = 8;

  // =========================================================================
  // Clock and pins
  // =========================================================================

  real             period_ns  = 1.176;
  logic            clk_core   = 1'b0;
  longint unsigned edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Rising edges are counted here, so at a falling edge edge_count names
  // the edge just taken and an input driven there is sampled at the next
  always @(posedge clk_core)
    edge_count <= edge_count + 1;

  // Inputs change only at the falling edge, half a cycle before they are
  // sampled, because Verilator lets a flop see an input changed right after
  // a rising edge at that same edge.
  logic          rst_n         = 1'b0;
  logic [15:0]   ll_ev_valid   = '0;
  logic [383:0]  ll_ev_data    = '0;
  logic          csr_req_valid = 1'b0;
  logic          csr_req_write = 1'b0;
  logic [11:0]   csr_req_addr  = '0;
  logic [31:0]   csr_req_wdata = '0;
  logic          ntf_credit    = 1'b0;

  logic [31:0]   ll_cong_level;
  logic          csr_rsp_valid;
  logic [31:0]   csr_rsp_rdata;
  logic          csr_rsp_error;
  logic          ntf_valid;
  logic [25:0]   ntf_data;
  logic [3:0]    scan_out;

  fpin_part dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .ll_ev_valid   (ll_ev_valid),
    .ll_ev_data    (ll_ev_data),
    .ll_cong_level (ll_cong_level),
    .csr_req_valid (csr_req_valid),
    .csr_req_write (csr_req_write),
    .csr_req_addr  (csr_req_addr),
    .csr_req_wdata (csr_req_wdata),
    .csr_rsp_valid (csr_rsp_valid),
    .csr_rsp_rdata (csr_rsp_rdata),
    .csr_rsp_error (csr_rsp_error),
    .ntf_valid     (ntf_valid),
    .ntf_data      (ntf_data),
    .ntf_credit    (ntf_credit),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Failures
  // =========================================================================

  string       test_name = "congestion_credit";
  int unsigned failures  = 0;
  int unsigned checks    = 0;
  bit          judge     = 1'b0;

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
  // Notification receiver
  // =========================================================================

  typedef struct {
    longint unsigned seen_edge;
    logic [25:0]     data;
  } notice_t;

  notice_t         received [$];
  bit              credit_return = 1'b0;
  int unsigned     credits_owed  = 0;
  longint unsigned credit_edge   = 0;

  // With credit_return set, each notification taken gives its credit back at
  // the next falling edge, as the top does when it frees a buffer entry.
  // credit_edge adds one credit sampled at that rising edge.
  always @(negedge clk_core) begin
    if (!judge) begin
      credits_owed = 0;
      ntf_credit   = 1'b0;
    end
    else begin
      if (ntf_valid === 1'b1) begin
        received.push_back('{edge_count, ntf_data});
        if (credit_return)
          credits_owed++;
      end
      else if (ntf_valid !== 1'b0)
        fail("ntf_valid unknown");
      if (credit_edge != 0 && edge_count + 1 == credit_edge)
        ntf_credit = 1'b1;
      else if (credits_owed > 0) begin
        ntf_credit = 1'b1;
        credits_owed--;
      end
      else
        ntf_credit = 1'b0;
    end
  end

  function automatic string describe(notice_t notice);
    return $sformatf("port %0d class %0d type %0d value %0d at edge %0d", notice.data[25:22],
                     notice.data[21:20], notice.data[19:16], notice.data[15:0], notice.seen_edge);
  endfunction

  // =========================================================================
  // Register access
  // =========================================================================

  longint unsigned strobe_edge;

  task automatic csr_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    int waited;
    @(negedge clk_core);
    csr_req_valid = 1'b1;
    csr_req_write = write;
    csr_req_addr  = address;
    csr_req_wdata = wdata;
    strobe_edge   = edge_count + 1;
    waited        = 0;
    rdata         = 'x;
    error         = 1'b1;
    forever begin
      @(negedge clk_core);
      csr_req_valid = 1'b0;
      if (csr_rsp_valid === 1'b1)
        break;
      if (++waited >= CSR_TIMEOUT) begin
        fail($sformatf("no response to the request at address 0x%03h in %0d cycles", address, CSR_TIMEOUT));
        return;
      end
    end
    rdata = csr_rsp_rdata;
    error = csr_rsp_error;
  endtask

  function automatic logic [11:0] reg_address(logic [7:0] word);
    return {4'b1000, word};
  endfunction

  function automatic logic [7:0] port_word(int port, logic [7:0] offset);
    return 8'h80 + 8'(8 * port) + offset;
  endfunction

  task automatic reg_write(logic [7:0] word, logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    csr_access(1'b1, reg_address(word), value, unused, error);
    if (error !== 1'b0)
      fail($sformatf("csr_rsp_error on the write of word 0x%02h", word));
  endtask

  task automatic reg_read(logic [7:0] word, output logic [31:0] value);
    bit error;
    csr_access(1'b0, reg_address(word), '0, value, error);
    if (error !== 1'b0)
      fail($sformatf("csr_rsp_error on the read of word 0x%02h", word));
  endtask

  task automatic reg_expect(logic [7:0] word, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(word, value);
    check(value === expected, $sformatf("%s: expected 0x%08h, seen 0x%08h", what, expected, value));
  endtask

  task automatic bin_expect(int port, int bin, logic [31:0] expected, string what);
    logic [31:0] value;
    bit          error;
    csr_access(1'b0, {1'b0, 4'(port), 7'(bin)}, '0, value, error);
    check(error === 1'b0 && value === expected,
          $sformatf("%s: expected 0x%08h, seen 0x%08h (error %b)", what, expected, value, error));
  endtask

  // =========================================================================
  // Stimulus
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

  // One event, sampled at the next rising edge
  task automatic send_event(int port, logic [1:0] kind, logic [21:0] value);
    @(negedge clk_core);
    ll_ev_valid[port]          = 1'b1;
    ll_ev_data[24 * port +: 24] = {kind, value};
    @(negedge clk_core);
    ll_ev_valid[port] = 1'b0;
  endtask

  function automatic logic [1:0] port_level(int port);
    return ll_cong_level[2 * port +: 2];
  endfunction

  // =========================================================================
  // Reset
  // =========================================================================

  task automatic hold_reset();
    @(negedge clk_core);
    judge         = 1'b0;
    rst_n         = 1'b0;
    ll_ev_valid   = '0;
    credit_edge   = 0;
    credit_return = 1'b0;
    received.delete();
    cycles(16);
    rst_n = 1'b1;
  endtask

  task automatic wait_bank_clear();
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(PART_STATUS, status);
      if (status[0] === 1'b0)
        return;
    end
    fail("PART_STATUS.CLEAR_BUSY still high after the bank clear");
  endtask

  task automatic reset_and_clear();
    hold_reset();
    cycles(2);
    judge = 1'b1;
    wait_bank_clear();
  endtask

  // =========================================================================
  // Shared setup of the credit cases
  // =========================================================================

  longint unsigned period_write_edge;

  // Every pass writes the same registers in the same order, so the first
  // period end falls at the same distance from the PERIOD strobe
  task automatic program_partition();
    for (int t = 0; t < 6; t++)
      reg_write(PART_LE_THRESH0 + 8'(t), 1);
    reg_write(PART_CZ_WARN, CZ_WARN);
    reg_write(PART_CZ_ALARM, 0);
    reg_write(PART_PEER_BIN, PEER_BIN);
    reg_write(PART_PEER_THRESH, PEER_THRESH);
    reg_write(PART_PERIOD, PERIOD);
    period_write_edge = strobe_edge;
  endtask

  // Four link integrity notifications spend the four credits
  task automatic spend_credits(string what);
    bit seen_type [4];
    send_event(LINK_PORT, KIND_LINK, 22'h0F);
    cycles(24);
    check(received.size() == 4,
          $sformatf("%s: expected 4 link integrity notifications to spend the credits, seen %0d", what, received.size()));
    foreach (seen_type[t])
      seen_type[t] = 1'b0;
    foreach (received[i]) begin
      check(received[i].data[25:22] == LINK_PORT && received[i].data[21:20] == CLASS_LINK
            && received[i].data[19:16] < 4 && received[i].data[15:0] == 1,
            $sformatf("%s: expected a link integrity notification of port %0d with count 1, seen %s",
                      what, LINK_PORT, describe(received[i])));
      if (received[i].data[19:16] < 4)
        seen_type[received[i].data[19:16]] = 1'b1;
    end
    foreach (seen_type[t])
      check(seen_type[t], $sformatf("%s: no link integrity notification of type %0d", what, t));
    received.delete();
  endtask

  // =========================================================================
  // Credit pass outcome
  // =========================================================================

  // A congestion notification carries the level as its type and the
  // credit-zero total in units of 256, a peer notification its count
  function automatic string state_text(logic [1:0] kind, logic [3:0] type_field, logic [15:0] value);
    if (kind == CLASS_CONGESTION)
      return $sformatf("level %0d value %0d", type_field, value);
    return $sformatf("peer count %0d", value);
  endfunction

  // Notifications of one port and class, against the state of the period
  // end before E (old) and of E (latest)
  task automatic judge_outcome(string what, int offset, int port, logic [1:0] kind, logic [3:0] old_type,
                               logic [15:0] old_value, logic [3:0] latest_type, logic [15:0] latest_value,
                               output bit single);
    notice_t mine [$];
    string   seen;
    string   old_state;
    string   latest_state;
    string   expected;
    bit      good;

    foreach (received[i])
      if (received[i].data[25:22] == port && received[i].data[21:20] == kind)
        mine.push_back(received[i]);
      else
        fail($sformatf("%s: unexpected notification %s", what, describe(received[i])));

    seen = (mine.size() == 0) ? "none" : "";
    foreach (mine[i])
      seen = {seen, (i > 0) ? ", then " : "", $sformatf("%s at edge %0d",
              state_text(kind, mine[i].data[19:16], mine[i].data[15:0]), mine[i].seen_edge)};
    if (mine.size() == 2 && mine[0].data[19:0] == mine[1].data[19:0])
      seen = {seen, ", the same state sent twice"};

    single = (mine.size() == 1 && mine[0].data[19:16] == latest_type && mine[0].data[15:0] == latest_value);
    good   = single
             || (mine.size() == 2 && mine[0].data[19:16] == old_type && mine[0].data[15:0] == old_value
                 && mine[1].data[19:16] == latest_type && mine[1].data[15:0] == latest_value);

    // One cycle either side of E-2 the outcome is fixed
    old_state    = state_text(kind, old_type, old_value);
    latest_state = state_text(kind, latest_type, latest_value);
    if (offset < 0) begin
      expected = $sformatf("%s, then %s", old_state, latest_state);
      good     = good && !single;
    end
    else if (offset > 0) begin
      expected = $sformatf("one notification with %s", latest_state);
      good     = single;
    end
    else
      expected = $sformatf("one notification with %s, or %s then %s", latest_state, old_state, latest_state);

    check(good, $sformatf("%s: expected %s; seen %s", what, expected, seen));
    $display("NOTE %s: seen %s", what, seen);
  endtask

  // Earlier credits send the old state first and later ones only the
  // latest, with one change between them
  bit outcome_single [int];

  task automatic judge_sweep(string what);
    int changes;
    changes = 0;
    for (int offset = CREDIT_FIRST + 1; offset <= CREDIT_LAST; offset++)
      if (outcome_single[offset] != outcome_single[offset - 1])
        changes++;
    check(!outcome_single[CREDIT_FIRST] && outcome_single[CREDIT_LAST] && changes == 1,
          $sformatf("%s: expected two notifications for the earliest credits and one for the latest, changing once; seen %0d changes",
                    what, changes));
  endtask

  // =========================================================================
  // Test congestion_credit: bit 6 granted around a period end
  // =========================================================================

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

  longint unsigned first_end_offset = 0;

  task automatic congestion_pass(int offset);
    string           what;
    longint unsigned first_end;
    longint unsigned period_end;
    longint unsigned seen_end;
    logic [31:0]     status;
    bit              single;

    what = $sformatf("congestion, credit sampled at E%s%0d", (offset - 2 < 0) ? "-" : "+",
                     (offset - 2 < 0) ? 2 - offset : offset - 2);
    reset_and_clear();
    program_partition();
    spend_credits(what);

    // Level 1 at the first period end, with bit 6 waiting for a credit
    wait_edge(period_write_edge + 100, "credit-zero sample");
    send_event(WATCHED_PORT, KIND_CREDIT, CZ_SAMPLE);
    watch_level(WATCHED_PORT, 2'd1, period_write_edge + 2 * PERIOD, first_end);
    if (first_end == 0) begin
      fail($sformatf("%s: port %0d never reached level 1", what, WATCHED_PORT));
      return;
    end
    if (first_end_offset == 0)
      first_end_offset = first_end - period_write_edge;
    check(first_end - period_write_edge == first_end_offset,
          $sformatf("%s: expected the first period end %0d edges after the PERIOD strobe, seen %0d",
                    what, first_end_offset, first_end - period_write_edge));
    cycles(40);
    check(received.size() == 0, $sformatf("%s: expected no notification without a credit, seen %0d", what,
                                          received.size()));
    reg_read(port_word(WATCHED_PORT, PORT_STATUS), status);
    check(status[1:0] == 2'd1 && status[15:8] == 8'h40,
          $sformatf("%s: expected PORT_STATUS level 1 with bit 6 pending, seen 0x%08h", what, status));

    // One credit around the end that clears the level
    period_end    = first_end + PERIOD;
    credit_edge   = period_end - 2 + longint'(offset);
    credit_return = 1'b1;
    watch_level(WATCHED_PORT, 2'd0, period_end + 8, seen_end);
    check(seen_end == period_end, $sformatf("%s: expected the level to clear at edge %0d, seen %0d", what,
                                            period_end, seen_end));
    wait_edge(period_end + 200, "notifications");
    judge_outcome(what, offset, WATCHED_PORT, CLASS_CONGESTION, 4'd1, 16'(CZ_SAMPLE >> 8), 4'd0, 16'd0, single);
    outcome_single[offset] = single;
    reg_expect(port_word(WATCHED_PORT, PORT_STATUS), 32'd0, $sformatf("%s: PORT_STATUS", what));
  endtask

  task automatic test_congestion_credit();
    for (int offset = CREDIT_FIRST; offset <= CREDIT_LAST; offset++)
      congestion_pass(offset);
    judge_sweep("congestion");
  endtask

  // =========================================================================
  // Test peer_credit: bit 7 granted around a period end
  // =========================================================================

  // The peer count leaves no trace on ll_cong_level, so a first pass finds
  // the period end from a credit-zero sample on the same schedule
  task automatic find_first_end();
    longint unsigned first_end;
    reset_and_clear();
    program_partition();
    credit_return = 1'b1;
    wait_edge(period_write_edge + 100, "credit-zero sample");
    send_event(WATCHED_PORT, KIND_CREDIT, CZ_SAMPLE);
    watch_level(WATCHED_PORT, 2'd1, period_write_edge + 2 * PERIOD, first_end);
    check(first_end != 0, $sformatf("finding the period end: port %0d never reached level 1", WATCHED_PORT));
    first_end_offset = first_end - period_write_edge;
    $display("NOTE first period end %0d edges after the PERIOD strobe", first_end_offset);
  endtask

  task automatic send_hits(int count);
    repeat (count) begin
      send_event(WATCHED_PORT, KIND_FRAME, PEER_HIT_VALUE);
      cycles(14);
    end
  endtask

  task automatic peer_pass(int offset);
    string           what;
    longint unsigned first_end;
    longint unsigned period_end;
    logic [31:0]     status;
    bit              single;

    what = $sformatf("peer congestion, credit sampled at E%s%0d", (offset - 2 < 0) ? "-" : "+",
                     (offset - 2 < 0) ? 2 - offset : offset - 2);
    reset_and_clear();
    program_partition();
    spend_credits(what);
    first_end  = period_write_edge + first_end_offset;
    period_end = first_end + PERIOD;

    // A count at the first period end, with bit 7 waiting for a credit
    wait_edge(period_write_edge + 100, "first hits");
    send_hits(PEER_HITS_FIRST);
    wait_edge(first_end + 60, "first count");
    reg_expect(port_word(WATCHED_PORT, PORT_LAST_PERIOD), {16'(PEER_HITS_FIRST), 16'd0},
               $sformatf("%s: LAST_PERIOD after the first period end", what));
    reg_read(port_word(WATCHED_PORT, PORT_STATUS), status);
    check(status[15:8] == 8'h80, $sformatf("%s: expected PORT_STATUS with bit 7 pending, seen 0x%08h", what, status));
    check(received.size() == 0, $sformatf("%s: expected no notification without a credit, seen %0d", what,
                                          received.size()));

    // Another count and one credit around its period end
    send_hits(PEER_HITS_SECOND);
    credit_edge   = period_end - 2 + longint'(offset);
    credit_return = 1'b1;
    wait_edge(period_end + 200, "notifications");
    judge_outcome(what, offset, WATCHED_PORT, CLASS_PEER, 4'd0, 16'(PEER_HITS_FIRST), 4'd0, 16'(PEER_HITS_SECOND),
                  single);
    outcome_single[offset] = single;
    reg_expect(port_word(WATCHED_PORT, PORT_LAST_PERIOD), {16'(PEER_HITS_SECOND), 16'd0},
               $sformatf("%s: LAST_PERIOD after the second period end", what));
    reg_expect(port_word(WATCHED_PORT, PORT_STATUS), 32'd0, $sformatf("%s: PORT_STATUS", what));
  endtask

  task automatic test_peer_credit();
    find_first_end();
    for (int offset = CREDIT_FIRST; offset <= CREDIT_LAST; offset++)
      peer_pass(offset);
    judge_sweep("peer congestion");
  endtask

  // =========================================================================
  // Test reset_edge: one event at each edge around the end of reset
  // =========================================================================

  // Port k-1 takes an exchange sample and port 8+k-1 a link error at edge k
  function automatic int exchange_port(int reset_edge);
    return reset_edge - RESET_EDGE_FIRST;
  endfunction

  function automatic int link_port(int reset_edge);
    return LINK_PORT_BASE + reset_edge - RESET_EDGE_FIRST;
  endfunction

  task automatic test_reset_edge();
    longint unsigned release_drive;
    longint unsigned edge_one;
    bit              seen_link [16];

    // rst_n rises at the falling edge release_drive, so the next rising edge
    // is the first to sample it high
    @(negedge clk_core);
    judge         = 1'b0;
    rst_n         = 1'b0;
    ll_ev_valid   = '0;
    credit_return = 1'b0;
    received.delete();
    cycles(16);
    release_drive = edge_count + 8;
    edge_one      = release_drive + 1 - PIN_RELEASE_EDGE + 1;

    // Events driven at the falling edge before the edge that samples them
    while (edge_count < edge_one + RESET_EDGE_LAST) begin
      if (edge_count == release_drive)
        rst_n = 1'b1;
      ll_ev_valid = '0;
      for (int reset_edge = RESET_EDGE_FIRST; reset_edge <= RESET_EDGE_LAST; reset_edge++)
        if (edge_count + 1 == edge_one + reset_edge - 1) begin
          ll_ev_valid[exchange_port(reset_edge)]            = 1'b1;
          ll_ev_data[24 * exchange_port(reset_edge) +: 24] = {KIND_EXCHANGE, EXCHANGE_VALUE};
          ll_ev_valid[link_port(reset_edge)]                = 1'b1;
          ll_ev_data[24 * link_port(reset_edge) +: 24]     = {KIND_LINK, 22'h01};
        end
      @(negedge clk_core);
    end
    ll_ev_valid   = '0;
    judge         = 1'b1;
    credit_return = 1'b1;
    wait_bank_clear();

    // Counted only from the edge at which the partition runs
    for (int reset_edge = RESET_EDGE_FIRST; reset_edge <= RESET_EDGE_LAST; reset_edge++) begin
      int    taken;
      string what;
      taken = (reset_edge >= RUN_EDGE) ? 1 : 0;
      what  = $sformatf("event at edge %0d of the reset release (rst_n pin high from edge %0d, partition runs from edge %0d)",
                        reset_edge, PIN_RELEASE_EDGE, RUN_EDGE);
      reg_expect(port_word(exchange_port(reset_edge), PORT_DROP_COUNT), taken,
                 $sformatf("%s: port %0d DROP_COUNT", what, exchange_port(reset_edge)));
      bin_expect(exchange_port(reset_edge), EXCHANGE_BIN, 0,
                 $sformatf("%s: port %0d exchange bin %0d", what, exchange_port(reset_edge), EXCHANGE_BIN));
      reg_expect(port_word(link_port(reset_edge), PORT_LE_COUNT01), taken,
                 $sformatf("%s: port %0d LE_COUNT01", what, link_port(reset_edge)));
    end
    check(received.size() == 0, $sformatf("expected no notification before LE_THRESH0 is set, seen %0d",
                                           received.size()));

    // A notification for each link error taken
    reg_write(PART_LE_THRESH0, 1);
    cycles(40);
    foreach (seen_link[port])
      seen_link[port] = 1'b0;
    foreach (received[i]) begin
      int port;
      port = int'(received[i].data[25:22]);
      check(received[i].data[21:20] == CLASS_LINK && received[i].data[19:16] == 0 && received[i].data[15:0] == 1
            && port >= link_port(RUN_EDGE) && port <= link_port(RESET_EDGE_LAST) && !seen_link[port],
            $sformatf("expected link failure notifications with count 1 from ports %0d to %0d only, seen %s",
                      link_port(RUN_EDGE), link_port(RESET_EDGE_LAST), describe(received[i])));
      seen_link[port] = 1'b1;
    end
    for (int reset_edge = RUN_EDGE; reset_edge <= RESET_EDGE_LAST; reset_edge++)
      check(seen_link[link_port(reset_edge)],
            $sformatf("link error at edge %0d: expected a notification from port %0d, seen none", reset_edge,
                      link_port(reset_edge)));
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("NOTE test %s clk_core period %0.3f ns", test_name, period_ns);
    case (test_name)
      "congestion_credit": test_congestion_credit();
      "peer_credit":       test_peer_credit();
      "reset_edge":        test_reset_edge();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    wait (edge_count >= 20_000);
    fail("watchdog: still running after 20000 edges");
    finish_run();
  end

endmodule
