place-2 and place-3: pad delays and the forwarded clock
=======================================================

place-2 read only the corner cell from the kit's dummy I/O library, so the pad
cells took their real delays (about 4.2 ns into the 10 pF board load at the
slow corner in place of 1 ns). Every internal group met, and the output group
failed:

.. code-block:: text

   out_data[0] (output)                    1.71    4.98   -3.28 (VIOLATED)

The data leaves through an output pad, but the forwarded clock ``out_clk``,
which leaves through the same pad cell, was ideal and so lacked its own pad
delay. place-3 measures that pad's delay into the board load with the timer
and gives it to ``out_clk`` as source latency for placement, repair and the
reports of that stage. From the clock tree on the clock is propagated and the
latency is dropped.

.. list-table::
   :header-rows: 1

   * - group
     - place-2 slack (ns)
     - place-3 slack (ns)
   * - clk
     - +0.81
     - +0.91
   * - clk_div2
     - +2.82
     - +2.81
   * - out_clk (outputs)
     - -3.28
     - +0.96
   * - ADC clocks
     - +4.56
     - +4.57
   * - bounded crossings and asynchronous inputs
     - +1.66
     - +1.62
   * - TNS
     - -40.87
     - 0.00

place-3 reached 59% utilization and ended global routing with no overflow.
The placement stage was also made to stop on any unconstrained endpoint other
than the forwarded clock's own port. Seen to fail: with the output delay of
``out_valid`` removed from the SDC, the stage ends with "1 unconstrained
endpoints: out_valid".
