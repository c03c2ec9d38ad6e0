Release 1.3 against release 1.2
===============================

Release 1.3 builds a new base with synthesis by unit, closes it at 150 MHz
and signs it off at both grades, and carries the lane drop bits onto it.
Release 1.2's figures are those of signoff-9 and eco1-3 at 135 MHz and of
grade-1 (its layout timed again) and an idle-power check of its layout at
150 MHz; release 1.3's are those of signoff-11, grade-2 and eco1-4, with the
own checks of the same layouts. The release run repeats them (runs/README.rst
names it).

.. list-table:: Synthesized cells by unit, without buffers and tie cells
   :header-rows: 1

   * - unit
     - release 1.2, flat (synth-2)
     - release 1.3, by unit
   * - lanes A, B, C, D
     - 9,581, 9,447, 9,576, 9,533
     - 9,817, 9,812, 9,878, 9,841
   * - receivers, each
     - 387 to 390
     - 476
   * - frame unit and output port
     - 2,419
     - 2,691
   * - register file
     - 2,028
     - 2,476
   * - merge sorter
     - 655
     - 1,013
   * - SPI, BIST, readout, clocking
     - 529
     - 536
   * - core glue and top
     - 1,712
     - 20
   * - total
     - 47,032
     - 47,988

The flat build put the logic that it shared across borders under the core's
path (1,706 cells), which the build by unit keeps inside each unit.

.. list-table:: Layout and sign-off
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - cells placed (sign-off)
     - 62,425
     - 63,784
   * - cell area
     - 1,229,160 um2
     - 1,237,232 um2
   * - utilization (sign-off)
     - 58.9%
     - 59.1%
   * - setup at 135 MHz, func and bist, slow / typ / fast
     - +0.435 / +1.131 / +1.284 ns
     - +0.634 / +1.238 / +1.348 ns
   * - setup at 150 MHz, func and bist, slow / fast
     - -0.367 / +0.533 ns (17 endpoints fail)
     - +0.230 / +0.608 ns (typ +0.498 ns)
   * - setup, shift, slow
     - +16.34 ns
     - +16.83 ns
   * - hold, slow / typ / fast, worst mode
     - +0.187 / +0.127 / +0.062 ns
     - +0.211 / +0.123 / +0.045 ns
   * - full-load power, typical corner, 135 / 150 MHz
     - 64.0 mW / not signed off
     - 63.4 / 69.0 mW
   * - standard-cell power at load and at idle, 135 MHz
     - 48.1 and 4.7 mW, 9.9%
     - 47.5 and 4.6 mW, 9.6%
   * - standard-cell power at load and at idle, 150 MHz
     - 52.6 and 5.0 mW, 9.5%
     - 51.9 and 4.8 mW, 9.2%
   * - clk_div2 insertion, slow corner
     - 3.133 ns
     - 3.173 ns
   * - clk skew, worst mode and corner
     - 0.547 ns
     - 0.569 ns
   * - IR drop, 135 / 150 MHz
     - 0.59% / not run
     - 0.57% / 0.63%
   * - spares in the base
     - 15,488 um2, 1.26%
     - 15,488 um2, 1.34% of the placed cell area (1.25% by sign-off's area)
   * - change level: spares used, nets rerouted
     - 30, 62
     - 31, 66
   * - change level: cells added, removed, moved
     - 0, 0, 0
     - 0, 0, 0
   * - change level: sign-off equiv check
     - 79 registers undecided (fault of the command)
     - passes, 6 of 6 items
   * - change level: equivalence checker against the patched RTL
     - EQUIVALENT
     - EQUIVALENT
   * - change GDS: top-metal fill squares
     - 240 of 53,649
     - 53,649 of 53,649

The 150 MHz figures of release 1.2 take its layout under the new constraints,
with the reset and SPI bound of 6.2 ns; its own idle-power check at 150 MHz
ran on that layout with the released bench at 6.667 ns. Release 1.2 was not
signed off at 150 MHz.
