--- a/tb/impairment_engine_tb.sv
+++ b/tb/impairment_engine_tb.sv
@@ -173,9 +173,6 @@
   bit           profile_pending[4][256];
   logic [7:0]   index_shadow[4] = '{default: '0};
   logic [31:0]  data_shadow[4][4];
-  logic [8:0]   reorder_current[4] = '{default: '0};
-  logic [8:0]   reorder_new[4] = '{default: '0};
-  bit           reorder_pending[4] = '{default: 0};
   bit           seed_window[4][3];
   int           seed_window_count[4][3];
   logic [31:0]  seed_load_value[4][3];
@@ -221,6 +218,8 @@
   nie_packet    pair_reference[4][$];
   int           edge_checked[4] = '{default: 0};
   int           core_reset_edges = 0;
+  int           reorder_overtakes[4] = '{default: 0};
+  int           duplicate_passes[4] = '{default: 0};
 
   // Slave outputs as the last cfg_clk edge sampled them
   logic         edge_awready = 0;
@@ -355,8 +354,6 @@
       end
       model[p].reset();
       index_shadow[p] = 0;
-      reorder_current[p] = 0;
-      reorder_pending[p] = 0;
       for (int i = 0; i < 3; i++) begin
         seed_window[p][i] = 0;
         seed_window_count[p][i] = 0;
@@ -396,8 +393,6 @@
   // Decide a packet at its last beat
   function automatic void decide(int p, nie_packet pkt);
     draws_t d;
-    int unsigned reorder_low;
-    int unsigned reorder_high;
     longint issue_low;
     longint issue_high;
     fate_t merged;
@@ -415,17 +410,11 @@
     for (int i = 0; i < 3; i++) if (seed_window[p][i]) seed_window_count[p][i]++;
     d = m.draw();
     pkt.uniform_draw = d.uniform;
-    reorder_low = reorder_current[p];
-    reorder_high = reorder_current[p];
-    if (reorder_pending[p]) begin
-      if (reorder_new[p] < reorder_low) reorder_low = reorder_new[p];
-      if (reorder_new[p] > reorder_high) reorder_high = reorder_new[p];
-    end
     issue_low = slot_of(pkt.last_time + 1);
     issue_high = pkt.issue_bounded ? slot_of(pkt.last_time + ISSUE_MAX_CYCLES) : NEVER;
     pkt.candidates = pkt.profiles;
     for (int c = 0; c < pkt.profiles; c++) begin
-      pkt.fate[c] = m.evaluate(pkt.flow, pkt.profile[c], d, reorder_low, reorder_high);
+      pkt.fate[c] = m.evaluate(pkt.flow, pkt.profile[c], d);
       if (!pkt.fate[c].lost) pkt.fate[c] = m.place(pkt.flow, pkt.fate[c], pkt.arrival_slot, issue_low, issue_high);
     end
     if (pkt.profiles == 2 && (pkt.fate[0].lost != pkt.fate[1].lost ||
@@ -651,7 +640,7 @@
       return;
     end
 
-    // Order within the flow
+    // Order within the flow, where a packet that the model reorders is free against the others
     while (flow_open[p][pkt.flow].size() > 0) begin
       nie_packet head;
       head = flow_open[p][pkt.flow][0];
@@ -662,8 +651,13 @@
       nie_packet earlier;
       earlier = flow_open[p][pkt.flow][i];
       if (earlier.seq >= pkt.seq) break;
-      if (earlier.copies_seen == 0 && !earlier.may_reorder())
+      if (earlier.copies_seen != 0) continue;
+      if (!earlier.may_reorder() && !pkt.may_reorder())
         fail($sformatf("port %0d flow %0d: seq %0d left before seq %0d", p, pkt.flow, pkt.seq, earlier.seq));
+      else if (!earlier.may_reorder())
+        reorder_overtakes[p]++;
+      else if (earlier.copies_high() == 2)
+        duplicate_passes[p]++;
     end
 
     // Release slot and latency
@@ -870,10 +864,6 @@
     p = addr[15:12] - 1;
     case (addr[11:0])
       SEED0, SEED0 + 4, SEED0 + 8: seed_window[p][(addr[11:0] - SEED0) / 4] <= 1;
-      REORDER_DELAY: begin
-        reorder_new[p] <= data[8:0];
-        reorder_pending[p] <= 1;
-      end
       PROFILE_CMD: if (data == 1) begin
         profile_new[p][index_shadow[p]] <= {data_shadow[p][3], data_shadow[p][2], data_shadow[p][1], data_shadow[p][0]};
         profile_pending[p][index_shadow[p]] <= 1;
@@ -894,10 +884,6 @@
         seed_load_value[p][i] <= data;
         seed_load_serial[p][i] <= seed_load_serial[p][i] + 1;
       end
-      REORDER_DELAY: begin
-        reorder_current[p] <= data[8:0];
-        reorder_pending[p] <= 0;
-      end
       PROFILE_INDEX: index_shadow[p] = data[7:0];
       PROFILE_DATA0, PROFILE_DATA0 + 4, PROFILE_DATA0 + 8, PROFILE_DATA0 + 12:
         data_shadow[p][(addr[11:0] - PROFILE_DATA0) / 4] = data;
@@ -1470,11 +1456,11 @@
       write_profile(p, 10, make_profile(.delay(20), .good_to_bad(8000), .bad_to_good(16000),
                                         .loss_good(2000), .loss_bad(40000)));
       write_profile(p, 11, make_profile(.delay(15), .jitter(10), .duplicate_prob(20000)));
-      write_profile(p, 12, make_profile(.delay(10), .jitter(4), .reorder_prob(20000)));
+      write_profile(p, 12, make_profile(.delay(10), .jitter(4), .reorder_prob(20000), .reorder_extra(12)));
       write_profile(p, 13, make_profile(.delay(8), .jitter(30), .triangular(1)));
       write_profile(p, 14, make_profile(.delay(25), .jitter(6), .duplicate_prob(10000), .reorder_prob(10000),
                                         .loss_good(5000), .good_to_bad(3000), .bad_to_good(30000),
-                                        .loss_bad(30000)));
+                                        .loss_bad(30000), .reorder_extra(12)));
       write_profile(p, 15, make_profile(.delay(12), .jitter(20), .duplicate_prob(32768)));
     end
   endtask
@@ -1795,6 +1781,7 @@
     burst_traffic(30);
     finish_checks();
     jitter_phases();
+    reorder_phases();
   endtask
 
   task automatic run_backpressure();
@@ -2425,7 +2412,7 @@
     for (int p = 0; p < 4; p++) begin
       write_profile(p, 40, make_profile(.delay(30)));
       write_profile(p, 41, make_profile(.delay(12)));
-      write_profile(p, 42, make_profile(.delay(5), .reorder_prob(65535)));
+      write_profile(p, 42, make_profile(.delay(5), .reorder_prob(65535), .reorder_extra(3)));
     end
     for (int p = 0; p < 4; p++) write_ok(slice_address(p, REORDER_DELAY), 20);
     for (int p = 0; p < 4; p++)
@@ -2471,6 +2458,8 @@
     if (rx_tready[0] !== 1'b0) fail("rx0_tready high while the port is disabled and idle");
     write_ok(slice_address(0, CTRL), 1);
     seed_write_backlog(0);
+    profile_rewrite_backlog(1, 6);
+    profile_rewrite_flowing(2, 5);
     finish_checks();
   endtask
 
@@ -2515,6 +2504,7 @@
         pkt.empty_last = 1;
       end
     finish_checks();
+    reorder_extra_cap();
   endtask
 
   task automatic run_slot_lists();
@@ -3342,6 +3332,221 @@
     end
   endtask
 
+  // Reordered packets that overtake their flows, a large reorder_extra, and reordered duplicates
+  task automatic reorder_phases();
+    nie_packet sent[$];
+    int clamped;
+    int passed_last;
+    int plain_large;
+    int saturated_large;
+    int overtakes;
+    int passes;
+    progress("reordered packets against their flows, with a large reorder_extra and with duplicates");
+    for (int p = 0; p < 4; p++) begin
+      reorder_overtakes[p] = 0;
+      duplicate_passes[p] = 0;
+      write_profile(p, 20, make_profile(.delay(20), .jitter(200), .reorder_prob(32768)));
+      write_profile(p, 21, make_profile(.delay(0), .jitter(400), .reorder_prob(32768), .reorder_extra(4095)));
+      write_profile(p, 22, make_profile(.delay(10), .jitter(100), .duplicate_prob(65535), .reorder_prob(65535),
+                                        .reorder_extra(5)));
+    end
+    set_bench_seed(32'h0E0D_0001);
+    for (int n = 0; n < 60; n++)
+      for (int p = 0; p < 4; p++)
+        sent.push_back(send(p, (n % 2 == 0) ? 20 : 21 + random_range(0, 1), 64, random_range(4, 12)));
+    finish_checks();
+
+    // Count the events from the model's decision for each packet
+    clamped = 0;
+    passed_last = 0;
+    plain_large = 0;
+    saturated_large = 0;
+    foreach (sent[i]) begin
+      nie_packet pkt;
+      fate_t f;
+      pkt = sent[i];
+      if (pkt.candidates != 1 || pkt.fate[0].lost || pkt.copies_seen == 0) continue;
+      f = pkt.fate[0];
+      if (pkt.flow == 20 && f.last_later && !f.reordered) clamped++;
+      if (pkt.flow == 20 && pkt.uncontended && f.last_later && f.reordered) passed_last++;
+      if (pkt.flow == 21 && pkt.uncontended && !f.reordered && f.jitter > 0) plain_large++;
+      if (pkt.flow == 21 && f.reordered && f.saturated) saturated_large++;
+    end
+    overtakes = 0;
+    passes = 0;
+    for (int p = 0; p < 4; p++) begin
+      overtakes += reorder_overtakes[p];
+      passes += duplicate_passes[p];
+    end
+    $display("reordered packets: %0d overtakes, %0d clamped and %0d unclamped with L later, %0d passes of a reordered duplicate",
+             overtakes, clamped, passed_last, passes);
+    $display("reorder_extra 4095: %0d packets not reordered at their jitter, %0d reordered and saturated", plain_large,
+             saturated_large);
+    if (overtakes == 0) fail("no reordered packet left ahead of an earlier packet of its flow");
+    if (clamped == 0) fail("no packet that is not reordered was clamped to L");
+    if (passed_last == 0) fail("no reordered packet with L later than its slot left uncontended");
+    if (passes == 0) fail("no later packet passed both copies of a reordered duplicate");
+    if (plain_large == 0) fail("no packet that is not reordered left uncontended in the flow with reorder_extra 4095");
+    if (saturated_large == 0) fail("no reordered packet was saturated in the flow with reorder_extra 4095");
+  endtask
+
+  // Reordered packets at the offset cap, with reorder_extra on both sides of the cut to 9 bits
+  task automatic reorder_extra_cap();
+    int extras[11] = '{0, 1, 479, 480, 481, 511, 512, 1023, 1024, 2048, 4095};
+    int checked[11];
+    nie_packet sent[$];
+    progress("reorder_extra from 0 to 4095 at the offset cap");
+    issue_bound[0] = 1;
+    foreach (extras[i]) begin
+      checked[i] = 0;
+      write_profile(0, 200 + i, make_profile(.delay(20), .reorder_prob(65535), .reorder_extra(extras[i])));
+    end
+    for (int round = 0; round < 2; round++)
+      foreach (extras[i]) sent.push_back(send(0, 200 + i, 64, 16));
+    finish_checks();
+    foreach (sent[i]) begin
+      fate_t f;
+      f = sent[i].fate[0];
+      if (sent[i].candidates == 1 && !f.lost && f.reordered && sent[i].uncontended && sent[i].copies_seen > 0 &&
+          sent[i].slot_low() == sent[i].slot_high())
+        checked[sent[i].flow - 200]++;
+    end
+    foreach (extras[i]) begin
+      progress($sformatf("reorder_extra %0d: %0d reordered packets at an exact slot, offset %0d", extras[i], checked[i],
+                         (20 + extras[i] > MAX_OFFSET) ? MAX_OFFSET : 20 + extras[i]));
+      if (checked[i] == 0) fail($sformatf("no reordered packet left uncontended with reorder_extra %0d", extras[i]));
+    end
+  endtask
+
+  // Rewrite delay and reorder_extra in one write while packets of the flow arrive. The new offset (10) is below
+  // the old one (300), and a mixed entry or a late read gives 10, 110 or 200.
+  function automatic logic [127:0] rewrite_profile(bit updated, bit duplicated = 0);
+    return updated ? make_profile(.delay(10), .reorder_prob(65535), .duplicate_prob(duplicated ? 65535 : 0)) :
+                     make_profile(.delay(200), .reorder_prob(65535), .reorder_extra(100));
+  endfunction
+
+  task automatic profile_rewrite_flowing(int p, int flow);
+    nie_packet sent[$];
+    nie_packet long_packet;
+    logic [127:0] bits;
+    int old_entry;
+    int either_entry;
+    int new_entry;
+
+    // Start a long packet, then give the command, so that its last beat moves after BVALID
+    progress($sformatf("port %0d: flow %0d rewritten during a long packet", p, flow));
+    write_profile(p, flow, rewrite_profile(0));
+    bits = rewrite_profile(1);
+    write_ok(slice_address(p, PROFILE_INDEX), flow);
+    for (int k = 0; k < 4; k++) write_ok(slice_address(p, PROFILE_DATA0 + 4 * k), bits[32*k +: 32]);
+    long_packet = send(p, flow, 4096);
+    while (!long_packet.started) clocks(1);
+    write_ok(slice_address(p, PROFILE_CMD), 1);
+    if (long_packet.decided) fail($sformatf("port %0d: long packet ended before the profile write's BVALID", p));
+    drain();
+    if (long_packet.candidates != 1 || long_packet.profile[0] !== rewrite_profile(0) || long_packet.copies_seen == 0 ||
+        !long_packet.uncontended)
+      fail($sformatf("port %0d: long packet not checked under the old entry alone", p));
+
+    // Packets before, during and after the command
+    progress($sformatf("port %0d: flow %0d rewritten while its packets arrive", p, flow));
+    write_profile(p, flow, rewrite_profile(0));
+    for (int n = 0; n < 100; n++) sent.push_back(send(p, flow, 16, random_range(2, 24)));
+    clocks(400);
+    write_profile(p, flow, rewrite_profile(1));
+    if (rx_queue[p].size() == 0) fail($sformatf("port %0d: no packet left to arrive after the profile write", p));
+    drain();
+    old_entry = 0;
+    either_entry = 0;
+    new_entry = 0;
+    foreach (sent[i]) begin
+      if (sent[i].copies_seen == 0) continue;
+      if (sent[i].candidates == 2) either_entry++;
+      else if (!sent[i].uncontended) continue;
+      else if (sent[i].profile[0] === rewrite_profile(0)) old_entry++;
+      else if (sent[i].profile[0] === rewrite_profile(1)) new_entry++;
+    end
+    progress($sformatf("port %0d: %0d uncontended packets under the old entry, %0d under either, %0d uncontended under the new one",
+                       p, old_entry, either_entry, new_entry));
+    if (old_entry == 0 || either_entry == 0 || new_entry == 0)
+      fail($sformatf("port %0d: rewrite in flight missed a point (%0d old, %0d either, %0d new)", p, old_entry, either_entry,
+                     new_entry));
+  endtask
+
+  // Hold egress until the buffer is full, so that packets wait for their draws and a long packet waits between its
+  // first and last beats while the profile is rewritten. The buffer then drains for over 500 slots, which hides
+  // their release slots, so the new entry also duplicates every packet: one that took any of it leaves twice.
+  task automatic profile_rewrite_backlog(int p, int flow);
+    nie_packet drawn[$];
+    nie_packet waiting[$];
+    nie_packet later[$];
+    nie_packet filler[$];
+    nie_packet long_packet;
+    logic [31:0] free;
+    logic [31:0] free_again;
+    longint beats_before;
+    int left;
+    int quiet;
+    progress($sformatf("port %0d: flow %0d rewritten with packets waiting for their draws", p, flow));
+    wait_ingress();
+    write_profile(p, flow, rewrite_profile(0));
+    for (int n = 0; n < 2; n++) drawn.push_back(send(p, flow, 16, 4));
+    while (!drawn[$].decided) clocks(4);
+    clocks(50);
+
+    // Take every cell with egress held
+    tx_mode[p] = 2;
+    issue_bound[p] = 0;
+    for (int n = 0; n < 28; n++) filler.push_back(send(p, 47, 1024));
+    while (!filler[$].decided) clocks(16);
+    free = 0;
+    free_again = 1;
+    while (free !== free_again) begin
+      clocks(100);
+      read_ok(slice_address(p, FREE_CELLS), free);
+      clocks(32);
+      read_ok(slice_address(p, FREE_CELLS), free_again);
+    end
+    left = free;
+    while (left > 0) begin
+      int cells;
+      cells = (left > 16) ? 16 : left;
+      filler.push_back(send(p, 47, 64 * cells));
+      left -= cells;
+    end
+    while (!filler[$].decided) clocks(4);
+
+    // Short packets past their last beat, then a long one that stops after its first beats
+    for (int n = 0; n < 4; n++) waiting.push_back(send(p, flow, 16));
+    long_packet = send(p, flow, 2048);
+    quiet = 0;
+    while (quiet < 100) begin
+      beats_before = rx_beats_moved[p];
+      clocks(10);
+      quiet = (rx_beats_moved[p] == beats_before) ? quiet + 10 : 0;
+    end
+    read_ok(slice_address(p, FREE_CELLS), free);
+    if (free != 0 || !waiting[$].decided || !long_packet.started || long_packet.decided)
+      fail($sformatf("port %0d: %0d cells free, short packets ended %0d, long packet started %0d ended %0d", p, free,
+                     waiting[$].decided, long_packet.started, long_packet.decided));
+
+    // Rewrite, send packets after BVALID, then let the buffer drain
+    write_profile(p, flow, rewrite_profile(1, 1));
+    if (long_packet.decided) fail($sformatf("port %0d: long packet ended before the profile write's BVALID", p));
+    for (int n = 0; n < 3; n++) later.push_back(send(p, flow, 16));
+    tx_mode[p] = 0;
+    wait_ingress();
+    issue_bound[p] = 1;
+    foreach (waiting[i])
+      if (waiting[i].candidates != 1 || waiting[i].profile[0] !== rewrite_profile(0))
+        fail($sformatf("port %0d seq %0d: waiting packet not under the old entry alone", p, waiting[i].seq));
+    if (long_packet.candidates != 1 || long_packet.profile[0] !== rewrite_profile(0))
+      fail($sformatf("port %0d: long packet not under the old entry alone", p));
+    foreach (later[i])
+      if (later[i].candidates != 1 || later[i].profile[0] !== rewrite_profile(1, 1))
+        fail($sformatf("port %0d seq %0d: packet after BVALID not under the new entry alone", p, later[i].seq));
+  endtask
+
   // Run selection
   initial begin
     for (int p = 0; p < 4; p++) begin
