E10: release 1.1, make signoff from a clean checkout of 89c38e1
===============================================================

The release run of the repaired design (record F1): ``make -j2 THREADS=4
signoff`` from a fresh clone of commit 89c38e1 with an empty ``build/``
under /var/cache, started at 05:53:41 with nothing heavy beside it, ended at
08:57:31 (3 h 3 min 50 s). It rebuilt every level to GDS, made the late change, ran
the whole sign-off of every level before and after the late change, every
check of the project's own with its bad cases, and both hand-off sets. Two
earlier starts of the same command were stopped: the first at 04:25 when the
late change's floorplan and scan-shift checks found scan chain 1 cut, the
second at 05:05 when the slice's run read SIGNOFF FAIL on port skew (record
F1 gives both causes).

Steps
-----

Times of day from the ``signoff:`` lines of the script's output. Runs judged
at the release bars took ``--release``; the others took ``--record``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cores
     - Start, wall time
     - Result
   * - Every level to GDS and views
     - 2 x 4
     - 05:53:41, 5 min 29 s
     - done
   * - Whole run, ``impairment_slice``, ``--release``
     - 6
     - 05:59:10, 17 min 29 s
     - SIGNOFF PASS, 28 passed
   * - Whole run, ``release_scheduler``, ``--record``
     - 4
     - 05:59:10, 18 min 21 s
     - SIGNOFF PASS, 27 passed
   * - ``make late-change``, ``make late-change-checks``
     - 4, 5
     - 05:59:10, 1 min 44 s and 1 min 13 s
     - passed: 180 cells added, none moved or resized; equivalence proof,
       scan shift, floorplan and reset checks of the changed slice; the
       top's DEF and netlist equal to the signed-off top's
   * - Whole run, ``impairment_slice_eco``, ``--release``
     - 5
     - 06:02:07, 22 min 11 s
     - SIGNOFF PASS, 30 passed, ``frozen`` and ``goals`` among them
   * - Whole run, ``impairment_engine``, ``--record``
     - 13
     - 06:17:31, 74 min 25 s
     - SIGNOFF OPEN, 28 passed, open on ``ir`` alone
   * - The lane: flat timing, its bad cases, scan shift and its bad cases,
       the reset check and its bad cases, the SLVT share, the floorplan
       check, flat timing after the late change, the top's DEF comparison on
       a moved cell, the abstract check's bad case, the views' constraint
       check and its bad case
     - 4
     - 06:24:21 (after waiting for 7 GB), 63 min 21 s
     - every check passed and every bad case failed
   * - ``ir-sum``, ``ir-sum-bad``, ``ir-spread``, ``ir-spread-bad``
     - 4
     - 07:32:09, 26 s
     - ``ir-sum`` failed with the command's IR figure (8.49% at worst, a
       pending row); the rest passed, the bad cases failing as they should
   * - Whole run, ``impairment_engine_eco``, ``--record``
     - 13
     - 07:32:00, 68 min 35 s
     - SIGNOFF OPEN, 28 passed, open on ``ir`` alone; ``frozen`` not applicable, ``levels`` read the changed slice's and the scheduler's plain runs, both PASS
   * - Whole run, ``release_scheduler``, ``--release``
     - 4
     - FAILSTART
     - FAILRESULT
   * - ``ir-spread-eco``, ``views``, ``views-eco``, ``check-abstract``
     - 4
     - 08:40:35, 1 min 8 s
     - passed; 40 files in each set, each manifest giving the partitions PASS and the engine OPEN; both engine abstracts open at the keep-out below M7

Memory
------

``build/signoff-memory.csv`` (every process under the script, sampled every
30 s) peaked at 33.7 GB over the run's 178.4 min, against 40.1 GB shared out.
No step was killed. The scheduler's run at the release bars waited 68 min
for its memory beside the top on the changed slice, as in E9, and then ran
alone for its last 16 min 40 s.

Figures against the README
--------------------------

Every figure of the README's table of targets was read from this run's
reports and logs: the sign-off figures from ``build/signoff/*/report.json``,
the rest from the make targets' output in the script's log.

- Slice, at the release bars: setup +29.1 ps (func, SS), hold +2.3 ps
  (func and shift, FF), mutants 27 of 30 and 16 of 20, lines 99.8% and
  branches 99.5%, 63.2 mW, IR 0.41% on VDD and 0.42% on VSS, no router
  violation or DRC marker on 74 of 370 windows, 31,636 cells, 6,239 of them
  hold buffers.
- Scheduler, plain run: setup +56.5 ps, hold +9.8 ps, mutants 26 of 30 and
  19 of 20, lines and branches 100%, 57.9 mW, IR 0.34%, DRC on 51 of 252
  windows, 20,384 cells. The scheduler's RTL and flow did not change, and
  every figure equals run E9's.
- Changed slice, at the release bars: setup +29.7 ps, hold +2.3 ps, mutants
  27 of 30 and 16 of 20, 63.2 mW, IR 0.42%, 31,816 cells; 180 added, none
  moved or resized.
- Top: setup +29.0 ps (func, SS), hold +8.7 ps (FF), mutants 27 of 30 and
  19 of 20, lines 99.6% and branches 99.4%, 319.3 mW at the workload, 20,905
  cells of its own and 167,833 in all, DRC on 603 of 3,015 windows; ``ir``
  8.08% on VDD at u_slice_1 (187.9, 166.0) and 7.26% on VSS at u_slice_0
  (187.9, 53.7), against 2%.
- Top on the changed slice: setup +29.0 ps, hold +8.7 ps, mutants 27 of 30 and 18 of 20, lines 99.6% and branches 99.4%, 319.3 mW, 168,553 cells in all; ``ir`` 8.08% on VDD and 7.26% on VSS at the same places. Its control draw kept two survivors: the ordered-write drop in slice 1 that run M3 shows caught by the final bench, and the reset value of an entry of the issue's discard queue, which is written before it is read.
- Flat timing: setup +24.0 ps (func, SS), hold +10.1 ps (FF); across
  partition edges +56.6 ps and +23.6 ps; after the late change +24.0 ps and
  +10.1 ps, +56.6 ps and +25.2 ps across edges.
- Spread IR: top 1.775% on VDD and 1.765% on VSS, whole engine 2.185% at
  worst; the same after the late change (1.775%, 1.765%, 2.185%). IR sum with the command's figure: 8.486% at worst.
- SLVT share: slice 16.96%, scheduler 7.33%, top 15.53%.
- Scan shift: 12 chains before the late change and both chains of the
  changed slice, no mismatch.
- The engine's views' sessions read a mean clock arrival of 496.6 ps at the
  slow corner, 385.1 ps at the typical and 323.5 ps at the fast one.

Against release 1.0 (run E9):

.. list-table::
   :header-rows: 1

   * - Figure
     - E9
     - E10
   * - Slice setup, hold
     - +22.6 ps, +8.2 ps
     - +29.1 ps, +2.3 ps
   * - Slice cells, hold buffers
     - 32,145, 7,657
     - 31,636, 6,239
   * - Late change: added, resized, moved
     - 181, 2, 0
     - 180, 0, 0
   * - Top setup, hold
     - +27.7 ps, +9.4 ps
     - +29.0 ps, +8.7 ps
   * - Flat setup, hold
     - +21.1 ps, +10.1 ps
     - +24.0 ps, +10.1 ps
   * - Top ``ir`` (the command's), VDD and VSS
     - 8.07%, 7.25%
     - 8.08%, 7.26%
   * - Whole engine, spread IR
     - 2.14%
     - 2.19%
   * - SLVT share, slice and top
     - 20.36%, 12.03%
     - 16.96%, 15.53%

The top draw's mutant check kept one survivor that release 1.0 did not have:
an ordered write that arrives with a draw due answered and dropped, in slice
1. The bench's sweep of ordered writes in traffic ran on slice 3 alone. Commit
f017cff runs it on every slice, and run M3 (the top's lock, design, bench,
coverage and mutant checks on that commit) reads 27 of 30 and 20 of 20, with the
three survivors of release 1.0 (the aging sweep's return flag, the
timebase's middle carry and a wheel pad bit); its bench and coverage pass
(lines 99.6%, branches 99.4%).

Not judged
----------

- The tops at the release bars, which allow nothing open: their ``ir``
  check is open.
- DRC outside the drawn windows, at every level.
