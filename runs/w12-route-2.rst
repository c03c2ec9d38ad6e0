w12-route-2: clk skew in shift of the derivative
================================================

The layout of ``roc_w12`` with the flow changes in the working tree, on
commit 4b49036 and finished on 98c72fb, whose commits change no flow script,
constraint or layout setting. The netlist has the 56,201 cells and 14,097
registers of w12-route-1, and placement gives the same report.
It was built with the derivative's layout targets from floorplan to views,
checked with the route check and the timing reports at ``GRADE=150`` and
``GRADE=135``, and then taken through the six own checks at both grades. The
own clock check now passes with a skew of ``clk`` in shift at the slow corner
of 0.543 ns, and every other layout target of the derivative is met. The
gate-level BIST check fails at both grades and the idle power check at
150 MHz, for reasons that lie outside the layout (see Own checks).

Cause
-----

In shift the write sides of the four receivers take ``clk`` from the end of
the trunk through their ADC clock muxes. They skip the lane and back-end
gates and the five or six buffer stages below them, so they arrive well
ahead of the lanes. At the clock tree stage the earliest write side (receiver
C) was 0.53 ns ahead of the latest lane register. On the routed chip the
gap grew to 0.75 ns, because the extracted wires put the lanes later and the
trunk's long wire to the receivers earlier than the tree's estimate did. The
figures below are the flow's own arrivals, midway between early and late:

.. list-table:: shift, slow corner, w12-route-1 (ns)
   :header-rows: 1

   * - sinks
     - clock tree stage
     - global route
     - routed, extracted
   * - latest lane register
     - 2.863
     - 2.819
     - 2.994
   * - earliest write side, receiver A, B, C, D
     - 2.388, 2.530, 2.332, 2.410
     - 2.196, 2.399, 2.218, 2.250
     - 2.303, 2.484, 2.235, 2.347
   * - output registers, behind the output mux's delay cell
     - 2.306
     - 2.233
     - 2.387

Functional mode has a skew of 0.496 ns, because there the receivers' write
sides run on their ADC clocks and the earliest ``clk`` register is the
divider at 2.498 ns. The lane trees' depth is what the derivative needs for
the template lead, so the write sides are the ones to move.

Fix
---

The clock tree stage now puts delay cells in front of the test input of each
test clock mux that a level lists in ``test_clock_delays``, in the manner of
the divider's delay cells. The earliest register behind the mux is brought to
within ``test_clock_lead`` (0.4 ns) of the latest ``clk`` register in shift at
the slow corner, on the stage's estimate. The margin of 0.3 ns to the skew
limit covers the drift of up to 0.23 ns between the tree's estimate and the
routed chip measured above. The delay cells lie on the test input alone, so
the functional and BIST clocks do not change.

The derivative lists the four ADC muxes and the output mux. With the ADC
muxes alone the routed skew in shift was 0.654 ns, and the earliest sinks
were then the output registers at 2.290 ns. Their delay cells aim at the
earliest functional ``clk`` register, which is 0.5 ns ahead of the latest,
so they are now held like the write sides. The clock tree stage gives:

.. code-block:: text

   u_core.u_frame.u_out_mux.u_cell/A1: 1.721 ns in shift_slow, target 2.421 ns
     clock_delay11240 sg13g2_dlygate4sd3_1, 2.302 ns
   u_core.u_clkrst.u_adc_mux_0.u_cell/A1: 2.389 ns in shift_slow, target 2.609 ns
     clock_delay11241 sg13g2_dlygate4sd1_1, 2.578 ns
   u_core.u_clkrst.u_adc_mux_1.u_cell/A1: 2.526 ns in shift_slow, target 2.609 ns
   u_core.u_clkrst.u_adc_mux_2.u_cell/A1: 2.331 ns in shift_slow, target 2.609 ns
     clock_delay11242 sg13g2_dlygate4sd1_1, 2.521 ns
   u_core.u_clkrst.u_adc_mux_3.u_cell/A1: 2.408 ns in shift_slow, target 2.609 ns
     clock_delay11243 sg13g2_dlygate4sd1_1, 2.593 ns
   u_core.u_frame.u_out_mux.u_cell/A1: 2.299 ns in shift_slow, target 2.609 ns
     clock_delay11244 sg13g2_dlygate4sd2_1, 2.568 ns

Later receivers in shift shorten the hold of ``rst_n`` into them at the fast
corner, and the hold repair that mends it lengthens the ``rst_n`` paths that
the functional bound limits. The hold repairs of the clock tree and global
route stages kept the hold at +0.570 ns (+0.565 ns in w12-route-1), and the
bound went from +0.381 ns to +0.263 ns at 6.667 ns.

ECO buffering
~~~~~~~~~~~~~

The first route with delay cells on the ADC muxes met the clock targets but
missed setup at the slow corner by 0.362 ns. The global route had
+0.258 ns, and the detailed route took about 1.2 ns from two paths that had
+0.74 ns and +1.03 ns there: the frame unit's CRC chain into
``write_data[8]`` and the register file's read mux into ``bus_rdata[2]``. Both
run through weak gates on long nets, such as an ``a22oi_1`` on 387 um of wire
with a slew of 1.25 ns extracted against 0.59 ns on the global route. These
are the sensitive paths that w12-route-1 names, and the clock change only
moved the detailed route enough to expose them. The ECO's few-cells repair
resized 7 cells and stopped at -0.492 ns.

A level that sets ``eco_buffering`` now has the ECO buffer the ends that
still miss after the few-cells repair, with no cell sized down, no buffer
removed and no cell moved. A first version aimed at the ECO's setup margin
of 0.1 ns. It also sped up the ``rst_n`` paths to the receivers, which met
their bound by 0.01 ns, and left their hold in shift at the fast corner at
-0.046 ns, which the ECO does not time. The repair therefore aims at zero
slack, so that ends which meet keep their cells. On that layout it inserted
360 buffers and sized 112 cells up, and every target was met. On the final
layout the routed setup was -0.030 ns, the few-cells repair closed it by
sizing 48 cells, and the buffering repair did not run.

Both changes are level settings that default to the base's behaviour in
flow/settings.tcl (``test_clock_delays`` empty, ``eco_buffering`` 0), and
only w12/settings.tcl sets them.

Clock skew before and after
---------------------------

Own clock check of ``clk``, routed and extracted. The runs at 135 MHz and at
150 MHz give the same figures, because the grade changes no clock arrival.

.. list-table:: skew of clk (ns)
   :header-rows: 1

   * - mode
     - corner
     - w12-route-1
     - ADC muxes only
     - w12-route-2
   * - func, bist
     - slow
     - 0.496
     - 0.540
     - 0.535
   * - func, bist
     - typ
     - 0.293
     - 0.329
     - 0.326
   * - func, bist
     - fast
     - 0.204
     - 0.202
     - 0.200
   * - shift
     - slow
     - 0.754
     - 0.654
     - 0.543
   * - shift
     - typ
     - 0.509
     - 0.404
     - 0.380
   * - shift
     - fast
     - 0.361
     - 0.279
     - 0.279

In shift at the slow corner the latest sink is a read register of lane D's
hit buffer at 2.978 ns and the earliest is receiver C's write side
(``u_rx_c.mem[6][6]``, 2.435 ns). The write sides start at 2.426 to
2.565 ns, the output registers at 2.604 ns and the rest of ``clk`` at
2.481 ns (the flow's arrivals). The other clocks are as in w12-route-1, with
at most 0.324 ns of skew (``adc_c_clk``).

Figures after
-------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - w12-route-1
     - w12-route-2
   * - setup, slow, 6.667 ns (func, bist)
     - 0
     - +0.132 ns
     - +0.168 ns
   * - setup, fast, 6.667 ns
     - 0
     - +0.605 ns
     - +0.624 ns
   * - setup, slow and fast, 7.407 ns
     - 0
     - +0.694 ns, +1.345 ns
     - +0.620 ns, +1.364 ns
   * - setup, shift, slow
     - 0
     - 
     - +16.909 ns
   * - hold, slow, every mode
     - 0
     - +0.308 ns
     - +0.330 ns
   * - hold, fast, func and bist
     - 0
     - +0.096 ns
     - +0.108 ns
   * - hold, fast, shift
     - 0
     - +0.067 ns
     - +0.058 ns
   * - ``rst_n`` bound in func, slow, 6.2 ns (7.0 ns at 135 MHz)
     - 0
     - +0.381 ns
     - +0.263 ns (+1.063 ns)
   * - ``rst_n`` hold in shift, fast
     - 0
     - +0.565 ns
     - +0.570 ns
   * - ``out_data`` setup, slow, 6.667 ns
     - 0
     - +0.222 ns
     - +0.287 ns
   * - template leads, slow
     - 0.8 to 1.6 ns
     - 1.035 to 1.201 ns
     - 1.045 to 1.200 ns
   * - ``clk_div2`` insertion, slow
     - 3.5 ns
     - 3.438 ns
     - 3.377 ns
   * - ``clk`` insertion, slow
     - 3.5 ns
     - 2.994 ns
     - 2.978 ns
   * - skew of every clock, mode and corner
     - 0.7 ns
     - 0.754 ns
     - 0.543 ns
   * - global route overflow
     - 0
     - 0
     - 0
   * - router markers
     - 0
     - 0
     - 0
   * - utilization, own check
     - 71.4%
     - 70.03%
     - 70.0%
   * - spares
     - 2% of the cell area
     - 1.12%
     - 15,488 um2, 1.06% of 1,467,554 um2

Setup at 7.407 ns is worst on the scan input of a frame unit register
(``hit_count[13]``), as at w12-route-1. The global route's tightest area
fills 96% of what detailed routing can use.

.. code-block:: text

   router check: 0 markers
   ok: timing and clock tree at the slow corner
   ok: timing and clock tree at the fast corner
   shift slow clk        14444     2.978   0.543  u_core.u_lane_d.u_hitbuf.rdata[26]$_DFF_PN0_/CLK
   worst against its limit: insertion 3.377 ns of clk_div2 in func slow
   OWN clock-check PASS 3.377 ns
   standard cells over the core less the macros: 60.3 %
   OWN utilization PASS 70.0 %

The derivative's routed DEF has the sum d962b921a596feb84645d9b71d8e4d7c and
its GDS 7d9a06d97c2a2500196b6635882a3d7e.

Own checks
----------

The own checks ran as ``own-checks`` with the values that
``w12-own-checks`` passes, on the final layout, at 135 MHz (build/own_w12)
and at 150 MHz (build/own_w12_150). The target's prerequisites, which patch
the sources again, were left out, so the derivative's bench, tests and cases
are those already in the build folder:

.. code-block:: text

   135 MHz
   OWN scan-sim PASS 0 mismatches 108 s
   OWN xcheck PASS 0 unknown 3 s
   OWN clock-check PASS 3.377 ns 81 s
   OWN idle-power PASS 9.2 % 1040 s
   OWN bist-gate FAIL 10254 cycles 105 s
   OWN utilization PASS 70.0 % 2 s
   150 MHz
   OWN scan-sim PASS 0 mismatches 108 s
   OWN xcheck PASS 0 unknown 3 s
   OWN clock-check PASS 3.377 ns 82 s
   OWN idle-power FAIL 0 % 547 s
   OWN bist-gate FAIL 10254 cycles 114 s
   OWN utilization PASS 70.0 % 2 s

The scan shift passes through all four chains at both grades (3,525, 3,524,
3,524 and 3,524 registers, 42,291 bits, 0 errors).

The BIST run itself passes at both grades (``bist_done`` after 10,254 cycles,
``bist_fail`` 0, BIST_FAIL 0x000), and the check fails on its count of
macros, 6 seen against 10 expected. The gate-level BIST bench binds its
access monitor to the three 256-word models only, so the four 512x32
templates are never counted. That is a matter of the derivative's test
patches, not of the layout, and was left as it is.

The idle power check passes at 135 MHz (9.2%, 45.650 mW at full load and
4.182 mW idle). At 150 MHz its workload run on the routed netlist ends with
27 unexpected hits, all in lane D (the first at 1,245,259 ns, ``lane 3
channel 0 fine 27 charge 303``), before any power is computed. The same
bench on the synthesized netlist, built the same way into
build/own_w12_synth_150, gives the same 27 hits, so the cause lies before
the layout, in the netlist or the bench at that grade. It was not followed
further here.

Base
----

The flow files of this run, copied into a clone of commit 4b49036, rebuilt
the base with ``make route gds`` and the change level with
``make eco1-route eco1-gds``, every stage from the floorplan on. The same
files in the clone reset to 98c72fb found the route stages current and wrote
both GDS files again. Both times the four sums are the recorded ones:

.. list-table::
   :header-rows: 1

   * - file
     - MD5
   * - build/pnr/roc_routed.def
     - be9dd2afe6d320fad54e78ab16ab6c09
   * - build/final/roc_chip.gds
     - 3b018bd330cd2ebec7639c258c8723fc
   * - build/eco1/pnr/roc_routed.def
     - 85ed129e021e27a91e2fb11f03528245
   * - build/eco1/final/roc_chip.gds
     - 741ba5874053b40046457da9571fe46a

Failed or not checked
---------------------

- Synthesis, equivalence of the routed netlist and sign-off were not run on
  this layout.
- The gate-level BIST check (both grades) and the idle power check at
  150 MHz fail, for the bench's and the netlist's reasons given above.
- ``test_clock_lead`` rests on the drift between estimate and route of one
  layout, 0.23 ns. The routed skew in shift leaves 0.157 ns.
- The detailed route can still take over 1 ns from the weak gates on long
  nets of the register file and the frame unit. The ECO's buffering mends
  that at the slow corner, but it does not time the fast corner, and the
  placement of those gates is unchanged.
