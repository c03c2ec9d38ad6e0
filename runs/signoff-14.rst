signoff-14 and signoff-15: the release run of release 1.4
=========================================================

signoff-14
----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` from a clean
checkout of 7c4e6c9 on an empty build folder, with a new and empty HOME folder, started at
23:36. It built the three layouts in about 40 minutes and then ran the six
levels in two rounds of three, the 135 MHz levels first. The checkout was
advanced to a0407ed during the second round and to 71a4551 before the own
checks started; the commits between change the own checks' start state of
the derivative's idle-power run, a make target of pictures and documents,
and nothing that the layouts or the sign-off runs read.

All six routed DEF and GDS files have the sums of runs/release-1.4.rst: the
base's and the change level's are release 1.3's, the derivative's those of
w12-route-2.

.. code-block:: text

   SIGNOFF PASS roc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS roc_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS roc_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS roc_eco1_150: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s        (each of the four)
   SIGNOFF FAIL roc_w12 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
           error run: runs/signoff.csv has no row for roc_w12: run once with --record, and commit it

The four released levels give release 1.3's figures: setup at the slow
corner +0.634 / +0.230 / +0.634 / +0.230 ns, hold +0.045 ns, cell area
1,237,232 um2, power 63.4 / 69.0 / 63.4 / 69.0 mW. ``roc_w12`` passed every
check but the release bars' record check, since runs/signoff.csv had no
row of the derivative. Its second-round twin ``roc_w12_150`` was stopped
after its first checks for the same reason, to free the machine for the
recording runs. Setup at the slow corner +0.621 ns
(``u_core.u_frame.u_assembler.hit_count[13]``, scan data pin), hold
+0.054 ns (shift, fast corner), cell area 1,467,554 um2, utilization 70.0%,
power 59.0 mW, IR drop 0.57%, DRC and LVS clean, gatesim from seeds 1 to 3
and all ones on both netlists, mutants 28 of 30 and 18 of 20, coverage
99.25% of lines and 98.39% of branches.

rec-w12
-------

``signoff run signoff/roc_w12.toml --only bench,size,placement,routing,power,slack,constrained,exceptions --record``
and the same for ``roc_w12_150``, each in a clean clone of a0407ed on the
release run's build, wrote the derivative's 20 recorded figures of each
level into runs/signoff.csv (commit 71a4551). Both ended SIGNOFF PARTIAL
with 8 of 8 checks passed. At 6.667 ns the slow corner's setup is
+0.169 ns at ``u_core.u_lane_c.u_fit.p1_saturated`` (from
``fit_channel[1]``), hold +0.054 ns, power 64.5 mW.

signoff-15
----------

``signoff run signoff/roc_w12.toml -j 3 --release`` and the same for
``roc_w12_150``, side by side from a clean checkout of 71a4551 on signoff-14's
build, started at 02:53, three jobs each beside the second round and the own
checks. By 05:22 ``roc_w12`` had passed 25 checks and ``roc_w12_150`` 26,
every check that had ended, with the same figures as signoff-14's
``roc_w12`` and rec-w12 (at 150 MHz: IR drop 0.63%, DRC and LVS clean, RTL
equivalence and coverage passed). Their gatesim and mutants checks,
and at 135 MHz the RTL equivalence, had not ended when the release had to be
handed in, and the runs end with it. The derivative's levels are therefore
not yet signed off under the release bars.

Own checks
----------

The project's own checks ran in the recipe on all three layouts at both
grades, side by side, after the second round, and all 36 passed. The
derivative's idle-power runs started from all ones (design review, Open
weaknesses):

.. code-block:: text

   == own                                  == own_150
   OWN scan-sim PASS 0 mismatches 200 s     OWN scan-sim PASS 0 mismatches 208 s
   OWN xcheck PASS 0 unknown 3 s            OWN xcheck PASS 0 unknown 3 s
   OWN clock-check PASS 3.173 ns 220 s      OWN clock-check PASS 3.173 ns 231 s
   OWN idle-power PASS 9.6 % 1570 s         OWN idle-power PASS 9.2 % 1580 s
   OWN bist-gate PASS 5134 cycles 184 s     OWN bist-gate PASS 5134 cycles 212 s
   OWN utilization PASS 59.1 % 11 s         OWN utilization PASS 59.1 % 12 s
   == own_eco1                             == own_eco1_150
   OWN scan-sim PASS 0 mismatches 198 s     OWN scan-sim PASS 0 mismatches 203 s
   OWN xcheck PASS 0 unknown 3 s            OWN xcheck PASS 0 unknown 4 s
   OWN clock-check PASS 3.174 ns 230 s      OWN clock-check PASS 3.174 ns 233 s
   OWN idle-power PASS 9.6 % 2039 s         OWN idle-power PASS 9.2 % 2051 s
   OWN bist-gate PASS 5134 cycles 189 s     OWN bist-gate PASS 5134 cycles 194 s
   OWN utilization PASS 59.1 % 10 s         OWN utilization PASS 59.1 % 9 s
   == own_w12                              == own_w12_150
   OWN scan-sim PASS 0 mismatches 269 s     OWN scan-sim PASS 0 mismatches 258 s
   OWN xcheck PASS 0 unknown 5 s            OWN xcheck PASS 0 unknown 5 s
   OWN clock-check PASS 3.377 ns 221 s      OWN clock-check PASS 3.377 ns 219 s
   OWN idle-power PASS 9.2 % 2404 s         OWN idle-power PASS 8.8 % 2415 s
   OWN bist-gate PASS 10254 cycles 211 s    OWN bist-gate PASS 10254 cycles 202 s
   OWN utilization PASS 70.0 % 4 s          OWN utilization PASS 70.0 % 4 s

The derivative's idle power is 4.182 of 45.629 mW at 135 MHz and 4.420 of
49.959 mW at 150 MHz (standard cells, typical corner, load window against
idle window). Its clock check gives ``clk_div2`` an insertion of 3.377 ns
(func, slow), a worst skew of 0.543 ns (``clk``, shift, slow) with the four
template clock pins apart, and template leads of 1.045 to 1.200 ns at the
slow corner against the window of 0.8 to 1.6 ns; every macro of the
derivative's gate-level BIST run is written and read at every address.

The recipe ended with exit status 2 after 18,840 s, because the derivative's
two levels had not passed; the wall time includes the second round and the
own checks sharing the machine with the recording runs and signoff-15.

