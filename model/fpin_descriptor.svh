// ---------------------------------------------------------------------------
// fpin_descriptor.svh  Byte-exact FPIN descriptors and their beats
// ---------------------------------------------------------------------------

class fpin_descriptor;

  localparam logic [31:0] TAG_LINK_INTEGRITY = 32'h0002_0001;
  localparam logic [31:0] TAG_PEER           = 32'h0002_0003;
  localparam logic [31:0] TAG_CONGESTION     = 32'h0002_0004;

  // Congestion severity codes of FC-LS-5
  localparam logic [7:0]  SEVERITY_NONE      = 8'h00;
  localparam logic [7:0]  SEVERITY_WARNING   = 8'hF1;
  localparam logic [7:0]  SEVERITY_ALARM     = 8'hF7;

  // Registers that descriptors carry
  typedef struct {
    logic [31:0] switch_name_hi;
    logic [31:0] switch_name_lo;
    logic [31:0] li_threshold_time;
    logic [31:0] event_period;
  } fields_t;

  byte unsigned bytes [48];
  int unsigned  beats;

  // Field writers
  local function void put32(int unsigned at, logic [31:0] value);
    for (int i = 0; i < 4; i++)
      bytes[at + i] = value[31 - 8 * i -: 8];
  endfunction

  local function void put16(int unsigned at, logic [15:0] value);
    bytes[at]     = value[15:8];
    bytes[at + 1] = value[7:0];
  endfunction

  local function void put64(int unsigned at, logic [63:0] value);
    put32(at, value[63:32]);
    put32(at + 4, value[31:0]);
  endfunction

  // Build a descriptor; event_type is the flag bit for link integrity and the level for congestion
  function void build(int unsigned device, logic [127:0] record, logic [1:0] notification_class,
                      logic [3:0] event_type, logic [15:0] value, fields_t fields);
    logic [5:0]  port;
    logic [63:0] detecting_name;
    logic [63:0] attached_name;

    port           = 6'(device >> 4);
    detecting_name = {fields.switch_name_hi, fields.switch_name_lo[31:6], port};
    attached_name  = record[95:32];

    foreach (bytes[i])
      bytes[i] = 0;
    put32(0, {8'd0, record[23:0]});

    case (notification_class)
      2'd0: begin
        beats = 3;
        put32(4, TAG_LINK_INTEGRITY);
        put32(8, 32);
        put64(12, detecting_name);
        put64(20, attached_name);
        put16(28, 16'(event_type) + 16'd1);
        put16(30, 0);
        put32(32, fields.li_threshold_time);
        put32(36, {16'd0, value});
      end
      2'd1: begin
        beats = 2;
        put32(4, TAG_CONGESTION);
        put32(8, 12);
        put16(12, (event_type == 0) ? 16'd0 : 16'd2);
        put16(14, 0);
        put32(16, fields.event_period);
        bytes[20] = severity(event_type);
      end
      default: begin
        beats = 3;
        put32(4, TAG_PEER);
        put32(8, 28);
        put64(12, detecting_name);
        put64(20, attached_name);
        put16(28, 16'd2);
        put16(30, 0);
        put32(32, fields.event_period);
      end
    endcase
  endfunction

  // Severity byte of a congestion level
  static function logic [7:0] severity(logic [3:0] level);
    case (level)
      0:       return SEVERITY_NONE;
      1:       return SEVERITY_WARNING;
      default: return SEVERITY_ALARM;
    endcase
  endfunction

  function logic [127:0] beat(int unsigned index);
    logic [127:0] data;
    for (int i = 0; i < 16; i++)
      data[127 - 8 * i -: 8] = bytes[16 * index + i];
    return data;
  endfunction

  // Header fields of a first beat
  static function logic [23:0] destination(logic [127:0] first);
    return first[119:96];
  endfunction

  static function logic [31:0] tag(logic [127:0] first);
    return first[95:64];
  endfunction

  static function logic [31:0] length(logic [127:0] first);
    return first[63:32];
  endfunction

  static function int unsigned beats_of_tag(logic [31:0] tag_value);
    case (tag_value)
      TAG_LINK_INTEGRITY: return 3;
      TAG_PEER:           return 3;
      TAG_CONGESTION:     return 2;
      default:            return 0;
    endcase
  endfunction

  static function logic [31:0] length_of_tag(logic [31:0] tag_value);
    case (tag_value)
      TAG_LINK_INTEGRITY: return 32;
      TAG_PEER:           return 28;
      TAG_CONGESTION:     return 12;
      default:            return 0;
    endcase
  endfunction

  // A beat that reads as the start of a descriptor
  static function bit looks_first(logic [127:0] data);
    return data[127:120] == 0 && beats_of_tag(tag(data)) != 0 && length(data) == length_of_tag(tag(data));
  endfunction

endclass
