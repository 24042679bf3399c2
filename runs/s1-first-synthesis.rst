S1: first synthesis
===================

Every level was synthesized at the slow corner as soon as its RTL was
complete, with registers kept as written, from the working tree just before
commit aeb6087 (the scheduler's final slot arithmetic came in with that
commit).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells
     - Registers
   * - ``impairment_slice`` at ``STAGE_DEPTH`` 8
     - 22,000
     - 25,653
     - 7,497
   * - ``release_scheduler``
     - 18,000
     - 25,818
     - 4,824
   * - ``impairment_engine``, own logic
     - 10,000
     - 23,713
     - 7,227

The slice was then synthesized at each end of the legal range (later RTL,
commit 8d8f53b's parent):

.. list-table::
   :header-rows: 1

   * - ``STAGE_DEPTH``
     - Cells
   * - 4
     - 24,957
   * - 8
     - 26,795
   * - 16
     - 30,626

Depth 4 is nearest the planned 22,000 cells, so it was the default from
commit 8d8f53b. Clock gating later moved every count down, and run S2 chose
depth 16 on the gated counts. The slice keeps one beat a cycle at every depth, because the staging
FIFO only absorbs the alignment of cell writes to even cycles.

The top's own logic is 2.4 times its estimate. Its four egress paths hold 11
registers of 153 bits each (two stations, the eight-entry FIFO and the credit
path), about 6,700 flops, which the estimate left out, and every data flop has
a synchronous reset. The top's planned size is corrected to about 24,000 cells
in the specification. Nothing was padded or cut to meet an estimate.
