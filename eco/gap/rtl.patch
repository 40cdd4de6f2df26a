--- a/rtl/carthage_dil.sv
+++ b/rtl/carthage_dil.sv
@@ -257,6 +257,7 @@
   logic                   stage_packed;
   logic                   stage_answer;
   logic                   stage_first;
+  logic                   stage_gap;
   logic                   stage_last;
   logic [20:0]            stage_descriptor;
   logic [7:0][1:0]        back_count;
@@ -287,6 +288,7 @@
     .stage_packed     (stage_packed),
     .stage_answer     (stage_answer),
     .stage_first      (stage_first),
+    .stage_gap        (stage_gap),
     .stage_last       (stage_last),
     .stage_descriptor (stage_descriptor),
     .back_count       (back_count)
@@ -318,6 +320,7 @@
     .stage_packed     (stage_packed),
     .stage_answer     (stage_answer),
     .stage_first      (stage_first),
+    .stage_gap        (stage_gap),
     .stage_last       (stage_last),
     .stage_descriptor (stage_descriptor),
     .head_llrs        (head_llrs),
--- a/rtl/frame_scheduler.sv
+++ b/rtl/frame_scheduler.sv
@@ -27,6 +27,7 @@
   output logic            stage_packed,
   output logic            stage_answer,
   output logic            stage_first,
+  output logic            stage_gap,
   output logic            stage_last,
   output logic [20:0]     stage_descriptor,
   output logic [7:0][1:0] back_count
@@ -118,6 +119,20 @@
   assign stage_answer     = send_answer;
   assign stage_descriptor = send_first ? waiting_descriptor : leaving_descriptor;
 
+  // GAP (east TUSER bit 2)
+  // Set by an overlap drop and cleared in the slot that sends a frame's first beat, which carries it. An overlap
+  // drop in that same cycle sets it again, for the following frame.
+  logic gap_pending;
+
+  assign stage_gap = send_first & gap_pending;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n)
+      gap_pending <= 1'b0;
+    else
+      gap_pending <= done_overlap | (gap_pending & ~send_first);
+  end
+
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       waiting_valid      <= 1'b0;
--- a/rtl/read_packer.sv
+++ b/rtl/read_packer.sv
@@ -25,6 +25,7 @@
   input  logic          stage_packed,
   input  logic          stage_answer,
   input  logic          stage_first,
+  input  logic          stage_gap,
   input  logic          stage_last,
   input  logic [20:0]   stage_descriptor,
   input  logic [299:0]  head_llrs,
@@ -276,7 +277,7 @@
       stage_tlast <= 1'b0;
     end else if (stage_load) begin
       stage_valid <= (|stage_head) | stage_packed | stage_answer;
-      stage_user  <= stage_answer ? 24'd1 : {stage_descriptor, 1'b0, stage_first, 1'b0};
+      stage_user  <= stage_answer ? 24'd1 : {stage_descriptor, stage_gap, stage_first, 1'b0};
       stage_tlast <= stage_answer | stage_last;
     end else if (phase == 2'd3) begin
       stage_valid <= 1'b0;
