E9: release 1.0, make signoff from a clean checkout of e8f1bb3
===============================================================

The release run: ``make -j2 THREADS=4 signoff`` from a fresh clone of
commit e8f1bb3 with an empty ``build/`` under /var/cache, started at
17:14:01 with nothing heavy beside it, ended at 20:26:44 (3 h 12 min 43 s). It rebuilt
every level to GDS, made the late change, ran the whole sign-off of every
level before and after the late change, every check of the project's own
with its bad cases, and both hand-off sets. The commit differs from run E8's
(6065b85) in the two tops' configurations, which name the scheduler's plain
run for their ``levels`` check, and in the pending rows' figures.

Steps
-----

Times of day from the ``signoff:`` lines of the script's output. Runs judged
at the release bars took ``--release``; the others took ``--record``, which
writes their figures to ``runs/signoff.csv`` (committed from this run).

.. list-table::
   :header-rows: 1

   * - Step
     - Cores
     - Start, wall time
     - Result
   * - Every level to GDS and views
     - 2 x 4
     - 17:14:01, 4 min 40 s
     - done
   * - Whole run, ``impairment_slice``, ``--release``
     - 6
     - 17:18:42, 18 min 0 s
     - SIGNOFF PASS, 28 passed
   * - Whole run, ``release_scheduler``, ``--record``
     - 4
     - 17:18:42, 18 min 6 s
     - SIGNOFF PASS, 27 passed
   * - ``make late-change``, ``make late-change-checks``
     - 4, 5
     - 17:18:43, 2 min 12 s and 1 min 38 s
     - passed: 181 cells added, 2 resized, none moved; equivalence proof,
       scan shift, floorplan and reset checks of the changed slice; the
       top's DEF and netlist equal to the signed-off top's
   * - Whole run, ``impairment_slice_eco``, ``--release``
     - 5
     - 17:22:33, 21 min 15 s
     - SIGNOFF PASS, 30 passed, ``frozen`` and ``goals`` among them
   * - Whole run, ``impairment_engine``, ``--record``
     - 13
     - 17:36:48, 76 min 7 s
     - SIGNOFF OPEN, 28 passed, open on ``ir`` alone
   * - The lane: flat timing (27 min 19 s), its bad cases (5 min 6 s), scan
       shift (2 min 10 s) and its bad cases, the reset check and its bad
       cases, the SLVT share, the floorplan check (1 min 45 s), flat timing
       after the late change (25 min 56 s), the top's DEF comparison on a
       moved cell
     - 4
     - 17:43:49 (after waiting for 7 GB), 63 min 0 s
     - every check passed and every bad case failed
   * - ``ir-sum``, ``ir-sum-bad``, ``ir-spread``, ``ir-spread-bad``
     - 4
     - 18:53:20, 26 s
     - ``ir-sum`` failed with the command's IR figure (8.40% at worst, a
       pending row); the rest passed, the bad cases failing as they should
   * - Whole run, ``impairment_engine_eco``, ``--record``
     - 13
     - 18:53:11, 76 min 47 s
     - SIGNOFF OPEN, 28 passed, open on ``ir`` alone; ``frozen`` not applicable, ``levels`` read the changed slice's and the scheduler's plain runs, both PASS
   * - Whole run, ``release_scheduler``, ``--release``
     - 4
     - 20:10:02 (it waited from 18:53:20 for 10.8 GB), 16 min 42 s
     - SIGNOFF FAIL on ``mutants`` alone: 25 of 30 (83.3%) against 26, without its own port bench; 27 passed; records nothing
   * - ``ir-spread-eco``, ``views``, ``views-eco``
     - 4
     - 20:09:58, 37 s
     - passed; 40 files in each set, each manifest giving the partitions PASS and the engine OPEN

Memory
------

``build/signoff-memory.csv`` (every process under the script, sampled every
30 s from 17:18:41) peaked at 34.3 GB at minute 42 (18:00:43), with the
top's run and the lane's flat timing side by side, against 40.1 GB shared
out (46.1 GB available at the start, less 6 GB spare). No step was killed.
In every ten minutes from the top's start to the second top's end the peak
lay between 23.1 and 34.3 GB.

The scheduler's run at the release bars, planned beside the top on the
changed slice, waited 77 min for its memory: 29.5 and 10.8 GB exceed the
40.1 GB shared out in this run, though they fit in E8's 40.7 GB. It then
ran alone after the second top, and the whole run ended 16 min later than
it would have (20:10:35). Record E6's reservations stand: the run's peak
stayed 5.8 GB under the share.

Figures against the README
--------------------------

Every figure of the README's table of targets was read from this run's
reports and logs: the sign-off figures from ``build/signoff/*/report.json``,
the rest from the make targets' output in the script's log.

- Slice: setup +22.6 ps (func, SS), hold +8.2 ps (func, FF), mutants 27 of
  30 and 18 of 20, lines 99.8% and branches 99.5%, 63.2 mW, IR 0.37%, no
  router violation or DRC marker on 74 of 370 windows, 32,145 cells.
- Scheduler, plain run: setup +56.5 ps, hold +9.8 ps, mutants 26 of 30 and
  19 of 20, lines and branches 100%, 57.9 mW, IR 0.33%, DRC on 51 of 252
  windows, 20,384 cells. At the release bars: 25 of 30 (83.3% against 85%),
  19 of 20, lines 99.4% and branches 99.2%, FAIL on ``mutants`` alone.
- Changed slice: setup +23.7 ps, hold +8.2 ps, mutants 27 of 30 and 18 of
  20, 63.2 mW, IR 0.37%, 32,326 cells; 181 added, 2 resized, none moved.
- Top: setup +27.7 ps (func, SS), hold +9.4 ps (FF), mutants 27 of 30 and
  20 of 20, lines 99.6% and branches 99.3%, 319.2 mW at the workload, 20,670
  cells of its own and 169,634 in all, DRC on 603 of 3,015 windows; ``ir``
  8.07% on VDD at u_slice_1 (187.9, 166.0) and 7.25% on VSS at u_slice_0
  (187.9, 53.7), against 2%.
- Top on the changed slice: setup +27.7 ps, hold +9.4 ps, mutants 27 of 30 and 20 of 20, lines 99.6% and branches 99.3%, 319.2 mW, 170,358 cells in all; ``ir`` 8.07% on VDD and 7.25% on VSS at the same places.
- Flat timing: setup +21.1 ps (func, SS), hold +10.1 ps (FF); across
  partition edges +37.3 ps and +30.6 ps; after the late change +21.1 ps and
  +10.1 ps, +38.0 ps and +29.8 ps across edges.
- Spread IR: top 1.781% on VDD and 1.765% on VSS, whole engine 2.138% at
  worst, the same after the late change. IR sum with the command's figure:
  8.403% at worst.
- SLVT share: slice 20.36%, scheduler 7.33%, top 12.03%.
- Scan shift: 12 chains before the late change and both chains of the
  changed slice, no mismatch.

Every figure equals run E8's. The top's ``ir`` figure is 8.07% against 8.10%
in E4 and E5, since the slice's power at the workload fell from 63.4 to 63.2
mW with the bench of run M2; the README and ``signoff/pending`` give this
run's figures.

Not judged
----------

- The tops at the release bars, which allow nothing open: their ``ir``
  check is open.
- DRC outside the drawn windows, at every level.
