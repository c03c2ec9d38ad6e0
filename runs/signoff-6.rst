signoff-6: release 1.0, full sign-off with the release bars, SIGNOFF PASS
==========================================================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` from a clean
checkout of commit 7a3fdb2 (release 1.0) into an empty build folder:
synthesis, the layout, the GDS merge with seal ring and fill, the views, the
full sign-off run under the release bars and the project's own checks, in
42 minutes of wall time. The verdict was SIGNOFF PASS, and every own check
passed.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench, crossings, antenna,
         placement, parasitics, electrical, slack, corners, grid, coverage,
         power, clocks, exceptions, constrained, sdc, macros, routing, lvs,
         gatesim, ir, drc, mutants, rtl, goals, record (22 of 22 figures
         equal to runs/signoff.csv)
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS roc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OWN scan-sim PASS 0 mismatches
   OWN xcheck PASS 0 unknown
   OWN clock-check PASS 3.113 ns
   OWN idle-power PASS 11.4 %
   OWN bist-gate PASS 5134 cycles
   OWN utilization PASS 61.1 %

The synthesized netlist and the routed DEF are byte for byte those of
signoff-5 and signoff-4; the merged GDS differs from that of signoff-5 only
in its time stamps (KLayout's layout comparison finds the two equal), so
drc-extra-1, run on the GDS of signoff-5, holds for it.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6
   * - setup slack, worst mode and corner (ns)
     - +0.480
   * - hold slack, worst (ns)
     - +0.056
   * - power, func at the typical corner (mW)
     - 113.8
   * - static IR drop
     - 1.14% (VSS), 1.11% (VDD)
   * - DRC markers
     - 0 (1,170 bond-pad markers inside the kit's pad cells not counted;
       extra rules left out by the release above 10,000 cells, run in
       drc-extra-1 with no marker)
   * - gatesim
     - 24 of 24 runs pass
   * - mutants caught
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 98.9%, 97.7%
   * - cells after synthesis, as the command counts them
     - 64,677
   * - cell area (um2), wire length (m)
     - 1,299,740, 3.90
   * - die (um2)
     - 6,375,630 (3,052 x 2,089 um)
   * - own checks
     - clock insertion 3.113 ns (clk_div2, slow), clk skew 0.368 ns, idle
       power 11.4%, gate-level BIST 5,134 cycles, utilization 61.1%

runs/timing/ and doc/integration_figures.rst were generated from this build
(``make timing-excerpts RUN=signoff-6`` and ``make integration-figures
RUN=signoff-6``); their figures equal those of signoff-5.
