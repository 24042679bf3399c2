C2 and F1: the project's own checks on the routed levels
=========================================================

With every level routed (runs R3, R4 and T2, flow at commit aebe96c), the
project's own checks ran on the final databases and netlists. Each was also
seen to fail on its bad input in the same pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Scan shift through every chain
     - ``make scan-shift``
     - slice 2 chains of 4,377 flops, scheduler 2 of 2,783 and 2,783, top 2
       of 3,612 and 3,611 (the partitions' 10 chains are checked at the
       partitions); every chain shifts a walking one through in its traced
       length, no mismatch
   * - Bad scan netlists
     - ``make scan-shift-bad``
     - a cut link and a clock gate held off in shift both fail, on the
       scheduler's routed netlist
   * - Control outputs after reset, four-state RTL
     - ``make reset-x``, ``make reset-x-bad``
     - no control output unknown at any level; an unreset ``BVALID`` and an
       unreset ``rx_tready`` each fail
   * - SLVT share of logic cells
     - ``make vt-share``
     - slice 20.4% of 32,145, scheduler 7.3% of 20,384, top 16.2% of 23,060
   * - Floorplan and scan targets
     - ``make check-floorplan-final``
     - every level passes: utilization, layers, macro orientation, pin
       sides, keep-out, slice stack, chains and clock-gate test enables
   * - Flat timing across both levels (F1)
     - ``make flat-timing``, ``make flat-timing-bad``
     - every mode and corner passes, see below; a SPEF read at a missing
       instance and a level without its SPEF both fail

Flat timing reads each level's routed netlist, links the top, and reads the
flow's extracted SPEF of each level, a partition's at each of its instances.
Each mode and corner has a session of its own, and the SRAMs take the 10%
derates of the partitions' constraints.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Across a partition edge, setup and hold (ps)
   * - func, SS
     - +36.4
     - +21.5
     - +42.4, +59.8
   * - func, TT
     - +150.5
     - +16.5
     - +169.9, +35.1
   * - func, FF
     - +208.7
     - +10.1
     - +232.5, +14.5
   * - shift, SS
     - +7,487
     - +21.5
     - +7,487, +59.8
   * - shift, FF
     - +7,701
     - +10.1
     - +7,701, +14.5

Setup is judged at the slow corner and hold at every corner. 459 drivers had
no parasitics, each on a net without a load. Flat timing takes 31 minutes,
two sessions at a time with up to 6.8 GB each. The four-state reset check
runs on the RTL, not on the routed netlists.
