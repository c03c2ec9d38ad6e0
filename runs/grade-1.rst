grade-1: release 1.2's layout at the 150 MHz grade
==================================================

Release 1.2's routed base (signoff-9, flat synthesis, closed at 7.407 ns) was
timed again with the constraints of the 150 MHz grade: ``clk`` at 6.667 ns,
``clk_div2`` and ``out_clk`` at 13.333 ns, its routed parasitics at the slow
corner, one corner a session, as the flow's timing reports take them. The
reset and SPI bound was left at 7.0 ns in this run, so its figure below is
taken against the new bound of 6.2 ns by hand.

.. code-block:: text

   == summary func slow
   setup worst slack   -0.217 ns  total negative slack    -1.833 ns  failing endpoints 14
   hold  worst slack    0.187 ns  total negative slack     0.000 ns  failing endpoints 0
   rst_n     setup slack    0.433 ns  rst_n -> u_core.u_rx_d.u_wr_rst_sync.u_bypass/A1
   out_port  setup slack    0.047 ns  u_core.u_frame.u_port.out_data[1]$_DFF_PN0_/Q -> out_data[1]

.. list-table:: Endpoints under 0.4 ns at the slow corner (421 in all)
   :header-rows: 1

   * - group
     - endpoints
     - worst slack (ns)
   * - frame assembler CRC, from its state and lane B's fit output
     - 8 failing
     - -0.22
   * - lane C CFD delayed sample and fit products
     - 6 failing
     - -0.17
   * - frame buffer read registers, reset recovery from the reset synchronizer
     - 9
     - 0.00
   * - ``out_data``
     - 12
     - +0.05
   * - hit buffer and template read registers
     - 83
     - +0.20
   * - ``rst_n`` to the receivers' reset synchronizers, 6.57 ns against
       the new bound of 6.2 ns
     - 4
     - -0.37

No path needs an RTL change: the failing groups are logic of a few levels
that a synthesis and repair aimed at 6.667 ns can shorten, and the others
depend on placement and the clock tree. The plan's table of misses (the
specification, Speed grades) is taken from this run.
