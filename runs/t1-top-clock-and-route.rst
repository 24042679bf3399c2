T1 and T2: the top's clock trunk, routing and GDS
=================================================

The top was built on the partitions' routed views, one session a corner, and
taken from its placement (run P4) through the clock tree, routing on M2 to
M7, the ECO stage, fill and GDS with every partition's own layout merged in.
Threads were pinned to 8 for the top and 4 for the partitions. Figures in
this record are the flow's own, on its extracted parasitics; the sign-off
command's are in the records that follow.

Clock trunk
-----------

The clock enters at the south edge and runs north in the channel east of the
slices with a station level with each slice's clock pin, and the scheduler's
branch runs east through repeaters. Each partition and the top's own tree
hang on the trunk through a chain of delay buffers, sized in rounds until
the registers of every group meet at the slow corner
(``flow/impairment_engine/clock_trunk.tcl``). The first tries showed three
faults, each fixed at its cause:

1. The port buffers that the flow puts on every port sat 360 um away, east
   of the slices, because the slices reach the die's west edge. An ingress
   input then ran to the buffer and back, and missed setup by 1.2 ns::

       72.8  322.7   92.9 1109.0 v rx3_tdata[25] (in)
            1273.6  414.1 1523.1 v input4070/A (BUFx3_ASAP7_75t_SL)
            1352.5  445.1 2174.1 v u_slice_3/rx_tdata[25] (impairment_slice)
                         -1233.4   slack (VIOLATED)

   Ports that run straight into a partition pin now keep no buffer at the
   top (629 of them); the slice buffers them inside its own edge.

2. With equal means, the ports into the slices were short hold paths and
   missed hold at the fast corner by up to 16 ps, and ``rx_tvalid`` missed
   setup by 21 to 31 ps at global route. The setup miss was fixed in the
   slice's RTL and the hold room in the slice's layout (run R3).

3. With the slices aimed 8 ps ahead of the top's registers (run T1), hold at
   ``u_slice_3/rx_tdata[17]`` was 1.0 ps short at the fast corner after the
   ECO stage: OCV on the two clock paths takes about 15 ps more there than
   inside the slice, and the trunk's wires make slice 3 relatively later at
   the fast corner. Run T2 aims the slices 20 ps ahead.

Arrivals of each group's registers in run T2, at the clock tree stage:

.. list-table::
   :header-rows: 1

   * - Group
     - Delay stages
     - Slow corner (ps)
     - Fast corner (ps)
   * - top's own registers
     - 9
     - 535.8
     - 345.5
   * - ``u_slice_0``
     - 8
     - 523.5
     - 335.4
   * - ``u_slice_1``
     - 5
     - 517.2
     - 333.3
   * - ``u_slice_2``
     - 3
     - 522.0
     - 342.8
   * - ``u_slice_3``
     - 1
     - 522.5
     - 348.2
   * - ``u_scheduler``
     - 10
     - 543.8
     - 355.4

A partition's figure is its clock pin's arrival plus the insertion delay that
its final views report (slice 300 ps, scheduler 150 ps at the slow corner).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (run T2)
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - clock tree and repair
     - +1.8
     - +10.0
     - 298 hold buffers
   * - global route and repair
     - +0.6
     - +10.1
     - 1,716 hold buffers; no overflow after three passes
   * - ECO on the extracted routes
     - +42.3
     - +4.3
     - 1,421 hold buffers; the rest of the hold target is on the
       slices' ingress pins, where the top has no room for a buffer
   * - fill, extracted
     - +42.3
     - +4.1
     - 0 router violations, 0 wiring faults

The top holds 23,060 logic cells (16.2% SLVT) beside its five partitions,
and the die is 61% full with the partitions counted as macros. The merged
GDS holds 284 cells, with the fakeram macros as black boxes as in the
partitions.
