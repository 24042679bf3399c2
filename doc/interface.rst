Queenstown-NIE interface
========================

Queenstown-NIE takes four AXI4-Stream ports of 128-bit beats, delays, drops,
duplicates and reorders the packets of each flow as its profile says, and sends
them out again on four egress ports. Software reaches it over one AXI4-Lite
slave. This document gives what you see at the ports and in the registers, with
every number that you need to verify the engine.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.1 GHz (0.909 ns) in mission mode, 100 MHz in scan shift.
   * - ``cfg_phase``
     - in
     - Enables the ``cfg_clk`` gate. A ``cfg_clk`` rising edge falls on every
       ``clk`` rising edge that ends a cycle in which ``cfg_phase`` was 1.
       Drive it 1, 0, 1, 0 in alternate ``clk`` cycles.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously.
   * - ``cfg_rst_n``
     - in
     - Configuration reset, active low, asserted asynchronously. Resets the
       AXI4-Lite slave and the register block on ``cfg_clk``.
   * - ``test_mode``
     - in
     - 0 in mission mode, 1 in scan mode.
   * - ``scan_en``
     - in
     - Scan shift enable. Every clock gate passes its clock while it is 1.
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - Scan chains. Chains 2p and 2p+1 run through slice p, chains 8 and 9
       through the scheduler, chains 10 and 11 through the top level.

``cfg_clk`` (550 MHz) is ``clk`` divided by two with a clock gate, so both
clocks share one root and the AXI4-Lite port is synchronous to ``clk``.

Both resets are synchronized inside the engine, assertion and release alike,
so a reset takes effect three ``clk`` (or ``cfg_clk``) edges after the edge
that first samples it low. Hold each reset low across at least one rising edge
of its clock (``cfg_clk`` for ``cfg_rst_n``).

The timebase counts ``clk`` cycles. Call edge 0 the first rising edge of
``clk`` at which ``rst_n`` is sampled high after a core reset. The timebase is
0 in the cycle that starts at edge 4 and counts up by one at every later edge.
A slot is four cycles, and slot ``n`` starts in the cycle in which the timebase
equals ``4n``.

The configuration reset is released the same way in ``cfg_clk`` edges. Call
c0 the first ``cfg_clk`` edge at which ``cfg_rst_n`` is sampled high. The
AXI4-Lite slave, which runs on ``cfg_clk``, leaves its own reset at c4, and it
sees the end of a core reset at the first ``cfg_clk`` edge after edge 4.

Stream ports
------------

Each port p (0 to 3) has an ingress interface ``rx<p>_*`` on the west edge and
an egress interface ``tx<p>_*`` on the east edge, both AXI4-Stream on ``clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``tvalid``, ``tready``
     - 1, 1
     - Handshake. A beat moves in a cycle in which both are 1.
   * - ``tdata``
     - 128
     - Payload. Byte i is ``tdata[8i+7:8i]``, and byte 0 comes first.
   * - ``tkeep``
     - 16
     - Byte enables. All ones except on the last beat, where the valid bytes
       are contiguous from byte 0.
   * - ``tlast``
     - 1
     - Last beat of a packet.
   * - ``tid``
     - 8
     - Flow ID, taken from the first beat of a packet.

A packet's length in bytes is 16 for every beat but the last plus the number of
ones in the last beat's ``tkeep``. A packet of zero bytes (one beat with
``tkeep`` all low) is a legal packet. At egress the engine sends ``tdata`` as
received, ``tkeep`` all ones except on the last beat, and on the last beat
``tkeep`` with the low ``length mod 16`` bits set (all 16 when that is 0 and the
length is not). A zero-byte packet leaves as one beat with ``tkeep`` all low.
A last beat with ``tkeep`` all low that follows other beats adds no bytes, and
the packet leaves without it.
``tx<p>_tid`` carries the packet's flow ID on every beat.

``rx<p>_tready`` is driven straight from a flop. It is low while the core
domain is in reset, while the slice clears its SRAMs after reset (256 cycles),
while the port is disabled (``CTRL.ENABLE`` = 0) and no packet is in
progress, and whenever the buffer or the slice's queues are full.
``tx<p>_tvalid`` is low during core reset, and the engine holds every beat
while ``tx<p>_tready`` is low.

Line rate and limits
--------------------

.. list-table::
   :header-rows: 1

   * - Packet length
     - Sustained rate at each port
   * - 64 to 16,383 bytes
     - One beat a cycle in and out (140.8 Gb/s of beats), at any offset up to
       the buffer limits below
   * - 1 to 63 bytes, or zero bytes
     - One packet every four cycles
   * - over 16,383 bytes
     - Dropped at its last beat and counted in ``OVERSIZE_PACKETS``; its cells
       are freed

A port buffers 512 cells of 64 bytes. Held back for its offset, a stream of
65-byte packets at one beat a cycle fills the buffer at an offset of about
320 slots, and 100GbE traffic of any frame size fills it at about 480 slots.
Beyond those offsets ``rx<p>_tready`` falls and the port slows to what the
buffer holds. Each port also has 512 release descriptors, and a duplicated
packet takes two.

Release time
------------

Each packet that is not dropped gets a release slot when its last beat has
been written, computed from its profile (read once, when its first beat
arrives), its flow's state and three random draws:

1. The arrival slot A is the slot in which the first beat moved at
   ``rx<p>``. The issue slot I is the slot in whose first cycle the slice
   sends the descriptor. With descriptor credits present and no earlier
   packet of the port waiting, that cycle comes 13 to 18 cycles after the last
   beat (13 to 17 after a last beat with ``tkeep`` all low that follows other
   beats).
2. offset = delay + jitter + (reordered ? ``REORDER_DELAY`` : 0). An offset
   above 500 slots is cut to 500 and counted in ``SATURATED_PACKETS``.
3. slot = max(A + offset, I + F) with the lead F = 6 slots.
4. Order clamp: where the flow's last release slot L is later than slot, the
   packet takes L. L is later when (L - slot) mod 2^31 lies in 1 to 2^30 - 1.
5. A packet that is not reordered sets L to its slot. A reordered packet leaves
   L as it was, so later packets of the flow can pass it.

The packet's first beat leaves ``tx<p>`` no earlier than the cycle in which the
timebase equals 4 x slot and, when nothing else of the port is due, at most 16
cycles later. While other packets of the port are due, only the slot order and
the rates of section Line rate and limits apply. Packets of one port leave in
slot order, and packets of one slot in the order of their descriptors. Within a
flow, packets leave in arrival order, except that a reordered packet may leave
after later packets.

Random draws and decisions
--------------------------

Each port has three 32-bit xorshift generators G0, G1 and G2. A step is
``x ^= x << 13; x ^= x >> 17; x ^= x << 5``. Every packet that reaches its last
beat and is not oversize steps all three generators once, in the order of the
packets' last beats, and takes its draws from the new values:

.. list-table::
   :header-rows: 1

   * - Draw
     - Bits
     - Used for
   * - dT
     - G0[31:16]
     - Gilbert-Elliott transition
   * - dL
     - G0[15:0]
     - loss
   * - dD
     - G1[31:16]
     - duplicate
   * - dR
     - G1[15:0]
     - reorder
   * - u
     - G2[15:0]
     - jitter

An event with probability field p (out of 65,536) happens when its draw is
below p. The decisions run in this order:

1. Gilbert-Elliott. With loss state s from the flow's state entry, a good
   flow (s = 0) turns bad when dT < ``ge_good_to_bad``, and a bad flow turns
   good when dT < ``ge_bad_to_good``. The packet is lost when
   dL < (s ? ``loss_bad`` : ``loss_good``), with the new s. The new s is
   written back whether or not the packet is lost.
2. A lost packet is counted in ``LOST_PACKETS``, gets no descriptor and leaves
   L unchanged. Its cells are freed. Nothing below applies to it.
3. The packet is duplicated when dD < ``duplicate_prob``, and reordered when
   dR < ``reorder_prob``. Each is counted.
4. Jitter. With amplitude J, a uniform flow takes (u x (J + 1)) >> 16 and a
   triangular one ((u[15:8] + u[7:0]) x (J + 1)) >> 9. Both lie in 0 to J.
5. A duplicated packet leaves twice, both copies at the same slot, the copy
   right behind the original. Where the copy reaches the scheduler after the
   releaser has taken that slot (a late descriptor), it leaves in the next slot
   that the releaser takes, still ahead of every later packet of its flow.

Two runs with the same seeds, profiles and packet sequence give the same
decisions, whatever the idle cycles and back-pressure.

Profile and state entries
-------------------------

Each port has 256 profiles, one for each flow ID, of 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``reorder_prob``
     - Probability of reordering, out of 65,536
   * - 31:16
     - ``duplicate_prob``
     - Probability of duplication
   * - 47:32
     - ``ge_good_to_bad``
     - Gilbert-Elliott transition from good to bad
   * - 63:48
     - ``ge_bad_to_good``
     - Transition from bad to good
   * - 79:64
     - ``loss_good``
     - Loss probability in the good state
   * - 95:80
     - ``loss_bad``
     - Loss probability in the bad state
   * - 104:96
     - ``delay``
     - Delay in slots, 0 to 511
   * - 113:105
     - ``jitter``
     - Jitter amplitude J in slots, 0 to 511
   * - 114
     - ``triangular``
     - 1 selects the triangular jitter distribution
   * - 115
     - ``flag``
     - Stored and read back, no function
   * - 127:116
     - ``spare``
     - Stored and read back, no function

The state entry of each flow is 32 bits: bit 31 is the loss state s (1 = bad)
and bits 30:0 the last release slot L. After a core reset every profile and
state entry is cleared to zero, so a flow passes packets unchanged with a
release slot of I + F.

Registers
---------

The AXI4-Lite slave runs on ``cfg_clk`` with a 16-bit byte address and 32-bit
data. Accesses are word-aligned, ``WSTRB`` is ignored (a write sets the whole
word), and ``AWPROT`` and ``ARPROT`` are ignored. The slave handles one access
at a time and takes the write address and data together, at a ``cfg_clk``
edge at which ``AWVALID`` and ``AWREADY``, and ``WVALID`` and ``WREADY``, are
high. It takes a read only at an edge at which ``ARVALID`` and ``ARREADY`` are
both high. A write counts as arrived when ``AWVALID`` or ``WVALID`` is high.
Whenever a write and a read both wait, the write is served first. Bits 11:0 of
the address select the register within a block.

At power-up, assert ``rst_n`` and ``cfg_rst_n`` together. Later, either can be
asserted alone.

.. list-table::
   :header-rows: 1

   * - Address
     - Block
   * - 0x0000 to 0x0FFF
     - Engine registers
   * - 0x1000 + 0x1000 x p
     - Slice p (p = 0 to 3)
   * - 0x5000 to 0x5FFF
     - Release scheduler
   * - 0x6000 to 0xFFFF
     - Unmapped: DECERR, read data 0

Within a block, an offset that is not listed reads as 0, ignores writes and
responds OKAY. Bits that a register does not list read 0 and ignore writes. A
write to an RO register is ignored and answered OKAY.

Engine registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ENGINE_ID``
     - RO
     - 0x4E49_4501
     - Identifies the engine
   * - 0x004
     - ``SCRATCH``
     - RW
     - 0
     - Free for software; cleared by ``cfg_rst_n``
   * - 0x008
     - ``TIMEBASE_LO``
     - RO
     - 0
     - Timebase bits 31:0. A read also captures bits 63:32 for ``TIMEBASE_HI``
   * - 0x00C
     - ``TIMEBASE_HI``
     - RO
     - 0
     - Timebase bits 63:32, as captured by the last read of ``TIMEBASE_LO``

Slice registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``. While it is 0 the port takes no new packet; a packet
       in progress is finished
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``READY``: the SRAMs are cleared after reset. A slice answers
       no access before its clear ends, so ``READY`` reads 1
   * - 0x008
     - ``SEED0``
     - RW
     - 0x1234_5678
     - Generator G0. A write loads it (0 loads 1), a read returns its state
   * - 0x00C
     - ``SEED1``
     - RW
     - 0x9E37_79B9
     - Generator G1, as ``SEED0``
   * - 0x010
     - ``SEED2``
     - RW
     - 0x2545_F491
     - Generator G2, as ``SEED0``
   * - 0x014
     - ``REORDER_DELAY``
     - RW
     - 0
     - Bits 8:0: extra delay of a reordered packet, in slots. A write is
       answered as a seed write is, within 18 cycles
   * - 0x020
     - ``PROFILE_INDEX``
     - RW
     - 0
     - Bits 7:0: flow whose profile the next command accesses
   * - 0x024 to 0x030
     - ``PROFILE_DATA0`` to ``PROFILE_DATA3``
     - RW
     - 0
     - Profile bits 31:0 to 127:96 for the next write, or from the last read
   * - 0x034
     - ``PROFILE_CMD``
     - WO
     - 0
     - Write 1 to write ``PROFILE_DATA`` into the profile, 2 to read the
       profile into ``PROFILE_DATA``. The write response returns once the
       SRAM access is done. Other values do nothing. Reads return 0
   * - 0x040
     - ``RX_PACKETS``
     - RO
     - 0
     - Packets whose last beat arrived, oversize ones included
   * - 0x044
     - ``TX_PACKETS``
     - RO
     - 0
     - Packets sent to egress, each copy of a duplicate counted
   * - 0x048
     - ``LOST_PACKETS``
     - RO
     - 0
     - Packets lost by the Gilbert-Elliott decision
   * - 0x04C
     - ``DUPLICATED_PACKETS``
     - RO
     - 0
     - Packets duplicated, lost packets not counted
   * - 0x050
     - ``REORDERED_PACKETS``
     - RO
     - 0
     - Packets reordered, lost packets not counted
   * - 0x054
     - ``SATURATED_PACKETS``
     - RO
     - 0
     - Packets whose offset was cut to 500 slots, lost packets not counted
   * - 0x058
     - ``OVERSIZE_PACKETS``
     - RO
     - 0
     - Packets over 16,383 bytes, dropped
   * - 0x05C
     - ``FREE_CELLS``
     - RO
     - 512
     - Free buffer cells. A dropped packet's cells are free again once its
       links are walked, in the order of the drops, one cell every two cycles
       while the port sends nothing. The step from one dropped packet to the
       next can take two cycles more
   * - 0x060
     - ``FREE_DESCRIPTORS``
     - RO
     - 512
     - Descriptor credits the slice holds: free entries in the scheduler,
       less those reserved by a packet being issued

Counters are 32 bits, wrap, and are cleared only by the core reset.

Scheduler registers
~~~~~~~~~~~~~~~~~~~

For each port p, at offset 0x10 x p:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``LATE_DESCRIPTORS``
     - RO
     - 0
     - Descriptors that arrived for a slot the releaser had already taken
   * - 0x004
     - ``FAR_DESCRIPTORS``
     - RO
     - 0
     - Descriptors held at the input because their slot lay 512 or more slots
       past the releaser
   * - 0x008
     - ``FREE_DESCRIPTORS``
     - RO
     - 512
     - Free descriptor entries of the port
   * - 0x00C
     - ``RELEASE_SLOT``
     - RO
     - 0
     - Bits 15:0 of the slot that the releaser works on

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Profile write while packets of that flow arrive
     - A packet uses the old or the new entry, never a mix. A packet whose
       first beat moves after ``BVALID`` of the ``PROFILE_CMD`` write uses the
       new one, and one whose first beat moved before the ``AWVALID`` of that
       write the old one. In between the order is free.
   * - Seed or ``REORDER_DELAY`` write during traffic
     - Packets whose last beat moves after ``BVALID`` use the new value, those
       before ``AWVALID`` the old one. In between the order is free. The write
       is answered once the packets whose last beat moved before it have taken
       their draws. A packet takes its draws once its last beat has moved and
       its profile has been read, so the answer does not wait for ``tx<p>``,
       and register access stays open while any port is held. ``BVALID``
       rises 9 or 10 cycles after ``AWVALID`` when no packet waits for its
       draws, and within 18 cycles in any case.
   * - Counter read during an update
     - Returns the count before or after the update. The order is free.
   * - Descriptor for a slot the releaser has taken (late)
     - It joins the next slot the releaser takes, and is counted.
   * - Descriptor 512 or more slots past the releaser (far)
     - It waits at the scheduler's input, with the port's later descriptors,
       until its slot is less than 512 slots past the releaser, and is counted
       once. It never leaves early. A descriptor held behind it whose slot the
       releaser takes meanwhile is late, and is counted as late.
   * - Descriptor for the releaser's current slot
     - Late: it joins the next slot that the releaser takes.
   * - Back-pressure at ``tx<p>_tready``
     - Every beat is held. Packets leave late, in order, none is lost. The
       port's buffer and descriptors fill, then ``rx<p>_tready`` falls.
   * - No descriptor credit (for example every descriptor taken by duplicates
       held at egress)
     - The slice holds the packet in its queue, and ``rx<p>_tready`` falls
       once that queue is full.
   * - AXI4-Lite write and read both waiting
     - The write is served first, even where the read arrived earlier.

Resets alone
------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` alone, in traffic
     - Every packet in the engine is lost. ``rx<p>_tready`` and
       ``tx<p>_tvalid`` fall, counters, profiles, state and generators return
       to their reset values (profiles and state after the 256-cycle clear).
       An AXI4-Lite access in flight to a slice or the scheduler completes with
       SLVERR and read data 0, even if the block had already answered. A
       response already valid at the edge at which the reset takes effect
       stands. An access to the engine registers completes normally. The
       slave takes no new access, to any address, while the core domain is in
       reset. ``AWREADY``, ``WREADY`` and ``ARREADY`` are low from the ``clk``
       edge at which the reset takes effect, so an access offered across that
       edge waits and is taken once ``READY`` rises after the reset. Where that
       edge is also a ``cfg_clk`` edge, a handshake at it is taken and answered
       as an access in flight.
   * - ``cfg_rst_n`` alone, in traffic
     - Traffic goes on unchanged. The slave drops its handshakes and clears
       ``SCRATCH``. With the valids low it takes no write or read, whatever
       the address and data lines carry. A response still on its way from a
       slice or the scheduler is discarded, and the slave takes no access
       until it has arrived. An access that had reached a slice may still
       take effect there.
   * - Access in the first cycle after a reset ends
     - The slave raises ``AWREADY`` and ``WREADY`` (or ``ARREADY``) at the
       edge that the table below gives, whether the access is issued in the
       first cycle after the reset ends or was already waiting. The handshake
       follows at the next ``cfg_clk`` edge, and the access completes
       normally. After a core reset a slice holds its response until its
       SRAMs are cleared, so the response comes no earlier than the cycle in
       which the timebase equals 256.

.. list-table::
   :header-rows: 1

   * - Reset
     - ``AWREADY`` and ``WREADY``, or ``ARREADY``, rise at
     - Handshake at
   * - ``rst_n`` alone
     - The first ``cfg_clk`` edge after edge 4 (edge 5 or edge 6)
     - Edge 7 or edge 8
   * - ``cfg_rst_n`` alone, once the answers to accesses that it cut off have
       arrived
     - c5
     - c6
