Release 1.1 against release 1.0
===============================

Release 1.1 clocks the enable registers through clock gates in place of a
hold multiplexer on each bit (specification, Register clock gates), and
hands off parasitics from the open extractor (integration notes,
Parasitics). Every figure names its run; the records are in this folder.
Release 1.0's clock and per-mode figures come from rebuild-1.0, its
layout rebuilt from the release commit with slack equal to signoff-6's,
and were read with the same extraction as release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - target of 1.1
   * - hold multiplexers
     - 7,854 of 11,066 registers (holdmux-1)
     - 1,007 (holdmux-2), 87% gone
     - at least three quarters gone
   * - logic cells after synthesis, count by unit
     - 61,186 (signoff-4, release 1.0's README); 61,100 on rebuild-1.0
     - 47,032 (synth-2)
     - reported against 61,186
   * - cells after synthesis, as the sign-off command counts them
     - 64,677 (signoff-6)
     - 48,652 (signoff-7)
     -
   * - cell area, sign-off's cell_area_um2
     - 1,299,740 um2 (signoff-6)
     - 1,213,240 um2 (signoff-7), 6.7% less
     - below 1,299,740
   * - standard cells in the layout
     - 74,929 (rebuild-1.0)
     - 61,037 (signoff-7)
     -
   * - utilization (own check)
     - 61.1% (signoff-6)
     - 58.4% (signoff-7)
     -
   * - clock gates
     - 9 (rebuild-1.0)
     - 281 (signoff-7)
     -
   * - clock-tree buffers
     - 2,165 (rebuild-1.0)
     - 3,278 (signoff-7)
     -
   * - clk insertion / skew, worst mode and corner
     - 2.562 / 0.390 ns (rebuild-1.0)
     - 2.851 / 0.618 ns (signoff-7)
     - 3.5 / 0.7 ns
   * - clk_div2 insertion / skew
     - 3.195 / 0.025 ns (rebuild-1.0); 3.113 ns with the router's
       extraction (signoff-6)
     - 3.170 / 0.006 ns (signoff-7)
     - 3.5 / 0.7 ns
   * - adc_a_clk to adc_d_clk insertion / skew, worst of the four
     - 2.033 / 0.189 ns (rebuild-1.0)
     - 2.140 / 0.183 ns (signoff-7)
     - 3.5 / 0.7 ns
   * - setup slack, func / shift / bist (slow corner)
     - +0.480 / +16.979 / +0.480 ns (rebuild-1.0, equal to signoff-6)
     - +0.532 / +16.285 / +0.532 ns (signoff-7)
     - at least 0
   * - hold slack, func / shift / bist (fast corner)
     - +0.056 ns in each mode (rebuild-1.0, equal to signoff-6)
     - +0.028 ns in each mode (signoff-7)
     - at least 0
   * - clock gate enables timed, worst enable setup / hold
     - not reported in release 1.0
     - 281 of 281 in every mode at both corners, +1.040 / +0.324 ns
       (signoff-7 layout, runs/timing)
     - all timed
   * - full-load power, func, typical corner, workload activity
     - 113.8 mW (signoff-6)
     - 64.4 mW (signoff-7), 43% less
     - at most 105 mW
   * - idle power, standard cells idle against full load
     - 11.4%, 11.2 of 98.4 mW (signoff-6)
     - 9.7%, 4.70 of 48.50 mW (signoff-7)
     - at most 11.4%
   * - static IR drop, worst rail
     - 1.14% (signoff-6)
     - 0.59% (signoff-7)
     - at most 3%
   * - sign-off verdict
     - SIGNOFF PASS with the release bars (signoff-6)
     - SIGNOFF PASS (signoff-7); the release run is recorded in the README
     - SIGNOFF PASS with the release bars

The clock-tree buffers rose by 1,113 because every register gate gets a
small tree of its own below it, and the clk skew rose with them, as the
plan's Place in the tree section expected; both stay within the limits.
The worst hold slack fell from +0.056 to +0.028 ns, on a different path:
lane A's hit write pointer into its hit buffer's address pin, a macro
input. The flow repairs hold with a 0.1 ns margin after the clock tree and
at global route, on estimated wires, and the routed wires take part of that
margin back. It stays positive at sign-off in every mode.
