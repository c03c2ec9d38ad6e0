signoff-12: release run of release 1.3
======================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` from a clean
checkout of 90de1e5 ("Release 1.3") on an empty build folder, 143 minutes.
Both layouts were rebuilt byte for byte: the routed DEFs of the base and the
change, and the base's and the change's GDS, have the md5 sums of the
working build that signoff-11 and eco1-4 signed off.

.. code-block:: text

   SIGNOFF PASS roc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS roc_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS roc_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS roc_eco1_150: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s        (each level)

.. list-table::
   :header-rows: 1

   * - figure
     - ``roc``
     - ``roc_150``
     - ``roc_eco1``
     - ``roc_eco1_150``
   * - setup, slow
     - +0.634 ns
     - +0.230 ns
     - +0.634 ns
     - +0.230 ns
   * - hold, worst
     - +0.045 ns
     - +0.045 ns
     - +0.045 ns
     - +0.045 ns
   * - setup, shift, slow
     - +16.83 ns
     - +16.83 ns
     - +16.83 ns
     - +16.83 ns
   * - period goal
     -
     - 6.667 ns
     -
     - 6.667 ns
   * - cell area
     - 1,237,232 um2
     - 1,237,232 um2
     - 1,237,232 um2
     - 1,237,232 um2
   * - power, typical
     - 63.4 mW
     - 69.0 mW
     - 63.4 mW
     - 69.0 mW
   * - IR drop
     - 0.57%
     - 0.63%
     - 0.57%
     - 0.63%
   * - frozen: cells added, removed, moved; nets rerouted
     -
     -
     - 0, 0, 0; 66
     - 0, 0, 0; 66
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The project's own checks ran on both layouts at both grades. Three of the
four sets ran in the recipe and passed. The fourth, the change level at
150 MHz, stopped before its first check: the recipe runs the sets side by
side, and two makes wrote the content stamp of the patched sources at once
(``mv: cannot stat 'build/eco1/src/inputs.sha256.new'``), so the recipe
ended with exit 2. That set was run on the same build afterwards by its own
target (``make eco1-own-checks OWN_GRADE=150``), and commit 6e180ee gives
each make its own temporary stamp file.

.. list-table:: Own checks of the release build
   :header-rows: 1

   * - check
     - roc, 135 MHz
     - roc, 150 MHz
     - roc_eco1, 135 MHz
     - roc_eco1, 150 MHz
   * - scan-sim
     - PASS 0 mismatches
     - PASS 0 mismatches
     - PASS 0 mismatches
     - PASS 0 mismatches
   * - xcheck
     - PASS 0 unknown
     - PASS 0 unknown
     - PASS 0 unknown
     - PASS 0 unknown
   * - clock-check
     - PASS 3.173 ns
     - PASS 3.173 ns
     - PASS 3.174 ns
     - PASS 3.174 ns
   * - idle-power
     - PASS 9.6 %
     - PASS 9.2 %
     - PASS 9.6 %
     - PASS 9.2 %
   * - bist-gate
     - PASS 5134 cycles
     - PASS 5134 cycles
     - PASS 5134 cycles
     - PASS 5134 cycles
   * - utilization
     - PASS 59.1 %
     - PASS 59.1 %
     - PASS 59.1 %
     - PASS 59.1 %

CI on a clean clone of the release commit with an empty HOME, run beside
this release run: 14 passed, 0 failed, 2,404 s.

The timing excerpts in runs/timing/ were written with ``make
timing-excerpts-all RUN=signoff-12`` from the working build, whose routed
DEFs are byte for byte those of this run and whose extraction differs only in
its date line; their figures equal those of grade-2 and eco1-4.
