--- a/model/fpin_descriptor.svh
+++ b/model/fpin_descriptor.svh
@@ -8,6 +8,11 @@
   localparam logic [31:0] TAG_PEER           = 32'h0002_0003;
   localparam logic [31:0] TAG_CONGESTION     = 32'h0002_0004;
 
+  // Congestion severity codes of FC-LS-5
+  localparam logic [7:0]  SEVERITY_NONE      = 8'h00;
+  localparam logic [7:0]  SEVERITY_WARNING   = 8'hF1;
+  localparam logic [7:0]  SEVERITY_ALARM     = 8'hF7;
+
   // Registers that descriptors carry
   typedef struct {
     logic [31:0] switch_name_hi;
@@ -69,11 +74,7 @@
         put16(12, (event_type == 0) ? 16'd0 : 16'd2);
         put16(14, 0);
         put32(16, fields.event_period);
-        case (event_type)
-          0:       bytes[20] = 8'h00;
-          1:       bytes[20] = 8'hF7;
-          default: bytes[20] = 8'hF8;
-        endcase
+        bytes[20] = severity(event_type);
       end
       default: begin
         beats = 3;
@@ -88,6 +89,15 @@
     endcase
   endfunction
 
+  // Severity byte of a congestion level
+  static function logic [7:0] severity(logic [3:0] level);
+    case (level)
+      0:       return SEVERITY_NONE;
+      1:       return SEVERITY_WARNING;
+      default: return SEVERITY_ALARM;
+    endcase
+  endfunction
+
   function logic [127:0] beat(int unsigned index);
     logic [127:0] data;
     for (int i = 0; i < 16; i++)
--- a/model/fpin_scoreboard.svh
+++ b/model/fpin_scoreboard.svh
@@ -24,12 +24,17 @@
   bit       keep_arrivals;
   arrival_t arrivals[$];
 
+  // Levels that the congestion model gave each device's notifications, in
+  // order, each owed one descriptor
+  logic [1:0] congestion_owed [DEVICES][$];
+
   // Accounting by device, class and type (congestion: level 0, 1, or 2 for 2 and 3)
   int unsigned     received [DEVICES][3][6];
   longint unsigned li_value_sum [DEVICES][6];
   int unsigned     li_value_min [DEVICES][6];
   int unsigned     total;
   int              last_login [64][3][6];
+  int unsigned     severity_checked [4];
 
   function new(fpin_device_model devices);
     this.devices  = devices;
@@ -57,9 +62,35 @@
         li_value_min[d][t] = 32'hFFFF_FFFF;
       end
     total = 0;
+    for (int level = 0; level < 4; level++)
+      severity_checked[level] = 0;
     restart_order();
   endfunction
 
+  // Congestion descriptors owed by the model
+  function void owe_congestion(int unsigned device, logic [1:0] level);
+    congestion_owed[device].push_back(level);
+  endfunction
+
+  function void clear_owed();
+    for (int d = 0; d < DEVICES; d++)
+      congestion_owed[d].delete();
+  endfunction
+
+  function int unsigned owed_total();
+    int unsigned sum;
+    sum = 0;
+    for (int d = 0; d < DEVICES; d++)
+      sum += congestion_owed[d].size();
+    return sum;
+  endfunction
+
+  static function string code_text(logic [7:0] code);
+    string text;
+    text = $sformatf("%02h", code);
+    return {text.toupper(), "h"};
+  endfunction
+
   function void restart_order();
     for (int g = 0; g < 64; g++)
       for (int c = 0; c < 3; c++)
@@ -77,6 +108,7 @@
     logic [15:0]  value;
     logic [15:0]  li_type_field;
     logic [7:0]   severity;
+    logic [1:0]   level;
     logic [127:0] record;
 
     id  = fpin_descriptor::destination(beat[0]);
@@ -96,16 +128,19 @@
         event_type = 4'(li_type_field - 1);
         value      = beat[2][127 - 8 * 6 -: 16];
       end
+      // The level comes from the model, never from the byte the design sent
       fpin_descriptor::TAG_CONGESTION: begin
         notification_class = 1;
         severity           = beat[1][127 - 8 * 4 -: 8];
-        case (severity)
-          8'h00:   event_type = 0;
-          8'hF7:   event_type = 1;
-          8'hF8:   event_type = 2;
-          default: return $sformatf("device %0d congestion severity %02h", device, severity);
-        endcase
-        value = 0;
+        if (congestion_owed[device].size() == 0)
+          return $sformatf("device %0d congestion severity %s, but the model raised no congestion notification for it",
+                           device, code_text(severity));
+        level = congestion_owed[device].pop_front();
+        if (severity !== fpin_descriptor::severity(4'(level)))
+          return $sformatf("device %0d congestion severity %s, expected %s (level %0d)", device,
+                           code_text(severity), code_text(fpin_descriptor::severity(4'(level))), level);
+        event_type = (level > 2) ? 4'd2 : 4'(level);
+        value      = 0;
       end
       fpin_descriptor::TAG_PEER: begin
         notification_class = 2;
@@ -120,7 +155,7 @@
       return $sformatf("device %0d got class %0d but is not registered for it", device, notification_class);
 
     // Byte for byte against the model
-    expected.build(device, record, notification_class, event_type, value, fields);
+    expected.build(device, record, notification_class, (notification_class == 1) ? 4'(level) : event_type, value, fields);
     if (beat_count != expected.beats)
       return $sformatf("device %0d class %0d: %0d beats, expected %0d", device, notification_class, beat_count, expected.beats);
     for (int k = 0; k < beat_count; k++)
@@ -156,6 +191,8 @@
       if (value < li_value_min[device][event_type])
         li_value_min[device][event_type] = value;
     end
+    if (notification_class == 1)
+      severity_checked[level]++;
     total++;
     if (keep_arrivals)
       arrivals.push_back('{device, notification_class, event_type, value});
