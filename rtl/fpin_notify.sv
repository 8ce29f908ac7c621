// ---------------------------------------------------------------------------
// fpin_notify.sv  Pending notification bits, scan and credit output
// ---------------------------------------------------------------------------

module fpin_notify
  import fpin_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   ntf_credit,
  input  logic [15:0][5:0]       over_threshold,
  input  logic [15:0]            raise_congestion,
  input  logic [15:0]            raise_peer,
  input  logic [15:0][5:0][15:0] link_count,
  input  logic [15:0][1:0]       level,
  input  logic [15:0][31:0]      last_period,
  output logic                   ntf_valid,
  output logic [25:0]            ntf_data,
  output logic [15:0][5:0]       restart,
  output logic [15:0][7:0]       pending
);

  localparam logic [2:0] CREDITS_AT_RESET = 3'(NTF_CREDITS);

  logic              credit_return;
  logic [2:0]        credits;
  logic [15:0]       port_request;
  logic [15:0]       port_grant;
  logic [15:0][7:0]  bit_grant;
  logic              send;
  logic [3:0]        grant_port;
  logic [2:0]        grant_bit;

  logic              flight_valid;
  logic [3:0]        flight_port;
  logic [2:0]        flight_bit;
  logic [15:0]       flight_port_select;
  logic [7:0]        flight_bit_select;
  logic [15:0][7:0]  in_flight;

  logic [5:0][15:0]  port_count;
  logic [1:0]        port_level;
  logic [31:0]       port_last_period;
  logic [15:0]       value;
  logic [3:0]        notification_type;
  logic [1:0]        notification_class;
  logic              output_clock;

  // -------------------------------------------------------------------------
  // Credits
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      credit_return <= 1'b0;
    else
      credit_return <= ntf_credit;
  end

  // A credit is spent at the grant, one cycle before the word leaves
  always_ff @(posedge clk) begin
    if (reset)
      credits <= CREDITS_AT_RESET;
    else
      credits <= credits - {2'd0, send} + {2'd0, credit_return};
  end

  // -------------------------------------------------------------------------
  // Round robin over ports, then over the bits of the granted port
  // -------------------------------------------------------------------------

  for (genvar port = 0; port < PART_PORTS; port++) begin : g_port_request
    assign port_request[port] = |pending[port];
  end

  assign send = (credits != 3'd0) & (|port_request);

  fpin_round_robin #(
    .WIDTH (PART_PORTS)
  ) u_port_round_robin (
    .clk     (clk),
    .reset   (reset),
    .request (port_request),
    .advance (send),
    .grant   (port_grant)
  );

  for (genvar port = 0; port < PART_PORTS; port++) begin : g_bit_round_robin
    fpin_round_robin #(
      .WIDTH (PENDING_BITS)
    ) u_bit_round_robin (
      .clk     (clk),
      .reset   (reset),
      .request (pending[port]),
      .advance (send & port_grant[port]),
      .grant   (bit_grant[port])
    );
  end

  always_comb begin
    grant_port = '0;
    grant_bit  = '0;
    for (int port = 0; port < PART_PORTS; port++) begin
      grant_port = grant_port | ({4{port_grant[port]}} & 4'(port));
      for (int slot = 0; slot < PENDING_BITS; slot++)
        grant_bit = grant_bit | ({3{port_grant[port] & bit_grant[port][slot]}} & 3'(slot));
    end
  end

  // -------------------------------------------------------------------------
  // Pending bits
  // -------------------------------------------------------------------------

  // Every set is masked for the bit in flight. A link error bit follows its
  // counter's compare, which still reads the old count in that cycle. A
  // congestion or peer raise reaches its bit one edge after the level and
  // LAST_PERIOD change, when a word in flight already carries them, so the
  // raise is merged into that word instead of being sent twice.
  for (genvar port = 0; port < PART_PORTS; port++) begin : g_pending
    logic [7:0] raised;
    logic [7:0] set;
    logic [7:0] granted;

    assign raised[5:0]                = over_threshold[port];
    assign raised[PENDING_CONGESTION] = raise_congestion[port];
    assign raised[PENDING_PEER]       = raise_peer[port];
    assign set                        = raised & ~in_flight[port];
    assign granted                    = bit_grant[port] & {8{send & port_grant[port]}};

    always_ff @(posedge clk) begin
      if (reset)
        pending[port] <= '0;
      else
        pending[port] <= (pending[port] | set) & ~granted;
    end
  end

  // -------------------------------------------------------------------------
  // In flight
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= 1'b0;
      flight_port  <= '0;
      flight_bit   <= '0;
    end else begin
      flight_valid <= send;
      flight_port  <= grant_port;
      flight_bit   <= grant_bit;
    end
  end

  always_comb begin
    for (int port = 0; port < PART_PORTS; port++)
      flight_port_select[port] = (flight_port == 4'(port));
    for (int slot = 0; slot < PENDING_BITS; slot++)
      flight_bit_select[slot] = (flight_bit == 3'(slot));
  end

  // Bit in flight, whose link error counter restarts as its value leaves
  for (genvar port = 0; port < PART_PORTS; port++) begin : g_in_flight
    assign in_flight[port] = {8{flight_valid & flight_port_select[port]}} & flight_bit_select;
    assign restart[port]   = in_flight[port][5:0];
  end

  // -------------------------------------------------------------------------
  // Value of the notification in flight
  // -------------------------------------------------------------------------

  always_comb begin
    port_count       = '0;
    port_level       = '0;
    port_last_period = '0;
    for (int port = 0; port < PART_PORTS; port++) begin
      port_count       = port_count | ({96{flight_port_select[port]}} & link_count[port]);
      port_level       = port_level | ({2{flight_port_select[port]}} & level[port]);
      port_last_period = port_last_period | ({32{flight_port_select[port]}} & last_period[port]);
    end
  end

  always_comb begin
    value = ({16{flight_bit_select[PENDING_CONGESTION]}} & port_last_period[15:0])
          | ({16{flight_bit_select[PENDING_PEER]}}       & port_last_period[31:16]);
    for (int flag = 0; flag < LINK_ERROR_TYPES; flag++)
      value = value | ({16{flight_bit_select[flag]}} & port_count[flag]);
  end

  always_comb begin
    if (flight_bit_select[PENDING_PEER]) begin
      notification_class = CLASS_PEER;
      notification_type  = 4'd0;
    end else if (flight_bit_select[PENDING_CONGESTION]) begin
      notification_class = CLASS_CONGESTION;
      notification_type  = {2'd0, port_level};
    end else begin
      notification_class = CLASS_LINK_INTEGRITY;
      notification_type  = {1'b0, flight_bit};
    end
  end

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      ntf_valid <= 1'b0;
    else
      ntf_valid <= flight_valid;
  end

  fpin_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (flight_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset)
      ntf_data <= '0;
    else
      ntf_data <= {flight_port, notification_class, notification_type, value};
  end

endmodule
