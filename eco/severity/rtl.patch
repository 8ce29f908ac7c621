--- a/rtl/fpin_desc_build.sv
+++ b/rtl/fpin_desc_build.sv
@@ -128,8 +128,8 @@
   always_comb begin
     case (ntf_type[1:0])
       2'd0:    severity = 8'h00;
-      2'd1:    severity = 8'hF7;
-      default: severity = 8'hF8;
+      2'd1:    severity = 8'hF1;
+      default: severity = 8'hF7;
     endcase
     congestion_event_type = (ntf_type[1:0] == 2'd0) ? 16'd0 : 16'd2;
   end
