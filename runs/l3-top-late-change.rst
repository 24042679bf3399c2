L3: the top on the changed slice
================================

This run built every level again from commit 0699506 in an empty ``build/``,
made the late change, and ran the late change's two sign-off configurations
one after the other: the changed slice (``impairment_slice_eco``) and, for
the first time, the top on the changed slice (``impairment_engine_eco``).
The scheduler's whole run came first, since the top's ``levels`` check reads
its report. Flat timing with the changed slice, the spread IR analysis, the
late change's proofs, scan shift, floorplan and reset checks, and ``make
views-eco`` ran on the same build. Commit 16ca594, on which the hand-off and
picture steps ran, changes only ``make signoff``'s script.

.. image:: ../doc/images/impairment_slice_eco.png
   :width: 720
   :alt: Changed slice, with a dot on each of the 189 cells that the edit,
         the repair and the router added, beside the draw stage east of the
         profile SRAM

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Every level to GDS and views (``make -j2 THREADS=4``)
     - 8 min 6 s
     - at the flow's extraction, slice +27.4 ps and +10.1 ps, scheduler
       +51.0 ps and +10.0 ps, top +20.2 ps and +10.1 ps
   * - ``make late-change``, beside the scheduler's run
     - 4 min 30 s
     - the same edit as L1: 181 added, 2 resized, none moved; the top's DEF
       and netlist equal to the signed-off top's
   * - Whole run, ``release_scheduler`` (``-j 10``)
     - 10 min 51 s
     - SIGNOFF PASS
   * - Whole run, ``impairment_slice_eco`` (``-j 10 --record``)
     - 20 min 49 s
     - SIGNOFF PASS
   * - Whole run, ``impairment_engine_eco`` (``-j 10 --record``)
     - 2 h 35 min 39 s
     - SIGNOFF FAIL: ``frozen`` stops with an error, ``ir`` open
   * - ``make late-change-checks``, ``make flat-timing-eco``, ``make
       ir-spread-eco``, ``make views-eco``
     - 4 min 25 s, 31 min 42 s, 40 s, 30 s
     - all pass; the hand-off set notes the top's FAIL

A first start of the changed slice's run failed on ``design`` in 0 s: the
patched copy of the sources was still being written by the late change's
checks, because the runs had been started beside them, outside ``make
signoff``. ``make signoff`` now builds the patched sources first in its lane
of checks, which ends before the late change's runs start (commit 16ca594).
The top's run that had followed it was stopped, and the failed run's recorded
figures were taken out of ``runs/signoff.csv`` before the run above wrote
them again.

The top on the changed slice
----------------------------

Every check of the top passes but two::

    PASS  mutants      2 of 2 items passed, 723 s
    PASS  lvs          7 of 7 items passed, 2260 s
    PASS  slack        42 of 42 items passed, 4870 s
    PASS  drc          3 of 3 items passed, 4986 s
    OPEN  ir           0 of 2 items passed, 8270 s
            fail drop/VDD: 8.1017 % (at most 2), 56.7 mV at u_slice_1 (187.9, 165.984)
            fail drop/VSS: 7.2833 % (at most 2), 51 mV at u_slice_0 (187.9, 53.664)
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR frozen       0 of 1 items passed, 115 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL impairment_engine_eco (not signed off): 28 passed; failed: frozen; open: ir; not applicable: antenna, rebuilt, faults, record

The ``ir`` check reads what it read in E4 within 0.002 points, at the same
two points on the slices' centre line, where it puts each slice's whole
power. It was tried again at this version of the command (1.6d), and the
fault stands as the pending list gives it.

``frozen`` compares the final layout with its start, the signed-off top's
DEF. The late change leaves the top's own cells, wires and clock tree as they
are, so the two are equal, and the check stops instead of comparing them. A
trial with the configuration's ``def`` set to the late change's own copy of
the top's DEF (``build/eco/impairment_engine/final.def``, written again by
``make late-change`` and equal byte for byte) stopped the same way in 137 s,
so the check goes by content and cannot judge an unchanged layout. That
trial's configuration was not kept. The item is listed in ``signoff/pending``
as a fault of the command. ``make late-change`` stands in: its top stage
writes the top's DEF and netlist again from the signed-off database with the
changed slice's abstract and views, and fails if either differs from the
signed-off top's (both equal here; the comparison was seen to fail once on
a copy of the netlist with one net renamed). With the pending row, ``--only
frozen`` reads::

    OPEN  frozen       0 of 1 items passed, 137 s
    SIGNOFF PARTIAL impairment_engine_eco (not signed off): 0 passed; open: frozen; not run: lock, design, ...

A whole run with that row would read SIGNOFF OPEN, on ``frozen`` and ``ir``.
It was not made, because it takes another two and a half hours.

Before and after
----------------

The top's figures come from E4's whole run and this run's. Slice figures
come from this run's ``impairment_slice_eco``, which equals L2 in every
figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed off (E4)
     - After the late change (L3)
   * - Verdict, top
     - SIGNOFF OPEN, on ``ir``
     - SIGNOFF FAIL, on ``frozen`` (fault of the command), ``ir`` open
   * - Setup at sign-off, top (func, SS)
     - +27.7 ps
     - +27.7 ps
   * - Hold at sign-off, top (FF, func and shift)
     - +9.4 ps
     - +9.4 ps
   * - Setup and hold at sign-off, slice
     - +22.6 ps, +8.2 ps
     - +23.7 ps, +8.2 ps
   * - Flat timing, setup (func, SS) and hold (FF)
     - +21.1 ps, +10.1 ps
     - +21.1 ps, +10.1 ps
   * - Flat timing across partition edges, setup and hold
     - +37.3 ps, +30.6 ps
     - +38.0 ps, +29.8 ps
   * - Cells added, moved and resized in the top's own layout
     -
     - 0, 0, 0 (DEF and netlist equal)
   * - Cells added, removed, moved and resized in each slice
     -
     - 181, 0, 0, 2 (goal at most 1,607 moved plus resized)
   * - Placed cells, engine
     - 169,634
     - 170,358
   * - Wire, top's own
     - 445,303 um
     - 445,303 um
   * - Wire, each slice
     - 543,842 um
     - 546,925 um (143 nets rerouted, 183 new)
   * - Power at the workload, typical corner
     - slice 63.40 mW, engine 320.18 mW
     - slice 63.41 mW, engine 320.22 mW
   * - Static IR, the command's check at the top
     - 8.10% (VDD), 7.28% (VSS)
     - 8.10% (VDD), 7.28% (VSS)
   * - Static IR, spread analysis of the top
     - 1.79% (VDD), 1.77% (VSS)
     - 1.79% (VDD), 1.77% (VSS)
   * - Static IR, whole engine
     - 2.14%
     - 2.14%
   * - Static IR, slice
     - 0.37%
     - 0.37%
   * - Top's mutant draw, all and control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20, on the patched copy
   * - DRC windows drawn at the top, violations; LVS
     - 603 of 3,015, none; pass
     - 603 of 3,015, none; pass

The top's draw on the patched copy leaves the survivors that the base draw
leaves (7, the aging sweep's return flag; 18, the timebase's middle carry;
27, a wheel pad bit), each listed in the README.

Own checks on this build
------------------------

Flat timing with the changed slice in all four places passes in every mode
and corner::

    flat_timing impairment_engine func SS: setup 21.1 ps (TNS 0.0, 0) hold 21.5 ps (TNS 0.0, 0), across partitions setup 38.0 ps, hold 89.4 ps PASS
    flat_timing impairment_engine func FF: setup 208.4 ps (TNS 0.0, 0) hold 10.1 ps (TNS 0.0, 0), across partitions setup 225.8 ps, hold 29.8 ps PASS
    flat_timing impairment_engine shift FF: setup 7681.3 ps (TNS 0.0, 0) hold 10.1 ps (TNS 0.0, 0), across partitions setup 7681.3 ps, hold 29.8 ps PASS

The spread IR analysis with the changed slice's power (``make
ir-spread-eco``)::

    impairment_engine    VDD     1.787   12.51     2.00  u_slice_0_tile_19_01 (217.600, 21.648)
    impairment_engine    VSS     1.765   12.35     2.00  u_scheduler_tile_12_11 (662.140, 259.056)
    ir_sum: worst rail 2.139% of the supply, within 3%

The changed slice's netlist is proven equal to the patched RTL, scan shift
passes through both of its chains (4,468 and 4,382 flops), the floorplan
check passes, and the four-state reset check passes on the patched RTL of the
slice and of the top (``make late-change-checks``). The bad cases of these
checks were not run again in this run.

The sign-off command's deck runs on a sample of windows. A second sample of
74 of the changed slice's 370 windows (``--only drc --seed 2``, in its own
output folder, 12 min 21 s) passes too, and so does a second sample of 603
of the top's 3,015 windows on the changed slice (1 h 15 min 46 s)::

    PASS  drc          3 of 3 items passed, 738 s
            note: the deck ran on 74 of the die's 370 windows; --seed draws others
    PASS  drc          3 of 3 items passed, 4535 s
            note: the deck ran on 603 of the die's 3015 windows; --seed draws others

``make views-eco`` wrote 40 files (1.5 GB) to ``build/handoff/eco/``. Its
manifest gives the slice and the scheduler PASS and the top FAIL, with
``frozen`` and ``ir``.

Not run
-------

The whole runs of the base slice and the base top, so ``make views`` (the
signed-off set, which needs their reports) was not run on this build. A whole
run of the top on the changed slice with the pending row for ``frozen``. The
release run: one ``make signoff`` from a clean checkout runs five whole runs
one at a time, and at the wall times of E4 and this run (slice 26 min,
scheduler 11, top 2 h 44, changed slice 21, top on it 2 h 36, with the flows,
the late change and the checks that read the runs' reports about 33 more)
it takes about 6 h 50 min.
