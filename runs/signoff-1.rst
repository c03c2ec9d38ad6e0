signoff-1: first full sign-off run of the routed chip
=====================================================

``make signoff`` was run from a clean checkout of commit 299b77d: synthesis,
the whole flow to a merged GDS and the hand-off views, then the sign-off
command in func, shift and bist at the slow, typical and fast corners. The
verdict was SIGNOFF FAIL. Most failed checks failed only on pending rows
under which nothing failed any more, since the rows had been written before
the chip was routed.

.. code-block:: text

   PASS  lock, design, size, grid, bench, placement, coverage, macros, goals
   FAIL  equiv, rtl, antenna, power, ir, parasitics, electrical, slack,
         corners, gatesim, exceptions, constrained, clocks, sdc
           fail pending/*: nothing fails under the pending row ...: remove the row
   FAIL  mutants      25 of 30 caught (at least 85%)
   OPEN  structure    23 lockup latches not listed under [[allow]]
   OPEN  crossings    rst_n to u_core.u_rx_d.u_wr_rst_sync.stage1: stage 1 of 2
                      ... feeds scan_lockup_3_15, u_core.u_rx_d.u_wr_rst_sync.stage2
   OPEN  routing      72 nets above Metal5: adc_a_clk on TopMetal2 at 842.000 105.000 um ...
   OPEN  lvs          149 cells differ between the GDS and the database:
                      sg13g2_Corner has no layout in the GDS ...
   OPEN  drc          2 of 19 items passed
   ERROR record       runs/signoff.csv has no row for roc

Figures of the run: setup slack +0.319 ns, hold slack +0.066 ns over every
mode and corner, power 116.5 mW, 64,039 synthesized cells, cell area
1,301,300 um2 in a core of 3,221,600 um2.

Causes and fixes
----------------

Mutants
  The bench of that commit missed five of thirty drawn mutants. A test-mode
  run, a pair of lanes with unequal window offsets and a shuffled template
  read-back were added, which catch two of them (26 of 30 now). The other
  five cannot be shown at the pins, as doc/design_review.rst explains.

GDS without pads
  The GDS merge deleted each library's top cell together with every cell
  under it, which took the pad, corner and I/O filler cells out of the GDS.
  Both lvs and many drc markers follow from it (fill was drawn where the pads
  belong). Only cells that no other cell uses are pruned now, and the merge
  fails if a placed cell is lost. The KLayout scripts also exited 0 when
  they stopped on an error, which they no longer do.

Synchronizers in scan chains
  Where a chain passed from a synchronizer's first stage to a register of
  another branch, the first stage also fed a lockup latch. Each first stage
  is now followed in its chain by its own second stage.

Lockup latches
  They are listed under [[allow]] with their reason.

Bond pad nets
  The 72 signal pad nets meet their ports on TopMetal2 at the bond pads, which
  the routing check counts as signal routing above Metal5. This stands as a
  ``tool:`` row in signoff/pending. The router's own wires stay on Metal2 to
  Metal5, which the floorplan check holds.

Not run in this pass: the project's own checks, which the Makefile of that
commit did not yet call, and the extra DRC rules, which are left out above
10,000 cells.
