signoff-5: full sign-off run from a clean checkout, SIGNOFF PASS
=================================================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 1997a1c into an empty build folder: synthesis, the layout, the GDS
merge with seal ring and fill, the views, the full sign-off run and the
project's own checks, in 56 minutes of wall time. The verdict was SIGNOFF
PASS, and every own check passed.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, placement, bench, antenna,
         grid, crossings, coverage, parasitics, electrical, slack, corners,
         routing, macros, power, gatesim, ir, rtl, exceptions, clocks,
         constrained, sdc, mutants, lvs, drc, goals
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS roc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OWN scan-sim PASS 0 mismatches
   OWN xcheck PASS 0 unknown
   OWN clock-check PASS 3.113 ns
   OWN idle-power PASS 11.4 %
   OWN bist-gate PASS 5134 cycles
   OWN utilization PASS 61.1 %

The recorded figures (runs/signoff.csv) are the same as those of signoff-4,
so the file did not change: the synthesized netlist and the routed DEF are
byte for byte those of signoff-4, made again from the committed files.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
     - signoff-5
   * - setup slack, worst mode and corner (ns)
     - +0.480
     - +0.480
   * - hold slack, worst (ns)
     - +0.056
     - +0.056
   * - power (mW, typical corner)
     - 113.8
     - 113.8
   * - static IR drop, VDD and VSS
     - 1.11%, 1.14%
     - 1.11%, 1.14%
   * - DRC markers
     - 522
     - 0
   * - gatesim
     - fails in the testmode run
     - 24 of 24 runs pass
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 98.9%, 97.7%
     - 98.9%, 97.7%
   * - cells after synthesis, as the command counts them
     - 64,677
     - 64,677
   * - wire length (m)
     - 3.90
     - 3.90
   * - own checks
     - all pass
     - all pass: clock 3.113 ns (clk skew 0.368 ns), idle power 11.4%,
       BIST 5,134 cycles, utilization 61.1%

Notes printed by the run and what they leave out:

- drc: the kit's extra rules were not run (decks.extra_rules is false on a
  design of over 10,000 cells); ``make drc-extra`` runs them alone. 1,170
  markers inside the kit's pad cells, where a bond pad meets its I/O cell
  (Pad.fR_M2 to Pad.fR_TM2), are not counted by the command.
- ir: static, with ideal supplies at the six VDD and six VSS pad pins on
  TopMetal2; the pads' own current and the I/O supplies are left out.
- mutants: the three survivors are the ones listed in
  doc/design_review.rst (a reset bypass select stuck at 0, a synchronizer
  stage never reset, a register read condition inverted).

runs/timing/ and doc/integration_figures.rst were generated again from this
layout (``make timing-excerpts RUN=signoff-5`` and ``make
integration-figures RUN=signoff-5``); only the run's name changed in them.

Runs on the signoff-5 layout
----------------------------

drc-extra-1, commit 1997a1c
  The kit's extra DRC rules, which every other run leaves out on this die:
  the configuration with ``extra_rules = true`` and ``signoff run --only
  drc`` (the steps of ``make drc-extra``, with its own output folder), on
  the GDS of signoff-5, in 68 minutes on four cores.

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 4050 s
           deck: ran 863 KLayout rules, density
           note: not counted: 1170 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
     SIGNOFF PARTIAL roc_extra (not signed off): 1 passed

  No marker with the extra rules either (863 rules against the 591 of the
  sign-off run).

release-trial-1, commit 1997a1c
  ``signoff run signoff/roc.toml --release`` on the same build, with its own
  output folder: SIGNOFF PASS, 30 checks passing (the record check compared
  the 22 figures of runs/signoff.csv and found them equal), not applicable
  frozen, rebuilt, levels and faults. The release leaves out the extra DRC
  rules above 10,000 cells, which drc-extra-1 ran.

  The run's rtl check notes that 1,469 of the 35,272 compare points (the
  fit queue's drop registers and others) rest on 64 random runs of 20,000
  cycles rather than on a proof. The equivalence checker's own run on the
  same synthesized netlist (``make equiv``) ended EQUIVALENT with a
  certificate accepted by its proof checker, under scan_en = 0 and
  test_mode = 0, from reset.
