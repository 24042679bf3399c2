F1: four RTL faults and two faults of the hand-off views
========================================================

Six faults were found in release 1.0 (commit e8f1bb3 with its records up to
5c97438): four in the RTL and two in the views that chip integration
receives. All six were repaired in one change (commits ee256bf to dc6c5d5),
and every level was laid out again and signed off in run E10. This record
gives each fault's cause, its repair and the test of the project's own that
fails on the design as delivered and passes after the repair. The bench
figures come from the simulator on the RTL, one bench run at a time
(``tb/bench.f`` with ``+test=NAME``), on a clone of 5c97438 and on the
repaired tree.

Dropped packets held up the issue
---------------------------------

The issue started a packet that might be lost only while its two-entry
discard queue had a free place, and the discard path freed one dropped packet
at a time. Behind a dropped packet of many cells the queue stayed full for the
whole walk, and every later packet of the port waited with it.

The discard path now holds the packet that it walks and the next one in
registers, and chains every further drop behind them by writing the drop's
first cell and length into bank 0 of the first cell of the drop before it.
That cell is dropped data, so the write disturbs nothing, and it is read back
in the cycle that frees it. Records and walks share the odd cycles that the
reader leaves free, so the walk still frees one cell every two cycles while
the port sends nothing. A first version lost two cycles at each chained
one-cell packet, because the record read back went through the next-packet
register, and a record that arrives while nothing is walked now starts at
once. The issue's discard queue grew from two places to four: with packets
issued every four cycles, two places hold the packets in the issue pipeline,
and the queue still ran dry when the reader took the odd cycle in which a
record would have been written (``rx_tready`` fell for 21 cycles in the
first version of the case below).

New bench run ``dropped`` (behind ``limits`` in the sign-off's list):

.. list-table::
   :header-rows: 1

   * - Case
     - Delivered design
     - Repaired
   * - 16,000-byte lost packet, three lost empty packets, then a 58-byte
       packet (first beat due by timebase 1700)
     - left at 2165
     - left at 1693
   * - Lost 16,383-byte packet or dropped oversize packet (16,384, 18,384 and
       20,384 bytes), then 300 packets of 64 bytes, one in eight lossless
     - lossless packets 401 to 409 cycles late, ``rx_tready`` low for 496 to
       499 cycles
     - every lossless packet within 13 cycles of its slot, ``rx_tready``
       never low
   * - 24,000 beats of lost packets of 65 to 16,383 bytes back to back
     - ``rx_tready`` low for 913 cycles
     - never low; ``FREE_CELLS`` reads 512 afterwards
   * - Gilbert-Elliott loss bursts at mixed sizes beside a lossless flow
     - three lossless packets 17 to 81 cycles late
     - none late, 9 cycles at most

The same run with the slices' ``STAGE_DEPTH`` at 4, set by a defparam in a
scratch file outside the repository, passed on the repaired design and
failed on the delivered one. The project's own files cannot set the depth of
the slices inside the top, so that run is not part of the bench.

Ordered writes waited for tx
----------------------------

A write to ``SEED0`` to ``SEED2`` or ``REORDER_DELAY`` is held until every
packet whose last beat moved before it has taken its draws. A draw waited for
the packet's done record, which waits for free cells, and cells come back
only as the port sends, so with tx held the write was never answered and the
slave, which serves one access at a time, stopped all register access.

Draws no longer wait for the cells. Whether a packet is oversize is decided
at ``rx`` with the writer's rule, and a packet draws once its profile is read
and its last beat has moved. The issue now also waits for the done record,
since a draw can now end before it. A directed sweep of 50 packets of 1 to
1,100 beats found no difference between the new flag and the writer's.

New bench run ``held_write`` (behind ``backpressure``): with tx held and
``rx_tready`` low for 500 cycles, a ``SEED0`` write and a ``REORDER_DELAY``
write were not answered in 200 cycles on the delivered design, nor an
``ENGINE_ID`` read behind them or after a ``cfg_rst_n`` pulse. After the
repair each write is answered 9 or 10 cycles after ``AWVALID``, which the
interface document now gives with a bound of 18. The run also makes 24
ordered writes while short packets arrive and checks the read-back generators
against the new seed. That part was added after the mutant check of the
repaired top left one survivor: with ``!request_ordered`` stuck at 1 in
``plain_apply``, a write that arrives with a draw due is answered and dropped.
On a copy of the RTL with that change, 12 seed and 3 ``REORDER_DELAY``
read-backs miss.

The late change keeps the hold for ``REORDER_DELAY`` writes, though the
register has no function there. The hold is now bounded in the same way.

The slave took transfers whose valids were low
----------------------------------------------

The slave took a write at the ``cfg_clk`` edge after it raised ``AWREADY``
and ``WREADY`` without looking at the valids, and a read likewise after
``ARREADY``. It now takes a write only where ``AWVALID``, ``AWREADY``,
``WVALID`` and ``WREADY`` are all high, and a read only where ``ARVALID`` and
``ARREADY`` are.

New bench run ``cfg_reset_valids`` (behind ``cfg_reset``): 16 attempts of a
write or read with ``cfg_rst_n`` asserted 0 to 1.3 ns after the edge that
raised READY and the lines changed to a stray address. On the delivered
design slice 1's ``REORDER_DELAY`` took the stray value in 4 of 4 attempts,
and DECERR came back for 8 of 8 transfers that never took place. After the
repair no response comes and every register keeps its value.

READY stayed high into a core reset
-----------------------------------

The slave decided READY at ``cfg_clk`` edges from the core reset's
distribution register, which can fall at a ``clk`` edge between two
``cfg_clk`` edges. READY is now raised only while the stage before that
register is also high, so READY is low from the edge at which the reset takes
effect. Where that edge is itself a ``cfg_clk`` edge, a handshake can still
complete at it, and is answered SLVERR as an access in flight, which the
interface document states.

New bench run ``core_reset_ready`` (behind ``core_reset``): ``rst_n`` swept
from 4 cycles before to 4 after the offer in both ``cfg_clk`` phases. On the
delivered design READY was high one edge into the reset and the write was
taken inside it in the two phases where the reset takes effect between
``cfg_clk`` edges. After the repair none is taken inside the reset, and the
write is taken with OKAY once READY rises again.

The engine's views counted a driver on every input
--------------------------------------------------

The engine's ``func.sdc`` and ``shift.sdc`` set ``BUFx2_ASAP7_75t_R`` as the
driver of every input without the guard that the partitions' SDCs have, so
the sessions that write the engine's timing views kept it. The guard is now
in both. The views' sessions report the top registers' mean clock arrival
(from the ``clk`` pin) 8.4 ps earlier at the slow corner and 3.9 ps earlier
at the fast one on the same database. The written ``.lib`` files came out
byte for byte the same with and without the guard, because the writer builds
its arcs from input slew tables, so the cost that was feared in the arcs is
not there in these views.

``make check-view-constraints`` reads each level's SDC as the views'
sessions do and fails if any input keeps a driving cell there, and also if
it sees no driving cell with the flow's setting. On the delivered engine SDC
it fails with 717 driving cells; after the repair it reads 0 at every level
(246, 256 and 717 with the flow's setting). ``make
check-view-constraints-bad`` runs it on a small SDC without the guard.

The engine's abstract closed the keep-out
-----------------------------------------

``write_abstract_lef -bloat_occupied_layers`` writes one obstruction over the
whole outline on each used layer, so the engine's abstract obstructed the
process monitor's square on every layer. The abstract step now cuts each
obstruction below M7 around the square, after checking that the layout's
placement and routing blockages cover it. ``make check-abstract`` reads the
engine's abstract of both hand-off sets and fails if a shape below M7 enters
the square or if any metal from M1 to M9 leaves the rest of the outline open.
An abstract written the old way fails it on the six implant layers and M1 to
M6, and ``make check-abstract-bad`` runs it on a small hand-written abstract.

The late change on the new slice
--------------------------------

The netlist edit of the late change finds its cut points by structure, and
two of them had moved on the new slice's netlist. A hold buffer now sits
between the ``REORDER_DELAY`` register's bit 4 and the draw stage's reset
gate, and bit 0 of the release-slot clamp is an OR-AND of the two flops'
``QN`` where it was an AND-OR. The edit follows buffers back to the register
and finds the clamp's select in either form. A first version fed the buffer
after the register, which also drives the buffer to the next scan flop, and
cut scan chain 1 after 1,488 flops; the late change's floorplan and
scan-shift checks failed. The edit now feeds only buffers that serve the
draw stage alone. On the new slice it adds 179 cells and moves or resizes
none, and its equivalence proof, scan shift, floorplan and reset checks pass.

Port skew on the new slice
--------------------------

The first release run of the repaired design (E10's first start, stopped) read
SIGNOFF FAIL at the slice on ``clocks`` alone::

    fail port_skew/func/SS/clk: 0.11666 ns (at most 0.04545), u_egress.cell_data_0[0]$_SDFFE_PP0P_/CLK at 0.4327, mean 0.316; 31 of 8858 port registers over

The 31 registers are one clock gate's: ``cell_data_0`` bits 0 to 22 of the
egress and the 8 bits of ``flow[0]``, which lie 160 um apart. The tree gave
the gate a subtree of a BUFx12 and five BUFx4 leaves. The routed ECO stage
moved the far leaf's 8 registers to a buffer of their own fed from the gate's
output, which loaded the gate with 100 um of wire and left all 31 late.

.. list-table::
   :header-rows: 1

   * - Routed ECO stage
     - Latest register after the mean (slow corner, flow's extraction)
     - Sign-off ``clocks``
   * - As in release 1.0: far registers to a buffer of their own
     - 118.4 ps (31 registers over 45 ps)
     - FAIL, port skew 116.7 ps
   * - Gate fed from higher up the shared tree
     - 51.5 ps, then 60.4 ps after a second round (503 over)
     - not run
   * - Gate drives its leaves, ICGx5, leaves sized up
     - 56.9 ps, then 53.0 ps (9 over)
     - not run
   * - The same, far leaf next to the gate
     - 38.6 ps
     - FAIL, clock slew 94.4 ps at the far registers (TT)
   * - The same, far leaf halfway to the gate
     - 37.8 ps
     - PASS (with ``slack``, ``electrical``, ``routing``, ``placement``)

Feeding the gate from higher up changes a net of the shared tree, which the
router then lays out afresh, and that moved other gates' registers later. The
last form changes only the gate's own nets and is the one kept in
``flow/eco.tcl``. The slice's and the changed slice's figures moved by more
than the sign-off's 2% (cells 19,872 against 19,336), so their runs at the
release bars failed ``record`` too; both were run with ``--record`` on the
new layouts before the release run, and ``runs/signoff.csv`` carries those
figures.

Not covered
-----------

- A trial of the ``held_write`` sweep of ordered writes on all four ports,
  with its flows duplicating packets, failed on port 0: short packets back to
  back with copies gave the scheduler more than one descriptor a slot, two
  descriptors waited in its input FIFO past the lead and were counted in
  ``LATE_DESCRIPTORS``, and a late copy left a slot after its original. The
  specification limits packets under 64 bytes to one every four cycles, and
  says that late descriptors never happen in normal traffic. The sweep now
  takes the duplicate draw without duplicating, and the behaviour is listed
  as open.

- The ordered-write bound of 18 cycles rests on the RTL's queue depth. The
  bench saw at most one packet waiting for its draws when a write arrived.
- No ECO scripts or metal changes were written for these repairs: every
  level was laid out again from its RTL, so none is left to keep.
