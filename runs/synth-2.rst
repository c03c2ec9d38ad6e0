synth-2: synthesis with the register clock gates
================================================

Synthesis of commit 86c2d33 at the slow corner, with the settings of synth-1
and the same count by unit (buffers and tie cells left out). The register
clock gates are instances of the kit's integrated clock gate, which synthesis
keeps as they stand.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0 (signoff-6)
     - synth-2
   * - lane, each
     - 12,506 to 12,575
     - 9,447 to 9,581
   * - register file
     - 3,374
     - 2,028
   * - SPI slave
     - 362
     - 230
   * - frame assembler, ring and output port
     - 2,931
     - 2,419
   * - receiver, each
     - 391 to 393
     - 387 to 390
   * - sorter, BIST, readout, clocking and glue
     - 2,725
     - 2,666
   * - total
     - 61,100
     - 47,032

The netlist holds 281 clock gates (272 register gates and the nine root and
write gates of release 1.0) and the same 11,066 registers. Its area, pads
and macros included, is 3,083,897 um2 against 3,211,247 um2. The worst path
under ideal clocks and before any repair is -1.67 ns in the fit's
time-correction divider, as in release 1.0 (-1.50 ns), and placement repair
meets it. The equivalence check proves the netlist equal to the RTL with
``scan_en`` and ``test_mode`` at 0 (EQUIVALENT, exit 0).

A first synthesis of commit 9d71788 gave 46,730 cells and 1,022 hold
multiplexers. Its fit queue gates took an undriven test input, which
synthesis tied low, and the own scan-shift check failed on it (16,596
mismatches, the queue entries stuck). Commit 86c2d33 connects them, and the
figures above are its own.
