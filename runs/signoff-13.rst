signoff-13: the full recipe after the stamp and CI fixes
========================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` from a clean
checkout of 845fd22 on an empty build folder, 7,937 s (132 minutes), exit
status 0. The commits since the release commit 90de1e5 change only the
content stamps' temporary files (6e180ee), tests and their build options,
and documents, so this run repeats signoff-12 with the fixed recipe.

Both layouts were rebuilt byte for byte: the routed DEFs of the base and
the change and both GDS files have signoff-12's md5 sums.

.. code-block:: text

   SIGNOFF PASS roc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS roc_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS roc_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS roc_eco1_150: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s        (each level)

Setup at the slow corner +0.634 / +0.230 / +0.634 / +0.230 ns, hold
+0.045 ns on all four, cell area 1,237,232 um2, power 63.4 / 69.0 / 63.4 /
69.0 mW (roc, roc_150, roc_eco1, roc_eco1_150): the figures of signoff-12.

All four sets of the project's own checks ran in the recipe this time, side
by side, and passed:

.. code-block:: text

   == own                                  == own_150
   OWN scan-sim PASS 0 mismatches 96 s      OWN scan-sim PASS 0 mismatches 95 s
   OWN xcheck PASS 0 unknown 2 s            OWN xcheck PASS 0 unknown 1 s
   OWN clock-check PASS 3.173 ns 83 s       OWN clock-check PASS 3.173 ns 85 s
   OWN idle-power PASS 9.6 % 832 s          OWN idle-power PASS 9.2 % 777 s
   OWN bist-gate PASS 5134 cycles 110 s     OWN bist-gate PASS 5134 cycles 112 s
   OWN utilization PASS 59.1 % 4 s          OWN utilization PASS 59.1 % 4 s
   == own_eco1                             == own_eco1_150
   OWN scan-sim PASS 0 mismatches 93 s      OWN scan-sim PASS 0 mismatches 92 s
   OWN xcheck PASS 0 unknown 2 s            OWN xcheck PASS 0 unknown 1 s
   OWN clock-check PASS 3.174 ns 83 s       OWN clock-check PASS 3.174 ns 87 s
   OWN idle-power PASS 9.6 % 1045 s         OWN idle-power PASS 9.2 % 1024 s
   OWN bist-gate PASS 5134 cycles 94 s      OWN bist-gate PASS 5134 cycles 96 s
   OWN utilization PASS 59.1 % 3 s          OWN utilization PASS 59.1 % 3 s
