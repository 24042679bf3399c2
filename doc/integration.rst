Queenstown-NIE integration notes
================================

The engine is delivered as one hardened block, ``impairment_engine``, with its
four slices and its scheduler merged into its GDS. The ASIC places four such
engines. This note gives what you need to place, power, clock and time one of
them. The ports and registers are in the interface document, and the sizes
and budgets behind the floorplan are in the specification.

Views
-----

``make final-impairment_engine gds-impairment_engine`` rebuilds every view
from a clean checkout, with the partitions first. Every file lands in
``build/impairment_engine/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``final.gds``
     - The slices' and the scheduler's own layouts are merged in. The SRAMs
       are the kit's abstract cells.
   * - Abstract
     - ``impairment_engine.lef``
     - Pins, and an obstruction over the outline on every layer that the
       layout uses, open at the process monitor's keep-out below M7.
   * - Timing
     - ``impairment_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Each written in a session with its corner alone, from the func mode's
       SDC without the driving cells.
   * - Netlist
     - ``final.v``
     - The partitions are instances of ``impairment_slice`` and
       ``release_scheduler``, whose netlists are
       ``build/impairment_slice/final.v`` and ``build/release_scheduler/final.v``.
   * - Parasitics
     - ``final.spef``
     - The flow's extraction of the top's own nets. Each partition has its own
       ``final.spef``, read at its instance path for flat timing.
   * - Constraints
     - ``constraints/impairment_engine/func.sdc`` and ``shift.sdc``
     - Mission mode and scan shift.

The sign-off command's reports of each level are in
``build/signoff/<level>/report.json`` after ``make signoff``, and the runs that
made the figures are recorded in ``runs/``.

Hand-off set
~~~~~~~~~~~~

``make views`` collects what you need to integrate the engine into
``build/handoff/signoff/``. It first brings each level's timing views up to
date with its final database, a session a corner, and then copies the set as
built. If any file of the set is missing or empty, such as a sign-off report,
it lists each one with the make target that builds it, exits with an error
and leaves the previous set as it was. ``VIEWS_BUILD`` names another build
root, which is copied from as it stands.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``gds/``
     - Layout of the engine, with its partitions merged in, and of each
       partition
   * - ``lef/``, ``lib/``
     - Abstract of every level, and its timing views at the slow, typical and
       fast corners
   * - ``netlist/``
     - Routed netlist of every level
   * - ``spef/``
     - Parasitics of every level at SS, TT and FF
   * - ``sdc/``
     - Constraints of every level in mission mode (``func``) and scan shift
       (``shift``)
   * - ``pins/``
     - Pin file of each partition (pin, layer, side and location, from its
       abstract) and its port budgets in each mode (input and output delays,
       from its constraints)
   * - ``signoff/``
     - Verdict, figures and failed or open checks of each level's sign-off
       report
   * - ``MANIFEST``
     - Size, SHA-256 and source of every file, with each level's sign-off
       verdict and run folder

The parasitics are the sign-off command's own extraction, taken from the
run's ``parasitics/`` folder. Where a run kept none, the flow's
``final.spef`` stands in, and the manifest says so on that file's line. The
extraction uses the platform's one set of RC rules at every corner, so a
level's three SPEF files are equal (the manifest's SHA-256 shows it), and the
corners differ in their cell libraries alone. The
port budgets count from the mean arrival of the clock at the partition's port
registers, as the constraints do. The constraints read that arrival with a
procedure of the sign-off command's ``/opt/signoff/sdc.tcl``, so you need that
file to load them.

``make views-eco`` collects the same set after the late change into
``build/handoff/eco/``. It takes the changed slice from
``build/eco/impairment_slice/``, the top on it from
``build/eco/impairment_engine/``, and the scheduler as signed off. The top's
own layout is the signed-off one: ``make late-change`` reads the signed-off
top database with the changed slice's abstract and views
(``flow/late_change/top.tcl``), writes its DEF, netlist, SPEF, abstract and
timing views again, and stops if the DEF or the netlist differs from the
signed-off top's. Its GDS merges the changed slice's layout. The sign-off
reports are those of the late change's own configurations
(``build/signoff/impairment_slice_eco/`` and
``build/signoff/impairment_engine_eco/``), and each of them is required.

Release 1.1 is commit 89c38e1, and run E10, one ``make signoff`` of that
commit from a clean checkout, built both sets, 40 files each. The ``eco``
set, the design after the late change, is the one to integrate; the
``signoff`` set is the design before it. In both sets the partitions are
signed off (the slice and the changed slice SIGNOFF PASS at the release
bars, the scheduler SIGNOFF PASS), and the engine is not: its sign-off run
reads SIGNOFF OPEN in both, on the sign-off command's IR check alone, which
``signoff/pending`` lists as a fault of the command with the spread IR
analysis standing in. Neither set is therefore signed off as a whole. In
either set, a level counts as signed off only where
the manifest gives it a PASS verdict. The targets warn, and the manifest
notes, when a layout is newer than the report of its run or a partition's
layout is newer than the engine's, because that run may not cover the views
in the set.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 669 x 446 um
   * - Ingress ports ``rx<p>_*``
     - West edge, level with slice p (slice 0 at the south)
   * - Egress ports ``tx<p>_*``
     - East edge, beside the egress FIFOs, ports 0 and 1 south of the
       scheduler and 2 and 3 north of it
   * - AXI4-Lite, resets, ``cfg_phase``, test and scan ports
     - South edge, east of the keep-out
   * - ``clk``
     - South edge on M5, at x = 374.8 um
   * - Signal layers
     - M2 to M7
   * - Supply layers
     - M1 to M9, with the grid's top straps on M8 and M9

The process monitor's keep-out is 30 x 30 um, centred at (401.4, 178.4) um,
with a 5 um halo. The engine has no cell, row or wire below M7 in the 40 x
40 um square from (381.4, 158.4) to (421.4, 198.4) um. Its M7, M8 and M9
supply straps cross it, so the monitor's own wiring must stay below M7.

The monitor is placed inside the engine's outline. Give its instance a
location within that square, with the square's corners taken through the
engine instance's placement and orientation into chip coordinates, and allow
the overlap with the engine's instance in your placer. The abstract
obstructs M1 to M6 and the implant layers everywhere except in the square,
has no shape on V1 to V6 in it, and obstructs M7 to M9 over the whole
outline. ``make check-abstract`` reads the engine's abstract in both hand-off
sets and fails if a shape below M7 enters the square or if any metal from M1
to M9 is left open elsewhere.

Clock
-----

``clk`` enters at the south edge and runs north in the channel east of the
slices as a trunk. Each slice, the scheduler and the engine's own registers
are fed from the trunk through delay chains sized so that their registers
see the clock together. On the routed layout the top's registers see ``clk``
497 ps after the pin on average at the slow corner, 385 ps at the typical
and 324 ps at the fast one, as the timing views' sessions report. The
slices are aimed 10 to 18 ps ahead of the others at the slow corner.

Port budgets count from the mean arrival of the clock at the engine's port
registers, not from the ``clk`` pin. The timing views carry that insertion,
so balance the chip's tree to the engine's ``clk`` pin with them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``rx<p>_*`` (``rx<p>_tready`` out)
     - 410 ps
     - 380 ps
   * - ``tx<p>_*`` (``tx<p>_tready`` in)
     - 410 ps
     - 380 ps
   * - ``s_axil_*``, on ``cfg_clk``
     - 900 ps
     - 900 ps
   * - ``cfg_phase``
     - 410 ps
     - none

Minimum delays are 0 ps. The budgets were timed with a ``BUFx2_ASAP7_75t_R``
driving each input and 5 fF on each output. Every switching port has its own
buffer next to the pin.

``cfg_phase`` must toggle every ``clk`` cycle, from the chip's clock
controller, so that all four engines on one AXI4-Lite fabric agree on the
phase of ``cfg_clk``. A ``cfg_clk`` rising edge falls on each ``clk`` rising
edge that ends a cycle in which ``cfg_phase`` was 1.

Power
-----

The engine's grid has VDD and VSS straps of 1.6 um on M8 (horizontal) and M9
(vertical) at a pitch of 20 um, 544 nm straps on M7 and 288 nm straps on M6
at a pitch of 10.8 um, and each partition's M6 pins joined to the M7 straps.
The chip's flip-chip bumps are taken at a 40 um pitch in a checkerboard of
VDD and VSS, each on a 16 um pad over the M9 straps.
``signoff/impairment_engine.bumps.toml`` lists the feed points that the IR
analysis uses, and ``make bump-sources`` writes it again from the floorplan.
If the chip's bump array differs, regenerate it and run the IR checks again.

The static IR limit of 3% a rail is shared out as 2% in the engine's grid and
1% inside each partition. The README's table gives the measured drops and
the runs that made them.

Scan
----

Twelve chains run from ``scan_in[11:0]`` to ``scan_out[11:0]``: chains 2p and
2p+1 through slice p, 8 and 9 through the scheduler, and 10 and 11 through the
top level. ``test_mode`` and ``scan_en`` are 1 in shift, at up to 100 MHz.
Every clock gate passes its clock while ``scan_en`` is 1. The scan flops have
only an inverted output, so the chains invert the data that they shift, and a
pattern generator must trace each chain's inversions from the netlist, as
``make scan-shift`` does when it shifts a pattern through every chain of the
routed netlists.

Status
------

The README states which levels are signed off, and ``signoff/pending`` lists
each open check with its figure and cause. Take these into account before
you tape out with this block.
