P3: placement after the cell-register fix
=========================================

Every level was synthesized and placed again at commit d08f12f.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst slack (ps)
     - TNS (ps)
     - Area (um2)
     - Utilization
     - Placed cells
     - SLVT share
   * - ``impairment_slice``
     - +24.0
     - 0
     - 18,417
     - 52%
     - 33,622
     - 4.1%
   * - ``release_scheduler``
     - +42.4
     - 0
     - 12,385
     - 52%
     - 28,220
     - 5.6%
   * - ``impairment_engine``
     - +4.1
     - 0
     - 173,653
     - 61%
     - 38,116
     - 9.8%

Placed cells include the well taps. The slice's worst path is still the byte
count of ``rx_tkeep``, and the top's is a grant station input from the
scheduler's view::

    Startpoint: u_scheduler (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_port[1].u_grant_station.data_out[20]$_SDFF_PP0_
    worst slack max 4.06

These figures are with ideal clocks and wires estimated from placement, and
at the slow corner only. Hold, clock trees, routing and extraction come with
the first full pass.
