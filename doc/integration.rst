Diffarreation-ROC integration notes
===================================

.. include:: integration_figures.rst

Diffarreation-ROC is a pad-limited die of 3,052 x 2,089 um in IHP SG13G2 with
a ring of 96 pads, each with a 70 x 70 um bond pad outside its cell, bonded
into a 128-pin LQFP. The core runs from 1.2 V and the pads from 3.3 V. These
notes give what the package, the front-end card and the test floor must
provide. The function is given in the specification and the ports and
registers in the interface description.

Figures that depend on the layout are those of the base, ``roc``, at the
mission's grade of 135 MHz, in the run |run| (records in runs/). That run's
record gives the same figures for the change level and for the 150 MHz grade. ``make integration-figures RUN=NAME`` writes them into these notes
from the full sign-off report, the logs of the project's own checks, the
timing reports and the scan chain file of that run, and fails when one of
them is missing or did not pass.

Levels and views
----------------

Release 1.3 has two layouts on one set of base layers, and each is signed off
at two speed grades. The base, ``roc``, carries release 1.1's function with
spare-cell groups over the core. The change level, ``roc_eco1``, is the base
with the first change request wired on those spares in metal and vias only:
the frame header's bits [19:16] report which lanes dropped hits (interface
description, Lane drop bits). Both have the same outline, pins, pin order,
base layers and supply grid, so the package, the bond plan and the board are
common. A die is one or the other by its metal masks.

Both layouts are built and closed at 150 MHz (6.667 ns) and serve the
mission's grade, 135 MHz (7.407 ns), as well. A die is sold at one grade, and
the card runs ``clk`` at that grade's frequency. The ADC clocks, SPI and scan
shift are the same at both grades.

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - ``clk`` in func and bist
     - sign-off configuration
   * - ``roc``
     - base
     - 7.407 ns
     - signoff/roc.toml
   * - ``roc_150``
     - base
     - 6.667 ns
     - signoff/roc_150.toml
   * - ``roc_eco1``
     - change
     - 7.407 ns
     - signoff/roc_eco1.toml
   * - ``roc_eco1_150``
     - change
     - 6.667 ns
     - signoff/roc_eco1_150.toml

The constraints are the same files at both grades. ``constraints/roc_func.sdc``,
``roc_shift.sdc`` and ``roc_bist.sdc`` take the core period from
``constraints/roc_grade.sdc`` by the grade that the environment variable
``ROC_GRADE`` names (135 or 150), and 135 MHz when it names none.

.. list-table::
   :header-rows: 1

   * - view
     - base (``roc``)
     - change (``roc_eco1``)
   * - GDS, DEF, netlist, SPEF, Liberty, LEF
     - build/views/
     - build/eco1/views/
   * - SDC of each mode at 135 MHz
     - build/views/roc_chip_MODE.sdc
     - build/eco1/views/roc_chip_MODE.sdc
   * - SDC of each mode at 150 MHz
     - build/views/roc_chip_150_MODE.sdc
     - build/eco1/views/roc_chip_150_MODE.sdc
   * - timing reports of each mode and corner, 135 MHz
     - build/timing/roc_135/, excerpts in runs/timing/roc/
     - build/timing/roc_eco1_135/, excerpts in runs/timing/roc_eco1/
   * - timing reports of each mode and corner, 150 MHz
     - build/timing/roc_150/, excerpts in runs/timing/roc_150/
     - build/timing/roc_eco1_150/, excerpts in runs/timing/roc_eco1_150/
   * - RTL and testbench
     - rtl/, tb/
     - rtl/ and tb/ with the patches of eco/, written by make into
       build/eco1/src/

The Liberty view of each corner holds the chip's arcs, which do not depend
on the period, so one view serves both grades with the grade's SDC.

Release 1.4 adds a second product, the long-window derivative ``roc_w12``,
for a front-end card whose shaper is about twice as slow. It has a fit window
of 12 samples and 512-word template memories, and it carries the lane drop
bits as ordinary logic. It has its own layout in the same outline, pad ring,
pin order and package, so the bond plan and the board are those of the base,
and it is signed off at both grades. Software tells it from the base by the
register ID, which reads 0xD1FC (0xD1F0 on the base and the change level).

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - ``clk`` in func and bist
     - sign-off configuration
   * - ``roc_w12``
     - derivative
     - 7.407 ns
     - signoff/roc_w12.toml
   * - ``roc_w12_150``
     - derivative
     - 6.667 ns
     - signoff/roc_w12_150.toml

The derivative's views, constraints and reports follow the base's names in
folders of its own:

.. list-table::
   :header-rows: 1

   * - view
     - derivative (``roc_w12``)
   * - GDS, DEF, netlist, SPEF, Liberty, LEF
     - build/w12/views/
   * - SDC of each mode at 135 MHz and at 150 MHz
     - build/w12/views/roc_chip_MODE.sdc, build/w12/views/roc_chip_150_MODE.sdc
   * - timing reports of each mode and corner
     - build/timing/roc_w12_135/ and roc_w12_150/, excerpts in
       runs/timing/roc_w12/ and roc_w12_150/
   * - RTL and testbench
     - rtl/ and tb/ with the patches of eco/ and then of w12/, written by
       make into build/w12/src/

The derivative's SDC files are the base's, and its Liberty views carry its
own arcs. Its four template memories are clocked ahead of the rest of their
lanes by design (specification, Template read at the grade's clock), which
the Liberty views and the SPEF already hold, so an integrator's timing of the
chip as a block needs nothing more.

A receiver written for the base reads the change level's frames unchanged if
it ignores header bits [19:16]. One that uses them reads bit ``16 + l`` as
lane ``l`` having dropped at least one hit after the previous header of the
run was written. A dropped hit belonged to the previous frame or to the new
one, so the receiver marks the eight channels of that lane as possibly
incomplete in both. The trailer still gives the count of all lanes together. The CRC covers the bits,
so a receiver that checks the CRC over the whole header needs no change.

Pad list
--------

Every pad is an I/O cell of the kit, 80 um wide and 180 um deep, with its
bond pad on the die side of the seal ring. Signal inputs use
``sg13g2_IOPadIn`` and the outputs use ``sg13g2_IOPadOut30mA``, the cell
with the least delay into the board's 10 pF. Each supply pad feeds one of four
nets that run round the whole ring, so the core and I/O supplies are shared
by all edges. The corner cells are 180 x 180 um and carry no pad.

Pads are numbered clockwise as seen from above, starting at the north-west
corner: the north edge from west to east, the east edge from north to south,
the south edge from east to west and the west edge from south to north. The
positions are the bond pad centres in the die's coordinates, with the origin
at the south-west corner of the die.

.. include:: pad_list.rst

The table is written from the routed DEF by ``make pad-list``
(scripts/pad_list.py). The signal of a pad is the net on its pad pin, which
must be a port of ``roc_chip``, and the net of a supply pad is the one on the
kit cell's supply pin that faces the pad. A pad counts as bonded when a bond
pad on the same net abuts its outer edge. The script fails when the number of
pads, of supply pads, of bonded pads or of pads on an edge is not the one the
specification plans, when a pad's signal is unknown, or when a port, the DEF
and the pad cell disagree on a direction. ``make pad-list-negative`` shows it
failing on a DEF without the ``spi_mosi`` pad and on one whose ``spi_mosi``
pad sits on a net that is not a port.

Board timing
------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - direction
     - frequency
     - use
   * - ``clk``
     - west
     - in
     - 135 MHz or 150 MHz by grade, 25 MHz in scan shift
     - core clock
   * - ``adc_a_clk`` to ``adc_d_clk``
     - south (a, b), north (c, d)
     - in
     - 80 MHz
     - forwarded by each ADC with its data, asynchronous to ``clk`` and to
       each other
   * - ``out_clk``
     - east
     - out
     - 67.5 MHz or 75 MHz, half of ``clk``
     - forwarded with the output port

The inputs are timed with a 1.0 ns transition at their pins and the outputs
into 10 pF. The SPI clock is not a clock of the chip, because SPI is sampled in the
``clk`` domain.

ADC inputs
~~~~~~~~~~

Each ADC's ``adc_x_data[9:0]`` and ``adc_x_frame`` are captured at the rising
edge of its own ``adc_x_clk`` and timed against that edge at the chip's pins.
A word launched at one
rising edge must arrive at the pins no earlier than 1.0 ns and no later than
5.0 ns after that edge, counting the ADC's clock to output and the difference
between the card's clock and data traces. The chip captures it at the next
rising edge, 12.5 ns later, so the word must be stable at the pins from 7.5 ns
before the capture edge until 1.0 ns after it.

The slack of the layout in the functional mode is the amount by which the ADC
may exceed it: a setup slack lets the latest arrival grow beyond 5.0 ns, and
a hold slack lets the earliest arrival fall below 1.0 ns.

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - worst slack over the four ports (ns)
     - run
   * - setup, latest arrival 5.0 ns
     - slow
     - |adc_setup_slack|
     - |run|
   * - hold, earliest arrival 1.0 ns
     - fast
     - |adc_hold_slack|
     - |run|

Each receiver writes its words into a FIFO that the core reads on ``clk``,
so the phase of an ADC clock against ``clk`` is free. The card must keep the
frame bits of the four ADCs within 27 ns of each other at the pins at
135 MHz, and within 23 ns at 150 MHz, because the lanes take their common
sample time from the frame bits (the specification, Readout sequence).
Release 1.2's notes gave 40 ns, which holds only while the four FIFO
pointer crossings take the same time.

Output port
~~~~~~~~~~~

``out_clk`` is the divided core clock, inverted and forwarded from the same
pad ring edge as the data. ``out_data[11:0]`` and ``out_valid`` change at the
falling edge of ``out_clk`` and are sampled by the receiving FPGA at the next
rising edge, half a period (7.407 ns, or 6.667 ns at 150 MHz) later. The FPGA's input registers need
5.5 ns of setup and -1.0 ns of hold at its pins, with 10 pF on each output.
These are the output constraints of the functional mode, taken against
``out_clk`` at the chip's own pad, so the board traces of clock and data must
match.

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - worst slack (ns)
     - run
   * - setup at the FPGA, 5.5 ns
     - slow
     - |out_setup_slack|
     - |run|
   * - hold at the FPGA, -1.0 ns
     - fast
     - |out_hold_slack|
     - |run|

A setup slack can be spent on the difference between the clock and data
traces, or on an FPGA that needs more than 5.5 ns. Records are sent as four
words, most significant first, and ``out_valid`` is low in the gaps. The
framing that the receiver must follow is given in the specification (Ring and
output port).

SPI
~~~

The SPI slave works in mode 0 at up to 10 MHz. ``spi_sclk``, ``spi_cs_n`` and
``spi_mosi`` enter through one two-stage synchronizer in the ``clk`` domain,
and the slave detects each SCLK edge from the synchronized levels, which gives
13.5 samples per SCLK period at 10 MHz. SCLK must stay high and low for at
least two core periods (14.8 ns, or 13.3 ns at 150 MHz) each, so that the synchronizer takes each
level at least once. Because ``spi_mosi`` passes the
same synchronizer as ``spi_sclk``, it must be stable from one core period
before to one core period after each rising SCLK edge, which mode 0 gives
with a wide margin at 10 MHz.

``spi_miso`` changes at the third rising edge of ``clk`` after the falling
SCLK edge has reached the synchronizer. The constraints bound the path from
the pins to the synchronizer to 7.0 ns and the path from the ``spi_miso``
register to its pin to 10.0 ns, both without the clock insertion delay, which
is nearly the same at both registers. ``spi_miso`` is therefore valid at most
7.0 + 3 x 7.407 + 10.0 = 39.2 ns after the falling SCLK edge, or 6.2 + 3 x 6.667 + 10.0 = 36.2 ns at
150 MHz, where the bound is 6.2 ns. At 10 MHz this leaves at least 10.8 ns of the 50 ns low
phase to the board and to the master's input setup. ``spi_miso`` is low by the
third rising edge of ``clk`` after a rise of ``spi_cs_n`` has reached the
synchronizer, and stays low while ``spi_cs_n`` is high. ``spi_cs_n`` passes
the same synchronizer as ``spi_sclk``, so it must fall at least one core
period before the first rising SCLK edge of a frame and rise at least one core
period after its last one. It must stay high for at least two SCLK periods
between frames.

``bist_done`` and ``bist_fail`` are read by the board as levels. They are
bounded to 10.0 ns from their registers to their pins and have no timing
relation to any pin.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - release
   * - ``rst_n`` low
     - 100 ns (13 core periods, 15 at 150 MHz, 8 ADC periods), with ``clk`` running
     - two-stage synchronizer in the ``clk`` domain, in each ADC clock
       domain for the receivers' write sides and in the ``clk`` domain again
       for their read sides
   * - RX_RESET bit set
     - 50 ns (4 ADC periods) with the ADC clock running
     - the same synchronizers of its receiver

``rst_n`` is asserted asynchronously at the registers, so the reset takes
effect as soon as the pin falls. The first SPI frame must start at least 20
core cycles after ``rst_n`` rises, since the SPI slave ignores frames for 16
core cycles after its reset is released, and the reset and pin synchronizers
add up to four more. An RX_RESET bit is set and cleared by two SPI writes,
which are always further apart than its minimum length. With ``test_mode``
high the synchronizers are bypassed, so ``rst_n`` is also released at once.

Power
-----

The core supply (VDD, VSS) and the I/O supply (IOVDD, IOVSS) have six pads
each. Every figure below is taken with the extracted wires of the layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
     - corner
     - run
   * - full-load power of the chip at 5% channel occupancy, macros and pads
       included
     - |power_total|
     - sign-off power check, mode |power_mode|, |power_window|
     - |power_corner|
     - |run|
   * - standard-cell power at full load
     - |idle_load|
     - own idle-power check, load window
     - |idle_corner|
     - |run|
   * - standard-cell power at idle (readout disabled, ADCs sending
       pedestal)
     - |idle_idle|
     - own idle-power check, idle window
     - |idle_corner|
     - |run|
   * - idle over full load, at most 15%
     - |idle_ratio|
     - own idle-power check
     - |idle_corner|
     - |run|
   * - static IR drop on VDD, at most 3%
     - |ir_vdd|
     - sign-off IR check, at the power above
     - |power_corner|
     - |run|
   * - static IR drop on VSS, at most 3%
     - |ir_vss|
     - sign-off IR check, at the power above
     - |power_corner|
     - |run|

Both power figures take their activity from the workload run of the bench on
the routed netlist. The sign-off check reads the whole chip over the
workload's load window. The idle-power check (``make idle-power``) sums the
sequential, combinational and clock groups of the standard cells only,
without macros and pads, over the load window and over the idle window that
follows it, in which readout is disabled and the ADCs send their pedestal.
The IR drop is static, at the power of the workload, with ideal supplies at
the six pads of each rail. IOVDD and IOVSS feed no logic cell and are not
analysed, and the pads' own current is left out of both rails.

Test
----

Scan
~~~~

The registers form four scan chains, stitched by location after the first
global placement. A chain enters on ``adc_x_data[0]`` of one ADC port and
leaves on one bit of the output port.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - registers (shift cycles)
     - lockup latches
   * - 0
     - ``adc_a_data[0]``
     - ``out_data[0]``
     - |chain0_registers|
     - |chain0_lockups|
   * - 1
     - ``adc_b_data[0]``
     - ``out_data[1]``
     - |chain1_registers|
     - |chain1_lockups|
   * - 2
     - ``adc_c_data[0]``
     - ``out_data[2]``
     - |chain2_registers|
     - |chain2_lockups|
   * - 3
     - ``adc_d_data[0]``
     - ``out_data[3]``
     - |chain3_registers|
     - |chain3_lockups|

A lockup latch sits where a chain passes from one clock branch to another. It
passes its bit within the same cycle, so the number of shift cycles is the
number of registers.

The tester holds ``test_mode`` high for the whole scan test and ``rst_n``
high, and drives ``clk`` at 25 MHz (40 ns). With ``test_mode`` high the ADC
clocks and the divided clock are replaced by ``clk``, the reset synchronizers
are bypassed and ``out_data[3:0]`` carry the chain outputs. ``scan_en`` high
shifts the chains by one register per rising edge of ``clk``, and
``scan_en`` low captures. Every input and output is timed against ``clk``
at its pad in this mode: inputs may change from 0 to 10 ns after a rising
edge of ``clk``, and outputs are valid from 10 ns before the next rising edge
until that edge. The ADC clock pins are not used while ``test_mode`` is high.
Both must be held low on the card. ``scan_en`` selects the scan input of
every register whatever ``test_mode`` is, so a high ``scan_en`` in
functional use would shift the chains. The register clock gates open on
``scan_en`` only while ``test_mode`` is high as well.

BIST
~~~~

The memory BIST runs March C- on all ten macros in parallel, first with a
solid and then with a checkerboard background, at the full 135 MHz. It is
started over SPI with readout off.

.. list-table::
   :header-rows: 1

   * - step
     - action
     - SPI frame
   * - 1
     - release ``rst_n`` and wait 20 core cycles, or stop readout and wait
       until STATUS bit 1 (busy) reads 0
     -
   * - 2
     - write 1 to BIST (0x0006); BIST starts 3 to 6 core cycles after the
       32nd rising SCLK edge, and ``bist_done`` and ``bist_fail`` fall
     - ``1``, ``000 0000 0000 0110``, ``0x0001``
   * - 3
     - wait for ``bist_done`` high, or poll STATUS (0x0008) for bit 3
     - read of 0x0008: ``0``, ``000 0000 0000 1000``, 8 turnaround bits,
       16 data bits on ``spi_miso``
   * - 4
     - read ``bist_fail``, or STATUS bit 4, and the fail bit of each macro in
       BIST_FAIL (0x0009)
     - read of 0x0009
   * - 5
     - write the templates again before the next run
     - one pair of writes a template word

``bist_done`` and ``bist_fail`` keep their values until the next start or
reset, and ``bist_fail`` is valid once ``bist_done`` is high. A start during
readout, during the drain or while BIST runs is refused and counted in
REFUSED. BIST leaves March data in the macros and clears the hit buffer and
ring pointers at its end.

The gate-level simulation of the routed netlist (``make bist-gate``) starts
BIST over SPI and measures |bist_cycles| core cycles from the last SCLK edge
of the write to ``bist_done``, against the limit of 40,000 cycles. At the
pins of each of the ten macros it sees all of its 256 addresses written and
read back by the BIST port. ``make bist-gate-negative`` repeats the run with a copy
of one hit buffer's model in which one data output bit is stuck at 0, and
passes only when that run raises ``bist_fail`` with the macro's BIST_FAIL bit
while the run on the kit's models does not.

Templates of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane of ``roc_w12`` has 512 template words, of which the fit reads the
384 of window positions 0 to 11. Word ``32 j + p`` holds the charge weight
(bits [31:16]) and the time weight (bits [15:0]) of position ``j`` and CFD
phase ``p``. Its low half is written at ``0x1000 + 0x400 l + 2 (32 j + p)``
and its high half at the next address, low half first, since the high half's
write stores the whole word. Loading a lane takes 768 SPI writes, 3,072 for
the chip, about 10.4 ms at 10 MHz SCLK with the shortest gap between frames. Words 384 to 511 may be left as
they are. Templates are written with readout off, after every BIST run and
after power-up, since the memories start with unknown contents. A read of
either half returns the word from the memory, so a loaded template can be
checked word by word.

The BIST of ``roc_w12`` takes 10,250 core cycles, about 76 us at 135 MHz,
and tests all 512 words of each template and all 256 of the other six
macros. BIST_FAIL has the base's bits.

Timing reports
--------------

``make timing-reports`` writes the worst paths of the func, shift and bist
modes at the slow and fast corners from the routed database and its
extracted wires into build/timing/: for each mode and corner the worst
slack, total negative slack and failing endpoints of setup and hold, the
worst slack of each board interface, the number of clock gates whose enable
is timed and the worst setup and hold slack at their enables, the worst
endpoints of each path group
and the worst setup and hold path, once with the clock network as a delay
and once with its tree. ``make timing-excerpts RUN=NAME`` cuts the summary,
the interface lines and the two worst paths of each mode and corner into
runs/timing/ for the run records. The board timing slacks in these notes
come from these reports.

Parasitics
----------

The hand-off SPEF, the Liberty views and the timing reports all read one
extraction: the routed DEF extracted by the open extractor (OpenROAD's
``extract_parasitics``) with the kit's extraction rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``) and the via
resistances of the kit's technology LEF (22 ohm a contact, 20 ohm a cut of
Via1 to Via4, 4.0 and 2.2 ohm for TopVia1 and TopVia2), by
``flow/extract.tcl``. The slow and fast corners scale its capacitance by 1.12
and 0.88 and keep its resistance, as the sign-off command does. On the layout
of signoff-7 the typical SPEF equals the one that the sign-off run wrote,
line for line below its header. Release 1.0 handed off the router's own
extraction instead, which gives 2.6% more capacitance in all (the median net
5.9% more) and read 0.125 ns less setup slack than sign-off.

The worst slacks of the reports now agree with the sign-off run's (signoff-7,
func):

.. list-table::
   :header-rows: 1

   * - check
     - reports (build/timing)
     - sign-off
   * - setup, slow corner, rst_n to receiver D's reset bypass
     - +0.530 ns
     - +0.532 ns
   * - hold, slow corner, lane D's fit to its hit buffer
     - +0.162 ns
     - +0.161 ns
   * - hold, fast corner, lane A's hit pointer to its hit buffer
     - +0.027 ns
     - +0.028 ns
   * - setup, shift mode, slow corner
     - +16.290 ns
     - +16.285 ns
   * - output setup, slow corner, ``out_data[1]``
     - +0.903 ns
     - +0.922 ns

The last row differs most, by 19 ps, on the same parasitics. Along that path
(out_data[1]'s register, the scan output multiplexer, the output pad) the two
timers give the same cell delays to within 1 ps up to the multiplexer, whose
output drives 43 fF of wire and pad pin. There the timer of the reports
computes an output slew of 0.160 ns and sign-off's timer 0.173 ns, from the
same RC network reduced to an effective load in their own ways; the pad's
delay follows the slew, 4.364 against 4.373 ns, and the data arrive 15 ps
later at sign-off. On the clock side the reports take 0.229 ns of clock
reconvergence credit, which is exactly the late and early arrivals'
difference at the clk_div2 register's clock pin, the last pin that the
launch and the forwarded out_clk share, and sign-off takes 0.262 ns, so its
required time is 34 ps later. Together sign-off reads 19 ps more slack, and
the reports stay on the safe side on this path.
