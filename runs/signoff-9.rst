signoff-9 and eco1-3: both levels of release 1.2
================================================

Full sign-off runs of the two layouts that make builds from the release's
files: signoff-9 on the base ``roc`` (``signoff run signoff/roc.toml``, the
layout of place-4 routed), and eco1-3 on the change level ``roc_eco1``
(``signoff run signoff/roc_eco1.toml``, the layout of eco1-1 with the
patched bench of commit b59fd9f). A full rebuild of the base from synthesis
reproduced the change's routed DEF and netlist byte for byte.

.. code-block:: text

   SIGNOFF PASS roc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed
   SIGNOFF OPEN roc_eco1 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults
   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed
           note: nets_rerouted = 62, with no bound

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-8)
     - base (signoff-9)
     - change (eco1-3)
   * - setup, func, slow corner
     - +0.532 ns
     - +0.435 ns
     - +0.389 ns
   * - hold, every mode, fast corner
     - +0.028 ns
     - +0.062 ns
     - +0.062 ns
   * - setup, shift, slow corner
     - +16.29 ns
     - +16.34 ns
     - +16.34 ns
   * - cell area
     - 1,213,240 um2
     - 1,229,160 um2
     - 1,229,160 um2
   * - cells placed
     - 61,037 logic
     - 62,425
     - 62,425
   * - power, func, typical
     - 64.4 mW
     - 64.0 mW
     - 64.0 mW
   * - IR drop
     - 0.59%
     - 0.59%
     - 0.59%
   * - utilization
     - 58.4%
     - 58.9%
     - 58.9%
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - cells added, removed, moved, resized
     -
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     -
     - 62

The change's setup loss of 46 ps is on the header path, from ``state[1]``
through the new header-state and header-bit gates into ``crc[8]`` (+0.389
ns); the base's worst path is ``rst_n`` to receiver D's reset bypass
(+0.435 ns). Hold is unchanged, so no spare
delay cell was needed.

The project's own checks on both layouts (``make own-checks``,
``make eco1-own-checks``): scan shift with no mismatch, no unknown control
output in the four-state runs, clk_div2 insertion 3.133 ns and clk skew
0.547 ns at most (shift, slow corner) on both, BIST of all ten macros in
5,134 cycles at gate level, utilization 58.9%, idle power 9.9% of full load on both.

The one open item is the equiv check of ``roc_eco1`` (eco1-2), a fault of the
command, for which the equivalence checker's proof stands in. The record
file gained the change level's rows from a run with ``--record``, and the
base's rows were renewed the same way.
