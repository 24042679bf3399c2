--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -140,19 +140,25 @@
 1. The arrival slot A is the slot in which the first beat moved at
    ``rx<p>``. The issue slot I is the slot in which the descriptor is issued,
    at least one cycle after the last beat.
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
 
 The packet's first beat leaves ``tx<p>`` no earlier than the cycle in which the
 timebase equals 4 x slot and, when nothing else of the port is due, at most 16
 cycles later. Packets of one port leave in slot order, and packets of one slot
-in the order of their descriptors. Within a flow, packets leave in arrival
-order, except that a reordered packet may leave after later packets.
+in the order of their descriptors. Within a flow, the packets that are not
+reordered leave in arrival order. A reordered packet is not ordered against
+the other packets of its flow, so it can leave before earlier ones as well as
+after later ones.
 
 Random draws and decisions
 --------------------------
@@ -201,7 +207,9 @@
 5. A duplicated packet leaves twice, both copies at the same slot, the copy
    right behind the original. Where the copy reaches the scheduler after the
    releaser has taken that slot (a late descriptor), it leaves in the next slot
-   that the releaser takes, still ahead of every later packet of its flow.
+   that the releaser takes. The copy of a packet that is not reordered is
+   still ahead of every later packet of its flow, whereas later packets can
+   pass both copies of a reordered packet.
 
 Two runs with the same seeds, profiles and packet sequence give the same
 decisions, whatever the idle cycles and back-pressure.
@@ -248,8 +256,8 @@
      - ``flag``
      - Stored and read back, no function
    * - 127:116
-     - ``spare``
-     - Stored and read back, no function
+     - ``reorder_extra``
+     - Extra delay of a reordered packet in slots, 0 to 4,095
 
 The state entry of each flow is 32 bits: bit 31 is the loss state s (1 = bad)
 and bits 30:0 the last release slot L. After a core reset every profile and
@@ -360,7 +368,9 @@
      - ``REORDER_DELAY``
      - RW
      - 0
-     - Bits 8:0: extra delay of a reordered packet, in slots
+     - Bits 8:0: stored and read back, no function. A write is answered as a
+       seed write is, once the packets whose last beat moved before it have
+       taken their draws
    * - 0x020
      - ``PROFILE_INDEX``
      - RW
@@ -471,11 +481,12 @@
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
        before ``AWVALID`` the old one. In between the order is free.
    * - Counter read during an update
