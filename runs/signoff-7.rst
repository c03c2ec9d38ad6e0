signoff-7: the register clock gates, full sign-off, SIGNOFF PASS
================================================================

``signoff run signoff/roc.toml -j 12 --record`` on the build of commit
24f465c, made from an empty build folder (``make gds``): synthesis, the
layout and the GDS merge with seal ring and fill, the RTL being that of
86c2d33 with the register clock gates. The run wrote the figures of
runs/signoff.csv. The project's own checks (``make own-checks``) ran after it
on the same layout, with the hand-off extraction of commit 4316bbe
(integration notes, Parasitics), whose typical SPEF equals the one that
the sign-off run wrote line for line below the header.

.. code-block:: text

   PASS  lock, design, size, placement, structure, antenna, equiv, bench,
         grid, parasitics, electrical, crossings, slack, corners, coverage,
         constrained, clocks, exceptions, sdc, power, macros, gatesim,
         routing, rtl, ir, drc, mutants, lvs, goals
   N/A   frozen, rebuilt, levels, faults, record (20 figures written)
   SIGNOFF PASS roc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OWN scan-sim PASS 0 mismatches
   OWN xcheck PASS 0 unknown
   OWN clock-check PASS 3.170 ns
   OWN idle-power PASS 9.7 %
   OWN bist-gate PASS 5134 cycles
   OWN utilization PASS 58.4 %

The sign-off run took 25 minutes of wall time (bench 300 s, mutants 1,299
s, lvs 1,478 s from its start); the own checks took 17 minutes, most of it the
idle-power check's two activity runs on the netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-7
   * - setup slack, worst mode and corner (ns)
     - +0.532 (func and bist, slow corner: rst_n to receiver D's reset
       bypass, a bound of 7 ns)
   * - hold slack, worst (ns)
     - +0.028 (every mode, fast corner: lane A's hit write pointer to its
       hit buffer's address)
   * - shift mode setup (ns)
     - +16.285
   * - power, func at the typical corner (mW)
     - 64.4
   * - static IR drop
     - 0.59% (VSS), 0.54% (VDD)
   * - DRC, LVS, routing, antenna, electrical
     - no marker; clean
   * - gatesim
     - 24 of 24 runs pass
   * - mutants caught
     - 28 of 30, 19 of 20 (one more proved equivalent)
   * - coverage, lines and branches
     - 99.2%, 98.4%
   * - cells after synthesis, as the command counts them
     - 48,652
   * - cell area (um2), wire length (m)
     - 1,213,240, 4.00
   * - standard cells in the layout
     - 61,037 (1,213,188 um2), 73,378 fill cells
   * - clock gates, clock-tree buffers (``make clock-cells``)
     - 281, 3,278
   * - own checks
     - clock insertion 3.170 ns (clk_div2, func, slow), clk skew 0.618 ns
       (shift, slow), idle power 9.7% (4.70 of 48.50 mW of standard-cell
       power), gate-level BIST 5,134 cycles, utilization 58.4%

Three drawn mutants survive. Two are those of release 1.0: the reset bypass
of receiver B's write side held off (mutant 23) and the first stage of
receiver A's write-pointer synchronizer without reset (mutant 26). The
third is new with this RTL: mutant 109 holds the condition ``s_update`` at 1
in the logic of lane D's CFD ``lobe`` register. It is listed in
signoff/pending and in the design review with its effect and the test
that would see it. The template read mutant that survived in release 1.0 is
not drawn from this RTL.

runs/timing/, doc/integration_figures.rst and runs/routed.png were made from
this build (``make timing-excerpts RUN=signoff-7``, ``make
integration-figures RUN=signoff-7``, ``make routed-picture``), with the
hand-off extraction above.
