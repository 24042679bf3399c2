R4: whole sign-off of the scheduler with recorded figures
==========================================================

The scheduler's layout did not change from run R1: rebuilt from its stamps
with every flow change since, its final database, views and GDS came out
equal byte for byte. It went through a whole run of the sign-off command with
``--record`` (flow at commit aebe96c), which wrote its figures to
``runs/signoff.csv``::

    PASS  slack        passed, setup +56.5 ps (func, SS), hold +9.8 ps (FF)
    PASS  ir           2 of 2 items passed
    PASS  drc, lvs, routing, gatesim, equiv, coverage
    OPEN  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
    FAIL  record       nothing fails under the pending row release_scheduler:record: remove the row
    SIGNOFF FAIL release_scheduler (not signed off): 26 passed; failed: record; open: mutants

``record`` failed only because its pending row was removed after the run had
read the list; the figures were written, and the row is gone. The run used
the bench as it then stood in the working tree. With the bench's later runs
(commits 3bb25a0 to 9a0dde2) the scheduler's own draw catches 25 of 30, one
short of the bar. By a reading of the RTL, the five survivors change nothing
at a port or register:

- a term of the search's ``found`` flag that every flagged group already sets;
- a port's far flag out of reset set instead of clear, which the port's next
  enqueue clears before any descriptor can be far;
- ``e3_id`` and ``list_head`` without their resets, read only while their
  valid flags (which are reset) are set;
- an input FIFO entry reset to a wrong value, written before it is read;
- bit 61 of a descriptor word, always written 0 and never read.

These are listed as they stand; the design and the draw are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
   * - Setup slack (ps)
     - +56.5
   * - Hold slack, FF (ps)
     - +9.8
   * - Clock latency, mean at SS (ps)
     - 162
   * - Clock skew, port register skew (ps)
     - 35.0, 24.3
   * - Static IR drop (limit 1%)
     - 0.34%
   * - Power on the workload (mW)
     - 57.9
   * - Coverage, lines and branches
     - 98.8%, 98.4%
