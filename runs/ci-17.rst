ci-17: CI with the derivative's checks
======================================

``.ci/run`` with an empty HOME on a clean clone of db65431, which adds the
derivative's checks to ``make check``: its floorplan check with the negative
run, the equivalence of its placed netlist with its RTL, its early sign-off
at both grades inside ``check-early``, and its bench and unit tests, which run
beside the main chain on patched sources and cases written before the chains
start. The machine was running a layout and two transistor-level
simulations at the same time. 18 passed, 0 failed, 1,185 s.

.. code-block:: text

   PASS check-validate 4 s
   PASS check-cases 6 s
   PASS check-unit 94 s
   PASS check-w12-bench 314 s
   PASS check-bench-negative 242 s
   PASS check-place 23 s
   PASS check-floorplan 15 s
   PASS check-floorplan-negative 15 s
   PASS check-equiv-placed 13 s
   PASS check-w12-unit 247 s
   PASS check-early 294 s
   PASS check-hold-mux 4 s
   PASS check-bench 882 s
   PASS check-eco1-bench 289 s
   PASS check-eco1-unit 119 s
   PASS check-eco1-units 3 s
   PASS check-w12-floorplan 39 s
   PASS check-w12-equiv-placed 17 s
   18 passed, 0 failed
   CI took 1185 s

The early run of both derivative levels ended ``SIGNOFF PARTIAL`` with 4 of
4 checks passed (lock, exceptions, SDC, constrained endpoints) on 146,950
timed endpoints. check-early took 294 s against 191 s with four levels.
