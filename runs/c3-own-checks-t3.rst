C3, F2 and I1: the project's own checks on the layouts of run T3
================================================================

The project's own checks ran again on the routed layouts of runs R6, R7 and
T3 (commit 1c29f12). Each one's bad case was run too, and each failed as it
should.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Scan shift through every chain
     - ``make scan-shift``
     - 12 chains pass at every level (slice 2, scheduler 2, top 10 through
       the partitions' netlists and its own 2)
   * - SLVT share
     - ``make vt-share``
     - slice 20.4%, scheduler 7.3%, top 14.7% (limit 35%)
   * - Floorplan check at the final stage
     - ``make check-floorplan-final``
     - every level passes; the slices now stand 5.1 um from the core's west
       edge, behind the port-buffer column that the outline provides for
   * - Flat timing across both levels (F2)
     - ``make flat-timing``
     - every mode and corner passes
   * - Whole-engine static IR with spread partitions (I1)
     - ``make ir-spread``
     - top 1.79% on VDD and 1.77% on VSS (share 2%); with each partition's
       own drop, 2.14% at worst (limit 3%)

The four-state reset check runs on the RTL, which has not changed since run
C2, so it was not run again.

Flat timing (F2)
----------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Setup across partition edges
     - Hold across partition edges
   * - func, SS
     - +22.3 ps
     - +21.5 ps
     - +37.6 ps
     - +88.5 ps
   * - func, TT
     - +140.7 ps
     - +16.5 ps
     - +160.3 ps
     - +57.7 ps
   * - func, FF
     - +201.5 ps
     - +10.1 ps
     - +226.0 ps
     - +39.9 ps
   * - shift, FF
     - +7,694.6 ps
     - +10.1 ps
     - +7,694.6 ps
     - +39.9 ps

The worst setup and hold lie inside the slice, as in its own sign-off
(+22.6 ps and +8.2 ps). Across the partition edges, hold at the fast corner
rose from +14.5 ps (run F1) to +39.9 ps, since every ingress port now passes
a port buffer.

Spread IR (I1)
--------------

The sign-off command's IR check takes a partition's whole power at one node
on each of its M6 pins, at the partition's centre line, so a slice's
63.4 mW reaches the top's grid at 18 points on one vertical line (record
E2). ``scripts/ir_spread.tcl`` replaces each partition of the routed top by
tiles of 10.8 um, whose supply pins are the pieces of the partition's M6
pins in that tile, and gives each tile the power that the partition's own
sign-off run puts on the cells and SRAMs in it (the totals match the
partitions' power figures). The top's own cells take their power from the
top's sign-off run (E2), and the feed points are the bumps of
``signoff/impairment_engine.bumps.toml``. Layer resistances come from the
platform's RC settings, and for M8 and M9 from its extraction rules.

::

    level                rail   drop %      mV  share %  worst at
    impairment_engine    VDD     1.787   12.51     2.00  u_slice_0_tile_19_01 (217.600, 21.648)
    impairment_engine    VSS     1.765   12.35     2.00  u_scheduler_tile_12_11 (662.140, 259.056)

    partition            rail    top %    own %  total %  limit %  verdict
    impairment_slice     VDD     1.787    0.326    2.113     3.00  pass
    impairment_slice     VSS     1.765    0.375    2.139     3.00  pass
    release_scheduler    VDD     1.787    0.335    2.122     3.00  pass
    release_scheduler    VSS     1.765    0.328    2.093     3.00  pass
    ir_sum: worst rail 2.139% of the supply, within 3%

The first T3 layout read 2.15% on VDD here, at the scheduler's east end,
which moved the top's M7 straps (record T3). With the sign-off command's
0.401 ohm a square on M8 and M9 in place of the extraction rules' values, the
top's drop on that first layout read 0.15 points more; that setting was not
run on the final layout.
