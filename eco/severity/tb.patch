--- a/tb/fpin_bench.svh
+++ b/tb/fpin_bench.svh
@@ -128,6 +128,8 @@
 
   task finish_run();
     drain_received();
+    if (scoreboard.owed_total() != 0)
+      fail($sformatf("%0d congestion descriptors that the model raised never came", scoreboard.owed_total()));
     $display("NOTE %0d core cycles, %0d histogram writes, %0d descriptors checked",
              fpin_macro_log_pkg::core_cycle, fpin_macro_log_pkg::hist_write_total, scoreboard.total);
     if (failures == 0) begin
--- a/tb/fpin_tb_setup.svh
+++ b/tb/fpin_tb_setup.svh
@@ -76,6 +76,8 @@
     devices.clear();
     scoreboard.clear_fields();
     scoreboard.restart_order();
+    scoreboard.clear_owed();
+    forget_raised();
     staging_known = 0;
     pace_interval = 0;
   endfunction
--- a/tb/fpin_test_backpressure.svh
+++ b/tb/fpin_test_backpressure.svh
@@ -27,17 +27,15 @@
   function void pace_phase(logic [23:0] now, int unsigned expected_li [1024][6]);
     for (int d = 0; d < 1024; d++) begin
       int unsigned sent [3][6];
+      int unsigned sent_congestion [3];
       for (int t = 0; t < 6; t++) begin
         sent[0][t] = 0;
         repeat (expected_li[d][t])
           sent[0][t] += devices.pace(d, now, pace_interval, 2'd0, 2'd0);
       end
-      for (int level = 0; level < 3; level++) begin
-        sent[1][level] = 0;
-        repeat (expected_congestion[d][level])
-          sent[1][level] += devices.pace(d, now, pace_interval, 2'd1, 2'(level));
-        expected_congestion[d][level] = sent[1][level];
-      end
+      owe_device(d, now, sent_congestion);
+      for (int level = 0; level < 3; level++)
+        expected_congestion[d][level] = sent_congestion[level];
       sent[2][0] = 0;
       repeat (expected_peer[d])
         sent[2][0] += devices.pace(d, now, pace_interval, 2'd2, 2'd0);
--- a/tb/fpin_test_congestion.svh
+++ b/tb/fpin_test_congestion.svh
@@ -15,6 +15,9 @@
   // Notifications raised by the model's period ends
   int unsigned raised_total = 0;
 
+  // Congestion levels raised for each device and not yet owed by the scoreboard
+  logic [1:0] raised_level [1024][$];
+
   // Model of one period end on every port of a partition
   function void model_period_end(int unsigned partition);
     for (int port = 16 * partition; port < 16 * partition + 16; port++) begin
@@ -24,8 +27,10 @@
       if (result.congestion) begin
         raised_total++;
         registered = devices.devices_of(port, 2'd1);
-        foreach (registered[i])
+        foreach (registered[i]) begin
           expected_congestion[registered[i]][(result.level > 2) ? 2 : result.level]++;
+          raised_level[registered[i]].push_back(result.level);
+        end
       end
       if (result.peer) begin
         raised_total++;
@@ -36,6 +41,30 @@
     end
   endfunction
 
+  // Raised levels of one device that pacing at time now lets through, owed by
+  // the scoreboard and counted by level (2 for 2 and 3)
+  function void owe_device(int unsigned device, logic [23:0] now, output int unsigned sent [3]);
+    sent = '{0, 0, 0};
+    for (int i = 0; i < raised_level[device].size(); i++)
+      if (devices.pace(device, now, pace_interval, 2'd1, raised_level[device][i])) begin
+        sent[(raised_level[device][i] > 2) ? 2 : raised_level[device][i]]++;
+        scoreboard.owe_congestion(device, raised_level[device][i]);
+      end
+    raised_level[device].delete();
+  endfunction
+
+  function void owe_raised(logic [23:0] now);
+    int unsigned sent [3];
+    for (int d = 0; d < 1024; d++)
+      if (raised_level[d].size() > 0)
+        owe_device(d, now, sent);
+  endfunction
+
+  function void forget_raised();
+    for (int d = 0; d < 1024; d++)
+      raised_level[d].delete();
+  endfunction
+
   task check_congestion_descriptors(string what);
     for (int d = 0; d < 1024; d++) begin
       for (int level = 0; level < 3; level++)
@@ -134,14 +163,79 @@
     return classes | 3'(random.chance(30));
   endfunction
 
+  // A device of the port registered for congestion alone, at its first free login
+  task register_congestion(int unsigned port);
+    for (int login = 0; login < 16; login++)
+      if (devices.records[16 * port + login][26:24] == 0) begin
+        write_record(16 * port + login, make_record(16 * port + login, 3'b010));
+        return;
+      end
+    fail($sformatf("port %0d has no free login for a congestion device", port));
+  endtask
+
+  // Period ends of 16 cycles on a partition that gets no samples: the first
+  // takes what its period holds, the second clears every level and run, and
+  // later ones raise nothing. The model's two ends are owed before PERIOD is
+  // written.
+  task clear_partition(int unsigned partition, logic [31:0] ntf_before, string what);
+    model_period_end(partition);
+    model_period_end(partition);
+    owe_raised(0);
+    reg_write(part_address(partition, PART_PERIOD), 16);
+    core_cycles(64);
+    reg_write(part_address(partition, PART_PERIOD), 0);
+    wait_notifications(ntf_before + raised_total, what, 4000);
+  endtask
+
+  // Periods of a given length on the port's partition with a credit-zero
+  // sample in every cycle from 16 cycles before the first period to 16 after
+  // the last. Both PERIOD writes carry address and data together, so they take
+  // the same time to act, and PERIOD 0 follows the last period end by half a
+  // period, so that this time cannot move an end across it. A period must be
+  // long enough for each notification to leave before the next end, because a
+  // raise while the notification waits merges with it.
+  task held_alarm(int unsigned port, int unsigned periods, int unsigned length);
+    int unsigned     order;
+    longint unsigned start;
+    order       = axi_order;
+    axi_order   = 0;
+    traffic_run = 1;
+    start       = fpin_macro_log_pkg::core_cycle + 16;
+    fork
+      while (traffic_run) begin
+        post_event(port, 2'd2, 22'h3F_FFFF);
+        @(posedge clk_core);
+      end
+      begin
+        wait_until_cycle(start, "held alarm PERIOD");
+        reg_write(part_address(port / 16, PART_PERIOD), length);
+        wait_until_cycle(start + longint'(length) * periods + length / 2, "held alarm PERIOD 0");
+        reg_write(part_address(port / 16, PART_PERIOD), 0);
+        core_cycles(16);
+        traffic_run = 0;
+      end
+
+      // Each model period end is owed half a period ahead of the design's
+      for (int k = 0; k < int'(periods); k++) begin
+        wait_until_cycle(start + longint'(length) * k + length / 2, "held alarm period levels");
+        model_period_end(port / 16);
+        owe_raised(0);
+      end
+    join
+    axi_order = order;
+  endtask
+
   task test_congestion();
     int unsigned     period;
     longint unsigned end_seen [4];
     longint unsigned reference;
+    longint unsigned start;
     int unsigned     periods;
     logic [31:0]     ntf_before;
     logic [31:0]     data;
     int unsigned     saturating_port;
+    int unsigned     lead;
+    int unsigned     registered [$];
 
     bring_up();
     program_fields();
@@ -176,16 +270,48 @@
           device = 16 * port + random.below(16);
           write_record(device, make_record(device, congestion_classes()));
         end
+
+    // Port 0 notifies congestion, so that its warning at the first period end has a descriptor
+    registered = devices.devices_of(0, 2'd1);
+    if (registered.size() == 0)
+      register_congestion(0);
     set_ntf_enable(1);
     reg_read(top_address(TOP_NTF_COUNT), ntf_before);
 
     // Period ends found from the level of port 0 of each partition
     period = 2000 + random.below(100);
+    start  = fpin_macro_log_pkg::core_cycle;
     for (int p = 0; p < 4; p++)
       reg_write(part_address(p, PART_PERIOD), period);
+
+    // First period: one credit-zero sample on every port and every total read
+    // back. Port 0 of each partition gets the warning threshold and the others
+    // less, so that only those four raise a notification at the first end.
+    // Each total is a single add from zero, because two adds through a wrong
+    // input bit of the adder can cancel.
+    period_list.delete();
+    for (int port = 0; port < 64; port++) begin
+      sample_t sample;
+      sample.port  = port;
+      sample.kind  = 2'd2;
+      sample.value = (port % 16 == 0) ? 22'(congestion.cz_warn[port / 16])
+                                      : 22'(1 + random.below(congestion.cz_warn[port / 16] - 1));
+      period_list.push_back(sample);
+    end
+    spread_samples(period_list, 32);
+    core_cycles(40);
+    for (int port = 0; port < 64; port++)
+      reg_expect(port_address(port, PORT_CZ_TOTAL), congestion.total[port], $sformatf("first period port %0d CZ_TOTAL", port));
+    if (fpin_macro_log_pkg::core_cycle + 100 > start + period)
+      fail($sformatf("bench behind its schedule after the first totals: core cycle %0d, first period end near %0d",
+                     fpin_macro_log_pkg::core_cycle, start + period));
+
+    // The model's levels are owed before the design can send a descriptor.
+    // Nothing is paced with PACE_INTERVAL 0.
+    raised_total = 0;
     for (int p = 0; p < 4; p++)
-      post_event(16 * p, 2'd2, 22'(congestion.cz_warn[p]));
-    @(posedge clk_core);
+      model_period_end(p);
+    owe_raised(0);
     for (int p = 0; p < 4; p++)
       end_seen[p] = 0;
     begin
@@ -208,11 +334,12 @@
       if (end_seen[p] > reference)
         reference = end_seen[p];
     end
-    for (int p = 0; p < 4; p++)
+    lead = 32;
+    for (int p = 0; p < 4; p++) begin
       note($sformatf("partition %0d ends its periods %0d cycles before the last partition", p, reference - end_seen[p]));
-    raised_total = 0;
-    for (int p = 0; p < 4; p++)
-      model_period_end(p);
+      if (reference - end_seen[p] + 32 > lead)
+        lead = 32'(reference - end_seen[p] + 32);
+    end
 
     // Periods with random totals and latency counts
     periods = 6;
@@ -250,9 +377,11 @@
         reg_expect(port_address(probe, PORT_PEER_COUNT), congestion.peer_count[probe], $sformatf("period %0d port %0d PEER_COUNT", k, probe));
       end
 
-      wait_until_cycle(base + period + 20, "period end");
+      // Levels of the period, owed before the first partition ends it
+      wait_until_cycle(base + period - lead, "period levels");
       for (int p = 0; p < 4; p++)
         model_period_end(p);
+      owe_raised(0);
     end
     wait_until_cycle(reference + longint'(periods) * period + 30, "last level check");
     for (int port = 0; port < 64; port++)
@@ -262,44 +391,53 @@
     wait_notifications(ntf_before + raised_total, "last period", period / 2);
     check_congestion_descriptors("last period");
 
-    // PERIOD 0 stops the periods of partition 0: the total keeps growing and the level holds
-    reg_write(part_address(0, PART_PERIOD), 0);
+    // PERIOD 0 stops the periods: the total keeps growing and the level holds
+    for (int p = 0; p < 4; p++)
+      reg_write(part_address(p, PART_PERIOD), 0);
+    if (fpin_macro_log_pkg::core_cycle + lead > reference + longint'(periods + 1) * period)
+      fail($sformatf("bench behind its schedule at PERIOD 0: core cycle %0d, next period end near %0d",
+                     fpin_macro_log_pkg::core_cycle, reference + longint'(periods + 1) * period));
     for (int i = 0; i < 5; i++) begin
       post_event(5, 2'd2, 22'h3F_FFFF);
       @(posedge clk_core);
     end
 
-    // Alarm run and credit-zero total saturate under a credit-zero sample in every cycle
+    // Alarm run and credit-zero total saturate under a credit-zero sample in
+    // every cycle, from a cleared partition, with a device of the port
+    // registered for congestion. Its descriptors give levels 0, 2 and 3.
     saturating_port = 48 + random.below(16);
+    registered      = devices.devices_of(saturating_port, 2'd1);
+    if (registered.size() == 0)
+      register_congestion(saturating_port);
+    clear_partition(3, ntf_before, "partition 3 cleared");
+    congestion.cz_alarm[3] = 100;
+    congestion.cz_hold[3]  = 200;
     reg_write(part_address(3, PART_CZ_ALARM), 100);
     reg_write(part_address(3, PART_CZ_HOLD), 200);
-    reg_write(part_address(3, PART_PERIOD), 16);
-    traffic_run = 1;
-    fork
-      while (traffic_run) begin
-        post_event(saturating_port, 2'd2, 22'h3F_FFFF);
-        @(posedge clk_core);
-      end
-      begin
-        core_cycles(16 * 262);
-        if (16 * 262 < period + 200)
-          core_cycles(period + 200 - 16 * 262);
-        reg_read(port_address(saturating_port, PORT_STATUS), data);
-        if (data[1:0] !== 2'd3 || data[23:16] !== 8'hFF)
-          fail($sformatf("port %0d after 262 alarm periods: level %0d run %0d, expected 3 and 255",
-                         saturating_port, data[1:0], data[23:16]));
-        reg_read(port_address(saturating_port, PORT_LAST_PERIOD), data);
-        if (data !== 32'h0000_FFFF)
-          fail($sformatf("port %0d LAST_PERIOD reads %08h with a saturated total", saturating_port, data));
-        if (ll_cong_level[2 * saturating_port +: 2] !== 2'd3)
-          fail($sformatf("port %0d ll_cong_level is %0d in a held alarm", saturating_port, ll_cong_level[2 * saturating_port +: 2]));
-        traffic_run = 0;
-      end
-    join
-    reg_write(part_address(3, PART_PERIOD), 0);
-    for (int port = 0; port < 16; port++)
+    held_alarm(saturating_port, 262, 32);
+    reg_read(port_address(saturating_port, PORT_STATUS), data);
+    if (data[1:0] !== 2'd3 || data[23:16] !== 8'hFF)
+      fail($sformatf("port %0d after 262 alarm periods: level %0d run %0d, expected 3 and 255",
+                     saturating_port, data[1:0], data[23:16]));
+    reg_read(port_address(saturating_port, PORT_LAST_PERIOD), data);
+    if (data !== 32'h0000_FFFF)
+      fail($sformatf("port %0d LAST_PERIOD reads %08h with a saturated total", saturating_port, data));
+    if (ll_cong_level[2 * saturating_port +: 2] !== 2'd3)
+      fail($sformatf("port %0d ll_cong_level is %0d in a held alarm", saturating_port, ll_cong_level[2 * saturating_port +: 2]));
+    wait_notifications(ntf_before + raised_total, "held alarm", 4000);
+    clear_partition(3, ntf_before, "held alarm cleared");
+    check_congestion_descriptors("held alarm");
+
+    for (int port = 0; port < 64; port++)
       if (ll_cong_level[2 * port +: 2] !== congestion.level[port])
         fail($sformatf("PERIOD 0: ll_cong_level of port %0d changed to %0d", port, ll_cong_level[2 * port +: 2]));
     reg_expect(port_address(5, PORT_CZ_TOTAL), congestion.total[5], "CZ_TOTAL saturating with PERIOD 0");
     wait_descriptors_idle();
+
+    // Every severity code checked
+    note($sformatf("congestion descriptors checked at levels 0 to 3: %0d, %0d, %0d, %0d", scoreboard.severity_checked[0],
+                   scoreboard.severity_checked[1], scoreboard.severity_checked[2], scoreboard.severity_checked[3]));
+    for (int level = 0; level < 4; level++)
+      if (scoreboard.severity_checked[level] == 0)
+        fail($sformatf("no congestion descriptor of level %0d was checked", level));
   endtask
--- a/tb/fpin_test_pacing.svh
+++ b/tb/fpin_test_pacing.svh
@@ -197,6 +197,7 @@
       longint unsigned seen;
       int unsigned     expected_clear;
       int unsigned     expected_alarm;
+      logic [23:0]     time_start;
 
       do
         congested = random.below(64);
@@ -208,12 +209,19 @@
         write_record(device, make_record(device, 3'b010));
         cleared.push_back(device);
       end
+      congestion.cz_alarm[partition] = 1000;
       reg_write(part_address(partition, PART_CZ_ALARM), 1000);
       set_pace_interval(3);
       reg_read(top_address(TOP_SUPPRESS_COUNT), suppressed);
+      read_time(time_start);
       reg_write(part_address(partition, PART_PERIOD), TIME_UNIT_CYCLES);
       post_event(congested, 2'd2, 22'd2000);
       @(posedge clk_core);
+
+      // Period end k is owed ahead of the design's, paced at time_start + k.
+      // Periods are one time unit long, so the ages between ends are exact.
+      model_period_end(partition);
+      owe_raised(time_start + 24'd1);
       wait_level(congested, 2'd2, 3 * TIME_UNIT_CYCLES, first_end);
       expected_alarm = 1;
       expected_clear = 0;
@@ -243,6 +251,11 @@
           post_event(congested, 2'd2, 22'd2000);
           @(posedge clk_core);
         end
+        if (k < 9) begin
+          wait_until_cycle(first_end + longint'(k) * TIME_UNIT_CYCLES - 64, "pacing period levels");
+          model_period_end(partition);
+          owe_raised(time_start + 24'(k + 1));
+        end
       end
       check_suppress_count(suppressed + 2, "after one paced alarm per device");
       foreach (cleared[i]) begin
