T4: the top's hold repair pads only what misses
===============================================

The routed top of run T3 held 4,020 hold buffers among its 24,131 cells, while
its sign-off hold was +15.0 ps (E2) and flat hold across the partition edges
+39.9 ps (F2). This run traced each hold buffer to the path it pads and
rebuilt the top from its placement with the repair changed (flow at commit
7eb12b2, 4 threads, the same partitions as R6 and R7).

Where the buffers were
----------------------

Each hold buffer was followed from its output to the first register or pin
it reaches in T3's final netlist. Two classes took 90% of them:

.. list-table::
   :header-rows: 1

   * - Path class, by the pin the buffers reach
     - Hold buffers, T3
     - Hold buffers, T4
   * - Scan hops, a flop's QN to the next flop's SI
     - 2,129
     - 396
   * - Egress bus stations (beat stations 1 and 2 of each port)
     - 1,533
     - 22
   * - AXI4-Lite slave and configuration logic
     - 141
     - 111
   * - Egress FIFO storage and read data
     - 109
     - 25
   * - Configuration response stations, from the partitions' outputs
     - 33
     - 6
   * - Chains through more than six cells of logic
     - 75
     - 0
   * - In all
     - 4,020
     - 560

Neither of the two large classes missed hold without its buffers. A scan hop inside an egress
FIFO, at the fast corner, with its one hold buffer::

      300.6 ^ u_egress_1.u_fifo.storage[3][152]$_SDFFE_PP0P_/CLK
       40.4  341.0 v .../QN
       16.3  357.3 v hold10000/Y (BUFx2_ASAP7_75t_R)
             357.4   data arrival time
      334.9 ^ u_egress_1.u_fifo.storage[0][126]$_SDFFE_PP0P_/CLK
             328.7   data required time
              28.7   slack (MET)

Without the buffer the hop has 12.4 ps, above the 10 ps margin. A response
bit from slice 1 into its station carried eight hold buffers (95 ps) and
ended at +124 ps: the
slice's clock pin is reached at 123.8 ps and its view's clock-to-output is
241.6 ps, against 341.8 ps at the station's register, so the path had about
+24 ps with none.

Cause
-----

The clock structure was not the cause. Neighbouring flops of a chain are
clocked up to 34 ps apart, and the partitions' outputs arrive well after the
top's capture edge. The repair itself was. By default it keeps slack in
hand at ends that already meet the hold margin, and pads them too, so the
clock tree, global-route and routed-ECO stages padded 325, 2,381 and 1,292
buffers while finding 1 to 275 ends below the margin. The top's hold repairs
now take the router's option that keeps nothing in hand at such ends
(``HOLD_ARGS`` in the tools' make include, set for the top alone). The
margin stays at 10 ps.

Results
-------

Flow figures, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - T3
     - T4
   * - Setup at SS
     - +36.3 ps
     - +20.2 ps (``u_timebase.high[31]``)
   * - Hold at FF
     - +15.3 ps
     - +10.1 ps (a scan hop in ``u_egress_2``)
   * - Hold buffers
     - 4,020
     - 560
   * - Placed cells
     - 24,131
     - 20,671

Worst hold slack by class at FF on T4's extraction (ends within 40 ps):
scan hops +10.1 ps (6,776 ends), AXI4-Lite inputs +11.0 ps, egress FIFO reads
+15.7 ps, stations +23.3 ps, partition inputs +26.0 ps.

Setup came out 16 ps lower, on the timebase's high half, which the repair
left at +20 ps where T3's had taken it to +36 ps. Nothing else changed in the
layout's inputs, so this is the repair's own path, not a cost of the fewer
buffers.

The sign-off command's whole run of this layout (E4) against that of T3's
(E2):

.. list-table::
   :header-rows: 1

   * - Figure
     - E2 (T3's layout)
     - E4 (T4's layout)
   * - Setup, worst mode and corner
     - +31.8 ps
     - +27.7 ps
   * - Hold, worst mode and corner (FF)
     - +15.0 ps
     - +9.4 ps
   * - Cell area of the top's own cells
     - 4,244.1 um2
     - 3,978.8 um2
   * - Power at the workload, typical corner, partitions included
     - 320.37 mW
     - 320.18 mW

The buffers gave away 265 um2 of cell area and 0.19 mW. The engine's power
is almost all the partitions' (4 x 63.4 mW and 57.9 mW), so the top's own
share of it changes little either way.

The partitions
--------------

The partitions pad the same way: the slice's final netlist has 3,857 hold
buffers on scan hops and 2,071 on other paths that are not SRAM inputs. A
trial with the same option at every level, from the same placements, left
the slice with 5,251 hold buffers instead of 7,657 (setup +19.1 ps, hold
+6.1 ps at the flow's extraction) and the scheduler with 563 instead of
1,008 (+50.9 ps and +10.1 ps). The partitions keep their signed-off layouts
here, because the late change starts from the slice's signed-off database.
The trial is not taken into the flow, and the slice's thinner hold would
need a whole sign-off run before it could be.
