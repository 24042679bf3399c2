R5: the slice signed off
========================

The slice's layout of run R3 went through a second whole run of the
sign-off command with ``--record`` (flow at commit aebe96c, bench at commit
b5977d3), after the bench's new checks for the partitions' mutant draws
(commits 3bb25a0 to 9a0dde2)::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            all 90 % (at least 85), 27 of 30 caught (2 set aside by rule)
            control 85 % (at least 70), 17 of 20 caught
    SIGNOFF PASS impairment_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure of R3 came out the same, since the layout is the same: setup
+22.6 ps, hold +8.2 ps, IR 0.37%, power 63.4 mW. The three survivors of the
draw are the free list's write enable stuck at 1 (the extra write lands on
a word that is rewritten before it is read), bit 23 of a release slot (set
only after 2^23 slots) and a queue entry's reset (written before it is
read). The run took 37 minutes on 6 threads.
