Queenstown-NIE specification
============================

Queenstown-NIE is a four-port 100GbE network impairment engine in ASAP7 at
1.1 GHz. Behind an upstream DRAM delay line that adds the base WAN delay, it
adds per-flow fine delay, jitter, Gilbert-Elliott loss, duplication and
reordering. What you see at its ports and registers is in the interface
document. This document gives the design behind it: levels, clocks, buses,
memories, pipelines and floorplan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - top
     - ``impairment_engine``
     - 1
     - 10,000 own (corrected at the first synthesis)
     - none
   * - slice
     - ``impairment_slice``
     - ``u_slice_0`` to ``u_slice_3``
     - 22,000
     - 9 x ``fakeram_256x128``, 3 x ``fakeram7_256x32``
   * - scheduler
     - ``release_scheduler``
     - ``u_scheduler``
     - 18,000
     - 12 x ``fakeram_256x64``

Each macro sits behind a wrapper (``sram_256x128``, ``sram_256x64``,
``sram_256x32``) with ports ``clk``, ``ce``, ``we``, ``addr[7:0]``,
``wdata``, ``rdata``. The project's own simulation model of each macro
(``rtl/models/``) overwrites the word on a write, returns the old word on a
read during a write one cycle after the access, and returns X in any cycle
after one with ``ce_in`` low. Read data must be used or captured in the cycle
after the read. Clock gates sit behind ``clock_gate`` (ICGx1 with ``SE`` tied
to ``scan_en``) and reset synchronizers behind ``reset_sync``.

Clocks and resets
-----------------

``clk`` has a period of 0.909 ns in mode ``func`` and 10 ns in mode ``shift``.
``cfg_clk`` is made in the top by a ``clock_gate`` on ``clk`` whose enable is
``cfg_phase`` and whose test enable is ``scan_en``.

Each reset passes through ``reset_sync`` (two flops with asynchronous clear,
off the scan chains, bypassed by ``test_mode``), then through two plain flops on
the same clock, so that assertion is synchronous too. The core reset then
passes one distribution register for each partition and one for the top's own
logic, so every level leaves reset in the same cycle. Every other flop has a
synchronous reset, taken from these registers only.

The clock enters at the south edge, 6 um east of the slices, and runs north
as a trunk in the channel east of the slices, with a BUFx12 station level
with each slice's clock pin (the middle of its east edge). The scheduler's
branch leaves the station south of its pin and runs east through repeaters
every 50 um. The top's own tree, built by the tree builder from the top's
registers and clock gates alone, hangs on the trunk's root. Each partition
and the top's tree are fed through a chain of delay buffers, sized by
``flow/impairment_engine/clock_trunk.tcl`` so that the registers inside each
partition (its clock pin's arrival plus the insertion delay that its timing
views report, 300 ps for a slice and 150 ps for the scheduler at the slow
corner) and the top's own registers see the clock together at the slow
corner. The slices are aimed 20 ps ahead of the top, because their ingress
ports are short hold paths, OCV costs them about 15 ps more at the top than
inside the slice at the fast corner, and the wires of the trunk make the far
slices relatively later there. The total insertion is about 530 ps at
the slow corner, so 5% OCV on two such paths costs a boundary path about
50 ps, which the partition budgets leave room for.

Every partition and the top keep a timebase counter that is 0 in the first
cycle in which their ``rst_n`` input is high, so all counters agree. The slot
is the counter without its two low bits (31 bits kept). Phase
``counter[1:0]`` = p is port p's turn in the scheduler.

Partition ports
---------------

``impairment_slice``
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock, synchronous reset (active low)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains (outputs tied low until stitching)
   * - ``rx_tvalid``, ``rx_tready``, ``rx_tdata``, ``rx_tkeep``, ``rx_tlast``, ``rx_tid``
     - in/out
     - 1, 1, 128, 16, 1, 8
     - Ingress, straight from the top's ``rx<p>`` port
   * - ``eg_valid``, ``eg_data``, ``eg_keep``, ``eg_last``, ``eg_id``
     - out
     - 1, 128, 16, 1, 8
     - Egress beats to the top's egress FIFO, one a cycle at most
   * - ``eg_credit``
     - in
     - 1
     - One egress FIFO entry freed. The slice starts with 8 credits
   * - ``desc_valid``, ``desc_slot``, ``desc_cell``, ``desc_length``, ``desc_flow``, ``desc_free``
     - out
     - 1, 16, 9, 14, 8, 1
     - Descriptor: release slot bits 15:0, first cell, length in bytes, flow,
       free flag
   * - ``desc_fifo_credit``
     - in
     - 1
     - One entry of the scheduler's input FIFO freed. The slice starts with 8
   * - ``desc_entry_credit``
     - in
     - 1
     - One descriptor entry of the port freed. The slice starts with 512
   * - ``grant_valid``, ``grant_cell``, ``grant_length``, ``grant_flow``, ``grant_free``
     - in
     - 1, 9, 14, 8, 1
     - Grant: the packet to send now
   * - ``grant_credit``
     - out
     - 1
     - One entry of the slice's grant FIFO freed. The scheduler starts with 4
   * - ``cfg_req_valid``, ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_wdata``, ``cfg_req_tag``
     - in
     - 1, 1, 12, 32, 4
     - Configuration request: a one-cycle pulse, byte offset in the block
   * - ``cfg_rsp_valid``, ``cfg_rsp_tag``, ``cfg_rsp_rdata``
     - out
     - 1, 4, 32
     - Configuration response: a one-cycle pulse with the request's tag

A slice sends a descriptor only while it holds both a FIFO credit and an
entry credit (two of each for a duplicate), and each ``*_valid`` is a single
cycle pulse: there is no ready signal on these buses. A credit is a one-cycle
pulse on its credit wire.

``release_scheduler``
~~~~~~~~~~~~~~~~~~~~~

The same buses for the four ports, packed with port p in bits
``[W*(p+1)-1:W*p]``: ``desc_valid[3:0]``, ``desc_slot[63:0]``,
``desc_cell[35:0]``, ``desc_length[55:0]``, ``desc_flow[31:0]``,
``desc_free[3:0]``, ``desc_fifo_credit[3:0]`` (out), ``desc_entry_credit[3:0]``
(out), ``grant_valid[3:0]``, ``grant_cell[35:0]``, ``grant_length[55:0]``,
``grant_flow[31:0]``, ``grant_free[3:0]``, ``grant_credit[3:0]`` (in), plus
``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[1:0]``,
``scan_out[1:0]`` and one configuration bus as on the slice.

Configuration bus
-----------------

The top holds at most one request outstanding to each partition, and a
partition answers every request exactly once, after any number of cycles. The
tag lets the top drop a response that belongs to an access that a reset has
ended. A read returns ``cfg_rsp_rdata``, and a write returns a response with
``cfg_rsp_rdata`` of 0.

Stations and credits
--------------------

.. list-table::
   :header-rows: 1

   * - Bus
     - Stations in the top, each way
     - Credits
   * - descriptor, slice to scheduler
     - 1 (credits back: 1)
     - 8 FIFO entries, 512 descriptor entries
   * - grant, scheduler to slice
     - 1 (credits back: 1)
     - 4 grant FIFO entries
   * - egress, slice to egress FIFO
     - 2 (credits back: 2)
     - 8 egress FIFO entries
   * - configuration
     - 1 each way
     - one request outstanding

Release path budget
-------------------

From the cycle in which the timebase enters a packet's release slot to its
first beat at ``tx<p>_tdata``:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - port turn in the scheduler's slot
     - 0 to 3
   * - grant register in the scheduler
     - 1
   * - grant station in the top
     - 1
   * - grant input register in the slice
     - 1
   * - wait for a read cycle, SRAM read, read register
     - 3
   * - slice egress register
     - 1
   * - egress stations in the top
     - 2
   * - egress FIFO output register
     - 1
   * - total at worst
     - 13, with 3 cycles of margin

The lead F of 6 slots covers the descriptor's way from issue to the wheel: the
slice's descriptor register (1), the station (1), the scheduler's input FIFO
(1), the wait for the port turn (up to 3), the enqueue pipeline (up to 6), and
the releaser's read-ahead of one slot (4): 16 cycles, under 24. The budget
starts in the first cycle of the issue slot, so it holds however soon after the
last beat the issue comes.

Scheduler rules
---------------

- One enqueue pipeline and one release pipeline, time-shared over the ports,
  port p in phase p of each slot.
- Each port owns a wheel SRAM (512 slots, two a word, head and tail of each
  slot) and two descriptor SRAMs A and B (256 entries each; descriptor id bit
  8 selects the SRAM).
- Slot lists are first in, first out. Occupancy of every wheel slot is held in
  flops (512 bits a port), cleared by reset and by the releaser. A wheel word
  is only meaningful while its slot's bit is set, so the wheel SRAM needs no
  clearing sweep.
- One free descriptor a port is held in a register. An enqueue takes it, and
  the register is refilled from the same turn's granted descriptor, then from
  the counter of descriptors never used, then by a free-list read. An enqueue
  may use either descriptor SRAM. When the register is empty and the turn has
  no grant, the enqueue waits one turn (4 cycles), which the lead F covers.
- Descriptor slots travel as 16 bits and are extended to 31 bits around the
  scheduler's timebase, so comparisons stay exact however long egress is held,
  as long as a descriptor arrives within 2^15 slots of its slot.
- The releaser grants one descriptor a port a slot, when it holds a grant
  credit. When its list is empty it jumps to the next occupied slot that is
  due, found from the occupancy bits, or to the current slot when none is.
- A descriptor whose slot the releaser has already taken joins the next slot
  that the releaser takes (counted as late). A descriptor whose slot lies 512
  or more slots past the releaser waits at the head of the port's input FIFO
  (counted as far) until it is less than 512 slots past.
- A descriptor entry credit returns to the slice when the descriptor is
  granted; a FIFO credit when the enqueue pipeline takes the descriptor.

Slice rules
-----------

- Cells are 64 bytes. A cell id is 9 bits: bit 8 selects bank group (banks 0
  to 3 or 4 to 7) and bits 7:0 the address. Beat k of a cell is in bank k of
  its group. Even cycles (timebase bit 0 = 0) write, odd cycles read.
- The free list is a FIFO of free cell ids, two a word, in one 256x32 SRAM.
  Cells never used are handed out by a counter after reset.
- The cell-link SRAM holds each cell's next cell, two a word (word id[7:0],
  half id[8]), written by read-modify-write.
- The profile SRAM is read once a packet, on its first beat. The state SRAM is
  read, decided on and written back once a packet, at issue, at most once every
  four cycles, with a bypass for a write still in flight.
- Packets that complete wait in a pending-packet queue for their decision and
  for descriptor credits. When the queue is full ``rx_tready`` falls.
- A lost or oversize packet is handed to the discard path at its issue, and
  the issue of later packets does not wait for its cells to be freed. The
  discard path holds the packet that it walks and the next one in registers.
  Every further dropped packet is linked to the one before it by writing its
  first cell and length into bank 0 of the earlier packet's first cell, whose
  data is never read again. The path walks each packet's cell links in the odd
  cycles that the reader leaves free and frees one cell in each, in the order
  of the drops. It can lose one such cycle where it moves on to the next
  dropped packet.
- The grant FIFO holds 4 grants. The reader reads one cell per odd cycle into
  two 512-bit registers used in turn, follows the links, frees cells of a grant
  that carries the free flag, and sends beats under egress credits.
- A background sweep keeps every stored last release slot within 2^16 slots
  behind the timebase, so an idle flow's old slot is never mistaken for a
  pending one across the counter's wrap.
- Spare gates and flops for the late change are placed beside the release-slot
  logic.

Sizes and margins
-----------------

Buffer and descriptors
~~~~~~~~~~~~~~~~~~~~~~

A port holds a packet's cells from its first beat until its last cell is
read, so for an offset of D slots it holds about 4D cycles of traffic. With a
packet every c cycles and n cells a packet, the buffer of 512 cells fills at
D = 512 c / (4 n).

.. list-table::
   :header-rows: 1

   * - Traffic
     - Cycles a packet
     - Cells a packet
     - Offset that fills 512 cells
   * - 64 bytes at one beat a cycle
     - 4
     - 1
     - 512 slots
   * - 65 bytes at one beat a cycle
     - 5
     - 2
     - 320 slots
   * - 129 bytes at one beat a cycle
     - 9
     - 3
     - 384 slots
   * - 1,518 bytes at one beat a cycle
     - 95
     - 24
     - 507 slots
   * - 100GbE of 65-byte frames (20 bytes of preamble and gap)
     - 7.48
     - 2
     - 479 slots
   * - 100GbE of 64-byte frames
     - 7.39
     - 1
     - 946 slots

So 100GbE of any frame size runs without back-pressure up to an offset of
about 480 slots, and 64-byte packets at the full beat rate up to the offset
cap. Each packet takes one descriptor, and a duplicated one two, so the 512
descriptors of a port last as long as the cells for every packet of 64 bytes
or more that is not duplicated.

Offset cap and wheel
~~~~~~~~~~~~~~~~~~~~

The wheel has 512 slots. A descriptor is at most offset + F slots ahead of
the slot in which it was issued, and the releaser reads one slot ahead. With
the cap of 500 slots and F of 6, a descriptor lies at most 507 slots past the
releaser while the releaser keeps up, under the 512 that the wheel holds. The
cap also keeps 64-byte traffic at the full beat rate within the buffer (500 of
512 cells, with 12 cells for packets being written and read). Only a releaser
that lags by more than 5 slots can meet a far descriptor, which then waits at
the scheduler's input.

Floorplan outline
~~~~~~~~~~~~~~~~~

A slice holds 9 macros of 16.72 x 84 um and 3 of 8.36 x 42 um (13,694 um2).
The first synthesis gave about 4,800 um2 of cells with scan flops and taps,
so 52% utilization asks for a core of about 35,000 um2. The plan's slice of
341 x 95 um would be 59% full, so the slice is 361.8 x 99.9 um (53.5% at
placement). Four slices stacked with three channels of 12 um need
4 x 99.9 + 3 x 12 = 435.6 um of height.

Sign-off wants a buffer at every port, and the slices' ingress pins would
otherwise meet the die's pins directly. A column of rows 3.1 um wide, with a
tap at each end of every row, therefore runs along the west edge, and the
slices start 7 um from it and end at 368.8 um. The keep-out's halo must start
at least 12 um further east, and its west edge lies at 60% of the width less
20 um, so the die is at least 668 um wide. The 3:2 die is 669 x 446 um
(298,374 um2), with the slice stack centred in the height, 5.2 um from the
south and north edges. The keep-out is centred at 60% across and 40% up, at
(401.4, 178.4) um, and its halo spans 381.4 to 421.4 um across and 158.4 to
198.4 um up, beside slice 1 (117.1 to 217.0 um up), 12.6 um east of the
slices.

The scheduler holds 12 macros of 16.72 x 42 um in four bands, one a port,
and about 3,900 um2 of cells, so it is 138.24 x 176.04 um, against the east
edge at mid-height. Its pins are on its west edge, ordered by port from south
to north.

At RTL freeze the outline was derived again from the partitions as built
(run R3). The slice's floorplan holds 18,248 um2 of cells, taps and macros in
a core of 35,151 um2, which is 52%, so the slice stays 361.8 x 99.9 um. The
scheduler's floorplan holds 11,817 um2 in a core of 23,662 um2, which is 50%.
It keeps its height, which its four bands of SRAMs set, and a 52% scheduler
would save only 7 um of it. The first top layout on a die of 660 x 440 um had
no room for the port buffers (run E1), so the die became 669 x 446 um with
the column above (run T3). This outline is the one that the floorplan check
holds every level to.

Power grid
~~~~~~~~~~

Each partition has M1 and M2 rails, M5 straps over its rows and SRAMs, and
M6 straps of 288 nm at a pitch of 5.4 um, which are its supply pins. The top
has rails and M5 straps over its own rows, M6 straps of 288 nm and M7 straps
of 544 nm at a pitch of 10.8 um, and M8 and M9 straps of 1.6 um at a pitch
of 20 um. From M5 up, every via joins two neighbouring layers, because a
stacked via leaves a pad on each layer that it passes as wide as the strap
above it, and the deck allows at most 640 nm on M6 and M7. The partitions'
M6 pins join the top's M7 straps, and the last M7 pair lies within 5 um of
the scheduler's east edge, over its SRAM column.

The bumps are taken at a 40 um pitch in a checkerboard, each on a 16 um pad
over the M9 straps. The engine draws about 320 mW, so a bump carries about
5 mA. The 3% limit a rail is shared out as 2% in the top's grid and 1% inside
a partition, and the partitions' own drops are about 0.4%.

Stations
~~~~~~~~

The east edge of the slices lies at 368.8 um and the scheduler stands
against the die's east edge at mid-height, about 160 um further east. The descriptor
and grant buses of slices 0 and 3 run about 250 um, and those of slices 1 and
2 detour around the keep-out for up to 40 um more. One station in the top
splits each bus into two spans of 150 um at most, which leaves a buffered wire
of about 100 ps a span against the 909 ps period. The egress buses run from
the slices to the egress FIFOs at the die's east edge, 250 to 290 um, and the
buses of slices 0 and 1 pass south of the scheduler and those of 2 and 3
north of it. Two stations give spans of about 100 um, so the slice's egress
register and the FIFO's input each keep most of the period. Together with
the grant station and the 3 cycles of the scheduler and slice, the release
path is 13 cycles at worst, 3 under the bound of 16, as the table in section
Release path budget shows.

Partition budgets
~~~~~~~~~~~~~~~~~

A partition port that meets a register in the top across a long wire gets what
that register and the wire leave of the 909 ps period. At the slow corner a
register takes 65 ps from clock to output and 30 ps of setup, a repeated wire
about 1 ps a micron, and 30 ps covers the skew between the top's clock tree and
the partition's. An input budget is 65 ps plus the wire plus 30 ps, and an
output budget is the wire plus 60 ps. A station sits midway, so each wire is
half the route.

.. list-table::
   :header-rows: 1

   * - Port group
     - Longest route
     - Wire
     - Input delay (ps)
     - Output delay (ps)
   * - slice ``rx_*``
     - from the top's pin through a port buffer beside it
     - under 10 um
     - 410
     - 380
   * - ``rst_n`` of each partition
     - distribution register within 50 um
     - 50 um
     - 150
     - none
   * - descriptor and grant buses
     - slice 0 or 3 to its scheduler port, about 260 um, one station
     - 130 um
     - 230
     - 190
   * - slice egress
     - about 300 um to the egress FIFO, two stations
     - 100 um
     - 200 (``eg_credit``)
     - 160
   * - slice configuration bus
     - register block to slice 3, about 480 um, one station
     - 240 um
     - 340
     - 300
   * - scheduler configuration bus
     - about 270 um, one station
     - 140 um
     - 240
     - 200

Scan ports get 600 ps both ways in mission mode and 4,000 ps in shift.

Pipelines and SRAM schedules
----------------------------

Scheduler
~~~~~~~~~

Cycle k of port p's turn is cycle 4n + p + k. Descriptor SRAMs A and B share
address and write data and have their own chip enables.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Releaser
     - Enqueue
     - Wheel SRAM
     - A and B
   * - 0
     - Grant the head, take the next due slot or jump, clear its occupancy bit
     - Capture the FIFO head and its slot differences
     - read (take)
     - read the previous enqueue's old tail
   * - 1
     - Load the taken list
     - Classify as on time, late or far, allocate, pop the FIFO
     - none
     - write the old tail with its link
   * - 2
     - Prefetch the list head, or pop the free list
     - Read the wheel word and the slot's occupancy bit
     - read
     - prefetch or pop
   * - 3
     - Load the head or the popped descriptor, push a freed one
     - Write the wheel word and the new descriptor
     - write
     - new descriptor or push

Each SRAM sees at most one access a cycle: three a turn on the wheel and four
on A and B. Because the old tail is linked in the following turn's first two
cycles, back-to-back enqueues to one wheel word or one tail, and a release
that reads them, always see written data, so no bypass is needed. The
occupancy search runs in three stages over 32 groups of 16 slots and merges
the current turn's enqueue.

Slice data path
~~~~~~~~~~~~~~~

Each beat that moves at ``rx`` is held in a register for one cycle before it
enters the staging FIFO, and ``rx_tready`` is decided from registers and
this cycle's handshake alone. The ports then drive nothing but that register
and the ready decision, which their 410 ps budget leaves room for after the
top's clock skew. The FIFO keeps one entry for the beat in the register, and
a packet's first beat is taken no sooner than three cycles after the last
first beat, which only slows packets of one or two beats (the scheduler
takes one descriptor a port a slot in any case).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Even cycles
     - Odd cycles
   * - buffer banks
     - write one cell (four banks of a group)
     - read one cell (four banks of a group), or in a cycle that the reader
       leaves free, write or read a dropped packet's link in bank 0
   * - free list
     - write a pair of freed ids
     - read a pair of ids when the allocation queue runs low
   * - cell links
     - read or write of a link read-modify-write
     - read for the reader, or for a discard walk

The link SRAM sees three accesses in four cycles at line rate (one
read-modify-write and one reader read), and four at most with a discard
walk. A packet's last beat at ``rx`` reaches ``done_valid`` 5 to 8 cycles
later, or 4 to 7 after a last beat with ``tkeep`` all low that follows other
beats (4 or 5 for an oversize packet), and a grant at the slice's port
reaches ``eg_valid`` 4 or 5 cycles later.

Slice control
~~~~~~~~~~~~~

The profile SRAM is read in the cycle after a first beat and its word is
stored in the packet's queue entry (8 entries). Whether the packet is oversize
is decided at ``rx``. Once its last beat has moved and its profile has been
read, a packet that is not oversize steps the generators, without waiting for
its cells, and duplicate, reorder, jitter, offset and its saturation follow
over six cycles. A write to ``SEED0`` to ``SEED2`` or ``REORDER_DELAY`` is
applied between the draws of the packets whose last beat moved before the
request and those after, so its answer waits for draws alone and not for
egress. At most the 8 packets of the queue wait for their draws, which start
one a cycle, so the write's answer comes at most 8 cycles later than with no
draw due. A packet's issue waits for its draws and its ``done_valid``, starts
in phase 3 with a credit check, and takes seven cycles: state read in phase 0,
Gilbert-Elliott and loss, the maximum with I + F, the clamp, the descriptor in
phase 0 of the next slot and a duplicate's copy one cycle later, and the state
write in phase 1. A packet that may be lost, or is oversize, also needs one
of four places for dropped packets, two for the packets in the issue pipeline
and two for the odd cycles in which the reader keeps the discard path off the
buffer. The aging sweep reads in phase 2 and writes in phase 3, and an issue to
the same flow cancels its write. With credits present and no
earlier packet waiting, a descriptor leaves 6 to 12 cycles after
``done_valid``, 6 to 9 when the draws are done by then.

Sizes at the first synthesis
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - First synthesis
     - Note
   * - ``impairment_slice``
     - 22,000
     - 25,653 at ``STAGE_DEPTH`` 8
     - 24,957 at depth 4, 26,795 at 8 and 30,626 at 16 on the later RTL
   * - ``release_scheduler``
     - 18,000
     - 25,818
     - 2,048 occupancy flops and the 31-bit slot compares
   * - ``impairment_engine`` (own logic)
     - 10,000
     - 23,713
     - four egress paths of 11 x 153 bits (two stations, an 8-entry FIFO)

Clock gating, inferred in synthesis for groups of 8 to 32 registers that
share an enable, removes most enable multiplexers. With it the slice
synthesizes to 16,744 cells at depth 4, 17,554 at 8 and 19,723 at 16, the
scheduler to 17,337 and the top's own logic to 14,768. ``STAGE_DEPTH`` is
therefore 16, the legal depth nearest 22,000 cells a slice; line rate holds at
every depth. The top's planned size is corrected from 10,000 cells to about
15,000 with clock gating (24,000 without): the plan's estimate left out the
egress FIFOs and their stations, about 6,700 flops for four ports, and every
data flop has a synchronous reset. Nothing was padded or cut.

The plan counted synthesized cells, but the layout adds many more. The
figures below come from run E4, commit d376931, and you can count them again
with ``scripts/cell_classes.py`` on each stage's netlist or DEF. A cell here
is any standard cell other than a tap or filler, which is also what sign-off
reports as placed cells. SRAMs and partitions are not counted. The engine
column is 4 x slice + scheduler + top, and the top counts its own cells only.
Detailed routing adds no cells, and fill comes only at the final stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Scheduler
     - Top
     - Engine
   * - Synthesis
     - 19,336
     - 17,325
     - 14,763
     - 109,432
   * - Floorplan
     - 19,336
     - 17,325
     - 14,763
     - 109,432
   * - Global placement
     - 22,486
     - 18,718
     - 17,526
     - 126,188
   * - Placement
     - 22,419
     - 18,672
     - 17,584
     - 125,932
   * - Clock tree
     - 28,511
     - 19,976
     - 20,402
     - 154,422
   * - Global route
     - 32,116
     - 20,384
     - 20,656
     - 169,504
   * - Routed ECO
     - 32,145
     - 20,384
     - 20,670
     - 169,634
   * - Final
     - 32,145
     - 20,384
     - 20,670
     - 169,634
   * - Taps, from the floorplan on
     - 5,276
     - 4,187
     - 13,833
     - 39,124
   * - Fillers, final
     - 445,484
     - 329,591
     - 3,476,811
     - 5,588,338

The final netlists hold these cells by origin.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice
     - Scheduler
     - Top
     - Engine
   * - Synthesized logic, registers aside
     - 10,113
     - 11,500
     - 7,249
     - 59,201
   * - Registers
     - 8,754
     - 5,566
     - 7,227
     - 47,809
   * - Clock gates
     - 284
     - 109
     - 163
     - 1,408
   * - Spares and their tie cells
     - 78
     - 0
     - 0
     - 312
   * - Port buffers
     - 463
     - 391
     - 1,358
     - 3,601
   * - Clock tree buffers
     - 1,160
     - 395
     - 288
     - 5,323
   * - SRAM clock buffers
     - 12
     - 12
     - 0
     - 60
   * - Clock trunk and branches
     - 0
     - 0
     - 8
     - 8
   * - Clock delay chains
     - 0
     - 0
     - 34
     - 34
   * - Hold buffers to an SRAM input
     - 1,729
     - 61
     - 0
     - 6,977
   * - Hold buffers to a scan input
     - 3,857
     - 781
     - 395
     - 16,604
   * - Other hold buffers
     - 2,071
     - 166
     - 165
     - 8,615
   * - Repair cells
     - 3,595
     - 1,403
     - 3,781
     - 19,564
   * - Tie cells added in the layout
     - 29
     - 0
     - 2
     - 118
   * - Placed cells
     - 32,145
     - 20,384
     - 20,670
     - 169,634

Registers include the top's four reset synchronizer flops, which stay off the
scan chains. A hold buffer counts against an SRAM input or a scan input when
that pin is on its output or at the end of the chain of hold buffers that it
feeds. Repair cells are the buffers and inverters of slew, load and setup
repair and the gates of the cones that routed repair rebuilt (152 in a slice,
234 in the top).

The plan's 116,000 cells (4 x 22,000 + 18,000 + 10,000) held at synthesis,
which gave 109,432. The layout then adds 60,202 cells, so the engine has
169,634 placed cells (4 x 32,145 + 20,384 + 20,670), about 46% over the plan.
Hold buffers make up 32,196 of them and repair cells 19,564. The slice grows
most, by 66%, because it carries 7,657 hold buffers, 5,586 of them in front of
SRAM inputs and scan inputs. The top held 24,131 cells, 4,020 of them hold
buffers, until its hold repair stopped padding ends that already met the
margin (run T4). The planned size is therefore corrected to 32,145 cells a
slice, 20,384 for the scheduler and 20,670 for the top's own logic, 169,634 in
all. With 39,124 taps the engine has 208,758 cells before fill.

Slice internals
---------------

The slice is ``impairment_slice`` (data path: timebase, ingress FIFO, packet
writer, free list, cell links, grant FIFO, packet reader, egress, cell
freeing) around one ``slice_control`` (profile and state SRAMs, random
generators, decisions, release slot, descriptor issue with credits, port
registers and counters). They meet on these signals, all on ``clk``:

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Description
   * - ``timebase``
     - data path
     - 33
     - Cycle counter bits 32:0 (slot in 32:2, phase in 1:0), 0 in the first
       cycle with ``rst_n`` high
   * - ``ready``
     - control
     - 1
     - Profile and state SRAMs are cleared after reset
   * - ``enable``
     - control
     - 1
     - ``CTRL.ENABLE``
   * - ``first_valid``, ``first_flow``
     - data path
     - 1, 8
     - Pulse in the cycle after a packet's first beat moves at ``rx``
   * - ``packet_room``
     - control
     - 1
     - 1 while the control's packet queue can take at least two more packets
   * - ``done_valid``, ``done_cell``, ``done_length``, ``done_oversize``
     - data path
     - 1, 9, 14, 1
     - Pulse once a packet's last cell and links are written: first cell,
       length in bytes, and whether the packet was over 16,383 bytes. Done
       events come in the order of the first events.
   * - ``discard_valid``, ``discard_cell``, ``discard_length``
     - control
     - 1, 9, 14
     - A lost or oversize packet whose cells the data path must free; held
       until ``discard_ready``
   * - ``discard_ready``
     - data path
     - 1
     - 1 while the discard path holds no next packet and none is chained, and
       in every odd cycle that the reader leaves the buffer free. Takes the
       discard in a cycle in which both are 1
   * - ``rx_packet_event``, ``tx_packet_event``
     - data path
     - 1, 1
     - Pulses for ``RX_PACKETS`` (last beat moved at ``rx`` in the cycle
       before) and ``TX_PACKETS`` (last beat sent at ``eg``). The control
       starts a packet's draws after ``rx_packet_event``
   * - ``rx_packet_oversize``
     - data path
     - 1
     - With ``rx_packet_event``, whether the packet is over 16,383 bytes, by
       the same count of beats as ``done_oversize``
   * - ``free_cells``
     - data path
     - 10
     - Free cells, for ``FREE_CELLS``

An oversize packet goes through the control's queue like any other, so that
packets keep their order, but takes no draws and no descriptor. The
configuration bus, the descriptor bus and its credits go straight from the
slice's ports to ``slice_control``.

RTL freeze
----------

The RTL of every level is frozen at commit 359a8e6, after the first full pass
of every level through routing and sign-off, whose last finding (the slice's
ingress register) it carries. The outline above joins the targets at the same
commit. From then on an RTL change needs a reason from a report, a review or
a failing test, stated in its commit message.
