--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -126,7 +126,10 @@
     .reset_sync_n (div4_own_rst_n)
   );
 
-  assign west_rst_n = div2_core_rst_n & div2_own_rst_n;
+  // The west port takes its view of rst_core_n from the clk_core synchronizer as well, as synchronous data (clk_div2
+  // is gated from clk), so that it captures no beat from the edge at which the clk_core logic behind it enters reset.
+  // Its release is still the later one of its own clk_div2 synchronizer, so it acts only after clk_core does.
+  assign west_rst_n = core_rst_n & div2_core_rst_n & div2_own_rst_n;
   assign east_rst_n = div4_core_rst_n & div4_own_rst_n;
 
   // PORT RESET STATE IN CLK
--- a/rtl/demapper_metrics.sv
+++ b/rtl/demapper_metrics.sv
@@ -26,24 +26,24 @@
 
   // CONSTELLATIONS
   localparam logic [255:0] APSK32_X = 256'({
-    8'sd100, 8'sd92, 8'sd38, 8'sd71, -8'sd92, -8'sd71, 8'sd0, -8'sd38,
-    8'sd92, 8'sd71, 8'sd0, 8'sd38, -8'sd100, -8'sd92, -8'sd38, -8'sd71,
-    8'sd52, 8'sd38, -8'sd14, 8'sd14, -8'sd38, -8'sd52, -8'sd38, -8'sd52,
-    8'sd13, -8'sd13, 8'sd13, -8'sd13, -8'sd14, 8'sd14, 8'sd52, 8'sd38
+    8'sd38, 8'sd14, 8'sd38, 8'sd14, -8'sd38, -8'sd14, -8'sd38, -8'sd14,
+    8'sd92, 8'sd38, 8'sd71, 8'sd0, -8'sd71, 8'sd0, -8'sd92, -8'sd38,
+    8'sd52, 8'sd13, 8'sd52, 8'sd13, -8'sd52, -8'sd13, -8'sd52, -8'sd13,
+    8'sd100, 8'sd71, 8'sd92, 8'sd38, -8'sd92, -8'sd38, -8'sd100, -8'sd71
   });
   localparam logic [255:0] APSK32_Y = 256'({
-    8'sd0, 8'sd38, 8'sd92, 8'sd71, 8'sd38, 8'sd71, 8'sd100, 8'sd92,
-    -8'sd38, -8'sd71, -8'sd100, -8'sd92, 8'sd0, -8'sd38, -8'sd92, -8'sd71,
-    8'sd14, 8'sd38, 8'sd52, 8'sd52, -8'sd38, -8'sd14, 8'sd38, 8'sd14,
-    -8'sd13, -8'sd13, 8'sd13, 8'sd13, -8'sd52, -8'sd52, -8'sd14, -8'sd38
+    8'sd38, 8'sd52, -8'sd38, -8'sd52, 8'sd38, 8'sd52, -8'sd38, -8'sd52,
+    8'sd38, 8'sd92, -8'sd71, -8'sd100, 8'sd71, 8'sd100, -8'sd38, -8'sd92,
+    8'sd14, 8'sd13, -8'sd14, -8'sd13, 8'sd14, 8'sd13, -8'sd14, -8'sd13,
+    8'sd0, 8'sd71, -8'sd38, -8'sd92, 8'sd38, 8'sd92, 8'sd0, -8'sd71
   });
   localparam logic [255:0] APSK16_X = 256'({
-    8'sd97, 8'sd71, -8'sd26, 8'sd26, -8'sd71, -8'sd97, -8'sd71, -8'sd97,
-    8'sd22, -8'sd22, 8'sd22, -8'sd22, -8'sd26, 8'sd26, 8'sd97, 8'sd71
+    8'sd71, 8'sd71, -8'sd71, -8'sd71, 8'sd97, 8'sd97, -8'sd97, -8'sd97,
+    8'sd26, 8'sd26, -8'sd26, -8'sd26, 8'sd22, 8'sd22, -8'sd22, -8'sd22
   });
   localparam logic [255:0] APSK16_Y = 256'({
-    8'sd26, 8'sd71, 8'sd97, 8'sd97, -8'sd71, -8'sd26, 8'sd71, 8'sd26,
-    -8'sd22, -8'sd22, 8'sd22, 8'sd22, -8'sd97, -8'sd97, -8'sd26, -8'sd71
+    8'sd71, -8'sd71, 8'sd71, -8'sd71, 8'sd26, -8'sd26, 8'sd26, -8'sd26,
+    8'sd97, -8'sd97, 8'sd97, -8'sd97, 8'sd22, -8'sd22, 8'sd22, -8'sd22
   });
   localparam logic [255:0] PSK8_X = 256'({8'sd71, 8'sd100, -8'sd100, -8'sd71, 8'sd0, 8'sd71, -8'sd71, 8'sd0});
   localparam logic [255:0] PSK8_Y = 256'({8'sd71, 8'sd0, 8'sd0, -8'sd71, 8'sd100, -8'sd71, 8'sd71, -8'sd100});
--- a/rtl/west_receiver.sv
+++ b/rtl/west_receiver.sv
@@ -43,6 +43,12 @@
     end
   end
 
+  // RESET CHECK
+  // Simulation only: no beat may be captured once the clk_core logic behind the port is in reset.
+  always @(posedge clk_div2)
+    if (west_rst_n && s_axis_tvalid)
+      assert (core_rst_n) else $error("west port captured a beat with the clk_core logic in reset");
+
   // NEW BEAT DETECTION
   // phase_div2 is high in the cycle that ends on a clk_div2 edge, so its registered
   // copy marks the first clk cycle after that edge.
