// ---------------------------------------------------------------------------
// fpin_scoreboard.svh  Descriptor checks and per-device accounting
// ---------------------------------------------------------------------------

class fpin_scoreboard;

  localparam int DEVICES = 1024;

  fpin_device_model         devices;
  fpin_descriptor           expected;
  fpin_descriptor::fields_t fields;

  // Ascending login order per notification, only while nothing is suppressed
  bit strict_order;

  // Checked descriptors in arrival order, kept on request
  typedef struct {
    int unsigned device;
    logic [1:0]  notification_class;
    logic [3:0]  event_type;
    logic [15:0] value;
  } arrival_t;

  bit       keep_arrivals;
  arrival_t arrivals[$];

  // Levels that the congestion model gave each device's notifications, in
  // order, each owed one descriptor
  logic [1:0] congestion_owed [DEVICES][$];

  // Accounting by device, class and type (congestion: level 0, 1, or 2 for 2 and 3)
  int unsigned     received [DEVICES][3][6];
  longint unsigned li_value_sum [DEVICES][6];
  int unsigned     li_value_min [DEVICES][6];
  int unsigned     total;
  int              last_login [64][3][6];
  int unsigned     severity_checked [4];

  function new(fpin_device_model devices);
    this.devices  = devices;
    this.expected = new();
    strict_order  = 0;
    keep_arrivals = 0;
    clear_fields();
    clear_accounting();
  endfunction

  function void clear_fields();
    fields.switch_name_hi    = 0;
    fields.switch_name_lo    = 0;
    fields.li_threshold_time = 0;
    fields.event_period      = 0;
  endfunction

  function void clear_accounting();
    for (int d = 0; d < DEVICES; d++)
      for (int t = 0; t < 6; t++) begin
        received[d][0][t]  = 0;
        received[d][1][t]  = 0;
        received[d][2][t]  = 0;
        li_value_sum[d][t] = 0;
        li_value_min[d][t] = 32'hFFFF_FFFF;
      end
    total = 0;
    for (int level = 0; level < 4; level++)
      severity_checked[level] = 0;
    restart_order();
  endfunction

  // Congestion descriptors owed by the model
  function void owe_congestion(int unsigned device, logic [1:0] level);
    congestion_owed[device].push_back(level);
  endfunction

  function void clear_owed();
    for (int d = 0; d < DEVICES; d++)
      congestion_owed[d].delete();
  endfunction

  function int unsigned owed_total();
    int unsigned sum;
    sum = 0;
    for (int d = 0; d < DEVICES; d++)
      sum += congestion_owed[d].size();
    return sum;
  endfunction

  static function string code_text(logic [7:0] code);
    string text;
    text = $sformatf("%02h", code);
    return {text.toupper(), "h"};
  endfunction

  function void restart_order();
    for (int g = 0; g < 64; g++)
      for (int c = 0; c < 3; c++)
        for (int t = 0; t < 6; t++)
          last_login[g][c][t] = -1;
  endfunction

  // Check one received descriptor; returns an empty string when it is right
  function string check(logic [127:0] beat[3], int unsigned beat_count);
    logic [23:0]  id;
    logic [31:0]  tag;
    int unsigned  device;
    logic [1:0]   notification_class;
    logic [3:0]   event_type;
    logic [15:0]  value;
    logic [15:0]  li_type_field;
    logic [7:0]   severity;
    logic [1:0]   level;
    logic [127:0] record;

    id  = fpin_descriptor::destination(beat[0]);
    tag = fpin_descriptor::tag(beat[0]);
    if (!devices.known_id(id))
      return $sformatf("destination ID %06h belongs to no registered device", id);
    device = devices.device_for_id(id);
    record = devices.records[device];

    // Class and type from the descriptor
    case (tag)
      fpin_descriptor::TAG_LINK_INTEGRITY: begin
        notification_class = 0;
        li_type_field      = beat[1][127 - 8 * 12 -: 16];
        if (li_type_field < 1 || li_type_field > 6)
          return $sformatf("device %0d link integrity event type %0d out of range", device, li_type_field);
        event_type = 4'(li_type_field - 1);
        value      = beat[2][127 - 8 * 6 -: 16];
      end
      // The level comes from the model, never from the byte the design sent
      fpin_descriptor::TAG_CONGESTION: begin
        notification_class = 1;
        severity           = beat[1][127 - 8 * 4 -: 8];
        if (congestion_owed[device].size() == 0)
          return $sformatf("device %0d congestion severity %s, but the model raised no congestion notification for it",
                           device, code_text(severity));
        level = congestion_owed[device].pop_front();
        if (severity !== fpin_descriptor::severity(4'(level)))
          return $sformatf("device %0d congestion severity %s, expected %s (level %0d)", device,
                           code_text(severity), code_text(fpin_descriptor::severity(4'(level))), level);
        event_type = (level > 2) ? 4'd2 : 4'(level);
        value      = 0;
      end
      fpin_descriptor::TAG_PEER: begin
        notification_class = 2;
        event_type         = 0;
        value              = 0;
      end
      default:
        return $sformatf("device %0d tag %08h", device, tag);
    endcase

    if (!devices.registered(device, notification_class))
      return $sformatf("device %0d got class %0d but is not registered for it", device, notification_class);

    // Byte for byte against the model
    expected.build(device, record, notification_class, (notification_class == 1) ? 4'(level) : event_type, value, fields);
    if (beat_count != expected.beats)
      return $sformatf("device %0d class %0d: %0d beats, expected %0d", device, notification_class, beat_count, expected.beats);
    for (int k = 0; k < beat_count; k++)
      if (beat[k] !== expected.beat(k))
        return $sformatf("device %0d class %0d type %0d beat %0d: %032h, expected %032h",
                         device, notification_class, event_type, k, beat[k], expected.beat(k));

    // Login order of one notification
    if (strict_order) begin
      int unsigned port;
      int unsigned login;
      int unsigned logins[$];
      int          expected_login;
      port  = device / 16;
      login = device % 16;
      logins = devices.devices_of(port, notification_class);
      expected_login = -1;
      foreach (logins[i])
        if (expected_login < 0 && int'(logins[i] % 16) > last_login[port][notification_class][event_type])
          expected_login = logins[i] % 16;
      if (expected_login < 0)
        expected_login = logins[0] % 16;
      if (int'(login) != expected_login)
        return $sformatf("port %0d class %0d type %0d: login %0d out of order, expected %0d",
                         port, notification_class, event_type, login, expected_login);
      last_login[port][notification_class][event_type] = login;
    end

    // Accounting
    received[device][notification_class][event_type]++;
    if (notification_class == 0) begin
      li_value_sum[device][event_type] += value;
      if (value < li_value_min[device][event_type])
        li_value_min[device][event_type] = value;
    end
    if (notification_class == 1)
      severity_checked[level]++;
    total++;
    if (keep_arrivals)
      arrivals.push_back('{device, notification_class, event_type, value});
    return "";
  endfunction

  function int unsigned device_total(int unsigned device);
    int unsigned sum;
    sum = 0;
    for (int c = 0; c < 3; c++)
      for (int t = 0; t < 6; t++)
        sum += received[device][c][t];
    return sum;
  endfunction

endclass
