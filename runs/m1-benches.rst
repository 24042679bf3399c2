M1: the scheduler's own bench and the slice's seed-write phase
==============================================================

Run R7 left the scheduler's own mutant draw at 25 of 30 against a bar of 26,
and the slice's control draw kept two survivors that a longer test might
reach. This record covers the bench changes that answer them, and the mutant
draws run with ``--only lock,design,bench,coverage,mutants`` after each.

The scheduler's survivors
-------------------------

Each survivor of R7 was traced to the scheduler's own ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Output it changes
     - Why
   * - 9, ``bits_masked[13]`` stuck at 1 in the search's reduction
     - none
     - Nothing clears an occupancy bit between search stages 1 and 3, so a
       group flagged in stage 1 always keeps a bit above the start bit
   * - 13, ``far_seen[1]`` reset to 1
     - ``cfg_rsp_rdata`` (``FAR_DESCRIPTORS`` of port 1)
     - A far descriptor that is port 1's first after a reset is not counted.
       A slice never sends one: it issues at most 506 slots ahead, and a
       releaser lags only after an enqueue, which clears the flag
   * - 21, ``e3_id`` without reset
     - none
     - Every reader is gated by ``e3_valid`` or a valid derived from it
   * - 27, entry 4 of port 3's input FIFO reset to 0x100
     - none
     - The entry is written before it can become a valid head
   * - 28, ``tail_rdata[61]`` stuck at 0
     - none
     - A pad bit, always written 0, that no reader uses

The scheduler now has a bench of its own (``tb/release_scheduler_tb.sv``, an
``[[extra_bench]]`` of its configuration). It acts as the four slices and the
top at the scheduler's ports, predicts from a model of the specification, and
checks every output that the specification states in every cycle, idle
cycles included. Its runs traffic, far, wrap and reset take 0.9 s together.
The specification leaves some outputs free, and the bench leaves them
unchecked: the grant fields while ``grant_valid`` is low, the response while
``cfg_rsp_valid`` is low, and outputs during reset. On a copy of the RTL that
takes a descriptor for the releaser's current slot as on time, all four runs
fail.

The far run catches mutant 13, so the draw reaches 26 of 30 (19 of 20 in
control logic), first on the working tree and then in the whole run of E4.
Mutants 9, 21, 27 and 28 change no output and stay as survivors, because the
command's proof of each did not finish. An extra bench does not count at a
release (``--release``), where the draw would read 25 of 30 again.

The slice's control survivors
-----------------------------

Mutant 95 (bit 2 of the order-wait count's decrement stuck at 0) ends a seed
write's wait after the count passes from 5 to 4. Run config gains a phase on
port 0 that builds that backlog: with egress held, three packets of 8,192
bytes and one of the remaining size fill the buffer, six 16-byte packets of
a lossy flow pass their last beat but cannot be drawn, and ``SEED0`` is
written meanwhile. The six must use the old seed. On the mutant, four of them
draw from the new one and ``LOST_PACKETS`` reads 7 instead of 9.

The phase first failed on the top as the mutant check reads the RTL, with no
mutant on. The cause was the bench: an earlier phase writes seeds under
traffic, and one packet a write ends between ``AWVALID`` and ``BVALID``,
which may use either seed. The bench settles that only at the end of the run,
so its model's generators stood one step behind the design's when the new
phase predicted from them. The phase now reads the generators back first. On
the plain RTL the bench drives its AXI4-Lite and reset inputs from initial
blocks on the clock edge, which the simulator runs as blocking assignments,
so an access takes two cycles less there than in the RTL as synthesis reads
it. That race is left as it is and listed.

Mutant 103 (bit 12 of the transmit counter's high half) shows only at the
2^28th packet of one port, at least 2^30 cycles, while the twelve runs' 40
seconds hold about 3.5 million cycles. Counters are read-only and cleared
only by the core reset, so no test within the budget reaches it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - Scheduler's own, all modules
     - 25 of 30 (R7)
     - 26 of 30 (E4)
   * - Scheduler's own, control logic
     - 19 of 20 (R7)
     - 19 of 20 (E4)
   * - Slice's own, all modules
     - 27 of 30 (E4)
     - 27 of 30 (commit 97f94fd)
   * - Slice's own, control logic
     - 17 of 20 (E4)
     - 18 of 20 (commit 97f94fd)
   * - Top's, all modules and control logic
     - 27 of 30, 20 of 20 (E4)
     - 27 of 30, 20 of 20 (commit 97f94fd)

The twelve runs of the engine's bench take 6.4 s in simulation. The seed
phase went into the bench after E4 had started, so E4's whole runs used the
bench without it.

Model counterexamples
---------------------

Each counterexample that the message model and the pipeline model have shown
has a bench run, and the design review names it: entry credits returned at
enqueue (backpressure), a far descriptor moved to the wheel's last slot (far
and far_held), descriptors held behind a far one (far_held), last-in
first-out slot lists (fates and far), the releaser's catch-up after a burst
(far) and the pipeline's rows (core_reset, wrap and slot_lists). The review
named workload and slot_lists for two of them, which hold no such case; it
now names far. The seeded fault of a lost grant credit has no row of its
own, since no fault of the plan led to it: a port that lost a credit would
stop, and every run drains its ports at its end.
