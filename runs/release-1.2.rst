Release 1.2 against release 1.1
===============================

Release 1.2 adds spare-cell groups to the base and carries the first change
request on them as a metal-only level. Release 1.1's figures are those of
signoff-8; the base's of signoff-9 and the change level's of eco1-3, with
the own checks of the same layouts; spare figures from place-4 and eco1-1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - base ``roc``
     - change ``roc_eco1``
   * - synthesized cells as sign-off counts them
     - 48,652
     - 48,652 (the same netlist)
     - 48,647 (the patched RTL resynthesized)
   * - cells placed
     - 61,037 logic
     - 62,425, of them 1,232 spares and tie cells
     - 62,425, 30 spares in use
   * - cell area
     - 1,213,240 um2
     - 1,229,160 um2
     - 1,229,160 um2
   * - spare cells by type (base)
     -
     - 88 scan flip-flops with reset, 176 NAND2, 176 NOR2, 176 AND2, 88 OR2,
       88 inverters, 44 XOR2, 44 MUX2, 44 buffers, 44 delay cells, 264 tie
       cells; 15,488 um2, 1.26% of the cell area
     - used: 4 flip-flops, 10 AND2, 5 NAND2, 8 NOR2, 1 OR2, 2 inverters
   * - full-load power
     - 64.4 mW
     - 64.0 mW
     - 64.0 mW
   * - idle power
     - 9.7%
     - 9.9%
     - 9.9%
   * - clk_div2 insertion, slow corner
     - 3.170 ns
     - 3.133 ns
     - 3.133 ns
   * - clk skew, worst mode and corner
     - 0.618 ns
     - 0.547 ns
     - 0.547 ns
   * - setup, func / bist / shift, slow corner
     - +0.532 / +0.532 / +16.29 ns
     - +0.435 / +0.435 / +16.34 ns
     - +0.389 / +0.389 / +16.34 ns
   * - hold, every mode, fast corner
     - +0.028 ns
     - +0.062 ns
     - +0.062 ns
   * - frozen check
     -
     -
     - base layers, ports, pins, pin order, outline and TopVia1 to
       TopMetal2 unchanged; 0 cells added, removed, moved or resized; 62
       nets rerouted
   * - sign-off verdict
     - PASS
     - PASS
     - OPEN (equiv, a fault of the command; eco1-2)
