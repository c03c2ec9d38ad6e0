Diffarreation-ROC interface
===========================

This is what is seen at the chip's pins and registers. The function behind it
is given in the specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - function
   * - ``clk``
     - in
     - west
     - core clock, 135 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - west
     - chip reset, low active, asynchronous assertion
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - west
     - SPI slave, mode 0, up to 10 MHz
   * - ``spi_miso``
     - out
     - west
     - SPI data out, low while ``spi_cs_n`` is high (see SPI)
   * - ``scan_en``
     - in
     - west
     - scan shift enable, held low in functional use
   * - ``test_mode``
     - in
     - west
     - scan test, 0 in functional use
   * - ``bist_done``, ``bist_fail``
     - out
     - west
     - BIST finished, BIST found a fault (both valid once ``bist_done`` is high)
   * - ``adc_a_clk`` to ``adc_d_clk``
     - in
     - south (a, b), north (c, d)
     - forwarded ADC clocks, 80 MHz
   * - ``adc_x_frame``
     - in
     - same as its clock
     - frame bit, high with channel 0
   * - ``adc_x_data[9:0]``
     - in
     - same as its clock
     - sample; ``adc_x_data[0]`` is also the scan input of chain 0 to 3
   * - ``out_clk``
     - out
     - east
     - forwarded output clock, half the core clock, inverted
   * - ``out_valid``
     - out
     - east
     - a word of a record is on ``out_data``
   * - ``out_data[11:0]``
     - out
     - east
     - record words; ``out_data[3:0]`` are the scan outputs while
       ``test_mode`` is high

ADC inputs are sampled at the rising edge of their forwarded clock, with 1.0 ns
minimum and 5.0 ns maximum delay against that clock at the pin. Outputs change
at the falling edge of ``out_clk`` and are valid for the rising edge, with 5.5
ns setup and -1.0 ns hold required at the receiver, into 10 pF.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n`` low
     - every register and counter, both sides of every FIFO, SPI, BIST, the
       output port (``out_valid`` low, ``out_data`` 0), registers to their
       reset values
     - 100 ns, which is 8 ADC clock periods and 13 core clock periods; the
       core clock must run during it
   * - RX_RESET bit ``l`` set
     - both pointers of receiver ``l``'s FIFO; the lane's FIFO then reads as
       empty
     - 50 ns (4 ADC clock periods) with the ADC clock running; two SPI writes
       are always further apart

``rst_n`` is released in each domain by its synchronizer. No port accepts a
transfer while the logic behind it is in reset: an SPI frame must start (fall
of ``spi_cs_n``) at least 20 core cycles after ``rst_n`` rises, and ADC words
are ignored while readout is off. A frame that starts less than 16 core
cycles after ``rst_n`` rises is ignored entirely, and one that starts 16 to 20
cycles after it is either ignored entirely or served whole. After an
RX_RESET bit is cleared the receiver accepts words at once.

SPI
---

The chip is an SPI slave in mode 0: ``spi_mosi`` is sampled at the rising edge
of ``spi_sclk`` and ``spi_miso`` changes after the falling edge. Bits are sent
most significant first. ``spi_cs_n`` must stay high for at least 2 SCLK
periods between frames.

.. list-table::
   :header-rows: 1

   * - frame
     - bits
   * - write
     - 1, address[14:0], data[15:0]: 32 bits; the write takes effect after the
       32nd rising edge of ``spi_sclk``
   * - read
     - 0, address[14:0], 8 turnaround bits, data[15:0] on ``spi_miso``: 40 bits

A write takes effect between 3 and 6 core cycles after the 32nd rising SCLK
edge. A write frame that ends early is ignored. A read is made at the 16th
rising SCLK edge, so a refused template read counts in REFUSED even if its
frame then ends early. Bits after the 32nd (write) or 40th (read) are ignored.
``spi_miso`` is low outside the data bits of a read. When ``spi_cs_n`` rises,
``spi_miso`` is low by the third rising edge of ``clk`` after the rise has
reached the synchronizer, and stays low while ``spi_cs_n`` is high.

``spi_cs_n`` must fall at least one core period before the first rising SCLK
edge of a frame and rise at least one core period after its last one. It
passes the same synchronizer as ``spi_sclk``, as ``spi_mosi`` does.

Registers
---------

Registers are 16 bits. Bits not listed read as 0 and are not stored.
Configuration registers (marked cfg) accept a write only while readout is off,
``busy`` is low and BIST is not running. A refused write changes nothing and
adds one to REFUSED. A write to a read-only register or to an address that is
not listed changes nothing and is not counted in REFUSED. A read of BIST
returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ID
     - ro
     - 0xD1F0
     - chip identifier
   * - 0x0001
     - READOUT
     - rw
     - 0
     - [0] readout enable
   * - 0x0002
     - LANE_EN
     - cfg
     - 0xF
     - [3:0] lane enables, lane A in bit 0
   * - 0x0003
     - FRAME_K
     - cfg
     - 8
     - [3:0] frame length ``k``; values below 8 store 8, above 14 store 14
   * - 0x0004
     - TIME_START
     - cfg
     - 0
     - [11:0] start time bits [19:8]; bits [7:0] of ``S`` are 0
   * - 0x0005
     - RX_RESET
     - cfg
     - 0
     - [3:0] receiver reset bits
   * - 0x0006
     - BIST
     - wo
     - 
     - [0] writing 1 starts BIST
   * - 0x0008
     - STATUS
     - ro
     - 0
     - [0] readout on, [1] busy, [2] BIST running, [3] BIST done,
       [4] BIST fail, [11:8] lanes in the sort, [15:12] lanes timed out in
       the current run, cleared when ``busy`` falls
   * - 0x0009
     - BIST_FAIL
     - ro
     - 0
     - [9:0] fail bit of each macro (see below)
   * - 0x000A
     - REFUSED
     - wc
     - 0
     - refused writes and starts, saturating; a write of any value clears it,
       a read leaves it
   * - 0x000B
     - DROPPED
     - ro
     - 0
     - hits dropped since readout was enabled, saturating
   * - 0x000C
     - FRAMES
     - ro
     - 0
     - frames sent since readout was enabled, bits [15:0]
   * - 0x0100 + 0x40 l
     - CFD
     - cfg
     - 0x0068
     - lane ``l``: [3:0] F, [5:4] D, [7:6] P (reset F = 8, D = 2, P = 1);
       F = 0 is stored, read back and used as 0
   * - 0x0108 + 0x40 l + c
     - PED
     - cfg
     - 0
     - [9:0] pedestal of channel ``c`` of lane ``l``
   * - 0x0110 + 0x40 l + c
     - THR
     - cfg
     - 0x3FF
     - [9:0] threshold of channel ``c`` of lane ``l``
   * - 0x1000 + 0x200 l + 2 a + h
     - TEMPLATE
     - cfg
     - none
     - half ``h`` of template word ``a`` of lane ``l``: ``h`` = 0 bits [15:0],
       ``h`` = 1 bits [31:16]

A write of the low half of a template word is held in the lane's staging
register, and a write of the high half writes the whole word into the
template memory, with the lane's last staged low half, whatever word that half
was written for. A read of either half reads the word from the memory. The
BIST_FAIL bits are: [3:0] templates of lanes A to D, [7:4] hit buffers of
lanes A to D, [8] frame buffer 0, [9] frame buffer 1. Reads of an address that
is not listed return 0.

Readout enable
~~~~~~~~~~~~~~

Writing 1 to READOUT while readout is off starts a run, unless ``busy`` is high
or BIST is running, in which case the write is refused and counted. The run's
warm-up of 32 core cycles starts in the cycle in which the write takes effect.
Writing 0 stops the run and starts the drain. Writing 1 during a run, or 0
while readout is off, changes nothing.

Lane drop bits
--------------

At level ``roc_eco1``, the first metal-only change after release 1.1, bits
[19:16] of each frame header report which lanes dropped hits; the base
level sends them as 0. Bit ``16 + l`` belongs to lane ``l`` (A is bit 16).
Cycles below are core cycles. A drop is a hit that the lane discards, and it
is placed in the cycle in which it adds to DROPPED and to the next trailer's
dropped count (both saturate; the bit does not).

.. list-table::
   :header-rows: 1

   * - header
     - bit ``16 + l`` is 1 when lane ``l`` dropped a hit in a cycle ``c`` with
   * - first header of a run
     - ``s < c < h``
   * - every later header of the run
     - ``p <= c < h``

Here ``h`` is the cycle in which the header is written into the frame buffer's
write stage, ``p`` that of the previous header of the same run, and ``s`` the
cycle in which the run starts (the first cycle of the warm-up, in which the
frame unit sees readout running for the first time). A drop in cycle ``s`` is
not counted, as DROPPED clears in that cycle. A drop in the cycle of a header
write therefore shows in the next header of the same run, and the bits of an
empty frame's header follow the same rule. A run that stops and starts again
clears the bits. The CRC runs over the header with these bits, as over the
other fields. DROPPED, the trailer and the order and timing of the records are
as at the base level.

Long-window derivative
----------------------

The derivative ``roc_w12`` has the ports, resets, SPI frames, registers and
record formats above, with the lane drop bits of ``roc_eco1`` in every frame
header, and differs only in the rows below.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ID
     - ro
     - 0xD1FC
     - chip identifier of the derivative
   * - 0x1000 + 0x400 l + 2 a + h
     - TEMPLATE
     - cfg
     - none
     - half ``h`` of template word ``a`` (0 to 511) of lane ``l``

Template word ``a = 32 j + p`` holds the weights of window position ``j``
(0 to 11) and CFD phase ``p`` (0 to 31). Words 384 to 511 (``j`` from 12 to
15) are stored and read back like the others, and the fit never reads them.
Staging, refusal during readout, drain or BIST, and the readback of either
half are as at the base. A run of BIST takes 10,250 core cycles from its
start until ``bist_done`` rises, against 5,130 at the base, and leaves March
data in all 512 words of every template.

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - configuration or template write during readout, drain or BIST
     - refused, REFUSED counts it
   * - template read during readout, drain or BIST
     - refused, returns 0, REFUSED counts it
   * - BIST start during readout or drain, or while BIST runs
     - refused, REFUSED counts it
   * - readout enable while ``busy`` or BIST runs
     - refused, REFUSED counts it
   * - template access against the fit
     - cannot meet: templates are accessed only while readout is off
   * - hit buffer write and read in one cycle
     - the write is served, the read waits one cycle
   * - frame buffer write and port read on one macro in one cycle
     - the read is served, the write waits one cycle
   * - equal timestamps from two lanes
     - the order is free
   * - a hit for a frame already closed
     - placed in the open frame with the late flag
   * - a hit that finds its hit buffer full
     - dropped, counted in the next trailer and in DROPPED
   * - a window whose first sample has left the store before its fit
     - dropped, counted as above
   * - an ADC clock that stops during readout
     - its lane leaves the sort after 32 cycles without a frame bit; other
       lanes go on; the lane returns at the next readout enable. The word
       captured at the clock's last rising edge reaches the FIFO only at its
       next edge, so a reference lane whose clock stops right after a frame
       bit hands over one frame later
   * - the reference lane's ADC stopped at the enable
     - the next enabled lane in the sort becomes the reference
   * - readout disabled with hits in flight
     - the hits are sent, the open frame is closed, then ``busy`` falls
