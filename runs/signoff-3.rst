signoff-3: full sign-off run on the clock tree of route-2
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
b98f9fe, which holds the layout of route-2 and the RTL of the freeze. The
verdict was SIGNOFF FAIL with 25 checks passing. Its report was the work list
of the closure runs that follow. The figures of runs/signoff.csv were renewed
by later runs, not by this one.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, rtl, crossings, bench, coverage,
         mutants, antenna, placement, power, lvs, grid, parasitics, slack,
         corners, ir, macros, exceptions, clocks, constrained, sdc, goals
   FAIL  gatesim      nothing fails under the pending row roc:gatesim: remove the row
   OPEN  routing      top_layer: 72 nets above Metal5: adc_a_clk on TopMetal2 at 842.000 105.000 um, ...
   OPEN  electrical   slew u_core.u_rx_b.wr_bin[0]$_DFFE_PN0P_/D 2.578 ns (at most 2.507), 2 pins
   OPEN  drc          3 of 15 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.096 ns (func and bist, slow)
   * - hold slack, worst mode and corner
     - +0.070 ns (fast)
   * - power, workload at the typical corner
     - 116.6 mW
   * - static IR drop
     - 1.36% (16.3 mV)
   * - DRC markers
     - 2,337
   * - mutants caught
     - 26 of 30, 19 of 20
   * - own checks
     - scan-sim, xcheck, clock-check (3.165 ns), idle-power (10.7%),
       bist-gate (5,134 cycles), utilization (61.1%): all pass

The test-mode run of gatesim now passes on the final netlist, so its pending
row is stale. LVS passes, and its row of signoff-2 was already gone.

DRC markers by rule:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - where
   * - AFil.c1
     - 490
     - Activ fill against the seal ring, along the die edge (y = 36.5 um)
   * - M1.b, M1.e
     - 920, 456
     - top edge of the north hit buffer macros (y = 1,647.8 um)
   * - NW.b1
     - 435
     - top edge of the north template macro of lane D (y = 1,649.0 um)
   * - M2Fil.h to M5Fil.h
     - 11, 6, 6, 9
     - 800 um windows under 25%
   * - M2.j, GFil.g
     - 1, 1
     - global Metal2 and GatPoly density under 35% and 15%
   * - Cnt.c.SRAM
     - 2
     - east corner of the lane B and D hit buffers that faces the strip
       (x = 2,161.28 um)
   * - GFil.d
     - 1
     - GatPoly fill in the north-west corner, at (53.6, 2,048.5) um

The slew misses moved from the test_mode net of signoff-2 to the write
pointers of the receivers. Those nets join cells on both sides of a macro
row, and the routed wire is about four times the distance between the cells
(851 um for 220 um on u_core.u_rx_d.wr_bin[3]). The top_layer row was
true of this layout: the bond pads had taken the signal ports onto
TopMetal2.
