w12-place-1: first floorplan and placement of the derivative
============================================================

The first layout of ``roc_w12``, on commit ccbac4c with the level settings in
the working tree (``w12/settings.tcl``, read by ``flow/settings.tcl`` when a
run names the level). The netlist is that of run synth-w12-1 (56,129 cells
with buffers). The layout was built with ``make w12-place``, checked with
``make w12-check-floorplan`` and its negative, and taken through the clock
tree and global route with ``make w12-pnr-7_groute``. To see where the
routed chip stands, ``make w12-route``, ``make w12-check-route``,
``make w12-gds`` and ``make w12-views`` were run once as well. Every target
but the route check ran to its end. The routed chip misses its timing and
utilization targets, as given below.

.. image:: w12-place-1.png
   :width: 640

Floorplan
---------

The macros stand by the base's rules. The templates keep the base's places
and are 72.56 um taller, so the band between the template halos of the two
rows is 746.92 um, as the plan gives. Places are given from the die origin,
and the core starts at (355.20, 355.32) um.

.. list-table::
   :header-rows: 1

   * - macro
     - master
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_lane_a.u_tmpl``
     - 512x32
     - MX
     - (395.04, 438.48)
     - (811.68, 629.82)
   * - ``u_lane_a.u_hitbuf``
     - 256x48
     - MX
     - (889.92, 438.48)
     - (1486.40, 557.26)
   * - ``u_lane_b.u_hitbuf``
     - 256x48
     - MX
     - (1564.80, 438.48)
     - (2161.28, 557.26)
   * - ``u_lane_b.u_tmpl``
     - 512x32
     - MX
     - (2239.68, 438.48)
     - (2656.32, 629.82)
   * - ``u_lane_c.u_tmpl``
     - 512x32
     - R0
     - (395.04, 1456.74)
     - (811.68, 1648.08)
   * - ``u_lane_c.u_hitbuf``
     - 256x48
     - R0
     - (889.92, 1529.30)
     - (1486.40, 1648.08)
   * - ``u_lane_d.u_hitbuf``
     - 256x48
     - R0
     - (1564.80, 1529.30)
     - (2161.28, 1648.08)
   * - ``u_lane_d.u_tmpl``
     - 512x32
     - R0
     - (2239.68, 1456.74)
     - (2656.32, 1648.08)
   * - ``u_frame.u_ring_0``
     - 256x64
     - MX
     - (1872.00, 824.04)
     - (2656.48, 942.82)
   * - ``u_frame.u_ring_1``
     - 256x64
     - R0
     - (1872.00, 1145.34)
     - (2656.48, 1264.12)

The floorplan check passes all 13 of its checks, and its negative input (a
spare left unfixed) fails as it should:

.. code-block:: text

   ok: 448 read registers within 50 um of their pins
   ok: ten macros in rows and bands, R0/MX/MY/R180, on grid, pins toward the centre, halos and strips kept, every supply pin connected
   ok: utilization 67.3 % (cells 1381047 um2, macros 788640 um2, core 3221634 um2)
   ok: chain 0: 3516 registers from adc_a_data[0] to out_data[0]
   ok: 44 spare groups of 2 dff, 4 nand2, 4 nor2, 4 and2, 2 or2, 2 inv, 1 xor2, 1 mux2, 1 buf, 1 delay, fixed, tied and open, out of the chains, 15488 um2 (1.12 % of the cell area)
   13 passed, 0 failed

The lower frame buffer's halo starts 428.72 um above the core's south edge,
at the base too, so 114.22 um remain between it and lane B's template halo.
The plan gives 429.18 um and 114.7 um.

The spare grid covers the band from 669.8 to 1416.7 um at a pitch of
234.1 x 186.7 um (223.0 um high at the base). Eight points fell on the frame
buffers and moved 34.8 to 38.6 um into the frame channel. The Metal5 straps
over each template are 9 of VDD and 10 of VSS, against 6 of each at the base
(the plan gives 9 of each).

Clock tree
----------

The tree builder balances every branch behind a clock gate against the rest
of the tree. Left to it, the template gates' branches were brought down to
the lane registers' latency and the template reads missed by 0.70 ns. The
clock tree stage therefore takes the template gates' clock inputs off for the
build and joins each to the clock input of its lane's gate afterwards
(``early_clock_gates`` in the level's settings). The gates were placed at
their macros' clock pins and legalized just past the halo, 43 to 66 um
from the macro's edge.

.. list-table:: Lead of the template clock over the lane's read registers, slow corner
   :header-rows: 1

   * - lane
     - tree builder alone (ns)
     - clock tree stage (ns)
     - global route (ns)
     - routed, extracted (ns)
   * - A
     - 0.135
     - 1.138
     - 1.136
     - 1.185
   * - B
     - 0.135
     - 0.977
     - 0.984
     - 1.033
   * - C
     - 0.076
     - 1.079
     - 1.063
     - 1.131
   * - D
     - 0.037
     - 1.019
     - 1.022
     - 1.096

Each lead is taken against the earliest of the 32 read registers, and all
stay within the clock tree's aim of 0.8 to 1.6 ns. Without the template
macros, clk has a skew of 0.411 ns after the tree, and 1.270 ns with them.

Timing and congestion
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
     - utilization
   * - placement, ideal clocks
     - -0.61 (template reads)
     -
     -
     -
     - 67.3%
   * - clock tree, tree builder alone
     - -0.702 (template reads)
     - +0.034
     - +0.437
     - +0.010
     -
   * - clock tree stage
     - -0.293 (``out_data``)
     - +0.208
     - +0.420
     - +0.100
     - 70.3%
   * - global route
     - -0.322 (``out_data``)
     - +0.226
     - +0.437
     - +0.100
     - 70.6%
   * - routed, extracted
     - -0.441 (``out_data``)
     - +0.205
     - +0.381
     - +0.065
     - 70.6%

Hold in the shift mode at the fast corner is +0.000 ns routed. After the
early template clock, the template reads meet with +0.26 ns at the global
route, and the worst ``clk`` paths are the fit products of lane C
(+0.23 ns). The global route ends without overflow on any layer. Its first
routes overflowed 7,876 tracks on 6,482 gcell edges, and the tightest area is
beside the south-east corner of lane C's template halo:

.. code-block:: text

   Total          3254072        557274           17.13%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (806.4, 1353.6) (835.2, 1382.4) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.

The base's tightest area at this stage is 96%. The detailed route has no
rule or antenna violation.

Failed
------

- The output port misses setup at the slow corner, ``out_data[0]`` to
  ``out_data[3]`` by up to 0.44 ns routed (``out_data[4]`` too at the global
  route). Against the base at the global route, the output register's clock
  arrives 0.43 ns later: the divider's delay cells took 0.15 ns more to reach
  the earliest ``clk`` register, the divider was sized up and the divided
  clock's mux drives a larger first buffer of the tree (0.368 ns against
  0.209 ns). The forwarded clock's pad also comes out 0.21 ns earlier. The
  ECO stage added no cell.
- ``clk_div2`` has an insertion delay of 3.633 ns routed, over the limit of
  3.5 ns.
- ``u_regs.bus_rdata[6]`` misses setup by 0.19 ns routed, and two fit
  products of lane C miss by 0.01 ns.
- Utilization is 70.3% after the clock tree and 70.6% routed, over the
  target of 70%. The own utilization check, run by hand on the routed DEF,
  fails at 70.6%. The plan gives about 68.5% before the layout's buffers,
  and the placed design has 67.3%. The routed standard cells take
  1,485,137 um2, 20% more than the base's 1,237,232 um2. The clock tree
  stage's setup repair started from -0.778 ns on 97 endpoints, the fit
  products of lane B first, and inserted 1,279 buffers and took out 1,082
  (18 inserted at the base).

Equivalence, sign-off and the own checks other than the floorplan check
were not run on this layout.
