--- a/tb/fpin_test_backpressure.svh
+++ b/tb/fpin_test_backpressure.svh
@@ -215,10 +215,12 @@
           fail($sformatf("phase B: device %0d got %0d link integrity descriptors of type %0d, expected %0d",
                          d, scoreboard.received[d][0][t], t, expected_li_sent[d][t]));
       if (devices.records[d][26:24] != 0) begin
+        logic [31:0] model_entry;
         reg_read(pace_address(d), data);
-        if (data[31:24] !== devices.pace_count[d] || data[23:0] == 0)
-          fail($sformatf("phase B: device %0d pacing entry %08h, expected suppressed count %0d and a time",
-                         d, data, devices.pace_count[d]));
+        model_entry = devices.pace_entry(d);
+        if (data[31:24] !== model_entry[31:24] || data[23:0] == 0)
+          fail($sformatf("phase B: device %0d pacing entry %08h, expected severity %0d, suppressed count %0d and a time",
+                         d, data, devices.pace_severity[d], devices.pace_count[d]));
       end
     end
     if (suppress_after - suppress_before != total_suppressed)
--- a/tb/fpin_test_pacing.svh
+++ b/tb/fpin_test_pacing.svh
@@ -43,6 +43,253 @@
       seen = fpin_macro_log_pkg::core_cycle;
   endtask
 
+  // =========================================================================
+  // Escalation (ECO 2): severity of the last congestion descriptor sent in
+  // bits 31 to 30 of the pacing state, suppressed count in bits 29 to 24
+  // =========================================================================
+
+  // Port of the escalation cases. Partition 2 has no alarm and clear
+  // periods below, and port 43 of it only device 700's link failures.
+  localparam int unsigned ESCALATION_PORT   = 40;
+  localparam int unsigned ESCALATION_PERIOD = 400;
+  localparam int unsigned ESCALATION_WARN   = 1000;
+  localparam int unsigned ESCALATION_ALARM  = 3000;
+  localparam int unsigned ESCALATION_BIN    = 20;
+
+  int unsigned escalation_devices [$];
+  bit          escalation_expected [1024];
+  logic [31:0] escalation_before [1024];
+  int unsigned escalation_seen [1024];
+  int unsigned escalation_suppressed = 0;
+
+  function string pace_text(logic [31:0] entry);
+    return $sformatf("%08h (severity %0d, count %0d, time %06h)", entry, entry[31:30], entry[29:24], entry[23:0]);
+  endfunction
+
+  function string notification_text(logic [1:0] notification_class, int unsigned kind);
+    string levels [3];
+    levels = '{"clear", "warning", "alarm"};
+    if (notification_class == 2'd0)
+      return $sformatf("link integrity type %0d", kind);
+    if (notification_class == 2'd2)
+      return "peer congestion";
+    return $sformatf("congestion level %0d (%s)", kind, levels[(kind > 2) ? 2 : kind]);
+  endfunction
+
+  // State of every escalation device before a step
+  function void escalation_mark(logic [1:0] notification_class);
+    foreach (escalation_devices[i]) begin
+      int unsigned device;
+      device = escalation_devices[i];
+      escalation_before[device]   = devices.pace_entry(device);
+      escalation_seen[device]     = scoreboard.seen[device][notification_class];
+      escalation_expected[device] = 0;
+    end
+  endfunction
+
+  // Each registered device got the descriptor or not as the model decided,
+  // and every escalation device's pacing state reads as the model's. A sent
+  // descriptor's time is TIME at its lookup, between the two times read.
+  task escalation_check(logic [1:0] notification_class, int unsigned kind, string what,
+                        logic [23:0] time_before, logic [23:0] time_after);
+    foreach (escalation_devices[i]) begin
+      int unsigned device;
+      int unsigned seen;
+      logic [31:0] entry;
+      logic [31:0] expected;
+      device = escalation_devices[i];
+      if (devices.registered(device, notification_class)) begin
+        seen = scoreboard.seen[device][notification_class] - escalation_seen[device];
+        if (seen != 32'(escalation_expected[device]))
+          fail($sformatf("escalation, %s: device %0d %s: expected %s, seen %s; pacing state before %s, TIME %06h to %06h",
+                         what, device, notification_text(notification_class, kind),
+                         escalation_expected[device] ? "sent" : "suppressed",
+                         (seen == 0) ? "suppressed" : (seen == 1) ? "sent" : $sformatf("%0d sent", seen),
+                         pace_text(escalation_before[device]), time_before, time_after));
+        if (!escalation_expected[device])
+          escalation_suppressed++;
+      end
+      reg_read(pace_address(device), entry);
+      expected = devices.pace_entry(device);
+      if (devices.registered(device, notification_class) && escalation_expected[device] && entry[23:0] != 0 &&
+          24'(entry[23:0] - time_before) <= 24'(time_after - time_before))
+        expected[23:0] = entry[23:0];
+      if (entry !== expected)
+        fail($sformatf("escalation, %s: device %0d pacing entry %s, expected %s", what, device, pace_text(entry),
+                       pace_text(expected)));
+      devices.pace_time[device] = expected[23:0];
+    end
+  endtask
+
+  // One congestion period end on the escalation port, which gives the level
+  task escalation_congestion(logic [1:0] level, string what);
+    int unsigned partition;
+    logic [23:0] time_before;
+    logic [23:0] time_after;
+    partition = ESCALATION_PORT / 16;
+    if (level != 0)
+      post_event(ESCALATION_PORT, 2'd2, 22'((level == 1) ? ESCALATION_WARN : ESCALATION_ALARM));
+    settle_samples();
+
+    // The model's decisions are owed before the period starts
+    read_time(time_before);
+    escalation_mark(2'd1);
+    model_period_end(partition);
+    foreach (escalation_devices[i]) begin
+      int unsigned device;
+      int unsigned sent [3];
+      device = escalation_devices[i];
+      if (devices.registered(device, 2'd1)) begin
+        if (raised_level[device].size() != 1 || raised_level[device][0] != level)
+          fail($sformatf("escalation, %s: the model raised %0d congestion notifications for device %0d, not one of level %0d",
+                         what, raised_level[device].size(), device, level));
+        owe_device(device, time_before, sent);
+        escalation_expected[device] = (sent[0] + sent[1] + sent[2]) != 0;
+      end
+    end
+    owe_raised(time_before);
+
+    // One period end: PERIOD 0 follows it by a quarter of a period
+    reg_write(part_address(partition, PART_PERIOD), ESCALATION_PERIOD);
+    core_cycles(ESCALATION_PERIOD + ESCALATION_PERIOD / 4);
+    reg_write(part_address(partition, PART_PERIOD), 0);
+    wait_descriptors_idle(48);
+    read_time(time_after);
+    if (ll_cong_level[2 * ESCALATION_PORT +: 2] !== level)
+      fail($sformatf("escalation, %s: port %0d level %0d, expected %0d", what, ESCALATION_PORT,
+                     ll_cong_level[2 * ESCALATION_PORT +: 2], level));
+    escalation_check(2'd1, level, what, time_before, time_after);
+  endtask
+
+  // One period end on the escalation port with a frame latency over the
+  // peer bin and no congestion level, which gives peer congestion alone
+  task escalation_peer(string what);
+    int unsigned partition;
+    logic [23:0] time_before;
+    logic [23:0] time_after;
+    partition = ESCALATION_PORT / 16;
+    post_event(ESCALATION_PORT, 2'd0, fpin_binning::value_for_bin(ESCALATION_BIN + random.below(64 - ESCALATION_BIN), random));
+    settle_samples();
+    read_time(time_before);
+    escalation_mark(2'd2);
+    model_period_end(partition);
+    foreach (escalation_devices[i]) begin
+      int unsigned device;
+      device = escalation_devices[i];
+      if (raised_level[device].size() != 0)
+        fail($sformatf("escalation, %s: the model raised congestion for device %0d", what, device));
+      if (devices.registered(device, 2'd2))
+        escalation_expected[device] = devices.pace(device, time_before, pace_interval, 2'd2, 2'd0);
+    end
+    reg_write(part_address(partition, PART_PERIOD), ESCALATION_PERIOD);
+    core_cycles(ESCALATION_PERIOD + ESCALATION_PERIOD / 4);
+    reg_write(part_address(partition, PART_PERIOD), 0);
+    wait_descriptors_idle(48);
+    read_time(time_after);
+    escalation_check(2'd2, 0, what, time_before, time_after);
+  endtask
+
+  // One link error of one type on the escalation port
+  task escalation_link(int unsigned type_index, string what);
+    logic [23:0] time_before;
+    logic [23:0] time_after;
+    read_time(time_before);
+    escalation_mark(2'd0);
+    foreach (escalation_devices[i])
+      if (devices.registered(escalation_devices[i], 2'd0))
+        escalation_expected[escalation_devices[i]] = devices.pace(escalation_devices[i], time_before, pace_interval, 2'd0, 2'd0);
+    post_event(ESCALATION_PORT, 2'd3, 22'(1 << type_index));
+    core_cycles(40);
+    wait_descriptors_idle(48);
+    read_time(time_after);
+    escalation_check(2'd0, type_index, what, time_before, time_after);
+  endtask
+
+  // Six devices of one port, a five-second interval, so that every
+  // descriptor after the first is within it:
+  //   A congestion; B link integrity and congestion;
+  //   C link integrity and congestion, written with severity 3 and a time;
+  //   D congestion, written with severity 2, count 62 and a time;
+  //   E link integrity and congestion, written with severity 2 and no time,
+  //   as the sweep leaves an aged entry;
+  //   F all three classes, written with severity 1 and no time.
+  task escalation_cases();
+    int unsigned partition;
+    int unsigned logins [$];
+    logic [2:0]  classes [6];
+    logic [31:0] written [6];
+    logic [23:0] now;
+    logic [23:0] later;
+
+    partition = ESCALATION_PORT / 16;
+    classes   = '{3'b010, 3'b011, 3'b011, 3'b010, 3'b011, 3'b111};
+    for (int login = 0; login < 16; login++)
+      logins.push_back(login);
+    logins.shuffle();
+    escalation_devices.delete();
+    for (int i = 0; i < 6; i++) begin
+      int unsigned device;
+      device = 16 * ESCALATION_PORT + logins[i];
+      write_record(device, make_record(device, classes[i]));
+      escalation_devices.push_back(device);
+    end
+    congestion.cz_warn[partition]  = 24'(ESCALATION_WARN);
+    congestion.cz_alarm[partition] = 24'(ESCALATION_ALARM);
+    reg_write(part_address(partition, PART_CZ_WARN), ESCALATION_WARN);
+    reg_write(part_address(partition, PART_CZ_ALARM), ESCALATION_ALARM);
+    congestion.peer_bin[partition]    = 6'(ESCALATION_BIN);
+    congestion.peer_thresh[partition] = 1;
+    reg_write(part_address(partition, PART_PEER_BIN), ESCALATION_BIN);
+    reg_write(part_address(partition, PART_PEER_THRESH), 1);
+    set_le_thresh(partition, 0, 1);
+    set_le_thresh(partition, 2, 1);
+    set_pace_interval(FIVE_SECONDS);
+    read_time(now);
+    written = '{32'd0, 32'd0, {2'd3, 6'd5, now}, {2'd2, 6'd62, now}, {2'd2, 6'd0, 24'd0}, {2'd1, 6'd0, 24'd0}};
+    for (int i = 2; i < 6; i++) begin
+      reg_write(pace_address(escalation_devices[i]), written[i]);
+      devices.set_pace_entry(escalation_devices[i], written[i]);
+    end
+    set_ntf_enable(1);
+
+    // Peer congestion first: F sent, keeping severity 1
+    escalation_peer("peer congestion first");
+
+    // Link integrity: B and E sent, E keeping severity 2; C and F suppressed
+    escalation_link(0, "link integrity first");
+
+    // TIME moves on, so that the escalation's time differs from B's first
+    read_time(now);
+    do begin
+      core_cycles(64);
+      read_time(later);
+    end while (later == now);
+
+    // Warning: A sent, B sent although within the interval of its link
+    // integrity descriptor; C (3), D and E (2), F (1) suppressed
+    escalation_congestion(2'd1, "warning within the interval");
+
+    // Link integrity after B's escalation: suppressed, since the escalation
+    // restarted the interval. Type 2, whose type code would read as an
+    // error if it were taken for a congestion level.
+    escalation_link(2, "link integrity after an escalation");
+
+    // Alarm: A, B and F sent as escalations to error, C (3), D and E
+    // suppressed, D's count at 63 with its severity kept
+    escalation_congestion(2'd2, "alarm after a warning within the interval");
+
+    // Warning after the error: suppressed and counted everywhere
+    escalation_congestion(2'd1, "warning after an alarm within the interval");
+
+    // Clear: sent to all, severity 0 stored, C's 3 included
+    escalation_congestion(2'd0, "clear within the interval");
+
+    // Warning after the clear: an escalation from 0 for all
+    escalation_congestion(2'd1, "warning after a clear within the interval");
+
+    check_suppress_count(escalation_suppressed, "after the escalation cases");
+  endtask
+
   task test_pacing();
     int unsigned     port;
     int unsigned     registered [$];
@@ -59,11 +306,12 @@
 
     bring_up();
     program_fields();
+    escalation_cases();
 
-    // Ports 2 and 12 hold the ageing rows, port 43 device 700
+    // Ports 2 and 12 hold the ageing rows, port 43 device 700, port 40 the escalation cases
     do
       port = random.below(64);
-    while (port == 2 || port == 12 || port == 43);
+    while (port == 2 || port == 12 || port == 43 || port == ESCALATION_PORT);
 
     // Records written, a five-second interval, processing enabled: the first link failure goes out at once
     arm_link_integrity(port, 3);
@@ -84,11 +332,11 @@
         fail($sformatf("device %0d pacing entry %08h after a descriptor sent between times %0d and %0d",
                        registered[i], entry, time_before, time_after));
     end
-    check_suppress_count(0, "after the first descriptors");
+    check_suppress_count(escalation_suppressed, "after the first descriptors");
 
     // The second is suppressed and counted
     link_failure(port, captured);
-    suppressed = registered.size();
+    suppressed = escalation_suppressed + registered.size();
     foreach (registered[i]) begin
       if (scoreboard.received[registered[i]][0][0] != 1)
         fail($sformatf("device %0d: link failure inside the pacing interval was sent", registered[i]));
@@ -110,13 +358,13 @@
     reg_expect(pace_address(others[1]), {8'd77, time_after}, "entry of an unregistered device");
     check_suppress_count(suppressed, "after a second suppression per device");
 
-    // The suppressed count saturates at 255
+    // The suppressed count saturates at 63 below the severity, which stays
     read_time(time_before);
-    reg_write(pace_address(registered[0]), {8'd254, time_before});
+    reg_write(pace_address(registered[0]), {2'd2, 6'd62, time_before});
     link_failure(port, captured);
     link_failure(port, captured);
     suppressed += 2 * registered.size();
-    reg_expect(pace_address(registered[0]), {8'd255, time_before}, "suppressed count at 255");
+    reg_expect(pace_address(registered[0]), {2'd2, 6'd63, time_before}, "suppressed count at 63 with severity 2");
     check_suppress_count(suppressed, "after the saturating suppressions");
 
     // Age across the wrap of the time base
@@ -163,14 +411,18 @@
     for (int w = 0; w < 4; w++)
       reg_expect(record_address(700, w), 0, $sformatf("device 700 record word %0d after the core reset", w));
     reg_expect(pace_address(700), 0, "device 700 pacing entry after the core reset");
+    foreach (escalation_devices[i])
+      reg_expect(pace_address(escalation_devices[i]), 0,
+                 $sformatf("escalation device %0d pacing entry after the table clear", escalation_devices[i]));
 
     // Entries for the ageing sweep, which restarts at row 0 after the reset
     read_time(time_before);
     aged_row      = 8;
-    aged_entry[0] = {8'd9,   time_minus(time_before, 24'h80_0000 + 40)};
-    aged_entry[1] = {8'd3,   time_minus(time_before, 24'h80_0000 - 40)};
+    // The sweep keeps severities 1 and 2 of the two that it ages
+    aged_entry[0] = {2'd1, 6'd9, time_minus(time_before, 24'h80_0000 + 40)};
+    aged_entry[1] = {2'd3, 6'd3, time_minus(time_before, 24'h80_0000 - 40)};
     aged_entry[2] = {8'd0,   24'd0};
-    aged_entry[3] = {8'd200, time_before + 24'd100};
+    aged_entry[3] = {2'd2, 6'd8, time_before + 24'd100};
     aged_entry[4] = {8'd1,   time_minus(time_before, 24'h80_0000 + 40)};
     for (int m = 0; m < 4; m++) begin
       reg_write(pace_address(4 * aged_row + m), aged_entry[m]);
@@ -188,7 +440,10 @@
     if (scoreboard.received[700][0][0] != 1)
       fail("device 700: a notification after the core reset gave no descriptor");
 
-    // Alarm, then clear one period later inside an interval of three periods
+    // Alarms and clears inside an interval of three periods: an alarm held
+    // for two periods, a clear, an alarm held for four, a clear. The alarm
+    // after the clear is an escalation; each held alarm is suppressed until
+    // its age reaches the interval.
     begin
       int unsigned     congested;
       int unsigned     partition;
@@ -227,15 +482,15 @@
       expected_clear = 0;
       for (int k = 1; k <= 9; k++) begin
         logic [1:0] level;
-        level = (k == 1 || k == 3 || k == 8) ? 2'd2 : 2'd0;
+        level = (k == 3 || k == 8 || k == 9) ? 2'd0 : 2'd2;
         if (k > 1) begin
           wait_until_cycle(first_end + longint'(k - 1) * TIME_UNIT_CYCLES + 30, "pacing period end");
           if (ll_cong_level[2 * congested +: 2] !== level)
             fail($sformatf("period %0d: port %0d level %0d, expected %0d", k, congested, ll_cong_level[2 * congested +: 2], level));
         end
-        if (k == 2 || k == 4 || k == 9)
+        if (k == 3 || k == 8)
           expected_clear++;
-        if (k == 8)
+        if (k == 4 || k == 7)
           expected_alarm++;
         wait_descriptors_idle(32, 300);
         foreach (cleared[i]) begin
@@ -246,7 +501,7 @@
             fail($sformatf("period %0d: device %0d got %0d alarm descriptors, expected %0d", k, cleared[i],
                            scoreboard.received[cleared[i]][1][2], expected_alarm));
         end
-        if (k == 2 || k == 7) begin
+        if (k == 1 || (k >= 3 && k <= 6)) begin
           wait_until_cycle(first_end + longint'(k - 1) * TIME_UNIT_CYCLES + TIME_UNIT_CYCLES / 2, "pacing alarm sample");
           post_event(congested, 2'd2, 22'd2000);
           @(posedge clk_core);
@@ -257,11 +512,14 @@
           owe_raised(time_start + 24'(k + 1));
         end
       end
-      check_suppress_count(suppressed + 2, "after one paced alarm per device");
+      check_suppress_count(suppressed + 3 * cleared.size(), "after three paced alarms per device");
       foreach (cleared[i]) begin
+        logic [31:0] model_entry;
         reg_read(pace_address(cleared[i]), data);
-        if (data[31:24] !== 1)
-          fail($sformatf("device %0d suppressed count %0d after one paced alarm", cleared[i], data[31:24]));
+        model_entry = devices.pace_entry(cleared[i]);
+        if (data[31:24] !== {2'd0, 6'd3} || data[31:24] !== model_entry[31:24])
+          fail($sformatf("device %0d pacing entry %s after three paced alarms and a clear, expected severity 0, count 3",
+                         cleared[i], pace_text(data)));
       end
       reg_write(part_address(partition, PART_PERIOD), 0);
     end
