ci-15: CI after the unit tests' time-out fix
============================================

The submission of af89902 failed in CI with 13 passed and 1 failed, after
2,080 s. check-unit printed the unit tests' build commands and then
``make[1]: *** [tests/tests.mk:66: unit] Error 1`` with no test line.

Cause, found by ci-14 (``.ci/run`` with an empty HOME on a clean clone of
af89902): the unit-test recipe runs under ``bash -eu -o pipefail``, and each
run is stopped by a time-out. The latency run takes 15 s on an idle host and
17 to 23 s beside the bench's compiles, which CI runs at the same time; its
20 s time-out stopped it before it had written a line. The next command of
the recipe, which takes the log's last line, then failed on the empty log
and ended the recipe without a verdict. In ci-14 the same happened in the
negative runs (an empty ``negative.log``). The earlier local CI runs had
passed only because their latency run stayed under 20 s.

Fix (fe01d56): a time-out writes ``ERROR time-out: stopped after N s`` into
the run's log and fails the run, an empty log no longer ends the recipe, and
the time-out is 180 s, a guard against a hang. ``make unit UNIT_SECONDS=1``
was seen to fail every run with that message. The change's unit bench has
the same guard.

The change level's bench-negative check took about 15 minutes, 8 of them in
each of its two bench builds, on one file of the testbench module's code
whose single function is too large to split: 7 minutes to compile at -Os,
18 s at -O0. With that file at -O0 (ea6687c, tests/bench_build.mk) a
saturating run took 24.2 s against 23.3 s, with the same output line for
line; with all of the testbench module's files at -O0 it took 39.3 s
against 21.7 s, so only the one file is changed. The base's bench build in
the locked bench makefile keeps its options (a first try that changed that
makefile failed the lock check and was undone).

ci-15: ``.ci/run`` with an empty HOME on a clean clone of ea6687c, on an
otherwise idle machine: 14 passed, 0 failed, 1,109 s.

.. code-block:: text

   PASS check-validate 4 s
   PASS check-cases 7 s
   PASS check-unit 109 s
   PASS check-bench-negative 265 s
   PASS check-place 28 s
   PASS check-floorplan 19 s
   PASS check-floorplan-negative 20 s
   PASS check-equiv-placed 16 s
   PASS check-early 191 s
   PASS check-hold-mux 7 s
   PASS check-bench 916 s
   PASS check-eco1-bench 316 s
   PASS check-eco1-unit 122 s
   PASS check-eco1-units 4 s
   CI took 1109 s

check-eco1-unit fell from 913 s to 122 s. The sign-off bench with its
mutants (check-bench, 916 s) runs beside the other checks and now sets the
time.

ci-16: the same on a clean clone of 715255e, which adds only records to
ea6687c: 14 passed, 0 failed, 1,194 s (check-bench 1,013 s, check-eco1-unit
138 s).
