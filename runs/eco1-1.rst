eco1-1: lane drop bits on the spares
====================================

The change level ``roc_eco1`` built by ``eco/layout.tcl`` on the routed base
of place-4, in five attempts on the same base. Each attempt took under a
minute of the router's time except where noted.

.. list-table::
   :header-rows: 1

   * - attempt
     - seen
     - cause
     - fix
   * - 1
     - ODB-0370 on the first spare input
     - spares are held from change in the base
     - the hold is lifted for the rewiring of each pin only
   * - 2
     - DRT-0073: 32 spare pins without an access point
     - the tie nets' old wires still ended on the pins that had left them
     - every net that a pin leaves is routed again too
   * - 2
     - one flip-flop's clock on ``clknet_6_6``, a net between buffers
     - the choice took any net of the branch with room
     - only leaf nets, whose loads are all sinks, are taken
   * - 3
     - sign-off: four CRC and write-stage inputs undriven, 17 registers'
       next states differ from the resynthesized netlist
     - the script created a new net for the header AND gate's output in
       place of taking the base gate's old net
     - the existing net is passed as such
   * - 3
     - sign-off frozen: changes on every layer listed
     - the command holds the listed layers unchanged; the table listed the
       layers that the change uses
     - the table lists TopVia1, TopMetal1, TopVia2 and TopMetal2, the metal
       the change leaves
   * - 4
     - 25,661 nets rerouted, setup -0.945 ns, hold -0.183 ns, clk_div2
       insertion 3.624 ns
     - the change was routed on Metal2 and Metal3 only, to keep Via3 and
       above; with the narrower range the global router took up every net
       that used Metal4 or Metal5
     - the base's range, Metal2 to Metal5, with Metal1 for pin access
   * - 5
     - no router violation, no antenna; setup +0.389 ns, hold +0.062 ns;
       frozen and structure pass
     -
     -

The last attempt takes 30 spares from three groups next to the frame
channel: four flip-flops and six gates from g26, two flip-flops and eight
gates from g16, two AND gates from g17. 61 nets are routed again: the new
nets, the nets that gained or lost a pin (the tie nets, the header bits, the
four ``drop`` nets, ``state``, ``running_q``, ``gate_open``) and the three clock
leaves and three reset nets that took the new flip-flops.

.. code-block:: text

   CLK on clknet_leaf_41__000814_, 8 loads
   RESET_B on net5515, 5 loads
   CLK on clknet_leaf_40__000814_, 6 loads
   RESET_B on net5721, 7 loads
   CLK on clknet_leaf_39__000814_, 6 loads
   RESET_B on net5226, 5 loads
   CLK on clknet_leaf_39__000814_, 7 loads
   RESET_B on net5226, 6 loads
   61 nets touched
   routed: 0 rule violations, 0 antenna violations

The GDS keeps the base's fill and drops 784 metal fill squares beside the
new wires (101 on Metal2, 112 on Metal3, 234 on Metal4, 337 on Metal5), the
same in signoff-10. A first build of the same change DEF dropped 684; the
cause of the difference was not found.

.. list-table:: Flow reports (build/eco1/pnr against build/pnr)
   :header-rows: 1

   * - figure
     - base
     - change
   * - func setup, slow corner
     - +0.433 ns
     - +0.389 ns
   * - func hold, fast corner
     - +0.062 ns
     - +0.062 ns
   * - clk sinks, skew (slow corner)
     - 10,586, 0.423 ns
     - 10,590, 0.422 ns
   * - clk_div2 insertion (slow corner)
     - 3.126 ns
     - 3.127 ns
