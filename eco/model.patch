--- a/model/nie_reference_pkg.sv
+++ b/model/nie_reference_pkg.sv
@@ -25,7 +25,7 @@
     int unsigned jitter;
     bit          triangular;
     bit          flag;
-    int unsigned spare;
+    int unsigned reorder_extra;
   } profile_t;
 
   typedef struct {
@@ -44,8 +44,8 @@
     bit          saturated;
     bit          state_after;
     int unsigned jitter;
-    int unsigned offset_low;
-    int unsigned offset_high;
+    int unsigned offset;
+    bit          last_later;
     longint      slot_low;
     longint      slot_high;
   } fate_t;
@@ -73,7 +73,7 @@
     p.jitter         = bits[113:105];
     p.triangular     = bits[114];
     p.flag           = bits[115];
-    p.spare          = bits[127:116];
+    p.reorder_extra  = bits[127:116];
     return p;
   endfunction
 
@@ -89,7 +89,7 @@
     bits[113:105] = p.jitter[8:0];
     bits[114]     = p.triangular;
     bits[115]     = p.flag;
-    bits[127:116] = p.spare[11:0];
+    bits[127:116] = p.reorder_extra[11:0];
     return bits;
   endfunction
 
@@ -100,7 +100,8 @@
                                                 int unsigned bad_to_good = 0,
                                                 int unsigned loss_good = 0,
                                                 int unsigned loss_bad = 0,
-                                                bit triangular = 0);
+                                                bit triangular = 0,
+                                                int unsigned reorder_extra = 0);
     profile_t p;
     p.reorder_prob   = reorder_prob;
     p.duplicate_prob = duplicate_prob;
@@ -112,7 +113,7 @@
     p.jitter         = jitter;
     p.triangular     = triangular;
     p.flag           = 0;
-    p.spare          = 0;
+    p.reorder_extra  = reorder_extra;
     return pack_profile(p);
   endfunction
 
@@ -180,14 +181,11 @@
     endfunction
 
     // Decide one packet under one profile without changing any state
-    function fate_t evaluate(int flow, logic [127:0] profile_bits, draws_t d,
-                             int unsigned reorder_low, int unsigned reorder_high);
+    function fate_t evaluate(int flow, logic [127:0] profile_bits, draws_t d);
       fate_t f;
       profile_t p;
       bit state;
       int unsigned loss_prob;
-      int unsigned extra_low;
-      int unsigned extra_high;
       p = unpack_profile(profile_bits);
       f = '{default: 0};
       state = loss_state[flow];
@@ -203,24 +201,23 @@
       f.reordered = d.reorder < p.reorder_prob;
       f.jitter = jitter_value(p, d.uniform);
 
-      extra_low = f.reordered ? reorder_low : 0;
-      extra_high = f.reordered ? reorder_high : 0;
-      f.offset_low = p.delay + f.jitter + extra_low;
-      f.offset_high = p.delay + f.jitter + extra_high;
-      if (f.offset_low > MAX_OFFSET) f.saturated = 1;
-      if (f.offset_low > MAX_OFFSET) f.offset_low = MAX_OFFSET;
-      if (f.offset_high > MAX_OFFSET) f.offset_high = MAX_OFFSET;
+      f.offset = p.delay + f.jitter + (f.reordered ? p.reorder_extra : 0);
+      if (f.offset > MAX_OFFSET) begin
+        f.saturated = 1;
+        f.offset = MAX_OFFSET;
+      end
       return f;
     endfunction
 
     // Place a decided packet: release slot range from the arrival slot and the issue slot range
+    // A reordered packet skips the order clamp, and last_later notes where L lay past its slot.
     function fate_t place(int flow, fate_t f, longint arrival_slot, longint issue_low, longint issue_high);
-      longint base_low;
-      longint base_high;
-      base_low = arrival_slot + f.offset_low;
-      base_high = arrival_slot + f.offset_high;
-      f.slot_low = later_of(base_low, issue_low + LEAD_SLOTS);
-      f.slot_high = (issue_high >= NEVER) ? NEVER : later_of(base_high, issue_high + LEAD_SLOTS);
+      longint base;
+      base = arrival_slot + f.offset;
+      f.slot_low = later_of(base, issue_low + LEAD_SLOTS);
+      f.slot_high = (issue_high >= NEVER) ? NEVER : later_of(base, issue_high + LEAD_SLOTS);
+      f.last_later = last_low[flow] > f.slot_low;
+      if (f.reordered) return f;
       f.slot_low = later_of(f.slot_low, last_low[flow]);
       f.slot_high = (f.slot_high >= NEVER) ? NEVER : later_of(f.slot_high, last_high[flow]);
       return f;
@@ -249,6 +246,11 @@
     logic [31:0] expected0[3];
     logic [31:0] expected2[3];
     profile_t p;
+    nie_port_model m;
+    draws_t d;
+    fate_t f;
+    int unsigned extras[8] = '{0, 1, 500, 501, 511, 512, 1024, 4095};
+    int unsigned offsets[8] = '{0, 1, 500, 500, 500, 500, 500, 500};
     errors = 0;
 
     expected0 = '{32'h8798_5AA5, 32'h155B_24A3, 32'h4820_F4C4};
@@ -277,6 +279,32 @@
     p.triangular = 0;
     if (jitter_value(p, 32'hFFFF) != 511) errors++;
     if (p.delay != 7) errors++;
+
+    // Extra delay of a reordered packet, and the cap
+    if (unpack_profile(make_profile(.delay(0), .reorder_extra(4095))).reorder_extra != 4095) errors++;
+    m = new(0);
+    d = '{transition: 65535, loss: 65535, duplicate: 65535, reorder: 0, uniform: 0};
+    foreach (extras[i]) begin
+      f = m.evaluate(1, make_profile(.delay(0), .reorder_prob(65535), .reorder_extra(extras[i])), d);
+      if (!f.reordered || f.offset != offsets[i] || f.saturated != (extras[i] > 500)) errors++;
+    end
+    f = m.evaluate(1, make_profile(.delay(300), .reorder_prob(65535), .reorder_extra(200)), d);
+    if (f.offset != 500 || f.saturated) errors++;
+    d.reorder = 65535;
+    f = m.evaluate(1, make_profile(.delay(3), .reorder_prob(65535), .reorder_extra(4095)), d);
+    if (f.reordered || f.offset != 3 || f.saturated) errors++;
+
+    // Order clamp for a packet that is not reordered only
+    f = m.place(1, f, 100, 0, 0);
+    m.commit(1, f);
+    if (f.slot_low != 103 || m.last_low[1] != 103) errors++;
+    d.reorder = 0;
+    f = m.place(1, m.evaluate(1, make_profile(.delay(0), .reorder_prob(65535)), d), 90, 0, 0);
+    m.commit(1, f);
+    if (f.slot_low != 90 || !f.last_later || m.last_low[1] != 103 || m.reordered_packets != 1) errors++;
+    d.reorder = 65535;
+    f = m.place(1, m.evaluate(1, make_profile(.delay(0), .reorder_prob(65535)), d), 95, 0, 0);
+    if (f.slot_low != 103 || !f.last_later) errors++;
     return errors;
   endfunction
 
