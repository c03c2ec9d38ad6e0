signoff-8: release 1.1, full sign-off with the release bars, SIGNOFF PASS
=========================================================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` from a clean checkout
of commit ec98cab (release 1.1) into an empty build folder: synthesis, the
layout, the GDS merge with seal ring and fill, the hand-off extraction and
views, the full sign-off run under the release bars and the project's own
checks, in 56 minutes of wall time beside a CI run of the same commit. The
verdict was SIGNOFF PASS, and every own check passed.

.. code-block:: text

   PASS  lock, design, size, structure, crossings, antenna, bench,
         placement, equiv, grid, parasitics, electrical, slack, corners,
         coverage, power, exceptions, clocks, constrained, sdc, macros, lvs,
         ir, routing, gatesim, drc, rtl, mutants, goals, record (22 of 22
         figures equal to runs/signoff.csv)
   N/A   rebuilt, frozen, levels, faults
   SIGNOFF PASS roc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OWN scan-sim PASS 0 mismatches
   OWN xcheck PASS 0 unknown
   OWN clock-check PASS 3.170 ns
   OWN idle-power PASS 9.7 %
   OWN bist-gate PASS 5134 cycles
   OWN utilization PASS 58.4 %

The synthesized netlist and the routed DEF are byte for byte those of
signoff-7, and the hand-off SPEF differs only in its date line, so every
figure of signoff-7 (runs/signoff-7.rst), the timing excerpts in
runs/timing and the comparison in runs/release-1.1.rst hold for this run:
setup +0.532 ns, hold +0.028 ns, 64.4 mW, cell area 1,213,240 um2, 48,652
cells after synthesis, IR drop 0.59%, clock insertion 3.170 ns, idle power
9.7%.

signoff/pending held the one row of the project's own (the CFD lobe
mutant), which no check reads; the release bars passed with it.
