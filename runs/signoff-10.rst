signoff-10: release run of release 1.2
======================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` from a clean checkout
of commit 02019b3 ("Release 1.2"), on an empty build folder. The base, the
change level and both sign-off runs were built and run by it; the synthesized
netlists and routed DEFs of both levels are byte for byte those of signoff-9
and eco1-3, and every recorded figure is equal.

.. code-block:: text

   SIGNOFF PASS roc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL roc_eco1 (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults
   ERROR equiv        5 of 6 items passed, 1421 s
           error registers: 79 of 11075 registers' next states are undecided: ...
   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       22 of 22 items passed

Under the release bars an open row counts as a failure, so the change level
ends FAIL where eco1-3, without them, ended OPEN with the same single item:
the equiv check's undecided multiplier registers, a fault of the command
(eco1-2), for which the equivalence checker's proof stands in. Every other
check of both levels passed.

The recipe then stopped before the project's own checks: its new step that
runs the two levels side by side exited on the change level's failure under
the shell's exit-on-error. The own checks were run on the same build by
``make own-checks`` and ``make eco1-own-checks``, and the recipe was fixed
in commit 8743bd6.

.. list-table:: Own checks on the signoff-10 build
   :header-rows: 1

   * - check
     - base ``roc``
     - change ``roc_eco1``
   * - scan shift, four chains
     - 0 mismatches
     - 0 mismatches
   * - four-state run
     - 0 unknown
     - 0 unknown
   * - clock: clk_div2 insertion, clk skew (worst)
     - 3.133 ns, 0.547 ns
     - 3.133 ns, 0.547 ns
   * - idle power
     - 9.9%
     - 9.9%
   * - BIST at gate level, all ten macros
     - 5,134 cycles
     - 5,134 cycles
   * - utilization
     - 58.9%
     - 58.9%
