place-4: spare groups in the base
=================================

Commit 1dbb497, the base flow through placement with the spare groups of the
specification (Spare cells). The groups are created after the timing-driven
placement, legalized with the rest and fixed before the clock tree.

From build/pnr/spares.rpt and the floorplan check:

.. code-block:: text

   spare grid: pitch 234.1 x 223.0 um over the band 597.3 to 1489.3 um
   spare_g16 at (1822.0 931.8) um, moved 55.1 um, 28 cells, 47 inputs on 6 ties
   spare_g17 at (2111.3 988.5) um, moved 56.7 um, 28 cells, 47 inputs on 6 ties
   spare area 15487.7 um2 of 1141174.1 um2 of cells, 1.36%
   u_core.u_frame   14 groups: g09 g14 g15 g16 g17 g18 g19 g24 g25 g26 g27 g28 g29 g39
   ok: 44 spare groups of 2 dff, 4 nand2, 4 nor2, 4 and2, 2 or2, 2 inv, 1 xor2,
       1 mux2, 1 buf, 1 delay, fixed, tied and open, out of the chains,
       15488 um2 (1.36 % of the cell area)

Eight grid points fell on the frame buffers or their halos and moved to the
nearest free row, seven of them into the frame channel. Every unit has
registers within 150 um of at least one group; each receiver has its own
group inside its fence.

Two faults were met on the way and fixed in the scripts:

- A tie net connected before its loads could not take them once it was held
  from change (ODB-0373), so the hold is set after the connections.
- The placement stage's own check counted the 88 spare flip-flops, whose
  clock pins are tied low, as unclocked registers and stopped. The check now
  fails on any unclocked register pin other than a spare's clock pin.
- The first routed base named each tie cell and its net alike
  (``spare_g00_tie_0``), which the sign-off command's netlist reader refused
  ("Cannot add cell ... a signal with the same name"). The nets are now
  ``spare_<group>_low_<n>``.

The base routed with no router violation and no antenna violation, setup
+0.433 ns and hold +0.062 ns in the flow's reports, against +0.530 ns and
+0.162 ns (reports of release 1.1). The placed netlist is proved equal to the
RTL (``make check-equiv-placed``), and the early sign-off run passes.
