C1: scan shift and four-state reset checks
==========================================

The scan shift simulation (``make scan-shift``) and the four-state reset
check (``make reset-x``) ran on the netlists of run P4 and on the RTL of
commit 90f7f84.

Every chain was traced from its ``scan_out`` back to its ``scan_in`` in the
placed netlist, then shifted with 512 bits of a pseudo-random pattern and a
walking one at 100 MHz, with ``scan_en`` and ``test_mode`` at 1.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Flops
     - Polarity
     - Mismatches
   * - ``impairment_slice``
     - 0, 1
     - 4,300, 4,299
     - non-inverting, inverting
     - 0
   * - ``release_scheduler``
     - 0, 1
     - 2,783, 2,783
     - inverting, inverting
     - 0
   * - ``impairment_engine`` (own chains)
     - 10, 11
     - 3,612, 3,611
     - non-inverting, inverting
     - 0

A copy of the scheduler's netlist with one scan input tied low fails the
trace (``FAIL: chain 0: trace stops at open 1'b0 after 1762 flops``), and one
with a clock gate's test enable tied low fails the shift on both chains.

The reset check starts every level from X with X SRAM contents, asserts both
resets for 16 cycles and watches every control output for 400 cycles. No
output was unknown once the reset had taken effect. Copies of the RTL with
``s_axil_bvalid`` or the slice's ``rx_tready`` left without reset fail it.

Not run yet: both checks on routed netlists, and the reset check on a
netlist. ``scan_out`` is a constant in the RTL, so that part of the reset
check cannot fail there.
