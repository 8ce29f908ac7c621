// ---------------------------------------------------------------------------
// fpin_desc_build.sv  FPIN descriptor beats from lookup jobs
// ---------------------------------------------------------------------------

module fpin_desc_build
  import fpin_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Jobs from the lookup
  input  logic                 job_valid,
  input  logic [23:0]          job_port_id,
  input  logic [63:0]          job_port_name,
  input  logic [NTF_WIDTH+1:0] ntf_data,
  output logic                 job_take,

  // Settings
  input  logic [31:0]          switch_name_hi,
  input  logic [25:0]          switch_name_lo,
  input  logic [31:0]          li_threshold,
  input  logic [31:0]          event_period,

  // Output FIFO
  input  logic [3:0]           fifo_free,
  output logic                 beat_valid,
  output logic [127:0]         beat_data,
  output logic                 beat_last,

  // Status
  output logic                 busy,
  output logic                 desc_written
);

  // ---------------------------------------------------------------------------
  // Descriptor register
  // ---------------------------------------------------------------------------

  logic        active;
  logic [1:0]  beat;
  logic [23:0] port_id;
  logic [63:0] port_name;
  logic [5:0]  global_port;
  logic [1:0]  ntf_class;
  logic [3:0]  ntf_type;
  logic [15:0] ntf_value;
  logic        job_clk;

  fpin_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (job_take),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    port_id     <= job_port_id;
    port_name   <= job_port_name;
    global_port <= ntf_data[27:22];
    ntf_class   <= ntf_data[21:20];
    ntf_type    <= ntf_data[19:16];
    ntf_value   <= ntf_data[15:0];
  end

  // ---------------------------------------------------------------------------
  // Beat sequencing
  // ---------------------------------------------------------------------------

  // A descriptor starts only when the FIFO has room for all its beats, so
  // its later beats never wait
  logic       congestion;
  logic [1:0] last_beat;
  logic [3:0] beats_needed;

  assign congestion   = (ntf_class == CLASS_CONGESTION);
  assign last_beat    = congestion ? 2'd1 : 2'd2;
  assign beats_needed = congestion ? 4'd2 : 4'd3;
  assign beat_valid   = active && ((beat != 2'd0) || (fifo_free >= beats_needed));
  assign beat_last    = (beat == last_beat);
  assign job_take     = job_valid && (!active || (beat_valid && beat_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      beat         <= 2'd0;
      desc_written <= 1'b0;
    end else begin
      desc_written <= beat_valid && beat_last;
      if (job_take) begin
        active <= 1'b1;
        beat   <= 2'd0;
      end else if (beat_valid) begin
        if (beat_last) begin
          active <= 1'b0;
          beat   <= 2'd0;
        end else begin
          beat <= beat + 2'd1;
        end
      end
    end
  end

  assign busy = active;

  // ---------------------------------------------------------------------------
  // Beat contents
  // ---------------------------------------------------------------------------

  logic [63:0]  detecting_name;
  logic [95:0]  header;
  logic [15:0]  link_event_type;
  logic [15:0]  congestion_event_type;
  logic [7:0]   severity;

  assign detecting_name  = {switch_name_hi, switch_name_lo, global_port};
  assign link_event_type = {12'd0, ntf_type + 4'd1};

  always_comb begin
    case (ntf_class)
      CLASS_CONGESTION: header = {8'h00, port_id, TAG_CONGESTION, 32'd12};
      CLASS_PEER:       header = {8'h00, port_id, TAG_PEER, 32'd28};
      default:          header = {8'h00, port_id, TAG_LINK_INTEGRITY, 32'd32};
    endcase
  end

  always_comb begin
    case (ntf_type[1:0])
      2'd0:    severity = 8'h00;
      2'd1:    severity = 8'hF1;
      default: severity = 8'hF7;
    endcase
    congestion_event_type = (ntf_type[1:0] == 2'd0) ? 16'd0 : 16'd2;
  end

  always_comb begin
    beat_data = 128'd0;
    case (beat)
      2'd0: begin
        if (congestion)
          beat_data = {header, congestion_event_type, 16'd0};
        else
          beat_data = {header, detecting_name[63:32]};
      end

      2'd1: begin
        if (congestion)
          beat_data = {event_period, severity, 24'd0, 64'd0};
        else if (ntf_class == CLASS_PEER)
          beat_data = {detecting_name[31:0], port_name, 16'd2, 16'd0};
        else
          beat_data = {detecting_name[31:0], port_name, link_event_type, 16'd0};
      end

      default: begin
        if (ntf_class == CLASS_PEER)
          beat_data = {event_period, 96'd0};
        else
          beat_data = {li_threshold, 16'd0, ntf_value, 64'd0};
      end
    endcase
  end

endmodule
