R1: the partitions through routing and a whole sign-off
=======================================================

Both partitions went from their placed databases (run P4) through the clock
tree, global and detailed routing, an ECO stage, fill, final views and GDS,
and then through a whole run of the sign-off command. Figures are the
sign-off command's, on extracted parasitics at every corner with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``impairment_slice``
     - ``release_scheduler``
   * - Setup slack, worst corner (ps)
     - +10.9 (func, SS)
     - +56.5 (func, SS)
   * - Hold slack, worst corner (ps)
     - +7.9 (FF, func and shift)
     - +9.8 (FF, func and shift)
   * - Setup slack in shift (ps)
     - +5,741
     - +5,773
   * - Clock latency, mean at SS (ps)
     - 293
     - 162
   * - Clock skew (ps)
     - 72.7
     - 35.0
   * - Router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0
   * - Static IR drop (limit 1%)
     - 0.32%
     - 0.34%
   * - Power on the workload
     - 62.9 mW (54.1 mW in SRAMs)
     - 57.9 mW (49.3 mW in SRAMs)
   * - Utilization
     - 55%
     - 59%
   * - Coverage, lines and branches
     - 99.6%, 99.3%
     - 98.8%, 98.4%

The scheduler passed every check but three: ``structure`` (34 unread inputs:
the two low address bits and the write data of its read-only registers, now
listed with their reason), ``mutants`` (20 of 30 over its own modules, bar 26)
and ``record``. The slice, before its ECO, failed the same three and two
more::

    electrical  slew/func/SS : 7 pins over; worst rebuffer482/A 0.3274 ns (at most 0.32)
    clocks      port_skew/func/SS/clk : 0.054064 ns (at most 0.04545), 7 of 8584 port registers over
    clocks      slew/func/TT : 64.843 ps (at most 60), 4 of 8607 pins over

The ``scan_en`` tree is held constant in both modes, so repair never saw its
slew. The ECO stage lifts that case analysis for repair, gives the seven late
port registers a leaf buffer of their own fed two levels up, and upsizes the
slow leaf buffer. A partial run of the sign-off command on the final layout
(``clocks``, ``electrical``, ``slack``, ``routing``, ``placement``, ``lvs``,
``equiv``, ``drc``) then passed. A whole run on the final slice layout has not
been made.

Hold at the fast corner is 7.9 ps (slice) against the flow's 10 ps margin;
the top will need that margin back, since flat timing of a partition runs 4
to 6 ps worse than alone. The slice's SRAM clock pins still arrive up to
390 ps at SS, later than its registers; timing passes with it.

This is the sign-off timing of mode ``shift`` at the fast corner that the
design review asks for (DR-10): hold +7.9 ps in the slice and +9.8 ps in the
scheduler, with ``scan_en`` left free in the flow's constraints.

The platform has no GDS of the fakeram macros, so they stay empty black boxes
in the GDS, which the sign-off command's LVS and DRC treat as the kit's.
