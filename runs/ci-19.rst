ci-19: CI on the frame unit's repair
====================================

``.ci/run`` with an empty HOME folder on a clean clone of ebf93a3 (the
repaired assembler and port, the two new unit tests with their fault runs,
the change level's frame tests, the OCV clock check and the new layout
settings), beside signoff-16's 150 MHz levels and own checks, so the times
are those of a busy host. 18 passed, 0 failed, 2,196 s. The commits after it
change documents, run records and runs/signoff.csv.

.. code-block:: text

   PASS check-validate 7 s
   PASS check-cases 9 s
   PASS check-unit 271 s
   PASS check-w12-bench 547 s
   PASS check-bench-negative 596 s
   PASS check-place 62 s
   PASS check-w12-unit 424 s
   PASS check-floorplan 31 s
   PASS check-floorplan-negative 22 s
   PASS check-equiv-placed 22 s
   PASS check-bench 1305 s
   PASS check-early 432 s
   PASS check-hold-mux 7 s
   PASS check-eco1-bench 431 s
   PASS check-eco1-unit 207 s
   PASS check-eco1-units 5 s
   PASS check-w12-floorplan 59 s
   PASS check-w12-equiv-placed 25 s
   PASS check-validate 7 s
   PASS check-cases 9 s
   PASS check-unit 271 s
   PASS check-w12-bench 547 s
   PASS check-bench-negative 596 s
   PASS check-place 62 s
   PASS check-w12-unit 424 s
   PASS check-floorplan 31 s
   PASS check-floorplan-negative 22 s
   PASS check-equiv-placed 22 s
   PASS check-bench 1305 s
   PASS check-early 432 s
   PASS check-hold-mux 7 s
   PASS check-eco1-bench 431 s
   PASS check-eco1-unit 207 s
   PASS check-eco1-units 5 s
   PASS check-w12-floorplan 59 s
   PASS check-w12-equiv-placed 25 s
   18 passed, 0 failed
   CI took 2196 s
