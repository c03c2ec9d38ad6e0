grade-2: the new base at 6.667 ns
=================================

The first base of release 1.3: synthesis by unit at the 150 MHz grade, and
the unchanged floorplan, spares, scan, clock tree and routing scripts with
the grade's constraints. Three flow runs, each timed one corner a session
on the hand-off extraction (``make check-route``):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, slow (ns)
     - hold, fast (ns)
     - worst endpoints
   * - 1
     - none
     - -0.037
     - +0.029
     - ``out_data[0]`` to ``out_data[3]``
   * - 2
     - root buffer of the divided clock's tree taken out
     - +0.016
     - +0.029
     - ``out_data[0]`` to ``out_data[3]``
   * - 3
     - scan output mux in place of the test-mode NOR
     - +0.213
     - +0.048
     - ``out_data[1]``, a hit buffer's write data

Every ``clk`` path closed in the first run, the CRC and CFD paths that
missed on release 1.2's layout (grade-1) included: the worst ``clk``
endpoint was a hit buffer read register at +0.28 ns. Only the four output
bits that carry the scan chains missed:

.. code-block:: text

   u_core.u_frame.u_port.out_data[0]$_DFF_PN0_/CLK   3.519
   u_core.u_frame.u_port.out_data[0]$_DFF_PN0_/Q     3.845
   _805669117565_/Y (sg13g2_nor2b_2)                 4.014
   scan_out_mux_0/X (sg13g2_mux2_2)                  4.209
   u_pad_out_data_0.u_cell/pad                       8.637
   data required time                                8.600
   slack (VIOLATED)                                 -0.037

Synthesis by unit writes the RTL's test-mode mux of ``out_data[3:0]``, whose
scan input is a tie, as a NOR with ``test_mode`` on its plain input, where the
flat synthesis of release 1.2 wrote an AND with ``test_mode`` inverted. The
scan stitch knew only the second form and added its mux behind the gate, so
the data passed two gates. The stitch now makes either form the mux (run 3,
0.17 ns). The divided clock's tree had a buffer at its root that drove one
other buffer, 0.15 ns in front of the output registers that the forwarded
clock does not see; the clock tree stage now takes such a buffer out
(run 2). ``clk_div2`` insertion fell from 3.356 to 3.164 ns.

.. list-table:: Run 3 (build/pnr)
   :header-rows: 1

   * - figure
     - value
   * - func setup, slow, 6.667 ns
     - +0.213 ns
   * - func hold, fast
     - +0.052 ns (shift +0.048 ns)
   * - clk skew, slow
     - 0.335 ns (2.385 to 2.719 ns)
   * - clk_div2 insertion, slow
     - 3.164 ns
   * - router check
     - 0 markers
   * - utilization
     - 56.5%
   * - spares
     - 44 groups, 15,488 um2, 1.34% of the cell area

Not run here: sign-off, which follows in signoff-11.
