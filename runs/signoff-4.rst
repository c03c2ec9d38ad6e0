signoff-4: full sign-off run on the closure layout
=================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
0ba5e1b: the watermark change of the RTL, the ports on the pad pins, the
receiver fences, the ECO stage, the divider placement and the row clearance.
The verdict was SIGNOFF FAIL with 27 checks passing.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, placement, grid, crossings,
         coverage, bench, antenna, parasitics, electrical, slack, corners, lvs,
         exceptions, constrained, sdc, clocks, routing, rtl, power, macros, ir,
         mutants, goals
   FAIL  gatesim      final/test=testmode: fails from seed1, seed2, seed3, ones:
                      late hit 00309b013f03 not before its frame start 00000
   OPEN  drc          3 of 11 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
   * - setup slack, worst mode and corner (ns)
     - +0.096
     - +0.480
   * - hold slack, worst (ns)
     - +0.070
     - +0.056
   * - electrical misses
     - 2 pins
     - none
   * - routing top_layer
     - 72 nets
     - passes
   * - wire length (m)
     - 4.98
     - 3.90
   * - power (mW)
     - 116.6
     - 113.8
   * - static IR drop
     - 1.36%
     - 1.14%
   * - DRC markers
     - 2,337
     - 522
   * - mutants caught
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - logic cells after synthesis
     - 60,456
     - 61,186
   * - own checks
     - all pass
     - all pass: clock 3.113 ns, idle power 11.4%, BIST 5,134 cycles,
       utilization 61.1%, scan shift and four-state run clean

Every DRC marker left is the fill's:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - AFil.c1, Activ fill against the seal ring at the die edge
     - 490
   * - M2Fil.h to M5Fil.h, 800 um windows under 25%
     - 11, 5, 5, 8
   * - M2.j and GFil.g, global Metal2 and GatPoly density
     - 1, 1
   * - GFil.d, GatPoly fill in the north-west corner
     - 1

gatesim: the bench's new fit-queue segment of the testmode run decoded the
records with the scan chain ends on out_data[3:0], which the routed netlist
drives in test mode, and read one of them as a late flag. The bench now
clears those bits in every record taken in test mode, as the RTL shows them.
A gatesim run alone on the same layout then passed 24 of 24.

Reruns after signoff-4
----------------------

gatesim-1, commit a284b33
  ``signoff run signoff/roc.toml --only gatesim`` on the layout of
  signoff-4, with the bench that clears the scan output bits of records
  taken in test mode: PASS, 24 of 24 items (every run on the synthesized and
  the routed netlist, from three random starts and from all ones).

decks-1, commit bd58c45
  ``signoff run signoff/roc.toml --only drc,lvs`` on the same layout,
  streamed again with the new fill:

  .. code-block:: text

     FAIL  drc          3 of 4 items passed, 945 s
           fail pending/*: nothing fails under the pending row roc:drc: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 1170 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
     PASS  lvs          22 of 22 items passed, 950 s

  The deck found no marker; the run failed only on the pending row, which
  is now removed. LVS passes with the fill shapes flat in the top cell.

Neither rerun is a full sign-off run; the full run on the current commit
has not been made.
