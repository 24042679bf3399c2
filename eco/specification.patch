--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -346,7 +346,9 @@
 cap also keeps 64-byte traffic at the full beat rate within the buffer (500 of
 512 cells, with 12 cells for packets being written and read). Only a releaser
 that lags by more than 5 slots can meet a far descriptor, which then waits at
-the scheduler's input.
+the scheduler's input. The cap applies after a reordered packet's
+``reorder_extra`` (up to 4,095 slots) is added, so these bounds hold for every
+profile.
 
 Floorplan outline
 ~~~~~~~~~~~~~~~~~
@@ -553,16 +555,19 @@
 Slice control
 ~~~~~~~~~~~~~
 
-The profile SRAM is read in the cycle after a first beat and its word is
-stored in the packet's queue entry (8 entries). At ``done_valid`` the
-generators step, and duplicate, reorder, jitter, offset and its saturation
-follow over six cycles. Issue starts in phase 3 with a credit check and takes
+The profile SRAM is read in the cycle after a first beat and its word, less
+the ``flag`` bit, is stored in the packet's queue entry (8 entries). At
+``done_valid`` the generators step, and duplicate, reorder, jitter, offset and
+its saturation follow over six cycles. The draw takes ``reorder_extra`` from
+the queue entry cut to 9 bits, as 511 when any of its bits 11:9 is set. The
+offset is then over 500 slots either way, so the cap cuts and counts it as it
+would the full value. Issue starts in phase 3 with a credit check and takes
 seven cycles: state read in phase 0, Gilbert-Elliott and loss, the maximum
-with I + F, the clamp, the descriptor in phase 0 of the next slot and a
-duplicate's copy one cycle later, and the state write in phase 1. The aging
-sweep reads in phase 2 and writes in phase 3, and an issue to the same flow
-cancels its write. A descriptor leaves 12 to 15 cycles after ``done_valid``
-when credits are present.
+with I + F, the clamp (which a reordered packet skips), the descriptor in
+phase 0 of the next slot and a duplicate's copy one cycle later, and the state
+write in phase 1. The aging sweep reads in phase 2 and writes in phase 3, and
+an issue to the same flow cancels its write. A descriptor leaves 12 to 15
+cycles after ``done_valid`` when credits are present.
 
 Sizes at the first synthesis
 ----------------------------
@@ -672,3 +677,9 @@
 ingress register) it carries. The outline above joins the targets at the same
 commit. From then on an RTL change needs a reason from a report, a review or
 a failing test, stated in its commit message.
+
+The late change, in which a reordered packet takes its extra delay from the
+profile and skips the order clamp, is made as an ECO on the signed-off slice.
+The frozen RTL stays as it is, and the change is a patch that make applies
+to a copy. The document "Reorder delay from the profile" describes
+it.
