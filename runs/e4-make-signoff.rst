E4: make signoff from a clean checkout
======================================

This run rebuilt every level from a fresh clone of commit d376931 with an
empty ``build/`` under /var/cache, and ran ``make -j2 THREADS=4
SIGNOFF_THREADS=10 signoff`` to its end: each level to GDS, the sign-off
command's whole run of each level with ``--record``, then flat timing, the
IR sum, the spread IR analysis, scan shift, the reset check, the SLVT share
and the floorplan check, each with its bad case. It started at 07:31 and
ended at 12:10 (4 h 39 min of wall time, at most 25 GB).

Two earlier starts were stopped on purpose. The first, on commit 2bb5485
(run E3), rebuilt every level bit for bit as the layouts of R6, R7 and T3,
and was stopped during the slice's whole run to take in the top's change of
hold repair (record T4). The second, on 0cfaed6, was stopped during the
slice's flow to take in the scheduler's own bench (record M1).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Synthesis and flow of the slice and the scheduler, side by side, to
       GDS and views
     - 4 min 42 s
     - slice +27.4 ps and +10.1 ps, scheduler +50.9 ps and +10.1 ps at the
       flow's extraction
   * - Flow of the top to GDS
     - 5 min 23 s
     - +20.2 ps and +10.1 ps at the flow's extraction
   * - Whole sign-off, slice
     - 25 min 32 s
     - SIGNOFF PASS
   * - Whole sign-off, scheduler
     - 22 min 27 s
     - SIGNOFF PASS
   * - Whole sign-off, top
     - 2 h 44 min
     - SIGNOFF OPEN, on ``ir`` alone
   * - Own checks and their bad cases
     - 57 min
     - all pass but the IR sum; every bad case fails

Verdicts
--------

The last lines of the three whole runs::

    SIGNOFF PASS impairment_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS release_scheduler: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN impairment_engine (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` reads N/A in a clone outside the project's shared folders, which
holds no lock to compare. ``record`` reads N/A because each run wrote its
figures to ``runs/signoff.csv``, which is committed from this run. The top's
``levels`` check passes on both partitions' runs, and its ``goals`` (bench
rate and latency, die area and aspect) pass.

The one open check is the top's static IR, listed in ``signoff/pending`` as
a fault of the command::

    OPEN  ir           0 of 2 items passed, 8822 s
            fail drop/VDD: 8.1004 % (at most 2), 56.7 mV at u_slice_1 (187.9, 165.984)
            fail drop/VSS: 7.282 % (at most 2), 51 mV at u_slice_0 (187.9, 53.664)

Both worst points lie on the slices' centre line, where the command puts
each slice's whole power, as in run E2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Scheduler
     - Top
   * - Setup, worst mode and corner
     - +22.6 ps
     - +56.5 ps
     - +27.7 ps (func, SS)
   * - Hold, worst mode and corner
     - +8.2 ps
     - +9.8 ps
     - +9.4 ps (FF)
   * - Placed cells
     - 32,145
     - 20,384
     - 20,670
   * - Power at the workload, typical corner
     - 63.4 mW
     - 57.9 mW
     - 320.2 mW with the partitions
   * - Static IR, worst rail
     - 0.37%
     - 0.34%
     - 8.10% (see above)
   * - DRC windows drawn
     - 74 of 370
     - 51 of 252
     - 603 of 3,015
   * - Mutants, all and control logic
     - 27 of 30, 17 of 20
     - 26 of 30, 19 of 20
     - 27 of 30, 20 of 20

The partitions' layouts and figures equal those of R6 and R7: the rebuild
is exact, and the same DEF comes out of every run since.

Own checks
----------

Flat timing (run F3) passes in every mode and corner, in six sessions of one
mode and corner each::

    flat_timing impairment_engine func SS: setup 21.1 ps (TNS 0.0, 0) hold 21.5 ps (TNS 0.0, 0), across partitions setup 37.3 ps, hold 89.4 ps PASS
    flat_timing impairment_engine func FF: setup 209.3 ps (TNS 0.0, 0) hold 10.1 ps (TNS 0.0, 0), across partitions setup 226.7 ps, hold 30.6 ps PASS
    flat_timing impairment_engine shift FF: setup 7682.2 ps (TNS 0.0, 0) hold 10.1 ps (TNS 0.0, 0), across partitions setup 7682.2 ps, hold 30.6 ps PASS

Hold across partition edges fell from +39.9 ps (F2) to +30.6 ps, since the
top now pads only its misses.

The spread IR analysis (run I2) reads 1.79% on VDD and 1.77% on VSS for the
top against its 2% share, and 2.14% for the whole engine at worst against
3%. The IR sum fails::

    FAIL: impairment_slice VDD: 8.426% with the top's drop, over 3%
    FAIL: release_scheduler VDD: 8.436% with the top's drop, over 3%

It adds the partitions' own drops to the sign-off command's figure for the
top, which lumps their power at their centre lines. It stays in ``make
signoff`` and is listed in ``signoff/pending`` with the command's fault, and
the spread analysis stands in for it.

Scan shift passes through all 12 chains of the routed netlists (the top's
chains 10 and 11 of 3,612 and 3,611 flops), the four-state reset check
passes at every level, the SLVT share is 20.4%, 7.3% and 12.0%, and the
floorplan check passes at the final stage of every level. Each bad case
fails as it should: flat timing's two SPEF faults, the IR sum's two reports,
the spread analysis's hot partitions, a cut chain link and a gated-off clock
gate in scan, and two outputs left without reset.

Because the IR sum fails, ``make signoff`` ends with exit status 2.


