route-2: the divider in the clk skew
====================================

The project's own clock check on the layout of signoff-1 failed: the clk skew
was 1.12 ns in func and 1.36 ns in shift at the slow corner, against 0.7 ns.
The tree builder clocks the divider that makes clk_div2 at about 1.2 ns,
while the other clk registers and the ten macro clock pins arrive at 2.1 to
2.4 ns. In shift the output registers take clk through the test input of the
output mux and arrive at 1.54 ns. The sign-off command's clocks check passed,
since it judges the registers on port paths.

The clock tree stage now puts delay cells in front of the divider's clock pin
and of the output mux's test input, longest first, until the registers behind
them arrive within 0.15 ns of the earliest other clk register at the slow
corner. The added delay made global routing detour the clock net of receiver
D's write gate through the gap between the macros (adc_d_clk skew 0.82 ns), so
that gate is now placed at its registers.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - before
     - after
   * - clk skew, func and bist
     - 1.118 ns
     - 0.240 ns
   * - clk skew, shift
     - 1.362 ns
     - 0.594 ns
   * - clk_div2 insertion
     - 2.307 ns
     - 3.165 ns
   * - func setup / hold
     - +0.077 / +0.211 ns
     - +0.066 / +0.193 ns
   * - fast hold
     - +0.063 ns
     - +0.069 ns

clk_div2 keeps only 0.34 ns to its 3.5 ns insertion limit. Seen to fail:
with at most one delay cell allowed the stage stops with "still at 1.9179 ns
after 1 delay cells".

The project's own checks on this layout (make own-checks):

.. code-block:: text

   OWN scan-sim PASS 0 mismatches 98 s
   OWN xcheck PASS 0 unknown 1 s
   OWN clock-check PASS 3.165 ns 93 s
   OWN idle-power PASS 10.7 % 603 s
   OWN bist-gate PASS 5134 cycles 143 s
   OWN utilization PASS 61.1 % 2 s

The idle-power figure takes its activity from a simulation of the bench's
workload run on the routed netlist and its parasitics at the typical corner:
100.7 mW over the full-load window and 10.8 mW over the idle window.
