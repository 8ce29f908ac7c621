// ---------------------------------------------------------------------------
// fpin_core_access.sv  Core side of the register hand-off
// ---------------------------------------------------------------------------

module fpin_core_access (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Hand-off from the AXI side
  input  logic         handoff_valid,
  input  logic         handoff_tag,
  input  logic         handoff_write,
  input  logic [13:0]  handoff_addr,
  input  logic [31:0]  handoff_wdata,
  output logic         busy,
  output logic         rsp_valid,
  output logic         rsp_tag,
  output logic         rsp_error,
  output logic [31:0]  rsp_rdata,

  // Partition bins and registers
  output logic         part_req,
  output logic         access_write,
  output logic [31:0]  access_wdata,
  output logic [1:0]   part_select,
  output logic [11:0]  part_addr,
  input  logic         part_rsp_valid,
  input  logic         part_rsp_error,
  input  logic [31:0]  part_rsp_rdata,

  // Device records and pacing state
  output logic         table_req,
  output logic         table_pacing,
  output logic [9:0]   table_device,
  output logic [1:0]   table_word,
  output logic [127:0] table_wdata,
  input  logic         table_done,
  input  logic [31:0]  table_rdata,

  // Top registers
  output logic         reg_write,
  output logic [3:0]   reg_index,
  input  logic [31:0]  reg_rdata
);

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    DECODE     = 3'd1,
    PART_WAIT  = 3'd2,
    TABLE_WAIT = 3'd3,
    DONE       = 3'd4
  } state_t;

  state_t      state;
  logic [13:0] address;
  logic        capture;
  logic        request_clk;

  assign capture = (state == IDLE) && handoff_valid;

  fpin_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (capture),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    address      <= handoff_addr;
    access_write <= handoff_write;
    access_wdata <= handoff_wdata;
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  // The address register holds byte address bits 15 to 2
  logic hit_bins;
  logic hit_record;
  logic hit_pacing;
  logic hit_part_regs;
  logic hit_top_regs;
  logic hit_part;
  logic staging_write;

  assign hit_bins      = (address[13] == 1'b0);
  assign hit_record    = (address[13:12] == 2'b10);
  assign hit_pacing    = (address[13:10] == 4'b1100);
  assign hit_part_regs = (address[13:10] == 4'b1101);
  assign hit_top_regs  = (address[13:10] == 4'b1110) && (address[9:4] == 6'd0) && (address[3:2] != 2'b11);
  assign hit_part      = hit_bins | hit_part_regs;
  assign staging_write = hit_record && access_write && (address[1:0] != 2'd3);

  assign part_select  = hit_bins ? address[12:11] : address[9:8];
  assign part_addr    = hit_bins ? {1'b0, address[10:0]} : {4'b1000, address[7:0]};
  assign table_pacing = hit_pacing;
  assign table_device = hit_pacing ? address[9:0] : address[11:2];
  assign table_word   = address[1:0];
  assign reg_index    = address[3:0];

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  logic        finish;
  logic [31:0] finish_rdata;

  always_comb begin
    finish       = 1'b0;
    finish_rdata = 32'd0;
    case (state)
      DECODE: begin
        finish = !hit_part && (staging_write || !(hit_record || hit_pacing));
        if (hit_top_regs && !access_write)
          finish_rdata = reg_rdata;
      end
      PART_WAIT: begin
        finish       = part_rsp_valid;
        finish_rdata = part_rsp_rdata;
      end
      TABLE_WAIT: begin
        finish = table_done;
        if (!access_write)
          finish_rdata = table_rdata;
      end
      default: begin
        finish       = 1'b0;
        finish_rdata = 32'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      part_req  <= 1'b0;
      table_req <= 1'b0;
      reg_write <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_tag   <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      part_req  <= 1'b0;
      table_req <= 1'b0;
      reg_write <= 1'b0;
      case (state)
        IDLE: begin
          if (handoff_valid) begin
            state   <= DECODE;
            rsp_tag <= handoff_tag;
          end
        end

        DECODE: begin
          if (hit_part) begin
            state    <= PART_WAIT;
            part_req <= 1'b1;
          end else if ((hit_record && !staging_write) || hit_pacing) begin
            state     <= TABLE_WAIT;
            table_req <= 1'b1;
          end else begin
            state     <= DONE;
            rsp_valid <= 1'b1;
            rsp_error <= !(hit_top_regs || hit_record);
            reg_write <= hit_top_regs && access_write;
          end
        end

        PART_WAIT: begin
          if (part_rsp_valid) begin
            state     <= DONE;
            rsp_valid <= 1'b1;
            rsp_error <= part_rsp_error;
          end
        end

        TABLE_WAIT: begin
          if (table_done) begin
            state     <= DONE;
            rsp_valid <= 1'b1;
            rsp_error <= 1'b0;
          end
        end

        DONE: begin
          if (!handoff_valid) begin
            state     <= IDLE;
            rsp_valid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // ---------------------------------------------------------------------------
  // Response data
  // ---------------------------------------------------------------------------

  logic rdata_clk;

  fpin_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (finish),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rsp_rdata <= finish_rdata;
  end

  // ---------------------------------------------------------------------------
  // Record staging
  // ---------------------------------------------------------------------------

  // Words 0 to 2 of a record collect here, and a write of word 3 commits all
  // four. The register is reset so that a commit without them writes zeros.
  logic [95:0] staging;
  logic [2:0]  staging_load;
  logic [2:0]  staging_clk;

  for (genvar word = 0; word < 3; word++) begin : g_staging
    assign staging_load[word] = (state == DECODE) && staging_write && (address[1:0] == word[1:0]);

    fpin_clock_gate u_staging_gate (
      .clk       (clk),
      .enable    (staging_load[word]),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (staging_clk[word])
    );

    logic [31:0] held;

    always_ff @(posedge staging_clk[word]) begin
      if (!rst_n)
        held <= 32'd0;
      else
        held <= access_wdata;
    end

    assign staging[32*word +: 32] = held;
  end

  assign table_wdata = {access_wdata, staging};

endmodule
