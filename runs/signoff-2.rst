signoff-2: second full sign-off run, with the record
====================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
579f123, after the fixes of signoff-1. The verdict was SIGNOFF FAIL with 24
checks passing. runs/signoff.csv holds the figures of this run.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, rtl, crossings, bench, coverage,
         mutants, placement, macros, grid, antenna, power, ir, parasitics,
         corners, slack, clocks, sdc, constrained, exceptions, goals
   FAIL  gatesim      final/test=testmode: scan outputs read 1010 in test mode
   FAIL  electrical   slew u_core.u_clkrst.u_back_gate.u_cell/SCE 3.83 ns (at most 2.507);
                      capacitance u_core.u_rx_a.mem[0][1]$_DFFE_PN0P_/Q 344 fF (at most 300)
   FAIL  lvs          only the stale pending row; every cell and connection matched
   OPEN  routing      72 pad nets on TopMetal2 at their bond pads (tool row)
   OPEN  drc          3 of 15 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.120 ns (func and bist, slow)
   * - hold slack
     - +0.067 ns (fast)
   * - clock insertion, worst clock
     - 2.33 ns (clk_div2, slow)
   * - port skew
     - 0.68 ns
   * - static IR drop
     - 1.43% (17.1 mV)
   * - power in the workload's full-load window
     - 116.6 mW (typical corner)
   * - utilization
     - 61.1%
   * - router markers
     - 0
   * - DRC markers
     - 2,338
   * - mutants caught
     - 26 of 30, and 19 of 20 in control logic

Causes and what followed
------------------------

gatesim
  The test-mode run required ``out_data[3:0]`` to read 0, which holds for
  the RTL, where the scan outputs are tied low, but not for the final
  netlist, whose chains drive them. The bench now checks only that they are
  never unknown. This has not yet been rerun through the sign-off command.

electrical
  The test_mode net reaches the SCE pins of the eleven root and write clock
  gates with a slew of up to 3.83 ns, and one receiver FIFO bit drives
  344 fF. Both want a buffer, which the flow's repair does not add on a net
  held constant by case analysis. Not fixed yet.

drc
  The markers are the fill's spacing to the pad ring (AFil.c1), density in
  800 um windows on Metal2 to Metal5 and global GatPoly and Metal2 density,
  and Metal1 and NWell spacing beside the north macro row where the cell
  rails were drawn back from the macro edges (M1.b, M1.e, NW.b1). Not fixed
  yet.

The clock tree was changed after this run (divider and shift output
registers delayed into the clk window, see route-2), so the figures of the
next run will move. The project's own checks ran on that later layout.
