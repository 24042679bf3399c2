T3: port buffers, a wider die and a grid joined layer by layer
==============================================================

Run E1 left the top with three faults of its floorplan and grid. This run
rebuilt the top from its floorplan on the partitions of runs R6 and R7
(flow at commit b5f7d91 with the M7 offset below, 8 threads). Figures here are the flow's own, on its
extracted parasitics. The sign-off command's are in record E2.

Port buffers
------------

The 620 ingress ports and ``rx<p>_tready`` ran straight into the slices,
which reached the die's west edge, so no row lay within reach of a port
buffer. A first try put the buffers in rows at the west end of the channels
between the slices. The far ports then ran up to 100 um to the channel and
back, and ``rx3_tvalid`` missed setup by 107 ps after the clock tree::

      410.0  982.1 ^ input external delay
       50.9 1033.1 ^ rx3_tvalid (in)
       62.6 1095.7 ^ input4013/Y (BUFx6f_ASAP7_75t_SL)
       21.7 1117.4 ^ u_slice_3/rx_tvalid (impairment_slice)
           -106.7   slack (VIOLATED)

The slices now start 7 um from the west edge, behind a column of rows
3.1 um wide with a tap at each end of every row, and each port buffer is
placed level with its port (``flow/impairment_engine/port_buffers.tcl``).
The keep-out's halo must stay 12 um east of the slices at 60% of the width,
so the die grew from 660 x 440 um to 669 x 446 um (3:2, 2.7% more area), and
the slice stack is centred in the height. The specification's floorplan
section gives the derivation.

Grid
----

The grid joined the top's M5 straps to M8, and the partitions' M6 pins to
M9, by stacked vias, which left 1.6 um pads on M6 and M7 against the deck's
640 nm. The grid now has M6 straps of 288 nm and M7 straps of 544 nm at a
pitch of 10.8 um, and every via joins two neighbouring layers (M1-M2, M2-M5,
M5-M6, M6-M7, M7-M8, M8-M9). The partitions' M6 pins join the M7 straps
above them.

The first floorplan with this grid left two taps north of the keep-out cut
off from VDD: their row's lower rail lay within spacing of the keep-out's
blocked M1 and M2, and the grid left it out. Rows now stop 0.54 um short of
the keep-out's north and south edges.

East edge of the grid
---------------------

The first layout on this grid (M7 straps at an offset of 6.0 um) closed at
+55.1 ps setup and +14.4 ps hold. The spread IR check (``make ir-spread``)
then read 2.15% on VDD and 2.09% on VSS for the top, just over its share,
at the scheduler's SRAM column against the east edge: the last M7 pair ended
at 658.3 um and left the scheduler's last 8.7 um of M6 pins without a strap
above them. With an offset of 0.6 um the last pair lies at 661.0 to 662.7
um, and the layout was rebuilt from its floorplan.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T2 (660 x 440 um)
     - T3 (669 x 446 um)
   * - Setup, flow extraction, SS
     - +42.3 ps
     - +36.3 ps
   * - Hold, flow extraction, FF
     - +4.1 ps
     - +15.3 ps
   * - Router violations
     - none
     - none
   * - Global-route overflow
     - none
     - none
   * - Top's own cells
     - 23,060
     - 24,131
   * - SLVT share
     - 16.2%
     - 14.7%
   * - Hold buffers (tree, global route, ECO)
     - 3,124
     - 4,020

Arrivals at the registers of each group at the clock tree stage, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - top's own registers
     - 529.7
     - 346.2
   * - slice 0
     - 511.4
     - 328.0
   * - slice 1
     - 517.3
     - 334.3
   * - slice 2
     - 519.4
     - 340.7
   * - slice 3
     - 519.9
     - 346.1
   * - scheduler
     - 540.0
     - 352.4

Slice 3 is level with the top's registers at the fast corner, not ahead, but
its ingress paths now pass a port buffer, which gives them the hold room
that they lacked in run E1. The port buffers and the grid need the top's
area only: the partitions are those of runs R6 and R7, and the floorplan
check passes at the final stage with the slices 5.1 um from the core's west
edge.
