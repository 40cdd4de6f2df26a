diff --git a/rtl/demapper.sv b/rtl/demapper.sv
index f7bd3d2..e3dc418 100644
--- a/rtl/demapper.sv
+++ b/rtl/demapper.sv
@@ -129,11 +129,12 @@ module demapper (
                       - $signed({half_minimum[index][0][16], half_minimum[index][0]});
     assign scaled     = difference >>> llr_shift;
 
+    // The decoder takes a sign and a 4-bit magnitude, so the clamp is symmetric at -15 and 15.
     always_comb begin
       if (scaled > 18'sd15)
         llr = 5'd15;
-      else if (scaled < -18'sd16)
-        llr = 5'h10;
+      else if (scaled < -18'sd15)
+        llr = 5'h11;
       else
         llr = scaled[4:0];
     end
