--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -355,7 +355,9 @@
 cap also keeps 64-byte traffic at the full beat rate within the buffer (500 of
 512 cells, with 12 cells for packets being written and read). Only a releaser
 that lags by more than 5 slots can meet a far descriptor, which then waits at
-the scheduler's input.
+the scheduler's input. The cap applies after a reordered packet's
+``reorder_extra`` (up to 4,095 slots) is added, so these bounds hold for every
+profile.
 
 Floorplan outline
 ~~~~~~~~~~~~~~~~~
@@ -565,27 +567,29 @@
 Slice control
 ~~~~~~~~~~~~~
 
-The profile SRAM is read in the cycle after a first beat and its word is
-stored in the packet's queue entry (8 entries). Whether the packet is oversize
-is decided at ``rx``. Once its last beat has moved and its profile has been
-read, a packet that is not oversize steps the generators, without waiting for
-its cells, and duplicate, reorder, jitter, offset and its saturation follow
-over six cycles. A write to ``SEED0`` to ``SEED2`` or ``REORDER_DELAY`` is
+The profile SRAM is read in the cycle after a first beat and its word, less
+the ``flag`` bit, is stored in the packet's queue entry (8 entries). Whether
+the packet is oversize is decided at ``rx``. Once its last beat has moved and
+its profile has been read, a packet that is not oversize steps the generators,
+without waiting for its cells, and duplicate, reorder, jitter, offset and its
+saturation follow over six cycles. The draw takes ``reorder_extra`` from the
+queue entry cut to 9 bits, as 511 when any of its bits 11:9 is set. The offset
+is then over 500 slots either way, so the cap cuts and counts it as it would
+the full value. A write to ``SEED0`` to ``SEED2`` or ``REORDER_DELAY`` is
 applied between the draws of the packets whose last beat moved before the
 request and those after, so its answer waits for draws alone and not for
 egress. At most the 8 packets of the queue wait for their draws, which start
 one a cycle, so the write's answer comes at most 8 cycles later than with no
 draw due. A packet's issue waits for its draws and its ``done_valid``, starts
 in phase 3 with a credit check, and takes seven cycles: state read in phase 0,
-Gilbert-Elliott and loss, the maximum with I + F, the clamp, the descriptor in
-phase 0 of the next slot and a duplicate's copy one cycle later, and the state
-write in phase 1. A packet that may be lost, or is oversize, also needs one
-of four places for dropped packets, two for the packets in the issue pipeline
-and two for the odd cycles in which the reader keeps the discard path off the
-buffer. The aging sweep reads in phase 2 and writes in phase 3, and an issue to
-the same flow cancels its write. With credits present and no
-earlier packet waiting, a descriptor leaves 6 to 12 cycles after
-``done_valid``, 6 to 9 when the draws are done by then.
+Gilbert-Elliott and loss, the maximum with I + F, the clamp (which a reordered
+packet skips), the descriptor in phase 0 of the next slot and a duplicate's
+copy one cycle later, and the state write in phase 1. A packet that may be
+lost, or is oversize, also needs one of four places for dropped packets, two
+for the packets in the issue pipeline and two for the odd cycles in which the
+reader keeps the discard path off the buffer. The aging sweep reads in phase 2
+and writes in phase 3, and an issue to the same flow cancels its write. With credits present and no earlier packet waiting, a descriptor leaves
+6 to 12 cycles after ``done_valid``, 6 to 9 when the draws are done by then.
 
 Sizes at the first synthesis
 ----------------------------
@@ -874,3 +878,9 @@
 ingress register) it carries. The outline above joins the targets at the same
 commit. From then on an RTL change needs a reason from a report, a review or
 a failing test, stated in its commit message.
+
+The late change, in which a reordered packet takes its extra delay from the
+profile and skips the order clamp, is made as an ECO on the signed-off slice.
+The frozen RTL stays as it is, and the change is a patch that make applies
+to a copy. The document "Reorder delay from the profile" describes
+it.
