sram-cycle-1: back-to-back reads of the 512x32 SRAM at the slow corner
======================================================================

A transistor-level transient of the kit's macro RM_IHPSG13_1P_512x32_c2_bm_bist
with one read in every clock period, at T = 7.407 ns (135 MHz) and
T = 6.667 ns (150 MHz). The derivative's fit reads one word each core cycle
and captures A_DOUT 0.75 to 1.6 ns after the macro edge that starts the next
read. The run asks whether that next read disturbs the word being captured.
Neither the kit's datasheet nor its Liberty gives a minimum cycle time.

The deck is written by ``scripts/sram_cycle.py`` and run with
``make sram-cycle`` (``scripts/sram_cycle.mk``), one deck per period, into
``build/sram_cycle/t<period>/``.

Setup
-----

The netlist is the kit's CDL of the macro, 110,306 transistors flat. Because
ngspice reads no CDL, the script rewrites it as SPICE in the build folder and
changes nothing else. It is a schematic netlist without wire resistance or
capacitance. Its 49,372 LVS resistors (the bit line and word line segments
of each cell and a few metal links) are set to 0.1 ohm. The models are the kit's PSP 103 models, section
``mos_ss`` of the MOS corner library, taken by path.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - corner
     - ``mos_ss``, 125 C, VDD = VDDARRAY = 1.08 V from ideal sources
   * - clock
     - 50 % duty, 0.15 ns ramps, first rising edge at 1 ns
   * - A_ADDR, A_DIN, A_MEN, A_WEN, A_REN
     - change 1.2 ns after each rising edge, 0.15 ns ramps
   * - A_BM, A_DLY
     - tied high
   * - A_BIST_EN and the rest of the BIST port
     - tied low
   * - A_DOUT load
     - 5 fF on each bit
   * - sequence
     - write 0x55555555 at 0x000, write 0xAAAAAAAA at 0x1FF, read 0x000,
       0x1FF and 0x000, then one more read of 0x1FF that serves only as the
       next read of the third
   * - solver
     - ngspice 45, KLU, reltol 1e-3, Gear order 2, time step at most 50 ps

The two addresses differ in all seven row bits (A_ADDR[8:2]) and both column
bits (A_ADDR[1:0]), so every read changes row and column-mux phase, and every
bit of A_DOUT toggles on every read after the first. The bit cells outside
the two written words have no initial state and start at their metastable
point. Those on the two written rows settle at the first write. The others
keep their word lines low, so they only add leakage to the bit lines.

Results
-------

Clock to data out is taken from the 50 % point of A_CLK to the 50 % point of
each A_DOUT bit that changes. The first read only changes the 16 odd bits,
because A_DOUT shows 0xFFFFFFFF after the two writes. Held is the time from
the next rising edge to the first change of any A_DOUT bit. A_DOUT is read at
0.75 ns and 1.6 ns after the next rising edge (t_k + T + 0.75 ns and
t_k + T + 1.6 ns), with a bit taken as unsettled between 20 % and 80 % of VDD.

.. list-table::
   :header-rows: 1

   * - T (ns)
     - read
     - address
     - expected
     - clock to data out (ns)
     - held (ns)
     - A_DOUT at +0.75 ns
     - A_DOUT at +1.6 ns
   * - 7.407
     - 1
     - 0x000
     - 0x55555555
     - 4.927
     - 5.015
     - 0x55555555
     - 0x55555555
   * - 7.407
     - 2
     - 0x1FF
     - 0xAAAAAAAA
     - 5.015 to 5.115
     - 4.929
     - 0xAAAAAAAA
     - 0xAAAAAAAA
   * - 7.407
     - 3
     - 0x000
     - 0x55555555
     - 4.929 to 5.029
     - more than 1.93
     - 0x55555555
     - 0x55555555
   * - 6.667
     - 1
     - 0x000
     - 0x55555555
     - 4.920
     - 5.014
     - 0x55555555
     - 0x55555555
   * - 6.667
     - 2
     - 0x1FF
     - 0xAAAAAAAA
     - 5.014 to 5.114
     - 4.917
     - 0xAAAAAAAA
     - 0xAAAAAAAA
   * - 6.667
     - 3
     - 0x000
     - 0x55555555
     - 4.917 to 5.023
     - more than 1.92
     - 0x55555555
     - 0x55555555

The held time of the third read is cut by the end of the transient, 2 ns
after the last edge. The table step's output for the shorter period:

.. code-block:: text

   T = 6.667 ns, mos_ss, 1.08 V, 125 C, waveforms to 36.335 ns
   read  addr   expected    clk-q min  clk-q max  held     next+0.75   next+1.6    result
      1  0x000  0x55555555      4.920      4.920    5.014  0x55555555  0x55555555  ok
      2  0x1FF  0xAAAAAAAA      5.014      5.114    4.917  0xAAAAAAAA  0xAAAAAAAA  ok
      3  0x000  0x55555555      4.917      5.023    >1.92  0x55555555  0x55555555  ok
   sram_cycle: PASS

Every read returned the word written at its address. From the next rising
edge to 1.6 ns after it, every A_DOUT bit stayed within 0.1 mV of its rail.
A_DOUT keeps read k's word until read k+1's own clock to data out, about
4.9 ns after the edge that starts read k+1, so the register that captures it
0.75 to 1.6 ns after that edge sees read k's word with more than 3 ns to spare.

Input hold
----------

The first decks changed the inputs 0.3 ns after each rising edge. The read of
0x000 then returned 0xAAAAAAAA at both periods, with the same 4.9 ns clock to
data out, and the decks were stopped at 25 ns. The kit's slow Liberty asks a
hold of about 0.75 to 0.85 ns on A_ADDR and A_DIN for 0.1 ns slews (0.3 ns at
the fast corner), and about 0.3 to 0.4 ns on A_MEN, A_WEN and A_REN. A change
0.3 ns after the edge falls inside that hold, so the macro can take the next
cycle's address or data, which explains the wrong word.
The decks above change the inputs 1.2 ns after the edge, which meets these
holds. That is about where a register on the capture register's clock,
0.8 to 1.6 ns after the macro's, launches them, but the input timing was not
taken from the layout. The layout's timing checks hold at the macro inputs
with these Liberty figures at the slow corner as well as at the fast one, so
a layout that passes them launches the inputs late enough.

Verdict
-------

At the slow corner (``mos_ss``, 1.08 V, 125 C) the macro returns the right
word on every back-to-back read at both 7.407 ns and 6.667 ns. Starting read
k+1 does not disturb read k. A_DOUT holds read k's word, solid at the rails,
from about 5.1 ns after read k's edge until about 4.9 ns after read k+1's
edge, so it holds over the whole capture window, from t_k + T + 0.75 ns to
t_k + T + 1.6 ns. This holds for this schematic netlist, with inputs that
meet the Liberty hold times.

Not simulated
-------------

- Wire parasitics. The kit's netlist is a schematic, so clock to data out
  here is about 4.9 to 5.1 ns against the Liberty's 6.38 to 6.52 ns. The
  difference is most likely the missing wire load. It shifts both the end
  of read k's data and the start of read k+1's change by the same delay, so
  the margin above holds as long as clock to data out stays above 1.6 ns.
- Mismatch and Monte Carlo, the other corners (typical, fast, ``mos_sf``,
  ``mos_fs``), other voltages and temperatures, and supply droop (the
  supplies are ideal). One transient of this netlist takes about an hour.
- A_DLY = 0, other addresses and data patterns, read after write to the same
  address, write-through, and the BIST port.
- The kit's RF variants of the MOS models (``rfmode`` = 1) are not loaded.
  They are not used at ``rfmode`` = 0, and the simulator only warns about
  them.

Run
---

ngspice 45, both periods side by side with two OpenMP threads each, about
9 GB of memory each. Reading the netlist takes about 4 minutes, the operating
point and the first 2.5 ns about 9 minutes of CPU time, and then about one
minute per simulated ns. The decks took 47 minutes (6.667 ns) and 49 minutes
(7.407 ns) of wall time. A per-cell initial condition on the bit cells was tried first and
dropped, because the simulator then searches the whole matrix row of each
such node at every iteration of the operating point, which stalled the run.
