--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -144,11 +144,15 @@
    packet of the port waiting, that cycle comes 13 to 18 cycles after the last
    beat (13 to 17 after a last beat with ``tkeep`` all low that follows other
    beats).
-2. offset = delay + jitter + (reordered ? ``REORDER_DELAY`` : 0). An offset
-   above 500 slots is cut to 500 and counted in ``SATURATED_PACKETS``.
+2. offset = delay + jitter + (reordered ? ``reorder_extra`` : 0). An offset
+   above 500 slots is cut to 500 and counted in ``SATURATED_PACKETS``. A
+   reordered packet with ``reorder_extra`` of 0 gets no extra delay but is
+   still reordered (counted, and treated as such in steps 4 and 5).
 3. slot = max(A + offset, I + F) with the lead F = 6 slots.
-4. Order clamp: where the flow's last release slot L is later than slot, the
-   packet takes L. L is later when (L - slot) mod 2^31 lies in 1 to 2^30 - 1.
+4. Order clamp: where the flow's last release slot L is later than slot, a
+   packet that is not reordered takes L. L is later when (L - slot) mod 2^31
+   lies in 1 to 2^30 - 1. A reordered packet skips the clamp and keeps the
+   slot of step 3.
 5. A packet that is not reordered sets L to its slot. A reordered packet leaves
    L as it was, so later packets of the flow can pass it.
 
@@ -157,8 +161,9 @@
 cycles later. While other packets of the port are due, only the slot order and
 the rates of section Line rate and limits apply. Packets of one port leave in
 slot order, and packets of one slot in the order of their descriptors. Within a
-flow, packets leave in arrival order, except that a reordered packet may leave
-after later packets.
+flow, the packets that are not reordered leave in arrival order. A reordered
+packet is not ordered against the other packets of its flow, so it can leave
+before earlier ones as well as after later ones.
 
 Random draws and decisions
 --------------------------
@@ -207,7 +212,9 @@
 5. A duplicated packet leaves twice, both copies at the same slot, the copy
    right behind the original. Where the copy reaches the scheduler after the
    releaser has taken that slot (a late descriptor), it leaves in the next slot
-   that the releaser takes, still ahead of every later packet of its flow.
+   that the releaser takes. The copy of a packet that is not reordered is
+   still ahead of every later packet of its flow, whereas later packets can
+   pass both copies of a reordered packet.
 
 Two runs with the same seeds, profiles and packet sequence give the same
 decisions, whatever the idle cycles and back-pressure.
@@ -254,8 +261,8 @@
      - ``flag``
      - Stored and read back, no function
    * - 127:116
-     - ``spare``
-     - Stored and read back, no function
+     - ``reorder_extra``
+     - Extra delay of a reordered packet in slots, 0 to 4,095
 
 The state entry of each flow is 32 bits: bit 31 is the loss state s (1 = bad)
 and bits 30:0 the last release slot L. After a core reset every profile and
@@ -370,8 +377,9 @@
      - ``REORDER_DELAY``
      - RW
      - 0
-     - Bits 8:0: extra delay of a reordered packet, in slots. A write is
-       answered as a seed write is, within 18 cycles
+     - Bits 8:0: stored and read back, no function. A write is answered as a
+       seed write is, once the packets whose last beat moved before it have
+       taken their draws, within 18 cycles
    * - 0x020
      - ``PROFILE_INDEX``
      - RW
@@ -485,11 +493,12 @@
    * - Case
      - Outcome
    * - Profile write while packets of that flow arrive
-     - A packet uses the old or the new entry, never a mix. A packet whose
+     - A packet uses the old or the new entry, never a mix (its
+       ``reorder_extra`` included). A packet whose
        first beat moves after ``BVALID`` of the ``PROFILE_CMD`` write uses the
        new one, and one whose first beat moved before the ``AWVALID`` of that
        write the old one. In between the order is free.
-   * - Seed or ``REORDER_DELAY`` write during traffic
+   * - Seed write during traffic
      - Packets whose last beat moves after ``BVALID`` use the new value, those
        before ``AWVALID`` the old one. In between the order is free. The write
        is answered once the packets whose last beat moved before it have taken
