eco1-2: equivalence of the change level
=======================================

The sign-off equiv check of ``roc_eco1`` compares the change's routed netlist
with the patched RTL resynthesized (build/eco1/synth). On the layout of
eco1-1 it proved every output and 10,996 of 11,075 registers, and left 79
undecided, which fails the check:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 679 s
           error registers: 79 of 11075 registers' next states are undecided:
           u_core.u_lane_a.u_fit.m_charge_high[10], ... and 74 more

All 79 are the fit's multiplier products (``m_charge_low``,
``m_charge_high``, ``m_time_low``, ``m_time_high``) in lanes A, C and D. The
change touches no lane. Synthesis of the patched RTL is deterministic (the
base RTL from another folder gives the base's netlist byte for byte, and the
patched RTL gives the same netlist from either folder), but the change of
the assembler's text draws the whole flat netlist anew: 48,675 cells against
the base's 48,680, with the lanes' multipliers built in another order. The
change's netlist keeps the base's multipliers, so the check compares two
multiplier structures, which its prover does not decide within its limit of
50,000 conflicts.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - equiv as configured
     - 79 undecided, 679 s
   * - ``patience = 4`` in a copy of the configuration
     - the prover's command is the same (``&fraig -x -C 50000; &sat -a -z
       -C 50000``); 79 undecided, 2,460 s
   * - the equivalence checker, the change's routed netlist against the
       patched RTL (``make eco1-equiv``)
     - EQUIVALENT (exit 0), with scan_en and test_mode at 0

The check stays open in signoff/pending as a fault of the command, with the
equivalence checker's proof standing in. The sign-off rtl check, which
compares the same netlist with the patched RTL and leaves undecided points to
random runs, is part of every full run of the level.
