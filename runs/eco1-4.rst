eco1-4: the lane drop bits on the new base
==========================================

The released patches of eco/ on the routed base of grade-2. The stage's
first run stopped at its check of the base's structure:

.. code-block:: text

   Error: layout.tcl, 182 hold_hit[19] feeds 3 gates, one logic gate expected

Synthesis by unit forms header bits 16 to 18 in one NAND each, as the flat
netlist did, but bit 19 in two gates: a NAND that the CRC reads, and an
AND-OR-invert that merges the hit bit with the trailer's drop count for the
record path and leaves the header mask to the NOR that it feeds (the third
load was a scan lockup latch). The script's query now takes every gate of
the hit bit outside its scan path, patches each, and lifts the NOR's mask
while the flag is written.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - 2
     - routed, but setup -0.383 ns at 6.667 ns on ``frame_number``: the run
       start's AND, 620 um away by the flags, loaded the readout unit's short
       ``running`` net (1.36 ns on its NOR)
   * - 3
     - the run start's gates at ``running_q``; setup +0.213 ns, the base's
       figure, but the sign-off equiv check found ``write_data[19]`` unlike
       the patched RTL: the AND-OR-invert's output was forced, but its NOR
       still masked the header
   * - 4
     - the NOR's mask lifted as well: 32 spares (4 flip-flops, 12 AND,
       5 NAND, 8 NOR, 1 OR, 2 inverters), 68 nets touched, 0 router and
       antenna violations; signed off in signoff-11 with 29 checks passed
       and electrical failed: ``state[1]`` drove 9 loads, over the fanout
       limit of 8, since the base already gave it 8
   * - 5
     - the header state taken as the inverse of the base's NAND2B of
       ``state[0]`` and ``state[1]``, which already forms not-header;
       31 spares (11 AND), 66 nets; the stage now stops on any net that it
       would take past the limit. ``--only equiv,electrical,slack,frozen``
       at both grades: all pass (setup +0.634 and +0.230 ns)

From attempt 4 on the sign-off equiv check of ``roc_eco1`` passes, where
release 1.2's left 79 multiplier registers undecided (eco1-2):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 22 s
           note: compared only with scan_en = 0, test_mode = 0

The equivalence checker also proves the routed change equal to the patched
RTL (``make eco1-equiv``: EQUIVALENT). The comparison of the two syntheses
(``make eco1-unit-compare``) shows why the check now decides every point:

.. code-block:: text

   module                       base cells change cells  unchanged  netlist
   roc_bist                            198          198        198  same bytes
   roc_chip                            221          220        215  differs
   roc_clkrst                           16           16         16  same bytes
   roc_frame                          1186         1190        647  differs
   roc_frame_assembler                1576         1601        535  differs
   roc_lane__405cabb1                10118        10118      10118  same bytes
   roc_lane__87a968fd                10131        10131      10131  same bytes
   roc_lane__a432b64e                10115        10115      10115  same bytes
   roc_lane__cb371448                10156        10156      10156  same bytes
   roc_merge                          1075         1075       1075  same bytes
   roc_readout                         103          103        103  same bytes
   roc_regs                           2575         2575       2575  same bytes
   roc_rx                              494          494        494  same bytes
   roc_spi                             238          238        238  same bytes
   ok: 14 modules, only roc_frame_assembler roc_frame roc_chip differ

The frame unit's own logic is built again around the changed assembler (its
border times hold, but the assembler's paths inside it move), and the chip's
top differs in three buffers on nets into the frame unit, which the new
flags load. Every other unit has the base's bytes.

The flow's timing of the change (``make eco1-check-route``) at 6.667 ns:
setup +0.213 ns at the slow corner, hold +0.052 ns at the fast corner, the
base's figures. Not run here: the full sign-off of the level.
