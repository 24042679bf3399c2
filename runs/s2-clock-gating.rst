S2: synthesis with clock gating
===============================

The netlists of runs S1 to P3 had scan flops but no clock gates apart from the
top's ``cfg_clk`` gate. From commit 73787fa synthesis gates every group of 8 to
32 registers that share an enable with an ICGx2 cell, the reset synchronizers
aside, and the scan stage connects each gate's test enable to ``scan_en``. The
floorplan check fails any gate whose test enable is elsewhere; a known-bad
case (one gate's test enable cut loose) shows it failing::

    FAIL: clock gate clockgate$_1 has its SE on clock_gate_test_enable_loose, not on scan_en

Gating removes most enable multiplexers, so the cell counts fell:

.. list-table::
   :header-rows: 1

   * - Level
     - Without gating
     - With gating
     - Clock gates (placed)
   * - ``impairment_slice`` at ``STAGE_DEPTH`` 4
     - 24,858
     - 16,744
     - 218
   * - ``impairment_slice`` at ``STAGE_DEPTH`` 8
     - 26,795
     - 17,554
     -
   * - ``impairment_slice`` at ``STAGE_DEPTH`` 16
     - 30,626
     - 19,723
     - 279
   * - ``release_scheduler``
     - 22,267
     - 17,337
     - 109
   * - ``impairment_engine``, own logic
     - 23,713
     - 14,768
     - 163

The delivered netlist has clock gates, so ``STAGE_DEPTH`` was chosen again on
the gated counts: 16 is now the legal depth nearest 22,000 cells (commit
90f7f84). The counts at depths 8 and 16 come from synthesis runs outside the
flow's build folder with the same script and constraints.

The placed equivalence proof of the slice passes with the gates proved as
enables. Gates add delay to the clock tree, which placement with ideal clocks
does not see; the clock tree stage has to account for it.
