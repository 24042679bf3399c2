Design review
=============

The plan of the engine was reviewed against the project requirements by
working concrete cases through it: traffic at line rate, the limits and
errors, resets and mode changes, and the budgets of timing, area and
floorplan. Only faults that a case could show were kept. Each row gives the
failing case, its severity, the fix as the design now has it, and the bench
run, model or flow run that covers it. Where the design settles a fault
differently from the plan's first fix, the row says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The release slot was fixed at the first beat with a lead of 2 slots.
       A 64-byte packet of zero delay reached the scheduler after the
       releaser had read its slot, and a 1,500-byte packet was 23 slots late.
       Such packets leaked or left a wheel turn late, and the port stopped
       after 512 of them.
     - The slot is fixed, clamped and written back when the descriptor is
       issued, as max(A + offset, I + F). The lead F of 6 slots (24 cycles)
       covers the 19 cycles of the descriptor path. A late descriptor joins
       the next slot that the releaser takes and is counted.
     - Bench run zero_profile (64-byte and 1,518-byte packets on every port,
       release within 16 cycles, no late descriptor, every cell and
       descriptor free at idle). Message model.
   * - DR-2
     - serious
     - Delay and jitter reach 1,022 slots, and the order clamp ratchets a
       jittered flow past the 512-slot wheel and the buffer. Enqueues then
       waited and blocked the other flows of the port.
     - The offset is cut to 500 slots and counted, from the first build. A
       descriptor 512 or more slots past the releaser is held at the
       scheduler's input until it is less than 512 past, and counted. The
       plan moved it to the wheel's last slot instead, which releases it
       early (second review, case 3).
     - Bench runs far (64-byte packets at delay 300 and jitter 300,
       65-byte packets at delay 400, no ingress stall, and a descriptor 700
       slots past the releaser that leaves no earlier than its slot) and
       far_held (descriptors held behind a far one become late, are
       counted, and keep each flow's order). Message model.
   * - DR-3
     - serious
     - Wheel entries carried a turn tag. After a reset, with random SRAM
       contents at power-up, or after a port sat idle until the tag wrapped,
       an old entry matched again and a freed descriptor was granted.
     - No tags. Occupancy of every wheel slot is held in flops, cleared by
       reset and by the releaser, and a wheel word is read only while its
       bit is set. The wheel therefore needs no clearing sweep after reset,
       unlike the plan.
     - Pipeline model. Bench runs core_reset (reset in traffic, SRAMs
       random at start) and wrap (idle across the slot counter's wrap), with
       a scoreboard that fails any grant without an outstanding descriptor.
   * - DR-4
     - serious
     - The kit's SRAM models OR each write into the old word. A rewritten
       profile reads old OR new, the last release slot creeps to all ones,
       and SRAMs that start unknown never clear.
     - The project's own model of each macro overwrites the word, registers
       the read, returns old data on a read during a write, and returns X
       after a cycle with ``ce_in`` low.
     - Bench runs config (a profile written twice and read back) and limits
       (a zero-byte packet, more than 512 cells through a port), on RTL and
       on the synthesized netlist.
   * - DR-5
     - serious
     - With one read register loaded only in odd cycles, a last cell of one
       or three beats costs a cycle, and 65-byte packets leave at
       117 Gb/s. One write cell register loses the same.
     - Two read registers and two write cell registers, used in turn.
     - Bench run workload (65-, 97- and 129-byte packets and a 64, 65 and
       1,500-byte mix on every port, ``port_gbps`` at least 140.8).
   * - DR-6
     - serious
     - Slot lists were last in, first out. A packet moved to a later slot,
       or the copy of a duplicate, could leave after the next packet of its
       flow.
     - Slot lists are first in, first out, with a read-modify-write of the
       tail. The order clamp allows equal slots, and a duplicate's copy
       is issued right behind the original, for the same slot. The plan's rule of taking the
       new descriptor from the SRAM without the tail is replaced (second
       review, case 1).
     - Message model and pipeline model (per-flow order and ownership).
       Bench run fates (back-to-back packets of one flow with duplication at
       50% and jitter, against the reference model). Bench run slot_lists.
   * - DR-7
     - serious
     - A reset of one domain with a configuration access in flight. After
       ``rst_n`` alone the response never returned and the AXI4-Lite fabric
       hung. After ``cfg_rst_n`` alone the old response came back as the
       data of the next read.
     - Configuration requests carry a tag. A core reset ends every access
       in flight with SLVERR. After a configuration reset the slave takes no
       access until every response in flight has arrived and been
       discarded.
     - Bench runs core_reset and cfg_reset (each reset alone with a read and
       a write outstanding to every partition, then an access in the first
       cycle after the reset ends).
   * - DR-8
     - serious
     - Packets under 64 bytes arrive faster than the one descriptor a port
       a slot that the scheduler takes, and a state bypass sized for one
       packet every four cycles missed writes.
     - Line rate is specified from 64 bytes. Shorter packets are taken at
       one every four cycles. The state is read and written once a packet,
       at issue, with a bypass for a write still in flight.
     - Bench run limits (back-to-back one-beat and two-beat packets of one
       flow, order and loss state against the reference model).
   * - DR-9
     - serious
     - Free-running generators made every packet's fate depend on idle
       cycles and back-pressure, so no model could predict it.
     - The generators step once a packet, at its last beat, in the order of
       the last beats.
     - Bench run backpressure (the same seeds and packets with and without
       idle cycles and ``tx_tready`` gaps give identical decisions, equal to
       the reference model's).
   * - DR-10
     - minor
     - A flow constraint for shift mode that holds ``scan_en`` at 1 left
       every clock gate without an edge in the timer, so hold in shift mode
       was never repaired.
     - ``scan_en`` stays free in the flow's constraints. Sign-off sets it in
       mode ``shift``.
     - Sign-off timing of mode shift at the fast corner: hold +8.2 ps in the
       slice (run R6), +9.8 ps in the scheduler (run R7) and +15.0 ps in the
       top (run E2). Flat timing in mode shift at the fast corner: hold
       +10.1 ps (run F2).
   * - DR-11
     - minor
     - A packet longer than 512 cells takes every cell before its
       descriptor exists, and the port deadlocks.
     - Packets over 16,383 bytes are dropped at their last beat, counted,
       and their cells freed.
     - Bench run limits (a 2,049-beat packet, then normal traffic).
   * - DR-12
     - minor
     - The estimate of 10,000 cells for the top leaves out the egress
       FIFOs, about 4,900 flops for a round trip of 8 cycles.
     - The top's planned size is corrected from its contents at the first
       synthesis, neither padded nor cut.
     - Cell counts of the first synthesis at every level, against the
       estimates.
   * - DR-13
     - minor
     - Four slices of 95 um and three channels of 12 um need 416 um, which
       a 622 x 415 um die fits with no margin at the edge.
     - The die is derived from the slice stack plus edge margins, about
       630 x 420 um, with the keep-out centred near (378, 168) um.
     - Floorplan check (outline ratio, utilization, keep-out position and
       distance). As built, the die is 669 x 446 um, with a column of
       port-buffer rows west of the slices (run T3).

Second review
-------------

Five further cases were found by reading the plan against the requirements.
Each held for the plan, and the specification now settles it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - serious
     - A new descriptor had to come from the descriptor SRAM without the
       slot's tail. With 400 packets spread over 400 slots and 57 more
       landing on slots whose tail is in SRAM A, SRAM B is full while A has
       56 free entries, and the enqueue, which may not wait, takes an
       invalid descriptor.
     - One free descriptor a port is held in a register. An enqueue takes
       it, and the same turn's release or a free-list read refills it, so an
       enqueue may use either SRAM and never waits.
     - Pipeline model. Bench run slot_lists (the 400 and 57 packets above).
   * - 2
     - serious
     - A duplicated packet takes two descriptors, so a port with
       ``tx_tready`` held low runs out of its 512 descriptors while cells
       are still free. A scheduler that returns the credit when it takes a
       descriptor then overwrites a live entry.
     - The slice holds 512 entry credits a port, one for each free
       descriptor entry, returned only when the descriptor is granted. FIFO
       credits are separate and return when the enqueue takes the
       descriptor. Without credits the slice holds the packet, and
       ``rx_tready`` falls once its queue is full.
     - Message model. Bench run backpressure (duplication at its maximum
       with ``tx0_tready`` low, no packet lost and no entry overwritten).
   * - 3
     - serious
     - While the releaser lags, a descriptor 512 or more slots past it was
       moved to the wheel's last slot and left up to about 144 slots early.
     - A far descriptor waits at the head of the port's input FIFO, with
       the port's later descriptors, until its slot is less than 512 past
       the releaser. It is counted once and never leaves early.
     - Message model. Bench runs far (the far count is exactly one) and
       far_held (the message model's counterexample: held descriptors are
       counted late, and a duplicate's late copy may leave one slot after
       its original but ahead of its flow's later packets).
   * - 4
     - serious
     - After a burst that leaves the releaser far behind, catching up one
       wheel word a turn makes a lone packet leave about 140 slots late with
       nothing contending for the port.
     - The releaser finds the next occupied slot that is due from the
       occupancy flops and jumps to it, or to the current slot when none is.
     - Message model and pipeline model. Bench run far (301 packets of one
       flow clamped into one slot, then a lone packet due after they drain,
       released within 16 cycles).
   * - 5
     - serious
     - Reset assertion passed straight through the synchronizer into
       synchronous-reset flops. A ``cfg_rst_n`` asserted close to a
       ``cfg_clk`` edge during a profile write could clear part of the
       request and write a wrong profile.
     - Each synchronizer is followed by two plain flops on the same clock,
       and every synchronous reset comes from the registers after them, so
       assertion is synchronous as well as release.
     - Bench runs cfg_reset and core_reset (a write completes whole or not
       at all, and a reset takes effect three edges after it is sampled).

Late change review
------------------

The plan of the late change (the document "Reorder delay from the profile")
was reviewed by working cases through it, without the RTL, bench or flow.
No fault of the behaviour was found. The faults lie in the directed tests,
the netlist flow and the sign-off scope. The RTL, model, message model and
bench changes are checked on the patched copy that ``make eco-sources``
builds. The netlist change, its flow and its sign-off configuration were not
part of that work, so their rows are still open.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - medium
     - The cut of ``reorder_extra`` to 511 was tested with fields 512 and
       4,095 only. A cut that leaves out bit 10 or bit 11 passed them, and
       gave field 1,024 an offset of 0 with no count.
     - Fields 1,023, 1,024 and 2,048 are tested beside 0, 1, 511, 512 and
       4,095, and fields 479, 480 and 481 at delay 20 give offsets of 499,
       exactly 500 and 501 (cut and counted).
     - Bench run limits, phase "reorder_extra from 0 to 4095 at the offset
       cap", packet by packet and with ``SATURATED_PACKETS``. A cut without
       bit 10, and one without bit 11, each fail it. The mutant draw does
       not land on the cut.
   * - 2
     - medium
     - A profile rewrite that changed ``reorder_extra`` alone could not
       tell a mixed entry from the new one, and "old or new" accepted a
       field read at the draw instead of at the first beat.
     - One write changes delay (200 to 10) and ``reorder_extra`` (100 to
       0). Packets of the flow are already drawn, past their last beat but
       not drawn, long with the first beat before ``AWVALID`` and the last
       after ``BVALID``, between ``AWVALID`` and ``BVALID``, and after
       ``BVALID``. Only those between take either entry. Packets that wait
       for their draws leave only after the full buffer drains, which hides
       their slots, so there the new entry also duplicates every packet.
     - Bench run config, phases "rewritten with packets waiting for their
       draws" (port 1) and "rewritten during a long packet" and "rewritten
       while its packets arrive" (port 2).
   * - 3
     - medium
     - The place stage cannot legalize new cells into a database whose free
       sites hold locked fillers.
     - Open. Remove the fillers in the edit stage, fill again in the finish
       stage, and count moved and resized cells without fillers.
     - The ECO's placement check and the 5% goal, not yet run.
   * - 4
     - medium
     - Nothing legalizes after the repair stage and nothing repairs after
       routing, on new hold paths with +8.2 ps of slack.
     - Open. Repair in both modes, legalize, route, and repair again after
       routing.
     - Timing of the ECO database in every mode and corner, not yet run.
   * - 5
     - medium
     - The ``[frozen]`` table keeps pins and outline but not the macros.
     - Open. List each macro's place and orientation from run R6, or run
       the floorplan check on the ECO database.
     - The ECO configuration's ``[frozen]`` check, not yet written.
   * - 6
     - medium
     - The ECO's sign-off leaves out the scan shift simulation, the
       four-state reset check, flat timing, the floorplan check and the
       bench on the ECO netlist.
     - Open. Run them on the ECO views and the rebuilt top, with the chain
       lengths of run R6 plus 96 flops.
     - Not yet run.
   * - 7
     - medium
     - Equivalence against a new synthesis of the patched RTL proves
       nothing about that netlist, and its clock gates are grouped anew.
     - Open. Prove the ECO netlist against the patched RTL directly.
     - The ECO configuration's equivalence check, not yet run.
   * - 8
     - medium
     - No case had a packet that is not reordered in a flow with a large
       ``reorder_extra``, and an order exemption keyed on the flow's
       probability would check no order at all.
     - A flow of delay 0, J 400, ``reorder_prob`` 32,768 and
       ``reorder_extra`` 4,095. The overtake case asserts a clamped packet
       that is not reordered and an unclamped reordered packet with L later
       than its slot. Every order exemption is keyed on the model's decision
       for the packet.
     - Bench run fates, phase "reordered packets against their flows". An
       extra delay added to every packet fails the run.
   * - 9
     - medium
     - CI does not run the patched design, so a later change that breaks a
       patch shows only in a full sign-off.
     - Open. Add ``make eco-sources`` and the ECO configuration's
       ``lock,design,bench`` run to CI.
     - CI, not yet changed.
   * - 10
     - low
     - The 12 new registers of an entry fit its four clock gates (13 free
       places), so no gate needs to go past 32.
     - Open. Spread the registers over the gates by free places.
     - Clock slew and hold after repair, not yet run.
   * - 11
     - low
     - The 12 shared AND2 gates, not the new registers, load the profile
       read data nets.
     - Open. Give the AND2 gates and their outputs the hold buffering of
       the neighbouring bits.
     - Hold at the fast corner, not yet run.
   * - 12
     - low
     - The top takes the frozen LEF, although the incremental route can
       change obstructions and antenna data.
     - Open. Compare the new LEF with the frozen one and use the new one if
       they differ.
     - Routing, antenna and DRC of the rebuilt top, not yet run.
   * - 13
     - low
     - "Rebuild the top" can also mean a new top layout, and a new leaf
       buffer can move the slice's insertion delay that sizes the trunk.
     - Open. Reload the top's routed database with the new slice views,
       extract and time it, and compare the insertion delay.
     - Flat timing of the rebuilt top, not yet run.
   * - 14
     - low
     - The plan's table of offsets has ranges that go negative where delay
       and jitter exceed 500 slots.
     - The interface document states the cut on the whole sum, delay +
       jitter + ``reorder_extra`` of a reordered packet. The plan's table
       still needs the same change.
     - No test is needed.
   * - 15
     - low
     - The far rule's lag of "more than 5 slots" is one slot off.
     - None. The sentence is in the frozen specification and the change
       does not touch the far rule.
     - Bench runs far and far_held, unchanged.
   * - 16
     - low
     - The message model's clamp and order check change, but no model run
       was planned.
     - The message model on the patched copy (``make eco-model``) passes
       with 5,334,857 states in under 200 s on 3 threads, against the
       frozen model's 4,744,284. A copy with no clamp at all fails the order
       check within 4 s, so the check has effect.
     - Message model on the patched copy.
