--- a/model/fpin_device_model.svh
+++ b/model/fpin_device_model.svh
@@ -10,7 +10,8 @@
 
   logic [127:0] records [DEVICES];
   logic [23:0]  pace_time [DEVICES];
-  logic [7:0]   pace_count [DEVICES];
+  logic [5:0]   pace_count [DEVICES];
+  logic [1:0]   pace_severity [DEVICES];
   int           device_of_id [int unsigned];
 
   function new();
@@ -20,9 +21,10 @@
   // Table clear
   function void clear();
     for (int d = 0; d < DEVICES; d++) begin
-      records[d]    = '0;
-      pace_time[d]  = '0;
-      pace_count[d] = '0;
+      records[d]       = '0;
+      pace_time[d]     = '0;
+      pace_count[d]    = '0;
+      pace_severity[d] = '0;
     end
     device_of_id.delete();
   endfunction
@@ -56,34 +58,55 @@
     return device_of_id[int'(id)];
   endfunction
 
+  // Pacing state of the deep chip (ECO 2): severity of the last congestion
+  // descriptor sent in bits 31 to 30, suppressed count in 29 to 24, time
   function logic [31:0] pace_entry(int unsigned device);
-    return {pace_count[device], pace_time[device]};
+    return {pace_severity[device], pace_count[device], pace_time[device]};
   endfunction
 
   function void set_pace_entry(int unsigned device, logic [31:0] entry);
-    pace_time[device]  = entry[23:0];
-    pace_count[device] = entry[31:24];
+    pace_time[device]     = entry[23:0];
+    pace_count[device]    = entry[29:24];
+    pace_severity[device] = entry[31:30];
   endfunction
 
-  // Pacing decision of one descriptor, 1 when sent
+  // Severity of a congestion level: 0 clear, 1 warning, 2 error for levels 2 and 3
+  static function logic [1:0] severity_of(logic [1:0] level);
+    return (level > 2) ? 2'd2 : level;
+  endfunction
+
+  // Stored severity as the rule compares it: 3, written only by software, counts as error
+  function logic [1:0] severity_rank(int unsigned device);
+    return (pace_severity[device] == 3) ? 2'd2 : pace_severity[device];
+  endfunction
+
+  // Pacing decision of one descriptor, 1 when sent. A recent descriptor is
+  // suppressed, but a congestion clear and a congestion descriptor above the
+  // stored severity are sent.
   function bit pace(int unsigned device, logic [23:0] now, logic [23:0] interval,
                     logic [1:0] notification_class, logic [1:0] level);
     logic [23:0] age;
     bit          suppress;
-    age      = now - pace_time[device];
-    suppress = (pace_time[device] != 0) && (age < interval);
-    if (notification_class == 2'd1 && level == 0)
+    bit          congestion;
+    congestion = (notification_class == 2'd1);
+    age        = now - pace_time[device];
+    suppress   = (pace_time[device] != 0) && (age < interval);
+    if (congestion && level == 0)
+      suppress = 0;
+    if (congestion && severity_of(level) > severity_rank(device))
       suppress = 0;
     if (suppress) begin
-      if (pace_count[device] != 8'hFF)
+      if (pace_count[device] != 6'h3F)
         pace_count[device]++;
       return 0;
     end
     pace_time[device] = now;
+    if (congestion)
+      pace_severity[device] = severity_of(level);
     return 1;
   endfunction
 
-  // Ageing sweep of one row
+  // Ageing sweep of one row; the severity and the count stay
   function void age_row(int unsigned row, logic [23:0] now);
     for (int m = 0; m < 4; m++) begin
       int unsigned device;
--- a/model/fpin_scoreboard.svh
+++ b/model/fpin_scoreboard.svh
@@ -36,6 +36,10 @@
   int              last_login [64][3][6];
   int unsigned     severity_checked [4];
 
+  // Descriptors that reached each device by class, counted before any check,
+  // so that one the model did not expect is counted too
+  int unsigned     seen [DEVICES][3];
+
   function new(fpin_device_model devices);
     this.devices  = devices;
     this.expected = new();
@@ -61,6 +65,9 @@
         li_value_sum[d][t] = 0;
         li_value_min[d][t] = 32'hFFFF_FFFF;
       end
+    for (int d = 0; d < DEVICES; d++)
+      for (int c = 0; c < 3; c++)
+        seen[d][c] = 0;
     total = 0;
     for (int level = 0; level < 4; level++)
       severity_checked[level] = 0;
@@ -117,6 +124,12 @@
       return $sformatf("destination ID %06h belongs to no registered device", id);
     device = devices.device_for_id(id);
     record = devices.records[device];
+    case (tag)
+      fpin_descriptor::TAG_LINK_INTEGRITY: seen[device][0]++;
+      fpin_descriptor::TAG_CONGESTION:     seen[device][1]++;
+      fpin_descriptor::TAG_PEER:           seen[device][2]++;
+      default: ;
+    endcase
 
     // Class and type from the descriptor
     case (tag)
