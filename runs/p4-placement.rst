P4: placement with clock gates, spare cells and STAGE_DEPTH 16
==============================================================

Commit 9bf0b55 adds clock gates, spare cells beside the slice's release-slot
logic and a second setup repair after legalization; commit 90f7f84 sets
``STAGE_DEPTH`` to 16.

.. list-table::
   :header-rows: 1

   * - Level
     - P3 worst slack (ps)
     - P4 worst slack (ps)
     - P4 TNS (ps)
     - Utilization
     - SLVT share
   * - ``impairment_slice``
     - +24.0
     - +10.9
     - 0
     - 53%
     - 5.9%
   * - ``release_scheduler``
     - +42.4
     - +57.1
     - 0
     - 50%
     - 5.3%
   * - ``impairment_engine``
     - +4.1
     - +0.3
     - 0
     - 60%
     - 5.0%

With the gates, one trial of the top came out at -46.2 ps (TNS -5,284 ps) on
``tx2_tready`` through four buffers into the egress FIFO's output data. The
first setup repair had put those buffers in, and legalization moved them. A
second repair on the legal placement brought the top back inside the target.

The slice's 62 spare cells (16 NAND2, 16 NOR2, 8 INV, 8 AO22, 4 XOR2, 8 scan
flops and 2 buffers, all RVT, inputs tied low) lie within 12 um of the
centroid of the issue, decision and state registers, at (146.5, 37.5) um.
The spare flops are clocked and sit off the scan chains.

Still open at this stage: clock trees, hold, routing and extraction.
