place-1: first placement on the floorplan
=========================================

The full netlist (60,306 cells, 11,066 registers, ten macros) was placed on
the pad-limited floorplan: die 3,052 x 2,089 um, core 2,341 x 1,376 um, macro
rows inside 80 um escape strips, 40 um halos, the receivers fenced into their
strips, and four scan chains of 2,766 and 2,767 flops with 22 lockup latches.

Three faults were found and fixed in this run.

.. list-table::
   :header-rows: 1

   * - cause
     - before
     - fix
     - after
   * - a chain started in another clock branch than its scan input
     - scan-in crossing -0.48 ns
     - each chain starts in the branch of its scan input
     - gone
   * - timing-driven placement left rst_n to the far receivers as chains of
       small buffers
     - -1.15 ns
     - setup repair after placement
     - +1.11 ns
   * - the template read registers drifted up to 200 um from their macro
     - worst SRAM read +0.50 ns
     - the 448 read registers are fixed in the two rows past the halo, over
       the pins, 42 to 48 um away
     - +0.99 ns

The placed WNS was -0.06 ns on ``out_data[0]``, with 58.9% utilization and no
global-route overflow. This run timed the pad cells with the placeholder
delays of the kit's dummy I/O library, which place-2 corrected.
