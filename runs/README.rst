Runs
====

Each run that decided something has a record in this folder. Slack is at the
slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty, and
hold at the fast corner (1.32 V, -40 C), in func mode unless stated. Figures
before the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - synth-1
     - b9c1b43
     - synthesis, W = 4 to 8
     - -1.67 (no repair)
     -
     -
     -
     -
     - 60,489 cells
   * - place-1
     - ee6cdf9
     - global placement
     - -0.06
     - -0.06
     -
     - 0
     -
     - 58.9% utilization
   * - place-2
     - 6ffc12d
     - global placement
     - -3.28
     - -40.87
     -
     - 0
     -
     - 1,893,890 (59%)
   * - place-3
     - 9484116
     - global placement
     - +0.91
     - 0.00
     -
     - 0
     -
     - 1,893,890 (59%)
   * - route-1
     - c6db494
     - detailed route, GDS
     - +0.062
     - 0.00
     - +0.060
     - 0
     - 0 (router)
     - 1,308,643 cells
   * - signoff-1
     - 299b77d
     - full sign-off
     - +0.319
     - 0.00
     - +0.066
     - 0
     - 149 cells missing in the GDS
     - 1,301,300 cells
   * - signoff-2
     - 579f123
     - full sign-off
     - +0.120
     - 0.00
     - +0.067
     - 0
     - 2,338 markers
     - 1,301,560 cells
   * - route-2
     - 43eb661
     - detailed route, GDS, own checks
     - +0.066
     - 0.00
     - +0.069
     - 0
     - 0 (router)
     - 

   * - signoff-3
     - b98f9fe
     - full sign-off
     - +0.096
     - 0.00
     - +0.070
     - 0
     - 2,337 markers
     - 1,301,681 cells
   * - route-3
     - 290bbb5 to 4d3dbeb
     - detailed route, ECO, partial sign-off runs
     - +0.425
     - 0.00
     - +0.047
     - 0
     - 0 (router)
     - 
   * - signoff-4
     - 0ba5e1b
     - full sign-off
     - +0.480
     - 0.00
     - +0.056
     - 0
     - 522 markers, all fill
     - 1,299,740 cells
   * - gatesim-1
     - a284b33
     - sign-off gatesim alone
     -
     -
     -
     -
     -
     - 24 of 24 runs pass
   * - decks-1
     - bd58c45
     - sign-off drc and lvs alone
     -
     -
     -
     -
     - 0 markers, LVS clean
     - 
   * - signoff-5
     - 1997a1c
     - full sign-off, SIGNOFF PASS
     - +0.480
     - 0.00
     - +0.056
     - 0
     - 0 markers
     - 1,299,740 cells
   * - drc-extra-1
     - 1997a1c
     - sign-off drc alone, the kit's extra rules on
     -
     -
     -
     -
     - 0 markers, 863 rules
     -
   * - release-trial-1
     - 1997a1c
     - full sign-off with the release bars
     - +0.480
     - 0.00
     - +0.056
     - 0
     - 0 markers
     - SIGNOFF PASS
   * - signoff-6
     - 7a3fdb2
     - full sign-off with the release bars, release 1.0
     - +0.480
     - 0.00
     - +0.056
     - 0
     - 0 markers
     - SIGNOFF PASS
   * - holdmux-1
     - 9a09088
     - hold-multiplexer count on release 1.0's netlist
     -
     -
     -
     -
     -
     - 7,854 of 11,066 registers
   * - synth-2
     - 86c2d33
     - synthesis with the register clock gates
     - -1.67 (no repair)
     -
     -
     -
     -
     - 47,032 cells
   * - holdmux-2
     - 86c2d33
     - hold-multiplexer count with the register clock gates
     -
     -
     -
     -
     -
     - 1,007 left
   * - signoff-7
     - 24f465c
     - full sign-off of release 1.1's layout, figures recorded
     - +0.532
     - 0.00
     - +0.028
     - 0
     - 0 markers
     - 1,213,240 cells, SIGNOFF PASS
   * - rebuild-1.0
     - 7a3fdb2
     - release 1.0 rebuilt; sign-off slack and clocks, own clock check
     - +0.480
     - 0.00
     - +0.056
     - 0
     -
     - equal to signoff-6
   * - signoff-8
     - ec98cab
     - full sign-off with the release bars, release 1.1
     - +0.532
     - 0.00
     - +0.028
     - 0
     - 0 markers
     - SIGNOFF PASS
   * - place-4
     - 1dbb497
     - placement with 44 spare groups
     -
     -
     -
     - 0
     -
     - 15,488 um2 of spares, 1.36% of the placed cells
   * - eco1-1
     - 08c6b71
     - change level on the routed base, five attempts
     - +0.389
     - 0.00
     - +0.062
     - 0
     - 0 router markers
     - 0 cells added, 61 nets touched
   * - eco1-2
     - 08c6b71
     - sign-off equiv of the change level, two settings, and the
       equivalence checker
     -
     -
     -
     -
     -
     - 79 registers undecided; EQUIVALENT by the checker
   * - signoff-9
     - cd3ae96
     - full sign-off of the base
     - +0.435
     - 0.00
     - +0.062
     - 0
     - 0 markers
     - 1,229,160, SIGNOFF PASS
   * - eco1-3
     - b59fd9f
     - full sign-off of the change level
     - +0.389
     - 0.00
     - +0.062
     - 0
     - 0 markers
     - 1,229,160, SIGNOFF OPEN (equiv)
   * - signoff-10
     - 02019b3
     - release run of both levels, release bars, own checks
     - +0.435 (base), +0.389 (change)
     - 0.00
     - +0.062
     - 0
     - 0 markers
     - base SIGNOFF PASS; change FAIL on equiv only
   * - grade-1
     - 26f6bcd
     - release 1.2's layout timed at 6.667 ns
     - -0.367 (6.2 ns input bound)
     - -2.64
     - +0.062
     - 0
     - 0 markers
     - 1,229,160
   * - grade-2
     - 09567ec
     - new base to routing at 6.667 ns, three runs
     - -0.037, +0.016, +0.213
     - 0.00
     - +0.048
     - 0
     - 0 markers
     - 56.5% utilization
   * - eco1-4
     - 1ead214
     - change level on the new base, five attempts
     - +0.213 (150 MHz)
     - 0.00
     - +0.048
     - 0
     - 0 markers
     - 31 spares, equiv passes
   * - fill-1
     - 87883e9
     - GDS repeatability, the change's fill
     -
     -
     -
     -
     -
     - top-metal fill 53,649 squares kept
   * - signoff-11
     - 26f6bcd
     - full sign-off of the four levels
     - +0.634 (135), +0.230 (150)
     - 0.00
     - +0.045
     - 0
     - 0 markers
     - 1,237,232; roc and roc_150 PASS, change levels electrical only
   * - signoff-12
     - 90de1e5
     - release run of the four levels, release bars, own checks
     - +0.634 (135), +0.230 (150)
     - 0.00
     - +0.045
     - 0
     - 0 markers
     - 1,237,232; SIGNOFF PASS on all four levels
   * - signoff-13
     - 845fd22
     - the same from a clean checkout after the stamp fix, every own check in the recipe
     - +0.634 (135), +0.230 (150)
     - 0.00
     - +0.045
     - 0
     - 0 markers
     - 1,237,232; SIGNOFF PASS on all four levels
   * - synth-w12-1
     - f9fa495
     - synthesis of the derivative, W = 12
     - -0.46 (estimate)
     -
     -
     -
     -
     - 54,923 cells by unit
   * - w12-place-1
     - 9b37c61
     - the derivative routed, first run
     - -0.441 (150)
     - -4.286
     - +0.205
     - 0
     - 0 markers
     - 70.6% utilization
   * - w12-route-1
     - 0fabd5a
     - the derivative routed at 6.667 ns
     - +0.132 (150), +0.694 (135)
     - 0.00
     - +0.067 (shift)
     - 0
     - 0 markers
     - 70.0% utilization
   * - w12-route-2
     - 25915bc
     - the derivative routed, shift skew closed, own checks
     - +0.168 (150), +0.620 (135)
     - 0.00
     - +0.058 (shift)
     - 0
     - 0 markers
     - 70.0% utilization
   * - signoff-14
     - 7c4e6c9
     - release run, ``make signoff``, three layouts, six levels, own checks
     - +0.634 (135), +0.230 (150); derivative +0.621 (135)
     - 0.00
     - +0.045; derivative +0.054
     - 0
     - 0 markers
     - 1,237,232 and 1,467,554; four released levels PASS, ``roc_w12`` fails the record check alone; 36 own checks pass
   * - rec-w12
     - 71a4551
     - the derivative's recorded figures (``--record``)
     - +0.621 (135), +0.169 (150)
     - 0.00
     - +0.054
     -
     -
     - 1,467,554; runs/signoff.csv rows
   * - signoff-15
     - 71a4551
     - the derivative's two levels, release bars
     - +0.621 (135), +0.169 (150)
     - 0.00
     - +0.054
     - 0
     - 0 markers
     - 25 and 26 checks passed, gatesim, mutants and rtl not ended
   * - relayout-1
     - ac676df
     - the three layouts after the frame unit's repair, clock targets with the OCV
     - +0.768 (135), +0.295 (150); derivative +0.813 (135), +0.156 (150), flow's extraction
     - 0.00
     - +0.048; derivative +0.064
     - 0
     - 0 markers
     - base clk_div2 3.422 ns, skew 0.678 ns; derivative 3.743 ns and 0.748 ns, over
   * - signoff-16
     - ac676df
     - full sign-off of the six levels (``--record``) and the own checks
     - +0.768 (135), +0.295 (150); derivative +0.813 (135), +0.156 (150)
     - 0.00
     - +0.048; derivative +0.063
     - 0
     - 0 markers
     - 1,239,059 and 1,473,117; six levels SIGNOFF PASS; 34 of 36 own checks pass, the derivative's clock check fails at both grades (pending)

ci-15.rst records why the CI of af89902 failed and the CI run of ea6687c
that passed after the fix, ci-17.rst the first CI with the derivative's
checks, ci-18.rst the CI of the release's harness and recipe fixes, and
ci-19.rst the CI of the frame unit's repair. sram-cycle-1.rst is a transistor-level run of the 512x32 template
memory's back-to-back reads at the slow corner, and w12-place-1.png the
derivative's first placement.

runs/timing/ holds excerpts of the timing reports of every level at both
grades (``make timing-excerpts-all RUN=NAME``; the run is named in each
file), from the hand-off extraction, written from the layouts of relayout-1
that signoff-16 signed off. runs/routed.png is made by ``make
routed-picture``, and runs/w12-routed.png and runs/base-w12-routed.png (the
base on the left, the derivative on the right) by ``make
w12-routed-picture``, from the same layouts. release-1.1.rst compares
release 1.1 with release 1.0, figure by figure, each with its run,
release-1.2.rst release 1.2's two levels with release 1.1, release-1.3.rst
release 1.3's four levels with release 1.2, and release-1.4.rst release
1.4's derivative with its base; the layouts of those records are replaced by
relayout-1's.
