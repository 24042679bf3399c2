R2: whole sign-off of the slice's final layout
==============================================

The slice's final layout, after the ECO stage of run R1, went through a whole
run of the sign-off command with --record (figures in runs/signoff.csv,
which that run wrote). Layout and flow are those of commit 4356f22; the
configuration at commit 74ff415 lists the two low address bits as unread inputs.

::

    PASS  structure    7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL impairment_slice (not signed off): 26 passed; failed: record; open: mutants

Every check passed but two. record failed only because its pending row
was still listed while the run wrote the first figures; the row is removed.
mutants stays open: the slice's own draw catches 25 of 30 (bar 26) and 16
of 20 in control logic. Two survivors of that draw are the free list's write
enable stuck at 1 and bit 23 of the clamped release slot stuck at 0; better
tests for them are the next bench work.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (before the ECO)
     - R2 (final layout)
   * - Setup slack (ps)
     - +10.9
     - +11.0
   * - Hold slack, FF (ps)
     - +7.9
     - +7.9
   * - Clock skew (ps)
     - 72.7
     - 47.3
   * - Port register skew (ps, limit 45.5)
     - 54.1
     - 29.6
   * - Clock pin slew at TT (ps, limit 60)
     - 64.8
     - 49.0
   * - Static IR drop (limit 1%)
     - 0.32%
     - 0.40%
   * - Power on the workload (mW)
     - 62.9
     - 63.0
