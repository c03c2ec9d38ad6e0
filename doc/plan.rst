Diffarreation-ROC specification
===============================

Diffarreation-ROC is the readout chip of a GEM-TPC front-end card. It receives
four ADC streams of eight interleaved channels each, finds pulses by digital
constant-fraction discrimination, fits their charge and time, sorts the hits of
all 32 channels by time and sends them out in fixed time frames. The chip is one
flat level, ``roc``, in IHP SG13G2, with a pad ring of 96 pads, ten SRAM macros
and about 60,000 standard cells (31,000 were planned, see Sizes and margins),
clocked at 135 MHz (7.407 ns). The same layout also serves a 150 MHz grade
(6.667 ns, see Speed grades).

The ports, registers and the order of events that meet on one resource are
given in the interface description (doc/interface.rst). This document gives the
function bit-exactly, the clocking, the floorplan and the derivation of the main
sizes.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
     - clock
   * - receiver
     - ``u_rx_a`` to ``u_rx_d``
     - captures sample and frame bit on the ADC clock, 8-entry asynchronous
       FIFO into the core
     - ``adc_x_clk`` (gated), ``clk``
   * - lane
     - ``u_lane_a`` to ``u_lane_d``
     - pedestal, arming, CFD, window store, pulse fit, hit buffer and head
       prefetch
     - lane clock (gated ``clk``)
   * - readout control
     - ``u_readout``
     - readout state, warm-up, sample-time alignment, drain
     - ``clk``
   * - merge sorter
     - ``u_merge``
     - two-level tournament of three 2-way nodes
     - back-end clock (gated ``clk``)
   * - frame assembler and output port
     - ``u_frame``
     - frames, CRC-16, 512-record ring in two frame buffers, 12-bit output
     - back-end clock, ``clk_div2``
   * - SPI slave and registers
     - ``u_spi``, ``u_regs``
     - oversampled SPI, register file, template access
     - ``clk``
   * - memory BIST
     - ``u_bist``
     - March C- controller; one collar in each SRAM wrapper
     - ``clk``
   * - clocks and resets
     - ``u_clkrst``
     - root clock gates, test clock muxes, reset synchronizers
     - all

The top module ``roc_chip`` holds the pad cells and ``u_core``, an instance of
``roc_core``, which holds the units above. The fit window depth W is the
parameter ``WINDOW`` of the package ``roc_pkg``.

Sample time and lanes
---------------------

Each receiver writes one word per ADC clock: the 10-bit sample and the frame
bit. The frame bit marks channel 0, and the channel number of every following
word counts up from it (words after channel 7 without a new frame bit are
numbered 7 and flagged nowhere; they are taken as channel 7). Channel 7's
hits from windows around a frame of other than eight words are undefined, and
the other channels and lanes are not affected by it. A lane reads one
word from its FIFO whenever the FIFO is not empty, so it takes one sample per
core cycle at most and is busy in 59% of the cycles (80 MS/s against 135 MHz).

The sample time is a 20-bit count that belongs to a whole frame of eight
channels. It is defined only while readout runs, and restarts at every readout
enable, when it starts at ``S``, the start time (register TIME_START, default
0). Every timestamp arithmetic below is modulo 2^20.

Readout sequence
~~~~~~~~~~~~~~~~

1. Warm-up. When readout is enabled, every enabled lane reads and discards
   its FIFO for 32 core cycles. This flushes samples that were held while
   readout was off.
2. Reference. The reference lane is the lowest enabled lane that is still in
   the sort. The first frame bit that it reads after the warm-up gets sample
   time ``S``. Call the cycle in which it is read ``c0``.
3. Alignment. Every other enabled lane gives time ``S`` to the frame bit that
   it reads from ``c0 - 6`` to ``c0 + 6`` inclusive. A lane that reads none in
   that window leaves the sort and reports it as timed out. Frame bits come
   every 13.5 cycles (15 at 150 MHz). Two lanes read their frame bits up to
   ``floor(D / T) + 2`` cycles apart, where ``T`` is the core period and
   ``D`` the skew of the frame bits at the pins plus 4 ns (the ADC input
   delay range) and 6.0 ns (the bound on the FIFO pointer crossing), the 2
   for the cycle grid and a synchronizer that resolves a cycle late. The
   card therefore keeps the four ADCs' frame bits within ``5T - 10`` ns of
   each other: 27 ns at 135 MHz and 23 ns at 150 MHz. A lane whose frame bit
   falls further out can also take the neighbouring frame bit and stay in
   the sort one frame off, with no timeout reported.
4. Run. Each later frame bit read by a lane adds one to its sample time. A
   run in which no lane aligns (for example with LANE_EN = 0) sends no frame.
5. Timeout. An enabled lane whose FIFO delivers no frame bit for 32 core
   cycles, counted from the readout enable, leaves the sort until readout is
   next enabled. If the reference leaves before step 2 has happened, the next
   lowest enabled lane still in the sort becomes the reference and step 2 is
   taken from its next frame bit.

A lane outside the sort never holds back the sorter or a frame boundary. Its
hits already in the hit buffer are still sent, and so are the hits of its fits
still in progress when it leaves, in timestamp order, because the lane keeps a
finite key until it is flushed.

Stopping readout
~~~~~~~~~~~~~~~~

When readout is disabled the lanes stop reading their FIFOs. Windows already
complete are fitted and written to the hit buffers, the lanes then leave the
sort, the sorter drains, the frame assembler closes the open frame with its
trailer, and the port sends the ring empty. The status bit ``busy`` is high from
the disable until the port is idle, and the lane and back-end clock gates close
only then. Configuration writes and a new enable are refused while ``busy`` is
high. Nothing is left in a hit buffer, the sorter or the ring, so the next run
starts empty.

``busy`` falls 3 core cycles after the rising edge of ``out_clk`` at which the
receiver takes the last word of the last trailer. The port sets the length of
the drain: 8 core cycles for each record still held, at most 512 in the ring
and 1,024 in the four hit buffers, and 18 more for each frame boundary that
those hits cross. The longest drain, with every hit in one frame, is therefore
about 12,300 core cycles (91 us at 135 MHz).

Lane arithmetic
---------------

The registers of a lane are the CFD fraction ``F`` (1 to 15), the delay ``D`` (1
to 3), the window offset ``P`` (0 to 2), and for each channel ``c`` the pedestal
``PED[c]`` and the threshold ``THR[c]`` (10 bits each). A value of ``D`` of 0 is
taken as 1 and a value of ``P`` of 3 as 2, and the register reads back the
value taken. ``F`` = 0 is stored, read back and used as 0.

The following holds for each channel separately, with ``r[m]`` the raw sample
of the channel at sample time ``m``.

Pedestal
  ``x[m] = r[m] - PED[c]``, a signed 11-bit value.

CFD signal
  ``y[m] = F * x[m] - 16 * x[m - D]``, a signed 16-bit value, which is 16
  times ``f * x[m] - x[m - D]`` with ``f = F / 16``. ``y[m]`` is defined for
  ``m >= S + D``.

Above threshold
  ``a[m] = x[m] > THR[c]``, a signed compare in which ``THR[c]`` is taken as
  0 to 1023. The reset value 0x3FF therefore suppresses every hit.

Crossing
  There is a crossing at ``n`` when ``y[n - 1] >= 0`` and ``y[n] < 0``.
  Crossings are looked for from ``n = S + 4`` on, so that every sample used lies
  at or after ``S``.

Fine time
  ``q = floor(64 * y[n - 1] / (y[n - 1] - y[n]))``. Because ``y[n] < 0`` the
  quotient lies in 0 to 63. The crossing lies at ``n - 1 + q / 64``.

Arming
  Each channel holds one bit ``armed``, which starts at 0 at sample
  ``S + 3``. At every later sample ``m`` of the channel:

  - if ``y[m] >= 0`` and ``y[m - 1] < 0`` (the negative lobe has ended),
    ``armed`` becomes ``a[m]``;
  - if ``y[m] >= 0`` and ``y[m - 1] >= 0``, ``armed`` becomes
    ``armed or a[m]``;
  - if ``y[m] < 0``, ``armed`` keeps its value.

Candidate
  A crossing at ``n`` opens a candidate with timestamp ``n - 1``, fine time
  ``q``, window start ``s0 = n - P`` and window end ``e = n - P + W - 1``, and
  ``qualified = armed or a[n]``, using ``armed`` as it stood after sample
  ``n - 1``. While the candidate is open (samples ``n + 1`` to ``e``) every
  sample with ``y[m] < 0`` in the same negative lobe (no sample with ``y >= 0``
  between ``n`` and ``m``) adds ``a[m]`` to ``qualified``. The threshold may
  thus be exceeded in the positive lobe before the crossing or in the negative
  lobe after it.

  A crossing at ``m`` while a candidate is open replaces the candidate if it
  is not qualified at ``m`` (its lobe has ended without reaching the
  threshold), and otherwise sets the pile-up flag of the open candidate and is
  dropped.

  At sample ``e`` the candidate closes. A qualified candidate becomes a fit
  request, and an unqualified one is discarded. Since ``W >= 4`` and
  ``P <= 2``, ``e > n``.

Saturation flag
  Set when any raw sample ``r[s0]`` to ``r[e]`` of the window equals 1023.

Pulse fit
  The template memory of the lane holds 256 words of 32 bits. The word at
  address ``{j[2:0], q[5:1]}`` belongs to window position ``j`` (0 to W-1)
  and CFD phase ``q / 2`` (to 1/32 sample). Bits [31:16] are the charge weight
  ``wq[j]`` and bits [15:0] the time weight ``wt[j]``, both signed 16-bit.

  ``Q = sum over j of wq[j] * x[s0 + j]`` and
  ``T = sum over j of wt[j] * x[s0 + j]``, exact signed sums (30 bits
  suffice).

Charge
  ``charge = clamp((Q + 2048) >> 12, 0, 16383)``, with an arithmetic shift.
  A charge weight of 4096 is 1.0.

Time correction
  If ``Q > 0``, ``s = sign(T) * min(floor(abs(T) / Q), 255)``, and ``s = 0``
  otherwise. The output fine time is ``clamp(q + s, 0, 63)``, so the hit keeps
  the crossing's sample time ``n - 1`` and every lane writes its hits in
  timestamp order. The time weight is in units of 1/64 sample per unit of
  charge.

Fit order
  Fit requests of a lane are served in the order in which their windows close.
  A request waits while the fit is busy with earlier ones. The window store
  keeps the last W + 3 samples of each channel. A window whose first sample has
  left the store by the time its fit reads it is dropped and counted as a
  dropped hit. This happens only when more than six windows of one lane close
  within about 50 cycles.

Hit format
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [47:28]
     - timestamp ``n - 1``
   * - [27:22]
     - fine time, 1/64 sample
   * - [21:8]
     - charge, saturating
   * - [7:3]
     - channel, lane in [7:6] (A = 0 to D = 3), channel in lane in [5:3]
   * - [2]
     - ADC saturation
   * - [1]
     - pile-up
   * - [0]
     - late

A lane writes its hits to its 256 x 48 hit buffer. A hit that finds the buffer
full is dropped and counted.

Merge order
-----------

The sorter is a tree of three merge nodes. The level-1 nodes take lanes A and B
and lanes C and D, and the level-2 node takes their outputs. Each node compares
two 20-bit timestamps modulo 2^20 (``a`` is earlier than ``b`` when
``(a - b) mod 2^20 >= 2^19``) and selects in one cycle into its own output
register, so the sorter sends one hit per cycle.

Each input of a node carries either a hit or a placeholder key. A lane's
placeholder is its watermark: every hit that the lane will still write has a
timestamp at or above it. The lane computes the watermark on its write side as
the timestamp of the oldest fit request or fit in progress, or else as
``K + L``. ``K = C - W + P`` is the timestamp of a window that closes on
``C``, the latest sample time of which all eight channels have been read. The
lead ``L`` is the least ``left`` (samples until the window end) over the
channels whose candidate is open and either qualified or still in its negative
lobe, and ``W - P`` when there is none: such a candidate closes into a hit with
timestamp ``K + left``, and a crossing still to come has a timestamp of at least
``C = K + W - P``. An unqualified candidate whose lobe has ended can only be
discarded or replaced by a later crossing, so it does not count. While a sample
is read channel by channel, the channels already read show a ``left`` one lower
against the old ``K``, which only lowers the watermark. The sorter uses the watermark only while the lane's hit buffer, read
pipeline and head prefetch hold no hit, and uses it delayed by the lane's
write-to-head latency, so that a hit on its way through the hit buffer is never
overtaken. A lane outside the sort with no hit has an infinite key.

A node forwards the hit of one input when its timestamp is not later than the
other input's key. It forwards nothing when neither input holds such a hit, and
then passes on the earlier of the two keys as its own placeholder. Hits with
equal timestamps from different lanes may leave in either order. Because sample
time restarts with readout, fewer than 2^19 sample times separate any two keys
in the tree, and the compare is always right.

Each lane has a two-entry head prefetch after its hit buffer, so that one lane
alone also sends one hit per cycle.

Frames
------

Frame ``F`` covers the sample times ``[F * 2^k, (F + 1) * 2^k)``, with ``k``
from 8 to 14 (register FRAME_K, default 8). The first frame of a run starts at
``S`` and ends at the next multiple of ``2^k``.

Boundary
  The boundary of frame ``F`` with end ``E`` is reached when every lane in the
  sort has read all eight channels of sample time ``E - 1 - P + W``, the last
  sample of the latest window that can hold a hit with timestamp ``E - 1``.

Close
  The frame closes 32 core cycles after its boundary, or earlier, in the cycle
  in which the first hit of a later frame leaves the sorter. No frame closes
  while no lane is in the sort. At the end of a run the open frame closes when
  the sorter has drained.

Late hits
  A hit whose timestamp lies before the open frame's start is written into the
  open frame with the late flag set.

Empty frames
  When the first hit of frame ``F + j`` leaves the sorter while ``F`` is open,
  frames ``F + 1`` to ``F + j - 1`` are written empty, each with header and
  trailer.

Every frame consists of a header, its hits and a trailer, each a 48-bit record.

.. list-table:: Header record
   :header-rows: 1

   * - bits
     - field
   * - [47:28]
     - start time of the frame
   * - [27:24]
     - ``k - 8``
   * - [23:20]
     - lanes in the sort when the frame opened, lane A in bit 20
   * - [19:16]
     - 0
   * - [15:0]
     - frame number, 0 for the first frame of a run

.. list-table:: Trailer record
   :header-rows: 1

   * - bits
     - field
   * - [47:32]
     - hits in the frame, late hits included
   * - [31:16]
     - hits dropped since the previous trailer, saturating at 65535
   * - [15:0]
     - CRC-16

The CRC is CRC-16 with the CCITT polynomial 0x1021, start value 0xFFFF, no
reflection and no final inversion (the check value of the ASCII string
"123456789" is 0x29B1). It runs over the header, every hit record and bits
[47:16] of the trailer, most significant bit first.

Ring and output port
--------------------

The two 256 x 64 frame buffers form one ring of 512 records, filled in order by
the frame assembler and read by the output port as soon as records are written.
Bit 8 of a ring address selects the buffer, so the port drains one buffer while
the assembler fills the other. When the ring is full the sorter stalls, and
hits are dropped only at a full hit buffer.

The port sends each record as four 12-bit words, bits [47:36] first, one word
per period of ``clk_div2`` (half the core clock), with ``out_valid`` high. One
record takes 8 core cycles. Between the trailer of one frame and the header of
the next, ``out_valid`` is low for ``4m + 1`` words (``m >= 0``). Inside a frame
it is low only for whole records (``4m`` words, ``m >= 1``), when the next
record has not been written yet. A receiver that counts the low words modulo 4
therefore finds every header, even when hits are sparse. The port sends the
next record without a pause whenever one waits.

``out_clk`` is ``clk_div2`` forwarded and inverted, so ``out_data`` and
``out_valid`` change half an ``out_clk`` period before the rising edge of
``out_clk`` at which the receiving FPGA samples them.

Throughput
~~~~~~~~~~

A frame at ``k = 8`` lasts ``256 * 13.5 = 3456`` core cycles. Its header,
trailer and one-word gap take ``8 + 8 + 2 = 18`` cycles, which leaves 429.75
hit slots, or 8.04 core cycles per hit with the framing counted. Without the
framing the port sends one hit every 8 core cycles while hits wait.

Latency
~~~~~~~

From a window's last sample leaving its receiver FIFO to its hit leaving the
sorter, the plan allows W + 18 cycles without contention.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - FIFO read register
     - 1
   * - pedestal and arming
     - 1
   * - window close and fit request
     - 1
   * - W template reads, SRAM access, read register, two-stage multiply,
       accumulate
     - W + 4
   * - time correction divide
     - 4
   * - hit assembly
     - 1
   * - hit buffer write
     - 1
   * - hit buffer read and read register
     - 2
   * - merge level 1, level 2, output register
     - 3
   * - total
     - W + 18

The bound of 32 cycles holds up to W = 14 for every setting of the window
offsets ``P``, and frames close 32 cycles after their boundary. A lane's
watermark waits only for its own fits, for candidates that can still become
hits, and for crossings still to come, none of which depends on ``P``. A lane
with a smaller ``P`` closes the window of a given timestamp up to two sample
times later than a lane with a larger ``P``. A hit of the larger-``P`` lane
therefore waits only for a hit of an earlier timestamp, or for a candidate that
may still become one, on the other lane. Both count as contention: the sorter
must send that earlier hit first.

At the pins, with the ring empty and the port idle, the figures are these. A
word captured at a rising ADC clock edge is written into the receiver FIFO at
the next one, and the lane reads it at the second to fourth rising edge of
``clk`` after that write (the pointer crossing of at most 6.0 ns and the
two-stage synchronizer), one edge later where the synchronizer resolves late.
A hit's record reaches ``out_data`` 8 to 15 core cycles after the hit leaves
the sorter, and a trailer 7 to 14 core cycles after its frame closes, counted
to the rising edge of ``out_clk`` at which the receiver takes the record's
first word. The spread of 8 cycles is the port's wait for the start of a whole
record (Ring and output port).

The first design took the watermark as ``C - W + P + 1`` whenever the lane had
no fit in progress. With lanes at ``P`` = 2, 0, 2, 2, a lone hit of lane A then
waited until lane B had read a further sample time, and its latency reached 34
cycles in the latency unit test. The candidate lead above replaced it (see RTL
freeze). With it, the unit test's lone hits take 22 cycles at every ``P``,
the two runs with unequal offsets included.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use
   * - 4
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - fit templates, one per lane
   * - 4
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - hit buffers, one per lane
   * - 2
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - frame buffers

Each macro stands in a wrapper (``roc_sram``) that holds the read register at
the macro's pins and the BIST collar. Clock to data out is 5.32 ns at the slow
corner, so the read register is the only load of the data pins, and it feeds
both the functional consumer and the BIST comparator. A_CLK and A_BIST_CLK are
the same clock, A_DLY is tied to 1, and A_BM and A_BIST_BM are tied high since
every write is a full word. Templates are accessed over SPI only while readout
is off, so SPI and the fit never compete for the port.

Memory BIST
-----------

The BIST controller runs March C- on all ten macros in parallel, first with a
solid background and then with a checkerboard.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - 1
     - up
     - w0
   * - 2
     - up
     - r0, w1
   * - 3
     - up
     - r1, w0
   * - 4
     - down
     - r0, w1
   * - 5
     - down
     - r1, w0
   * - 6
     - up
     - r0

Value 0 of the solid background is all zeros. Bit ``i`` of value 0 of the
checkerboard at address ``a`` is ``(i + a) mod 2``. Value 1 is the complement.
The run takes 2 x 10 x 256 operations plus a few cycles at each end, about
5,200 cycles. The controller broadcasts address, operation and background over
a bus that each collar registers once. A_MEN and A_BIST_MEN are low in the cycle
before and the cycle after every change of A_BIST_EN. BIST forces the lane and
back-end clock gates open while it runs. At its end the hit buffer and ring
pointers are cleared, and the templates must be written again.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func, bist (ns)
     - shift (ns)
   * - ``clk``
     - pad ``clk``
     - 7.407
     - 40.0
   * - ``adc_a_clk`` to ``adc_d_clk``
     - pads
     - 12.5
     - replaced by ``clk``
   * - ``clk_div2``
     - divider in ``u_frame``
     - 14.814
     - output registers on ``clk``
   * - ``out_clk``
     - pad, forwarded from the divider
     - 14.814
     - 80.0

The periods are those of the mission's grade; the 150 MHz grade is given in
Speed grades. SPI is sampled in the ``clk`` domain, 13.5 times the highest
SCLK rate, and has no clock of its own. The ADC clocks are asynchronous to ``clk`` and to each
other.

Root clock gates sit at each lane (open while readout runs and the lane is
enabled, for an SPI template access, and while BIST runs) and at the back end
(merge sorter, frame assembler and output port: open while readout runs or is
draining, and while BIST runs). Each receiver's write side has a gate that is
open while readout runs and the lane is enabled. Each of these gates is
transparent when ``test_mode`` is high. SPI, registers, readout control and
BIST stay on the free clock.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Registers that load together on one enable are clocked through a clock gate
of their own (``roc_clock_gate``, the kit's integrated clock gate
``sg13g2_slgcp_1``) in place of a hold multiplexer on each bit. The register
loads on every edge of its gated clock, and the gate passes the edge only in
cycles in which the enable is high. A group of two or three bits costs more
in the gate than it saves in multiplexers, so only groups of about six bits or
more are gated. There are 272 register gates, 46 in each lane.

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - gates
     - bits each
     - enable
   * - window store
     - samples and count of one channel
     - 8 a lane
     - 93
     - word valid for that channel (word register)
   * - CFD
     - ``y`` of the last sample and the candidate state of one channel
     - 8 a lane
     - 24
     - CFD stage valid for that channel (stage register)
   * - CFD
     - fine time of one channel
     - 8 a lane
     - 6
     - divider done for that channel (divider output register)
   * - fit
     - request queue entry
     - 8 a lane
     - 21
     - push to that entry
   * - fit
     - fit register details
     - 1 a lane
     - 33
     - request taken from the queue or from the CFD
   * - fit
     - request details
     - 1 a lane
     - 30
     - last template read issued
   * - fit
     - divider load, phase and remainder, digits, first-cycle values
     - 4 a lane
     - 61, 32, 11, 48
     - sums done; sums done or divider valid; divider step; first
       divider step
   * - hit buffer control
     - write pointer, read pointer
     - 2 a lane
     - 8
     - write or clear, read or clear
   * - head prefetch
     - each entry
     - 2 a lane
     - 48
     - entry load
   * - lane read side
     - sample time and frame age, complete time
     - 2 a lane
     - 23, 20
     - frame bit read or alignment, channel 7 stage or alignment
   * - SRAM wrapper
     - read register
     - 1 a macro
     - 32 to 64
     - read issued in the cycle before
   * - register file
     - one pedestal or threshold register
     - 64
     - 10
     - configuration write to its address
   * - register file
     - F, D and P of a lane, template stage of a lane
     - 4, 4
     - 8, 16
     - configuration write to the lane's CFD word or low template half
   * - register file
     - start time, refused count, template access, read data
     - 4
     - 12, 16, 45, 16
     - write to TIME_START; write to REFUSED or a refusal below the
       ceiling; start of a template access; register or template read
   * - SPI slave
     - shift in, address, write data, shift out
     - 4
     - 31, 15, 16, 16
     - SCLK rise in a frame; read or write command; write command; read
       data valid or SCLK fall in the data phase
   * - frame unit
     - commit pointer, read pointer and select, hit hold, hit count
     - 4
     - 10, 11, 48, 16
     - end of BIST or a ring write; end of BIST or a ring read; hit taken
       from the sorter; run start, header or hit written
   * - output port
     - current record, word data
     - 2
     - 36, 12
     - record start, word slot

Registers that keep an inner condition inside their group keep a
multiplexer for it, such as the CFD candidate state, which changes only on an
update sample. The frame unit's write stage, frame counters and CRC keep
their enables, because these follow the end of a run through the lanes'
``flushed`` and ``in_sort``, and so does every group of fewer than six bits.
Sizes and margins gives the counts.

Test input
  The gate's test input is ``(test_mode & scan_en) | ~rst_n`` (``gate_open``
  from ``u_clkrst``, with the core reset). Every gated register therefore
  shifts in scan, and in capture, with ``scan_en`` low, it loads as its
  enable says, so the enable logic is itself tested. The root gates open on
  ``test_mode`` as before. The register gates must not, because they carry
  function: the test-mode run sends its workload with ``test_mode`` high and
  ``scan_en`` low. The gates also stand open while the core reset is low, so
  that a register behind a closed gate takes its reset value in a simulator
  that starts with the reset already low, where no reset edge occurs. The
  reset's release is synchronous to ``clk`` and timed at each gate.

Place in the tree
  A register gate is a leaf of its unit's clock, below the lane, back-end or
  free root. The placer puts it with its registers, and the tree builder makes
  a small tree below it and balances its branch against the ungated ones. The
  gate adds about 0.2 ns at the slow corner to its registers' branch. The
  tree builder balances the rest coarsely, so the ``clk`` skew rises from
  0.37 ns in release 1.0 to about 0.6 ns, within the 0.7 ns limit, and the
  latest ``clk`` register moves about 0.3 ns later.

Enable timing
  The enable is checked at the gate's GATE pin against the gate's own clock
  (the setup and hold checks of its latch), and that clock arrives ahead of
  its registers' by the delay of the tree below the gate. An enable therefore
  has that much less time than a data input of the same registers. Most
  enables come from registers or a short decode of registers. These go
  further within the cycle: the fit queue's push and the taking of a request
  (the CFD's crossing), the prefetch entry loads and the hit hold (the
  sorter's ready), the sample-time gate (the frame bit of the receiver FIFO
  word, whose crossing bound in the ADC constraints covers the path to the
  gate as it does every other path from the FIFO words), the refused count
  and the pedestal and threshold writes (the SPI bus decode). Their slack at
  the gate is read in every mode at both corners after the clock tree and
  after routing. The timing reports count the gates whose enable is timed
  and give the worst enable slack; on the layout of signoff-7 all 281
  enables are timed in every mode at both corners, with the worst setup
  slack +1.040 ns (slow corner, a fit queue entry's push in lane B) and the
  worst hold slack +0.324 ns (fast corner, a template read register's gate).

Divided clock
  No register gate stands on the ``clk_div2`` path: the divider and the
  registers on the divided clock keep their multiplexers. The divided clock's
  insertion still follows the ``clk`` tree, because the clock tree stage
  delays the divider to the earliest ``clk`` register. It is the divider's
  arrival plus about 1.06 ns at the slow corner, so the divider, and with it
  the earliest ``clk`` register, must arrive by 2.44 ns to keep the 3.5 ns
  limit.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` 135 MHz (150 MHz in the faster grade), ADC clocks 80 MHz
   * - shift
     - 1
     - live
     - ``clk`` 25 MHz, every register on ``clk``
   * - bist
     - 0
     - 0
     - ``clk`` at the grade's full speed, BIST started over SPI

Scan has four chains, stitched by location after the first global placement.
Chain ``k`` enters on ``adc_a_data[0]`` to ``adc_d_data[0]`` for ``k`` = 0 to 3
and leaves on ``out_data[k]``. While ``test_mode`` is high the ADC clocks and
the divided clock are replaced by ``clk`` through test clock muxes, the reset
synchronizers are bypassed, and ``out_data[3:0]`` carry the chain outputs.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in ``clk`` and in each ADC clock domain. Each receiver also has a
reset bit (register RX_RESET) that holds both sides of its FIFO in reset while
it is set. Resets are given in the interface description with their minimum
lengths.

Sizes and margins
-----------------

Cell count
  W is set to 6, the depth whose count lies nearest the planned 31,000 (run
  synth-1: 60,682 cells at W = 4, 61,883 at 5, 60,001 at 6, 61,311 at 7 and
  62,540 at 8). The planned sizes are corrected to the counts of that run,
  taken without buffers and tie cells:

  .. list-table::
     :header-rows: 1

     * - unit
       - planned
       - synthesized (synth-1)
     * - receiver, each
       - 300
       - 390
     * - lane, each
       - 5,200
       - 12,320 to 12,430
     * - merge sorter
       - 1,200
       - 644
     * - frame assembler and output port
       - 3,000
       - 2,915
     * - SPI and registers
       - 2,500
       - 3,699
     * - BIST controller (collars are counted in the lanes and frame unit)
       - 1,800
       - 206
     * - clocking, reset, readout control and core glue
       - 500
       - 1,931
     * - total
       - 31,000
       - 60,489

  The lanes take most of the growth: the fit is 5,400 cells, the CFD 2,350
  and the window store 2,270. The watermark change after the freeze (see RTL
  freeze) adds about 160 cells to each lane, 61,100 in all by the same count.

Register gates
  The register clock gates (see RTL freeze) take the hold multiplexers out of
  the netlist. By the same count, in run synth-2, the lanes fall to 9,450 to
  9,580 cells each, the register file and SPI to 2,258, the frame unit to
  2,419 and the whole chip to 47,032. The 11,066 registers stay.

  .. list-table::
     :header-rows: 1

     * - unit
       - hold multiplexers, release 1.0 (holdmux-1)
       - left (holdmux-2)
     * - lanes
       - 6,196
       - 424
     * - register file
       - 804
       - 28
     * - frame unit and output port
       - 346
       - 99
     * - receivers
       - 385
       - 387
     * - SPI, BIST, readout control, sorter
       - 123
       - 69
     * - total
       - 7,854
       - 1,007

  Of the 1,007 left, each receiver keeps its FIFO words (88 bits in eight
  entries of 11, on the ADC clock behind the write gate), each lane its CFD
  candidate state (56, which changes only on an update sample inside the
  channel's group) and a few counters and flags, and the frame unit its
  write stage, frame counters and CRC, whose enables follow the end of a run
  from the lanes. The rest are groups of fewer than six bits.

SRAM read
  7.407 - 0.2 (uncertainty) - 5.32 x 1.05 (clock to output with 5% OCV)
  - 0.34 (setup of a scan flop) = 1.28 ns for wire and clock skew, so the read
  register sits within 50 um of the pins and the macro's clock must not arrive
  later than the register's.

Hold at the macros
  1.08 ns at the slow corner and 0.42 ns at the fast one, so the data, address
  and control pins need delay cells, about 1,500 in all.

Window store
  W + 3 samples of 10 bits for each of 32 channels, ``32 * 10 * (W + 3)``
  flip-flops, 2,880 at W = 6. With the fit taking W cycles a window, the
  seventh of seven windows that close together starts ``6W`` cycles late, and
  the store keeps its first sample for about 50 cycles.

Die
  The die is pad-limited. With 80 um pads, 180 um corners and a 140 um
  bond-pad and seal-ring margin, 30 pads on the north and south edges and 18 on
  the east and west give about 3,040 x 2,080 um and a core of about
  2,400 x 1,440 um inside the pad ring.

Speed grades
------------

One layout serves two speed grades of the same RTL. The mission's grade runs
the core at 135 MHz (7.407 ns). The 150 MHz grade (6.667 ns) sends one hit
every 8 core cycles as well, which gives the card 18.75 million hits per
second in place of 16.9, 11% more output bandwidth at the same ADC rate. The
layout is built and closed at 6.667 ns and signed off at the clocks of each
grade, so a die serves either grade.

.. list-table::
   :header-rows: 1

   * - clock
     - modes
     - 135 MHz grade (ns)
     - 150 MHz grade (ns)
   * - ``clk``
     - func, bist
     - 7.407
     - 6.667
   * - ``clk_div2``, ``out_clk``
     - func, bist
     - 14.814
     - 13.333
   * - ``clk``, ``clk_div2`` and ``out_clk``
     - shift
     - 40.0, 80.0, 80.0
     - 40.0, 80.0, 80.0
   * - ``adc_a_clk`` to ``adc_d_clk``
     - func, bist
     - 12.5
     - 12.5

BIST runs at the grade's full speed. Uncertainty, OCV, the port budgets and
SPI are those of the mission's grade. The core period is set in one place,
``constraints/roc_grade.sdc``, from the grade that a run names (``ROC_GRADE``,
135 by default), and every mode's SDC takes it. A sign-off configuration
names the grade in its modes, and the bench takes the grade's period from its
design file, so the receiver FIFOs also run at the grade's ratio of ADC clock
to core clock. Synthesis and the layout always name the 150 MHz grade, so the
netlist that CI places and proves is the one that is released.

At 150 MHz a sample time of 100 ns is 15 core cycles, a lane runs at 53% load,
and a frame at ``k = 8`` lasts 3,840 core cycles, with 477.75 hit slots.
The latency bound of 32 core cycles and every count in cycles stay as at
135 MHz. SPI is sampled 15 times per SCLK period at 10 MHz, SCLK must stay
high and low for two core periods (13.3 ns) each, and ``rst_n`` must stay low
for 100 ns, 15 core periods.

Budgets at 6.667 ns
~~~~~~~~~~~~~~~~~~~

The budgets that tighten at 6.667 ns are derived again below. The
exceptions are those of the constraint files by clock and interface.

SRAM read
  The macros' clock to data out is 5.13 to 5.26 ns at the slow corner in
  their Liberty, and 5.31 ns at the read register's load on the layout (the
  figure of Sizes and margins, 5.32 ns, was taken before the layout). With
  5% OCV, 6.667 - 0.2 (uncertainty) - 5.31 x 1.05 - 0.34 (setup of a scan
  flop) = 0.55 ns remains for wire and clock skew, against 1.29 ns at
  135 MHz by the same figures. The read register stays within 50 um of the pins (a wire of
  50 um costs about 0.03 ns), and the macro's clock must still not arrive
  later than the register's.

Output port
  The data leave the output registers on ``clk_div2`` and are sampled by the
  FPGA half an ``out_clk`` period later, 6.667 ns in place of 7.407 ns.
  Against the FPGA's 5.5 ns of setup and the 0.2 ns uncertainty that leaves
  0.97 ns, plus the forwarded clock's lag on the output registers' clock,
  for the register, the scan output mux on ``out_data[3:0]`` and the output
  pad into 10 pF (4.3 ns). The data pad and the clock pad share no path, so
  5% OCV on both costs about 0.43 ns of it. Both clocks leave the divider, so
  the divider's place in the clock tree cancels. Only the buffers between the
  divided clock's mux and the output registers count against the port, so
  the tree keeps them to two stages, and the scan output mux takes the place
  of the gate that masks ``out_data[3:0]`` in test mode, not a stage of its
  own.

Reset and SPI inputs
  ``rst_n``, ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` are bounded from
  their pins to their synchronizers to a core period less the setup
  uncertainty and 0.2 ns for the first stage's clock arrival, rounded down
  to 0.1 ns: 7.0 ns at 135 MHz and 6.2 ns at 150 MHz. The timer takes the
  first stage's own setup off the bound as well. The
  bound keeps the pin-to-synchronizer delay within one core cycle, which the
  reset-to-SPI wait of the interface description counts on. ``spi_miso`` is
  then valid at most 6.2 + 3 x 6.667 + 10.0 = 36.2 ns after the falling SCLK
  edge.

ADC crossings
  The bound of 6.0 ns on every path between ``clk`` and an ADC clock keeps
  such a path within one period of the faster clock, which is ``clk`` at
  either grade. It stays at 6.0 ns.

Status outputs
  ``spi_miso``, ``bist_done`` and ``bist_fail`` keep their bound of 10.0 ns to
  the pin, which follows the board and not the core clock.

Paths that miss at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's layout, timed at the clocks of the 150 MHz grade with its
routed parasitics (run grade-1), misses setup at the slow corner on 14
endpoints, and three more groups come within 0.2 ns. Hold does not change
with the period.

.. list-table::
   :header-rows: 1

   * - path
     - slack at 6.667 ns
     - closed by
   * - frame assembler state and lane B's fit output into the CRC register
       (``crc[3]`` to ``crc[15]``, 8 endpoints)
     - -0.22 ns
     - synthesis and repair at 6.667 ns
   * - lane C CFD delayed sample and fit products (``s_x_delayed``,
       ``m_time_low``, ``p1_x``, 6 endpoints)
     - -0.17 ns
     - synthesis and repair at 6.667 ns
   * - reset synchronizer to the frame buffer read registers, recovery
     - 0.00 ns
     - repair at 6.667 ns
   * - output registers to ``out_data``
     - +0.05 ns
     - two tree stages behind the divided clock's mux (see Output port)
   * - ``rst_n`` to the receivers' reset synchronizers, at the bound of
       6.2 ns
     - -0.37 ns
     - repair of the reset's buffer tree at the new bound
   * - hit buffer reads
     - +0.20 ns
     - read register beside the pins, as at 135 MHz

The other endpoints under 0.4 ns were read registers, clock gate enables
(+0.13 ns worst, a prefetch fill of lane C) and paths inside the lanes. The
first layout of release 1.3 at 6.667 ns closed every ``clk`` path with
+0.21 ns or more (run grade-2), those that cross from a lane into the frame
unit included, so no path needs an RTL change and the RTL stays as frozen.

Floorplan
---------

A strip about 80 um deep along the north and south edges, between the core ring
and the macro rows, holds the four receivers and the routes from the ADC pads,
because the macros block Metal1 to Metal4. The macros stand in rows just inside
these strips with their pins facing the center. The south row holds, from west
to east, the template and hit buffer of lane A and then the hit buffer and
template of lane B, so that the hit buffers lie next to the merge sorter. The
north row holds lanes C and D in the same order, flipped in y. The vertical
budget is 1,440 um less two 35 um rings, two 80 um strips, two 119 um macro
rows and two 40 um halos, which leaves about 890 um for two lane bands of about
200 um and the center band. The merge sorter sits at the center. The two frame
buffers stand at the east of the center band, one above the other with their
pins facing each other, and the frame assembler and output port fill the
channel between them next to the east pads. The clock root and the reset
synchronizers sit at the west next to their pads. Placement puts SPI and the
register file west of the merge sorter in the center band, between their pads
and the lanes' configuration loads. Macros are placed in R0, MX, MY or R180
only.

Signals route on Metal1 to Metal5. The core supply is a ring and a mesh on
TopMetal1 and TopMetal2 fed from the six VDD and six VSS pads. Over the SRAMs,
Metal5 stripes cross the macros' Metal4 supply pins and join TopMetal1. The
static IR drop is at most 3% on each rail.

Clock tree
  Insertion delay at most 3.5 ns from the ``clk`` pad and skew at most 0.7 ns
  for each clock over its registers and macro clock pins, with the root gates
  in the path, both with the OCV of the constraints. The insertion is the
  latest late arrival, and the skew of two pins the late arrival at one less
  the early arrival at the other, less the difference on their common path.
  Registers on ``clk_div2`` count their insertion from the ``clk`` pad
  through the divider. The trunk runs from the west pad to the center, and
  each root gate sits at the center of its lane. The divider leads the
  latest ``clk`` register by 0.54 ns: about 0.98 ns of ``clk_div2``'s
  insertion lies behind it, and its skew against that register is the lead
  and about 0.1 ns. The divided clock's mux stands at the centre of the
  output registers, with the divider and the forwarded clock's driver beside
  it, and a delay cell in front of the ``out_clk`` pad moves the forwarded
  clock later against the output registers. In shift the receivers and the
  output registers take ``clk`` through the test inputs of their clock
  muxes, which delay cells hold within 0.3 ns of the latest ``clk``
  register.

Timing across levels
  The chip is one flat level, so it is timed flat by the sign-off command
  and no timing across a hierarchy of hardened blocks applies.

Spare cells
-----------

The base layout carries groups of spare cells, so that a later functional
change needs new metal and via masks only. A group is a small cluster of
unconnected cells of the kinds that such changes use:

.. list-table:: Spare group
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - flip-flop with reset, the base's own register, so that a later change
       can also take it into a scan chain
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4 each
     - inverting two-input gates
   * - ``sg13g2_and2_1``
     - 4
     - non-inverting two-input gate
   * - ``sg13g2_or2_1``
     - 2
     - non-inverting two-input gate
   * - ``sg13g2_inv_1``
     - 2
     - inverter
   * - ``sg13g2_xor2_1``
     - 1
     - parity, counters and compares
   * - ``sg13g2_mux2_1``
     - 1
     - select
   * - ``sg13g2_buf_2``
     - 1
     - repeater on a long new net
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair
   * - ``sg13g2_tielo``
     - 6
     - ties the 47 inputs of the group low, at most 8 loads each

A group takes 352.0 um2. Every input of a spare, clock, reset and scan enable
included, is tied low through the group's own tie cells, and every output is
left open. A spare flip-flop therefore stays in reset, takes no clock and
belongs to no scan chain. Instance names follow one pattern,
``spare_<group>_<kind>_<n>``, with the group as ``g00`` to ``g43`` and the kind
one of dff, nand2, nor2, and2, or2, inv, xor2, mux2, buf, delay and tie, so
that a script finds them by a name query. The tie nets are
``spare_<group>_low_<n>``.

Placement
  The groups stand on a grid over the standard-cell rows: ten columns at a
  pitch of 234.1 um (the core width over ten) and four rows between the macro
  rows' halos at a pitch of 223 um (892 um over four), each at the center of
  its cell of the grid. Six of the forty points fall on the frame buffers;
  each of those moves to the nearest free row in the channel between the two
  buffers, which holds the frame assembler and output port, so that unit gets
  six groups. The four receivers each get one group inside their own fence in
  the escape strips, 44 groups in all. Each group is placed as one cluster at
  its point by the legalizer after the timing-driven placement, before the
  clock tree, and then fixed.

Spacing
  Within the grid a point is at most half a grid cell in x and in y from a
  group, 229 um of wire (117 um and 112 um). At the slow corner a new net of
  that length on Metal2 or Metal3 adds about 50 fF, which a spare gate of
  size 1 drives in about 0.3 ns. The fifth-nearest group can be 450 um of wire
  away (about 100 fF), which is what the spare buffer is for. Eight grid
  points fall on the frame buffers or their halos and move to the nearest free
  row, up to 57 um; the frame channel then holds seven groups and the row west
  of the buffers one.

Mix
  The first change request (lane drop bits, below) needs 4 flip-flops, 10
  AND, 5 NAND, 8 NOR and 1 OR gate and 2 inverters. Twice that is 8
  flip-flops, 20 AND, 10 NAND, 16 NOR and 2 OR gates and 4 inverters, which
  the five groups nearest any point hold (10 flip-flops, 20 AND, 20 NAND, 20
  NOR, 10 OR and 5 XOR gates, 10 inverters, 5 multiplexers, 5 buffers and 5
  delay cells). A multiplexer with one data input left on its tie serves as
  a further AND. The single change fits in the groups of the frame channel.

Area
  44 groups take 15,488 um2, 1.28% of the 1,213,240 um2 of cell area of
  release 1.1, against the specification's 2%.

The spares are created after the timing-driven placement, with the tie nets
held from repair, and are fixed before the clock tree. The placement report
gives their count by cell and by unit region, and the floorplan check holds
them to this plan: fixed, inputs tied, outputs open, off the clock tree and
outside the scan chains.

Lane drop bits
--------------

The first change request after release 1.1 reports in each frame header which
lanes dropped hits, because the trailer counts the drops of all lanes
together and the receiver cannot tell which eight channels are incomplete. It
is carried as a metal-only change on the spare cells of the base, whose
RTL, testbench and flow scripts stay as released. Release 1.2 carried it on
the 1.1 base with spares, release 1.3 carries the same patches onto the new
base of Synthesis by unit, and the level is signed off at both speed grades.
The changed RTL, model and testbench are patches (eco/), which make applies to
copies; the level is ``roc_eco1``.

Function
  Header bit ``16 + l`` is 1 when lane ``l`` (A is 0) dropped at least one hit
  after the previous header of the run was written, or since the run started
  for its first header. A drop is one that DROPPED and the trailer's dropped
  count include. The headers of empty frames report in the same way. A drop in
  the cycle in which a header is written is reported in the next header, and
  the start of a run clears the bits. The CRC covers the bits as it covers the
  rest of the header. The interface description gives the cycle rule.
  A drop is a hit that the lane discards, the event that adds to DROPPED.

RTL
  One flag register for each lane in the frame assembler, reset to 0. The
  first row that applies gives the next value:

  .. list-table::
     :header-rows: 1

     * - cycle
       - next flag
     * - run start (``running & ~running_q``, the first warm-up cycle), or
         register gates open (``gate_open``: scan shift or reset)
       - 0
     * - header written
       - lane's drop in this cycle
     * - otherwise
       - flag or lane's drop in this cycle

  The clear while the register gates are open changes nothing in functional
  use, where ``gate_open`` is low after reset. It holds the flags at 0
  through a scan load, so that a capture in the header state sees the same
  header bits as the base and the flags are no unknown source for the scan
  patterns.

  The header takes the flags in place of the zeros in bits [19:16], and the
  CRC and the frame buffer see the header as before. Nothing else changes.

Gates
  The netlist keeps the names of registers only, so each term is taken from a
  register found by name: the lane's ``drop`` register, the assembler's
  ``state`` register (header state is ``state == 1``) and ``running_q``,
  whose D input is ``running``. Header written, with the run start excluded,
  is the header state and the D input of ``state[1]``, since that bit rises
  exactly when a header is written outside a run start. ``gate_open`` is the
  test input of the assembler's clock gates.

  .. list-table::
     :header-rows: 1

     * - term
       - gates
     * - header state ``H``
       - an inverter on the base's NAND2B of ``state[0]`` and ``state[1]``
         (not-header) where its output has room under the fanout limit, else
         AND of ``state[0]`` and an inverter on ``state[1]``
     * - not written ``N``
       - NAND of ``H`` and the D input of ``state[1]``
     * - run start ``R``
       - AND of ``running_q``'s D input and an inverter on ``running_q``
     * - clear ``C``
       - OR of ``R`` and ``gate_open``
     * - next flag, each lane
       - NOR of ``C`` and NOR of (drop, AND of flag and ``N``)
     * - header bit, each header gate
       - AND of the base gate's output and NAND of flag and ``H``

  The base netlist forms each of the header's bits [19:16] from
  ``hold_hit[16 + l]`` in the gates that the CRC tree and the record path
  read, where the header state masks the hit bit. Each such gate is a NAND or
  an AND-OR-invert whose output is low while the hit bit's term is true.
  The base of release 1.3 has one such gate for bits 16 to 18, read by both
  paths, and two for bit 19: a NAND for the CRC and an AND-OR-invert that
  also takes the trailer's drop count for the record path. The loads of each
  gate move to a new AND gate, so the CRC and the frame buffer take the flag
  in the header state and the hit bit elsewhere. The AND-OR-invert leaves the
  header mask to the NOR that it feeds, whose header input passes one more
  AND with the flag's NAND, so that the mask lifts while the flag is written.
  On the base of release 1.3, whose ``state[1]`` output already drives the
  8 loads that the fanout limit allows, ``H`` is the inverted not-header. In
  all: 4 flip-flops, 11 AND, 5 NAND, 8 NOR and 1 OR gate and 2 inverters,
  from the groups nearest the gates that they connect to. The stage stops
  if a net that it loads would pass the fanout limit. The run start's two gates sit at
  ``running_q``, because its D input is a short net of the readout unit. The
  header-bit paths lengthen by one gate and the wire to its group, on the
  CRC path of the header; the ECO's timing reports give their slack.
  Equivalence with the resynthesized patched RTL proves the mapping.

Clock and reset
  Each new flip-flop's clock pin joins a leaf net of the ``clk`` tree that
  clocks the assembler's ungated registers (the branch of ``state``), chosen
  near the flip-flop among the leaves with fewer than 8 sinks, so that the
  Liberty fanout limit holds. Its reset pin joins the reset net of
  ``state``. The scan enable and scan input stay tied low.

Scan
  The new flip-flops stay out of the scan chains, since a chain change would
  move the chains' lengths and the scan check's expectations. Scan neither
  sets nor reads the four flags, which hold 0 through every scan load. Their
  own faults, those of the 18 gates that form ``H``, ``N``, ``R``, ``C`` and
  the next flags, and the faults of the four header NANDs that need a flag at
  1 (12 stuck-at faults) are tested by the functional patterns only. The
  header AND gates are observed through the CRC and the frame buffer's write
  data, which are scanned.

Layers
  The change touches the signal routing, Metal1 to Metal5 with Via1 to Via4,
  and the metal fill only where the new wires need room. The base layers
  (wells, Activ, GatPoly, contacts), every cell's place, the supply grid on
  TopMetal1 and TopMetal2, the ports and the pins stay as in the base. The
  groups hold no antenna diode, so an antenna on a new net is mended by the
  router's layer change alone.

Stage
  The change is a scripted stage on the base's routed database, which make
  rebuilds from the unchanged base scripts. It finds the spares nearest the
  logic by name query, rewires them and the changed nets, routes the touched
  nets incrementally and writes the netlist, DEF, parasitics and GDS of level
  ``roc_eco1``. The GDS takes the base's fill and drops only the fill shapes
  that the new wires need room for. The level has its own sign-off
  configuration with the specification's limits, a frozen table against the
  base's routed DEF (base layers, ports, pins, pin order and outline kept,
  signal metal and vias free) and goals of no cell added, removed or moved.
  Equivalence compares its netlist with the patched RTL resynthesized.

Synthesis by unit
-----------------

Synthesis builds each unit apart, so that a change inside one unit leaves the
cells of every other unit as they were. A unit keeps the ports of its text,
and no logic is optimised across them. The units are:

.. list-table::
   :header-rows: 1

   * - module
     - instances
   * - ``roc_clkrst``, ``roc_spi``, ``roc_regs``, ``roc_bist``, ``roc_readout``,
       ``roc_merge``
     - one each
   * - ``roc_rx``
     - four, built once for the worst of their places
   * - ``roc_lane``
     - four, one build for each value of ``LANE``
   * - ``roc_frame``, and ``roc_frame_assembler`` inside it
     - one each

The core's glue and the pad ring are built with the chip's top. The netlist
for layout is flat, with every cell named by its unit's path, so registers,
clock gates, macros and pads keep the names that the constraints, the layout
scripts and the sign-off configurations use. The numbers in made-up names
follow what a gate computes, so they do not shift when other logic changes.

A unit's build depends on the times at its ports. The base's synthesis writes
those border times, and a change level's synthesis reads them, so that every
unit whose text it leaves keeps its times and with them its cells. ``make
eco1-unit-compare`` synthesizes the base and the patched RTL and compares the
two netlists module by module. It fails if a module outside the frame unit
and the chip's top differs. The top holds the buffers on the nets between
units, which are sized for their loads, so a change that loads such a net
can change them (three buffers for the lane drop bits).

Keeping the units apart costs 2% of the cells (47,988 against 47,032 flat,
without buffers and tie cells).

RTL freeze
----------

The RTL was frozen at commit b9c1b43. The full sign-off runs of the routed chip
called for no RTL change: their misses lie in the layout and the testbench.
Later RTL changes need a reason from a report, a review or a failing test.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the lane watermark takes the lead of the open candidates over ``K`` in
       place of the fixed ``+ 1`` (``roc_lane_cfd``, ``roc_lane_fit``; see
       Merge order)
     - with unequal window offsets ``P`` a lone hit waited up to 34 cycles
       against the bound of 32; the latency unit test's runs with unequal
       offsets failed on the frozen RTL

   * - register clock gates on the enable registers of the lanes, the SRAM
       read registers, the register file, the SPI slave and the frame unit
       (see Register clock gates)
     - area and power recovery for release 1.1. The count of release 1.0's
       netlist (run holdmux-1) found 7,854 of its 11,066 registers holding
       through a multiplexer, 6,196 of them in the lanes and 804 in the
       register file, and every one of them clocked on every cycle

   * - lane drop bits in header bits [19:16], at level ``roc_eco1`` only, as
       a patch in eco/ (see Lane drop bits); the base RTL is unchanged
     - change request after release 1.1: the trailer's drop count does not
       tell the receiver which lanes are incomplete

Every result after these changes is taken on the new netlist. Release 1.3
changes no RTL: the 150 MHz grade and the synthesis by unit are new
constraints and a new synthesis of the frozen RTL.

The pad ring gives the die outline, which is fixed from the freeze on.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,052.00 x 2,089.00 um
   * - core
     - 2,341.44 x 1,375.92 um at (355.20, 355.32) um
   * - pads
     - 30 on the north and south edges, 18 on the east and west edges, 80 um
       each, 180 um corners
   * - I/O fillers
     - 1 um on both sides of every supply pad: 12 on the north and south
       edges, 9 on the east and west edges
   * - margin outside the pad cells
     - 140 um for the bond pads and the seal ring

Long-window derivative
----------------------

A second front-end card has a shaper about twice as slow, so a pulse spans
about twice as many samples. Its chip is a derivative of this one, the level
``roc_w12``, with its 150 MHz grade ``roc_w12_150``. It has the same function,
pads, package, die outline, clocks, modes and I/O timing, with two changes:
the fit window is W = 12 in place of 6, and each lane's template memory is a
RM_IHPSG13_1P_512x32_c2_bm_bist, because 12 window positions by 32 CFD phases
need 384 words. The derivative is taped out after the base, so it also carries
the lane drop bits (see Lane drop bits) as ordinary RTL, synthesized and
scanned like the rest.

Everything that this section does not name is as in the sections above, with
W = 12 in every formula. The released RTL, testbench, cases and flow scripts
stay as they are. The derivative's sources are copies of the released files
with two sets of patches applied by make, the change level's (eco/) and then
the derivative's own (w12/). The flow scripts serve both layouts and take the
values that differ from the level's settings (w12/settings.tcl).

Template memory
~~~~~~~~~~~~~~~

The word at address ``{j[3:0], q[5:1]}`` (9 bits) belongs to window position
``j`` (0 to 11) and CFD phase ``q / 2``, with the charge weight in bits
[31:16] and the time weight in bits [15:0] as at the base. The fit reads the
words with ``j`` from 0 to 11, addresses 0 to 383. The 128 words with ``j``
from 12 to 15 (addresses 384 to 511) are never read by the fit. They are
ordinary memory words: SPI writes and reads them like every other word, and
BIST tests them.

Over SPI the template of lane ``l`` takes 1,024 addresses, ``0x1000 + 0x400 l
+ 2 a + h`` for word ``a`` (0 to 511) and half ``h``, so the four templates
fill 0x1000 to 0x1FFF. Staging, refusal and the read of a word are as at the
base. The register ID reads 0xD1FC, against 0xD1F0 on the base and the change
level, so software can tell the two chips apart before it loads templates.
The interface description gives the map.

The fit's sums stay exact in 30 bits at W = 12, because
``12 x 32,768 x 1,023 < 2^29``, so the accumulators keep their width.

Window store
~~~~~~~~~~~~

Each channel keeps its last ``W + 6 = 18`` samples. The depth follows from
the worst burst that the store must serve without loss, all eight channels
of a lane closing windows in the same sample time while the fit is idle. The
fits are served in closing order, W cycles each, and each reads its window's
oldest sample in its first cycle. The request pipeline takes 2 cycles from
the store write of a window's last sample to its fit's first read (3 from
the FIFO read), so the eighth fit reads at most ``7 W + 2 = 86`` cycles after
that write. A channel's samples leave the FIFO 13.5 core cycles apart on
average at 135 MHz (15 at 150 MHz), and the FIFO's write pointer
synchronizer moves each read by at most one cycle, so seven new samples of a
channel take at least ``floor(7 x 13.5) - 1 = 93`` cycles (103 at 150 MHz).
In 86 cycles a channel therefore gets at most 6 new samples, and the eighth
window's oldest sample sits at position ``W - 1 + 6 = 17``, the last of 18.
The base's depth of ``W + 3`` would lose the seventh and eighth windows of
such a burst at W = 12, which the bench's burst case and the burst unit test
show with a store of 15. Each channel's sample count has 4 bits, because in test mode
a request can wait ``8 W + 3 = 99`` cycles, 13 samples of its channel, and a
3-bit count would wrap and fit the window from the wrong samples instead of
dropping it.

A window whose oldest sample has left the store when its fit reads it is
dropped and counted, as at the base, but at W = 12 this cannot happen in
functional use. A channel's next crossing can come at the sample after its
window closes at the earliest, so its next window closes at least ``W - P``
sample times (10 or more, at least 130 core cycles) after the previous one.
A request waits for at most seven others, one of them in progress, and is
fitted within ``8 W + 3 = 99`` cycles, so no channel ever has two requests
outstanding. The request queue of eight entries is therefore enough, and no
window waits longer than the burst case above. The drop logic stays, as in
the base's RTL. Only test mode reaches it, where the receivers take a word on
every core cycle and a channel's samples come 8 cycles apart.

The fit keeps up at every occupancy in functional use. Because a channel's
windows close at least ``W - P`` = 10 sample times apart, a lane asks for at
most eight fits (96 cycles) in 10 sample times, which are at least 134 core
cycles at 135 MHz and 148 at 150 MHz, so the fit is busy at most 71% (64%)
of the time. With the slow shaper a pulse spans about 12 samples above
threshold, so a channel at occupancy ``o`` gives ``o x 10^7 / 12`` hits a
second. At the mission's 5% occupancy a lane gives 0.33 million hits a
second, 3.0% of the fit's capacity of 11.25 million windows a second (12.5
million at 150 MHz). Only test mode, where a channel's samples come 8 cycles
apart, can ask for more than the fit gives.

Latency
~~~~~~~

The budget of Latency gives W + 18 = 30 cycles at W = 12, within the bound of
32. The W template reads take 12 cycles in place of 6, and no other step
changes. The latency unit test runs the derivative's RTL at W = 12 with lone
hits at every window offset ``P`` (0, 1 and 2), the runs with unequal offsets
included, and fails above 32 cycles.

Memory BIST
~~~~~~~~~~~

The controller's address counter spans 512 words, the depth of the largest
macro. Each collar knows its macro's depth and accesses and compares only
addresses below it, so a 256-word macro is idle while the counter is in the
upper half. Each March element still visits every word of every macro once,
in its order: an ascending element runs 0 to 255 on a 256-word macro and then
waits, a descending one waits and then runs 255 to 0. The run takes
``2 x 10 x 512 = 10,240`` operation cycles and 10 cycles at the ends, 10,250
cycles from the controller's start to ``bist_done``. The bench counts 10,240
cycles by the count that gave the base's 5,120, within the bound of 40,000.
BIST_FAIL keeps one bit per macro in the base's order, bits [3:0] for the four
templates. The rule on A_MEN and A_BIST_MEN around a change of A_BIST_EN, the
forced clock gates and the clearing of pointers at the end are as at the
base.

Template read at the grade's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512x32 macro's clock to data out is 6.38 to 6.52 ns at the slow corner
in its Liberty, against 5.13 to 5.26 ns for the 256x32, and about 6.40 ns at
the read register's load. The base's budget (see SRAM read) then leaves

- at 7.407 ns: 7.407 - 0.2 - 6.40 x 1.05 - 0.34 = 0.15 ns for wire and clock
  skew, and
- at 6.667 ns: 6.667 - 0.2 - 6.40 x 1.05 - 0.34 = -0.59 ns.

The base's layout, with the 512x32's delay put in its template read path,
gives the same picture: the path has +0.57 ns at 6.667 ns with the 256x32
and would have about -0.72 ns with the 512x32. No placement of the read
register mends this, and a multicycle exception is ruled out because the fit
reads one word every cycle. No other edge helps either. A read register on
the falling edge after the next rising edge samples 3.3 ns after that edge,
and a latch open in the high phase stays open until then, while the next
read's data arrive 2.3 ns after it at the fast corner. The read must be
captured between about 0.75 ns and 2.3 ns after the next rising edge,
counted from the macro's clock.

The derivative therefore clocks each template macro early. A root clock gate
of its own for each template macro, ``u_tmpl_gate_0`` to ``u_tmpl_gate_3`` in
``u_clkrst``, takes the same enable and test enable as the lane's gate and
drives only A_CLK and A_BIST_CLK of that lane's template memory. It stands at
the macro's clock pins as a sink of the trunk, level with the lane gates,
while the lane's registers sit five or six buffer stages below their gate, so
the macro's clock leads the lane's registers by about 1.2 ns at the slow
corner. The lead is a designed skew, not a timing exception. It moves the
time from the stage before the macro to the read:

- Template read. The lead adds to the read register's time, about +0.5 ns
  at 6.667 ns.
- Macro inputs. Address, control, write data and the BIST collar's registers
  must reach the macro's pins a lead earlier. On the base at 6.667 ns these
  paths have +1.45 ns or more, and most of them carry hold delay cells of
  0.6 to 0.8 ns, which the lead largely makes unnecessary, because it adds to
  their hold slack as much as it takes from their setup. A pin whose driving
  register arrives early in the tree keeps less of that gain, so hold repair
  stays on at the template pins.
- Hold at the read register. The next read's data arrive 2.3 ns after the
  macro's edge at the fast corner, far more than the lead at that corner.

The lead therefore has a window. Its least value, about 0.75 ns at the slow
corner, comes from the read at 6.667 ns with 5% OCV on the clock path that
the macro and the read register do not share. Its greatest comes from the
setup of the paths into the template's pins, about 1.3 ns on the base's
+1.45 ns less OCV, and more where a hold delay cell goes. The clock tree aims
at a lead of 0.8 to 1.6 ns at the slow corner over the earliest template read
register of the lane, and the timing of every mode at every corner decides.

This amends the clock tree target for the derivative. The skew of each clock
is at most 0.7 ns over its registers and macro clock pins other than the four
template macros' clock pins, whose arrival is set by the lead instead. The
whole spread of ``clk`` with them in it is the lead plus the tree's own skew,
about 1.5 to 2 ns, and the clock check reports it beside the skew. The
insertion limit of 3.5 ns holds for every sink. The divider of ``clk_div2``
leads the latest ``clk`` register by 0.45 ns, the most that the skew limit
leaves with the OCV, and never aims at a template macro. With the
derivative's larger tree that takes the divided clock to 3.74 ns, over its
limit (design review, Open weaknesses). The out_clk delay cell of the base is
left out, since the output ports meet setup without it. In shift the
receivers are held within 0.25 ns of the latest ``clk`` register.

The kit's datasheet of the 512x32 describes a one-cycle access and gives a
clock to data out of 6.45 ns at the slow corner, within the 6.667 ns period,
and a minimum clock pulse width, but no minimum cycle time, and its Liberty
has no minimum period. The timing checks can therefore judge only the paths
into and out of the macro. A transistor-level run of the kit's schematic
netlist of the macro at the slow corner (run sram-cycle-1) gave the right word
on every back-to-back read at 6.667 ns, with A_DOUT steady over the whole
capture window, but that netlist has no wire parasitics, and its clock to
data out is 4.9 to 5.1 ns against the Liberty's 6.4 ns. That the macro cycles
at 6.667 ns with its wires rests on the datasheet and that run, and is listed
as an assumption of the 150 MHz grade.

Paths that grow with W
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - at W = 12
     - closed by
   * - window store read, 8 channels of 18 samples into the fit's sample
       register
     - a 144-to-1 multiplexer of 10 bits in place of 72-to-1, one level more
     - synthesis at 6.667 ns; the multiplexer sits between two registers and
       nothing else is in the cycle
   * - fit index and its compare with W - 1, the store position
       ``W - 1 - j + shifts`` up to 17
     - 4- and 5-bit in place of 3- and 4-bit
     - no change of stage
   * - template address ``{j, q[5:1]}`` to the macro's pins
     - 9 bits, a lead shorter (see above)
     - address register beside the macro, as at the base
   * - fit accumulators and products
     - the same 30 and 27 bits
     - unchanged

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core is the base's, 2,341.44 x 1,375.92 um, and the macro rows, strips,
halos and the frame buffers are placed by the same rules. Only the templates
are taller, 191.34 um against 118.78 um, and stand at the same places with the
same width, 416.64 um. Measured from the core's south edge:

.. list-table::
   :header-rows: 1

   * - item
     - base (um)
     - derivative (um)
   * - escape strip, 22 rows
     - 0 to 83.16
     - 0 to 83.16
   * - hit buffers, and their halo
     - 83.16 to 201.94, to 241.94
     - the same
   * - templates, and their halo
     - 83.16 to 201.94, to 241.94
     - 83.16 to 274.50, to 314.50
   * - lower frame buffer and its halo
     - 429.18 to 587.96
     - the same
   * - band between the template halos of the two rows
     - 892.04
     - 746.92

The north row mirrors the south one. The lane bands lose 72.56 um over each
template, about 36,000 um2 of rows a template with its halo, and keep their
height over the hit buffers. Between lane B's template halo and the lower
frame buffer's halo 114.7 um remain (187.2 um at the base), which holds the
east end of lane B's logic and the routes from the sorter to the frame unit.
The ADC signal pads still face the gaps between the macros, whose widths do
not change. The receivers stay in the strips.

The supply is the base's mesh. The Metal5 straps over the macros, 2 um every
20 um, cross the templates' Metal4 pins over the whole height and join
TopMetal1, so a template gets 9 straps of each net in place of 6. The spare-cell
groups are placed by the base's script, which spreads its grid over the band
between the macro rows' halos as it finds them from the macros, so the grid
is narrower than the base's and its rows lie above the taller templates. The
placement's spare report lists each group's place. The template gates stand
at their macros' clock pins, on the macros' pin side.

Utilization
  Standard cells and macros over the core are 59.1% at the base, against the
  floorplan target of 70%. That target is a standard-cell density of 62.2%
  over the core less its macros, the room that routing needs between the
  cells. The derivative is held to the same density over its own core less
  its macros, which is 71.4% of the core with its 788,640 um2 of macros. The
  trial synthesis (see Cells of the derivative) adds 301,500 um2 to the
  base's synthesis, 120,900 um2 of it in the taller templates and most of the
  rest in the window store's 2,880 more flip-flops. The placed derivative
  uses 67.4%, and the clock tree, hold cells and repair take the routed chip
  to about 70% (run w12-route-1).

Cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The planned size of the derivative was 35,000 cells, the base's 31,000 and
about 4,000 for the longer window. The base measures 47,988 cells by unit
(see Synthesis by unit), so the plan is corrected to the trial synthesis of
the derivative (run synth-w12-1), 54,923 cells by unit, 56,129 with buffers,
under the ceiling of 70,000.

.. list-table::
   :header-rows: 1

   * - unit
     - base
     - derivative
   * - lane, each
     - 9,812 to 9,878
     - 11,529 to 11,587
   * - register file and SPI slave
     - 2,706
     - 2,741
   * - frame unit
     - 2,691
     - 2,674
   * - receivers, four
     - 1,904
     - 1,904
   * - merge sorter
     - 1,013
     - 999
   * - BIST controller
     - 194
     - 206
   * - clocking, readout control, glue and top
     - 132
     - 134
   * - total
     - 47,988
     - 54,923
   * - registers
     - 11,066
     - 14,061

Each lane gains 747 registers, 720 of them in the window store. The store's
read of 8 channels of 18 samples takes its logic from 1,609 to 2,950 cells.
The fit's multipliers, accumulators and divider keep their widths.
