--- a/rtl/slice_control.v
+++ b/rtl/slice_control.v
@@ -150,6 +150,7 @@
     wire         draw_ready;
     wire         draw_hold;
     wire [114:0] draw_profile;
+    wire [11:0]  draw_spare;
     wire         draw_oversize;
     wire         draw_start = draw_ready && !draw_hold;
     wire         result_valid;
@@ -179,6 +180,7 @@
         .draw_start    (draw_start),
         .draw_ready    (draw_ready),
         .draw_profile  (draw_profile),
+        .draw_spare    (draw_spare),
         .draw_oversize (draw_oversize),
         .result_valid  (result_valid),
         .result        (result),
@@ -240,14 +242,17 @@
     );
 
     // Draw, scale the jitter, form the offset
-    wire [8:0] reorder_delay;
+    // The profile's reorder_extra is cut to 9 bits: any value of 512 or more
+    // becomes 511, which the offset cap then cuts and counts as it would the
+    // full value.
+    wire [8:0] reorder_extra = (|draw_spare[11:9]) ? 9'd511 : draw_spare[8:0];
 
     slice_decision_draw u_draw (
         .clk           (clk),
         .rst_n         (rst_n),
         .start         (draw_start),
         .profile       (draw_profile),
-        .reorder_delay (reorder_delay),
+        .reorder_delay (reorder_extra),
         .gen0          (gen0),
         .gen1          (gen1),
         .gen2_low      (gen2[15:0]),
@@ -324,6 +329,11 @@
     );
 
     // Registers and counters
+    // REORDER_DELAY is kept for its read-back alone
+    /* verilator lint_off UNUSEDSIGNAL */
+    wire [8:0] reorder_delay;
+    /* verilator lint_on UNUSEDSIGNAL */
+
     slice_regs u_regs (
         .clk              (clk),
         .rst_n            (rst_n),
--- a/rtl/slice_control_queue.v
+++ b/rtl/slice_control_queue.v
@@ -20,6 +20,7 @@
     input  wire         draw_start,
     output wire         draw_ready,
     output wire [114:0] draw_profile,
+    output wire [11:0]  draw_spare,
     output wire         draw_oversize,
 
     input  wire         result_valid,
@@ -120,6 +121,7 @@
     // which come back only as tx sends.
     assign draw_ready = (draw_pointer != load_pointer) && (draw_pointer != last_pointer);
     assign draw_profile = entry_profile[draw_pointer[2:0]][114:0];
+    assign draw_spare = entry_profile[draw_pointer[2:0]][126:115];
     assign draw_oversize = entry_oversize[draw_pointer[2:0]];
 
     // Issue port
--- a/rtl/slice_decision_issue.v
+++ b/rtl/slice_decision_issue.v
@@ -244,9 +244,9 @@
         end
     end
 
-    // Cycle 4: clamp to L, update L, settle the outcome
+    // Cycle 4: clamp to L unless reordered, update L, settle the outcome
     wire last_later = !c4_difference[30] && (c4_difference != 31'd0);
-    wire [30:0] final_slot = last_later ? c4_last : c4_slot;
+    wire [30:0] final_slot = (last_later && !c4_result[14]) ? c4_last : c4_slot;
 
     // Where L is kept and lies more than 2^15 slots behind, write I instead, so that
     // a sweep write overtaken by this one cannot leave an old L in place
