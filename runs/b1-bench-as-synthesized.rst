B1: the bench on the RTL as synthesis reads it
==============================================

The sign-off command's mutant check first runs the whole bench on the RTL as
Yosys reads and flattens it, with no mutant on. At commit 7bbf8d5 the workload
run failed there while it passed in the simulator on the source::

    ERROR workload: timebase 1933: port 0 seq 0: byte 16 is 00, sent 70
    ERROR workload: timebase 1933: port 0 seq 0: byte 32 is 00, sent e0
    ERROR workload: timebase 1933: port 0 seq 0: byte 48 is 00, sent 50
    BENCH FAIL

The first byte of beats 1 to 3 of every cell was lost. Both the packet writer
and the egress stage held their two 512-bit cell registers as a two-entry array
and wrote or read one 128-bit beat of it with a variable part-select, which
the two readers of the source treated differently. Commit d08f12f holds the
two registers as plain vectors and picks the beat with a case on the position.
The bench then passed on both, and eleven runs of eleven passed again in the
simulator.

The placed netlists of run P2 came from the old source, so every level was
placed again (P3). The equivalence proof of the placed slice against the RTL
had passed on the old source, which shows only that synthesis and the
equivalence checker read the part-select alike. No gate-level simulation of
those netlists was run, so which reading they followed is not known.
