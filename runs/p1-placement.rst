P1: first placement of every level
==================================

The first placement (commit 944026d) repaired only slew, load and fanout
before legalization.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst slack (ps)
     - TNS (ps)
     - Utilization
   * - ``impairment_slice``
     - -151.5
     - -6,209
     - 53.5%
   * - ``release_scheduler``
     - +0.2
     - 0
     - 52.3%
   * - ``impairment_engine``
     - -147.1
     - -17,691
     - 60.7%

Three groups of paths failed::

    Startpoint: rx_tkeep[0] (input port clocked by clk)
    Endpoint: u_ingress.entry_bytes[5][4]$_SDFFE_PP0P_
     410.00  410.00 v input external delay
      39.17  456.95 ^ _32151_/CON (FAx1_ASAP7_75t_SL)
      ...
    -151.51   slack (VIOLATED)

- The slice's byte count of ``rx_tkeep`` is a chain of full adders behind the
  410 ps input budget. Setup repair at placement had not run.
- The slice's 32-bit counters mapped to one ripple chain, reached from the
  partition's reset input (150 ps budget).
- At the top, ``tx<p>_tready`` (410 ps budget) fans out to the 153 bits of
  the egress FIFO's output stage. The top's worst path was the slice's own
  path seen through the slice's timing view.

The next run adds setup repair to the placement stage and splits each counter
into two 16-bit halves (P2).
