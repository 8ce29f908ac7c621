--- a/rtl/fpin_lookup.sv
+++ b/rtl/fpin_lookup.sv
@@ -48,8 +48,21 @@
   // A congestion clear is never paced, because no later notification
   // would repeat it
   logic never_suppress;
+  logic congestion;
+  logic [1:0] ntf_severity;
 
   assign never_suppress = (ntf_class == CLASS_CONGESTION) && (ntf_type == 4'd0);
+  assign congestion     = (ntf_class == CLASS_CONGESTION);
+
+  // Congestion severity: 0 clear, 1 warning, 2 error for levels 2 and 3
+  always_comb begin
+    if (!congestion)
+      ntf_severity = 2'd0;
+    else if (ntf_type[1])
+      ntf_severity = 2'd2;
+    else
+      ntf_severity = {1'b0, ntf_type[0]};
+  end
 
   // ---------------------------------------------------------------------------
   // Table sequencer
@@ -410,8 +423,12 @@
   // only the times that it expires, at an age of 2^23 or more.
   logic [MACROS-1:0] registered;
   logic [MACROS-1:0] recent;
-  logic [7:0]        count [MACROS];
-  logic [7:0]        count_raised [MACROS];
+  logic [MACROS-1:0] escalation;
+  logic [1:0]        severity [MACROS];
+  logic [1:0]        severity_rank [MACROS];
+  logic [1:0]        severity_next [MACROS];
+  logic [5:0]        count [MACROS];
+  logic [5:0]        count_raised [MACROS];
   logic [3:0]        class_select;
 
   always_comb begin
@@ -421,22 +438,32 @@
 
   always_comb begin
     for (int macro = 0; macro < MACROS; macro++) begin
-      count[macro]        = pacing_state[macro][31:24];
-      count_raised[macro] = (count[macro] == 8'hFF) ? count[macro] : count[macro] + 8'd1;
-      registered[macro]   = |({1'b0, record_class[macro]} & class_select);
-      recent[macro]       = time_set[macro] && (age[macro] < pace_interval);
-      suppress[macro]     = registered[macro] && recent[macro] && !never_suppress;
-      send[macro]         = registered[macro] && !suppress[macro];
+      severity[macro]      = pacing_state[macro][31:30];
+      severity_rank[macro] = severity[macro][1] ? 2'd2 : severity[macro];
+      count[macro]         = pacing_state[macro][29:24];
+      count_raised[macro]  = (count[macro] == 6'h3F) ? count[macro] : count[macro] + 6'd1;
+      registered[macro]    = |({1'b0, record_class[macro]} & class_select);
+      recent[macro]        = time_set[macro] && (age[macro] < pace_interval);
+      escalation[macro]    = ntf_severity > severity_rank[macro];
+      suppress[macro]      = registered[macro] && recent[macro] && !never_suppress && !escalation[macro];
+      send[macro]          = registered[macro] && !suppress[macro];
+
+      // A sent congestion descriptor stores its severity, anything else
+      // keeps the stored one
+      if (send[macro] && congestion)
+        severity_next[macro] = ntf_severity;
+      else
+        severity_next[macro] = severity[macro];
 
       if (operation_lookup) begin
         pacing_update[macro] = registered[macro];
         if (send[macro])
-          pacing_next[macro] = {count[macro], time_sample};
+          pacing_next[macro] = {severity_next[macro], count[macro], time_sample};
         else
-          pacing_next[macro] = {count_raised[macro], pacing_state[macro][23:0]};
+          pacing_next[macro] = {severity_next[macro], count_raised[macro], pacing_state[macro][23:0]};
       end else begin
         pacing_update[macro] = time_set[macro] && age[macro][23];
-        pacing_next[macro]   = {count[macro], 24'd0};
+        pacing_next[macro]   = {severity[macro], count[macro], 24'd0};
       end
     end
   end
