w12-route-1: routed layout of the derivative at 6.667 ns
========================================================

The layout of ``roc_w12`` on commit 7e881b1 with the flow changes in the
working tree, from the netlist that takes the pedestal off in the second
sample stage (commit ed90625, 56,201 cells, 14,097 registers). It was built
with ``make w12-synth``, ``make w12-route``, ``make w12-check-route``,
``make w12-gds``, ``make w12-views`` and ``make w12-timing-reports`` at
``GRADE=150`` and ``GRADE=135``. Every timing and clock target of the flow's
route check is met at 6.667 ns and at 7.407 ns. The utilization misses its
target by 0.03%, and the own clock check fails on the skew of ``clk`` in
shift, as given under Failed.

Cause and fix
-------------

The new netlist alone, through the unchanged flow, closes lane C's fit
products and gives ``u_regs.bus_rdata`` +0.07 ns. It still misses the output
port by 0.49 ns, the bound of ``rst_n`` into two receivers by 0.08 ns and the
insertion limit of ``clk_div2`` by 0.22 ns, and it uses 70.5% of the core.

Output port
  Placement puts the divided clock's mux in the frame channel at x 2,360 um,
  315 um west of the output registers, and the clock tree stage puts the
  divider beside it. The mux then drives the whole wire to the first buffer
  of the divided clock (0.057 pF, 0.46 ns in place of 0.21 ns at the base).
  The cell that drives the ``out_clk`` pad was placed next to that pad, so the
  forwarded clock reached its pad with a sharp edge (0.48 ns against 0.86 ns
  at the base) and left it 0.18 ns sooner. A level setting,
  ``divided_clock_at_registers``, now puts the mux at the centre of the
  registers on its clock and the forwarded clock's driver beside the divider,
  which is the base's arrangement. From the divider's clock to the output
  register's clock 0.955 ns remain (0.905 ns at the base), and the forwarded
  clock takes 4.953 ns from the divider's clock to the pad (4.893 ns).

Insertion of ``clk_div2``
  The clock tree stage aimed the divider at the earliest ``clk`` register,
  which the derivative's tree puts later than the base's. The skew rule only
  needs the divider within 0.7 ns of the latest ``clk`` register. With
  ``divider_aim lead`` the stage aims it, as the ECO stage does, at no more
  than ``divider_lead`` ahead of the latest register or at the earliest one,
  whichever comes first, and the derivative sets ``divider_lead`` to 0.55 ns.
  The ECO stage shortened no delay cell on this layout; the divider's clock
  pin is at 2.622 ns.

Register file read path
  The read multiplexer of ``u_regs`` is spread between the template read data
  of the lanes and the status of the frame unit and BIST, and some of its
  gates drive long nets. With the kit's capacitance limit of 0.3 pF on every
  pin and a repair margin of 15%, an ``inv_1`` driving 0.240 pF passes design
  repair. The setup repairs of the clock tree and global route stages work
  from the worst end, which was ``out_data[0]``, that no change of the data
  path can mend. They stopped where their steps gained less than they cost,
  before they reached ``bus_rdata[6]``, and the ECO stage's few-cells repair
  also went by ``out_data[0]`` and added no cell. With the port closed the
  repairs reach these paths. In this run ``bus_rdata[6]`` has +0.32 ns, with
  no net on the path above 0.05 pF. The bound of ``rst_n`` to the receivers'
  bypass muxes went the same way, and now has +0.38 ns.

Utilization
  After placement the layout grew by 3.1% of the core, against 2.7% at the
  base. The clock tree took 73,937 um2 of buffers. Of these, 365 were
  ``buf_16`` cells that each drive a single register in a receiver's fence
  (226 at the base). The tree builder places them outside the fence, and the
  clock tree stage moves them in afterwards. With ``fence_leaf_master``, the
  leaves on one net now share a single ``buf_4``, which takes out 264
  buffers. The clock buffers use 59,209 um2.

Hold margin
  The global route stage repairs hold to 0.1 ns, and the ECO times the slow
  corner alone. The detailed route took up to 0.1 ns from the receivers' paths
  into the lanes in shift (0.05 ns at the base), so hold in shift at the fast
  corner ended at +0.000 ns. The derivative sets ``route_hold_margin`` to
  0.15 ns for the global route stage's repair, at a cost of 9,371 um2 in
  that stage, against 4,953 um2 with 0.1 ns.

The base keeps every rule: each new setting defaults to the base's behaviour
in flow/settings.tcl, and only w12/settings.tcl sets it.

Timing
------

.. code-block:: text

   out_data[0]: divider CLK 2.622, Q 2.970, u_out_mux 3.192, buf_8 3.398, buf_8 3.574, register CLK 3.577
                7.575 ns clock network delay of out_clk, slack 0.231 (MET)
   func_slow  setup   0.132 ns tns     0.000 ns  hold   0.308 ns tns     0.000 ns
   func_fast  setup   0.605 ns tns     0.000 ns  hold   0.096 ns tns     0.000 ns
   shift_fast setup  18.086 ns tns     0.000 ns  hold   0.067 ns tns     0.000 ns
   router check: 0 markers
   ok: timing and clock tree at the slow corner
   ok: timing and clock tree at the fast corner

.. list-table::
   :header-rows: 1

   * - figure
     - w12-place-1
     - new netlist, flow before
     - w12-route-1
   * - ``out_data[0]`` setup, slow (ns)
     - -0.441
     - -0.490
     - +0.231
   * - worst ``clk`` setup, slow (ns)
     - -0.195 (``bus_rdata[6]``)
     - +0.07 (``bus_rdata[7]``)
     - +0.13 (``crc[7]``; ``bus_rdata[6]`` +0.32)
   * - ``rst_n`` to the receivers, bound 6.2 ns (ns)
     - -0.081
     - -0.076
     - +0.38
   * - hold in shift, fast (ns)
     - +0.000
     - +0.016
     - +0.067
   * - ``clk_div2`` insertion, slow (ns)
     - 3.633
     - 3.724
     - 3.437
   * - ``clk`` skew without the templates, slow (ns)
     - 0.431
     - 0.420
     - 0.469
   * - template leads, slow (ns)
     - 1.033 to 1.185
     - 1.064 to 1.184
     - 1.035 to 1.201
   * - utilization placed, after the tree, routed
     - 67.3%, 70.3%, 70.6%
     - 67.4%, 70.4%, 70.5%
     - 67.4%, 69.7%, 70.03%

The clock check of the route gives, at the slow corner:

.. code-block:: text

   clock        pins macros     min    mean     max    skew
   clk         13613      6   2.525   2.724   2.994   0.469
   clk_div2       13      0   3.400   3.412   3.437   0.037
   u_core.u_lane_a.u_tmpl.g_macro.u_mem/A_CLK          1.545 ns, lead 1.201 to 1.212 ns over 32 registers
   u_core.u_lane_b.u_tmpl.g_macro.u_mem/A_CLK          1.655 ns, lead 1.104 to 1.108 ns over 32 registers
   u_core.u_lane_c.u_tmpl.g_macro.u_mem/A_CLK          1.544 ns, lead 1.162 to 1.168 ns over 32 registers
   u_core.u_lane_d.u_tmpl.g_macro.u_mem/A_CLK          1.668 ns, lead 1.035 to 1.052 ns over 32 registers

At 7.407 ns (``GRADE=135``) the worst setup is +0.694 ns at the slow corner and
+1.345 ns at the fast corner. Hold is the same as at 6.667 ns. Nothing fails in
any mode.

The base rebuilt with these flow files in the clone /work/h3base gives the
four recorded sums: be9dd2afe6d320fad54e78ab16ab6c09 for the routed DEF,
3b018bd330cd2ebec7639c258c8723fc for the GDS, 85ed129e021e27a91e2fb11f03528245
for the change level's routed DEF and 741ba5874053b40046457da9571fe46a for its
GDS. The derivative's routed DEF has the sum fc83bee9bb8055f744f7e14ac2e4d1e0,
and its GDS 0329ae6c23bf763f2c0b3ac907d9f08b.

Failed
------

- Utilization. The own utilization check gives 70.03%
  (1,467,349 um2 of cells and 788,640 um2 of macros over 3,221,634 um2) and
  fails. The hold margin of the global route costs 0.14% of the core. A
  run with 0.14 ns came to 69.99% and a run with 0.13 ns to 69.95%. In both,
  the detailed route took up to 0.54 ns from what the global route had given
  the frame unit's CRC chain into ``write_data[6]`` (-0.22 and -0.30 ns), and
  in the second it did the same to the register file's read path into
  ``bus_rdata[3]`` (-0.22 ns). The ECO stage's few-cells repair resized four
  cells and did not close them. On the second layout, a trial repair limited
  to sizing and buffering closed those ends with 582 buffers (+0.3%). The
  layout with 0.15 ns meets every timing target, so it is the one kept, and
  the route runs stopped at the time box. The weak gates on long nets in
  these two units remain the layout's most sensitive point.
- The own clock check (``scripts/clock_check.py``, not part of the flow's
  route check) fails on ``clk`` in shift at the slow corner, with a skew of
  0.754 ns against 0.7 ns. The earliest sink is the write side of receiver C,
  which takes ``clk`` from the trunk through its ADC mux in shift (2.240 ns).
  The latest is a read register of lane D's hit buffer (2.994 ns). The same
  check on w12-place-1 gives 0.625 ns, so the derivative's deeper lane trees
  leave the shift mode little room, and this tree puts the latest register
  0.13 ns later. In the functional mode the skew is 0.496 ns with the divider
  in it.
- Not run: equivalence of the placed and routed netlists, sign-off, and the
  own checks other than the clock and utilization checks.
