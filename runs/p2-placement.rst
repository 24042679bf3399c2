P2: setup repair and the counter fix
====================================

Commit efbcca3 adds setup repair at the slow corner to the placement stage,
and commit 8d8f53b splits the slice's counters into two 16-bit halves and sets
``STAGE_DEPTH`` to 4. Figures are from commit 7bbf8d5.

.. list-table::
   :header-rows: 1

   * - Level
     - P1 worst slack (ps)
     - P2 worst slack (ps)
     - P2 TNS (ps)
     - SLVT share
   * - ``impairment_slice``
     - -151.5
     - +10.7
     - 0
     - 3.9%
   * - ``release_scheduler``
     - +0.2
     - +42.4
     - 0
     - 5.6%
   * - ``impairment_engine``
     - -147.1
     - -1.1
     - -5.0
     - 6.5%

Repair resized about 15,800 cells of the slice, mostly to a lower threshold,
and the byte count of ``rx_tkeep`` met with 10 ps to spare. Every level was
inside the target of -45 ps. The top's remaining misses were grant station
inputs from the scheduler's view.
