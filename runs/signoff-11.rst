signoff-11: full sign-off of the four levels
============================================

The layouts of grade-2 (base) and eco1-4 attempt 4 (change), signed off at
both grades with ``--record``, two levels at a time, on commit 26f6bcd and
its working tree.

.. code-block:: text

   SIGNOFF PASS roc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS roc_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL roc_eco1 (not signed off): 29 passed; failed: electrical
   SIGNOFF FAIL roc_eco1_150 (not signed off): 29 passed; failed: electrical
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core.u_frame.u_assembler.state[1]$_DFFE_PN0P_/Q 9 (at most 8)

Both change levels passed equiv (6 of 6) and frozen (0 cells added, removed
or moved). Their only miss was the fanout of ``state[1]``, which the stage's
inverter on it took from 8 to 9. Attempt 5 of eco1-4 takes the header state
from the base's own not-header gate instead, and its checks of equiv,
electrical, slack and frozen pass at both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - ``roc``
     - ``roc_150``
     - ``roc_eco1``
     - ``roc_eco1_150``
   * - setup, func and bist, slow
     - +0.634 ns
     - +0.230 ns
     - +0.634 ns
     - +0.208 ns
   * - setup, func, typ / fast
     - +1.238 / +1.348 ns
     - +0.498 / +0.608 ns
     -
     -
   * - hold, worst (shift, fast)
     - +0.045 ns
     - +0.045 ns
     - +0.045 ns
     - +0.045 ns
   * - setup, shift, slow
     - +16.83 ns
     - +16.83 ns
     - +16.83 ns
     - +16.83 ns
   * - cell area
     - 1,237,232 um2
     - 1,237,232 um2
     - 1,237,232 um2
     - 1,237,232 um2
   * - power, typical corner
     - 63.4 mW
     - 69.0 mW
     - 63.4 mW
     - 69.0 mW
   * - IR drop
     - 0.57%
     - 0.63%
     - 0.57%
     - 0.63%
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - BIST cycles (bench)
     - 5,120
     - 5,119
     - 5,120
     - 5,119

Own checks of the base: idle power 9.6% at 135 MHz and 9.2% at 150 MHz,
clk_div2 insertion 3.173 ns, worst skew 0.569 ns (clk, shift, slow), BIST
5,134 cycles at gate level, scan shift and the four-state run clean. The
change's own checks were not taken from this run, since its layout changed
with attempt 5.
