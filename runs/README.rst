Run records
===========

``runs.csv`` holds one row for each level of each run: the stage reached,
worst setup slack and total negative slack at the slow corner with 5% OCV and
27 ps of uncertainty, hold, global-route overflow, DRC count, area and
utilization (cells, taps and macros over the core), the placed cell count and
the SLVT share. Slack at placement is measured with ideal clocks and wires
estimated from placement. "not timed", "not routed" and "not run" mark what a
run did not reach.

``signoff.csv`` holds the main figures of the last whole sign-off run of each
level, written by the sign-off command's ``--record`` option.

The records below explain each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
   * - S1
     - ``s1-first-synthesis.rst``: first cell counts, ``STAGE_DEPTH`` and the top's size
   * - P1
     - ``p1-placement.rst``: first placement of every level
   * - P2
     - ``p2-placement.rst``: setup repair and the counter fix
   * - B1
     - ``b1-bench-as-synthesized.rst``: the bench on the RTL as synthesis reads it
   * - P3
     - ``p3-placement.rst``: placement after the cell-register fix
   * - S2
     - ``s2-clock-gating.rst``: clock gating and the choice of ``STAGE_DEPTH``
   * - P4
     - ``p4-placement.rst``: placement with clock gates, spares and depth 16
   * - C1
     - ``c1-scan-and-reset.rst``: scan shift through every chain and the four-state reset check
   * - R1
     - ``r1-partitions-routed.rst``: the partitions through routing and a whole sign-off
   * - R2
     - ``r2-slice-signoff.rst``: whole sign-off of the slice's final layout
   * - R3
     - ``r3-slice-ingress-register.rst``: the slice with its ingress register, rebuilt and signed off
   * - T1, T2
     - ``t1-top-clock-and-route.rst``: the top's clock trunk, routing and GDS
   * - R4
     - ``r4-scheduler-signoff.rst``: whole sign-off of the scheduler with recorded figures
   * - C2, F1
     - ``c2-own-checks-routed.rst``: scan shift, reset, SLVT, floorplan and flat timing on the routed levels
   * - R5
     - ``r5-slice-signoff-pass.rst``: the slice signed off
   * - E1
     - ``e1-top-signoff.rst``: the top's first sign-off
   * - R6, R7
     - ``r6-partitions-pin-edge-vias.rst``: the partitions without grid vias at an SRAM's pin edge, signed off again
   * - T3
     - ``t3-top-outline-grid.rst``: port buffers, a wider die and a grid joined layer by layer
   * - C3, F2, I1
     - ``c3-own-checks-t3.rst``: own checks, flat timing and the spread IR analysis on the layouts of T3
   * - E2
     - ``e2-top-signoff.rst``: the top's whole sign-off run with recorded figures
   * - E3, E4
     - ``e4-make-signoff.rst``: ``make signoff`` from a clean checkout, every level's whole run and every own check
   * - T4
     - ``t4-top-hold-repair.rst``: where the top's 4,020 hold buffers were, and the repair that pads only misses
   * - M1
     - ``m1-benches.rst``: the scheduler's own bench, the slice's seed-write phase, and the models' counterexamples
   * - L1, L2
     - ``l1-late-change.rst``: the late change on the slice's signed-off database, and its sign-off
   * - L3
     - ``l3-top-late-change.rst``: the top on the changed slice, its whole run, flat timing, spread IR and hand-off set
   * - E5
     - ``e5-make-signoff-late-change.rst``: ``make signoff`` with the late change from a clean checkout, stopped before its last run
   * - M2
     - ``m2-bench-drive-race.rst``: the bench's inputs at the falling edge, the first access after a reset, and far descriptors around a core reset
   * - E6
     - ``e6-signoff-memory-profile.rst``: time and memory of a top-level run and of each step, the runs at the release bars, and the schedule of ``make signoff``
   * - E7
     - ``e7-make-signoff-rehearsal.rst``: the first phase of the scheduled ``make signoff`` from a clean checkout, stopped once the top's run had started
   * - E8
     - ``e8-make-signoff-levels-fault.rst``: ``make signoff`` to its end in 2 h 50 min, with the top after the late change reading the scheduler's run at the release bars
   * - E9
     - ``e9-release-1.0.rst``: release 1.0, ``make signoff`` from a clean checkout of e8f1bb3 to its end, every step's time and memory, and every figure against the README
   * - F1
     - ``f1-four-rtl-faults-and-two-view-faults.rst``: four RTL faults and two faults of the hand-off views, their repairs and the bench runs and checks that fail before and pass after, the late change on the new slice, and the routed ECO stage's port-skew repair
   * - E10
     - ``e10-release-1.1.rst``: release 1.1, ``make signoff`` from a clean checkout of 89c38e1 to its end, every step's time, every figure against the README and against release 1.0, and the top's mutant check on the final bench (M3)
