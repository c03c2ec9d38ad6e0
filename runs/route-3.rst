route-3: closure of the electrical, clock and row faults
=======================================================

The layouts of this record were made at commits 290bbb5 to 4d3dbeb, on the
netlist of the post-freeze watermark change (61,100 logic cells). Each was
judged with ``make check-route``, the project's clock check and a sign-off
run of slack, electrical and clocks alone (el1 to el5 below). A layout takes
about four minutes from floorplan to the finished database.

Ports
  The bond pads had taken the 72 signal ports onto TopMetal2, which the
  routing check counts above the top signal layer. The ports now stand on
  the pad cells' own pad pins, which the kit draws on every layer from
  Metal2 to TopMetal2, on Metal5. The routing check passed on the next
  layout (el1, 6 of 6 items) and the floorplan check holds each port to its
  pad pin.

Receiver fences
  The fences in the escape strips held only the cells named after each
  receiver, its registers. The flat netlist names its read multiplexer and
  pointer logic otherwise, so those stood beyond the macro row and their
  wires went round it: 851 um of wire for 220 um between the cells on
  ``u_core.u_rx_d.wr_bin[3]``, which gave the slew and load misses of
  signoff-3 and el1 to el4 and a setup miss of -0.236 ns on el2. The logic
  that receiver cells alone feed now joins the fence (about 477 cells in
  each, from 140), and after the clock tree so do the adc clock muxes and the
  clock buffers whose loads all lie in one fence. el5 had no electrical miss
  in any mode at any corner.

ECO on the routed wires
  Stage 8_eco repairs slew, load and setup on the extracted wires at the
  slow corner and routes the touched nets again. Its first version timed
  the extraction in memory, which took clock arrivals up to 0.9 ns early
  (hold -0.58 ns where the SPEF gives +0.14 ns). It now reads the SPEF back
  with the slow corner's capacitance. It also shortens the delay cells in
  front of the clock divider while the divider stays within 0.45 ns of the
  latest clk register.

Clock divider
  With the new netlist clk_div2 reached 3.501 ns against 3.5 ns. The divider
  now stands beside its output mux, the tree builder's buffers between them
  are bypassed, and its delay cells stop short of the earliest clk register.

Rows beside the macros
  The first row of each strip abutted the memories, which draw Metal1,
  Activ, NWell and their SRAM marker up to their outline. Rows now stop
  2.4 um short of every macro. A sign-off DRC run on that floorplan had no
  M1.b, M1.e, NW.b1 or Cnt.c.SRAM marker (signoff-3: 920, 456, 435 and 2).

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless stated)
     - signoff-3
     - first layout on the new netlist
     - last layout (4d3dbeb)
   * - func setup / fast hold (ns)
     - +0.096 / +0.070
     - +0.199 / +0.058 (el1)
     - +0.425 / +0.047 (check-route)
   * - electrical misses
     - 2 pins
     - 2 pins (el1)
     - none (el5, on the fences)
   * - clk_div2 insertion (ns)
     - 3.165
     - 3.501
     - 3.113
   * - clk skew, worst mode (ns)
     - 0.594
     - 0.664
     - 0.368
   * - adc clock skew, worst (ns)
     - 0.31
     - 0.96 (adc_d, one layout)
     - 0.175
   * - router markers
     - 0
     - 0
     - 0

Seen to fail: with the pad ports of signoff-3 the floorplan check fails on
all 72 ports; the power grid stage fails on the database before the row
clearance (630 rails within 1 um of a macro); clock-check failed at 3.501 ns
on the first layout of the new netlist.

Not run on the last layout here: the full sign-off, which signoff-4 runs.
