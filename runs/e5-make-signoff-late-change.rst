E5: make signoff with the late change, from a clean checkout (stopped)
======================================================================

This run is the first ``make signoff`` with the late change in it. It
started from a fresh clone of commit 623df24 with an empty ``build/`` under
/var/cache, as ``make -j2 THREADS=4 signoff``, at 20:23:15. Commit 623df24
runs the sign-off in three phases (``scripts/make_signoff.sh``): the
partitions' whole runs beside the late change and the changed slice's run,
then the top's run beside the checks that read layouts alone, then the top's
run on the changed slice. The clone lay beside the project's shared folders,
so ``lock`` compared the locked limits and passed at every level.

The run was stopped on purpose at 23:51:35, 24 s into its last whole run
(``impairment_engine_eco``), after 3 h 28 min, because that run takes about
2 h 36 min (run L3) and would have ended after the time by which this work
had to be committed. Everything before it ran to its end. ``make views``
then ran by hand on the same build. This is therefore not the release run:
the top on the changed slice and the late change's hand-off set were not
rebuilt here, and their figures still come from run L3.

.. image:: ../doc/images/impairment_engine.png
   :width: 480
   :alt: Routed engine as rebuilt in this run, equal to E4's layout: four
         slices at the west edge, the scheduler against the east edge

A first start, on commit 712cb57, was stopped during the top's run. Its
changed slice read SIGNOFF FAIL on ``size``, ``equiv`` and ``gatesim``, each
with "there is no file
build/eco/impairment_slice/proof/build/impairment_slice/synth.v". That
configuration's netlist is the synthesis that the late change's equivalence
proof writes, and 712cb57 ran the proofs in the second phase, after the
changed slice's run. Commit 623df24 runs them before it.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Cores
     - Start, wall time
     - Result
   * - Every level to GDS and views
     - 2 x 4
     - 20:23:15, 9 min 50 s
     - every level's DEF and netlist, and the changed slice's, equal byte
       for byte to those of L3's build
   * - Whole run, ``impairment_slice``
     - 6
     - 20:33:08, 37 min 31 s
     - SIGNOFF PASS, 27 passed
   * - Whole run, ``release_scheduler``
     - 4
     - 20:33:08, 36 min 8 s
     - SIGNOFF PASS, 27 passed
   * - ``make late-change``, then ``make late-change-checks``
     - 4, 5
     - 20:33:08, 5 min 14 s and 4 min 11 s
     - 181 cells added, 2 resized, none moved; the top's DEF and netlist
       equal to the signed-off top's; equivalence, scan shift, floorplan and
       reset checks pass
   * - Whole run, ``impairment_slice_eco``
     - 5
     - 20:42:33, 43 min 48 s
     - SIGNOFF PASS, 29 passed, ``frozen`` and ``goals`` among them
   * - Whole run, ``impairment_engine``
     - 13
     - 21:10:39, 2 h 39 min 29 s
     - SIGNOFF OPEN, on ``ir`` alone; 28 passed
   * - Beside it: flat timing and its bad case, scan shift and its bad case,
       the reset check and its bad case, the SLVT share, the floorplan
       check, flat timing after the late change
     - 2
     - 21:10:39, 1 h 34 min 27 s (flat timing 31 min 15 s, after the late
       change 38 min 32 s)
     - all pass; every bad case fails
   * - IR sum, spread IR analysis, their bad cases
     - 4
     - 23:50:08, 1 min 3 s
     - the spread analysis passes; the IR sum fails on the command's top
       figure, as in E4; every bad case fails
   * - Whole run, ``impairment_engine_eco``
     - 15
     - 23:51:11, stopped after 24 s
     - not run
   * - ``make views`` (by hand, after the stop)
     - 4
     - 23:51:40, 59 s
     - 40 files, 1.5 GB, in ``build/handoff/signoff/``; the manifest gives
       the slice and the scheduler PASS and the top OPEN on ``ir``

The top's run took about as long at 13 cores as E4's at 10 (2 h 44 min).
In 94 of its 159 minutes the load, sampled once a minute, stood below 7 of
the 15 cores, with one or two of the command's tools running. Used memory
peaked at 41 GB of 47 with the checks beside it and at 27 GB once they had
ended. More cores do not shorten the run, and a second top-level run beside
it would not fit.
The whole ``make signoff`` therefore takes about 6 h 5 min on this machine:
3 h 28 min as measured here, L3's 2 h 36 min for the top on the changed
slice, and about 2 min for the hand-off sets.

Verdicts
--------

The last lines of the four whole runs::

    SIGNOFF PASS impairment_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS release_scheduler: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS impairment_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN impairment_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's open check, listed in ``signoff/pending`` as a fault of the
command::

    OPEN  ir           0 of 2 items passed, 8510 s
            fail drop/VDD: 8.1004 % (at most 2), 56.7 mV at u_slice_1 (187.9, 165.984)
            fail drop/VSS: 7.282 % (at most 2), 51 mV at u_slice_0 (187.9, 53.664)

Figures against the README
--------------------------

Each run wrote its figures with ``--record``, and ``runs/signoff.csv`` came
out equal, line for line, to the committed file for all four levels that ran
(``impairment_slice``, ``release_scheduler``, ``impairment_slice_eco``,
``impairment_engine``). The README's other figures, read from this run's
reports and logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - README before this run
     - E5
   * - Setup and hold, slice, scheduler, top
     - +22.6/+8.2, +56.5/+9.8, +27.7/+9.4 ps
     - equal
   * - Setup and hold, changed slice
     - +23.7/+8.2 ps
     - equal
   * - Mutants, top's draw
     - 27 of 30, 20 of 20
     - equal (survivors 7, 18, 27)
   * - Mutants, partitions' own draws
     - slice 27 of 30 and 17 of 20 (18 of 20 at 97f94fd), scheduler 26 of
       30 and 19 of 20; changed slice 27 of 30 and 18 of 20
     - slice 27 of 30 and 18 of 20, scheduler 26 of 30 and 19 of 20,
       changed slice 27 of 30 and 18 of 20
   * - Flat timing, before and after the late change
     - +21.1/+10.1 ps, across edges +37.3/+30.6 and +38.0/+29.8 ps
     - equal
   * - Static IR, slice, scheduler, top (command), top and engine (spread)
     - 0.37%, 0.34%, 8.10%/7.28%, 1.79%/1.77%, 2.14%
     - 0.375%, 0.335%, 8.1004%/7.282%, 1.787%/1.765%, 2.139%
   * - Power, slice, scheduler, engine
     - 63.4, 57.9, 320.2 mW
     - equal
   * - DRC windows drawn, slice, scheduler, top
     - 74 of 370, 51 of 252, 603 of 3,015
     - equal, none failing
   * - SLVT share, slice, scheduler, top
     - 20.4%, 7.3%, 12.0%
     - 20.36%, 7.33%, 12.03%
   * - Late change: cells added, resized, moved
     - 181, 2, 0
     - equal
   * - Top on the changed slice
     - SIGNOFF FAIL in L3 (``frozen`` stops; ``ir`` open)
     - not run

The only figure that moves is the slice's own mutant draw in control logic,
18 of 20 where E4 read 17: the bench's seed-write phase, which came after E4
(run M1), catches one more. The README now gives 18 of 20 from this run.

The top's ``frozen`` check after the late change was tried again at this
version of the command (1.6d) with ``--only frozen`` on L3's build, and
stopped as before: "frozen.start is the final layout itself". Its pending
row stands.
