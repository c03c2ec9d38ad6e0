relayout-1: the three layouts after the frame unit's repair
============================================================

The frame unit's repair (commit 308567b) changes the assembler and the output
port, so the base and the derivative were laid out again from synthesis and
the change level was carried again on the new base's spares. The clock check
took the constraints' OCV from commit 8e47dab on, and on the first new
layouts it failed on both. The runs below were made in one build folder, the
base's and the derivative's side by side, each from floorplan to the routed
database with the route check (``make route check-route`` and ``make
w12-spef w12-check-route``), and the own clock check on the result. The
layout scripts and settings of the last runs are commit ac676df. The route
check's clock figures are midway between early and late arrival; the own
clock check's are with the OCV.

Causes
------

The new netlists place differently, and three things moved against the
limits. On the base, the forwarded clock's driver stood near the out_clk pad
and gave out_clk a sharp edge and an early clock, so out_data[0] to [3],
which pass a scan output mux, missed setup at 6.667 ns by 0.23 ns. With the
OCV, clk_div2 on the base came to 3.50 ns, because the divider was aligned
to the earliest clk register, and the receivers, clocked from the trunk in
shift, made 0.86 ns of skew against the latest lane register. On the
derivative, the divider's lead of 0.55 ns on the latest register gave
0.74 ns of skew with the OCV, while clk_div2 was already 3.67 ns.

The base's fixes follow the derivative's arrangement of the divided clock
(mux at the centre of the output registers, divider and forwarded clock's
driver beside it) and add a delay cell in front of the out_clk pad, which
moves out_clk later against the output registers. The divider leads the
latest clk register by 0.54 ns, where its skew and clk_div2's insertion
both stay inside their limits, and the receivers' and the output registers'
test clock inputs get delay cells that hold them within 0.3 ns of the latest
register in shift.

On the derivative no lead of the divider meets both limits: the insertion
needs about 0.75 ns of lead and the skew allows 0.5 ns. The lead of 0.45 ns
keeps the skew, and the insertion is listed as a miss. In shift the lockup
latches behind the receivers come out ahead of the registers that their
delay cells are aimed at, and that skew is listed too.

Runs
----

.. list-table:: base (own clock check with the OCV, slow corner)
   :header-rows: 1

   * - run
     - change
     - setup at 6.667 ns
     - clk_div2 insertion
     - skew func / shift
   * - base-1
     - release 1.4's scripts and settings
     - -0.225 ns, out_data[1]
     - 3.504 ns
     - 0.548 / 0.863 ns
   * - base-2
     - mux drives the leaf buffers (mux2_2), receivers held within 0.4 ns
     - -0.391 ns
     - 3.528 ns (route check)
     - not run
   * - base-3
     - mux at the output registers, divider lead 0.5 ns, mux change taken out
     - -0.099 ns, out_data[0]
     - 3.469 ns
     - 0.609 / 0.787 ns (receiver C's lockup latch)
   * - base-4
     - out_clk delay cell, receivers within 0.25 ns
     - met
     - 3.527 ns
     - 0.584 / 0.642 ns
   * - base-5
     - divider lead 0.58 ns
     - met
     - 3.415 ns
     - 0.652 / 0.714 ns
   * - base-6
     - divider lead 0.54 ns
     - met
     - 3.444 ns
     - 0.658 / 0.716 ns
   * - base-7
     - receivers within 0.3 ns, aimed at their lockup latches too
     - met
     - 3.444 ns
     - 0.658 / 0.716 ns
   * - base-8, base-9
     - latches taken out of the aim again (commit ac676df)
     - met
     - 3.422 ns
     - 0.650 / 0.678 ns

.. list-table:: derivative (own clock check with the OCV, slow corner)
   :header-rows: 1

   * - run
     - change
     - clk_div2 insertion
     - skew func / shift
   * - w12-a
     - release 1.4's scripts and settings
     - 3.667 ns
     - 0.743 ns / not taken (shift stopped on pins reached twice, before
       the check stopped at registers' data pins)
   * - w12-b
     - mux drives four leaf buffers
     - 3.654 ns (route check), 0.17 ns later than w12-a
     - not run
   * - w12-c
     - divider lead 0.45 ns, mux change taken out
     - 3.568 ns (route check)
     - not run
   * - w12-d
     - the base's out_clk delay cell; the tree builder then clocked the
       divider as an ordinary register
     - 3.939 ns (route check)
     - not run
   * - w12-e, w12-h
     - no out_clk delay cell, receivers within 0.25 ns (commit ac676df)
     - 3.743 ns
     - 0.658 / 0.748 ns (receiver D's lockup latch)
   * - w12-f
     - receivers within 0.3 ns, aimed at their lockup latches too
     - 3.733 ns
     - 0.654 / 0.803 ns

base-9 and w12-h are the layouts signed off in signoff-16. Both pass the
route check's timing at both corners in every mode, with no router marker.
The change level's stage (``eco/layout.tcl``) found the not-header mask of
header bit 18 behind repair buffers on the new base and stopped; it now
follows buffers and inverters to the mask, and routed the change with no
rule or antenna violation.

.. code-block:: text

   252efa6de78323ff0683b199470e02c3  build/pnr/roc_routed.def
   b92fcfb6dcf05b971f06403f4fcb926d  build/final/roc_chip.gds
   40518b9a8680a5d9f207861b3fb84c9c  build/eco1/pnr/roc_routed.def
   fec7343435f3ae8d9b7f4b922b318651  build/eco1/final/roc_chip.gds
   f5efd79cf03cf10b8eb68a23597580e5  build/w12/pnr/roc_routed.def
   1e6a5e002ad0177c3f79eeeeb21eca98  build/w12/final/roc_chip.gds

base-8 and base-9 gave the same DEF, and w12-h the figures of w12-e.
