route-1: clock tree, routing and GDS
====================================

The placed chip of place-3 was taken through the clock tree, timing repair at
slow and fast in func and shift, global and detailed routing, fill and the GDS
merge with a seal ring. Parasitics were extracted with the kit's rules and the
capacitance scaled by 1.12 at slow and 0.88 at fast, one corner a session.

.. list-table::
   :header-rows: 1

   * - corner
     - func, bist setup
     - func, bist hold
     - shift setup
     - shift hold
   * - slow
     - +0.062
     - +0.257
     - +16.785
     - +0.257
   * - fast
     - +1.120
     - +0.060
     - +18.224
     - +0.060

.. list-table::
   :header-rows: 1

   * - clock (slow, func)
     - insertion (ns)
     - skew (ns)
   * - clk, 10,586 pins with 10 macro clock pins
     - 2.095 to 2.388
     - 0.293
   * - clk_div2
     - 2.259 to 2.288
     - 0.029
   * - adc_a_clk to adc_d_clk
     - up to 2.44
     - 0.106 to 0.332

The chip has 76,186 standard cells (1,308,643 um2) and 68,622 fill cells. The
router's check and the antenna check found nothing.

Causes and fixes
----------------

Tree root
  The tree builder put its first buffer 1,300 um from the clk pad on an
  unbuffered wire (0.72 ns in that buffer alone, clk 2.75 to 3.59 ns). One
  root buffer next to the pad took clk to 3.27 to 3.42 ns, with the dummy pad
  delays of that run.

Test multiplexers
  The builder followed clk through the test input of the ADC and output
  muxes and balanced the ADC and output registers as clk sinks (adc_a_clk
  skew 1.37 ns). Those inputs are parted during the build and joined again
  after it.

Divider
  The divider's own data loads sat on the clk_div2 net, where hold repair
  could not reach them, and clk_div2 insertion was 3.58 ns. The data loads
  now hang behind a buffer of their own: 3.23 ns, hold met.

Shift mode
  With func alone repaired, shift hold was -2.03 ns slow and -1.01 ns fast on
  3,805 endpoints. Repair now covers func and shift at both corners: 294
  buffers, hold of 0.1 ns or more everywhere.

Repair against crosstalk
  The router's repair buffered reset nets against switching neighbours,
  which no limit asks for, and pushed rst_n to the receivers to -1.09 ns.
  With that turned off, func setup went to +0.065 ns.

Global route
  Layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 left
  6,879 tracks of overflow, nearly all vertical Metal2 in the gaps between
  the macros and the escape strips. 0.35, 0.4, 0.1 and 0.1 left no edge short
  of real tracks.

Cell rails
  The first detailed route left 569 Metal1 markers where cell rails ended on
  the macro edges. The rail ends are drawn back 1 um into the halo before
  routing: no markers.

Pad delays
  The run first timed the pads with the placeholder delays of the kit's
  dummy I/O library. With the real delays clk insertion went from 3.42 to
  2.36 ns, because the clk input pad had been given 1 ns.

Not checked in this run
-----------------------

The kit's density deck passes every global rule (Activ 35.7%, Metal1 to
Metal5 37.7 to 43.6%) but fails the rule of 25% in each 800 um window on
Metal2 to Metal5 in 30 windows over the core. The full DRC, LVS and the
sign-off command had not run on this GDS.
