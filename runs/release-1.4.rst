Release 1.4: the derivative against the base
============================================

Release 1.4 adds the long-window derivative ``roc_w12`` beside release 1.3's
base and change level, which it leaves as they were. The base's figures are
those of release 1.3 (signoff-12 and signoff-13, with the own checks of the
same layouts), which the release run repeats: its sign-off reports of
``roc``, ``roc_150``, ``roc_eco1`` and ``roc_eco1_150`` give the same
figures. The derivative's are those of the release run (signoff-14, and
signoff-15 for the derivative's verdicts, runs/signoff-14.rst) and of its
own checks on the same build. Synthesized cells are counted by unit without
buffers and tie cells, from the synthesis of the release build.

Layouts rebuilt byte for byte
-----------------------------

The release run rebuilt the three layouts from a clean checkout. The MD5
sums of the routed DEFs and GDS files, which a later run can compare:

.. list-table::
   :header-rows: 1

   * - file
     - MD5
     - as
   * - build/pnr/roc_routed.def
     - be9dd2afe6d320fad54e78ab16ab6c09
     - release 1.3 (signoff-12, signoff-13)
   * - build/final/roc_chip.gds
     - 3b018bd330cd2ebec7639c258c8723fc
     - release 1.3
   * - build/eco1/pnr/roc_routed.def
     - 85ed129e021e27a91e2fb11f03528245
     - release 1.3
   * - build/eco1/final/roc_chip.gds
     - 741ba5874053b40046457da9571fe46a
     - release 1.3
   * - build/w12/pnr/roc_routed.def
     - d962b921a596feb84645d9b71d8e4d7c
     - w12-route-2
   * - build/w12/final/roc_chip.gds
     - 7d9a06d97c2a2500196b6635882a3d7e
     - w12-route-2

.. list-table:: Synthesized cells by unit
   :header-rows: 1

   * - unit
     - base (release 1.3)
     - derivative
   * - lanes A, B, C, D
     - 9,817, 9,812, 9,878, 9,841
     - 11,570, 11,634, 11,470, 11,614
   * - receivers, each
     - 476
     - 476
   * - frame unit and output port
     - 2,691
     - 2,674
   * - register file
     - 2,476
     - 2,511
   * - merge sorter
     - 1,013
     - 999
   * - SPI, BIST, readout, clocking
     - 536
     - 550
   * - core glue and top
     - 20
     - 20
   * - total
     - 47,988
     - 54,946
   * - registers
     - 11,066
     - 14,097

.. list-table:: Layout, timing, power and function
   :header-rows: 1

   * - figure
     - base (release 1.3)
     - derivative
   * - cells placed (sign-off)
     - 63,784
     - 71,964
   * - cells after synthesis, as the sign-off command counts them
     - 49,646
     - 56,163
   * - cell area (sign-off)
     - 1,237,232 um2
     - 1,467,554 um2 (+18.6%)
   * - macro area (sign-off)
     - 667,715 um2
     - 788,640 um2
   * - utilization (sign-off)
     - 59.1%
     - 70.0%
   * - wire length (sign-off)
     - 3,982,093 um
     - 4,093,810 um
   * - setup at 135 MHz, func and bist, slow / typ / fast
     - +0.634 / +1.238 / +1.348 ns
     - +0.621 / +1.280 / +1.376 ns
   * - setup at 150 MHz, func and bist, slow / typ / fast
     - +0.230 / +0.498 / +0.608 ns
     - +0.169 / +0.540 / +0.636 ns
   * - setup, shift, slow / fast
     - +16.83 / +18.19 ns
     - +16.91 / +18.21 ns
   * - hold at 135 MHz, func and bist, slow / typ / fast
     - +0.211 / +0.123 / +0.052 ns
     - +0.330 / +0.201 / +0.107 ns
   * - hold, shift, slow / typ / fast
     - +0.211 / +0.123 / +0.045 ns
     - +0.330 / +0.149 / +0.054 ns
   * - full-load power, typical corner, 135 / 150 MHz
     - 63.4 / 69.0 mW
     - 59.0 / 64.5 mW
   * - standard-cell power at load and at idle, 135 MHz
     - 47.5 and 4.6 mW, 9.6%
     - 45.6 and 4.2 mW, 9.2%
   * - standard-cell power at load and at idle, 150 MHz
     - 51.9 and 4.8 mW, 9.2%
     - 50.0 and 4.4 mW, 8.8%
   * - static IR drop, 135 / 150 MHz
     - 0.57% / 0.63%
     - 0.57% / 0.63%
   * - clk_div2 insertion, slow corner
     - 3.173 ns
     - 3.377 ns
   * - clock skew, worst clock, mode and corner
     - 0.569 ns (clk, shift, slow)
     - 0.543 ns (clk, shift, slow), template pins apart
   * - template clock lead, slow corner
     -
     - 1.045 to 1.200 ns (window 0.8 to 1.6 ns)
   * - spares
     - 15,488 um2, 1.25% of the cell area
     - 15,488 um2, 1.06% of the cell area
   * - BIST cycles, bench / gate level
     - 5,120 / 5,134
     - 10,240 / 10,254
   * - output rate
     - 8.000 cycles per hit
     - 8.000 cycles per hit
   * - latency, unit test, every ``P``
     - 22 cycles (W = 6)
     - 28 cycles (W = 12)
   * - mutants caught, all / control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines / branches
     - 99.24% / 98.38%
     - 99.25% / 98.39%
   * - scan shift, own check
     - 0 mismatches
     - 0 mismatches
   * - four-state run, own check
     - 0 unknown
     - 0 unknown

The derivative's worst setup at 135 MHz is a scan data pin reached from a
lockup latch (``u_frame.u_assembler.hit_count[13]``), as at the base (a CFD
register of lane D); at 150 MHz it is the fit's saturation flag of lane C,
from its channel register. Its hold is better than the base's at every
corner. Its full-load power in the workload's load window is 4.3 mW below
the base's although it has more cells: clock power 14.9 against 18.2 mW and
pad power 13.4 against 15.8 mW, sequential power 26.2 against 24.8 mW (the
sign-off power report's groups). The cause of the lower clock and pad power
was not analysed; the two benches drive different cases.
