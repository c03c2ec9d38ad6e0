holdmux-1: hold multiplexers of release 1.0
==========================================

The baseline for clock gating the enable registers. ``scripts/hold_mux.py``
was run on the synthesized netlist of release 1.0 (commit 7a3fdb2, the
``build/synth/roc_chip.v`` that signoff-6 synthesized from a clean checkout).
Its report is ``holdmux-1.txt`` in this folder, written by the script.

A hold multiplexer is the logic in front of a register that gives the
register its own output back while a select holds it. After mapping it is an
AND-OR-invert with an inverter, or it is merged with the new value's logic,
and only 19 cells of the netlist are mux cells. The script therefore finds it
by function: a register counts when its D input, taken up to five gate levels
back, equals its own output under one or two select literals. The bits of the
register's own vector do not count as a select, so the carry of a count is not
taken for an enable.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - hold multiplexers
   * - lane, each
     - 2,206
     - 1,534 to 1,568 (6,196 in all)
   * - register file
     - 848
     - 804
   * - frame assembler, ring and output port
     - 537
     - 346
   * - receiver, each
     - 137
     - 96 or 97 (385 in all)
   * - SPI slave
     - 102
     - 87
   * - BIST, readout control, sorter
     - 201
     - 36
   * - total
     - 11,066
     - 7,854

In each lane the window store holds 744 of them (one enable for the 93 bits of
each channel), the fit 358, the CFD 240 (the state of each channel and its
fine time), the prefetch and pointers 111, the two read registers 80 and the
read side 37 to 57. The register file's are its 64 ten-bit pedestal and
threshold registers, the template stage and the other configuration words,
each written by one decoded address.

The count is larger than the estimate of about 4,800 in synth-1, which
counted only the lanes' and the register file's plain enables. At least three
quarters of these 7,854 must go, which leaves at most 1,963.
