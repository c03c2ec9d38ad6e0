synth-w12-1: trial synthesis of the long-window derivative
==========================================================

Synthesis of the derivative ``roc_w12`` by ``make w12-synth``, on commit
ccbac4c with the derivative's RTL patch in the working tree. The
sources are the released RTL with the change level's patch and the
derivative's patch applied (``make w12-src``, no offset or fuzz). The run
uses the base's script and settings at the 150 MHz grade, with the 512x32
template views added to the base's Liberty and LEF lists for this target
only. It reads no border times, because every lane and the units around the
BIST bus change. The count by unit leaves out buffers and tie cells, as in
synth-2.

.. list-table::
   :header-rows: 1

   * - unit
     - base (release 1.3)
     - synth-w12-1
   * - lane, each
     - 9,812 to 9,878
     - 11,529 to 11,587
   * - register file
     - 2,476
     - 2,511
   * - SPI slave
     - 230
     - 230
   * - frame unit
     - 2,691
     - 2,674
   * - receiver, each
     - 476
     - 476
   * - merge sorter
     - 1,013
     - 999
   * - BIST controller
     - 194
     - 206
   * - clocking, readout control, core glue and top
     - 132
     - 134
   * - total
     - 47,988
     - 54,923
   * - registers
     - 11,066
     - 14,061
   * - buffers and tie cells
     - 1,586
     - 1,096

The netlist holds four ``RM_IHPSG13_1P_512x32_c2_bm_bist`` at
``u_core.u_lane_X.u_tmpl.g_macro.u_mem`` and the four template clock gates
``u_core.u_clkrst.u_tmpl_gate_0`` to ``_3``. Each template gate takes the
enable and test enable nets of its lane's root gate and drives only A_CLK
and A_BIST_CLK of its macro. The four lane drop flags of the change level
are flip-flops. With buffers, the count is 56,129 cells, under the
derivative's ceiling of 70,000.

What grew
---------

Each lane gains 747 registers. The window store keeps 18 samples of each
channel in place of 9 (720 flip-flops) and a fourth bit of each channel's
sample count (8). The CFD's window-left count of each channel takes a fourth
bit (8), the fit's index, its copy of the count and the count of each queue
entry take one more bit (10), and the template collar one more address bit.
The BIST controller adds two (its address counter and the bus's address
register), the register file one (the template address) and the frame unit
four (the lane drop flags).

The logic grows mainly in the store's fit read, a 144-to-1 multiplexer of
10 bits in place of 72-to-1. The store, the CFD and the fit, each
synthesized alone and without constraints at both depths, give:

.. list-table::
   :header-rows: 1

   * - module
     - W = 6
     - W = 12
   * - window store
     - 1,609
     - 2,950
   * - CFD with its divider
     - 1,937
     - 2,031
   * - fit
     - 4,193
     - 4,210

The fit's multipliers, accumulators and divider keep their widths, so it
grows by its wider index and counts alone. The rest of each lane's growth,
about 300 cells, and the changes in the sorter and frame unit, whose RTL the
derivative leaves as it is, come from building every unit without the base's
border times.

Timing
------

The estimate of the layout::

  Note: [FLOW-040] 56129 cells, 14061 of them registers, area 3393832.1; the clock of
  6.67 ns is missed by 0.46 ns, at clk, by an estimate of the layout
  Note: [FLOW-046] the latest path runs from u_core.u_lane_a/u_tmpl.g_macro.u_mem/A_DOUT[0]
  to u_core.u_lane_a/u_tmpl.rdata[0]$_DFF_PN0_/D

The base's estimate misses by 0.49 ns on the path from ``frame_k`` into the
frame assembler. The worst path of the derivative is the 512x32 template
read into its read register, which synthesis times with ideal clocks and so
without the lead of the template gate. The clock tree has to supply that
lead (specification, Template read at the grade's clock). The window store's
read into ``p1_x`` is not among the four worst estimated paths of any lane.

Under ideal clocks and before repair the worst path is -1.69 ns, from
``u_front.word_valid`` through the stage stamp's adder into
``u_fit.fit_time[19]`` of lane D. It is the same path as the base's
-1.85 ns, and the derivative does not change it.

Not checked
-----------

No equivalence check, placement or timing after the clock tree was run on
this netlist. The base's ``make synth`` was run after this target and gave a
``build/synth/roc_chip.v`` byte for byte as before.
