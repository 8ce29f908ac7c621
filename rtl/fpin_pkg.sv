// ---------------------------------------------------------------------------
// fpin_pkg.sv  Shared sizes, codes and field positions
// ---------------------------------------------------------------------------

package fpin_pkg;

  // Sizing
  // Queue entries per port and kind, the one parameter that moves size (2 to 6)
  localparam int EVENT_QUEUE_DEPTH = 2;

  localparam int PARTITIONS        = 4;
  localparam int PART_PORTS        = 16;
  localparam int PORTS             = PARTITIONS * PART_PORTS;
  localparam int EVENT_WIDTH       = 24;
  localparam int LANES             = 4;
  localparam int BINS_PER_PORT     = 128;
  localparam int DEVICES           = 1024;

  // Event kinds
  localparam logic [1:0] KIND_FRAME_TRANSIT = 2'd0;
  localparam logic [1:0] KIND_EXCHANGE      = 2'd1;
  localparam logic [1:0] KIND_CREDIT_ZERO   = 2'd2;
  localparam logic [1:0] KIND_LINK_ERROR    = 2'd3;

  // Bin bases within a port
  localparam int FRAME_BIN_BASE    = 0;
  localparam int EXCHANGE_BIN_BASE = 64;
  localparam int CREDIT_BIN_BASE   = 96;

  // Notification classes
  localparam logic [1:0] CLASS_LINK_INTEGRITY = 2'd0;
  localparam logic [1:0] CLASS_CONGESTION     = 2'd1;
  localparam logic [1:0] CLASS_PEER           = 2'd2;

  // Notification word
  localparam int NTF_WIDTH = 26;

  typedef struct packed {
    logic [3:0]  port;
    logic [1:0]  notification_class;
    logic [3:0]  notification_type;
    logic [15:0] value;
  } notification_t;

  // Pending bits per port
  localparam int LINK_ERROR_TYPES = 6;
  localparam int PENDING_BITS     = 8;
  localparam int PENDING_CONGESTION = 6;
  localparam int PENDING_PEER       = 7;

  // Credits and buffers
  localparam int NTF_CREDITS        = 4;
  localparam int DESC_FIFO_BEATS    = 12;

  // Register access
  localparam int CSR_ADDR_WIDTH     = 12;

  // Descriptor tags
  localparam logic [31:0] TAG_LINK_INTEGRITY = 32'h0002_0001;
  localparam logic [31:0] TAG_PEER           = 32'h0002_0003;
  localparam logic [31:0] TAG_CONGESTION     = 32'h0002_0004;

  localparam logic [31:0] TOP_ID = 32'h4650_494E;

endpackage
