synth-1: first synthesis and the window depth
=============================================

The first synthesis of the whole chip at the slow corner (1.08 V, 125 C) with
the technology and cell LEFs read, registers kept, and the count taken without
buffers and tie cells, as the specification sizes it. The same RTL was
synthesized at every fit window depth from 4 to 8.

.. list-table::
   :header-rows: 1

   * - W
     - cells
   * - 4
     - 60,682
   * - 5
     - 61,883
   * - 6
     - 60,001
   * - 7
     - 61,311
   * - 8
     - 62,540

The depth barely moves the count, because the fit's request queue is deeper
at W = 4 and 5 and the store and fit grow with W above 6. W = 6 gives the
lowest count, nearest the planned 31,000, and is kept. The count at W = 6 with
the final RTL of this run is 60,489, about twice the plan. Per unit it is
12,320 to 12,430 for each lane (fit 5,400, CFD 2,350, window store 2,270, hit
buffer control 780), 3,338 for the register file, 2,915 for the frame
assembler and port, 1,828 of glue in the core, 644 for the sorter and about
390 for each receiver. The planned sizes in the specification were corrected
to these counts. About 1,000 cells in each lane and 800 in the register file
are hold multiplexers on enable registers, which clock gating in synthesis
would remove. That has not been tried.

Synthesis's own estimate met 7.407 ns by 0.03 ns. Without repair and with
ideal clocks the worst path was -1.67 ns, in the time-correction divider of
each lane (``u_fit.div_remainder``), which placement repair later met.
