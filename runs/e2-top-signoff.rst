E2: the top's whole sign-off run
================================

The top's layout of run T3 (flow at commit 1c29f12), built on the partitions
of runs R6 and R7, went through one whole run of the sign-off command with
``--record``, on 8 threads, and took 2 hours 45 minutes. Of the checks that
failed in run E1, all but ``ir`` and ``levels`` now find nothing wrong with
the layout::

    PASS  mutants      2 of 2 items passed   (27 of 30, 20 of 20 in control logic)
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row impairment_engine:electrical: remove the row
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row impairment_engine:slack: remove the row
    PASS  power        3 of 3 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row impairment_engine:drc: remove the row
            note: the deck ran on 603 of the die's 3015 windows; --seed draws others
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 8.1004 % (at most 2), 56.7 mV at u_slice_1 (187.9, 165.984)
            fail drop/VSS: 7.282 % (at most 2), 51 mV at u_slice_0 (187.9, 53.664)

The rows for slack, electrical and DRC were written after run E1 and stood
in ``signoff/pending`` when the run started. The checks found nothing under
them, which the command counts as a failure until a row is removed, so the
run's verdict reads::

    SIGNOFF FAIL impairment_engine (not signed off): 24 passed; failed: drc, slack, electrical, record; open: ir, levels

The ``record`` check failed the same way: the run wrote its 16 figures to
``runs/signoff.csv``, and the row that said no such run had finished was
still in the list. Those rows are removed now. No check
failed on the layout itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - E1 (layout of T2)
     - E2 (layout of T3)
   * - Setup, SS, func
     - +44.2 ps
     - +31.8 ps
   * - Hold, FF, func and shift
     - -2.6 ps
     - +15.0 ps
   * - Ports with no buffer
     - 624
     - none
   * - DRC rules broken beyond a stock block's
     - M4.S.2, M6.W.2, M7.W.2 (on 581 of 2,904 windows)
     - none (on 603 of 3,015 windows)
   * - IR, sign-off check, VDD and VSS
     - 9.27% and 8.31%
     - 8.10% and 7.28%
   * - Power on the workload
     - 320 mW
     - 320 mW

The worst setup path runs into the egress FIFO of port 1
(``u_egress_1.u_fifo.out_data[124]``), and the worst hold path is the
timebase's scan input (``u_timebase.high[4]``) at the fast corner.

IR
--

The command's IR analysis takes each partition's whole power at one node on
each of its M6 supply pins, where the pin crosses the partition's centre
line. In ``ir/VDD.current.csv`` the 36 M6 segments of slice 1 (18 pins, west
and east of the line) meet at x = 187.9 um and carry 90.6 mA between them,
which is the slice's 63.4 mW at 0.7 V::

    M6,187.1780,163.2840,M6,187.9000,163.2840,2.558e-03
    M6,187.1780,168.6840,M6,187.9000,168.6840,5.846e-03

and the worst node is that line, at the slice's centre::

    u_slice_1,VDD,M1,187.9000,165.9840,0.643297

The slice draws its current over its whole 361.8 x 99.9 um, through its own
grid, whose drop its own run measures (0.37%, run R6). The row in
``signoff/pending`` therefore names this as a fault of the command, and the
project's spread analysis stands in for it (run I1, record C3): 1.79% on VDD
and 1.77% on VSS for the top, and 2.14% at worst with a partition's own
drop.

Levels
------

The ``levels`` check reads each partition's own whole run. The slice's (R6)
says PASS and the scheduler's (R7) says OPEN, on its own mutant draw (25 of
30 against a bar of 26), so the top stays open with it::

    OPEN  levels       1 of 2 items passed
            fail release_scheduler: build/signoff/release_scheduler/report.json says OPEN

Not run again after the rows were removed: a second whole run, which would
read SIGNOFF OPEN on ``ir`` and ``levels`` alone if nothing else moved.
