E8: make signoff to its end, and the top after the late change reading the wrong scheduler run
==============================================================================================

``make -j2 THREADS=4 signoff`` from a fresh clone of commit 6065b85 with an
empty ``build/`` under /var/cache, started at 14:18:24 with nothing beside
it, ran to its end at 17:08:18: 2 h 49 min 54 s. This machine is faster
than the one of records E4 to E7: each top-level run took 73 min, against
161 min in E6, and its ``ir`` check 3,535 s, against 8,510 s in E5.

Every level and check ran, but the top on the changed slice read SIGNOFF
FAIL on its ``levels`` check: it read
``build/signoff/release_scheduler-release/report.json``, the scheduler's
run at the release bars, which ``make signoff`` runs beside it and which
fails on its mutant draw. Its configuration named no report for the
scheduler, so the command took the latest run of that name. Commit e8f1bb3
names the plain run's report in both tops' configurations; a ``levels``
run alone on E8's build then read PASS. E8 is therefore not the release
run. Its figures are those of the release run, record E9.

Steps
-----

Times of day from the ``signoff:`` lines of the script's output.

.. list-table::
   :header-rows: 1

   * - Step
     - Cores
     - Start, wall time
     - Result
   * - Every level to GDS and views
     - 2 x 4
     - 14:18:24, 4 min 56 s
     - done
   * - Whole run, ``impairment_slice``, ``--release``
     - 6
     - 14:23:21, 16 min 36 s
     - SIGNOFF PASS, 28 passed
   * - Whole run, ``release_scheduler``, ``--record``
     - 4
     - 14:23:21, 17 min 41 s
     - SIGNOFF PASS, 27 passed
   * - ``make late-change``, ``make late-change-checks``
     - 4, 5
     - 14:23:21, 2 min 3 s and 1 min 22 s
     - passed
   * - Whole run, ``impairment_slice_eco``, ``--release``
     - 5
     - 14:26:46, 20 min 3 s
     - SIGNOFF PASS, 30 passed
   * - Whole run, ``impairment_engine``, ``--record``
     - 13
     - 14:41:02, 73 min 30 s
     - SIGNOFF OPEN, 28 passed, open on ``ir`` (8.07% VDD, 7.25% VSS)
   * - The lane: flat timing, scan shift, reset, SLVT share, floorplan
       check, flat timing after the late change, the top's DEF comparison,
       and each bad case
     - 4
     - 14:46:52 (it waited 5 min 40 s for 7 GB), 62 min 20 s
     - every check passed and every bad case failed
   * - Whole run, ``impairment_engine_eco``, ``--record``
     - 13
     - 15:54:51, 72 min 51 s
     - SIGNOFF FAIL, 27 passed, failed ``levels`` (above), open ``ir``
   * - Whole run, ``release_scheduler``, ``--release``
     - 4
     - 15:55:00, 17 min 27 s
     - SIGNOFF FAIL on mutants alone, 25 of 30 (83.3%) against 26
   * - ``ir-sum``, ``ir-sum-bad``, ``ir-spread``, ``ir-spread-bad``
     - 4
     - 16:12:41 (after 17 min 41 s of waiting for 5.5 GB), 28 s
     - ``ir-sum`` failed with the command's figure, 8.40% at worst; the
       rest passed, the bad cases failing as they should
   * - ``ir-spread-eco``, ``views``, ``views-eco``
     - 4
     - 17:07:42, 36 s
     - passed; 40 files in each set

Memory
------

``build/signoff-memory.csv`` (every process under the script, sampled every
30 s from 14:23:20) peaked at 36.7 GB at minute 67 (15:30), with the
top's run and flat timing after the late change side by side, against
40.7 GB shared out. No step was killed.

What this run shows
-------------------

- ``make signoff`` fits a session on this machine with the two top-level
  runs one after the other: 2 h 50 min.
- The top's ``ir`` figure fell from 8.10% to 8.07% since E5, with the
  slice's power at the workload of the bench of run M2 (63.2 mW, against
  63.4).
- The ``levels`` check reads, for a block with no ``report`` key, the
  latest run of its name under ``build/signoff``. A schedule that runs one
  configuration twice must name the report each top reads.
