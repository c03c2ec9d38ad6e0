holdmux-2: hold multiplexers with the register clock gates
==========================================================

``make hold-mux`` on the synthesized netlist of commit 86c2d33, whose RTL
clocks the enable registers through 272 register gates. The report is
``holdmux-2.txt`` in this folder, written by ``scripts/hold_mux.py`` with the
same settings as holdmux-1.

.. list-table::
   :header-rows: 1

   * - unit
     - holdmux-1 (release 1.0)
     - holdmux-2
   * - lanes
     - 6,196
     - 424
   * - register file
     - 804
     - 28
   * - frame unit and output port
     - 346
     - 99
   * - receivers
     - 385
     - 387
   * - SPI, BIST, readout control, sorter
     - 123
     - 69
   * - total
     - 7,854
     - 1,007

6,847 of the 7,854, or 87%, are gone, against the three quarters asked for
(at most 1,963 left, which ``make check`` holds). What is left, group by group:

- Receivers, 96 to 98 each: the FIFO words, eight entries of 11 bits on the ADC
  clock behind the write gate, and the read pointer. A second gate in series
  on each ADC clock was not taken, because the receivers' clocks and fences
  were placed by hand for release 1.0.
- Lanes, 101 to 109 each: the CFD candidate state (56 bits), which changes
  only on an update sample inside its channel's group, the fit queue's head,
  tail and fill, the read side's alignment state, the hit buffer pointers'
  clear, and single flags such as ``fit_valid`` and ``info_valid``.
- Frame unit, 99: the write stage, frame start, end and number, the
  dropped total and the CRC, whose loads follow the end of a run through the
  lanes' ``flushed`` and ``in_sort``, and the registers on the divided clock.
- Register file, SPI, BIST, readout control and sorter, 97: groups of fewer
  than six bits, bit counters and state.

Counters inside a gated group, such as the refused count, still show a
hold where the count saturates.
