signoff-16: the six levels on the new layouts
=============================================

The full sign-off run of each level, ``signoff run signoff/NAME.toml -j 4
--record`` (three jobs for ``roc_150``), on the three layouts of relayout-1
(layout scripts and settings of commit ac676df, base-9, the change on its
spares and w12-h) in the working build. The 135 MHz levels started at 16:40
and 16:45, ``roc_150`` at 17:09 beside them, and ``roc_eco1_150`` and
``roc_w12_150`` as the first levels ended. The commits made while they ran
change documents, run records, unit tests and make targets of the unit
checks, and nothing that a sign-off run reads. The release bars
(``--release``) were not run; the recording runs wrote each level's figures
into runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS roc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS roc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS roc_w12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS roc_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS roc_eco1_150: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS roc_w12_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``roc``
     - ``roc_150``
     - ``roc_eco1``
     - ``roc_eco1_150``
     - ``roc_w12``
     - ``roc_w12_150``
   * - setup, func, slow (ns)
     - +0.768
     - +0.295
     - +0.768
     - +0.295
     - +0.813
     - +0.156
   * - hold, worst mode, fast (ns)
     - +0.048
     - +0.048
     - +0.048
     - +0.048
     - +0.063
     - +0.063
   * - setup, shift, slow (ns)
     - +16.87
     - +16.87
     - +16.87
     - +16.87
     - +16.92
     - +16.92
   * - cell area (um2)
     - 1,239,059
     - 1,239,059
     - 1,239,059
     - 1,239,059
     - 1,473,117
     - 1,473,117
   * - utilization
     - 59.2%
     - 59.2%
     - 59.2%
     - 59.2%
     - 70.2%
     - 70.2%
   * - power, workload (mW)
     - 63.0
     - 68.5
     - 63.0
     - 68.5
     - 59.6
     - 65.2
   * - IR drop
     - 0.56%
     - 0.62%
     - 0.56%
     - 0.62%
     - 0.58%
     - 0.64%
   * - mutants, all / control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - lines / branches covered
     - 98.99% / 98.19%
     - 98.99% / 98.19%
     - 99.00% / 98.20%
     - 99.00% / 98.20%
     - 99.00% / 98.20%
     - 99.00% / 98.20%
   * - BIST cycles (bench)
     - 5,120
     - 5,119
     - 5,120
     - 5,119
     - 10,240
     - 10,239
   * - synthesized cells
     - 49,684
     - 49,684
     - 49,695
     - 49,695
     - 56,200
     - 56,200

Every level keeps release 1.4's structure of survivors in the mutants check:
receiver B's reset bypass held off and receiver A's write-pointer
synchronizer without reset, and in ``roc_w12`` lane B's infinite key
without its ``in_sort`` term. The new survivor of every level is mutant 98,
bit 0 of the port's incremented low-word count at run start or the end of
BIST inverted. The locked bench never starts a run or ends BIST on a word
slot with the port idle, and its line is the one line of the port that the
bench's coverage misses. The unit test ``frame_gap`` fails on it (2,590 and
4,438 low words around BIST; ``make unit-negative``, ``faults/port_slot``).

Own checks
----------

``make own-checks``, ``make eco1-own-checks`` and ``make w12-own-checks`` at
both grades, one after the other beside the sign-off runs (build/own*). 34 of
36 pass:

.. code-block:: text

   == own
   OWN scan-sim PASS 0 mismatches 117 s
   OWN xcheck PASS 0 unknown 3 s
   OWN clock-check PASS 3.422 ns 103 s
   OWN idle-power PASS 9.8 % 947 s
   OWN bist-gate PASS 5134 cycles 164 s
   OWN utilization PASS 59.2 % 4 s
   == own_150
   OWN scan-sim PASS 0 mismatches 124 s
   OWN xcheck PASS 0 unknown 2 s
   OWN clock-check PASS 3.422 ns 102 s
   OWN idle-power PASS 9.4 % 1076 s
   OWN bist-gate PASS 5134 cycles 166 s
   OWN utilization PASS 59.2 % 4 s
   == own_eco1
   OWN scan-sim PASS 0 mismatches 131 s
   OWN xcheck PASS 0 unknown 2 s
   OWN clock-check PASS 3.422 ns 121 s
   OWN idle-power PASS 9.8 % 1458 s
   OWN bist-gate PASS 5134 cycles 149 s
   OWN utilization PASS 59.2 % 8 s
   == own_eco1_150
   OWN scan-sim PASS 0 mismatches 138 s
   OWN xcheck PASS 0 unknown 2 s
   OWN clock-check PASS 3.422 ns 112 s
   OWN idle-power PASS 9.4 % 1712 s
   OWN bist-gate PASS 5134 cycles 137 s
   OWN utilization PASS 59.2 % 4 s
   == own_w12
   OWN scan-sim PASS 0 mismatches 219 s
   OWN xcheck PASS 0 unknown 3 s
   OWN clock-check FAIL 3.743 ns 106 s
   OWN idle-power PASS 9.2 % 1777 s
   OWN bist-gate PASS 10254 cycles 163 s
   OWN utilization PASS 70.2 % 4 s
   == own_w12_150
   OWN scan-sim PASS 0 mismatches 188 s
   OWN xcheck PASS 0 unknown 2 s
   OWN clock-check FAIL 3.743 ns 126 s
   OWN idle-power PASS 8.9 % 1839 s
   OWN bist-gate PASS 10254 cycles 193 s
   OWN utilization PASS 70.2 % 3 s

The derivative's clock check fails on its two listed misses: clk_div2
insertion 3.743 ns and the skew of ``clk`` in shift 0.748 ns (scan lockup
latch ``scan_lockup_3_15`` against ``u_lane_d.u_fit.info_fine[5]``), both
with the OCV at the slow corner; every other figure of the check is inside
its limit, and its template leads are 1.189 to 1.342 ns. They stand in
signoff/pending as project-own rows.
