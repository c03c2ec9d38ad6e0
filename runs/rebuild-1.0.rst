rebuild-1.0: release 1.0 rebuilt, for the comparison with release 1.1
=====================================================================

A clean checkout of commit 7a3fdb2 (release 1.0) into an empty build folder,
``make gds``, then ``signoff run signoff/roc.toml -j 4 --only slack,clocks``
and the project's clock check (``make clock-check``) with the hand-off
extraction of commit 4316bbe (the open extractor, the kit's rules and via
resistances, as sign-off extracts), so that release 1.0 and release 1.1 are
compared with the same parasitics. The clock gates and tree buffers were
counted with ``scripts/clock_cells.py`` of commit a619e72.

Slack and clocks passed (SIGNOFF PARTIAL, as with any ``--only``), with the
slack of signoff-6 to the last digit: setup +0.48038 ns, hold +0.05622 ns.
Release 1.0 therefore still builds to its signed-off layout on this machine.

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild-1.0
   * - setup slack by mode (ns)
     - func +0.480, shift +16.979, bist +0.480 (slow corner)
   * - hold slack by mode (ns)
     - +0.056 in each mode (fast corner)
   * - synthesis, count by unit
     - 61,100 cells (64,715 with buffers and ties), 11,066 registers,
       3,211,247 um2
   * - standard cells in the layout
     - 74,929 (1,299,687 um2), 71,512 fill cells
   * - clock gates, clock-tree buffers
     - 9, 2,165
   * - clock insertion and skew, worst over modes and corners
     - clk 2.562 / 0.390 ns; clk_div2 3.195 / 0.025 ns; adc_a_clk 1.853 /
       0.074; adc_b_clk 2.033 / 0.130; adc_c_clk 1.965 / 0.189; adc_d_clk
       1.851 / 0.162 (all at the slow corner)

With the router's own extraction, which release 1.0 handed off, its clock
check had read 3.113 ns for clk_div2 and 0.368 ns of clk skew (signoff-6).
The open extraction reads 3.195 ns and 0.390 ns on the same layout.
