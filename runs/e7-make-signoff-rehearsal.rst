E7: the first phase of the scheduled make signoff, from a clean checkout (stopped)
==================================================================================

This run tries the schedule of record E6 on real work before a release run:
``make -j2 THREADS=4 signoff`` from a fresh clone of commit 279c9a3 with an
empty ``build/`` under /var/cache, started at 04:18:46 with nothing heavy
beside it. It was stopped on purpose at 05:25:48, once the top's run and
the lane had started, so that this work could be committed in time. It is
not the release run.

A first start, on commit cb4e3bf at 03:39, ran both slices with ``--release
--record``. Each stopped within 30 s with "SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own". Commit
279c9a3 runs them with ``--release`` alone, after renewing their bench and
power figures in ``runs/signoff.csv`` (record E6).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Cores, reservation
     - Start, wall time
     - Result
   * - Every level to GDS and views
     - 2 x 4
     - 04:18:46, 11 min 20 s
     - done
   * - Whole run, ``impairment_slice``, ``--release``
     - 6, 14.5 GB, 8.8 GB from 04:53:41
     - 04:30:10, 37 min 29 s
     - SIGNOFF PASS, 28 passed, ``record`` among them
   * - Whole run, ``release_scheduler``, ``--record``
     - 4, 10.8 GB, 8.8 GB from 04:52:41
     - 04:30:10, 37 min 41 s
     - SIGNOFF PASS, 27 passed
   * - ``make late-change``, then ``make late-change-checks``
     - 4 and 5, 4 GB
     - 04:30:10, 5 min 3 s and 3 min 28 s
     - passed
   * - Whole run, ``impairment_slice_eco``, ``--release``
     - 5, 14.5 GB (39.8 of 40.2 GB reserved), 8.8 GB from 04:58:42
     - 04:38:41, 46 min 2 s
     - SIGNOFF PASS, 30 passed, ``frozen``, ``goals`` and ``record``
       among them
   * - Whole run, ``impairment_engine``
     - 13, 29.5 GB
     - 05:07:51, stopped
     - not judged
   * - The lane
     - 4, 7 GB
     - 05:25:02, once the changed slice's run had ended (it waited from
       05:08:01 for 7 GB beside 38.3 GB reserved)
     - stopped during flat timing

The ledger started with 46.2 GB available and 40.2 GB to share out. The
changed slice's run started as soon as the late change's proofs had ended,
and the top as soon as both partitions' runs had, with no wait for memory.
When the changed slice's run ended, the top on the changed slice began to
wait for 29.5 GB beside the first top's, as planned.
The memory of every process under the script, sampled every 30 s into
``build/signoff-memory.csv``, peaked at 30.9 GB in the first phase, against
39.8 GB reserved.

Not reached: the top's two runs, the IR checks, the scheduler's run at the
release bars and the hand-off sets. Their memory is E6's measurement, and
their part of the schedule has been tried only with stand-in commands that
print a verdict, which checked the order of the phases and the ledger.

The first phase ended at minute 49 of ``make signoff`` (flows 11 min 20 s,
partitions 37 min 41 s), three minutes later than record E6 expected, so
the whole run should take about 6 h 15 min.
