L1, L2: the late change on the slice's signed-off database
==========================================================

The late change (the document "Reorder delay from the profile") was made as a
scripted ECO on the slice's signed-off database, the one that run E4 rebuilt
and signed off, at commit f2fe489 with 3 threads (run L1). The frozen sources stay
as they are, and ``make eco-sources`` applies the patches of ``eco/`` to a
copy in ``build/eco_src/``. The top was not laid out again: its GDS takes the
changed slice in, and its own cells and wires are the signed-off ones.

Patched sources
---------------

On the patched copy (``signoff/impairment_slice_eco.toml``, ``--only
lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design (E4)
     - Patched copy
   * - Twelve bench runs
     - pass, 6.3 s
     - pass, 8.0 s, with the new phases of fates, limits and config
   * - Slice's mutant draw
     - 27 of 30, 17 of 20 in control logic
     - 27 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.6% and 99.3%
     - 99.8% and 99.5%
   * - Message model
     - 4.7 M states, pass
     - 5.3 M states in 184 s, pass

The patched bench fails on the frozen RTL in exactly its new phases (fates
173 errors, limits 21, config 350 in the rewrite and ``REORDER_DELAY``
phases), and the message model without the clamp for every packet fails its
order check in 4 s. No mutant of the draw landed on the changed logic, so
three faults were planted by hand in a scratch copy: a cut without bit 10 or
without bit 11 fails the limits run, and the extra delay given to every
packet fails the fates run. They are not ``[[fault]]`` entries.

Netlist edit
------------

``flow/late_change/edit.tcl`` finds each object by name and structure and
stops if one of them is not as expected.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - Field registers of the eight entries, on the entries' clock gates by
       free places (gates end at 32, 32, 32 and 31), each stitched into the
       chain ahead of its gate's register nearest the draw logic
     - 96 scan flops
   * - Their D inputs, the reset qualifier and SRAM read data bits 116 to 127
     - 12 AND2
   * - Decoder of the draw pointer, without the reset that the existing
       selects carry (reusing those left -127 ps of setup)
     - 3 INV, 8 OR3
   * - 12-bit select of the drawn entry's field
     - 48
   * - Cut to 9 bits, into the draw stage's reorder-delay reset gates
     - 1 OR3, 9 NOR2
   * - Clamp select gated with "reordered"
     - 2 spares, resized
   * - Scan enable buffer and hold buffers from the repairs
     - 1 and 3

The other 60 spares stand 55 um or more from the queue and the draw stage, so
the edit uses a spare only within 30 um of where a cell is needed. The
repairs pad only hold misses: with the repair's default they added 485 hold
buffers.

Results
-------

Sign-off figures come from partial runs of the sign-off command on the
changed layout (``placement``, ``electrical``, ``parasitics``, ``corners``,
``slack``, ``routing``, ``clocks``, ``grid``, ``macros``, ``lvs``, ``drc``,
then ``frozen`` and ``goals`` with the committed configuration). Flow
figures are the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed off (E4)
     - After the change
   * - Setup, func at SS (sign-off)
     - +22.6 ps
     - +23.7 ps
   * - Hold, func and shift at FF (sign-off)
     - +8.2 ps
     - +8.2 ps
   * - Setup and hold at the flow's extraction
     - +27.4 ps, +10.1 ps
     - +30.2 ps, +10.1 ps
   * - Clock skew, port skew (sign-off)
     - 50.5 ps, 33.4 ps
     - 50.4 ps, 33.2 ps
   * - Mean clock arrival in the slow view
     - 299.70 ps
     - 299.89 ps
   * - Cells added, removed
     -
     - 181, 0
   * - Cells moved plus resized (goal at most 1,607)
     -
     - 2
   * - Nets rerouted, new nets routed
     -
     - 143, 183
   * - Router violations, DRC, LVS
     - none
     - none (DRC on 74 of 370 windows)
   * - Outline, 492 pins, 12 macros, LEF
     -
     - unchanged, LEF byte for byte

The changed netlist is proven equal to the patched RTL (``make
late-change-checks``), and not equal to the frozen RTL, to a netlist without
the cut's bit 10, or to one whose clamp is gated by the wrong result bit.
The sign-off command's own checks of the changed netlist pass as well
(``--only gatesim,equiv,rtl,structure,crossings,size``, 21 minutes): the
twelve bench runs on the netlist from three random starts and all ones, and
equivalence with the patched RTL resynthesized (19,515 cells) and with the
patched RTL itself. Scan shift passes through both chains, now 4,468 and 4,382 flops, and the
floorplan check passes with the 8 spare flops still off the chains.
Flat timing across both levels with the changed slice in all four places
(``make flat-timing-eco``) passes in every mode and corner: setup +21.1 ps
(func, SS) and hold +10.1 ps (FF), and across partition edges +38.0 ps and
+29.8 ps. The four-state reset check passes on the patched RTL of the slice
and of the top (``make late-change-reset-x``).

L2: the changed slice's whole run
---------------------------------

``signoff run signoff/impairment_slice_eco.toml --record`` on the layout of
L1 and the patched copy, at 6 threads beside the last steps of run E4, took
38 minutes::

    PASS  frozen       4 of 4 items passed, 408 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2306 s
    figures: ... setup_slack_ns=0.023742 hold_slack_ns=0.008241 power_mw=63.409 synth_cells=19515 ...
    SIGNOFF PASS impairment_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice in E4
     - Changed slice in L2
   * - Setup, worst mode and corner
     - +22.6 ps
     - +23.7 ps
   * - Hold, worst mode and corner
     - +8.2 ps
     - +8.2 ps
   * - Placed cells
     - 32,145
     - 32,326
   * - Cells added, removed, resized, moved
     -
     - 181, 0, 2, 0
   * - Nets rerouted, new nets counted
     -
     - 326
   * - Power at the workload, typical corner
     - 63.40 mW
     - 63.41 mW
   * - Static IR, worst rail
     - 0.37%
     - 0.37%
   * - SLVT share
     - 20.4%
     - 20.3%
   * - Mutants, all and control logic
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - DRC windows drawn
     - 74 of 370
     - 74 of 370

Not run
-------

At the time of this record: the whole run of
``signoff/impairment_engine_eco.toml``, the spread IR analysis with the
changed slice's power, and the hand-off set after the change. Run L3 made
them (``l3-top-late-change.rst``). No ``make signoff`` with the late change
from a clean checkout has been made.
