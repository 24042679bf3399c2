E6: time and memory of a top-level run, and the schedule of make signoff
=========================================================================

Run E5 showed that ``make signoff`` takes about 6 h 5 min, two thirds of it in
the two top-level runs, one after the other. This record measures where a
top-level run spends its time and memory, and each other step of ``make
signoff``, to find out whether the two top-level runs can overlap.

The top's whole run (``signoff run signoff/impairment_engine.toml -j 13``)
ran from a clone of commit 68051e9 on run E5's build, whose inputs are those
of commit 623df24, from 00:32:15 to 03:13:05. ``scripts/sample_memory.py``
wrote the resident size of every process in the run's tree every 20 s, with
its working folder, which names the check that the process serves. The
sign-off command's own process, whose folder is the project's root, appears
as "command". Beside the run, testbench runs of the sign-off command took
up to 4 cores, the slice's run at the release bars started at 02:14 and the
scheduler's at 02:49, so the load stood at 15 for part of the run.

Result
------

The run took 160.8 min and read, as in E5::

    SIGNOFF OPEN impairment_engine (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    sample_memory: peak 29.5 GB over 160.8 min, status 0

Its figures equal E5's (setup +27.68 ps, hold +9.42 ps, power 320.18 mW, IR
8.1004% on VDD and 7.282% on VSS).

Each check's folder gets its first file when the check starts work, and
``report.json`` gives the time at which each check ended, counted from the
run's start:

.. list-table::
   :header-rows: 1

   * - Check
     - First file (min)
     - Verdict (min)
   * - ``size``, ``structure``, ``design``, ``equiv``, ``bench``,
       ``coverage``, ``rtl``
     - 2.7 to 3.8
     - 2.7 to 5.1
   * - ``gatesim``
     - 0.0
     - 8.3
   * - ``mutants``
     - 2.7
     - 11.8
   * - ``grid``
     - 15.4
     - 55.3
   * - ``lvs``, ``crossings``, ``drc``
     - 2.7 (``crossings``), 24.0 (``drc``)
     - 64.8, 66.5, 77.9
   * - ``electrical``, ``parasitics``, ``slack``, ``corners``,
       ``placement``
     - 2.2
     - 83.0 to 83.6
   * - ``exceptions``, ``clocks``, ``constrained``, ``sdc``
     - 2.2
     - 102.2 to 102.3
   * - ``power``
     - 7.3
     - 109.3
   * - ``macros``
     - 55.3
     - 128.4
   * - ``ir``
     - 109.5
     - 143.0
   * - ``routing``
     - 2.2
     - 160.5

The timing sessions run one at a time (10 to 22, 36 to 46, 67 to 72 and 79 to
83 min), then the constraint audit (84 to 102 min). The ``ir`` check itself
takes 33.5 min. The last 17 min belong to ``routing``, whose tool runs from
minute 100 to the end.

The largest sample in each ten minutes, ``scripts/sample_memory.py --summary
CSV --folders RUN --step 600``, in GB:

.. list-table::
   :header-rows: 1

   * - Minutes
     - Peak
     - Shares in that sample
   * - 0 to 10
     - 18.7
     - command 8.1, placement 5.7, mutants 4.9
   * - 10 to 30
     - 21.9, 23.1
     - command 12.8 to 14.0, timing 9.1
   * - 30 to 50
     - 27.1, 27.2
     - command 13.3, timing 9.1, drc 4.8
   * - 50 to 60
     - 24.2
     - command 13.3, grid 6.0, drc 4.8
   * - 60 to 70
     - 28.2
     - command 23.3, drc 4.9
   * - 70 to 80
     - 29.5
     - command 13.9, routing 12.0, drc 3.6
   * - 80 to 100
     - 22.9, 16.8
     - command 13.8, timing 9.1 then 3.0
   * - 100 to 130
     - 20.5 to 25.8
     - command 15.5 to 15.9, routing 5.0 to 10.3
   * - 130 to 140
     - 24.6
     - command 15.9, ir 8.7
   * - 140 to 161
     - 25.8, 27.3
     - command 15.9, routing 9.9 to 11.4

The command's own process holds 13 to 23 GB from the tenth minute to the
end, and the tools add up to 12 GB. Over its last hour the run holds 14.1 to
27.3 GB, and every ten minutes of it reach at least 20.5 GB.

The other steps
---------------

Each step of ``make signoff`` was sampled the same way, on the same build:

.. list-table::
   :header-rows: 1

   * - Step
     - Cores
     - Wall time
     - Peak
     - After its heaviest checks
   * - Slice, whole run at the release bars
     - 6
     - 34.4 min
     - 14.5 GB at 4 min (three timing sessions at once)
     - 8.7 GB once ``routing`` has ended (20.4 min)
   * - Scheduler, whole run at the release bars
     - 4
     - 34.1 min
     - 10.8 GB at 15 min
     - 7.3 GB once ``routing`` has ended (15.5 min)
   * - ``make late-change``, then ``make late-change-checks``
     - 4, 5
     - 10.6 min
     - 3.8 GB
     -
   * - ``make flat-timing``, two sessions at once
     - 2
     - about 31 min
     - 13.1 GB (6.6 GB a session)
     -
   * - ``make scan-shift``
     - 2
     - 8.9 min
     - 1.4 GB
     -
   * - ``make check-floorplan-final vt-share``
     - 2
     - 4.1 min
     - 5.2 GB
     -
   * - ``make ir-spread ir-spread-bad``
     - 4
     - 1.0 min
     - 5.3 GB
     -

The runs at the release bars read::

    SIGNOFF PASS impairment_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL release_scheduler (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    FAIL  mutants      1 of 2 items passed, 2035 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

At a release the scheduler's own port bench does not count, so its draw
catches 25 of 30, against 26 in its plain run. The command takes no
``--record`` beside ``--release``. A first rehearsal of the new schedule
started both slices' runs with both options, and each stopped at once with
"SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own". A run at the release bars holds its figures to
``runs/signoff.csv`` within 2% instead, so the slices' bench and power
figures, which the bench's new timing moved (run M2: the workload takes
7,008 cycles where E5's took 6,677), were renewed there first with ``--only
bench,power --record`` on the signed-off layouts. The survivors are those of
record M1 (9, 13, 21, 27 and 28). Every other check of both runs passed
with the figures of E5.

No overlap of the two top-level runs fits
-----------------------------------------

The machine has 46.3 GB available when idle and no swap. With 6 GB to
spare, the two runs would have to fit in 40.3 GB together. A second run
reaches 12.1 GB in its first eight minutes and 21.9 GB in its first twenty,
while the first reaches 27.3 GB in its last ten minutes and at least 20.5 GB
in every ten minutes of its last hour, so the second could start no more than
about eight minutes before the first ends. Running both at fewer
cores does not help, because the command's own process holds 13 to 23 GB
at any core count. The schedule therefore keeps them one after the other on
this machine, and a machine with at least 65 GB could run them side by side.

The schedule
------------

``scripts/make_signoff.sh`` now gives every step a reservation of its peak
from the tables above (top 29.5 GB, slice 14.5, scheduler 10.8, 8.8 for a
partition once its ``routing``, ``slack`` and ``clocks`` checks have ended,
the late change 4, each check of the lane 7, the IR checks 5.5) and starts
a step only when its reservation fits beside those of the running steps
within the memory available at the start less 6 GB. Flat timing in the lane
runs one session at a time, since two sessions (13.1 GB) do not fit beside a
top. The expected course on this machine:

.. list-table::
   :header-rows: 1

   * - Minute
     - Step
   * - 0
     - every level to GDS and views (about 10 min)
   * - 10
     - slice and scheduler runs, the late change and its proofs
   * - 21
     - the changed slice's run (14.5 + 10.8 + 14.5 = 39.8 GB of 40.3)
   * - 46
     - the top's run (29.5 GB, beside the changed slice's 8.8)
   * - 65 to 230
     - the lane, one check at a time (7 GB)
   * - 207
     - the top's run on the changed slice; the scheduler's run at the
       release bars beside it (29.5 + 10.8 = 40.3 GB)
   * - 368
     - the IR analysis of the changed top and both hand-off sets, end at
       about 6 h 11 min

This does not reach the 4 h 30 min that an overlap of the top-level runs
would give. The release run therefore takes the fallback: it starts
``make signoff`` within the first ten minutes of a session, runs nothing
heavy beside it, and lands by 6 h 45 min at the latest.

Not measured here: the whole ``make signoff`` with this schedule (that is
the release run), and the memory of the top's run on the changed slice,
which is taken as the top's since it runs the same checks on the same
layout. The load of 15 cores beside the top's run may have lengthened its
middle hour; E5's top run, with less beside it, took 159.5 min.
