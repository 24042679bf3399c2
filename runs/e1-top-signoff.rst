E1: the top's first sign-off
=============================

The top's layout of run T2 (flow at commit aebe96c) went through the sign-off
command in three parts, since no whole run finished in the time at hand:

1. A whole run with ``--record``, stopped after 70 minutes in ``drc``, which
   cuts the top into 2,904 windows and checks 581 of them, two at a time.
   Every check that had finished passed::

       PASS  structure    7 of 7 items passed
       PASS  equiv        6 of 6 items passed
       PASS  bench        15 of 15 items passed
       PASS  coverage     3 of 3 items passed
       PASS  gatesim      24 of 24 items passed
       PASS  crossings    4 of 4 items passed
       PASS  mutants      2 of 2 items passed   (27 of 30, 20 of 20 in control logic)
       PASS  grid         7 of 7 items passed
       PASS  placement    4 of 4 items passed

2. ``--only drc`` (75 minutes on 12 threads), which failed::

       fail rule/M4.S.2: 76 of 'Min. horizontal spacing between M4 : 40nm' at (255.33, 68.93) ...
       fail rule/M6.W.2: 293 of 'Max. vertical width of M6 : 640nm' at (457.49, 105.89) ...
       fail rule/M7.W.2: 449 of 'Max. horizontal width of M7 : 640nm' at (5.89, 202.84) ...
       note: the deck ran on 581 of the die's 2904 windows; --seed draws others

3. ``--only`` every other check but ``drc`` and those of part 1::

       PASS  lvs          7 of 7 items passed
       PASS  macros       11 of 11 items passed
       PASS  power        3 of 3 items passed   (each slice at 63.4 mW, the scheduler at 57.9 mW)
       PASS  parasitics   3 of 3 items passed
       PASS  corners      11 of 11 items passed
       FAIL  electrical   12 of 13 items passed
               fail port_buffers: 624 ports meet logic with no buffer or pad between: rx0_tdata[0] ...
       FAIL  slack        40 of 42 items passed
               fail hold/func/FF: -0.00255 ns (at least 0), rx3_tdata[17] to u_slice_3/rx_tdata[17]
               fail hold/shift/FF: -0.00255 ns (at least 0), rx3_tdata[17] to u_slice_3/rx_tdata[17]
       FAIL  ir           0 of 2 items passed
               fail drop/VDD: 9.2653 % (at most 2), 64.9 mV at u_slice_1 (182.9, 162.72)
               fail drop/VSS: 8.3107 % (at most 2), 58.2 mV at u_slice_3 (182.9, 386.208)

       PASS  exceptions   3 of 3 items passed
       PASS  clocks       16 of 16 items passed
       PASS  constrained  19 of 19 items passed
       PASS  sdc          20 of 20 items passed

       PASS  routing      6 of 6 items passed
       FAIL  levels       1 of 2 items passed
               fail release_scheduler: build/signoff/release_scheduler/report.json says FAIL

   The scheduler's run R4 reads FAIL only on its stale ``record`` row; a new
   run would read OPEN on its mutant draw, which leaves the top open too. The
   top's power on the workload is 320 mW, with each partition at its own
   run's figure.

The ``record`` check needs a whole run with ``--record``, so the top has no
recorded figures yet.

Diagnosis
---------

Hold at the fast corner. The worst path is the one that run T1 showed, from
``rx3_tdata[17]`` straight into slice 3, 2.6 ps short. The top aims the
slices 20 ps ahead of its own registers at the slow corner, but slice 3
hangs on the end of the trunk, whose wires do not speed up at the fast
corner as the cells do, and the port's budget counts from a top register
that sees the clock early::

      0.3014 ^ u_egress_1.u_beat_station_1.data_out[86]$_SDFF_PP0_/CLK
      0.3031 v u_slice_3/rx_tdata[17] (impairment_slice)
      0.1564 ^ u_slice_3/clk (impairment_slice)
      0.1413    0.3056   library hold time
               -0.0026   slack (VIOLATED)

The next layout aims the far slices by the fast corner as well, with one
more stage in the top's own chain, which the ports' setup (over 100 ps) and
the top's other boundary paths (44 ps at the slow corner) can afford.

M6 and M7 widths. The top's grid joins M5 straps to M8 and the partitions'
M6 pins to M9 with stacked vias, and each stack leaves a pad on M6 and M7 as
wide as the strap above it (1.6 um), where the deck allows 640 nm. The
next grid adds M6 and M7 straps of at most 640 nm, so that every via joins
two neighbouring layers.

M4 spacing. The 76 markers lie inside slice 0 and slice 3, at the west edge
of buffer bank 5, between the macro's pins as the deck draws them from its
LEF and the shapes just outside it, 37 nm apart. The slice's own sign-off
runs (R3, R5) drew other windows and saw none of them, so the slice's PASS
does not rule them out. They need a look at the bank's pin access before
the next run.

Port buffers. The ports of the ingress streams run straight into the slices,
which reach the die's west edge, so the flow took the top's buffer off them
(run T1, where the buffer landed 360 um away). The sign-off command wants a
buffer or pad at every switching port of the level it checks. A buffer in
reach needs a column of rows between the die's edge and the slices, at least
14 um wide for taps, which moves the slices east and, with the keep-out at
60% across, widens the die.

Static IR. The top's drop is 9.27% on VDD and 8.31% on VSS at worst, at the
centre of a slice, where the run hangs that slice's 63.4 mW. Among the top's own cells
the worst is 3.2%, at the keep-out's north-west corner, where the rows and
the M5 straps stop. Both are over the top's share of 2%. The grid with M6 and
M7 straps that the DRC fix needs also gives the partitions' M6 pins and the
cells beside the keep-out more paths to the bumps.
