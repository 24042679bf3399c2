Reorder delay from the profile
==============================

After sign-off, each flow gets a reorder delay of its own. A reordered packet
takes its extra delay from the profile's 12-bit field at bits 127:116, which
had no function and is now ``reorder_extra``, instead of the port-wide
``REORDER_DELAY`` register. It also skips the order clamp. The slice was
signed off before the change was asked for, so the change is made as an ECO on
the signed-off slice database, in all four instances. The ECO keeps the
slice's outline, pins and macros, moves or resizes at most 5% of its standard
cells, and holds every limit of the frozen design.

The frozen RTL, documents, reference model and testbench stay as they are,
so that make still rebuilds the signed-off database. Every change to them is
a patch in ``eco/`` that make applies to a copy, and the ECO's sign-off runs
on that copy. Note that this change is not the timing ECO stage of the
normal flow, which every level runs after routing.

Behaviour
---------

The release time keeps its steps (interface document, section Release time),
with three changes:

- offset = delay + jitter + (reordered ? ``reorder_extra`` : 0), in slots of
  four cycles. An offset above 500 slots is cut to 500 and counted in
  ``SATURATED_PACKETS``, as before.
- A reordered packet skips the order clamp, so its slot is
  max(A + offset, I + F) even where the flow's last release slot L is later.
- A reordered packet still leaves L as it was. Only packets that are not
  reordered are clamped to L, and only they set it.

Packets of a flow that are not reordered therefore still leave in arrival
order. A reordered packet is not ordered against the rest of its flow, so it
can leave before earlier packets as well as after later ones. A packet is
reordered when dR < ``reorder_prob``, whatever ``reorder_extra`` holds.

.. list-table::
   :header-rows: 1

   * - Sum S = delay + jitter + ``reorder_extra``, of a reordered packet
     - Offset
     - Counted in ``SATURATED_PACKETS``
   * - 0 to 500
     - S
     - no
   * - 501 to 5,117
     - 500
     - yes

Here jitter is the packet's drawn jitter (0 to J). A packet that is not
reordered takes S = delay + jitter, whatever ``reorder_extra`` holds, with the
same cut. A reordered packet with ``reorder_extra`` of 0 gets no extra delay,
but is still reordered: it is counted in ``REORDERED_PACKETS``, skips the
clamp and leaves L alone.

The field is read with the rest of the profile, once, when the packet's first
beat arrives. A profile write while a packet of that flow is in flight follows
the existing rule, so the packet uses the old or the new entry, never a mix.
A duplicated reordered packet leaves twice at the same slot, the copy one
descriptor behind the original, as any duplicate does.

``REORDER_DELAY`` keeps its address, reset value and read-back of bits 8:0,
but has no function. The hardware that holds its write until the packets ahead
of it have taken their draws is unchanged, so the write's ``BVALID`` timing is
the signed-off one.

The far rule and the wheel are unchanged. The offset is still at most 500
slots, so a descriptor lies at most 507 slots past a releaser that keeps up.

RTL patch
---------

The queue entries already store the profile's field (entry bits 126:115 hold
profile bits 127:116, since the ``flag`` bit is dropped at the load). Nothing
used those bits, so synthesis removed the 96 registers that hold them in the
eight entries, and the frozen netlist has 920 queue profile registers
(8 x 115). The patch makes the smallest change that serves:

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``slice_control_queue``
     - A 12-bit draw-side read of the entry's field, beside ``draw_profile``
       and selected by the same draw pointer
   * - ``slice_control``
     - Drives the draw stage's ``reorder_delay`` input with the field cut to
       9 bits (511 when any of bits 11:9 is set). The port register's output
       is left unread.
   * - ``slice_decision_issue``
     - Gates the order clamp's select with "not reordered"
       (``c4_result[14]``). The update of L needs no change, because it
       already keeps L for a reordered packet.
   * - ``slice_decision_draw``, ``slice_regs``
     - Unchanged

The cut is exact. Any field of 512 or more gives an offset of at least 511
slots either way, which the cap cuts to 500 and counts, as it would the full
value.

The other patches follow the same rule. The reference model takes the extra
delay from the profile and leaves the clamp out for a reordered packet. The
testbench's per-flow order check lets a reordered packet leave ahead of
earlier packets, and its ``REORDER_DELAY`` bookkeeping, which only the model
read, drops out. The message model's clamp and order check change the same
way. The interface document and the specification are patched to the rules
above.

Netlist change
--------------

Places are those of the frozen layout (run R6). The profile SRAM stands at
x = 31.1 um and the state SRAM at x = 48.8 um, both at the south edge. The
queue's profile registers lie east of them, from x = 52 to 79 um, and the
draw stage's registers among them. The release-slot logic lies near
x = 130 um, y = 2 to 10 um, and the spare cells stand around (133, 20) um.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Source
     - Placed
   * - Field registers of the eight entries, each on its entry's existing
       clock gate and stitched into the slice's scan chains
     - 96 scan flops
     - new
     - beside the entry's other profile registers
   * - Their D inputs, from profile read data bits 127:116 with the
       synchronous reset of the neighbouring bits
     - 12 AND2, shared by the eight entries
     - new
     - beside the queue
   * - 12-bit 8-to-1 select on the draw pointer
     - about 85
     - new
     - beside the queue
   * - Cut to 9 bits
     - about 10
     - new
     - beside the draw stage
   * - The draw stage's 9 reorder-delay registers
     - none, the inputs of their reset gates rewired (at the first buffer
       after the port's register where that buffer feeds the gate alone)
     - existing
     - in place
   * - Clamp select gated with "not reordered"
     - 1 or 2
     - spares (NOR2, INV)
     - beside the release-slot logic
   * - In all
     - about 210
     -
     -

Spares serve first and new cells only where spares cannot. The spares (16
NAND2, 16 NOR2, 8 INV, 8 AO22, 4 XOR2, 8 SDFH scan flops, 2 BUF) stand about
65 um east of the queue, which is where most of the change lands. Their flops
run on the ungated clock, while the field registers need their entry's gated
clock. The spares therefore serve the clamp gate and any repair near the
release-slot logic, and the registers, the select and the cut are new cells.

The read data nets of profile bits 127:116 already exist, because the
register block reads them for ``PROFILE_CMD``. The new registers are loads on
those nets. The SRAM's read pins need hold margin, so give the new loads the
same hold buffering that the neighbouring profile bits have.

Each entry's 115 profile registers hang on four clock gates of 23 to 31
registers. Twelve more on one gate take it past the 32 that synthesis groups,
so put the new registers on that gate's least loaded leaf buffer, or add a
leaf buffer, and check the clock slew and the hold of the entry's registers
after the repair stage.

Flow
----

The ECO is a set of stage scripts on the signed-off database, and each stage
writes a database of its own. You run them in this order:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - load
     - Read the signed-off slice database of the frozen run
   * - edit
     - Connect spares, add the new cells and nets, rewire the draw stage's
       inputs and the clamp select, and stitch the new flops into the chains
   * - place
     - Legalize the new and resized cells, with every other cell locked and
       the macros fixed
   * - repair
     - Repair setup and hold at the slow and fast corners on the changed
       logic
   * - route
     - Route incrementally (global route, then detailed route of the touched
       nets)
   * - finish
     - Fill, supply connections, then the database, DEF, netlist and SPEF
   * - views
     - LEF, Liberty at each corner (one session a corner) and GDS
   * - top
     - Read the signed-off top database with the changed slice's abstract
       and views, write the top's DEF, netlist, SPEF, abstract and Liberty
       at each corner (one session a corner), stop if the DEF or the netlist
       differs from the signed-off top's, and merge the GDS with the changed
       slice's layout. The slice's LEF is unchanged, because the outline and
       pins are kept.

If detailed routing stops on a pin without access on nets that the edit did
not touch, remove those nets' wires as well and route again.

Sign-off
--------

The ECO has its own sign-off configurations, one for the slice and one for
the top, with the same locked limits as the frozen design. The slice's adds a
``[frozen]`` table whose start is its frozen database, and which keeps the
ports, pins, pin order and outline. Equivalence compares the ECO
netlist with the patched RTL as synthesized, and the RTL check with the
patched RTL. The bench, coverage and mutants run on the patched RTL, model
and testbench.

The slice's configuration has one goal of its own: cells moved plus cells
resized is at most 5% of the slice's placed standard cells in the frozen run.

The top's own layout is unchanged by the late change. Its configuration
names the signed-off top's DEF and netlist, and has no ``[frozen]`` table,
because a start equal to the final layout leaves the sign-off command nothing
to compare, and its ``frozen`` check reads not applicable. The top stage of
``make late-change`` shows the layout unchanged instead: it writes the top's
DEF and netlist again from the signed-off database on the changed slice's
views, and fails unless both equal the signed-off top's byte for byte
(``scripts/same_layout.sh``). ``make late-change-top-bad`` moves one cell of
that DEF by four sites and must see the comparison fail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (run R6)
     - Limit after the ECO
   * - Placed standard cells
     - 32,145
     - none
   * - Cells moved plus resized
     - none
     - at most 1,607
   * - Setup and hold slack
     - +22.6 ps, +8.2 ps
     - no negative slack in any mode or corner
   * - Static IR drop
     - 0.37%
     - at most 1% a rail
   * - SLVT share of logic cells
     - 20.4%
     - at most 35%
   * - Router violations, DRC, LVS
     - none
     - none

The ECO's record gives cells added, removed, moved and resized, nets
rerouted, and these figures before and after.

Tests
-----

The directed cases go into the bench's existing runs as new phases, because
the bench keeps its twelve runs and all of them together must stay under 40
seconds. In run R6 the twelve runs took 6.3 s of RTL simulation. Each case
is checked against the patched reference model, packet by packet, and
asserts that its event happened at least once.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - Reordered packet overtakes its flow
     - With jitter, a reordered packet leaves before an earlier packet of
       its flow, and the packets that are not reordered stay in order
   * - ``reorder_extra`` of 0, 1 and 4,095
     - Offsets of delay + jitter, one slot more, and 500, with
       ``REORDERED_PACKETS`` and ``SATURATED_PACKETS``
   * - The cap
     - Offsets of exactly 500 (not counted) and 501 (cut and counted), and
       fields of 511 and 512 on either side of the cut
   * - ``REORDER_DELAY`` written in traffic
     - Read-back of bits 8:0, no effect on any packet
   * - Profile rewrite in flight
     - A new ``reorder_extra`` written while packets of the flow arrive, each
       packet under the old or the new entry as the rule allows
   * - Reordered duplicate
     - Both copies at one slot, the copy right behind, and later packets of
       the flow free to pass both
