// ---------------------------------------------------------------------------
// fpin_device_model.svh  Device records, identifiers and pacing state
// ---------------------------------------------------------------------------

class fpin_device_model;

  localparam int DEVICES = 1024;

  typedef int unsigned device_list_t[$];

  logic [127:0] records [DEVICES];
  logic [23:0]  pace_time [DEVICES];
  logic [7:0]   pace_count [DEVICES];
  int           device_of_id [int unsigned];

  function new();
    clear();
  endfunction

  // Table clear
  function void clear();
    for (int d = 0; d < DEVICES; d++) begin
      records[d]    = '0;
      pace_time[d]  = '0;
      pace_count[d] = '0;
    end
    device_of_id.delete();
  endfunction

  function void set_record(int unsigned device, logic [127:0] record);
    if (device_of_id.exists(int'(records[device][23:0])) && device_of_id[int'(records[device][23:0])] == int'(device))
      device_of_id.delete(int'(records[device][23:0]));
    records[device] = record;
    if (record[26:24] != 0)
      device_of_id[int'(record[23:0])] = device;
  endfunction

  function bit registered(int unsigned device, logic [1:0] notification_class);
    return records[device][24 + notification_class];
  endfunction

  // Devices of a port registered for a class, in ascending login order
  function device_list_t devices_of(int unsigned port, logic [1:0] notification_class);
    device_list_t devices;
    for (int login = 0; login < 16; login++)
      if (registered(16 * port + login, notification_class))
        devices.push_back(16 * port + login);
    return devices;
  endfunction

  function bit known_id(logic [23:0] id);
    return device_of_id.exists(int'(id));
  endfunction

  function int unsigned device_for_id(logic [23:0] id);
    return device_of_id[int'(id)];
  endfunction

  function logic [31:0] pace_entry(int unsigned device);
    return {pace_count[device], pace_time[device]};
  endfunction

  function void set_pace_entry(int unsigned device, logic [31:0] entry);
    pace_time[device]  = entry[23:0];
    pace_count[device] = entry[31:24];
  endfunction

  // Pacing decision of one descriptor, 1 when sent
  function bit pace(int unsigned device, logic [23:0] now, logic [23:0] interval,
                    logic [1:0] notification_class, logic [1:0] level);
    logic [23:0] age;
    bit          suppress;
    age      = now - pace_time[device];
    suppress = (pace_time[device] != 0) && (age < interval);
    if (notification_class == 2'd1 && level == 0)
      suppress = 0;
    if (suppress) begin
      if (pace_count[device] != 8'hFF)
        pace_count[device]++;
      return 0;
    end
    pace_time[device] = now;
    return 1;
  endfunction

  // Ageing sweep of one row
  function void age_row(int unsigned row, logic [23:0] now);
    for (int m = 0; m < 4; m++) begin
      int unsigned device;
      logic [23:0] age;
      device = 4 * row + m;
      age    = now - pace_time[device];
      if (pace_time[device] != 0 && age >= 24'h80_0000)
        pace_time[device] = 0;
    end
  endfunction

endclass
