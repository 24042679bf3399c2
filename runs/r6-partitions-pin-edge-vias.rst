R6 and R7: the partitions without grid vias at an SRAM's pin edge
==================================================================

The top's sampled DRC (run E1) found 76 M4.S.2 markers at the west edge of
the slice's buffer bank 5, in slices 0 and 3. One of the slice's M5 straps
lands on that bank's pin edge, and its M4-M5 vias onto the bank's supply
rails left M4 pads 37 nm from the ends of the pin wires beside them, against
the deck's 40 nm. The slice's own sign-off runs had drawn other windows.

The partition grid now drops an M4-M5 via that lies within 64 nm of an
SRAM's pin edge (commit f4167b5): 109 vias in the slice, none in the
scheduler. Every rail keeps its other vias. The slice was rebuilt from its
floorplan and went through a whole sign-off run with ``--record``::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 74 of the die's 370 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS impairment_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Placement, tree and routing came out as in R3, and so did every figure:
setup +22.6 ps, hold +8.2 ps, IR 0.37%, power 63.4 mW, 32,145 cells. The
recorded figures did not move. The draw's survivors are the release slot's
bit 23, a queue entry's write address bit, the order-wait count's bit 2, bit
12 of the high half of the transmit counter, and the duplicate counter's
reset in a queue entry. The run took 42 minutes on 7 threads.

The windows of bank 5's pin edge were not among those drawn this time. The
flow's KLayout deck, run by hand on a clip of the rebuilt slice's GDS around
that edge (x 249 to 258 um, y 0 to 87 um, flattened), gave no M4.S.2 marker,
only markers of rules that stock blocks break too. The old layout was not
kept, so the same clip was not run on it.

Scheduler (R7)
--------------

The scheduler has no M5 strap on an SRAM's pin edge, so its grid lost no
via and its layout came out as in runs R1 and R4. Its whole run with
``--record`` gave the same figures (setup +56.5 ps, hold +9.8 ps, IR 0.34%,
power 57.9 mW) and stays open on its own mutant draw alone::

    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN release_scheduler (not signed off): 26 passed; open: mutants

The survivors are the search's ``found`` term with bit 13 stuck at 1, the
reset value of the far flag of a port (every far descriptor follows an
enqueue on its port, which clears the flag), the reset of an input FIFO's
``e3_id`` and of a FIFO entry's bit 8 (both written before they are read),
and pad bit 61 of a tail word. The bench checks the far count exactly, so a
far flag that is never set or never cleared is caught. The run took 26
minutes on 7 threads.
