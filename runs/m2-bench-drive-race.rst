M2: the bench's drive race and the first access after a reset
==============================================================

The engine's bench drove its AXI4-Lite inputs, both resets and
``test_mode`` from initial blocks and tasks right on the rising clock edge.
The simulator runs those assignments as blocking ones, so the slave, which
runs on the gated ``cfg_clk``, could take a new input at the very edge that
drove it, and an access took two cycles less on the plain RTL than on the
netlists (record M1). The slave lies in the top's own logic, so only the
top's netlists showed it. In run E5 all 96 logs of the top's gate-level runs
(twelve runs, two netlists, four starts) differ from the runs' logs on the
RTL, and the workload run ends at 6,677 cycles on the RTL against 7,003 on
the synthesized netlist. The partitions' 96 logs each equal theirs. While
the bench raced, the first access after a reset could not be checked to the
cycle either, and the interface document said only that the slave may hold
its ready low for some cycles.

This record covers the bench and document changes, the far descriptors
around a core reset, a phase of run wrap for the aging sweep, and the mutant
draws, coverage and gate-level runs made again at every level with
``--only lock,design,bench,coverage,mutants,gatesim``.

Drives and samples
------------------

Every input that the bench drives from a task now changes at a falling
edge: the AXI4-Lite address, data and valid signals, ``rst_n``,
``cfg_rst_n``, ``test_mode`` and the holds of ``BREADY`` and ``RREADY``. The
stream inputs, ``cfg_phase``, ``BREADY`` and ``RREADY`` stay in always
blocks on the rising edge, as before. The write and read engines and
``split_write`` take the slave's outputs at the falling edge before each
``cfg_clk`` edge, where they hold what that edge samples, and act at the
falling edge after it. A monitor notes the clock edge at which ``AWREADY``,
``ARREADY``, ``BVALID`` and ``RVALID`` rise. The single-edge core resets in
scan mode were already driven at falling edges, and now take their cycle
counts there too.

Every run's printed log is now the same line for line on the RTL and on
every netlist, from every start. In each level's run below, all 96
gate-level logs equal the runs' logs on the RTL, the top's and the top's on
the changed slice among them. The workload run takes 7,008 cycles on each of
them.

First access after a reset
--------------------------

The cycle follows from the structure that the interface document already
gives. A core reset ends at edge 4, where the timebase starts, and the slave
sees that on ``cfg_clk``, so it raises its ready at the first ``cfg_clk``
edge after edge 4, which is edge 5 or edge 6. The configuration reset passes
through the same synchronizer and distribution flops on ``cfg_clk``, so the
slave acts from c5, where c0 is the first ``cfg_clk`` edge that samples
``cfg_rst_n`` high. The handshake follows at the next ``cfg_clk`` edge.
After a core reset a slice answers only once its SRAMs are cleared, no
earlier than timebase 256. The section "Clocks and resets" and the row
"Access in the first cycle after a reset ends" of the interface document
now say so, with a table of the edges.

Runs core_reset and cfg_reset issue an access in the first cycle after
every reset in traffic (edge 0, the first clock edge after the release),
and check the edges of its ready, its handshake and its response, and its
response and data. Run core_reset covers ten core resets that cut an
access, two of them with a ``TIMEBASE_LO`` read already waiting in the
reset, and the reset with every descriptor taken. Run cfg_reset covers ten
configuration resets, released in both ``cfg_clk`` phases. Run far adds one
more core reset. From runs core_reset and cfg_reset::

    core_reset: timebase 263: slice 2 STATUS read after the core reset: issued at edge 0, ready at edge 5, taken at edge 7, response 0 at edge 265
    core_reset: timebase 262: slice 0 STATUS read after the core reset: issued at edge 0, ready at edge 6, taken at edge 8, response 0 at edge 264
    cfg_reset: timebase 2725: slice 0 REORDER_DELAY read after the configuration reset: issued at edge 0, ready at edge 11, taken at edge 13, response 0 at edge 19
    cfg_reset: timebase 2813: slice 0 REORDER_DELAY read after the configuration reset: issued at edge 0, ready at edge 10, taken at edge 12, response 0 at edge 18

The check passes on the RTL and on both netlists at every level. On a
scratch copy of the bench whose expected edge was one later, run core_reset
failed with 11 mismatches, cfg_reset with 10 and far with 1, for example::

    ERROR core_reset: timebase 263: slice 2 STATUS read after the core reset: ready at edge 5 and taken at edge 7, expected 6 and 8
    ERROR cfg_reset: timebase 2813: slice 0 REORDER_DELAY read after the configuration reset: ready at edge 10 and taken at edge 12, expected 11 and 13

The fixed bench shows no fault of the design.

Far descriptors around a core reset
-----------------------------------

The scheduler's survivor ``far_seen[1]`` reset to 1 is mutant 13 of its own
draw, as in run E5. It hides port 1's first far descriptor after a reset,
if no descriptor of the port was enqueued before it. Run far now ends with
port 1's far descriptors around a core reset in traffic. Port 1's releaser
is stopped at a slot of twelve packets with its egress held, and a packet
of offset 500 sent 20 slots later lies 520 slots past it, waits at the
input and is counted. The core domain is then reset with the other three
ports busy. After the reset every port's ``FAR_DESCRIPTORS`` reads 0, the
held packet never leaves, and port 1's first packet, again of offset 500,
lies 486 slots past the releaser (``RELEASE_SLOT`` read back) and is not
counted. A far descriptor behind a releaser stopped again is counted once,
and both packets leave at their slots::

    far: timebase 7633: port 1: slot 2388 lies 520 slots past the releaser, FAR_DESCRIPTORS 1, expected 1
    far: timebase 598: port 1: slot 629 lies 486 slots past the releaser, FAR_DESCRIPTORS 0, expected 0
    far: timebase 1902: port 1: slot 955 lies 520 slots past the releaser, FAR_DESCRIPTORS 1, expected 1

The mutant cannot be reached from the engine's ports, as record M1 argued.
A slice places a packet at max(A + offset, I + 6), with an offset of at
most 500 and A no later than I. The port's first descriptor after a reset
belongs to a flow with no earlier descriptor since the reset, and every L
is 0 after it, so no clamp lifts that slot, which therefore lies at most
500 slots past the issue slot. A releaser with nothing queued keeps to the
timebase, and it stops only at a slot that holds descriptors of its port,
whose enqueue clears ``far_seen``. On a scratch copy of the RTL with that
one change all twelve runs of the engine's bench pass, and so does run far
from the mutant check's own build (``+signoff_mutant=13``). The scheduler's
mutant check in this run catches mutant 13 only with the scheduler's own
bench (``release_scheduler_tb``, run far), as before. The new phase stays in the
bench, since it checks the far count, its clearing by the core reset and
its single count after a reset, as the interface document states them.

A release run with ``--only`` is refused. The command
``signoff run signoff/release_scheduler.toml --only lock,design,bench,coverage,mutants --release``
printed ``SIGNOFF ERROR: a release runs every check: drop --only`` and
exited with 2. The scheduler's mutant check notes the draw that binds at a
release instead: "all: 83.3% by the design's own bench alone", that is 25
of 30.

The aging sweep's cancel
------------------------

The slice's control draw lost a mutant with the fix. Mutant 102 inverts
``write_valid`` in the aging sweep's cancel (``write_valid && (write_flow ==
sweep_write_flow)`` in ``slice_control_state``), so an issue to a flow
between the sweep's check and its write no longer cancels the sweep's write,
which puts back the flow's loss state and L from before the issue. In E5 the
wrap run caught it (port 2, flow 70, "seq 121 left before seq 120" past slot
65536), but only because one packet of a flow that had just turned 2^15
slots old was issued in the slot right after the sweep read that flow. With
the accesses at their real length the packets land in other slots, no run
meets that slot, and the draws of run M2 on commit 1edf1e5 read 17 of 20 in
the slice's control logic.

Run wrap now reaches it on purpose, on ports 1 and 2 while port 0 idles
towards slot 65536. Every flow unused since the reset turns old at slot
32768 (all but flows 10 to 14, used earlier in the run, and flow 70), and
the sweep reads one flow a slot at a phase that the ports do not show. In the 256 slots from then on, port 1 sends one 16-byte packet of flow
-x and port 2 one of flow 1 - x (mod 256), timed so that its state write
falls in slot 32768 + x + 1. The differences of flow and slot then cover the
even residues on port 1 and the odd ones on port 2, so one port meets the
sweep at any phase. Each flow's ``ge_good_to_bad`` lies just above the draw
that the bench predicts for that packet, so the packet turns the flow bad
and is lost. A later packet of each flow follows, behind packets of flow 70
that use up every draw that would turn a good flow bad. It is lost only if
the flow stayed bad. The phase takes 2,890 packets of flow 70 and 500 later
packets, and the wrap run 2.4 s. On a scratch copy of the RTL with mutant
102 the run fails::

    ERROR wrap: timebase 132527: port 2 seq 412 flow 225: extra copy (model: 0 copies, lost 1)
    ERROR wrap: timebase 134799: port 2 seq 942 flow 97: extra copy (model: 0 copies, lost 1)
    ERROR wrap: timebase 278985: slice 2 LOST_PACKETS (3048) reads 000001f9, expected 000001fb

Flows 97 and 225 are the two flows of one residue on port 2, so the sweep
met both. All twelve runs pass on the RTL and on the slice's netlists, and
the slice's draw catches mutant 102 again in run wrap (18 of 20 in control
logic).

Results
-------

The scheduler, the top and the changed slice ran on commit 1edf1e5, before
the sweep phase, at ``-j 4``. The slice and the top on the changed slice
ran on commit 6713f46, with it, side by side at ``-j 2`` each. The draws of
the scheduler, the top and the changed slice ran again on 6713f46 with
``--only lock,design,mutants`` (``release_scheduler-sweep``,
``impairment_engine-sweep``, ``impairment_slice_eco-sweep``). The slice's run on 1edf1e5
is kept for comparison. Every run reads SIGNOFF PARTIAL with its checks
passed, and coverage at every level equals E5's.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all and control, E5
     - Mutants, all and control, M2
     - Lines and branches, M2
     - Gate-level runs, M2
     - Folder in ``build/signoff``, commit
   * - ``impairment_slice``
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20 (27 of 30, 17 of 20 on 1edf1e5)
     - 99.8%, 99.5%
     - 24 of 24
     - ``impairment_slice-sweep``, 6713f46 (``impairment_slice-bench``, 1edf1e5)
   * - ``release_scheduler``
     - 26 of 30 (25 at a release), 19 of 20
     - 26 of 30 (25 by the engine's bench alone), 19 of 20, on both commits
     - 100%, 100% (99.4%, 99.2% by the engine's bench alone)
     - 24 of 24
     - ``release_scheduler-sweep``, 6713f46 (``release_scheduler-bench``, 1edf1e5)
   * - ``impairment_engine``
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20, on both commits
     - 99.6%, 99.3%
     - 24 of 24
     - ``impairment_engine-sweep``, 6713f46 (``impairment_engine-bench``, 1edf1e5)
   * - ``impairment_slice_eco``
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20 (27 of 30, 17 of 20 on 1edf1e5)
     - 99.8%, 99.5%
     - 24 of 24
     - ``impairment_slice_eco-sweep``, 6713f46 (``impairment_slice_eco-bench``, 1edf1e5)
   * - ``impairment_engine_eco``
     - 27 of 30, 20 of 20 (L3)
     - 27 of 30, 20 of 20
     - 99.6%, 99.3%
     - 24 of 24
     - ``impairment_engine_eco-bench``, 6713f46

The runs' figures are ``bench_port_gbps`` 140.8,
``bench_release_latency_cycles`` 13 and ``bench_cycles`` 7,008 at every
level (6,677 in E5), and the twelve runs take 4.9 to 7.7 s on the RTL in the
bench check, against the limit of 40 s.

Misses and open points
----------------------

These points stay open:

- The edge after a configuration reset holds once the answers to accesses
  that the reset cut off have arrived. The interface document gives no time
  for a partition's answer, so the bench relies on its hold of 16 or 17
  cycles, which outlasts the answer of a plain register on the RTL.
- The response's edge is checked only from below, for a slice after a core
  reset. An engine register answered at the edge of the handshake in every
  run, which the document does not state and the bench does not check.
- The first access after a single-edge reset in scan mode, and after
  power-up, where both resets end together, is not checked to the cycle.
- The bench's own queues, modes and shadows are still set from tasks after
  the rising edge and read by always blocks at it. Only the bench reads
  them, and every log is the same on the RTL and on the netlists, but their
  order within the edge is left to the simulator.
- The scheduler's mutant 13 is caught only by its own bench, which does not
  count at a release, where the draw stays at 25 of 30.
- The sweep phase changes the draws and timing of the later part of run
  wrap on ports 1 and 2. The gate-level runs and coverage of the scheduler,
  the top and the changed slice were not made again with it, so those
  figures above are of commit 1edf1e5. The top on the changed slice ran
  the phase on the top's netlists.
