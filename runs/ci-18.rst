ci-18: CI on the harness and recipe fixes of the derivative
===========================================================

``.ci/run`` with an empty HOME on a clean clone of 7ddff32, which changes
the derivative's bench patch (its cases are the default), its design file's
plusargs, the order of ``make signoff`` (cases before the levels) and the
start state of the derivative's own idle-power run. The machine was running
the three sign-off levels of the release run's first round at the same time,
15 threads on its 15 cores, so every time is about 2.3 times that of ci-17.
18 passed, 0 failed, 2,731 s.

.. code-block:: text

   PASS check-validate 9 s
   PASS check-cases 22 s
   PASS check-unit 228 s
   PASS check-w12-bench 761 s
   PASS check-bench-negative 704 s
   PASS check-place 103 s
   PASS check-floorplan 54 s
   PASS check-floorplan-negative 56 s
   PASS check-equiv-placed 55 s
   PASS check-w12-unit 496 s
   PASS check-early 593 s
   PASS check-hold-mux 10 s
   PASS check-bench 1972 s
   PASS check-eco1-bench 555 s
   PASS check-eco1-unit 203 s
   PASS check-eco1-units 7 s
   PASS check-w12-floorplan 75 s
   PASS check-w12-equiv-placed 36 s
   18 passed, 0 failed
   CI took 2731 s

On an idle host the same checks took 1,185 s in ci-17; the commits since
then add no check.
