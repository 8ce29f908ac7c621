// ---------------------------------------------------------------------------
// fpin_hist_bank.sv  Histogram bank with read-increment-write loop
// ---------------------------------------------------------------------------

module fpin_hist_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear_write,
  input  logic [6:0]  clear_row,
  input  logic        select_update,
  input  logic        select_read,
  input  logic        select_write,
  input  logic [8:0]  select_index,
  input  logic [31:0] store_value,
  output logic        access_done,
  output logic [31:0] access_data,
  output logic        busy
);

  localparam logic [63:0] LOW_HALF  = 64'h0000_0000_FFFF_FFFF;
  localparam logic [63:0] HIGH_HALF = 64'hFFFF_FFFF_0000_0000;

  localparam int PICK_A_LOW   = 0;
  localparam int PICK_A_HIGH  = 1;
  localparam int PICK_B_LOW   = 2;
  localparam int PICK_B_HIGH  = 3;
  localparam int PICK_FORWARD = 4;

  logic        read_a;
  logic        read_b;
  logic [63:0] read_data_a;
  logic [63:0] read_data_b;
  logic        forward_hit;
  logic [4:0]  pick;

  logic        write_update;
  logic        write_read;
  logic        write_store;
  logic [8:0]  write_index;
  logic [4:0]  write_pick;
  logic        writes;
  logic [31:0] forward_value;
  logic [31:0] source;
  logic [32:0] sum;
  logic [31:0] write_value;
  logic [63:0] half_mask;

  logic        write_enable_a;
  logic        write_enable_b;
  logic [6:0]  write_row;
  logic [63:0] write_mask;

  // -------------------------------------------------------------------------
  // Read stage
  // -------------------------------------------------------------------------

  // Index bit 8 is row bit 7, which selects macro A or B. Only the selected
  // macro reads, and a bin write needs no read at all.
  assign read_a = (select_update | select_read) & ~select_index[8];
  assign read_b = (select_update | select_read) & select_index[8];

  // The macro read at the edge of the previous write returns the old value,
  // so a bin equal to the one written at that edge takes the written value
  assign writes      = write_update | write_store;
  assign forward_hit = writes & (select_index == write_index);

  always_comb begin
    pick               = '0;
    pick[PICK_A_LOW]   = ~forward_hit & ~select_index[8] & ~select_index[0];
    pick[PICK_A_HIGH]  = ~forward_hit & ~select_index[8] &  select_index[0];
    pick[PICK_B_LOW]   = ~forward_hit &  select_index[8] & ~select_index[0];
    pick[PICK_B_HIGH]  = ~forward_hit &  select_index[8] &  select_index[0];
    pick[PICK_FORWARD] = forward_hit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_update <= 1'b0;
      write_read   <= 1'b0;
      write_store  <= 1'b0;
    end else begin
      write_update <= select_update;
      write_read   <= select_read;
      write_store  <= select_write;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= select_index;
    write_pick  <= pick;
  end

  // -------------------------------------------------------------------------
  // Macros
  // -------------------------------------------------------------------------

  fpin_hist_ram u_ram_a (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (read_a),
    .read_row     (select_index[7:1]),
    .read_data    (read_data_a),
    .write_enable (write_enable_a),
    .write_row    (write_row),
    .write_data   ({write_value, write_value}),
    .write_mask   (write_mask)
  );

  fpin_hist_ram u_ram_b (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (read_b),
    .read_row     (select_index[7:1]),
    .read_data    (read_data_b),
    .write_enable (write_enable_b),
    .write_row    (write_row),
    .write_data   ({write_value, write_value}),
    .write_mask   (write_mask)
  );

  // -------------------------------------------------------------------------
  // Write stage
  // -------------------------------------------------------------------------

  // Bin value
  assign source = ({32{write_pick[PICK_A_LOW]}}   & read_data_a[31:0])
                | ({32{write_pick[PICK_A_HIGH]}}  & read_data_a[63:32])
                | ({32{write_pick[PICK_B_LOW]}}   & read_data_b[31:0])
                | ({32{write_pick[PICK_B_HIGH]}}  & read_data_b[63:32])
                | ({32{write_pick[PICK_FORWARD]}} & forward_value);

  // Saturating increment
  assign sum         = {1'b0, source} + 33'd1;
  assign write_value = write_update ? (sum[31:0] | {32{sum[32]}}) : store_value;

  // Half of the row, or the whole row while clearing
  assign half_mask      = write_index[0] ? HIGH_HALF : LOW_HALF;
  assign write_mask     = clear_write ? '1 : half_mask;
  assign write_row      = clear_write ? clear_row : write_index[7:1];
  assign write_enable_a = clear_write | (writes & ~write_index[8]);
  assign write_enable_b = clear_write | (writes & write_index[8]);

  // Forward register
  always_ff @(posedge clk) begin
    forward_value <= write_value;
  end

  // -------------------------------------------------------------------------
  // Access result
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      access_done <= 1'b0;
    else
      access_done <= write_read | write_store;
  end

  always_ff @(posedge clk) begin
    access_data <= source;
  end

  assign busy = write_update | write_read | write_store | access_done;

endmodule
