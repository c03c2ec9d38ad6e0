Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below has a failing case, the
fix taken into the specification and the run that must show it. Bench runs are
named as in the testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - test or run
   * - Templates could never be written. They may be written only with the
       lane disabled, but the template macro sits behind the lane's root gate,
       which opened only for a running lane or BIST.
     - serious
     - The lane gate also opens for each SPI template access. Templates are
       written again after BIST.
     - ``spi``: templates loaded with readout off, read back, then fitted
       charge and time checked
   * - Output throughput was capped at one hit per 13.6 cycles, because a
       frame of 3,456 cycles at k = 8 fitted in one 254-record buffer and the
       port idled for the rest.
     - serious
     - The two frame buffers form one 512-record ring drained without pause.
       cycles_per_hit deducts only header, trailer and gap, and
       frame_cycles_per_hit keeps the framing (8.04 at k = 8).
     - ``saturate``, over at least four whole frames
   * - Lanes could disagree by one sample time after a time sync, since frame
       bits of one instant leave the four FIFOs up to 2.7 cycles apart.
     - serious
     - Sample time restarts at readout enable. The reference's first frame
       bit is ``S`` and every other lane takes the frame bit within 6 cycles
       of it. The card keeps frame bits within 40 ns.
     - ``phases``: ADC phases spread over 40 ns, random enables, equal
       timestamps for one pulse on all lanes
   * - A disabled lane, a stopped ADC clock or a receiver reset stopped that
       lane's count, so on return its watermark held every other lane.
     - serious
     - Lane enables, configuration, templates and receiver resets are written
       only with readout off. A lane without a frame bit for 32 cycles leaves
       the sort until the next enable. No frame closes while no lane takes
       part.
     - ``stopclk`` and ``spi``
   * - A time sync during readout broke the modulo-2^20 compare and held old
       hits for up to 52 ms.
     - serious
     - Sample time restarts only with readout, when hit buffers, sorter and
       frame assembler are empty.
     - ``phases`` and ``disable``
   * - A write-side watermark let a later hit overtake an earlier one still
       on its way through the hit buffer.
     - serious
     - The watermark is used only while buffer, read pipeline and prefetch
       are empty, and is delayed by the write-to-head latency.
     - sorter unit test with hits one cycle apart on two lanes, and the
       order check of every bench run
   * - Hits of frame F + 1 reached the assembler before F closed at boundary
       + 32.
     - moderate
     - F closes at boundary + 32 or at the first hit of a later frame.
     - frame membership check of every bench run
   * - The CFD quotient overflowed when y[n] = 0 (F = 8, x[n] = 200,
       x[n-D] = 100) and stamped the hit a sample early.
     - moderate
     - A crossing needs y[n-1] >= 0 and y[n] < 0, so the quotient lies in 0
       to 63.
     - ``cfd``
   * - 10 pF on every output exceeds the pad cells' Liberty maximum
       capacitance, so the capacitance check fails on every output.
     - serious
     - Each output pad's outside pin is listed as a macro pin in the sign-off
       configuration and held to its tables' range. The pad is chosen for the
       least delay into 10 pF.
     - sign-off electrical check at every corner
   * - With the macro rows flush with the core edge, 25 of 30 pad slots per
       edge faced a macro, which blocks Metal1 to Metal4.
     - serious
     - An 80 um strip between core ring and macro row holds the receivers and
       the pad routes. ADC signal pads face the gaps between macros.
     - global route without overflow, and the floorplan check
   * - Hold at the SRAM inputs needs about 3,700 delay cells, unbudgeted.
     - moderate
     - A_BM and A_BIST_BM are tied high. About 1,500 delay cells are
       budgeted. Macro clocks may arrive slightly early.
     - hold slack at slow and fast in every mode
   * - Skew over every register could not include the clk_div2 registers.
     - moderate
     - Skew is taken per clock. clk_div2 insertion counts from the clk pad
       through the divider.
     - clock insertion and skew script at every corner
   * - BIST started during readout fed March words to the fit, sorter and
       port, and changed A_BIST_EN during accesses.
     - moderate
     - BIST starts only with readout off. A_MEN and A_BIST_MEN are low
       around each change of A_BIST_EN. Pointers are cleared when BIST ends.
     - ``bist``, and the BIST gate-level simulation
   * - The clock table gave clk_div2 an 80 ns period in shift while the text
       replaced it with clk.
     - minor
     - In shift the output registers run on clk and out_clk is forwarded from
       the divider at 80 ns.
     - shift-mode timing in sign-off
   * - The SRAM read margin was given as 1.5 ns. With the scan register's
       setup it is 1.28 ns.
     - minor
     - The budget carries 1.28 ns.
     - slow-corner setup on every read register

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - test or run
   * - With sparse hits every record follows a gap, and records carry no type,
       so the receiver cannot tell a hit from a trailer or find a frame again
       (k = 8, one hit in mid-frame).
     - serious
     - Inside a frame ``out_valid`` pauses only for whole records of four
       words. Between frames it is low for 4m + 1 words, so the gap length
       modulo 4 marks every header.
     - ``sparse``, and the gap check of every run
   * - Readout enabled between two lanes' frame bits (B leading A by 30 ns)
       left B's matching bit unread and the next one 9.5 cycles late, so B
       never got a time base and its watermark blocked the sorter.
     - serious
     - After enable all lanes discard words for 32 cycles. The reference's
       next frame bit is then ``S``, and other lanes match a frame bit up to
       6 cycles before or after it.
     - ``phases``, with enables placed between the lanes' frame bits
   * - A small pulse crossed before it armed (F = 8, D = 1, threshold 50,
       x = 0, 10, 30, 45, 55, ...), so the hit was lost and a stale arming
       later gave a false hit on noise.
     - serious
     - A crossing qualifies when the threshold is exceeded in the positive
       lobe before it or in the negative lobe after it, up to window end.
       Arming is cleared when the negative lobe ends.
     - ``cfd``
   * - Readout disabled in traffic stranded hits and an open frame, which
       blocked lane A after the next enable.
     - serious
     - On disable the lanes finish complete windows, leave the sort, the
       sorter drains, the open frame closes and the port empties the ring.
       ``busy`` is high meanwhile, and a new enable is refused until it
       falls.
     - ``disable``
   * - The reference ADC already stopped at the enable left the other three
       lanes without a time base.
     - serious
     - If the reference times out before ``S`` is set, the next enabled lane
       still in the sort becomes the reference.
     - ``stopclk``
   * - A readout enable or template access during BIST lost data or cleared
       pointers in mid-frame.
     - moderate
     - While BIST runs, readout enables and template accesses are refused and
       counted in REFUSED.
     - ``bist``

Findings after the RTL freeze
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix
     - test or run
   * - Lanes set to different window offsets (lanes A, C and D at P = 2, lane
       B at P = 0) held a lone hit of lane A for up to 34 cycles, over the
       bound of 32, because lane B's watermark ``C - W + P + 1`` stood below
       it until lane B had read a further sample time.
     - moderate
     - The watermark is the earliest timestamp that an open candidate or a
       crossing still to come can give (the lead over ``K``, see the plan's
       Merge order), which does not depend on ``P``. A hit now waits only for
       an earlier hit, or a candidate that may still become one, on another
       lane, which is contention.
     - latency unit test, runs "unequal offsets" and "mixed offsets": 34
       cycles on the frozen RTL, 22 after the fix
   * - The bench did not see the adc_a_clk pad inverted (a drawn mutant). It
       moves lane A's capture 6.25 ns earlier, which still falls inside the
       input window, and no run put another lane's frame bits more than
       24 ns after those of the reference.
     - minor
     - The bench's ADCs drive each word only inside the input window of the
       interface and its complement outside it. A sweep of 24 enables sends
       the frame bits 39 ns apart, lane A first and lane D last, and places
       the reference's frame bit in each 24th of the clk period. Lane D
       reads its frame bit five or six cycles after the reference and must
       stay in the sort. With lane A's capture 6.25 ns earlier it reads it
       seven cycles after at some phases and times out.
     - ``phases``, last 24 runs, and the sign-off mutants check
   * - The bench did not see the write gate of receiver C held open (a drawn
       mutant). The FIFO fills while readout is off, and the warm-up
       discards what it holds.
     - minor
     - Receiver C is reset with readout off and its ADC clock stopped, and
       lanes C and D are enabled. The FIFO must stay empty, so lane C leaves
       the sort as the warm-up ends and lane D gives S from its first frame
       bit of the run, which is aimed 30 ns after the earliest that can count
       and checked exactly. A FIFO that took words keeps lane C in the sort
       for up to eight more cycles, and S moves to the next frame.
     - ``stopclk``, last run, and the sign-off mutants check
   * - With the ring full, a frame did not close at boundary + 32. The held
       hit of the open frame won over the close timer, and the input register
       took the next hit from the sorter in the cycle of its write, so the
       close waited for the first hit of the next frame. Random samples on
       every channel put 255 to 370 hits that left the sorter up to 2,087
       cycles after the boundary into the frame without the late flag, at
       every level.
     - serious
     - Once the timer has run out, no hit leaves the sorter until the
       trailer is written. The held hit still goes into the frame, and every
       later hit into the next one, late if its timestamp lies before that
       frame's start.
     - ``frame_close`` unit test, three frame lengths; it fails on the
       released assembler (``unit-negative``)
   * - The first header of a run did not follow the last trailer after
       4m + 1 low words. Run start and the end of BIST cleared the port's
       count of low words and skipped that cycle's word slot, so a receiver
       counted 4m + 3 low words between runs and 4m around BIST or a run
       without aligned lanes.
     - serious
     - Run start and the end of BIST keep the count, and their word slot
       counts as a low word. A record cut by them restarts it.
     - ``frame_gap`` unit test, back-to-back runs, BIST and runs without
       aligned lanes; it fails on the released port and on sign-off's
       mutant of the new slot count (survivor 98 of ``roc`` in signoff-16),
       which the locked bench leaves alive (``unit-negative``)
   * - The clock check judged insertion and skew without the OCV of the
       targets. With it the derivative's clk_div2 insertion is over 3.5 ns
       and the base's skew in shift was 0.86 ns.
     - moderate
     - The check takes the late and early derates of the constraints and
       removes the common path's difference from each pair's skew. The base's
       divider leads the latest clk register by 0.54 ns and its receivers
       are held within 0.3 ns in shift. The derivative misses its clk_div2
       insertion and its skew in shift (Open weaknesses).
     - own clock check on all three layouts at both grades

Review of the register clock gates
----------------------------------

The register clock gates of release 1.1 change the clock architecture, so the
text of the specification's Register clock gates was reviewed against the
requirements in the same way, by a reviewer who had no part in it, on the
first gated layout (lanes and SRAM read registers gated, the register file
not yet).

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix
     - test or run
   * - Idle power rose to 20.2% of full load, against 15%. Gating the lanes
       cut the full load from about 100.7 to 55.6 mW, while the idle floor,
       the free clock with the register file's 848 registers (4.95 mW) and
       the trunk buffers (4.07 mW), stayed at 11.25 mW.
     - serious
     - The register file, the SPI slave and the frame unit are gated too,
       the pedestal and threshold registers one gate each, so that the
       configuration no longer clocks while it holds.
     - own idle-power check on the routed layout, against 15% and against
       release 1.0's 11.4%
   * - The gates of the register file, SPI and frame unit were promised but
       not specified, and the baseline and the count left were not given.
     - minor
     - Register clock gates lists every group with its enable, Sizes and
       margins gives holdmux-1 and the count left, and the RTL freeze names
       the change and its reason.
     - ``make hold-mux`` in CI, at most 1,963
   * - The divided clock's margin was said to follow from having no gate on
       its path. The clock tree stage delays the divider to the earliest
       ``clk`` register, so ``clk_div2`` follows the whole ``clk`` tree
       (3.177 ns on the first gated layout, 3.113 ns in release 1.0).
     - minor
     - The specification gives the budget: the divider's arrival plus about
       1.06 ns, so the divider must arrive by 2.44 ns.
     - own clock check, every mode and corner
   * - Skew and insertion grew more than the text said: the latest ``clk``
       register 0.3 ns later, and ``clk`` skew 0.59 ns in func and 0.61 ns in
       shift, against 0.37 ns in release 1.0.
     - minor
     - The text states the figures to expect, within the 0.7 ns limit.
     - own clock check and the sign-off clocks check
   * - The list of enables that go further than a register decode was short:
       the taking of a request, the sample-time gate (whose frame bit comes
       from the receiver FIFO) and the divider row were missing or wrong.
     - minor
     - Every such enable is listed. The FIFO word's crossing bound covers the
       path to the gate, and the sign-off crossings check passed on it.
     - slack at every GATE pin in every mode at both corners: at least
       1.02 ns setup and 0.27 ns hold on the first gated layout; sign-off
       slack and crossings checks
   * - A gated register behind a gate that stays closed during reset never
       took its reset value in a simulation that starts with the reset low,
       since no reset edge occurs. With the register file gated, eleven bench
       runs failed on pedestal, threshold and CFD words that came up as 0.
     - serious
     - Every register gate is open while the core reset is low, besides in
       scan shift (``gate_open``). The release is synchronous and timed.
     - every bench run, sign-off gatesim from random and all-ones starts,
       own four-state check
   * - The scan chains had not been flushed with the gates. Their lockup
       latches grew from 22 to 244 on the first gated layout, since a chain
       crosses to another clock branch at every gate.
     - note
     - None beyond the run.
     - own scan-shift check on the routed layout
   * - ``scan_en`` was said to have no effect while ``test_mode`` is low,
       but every scan flop's select already takes the pad in release 1.0.
     - note
     - The interface notes say that ``scan_en`` must be low in functional
       use. The register gates take it only with ``test_mode``.
     - none; a statement of use
   * - The equivalence check holds ``scan_en`` and ``test_mode`` at 0, so the
       gates' test input is covered only by the bench's test-mode run and the
       scan-shift check.
     - note
     - None. The gates are compared as the kit's cells, which both sides
       hold.
     - ``make equiv``, the sign-off equiv and rtl checks
   * - Setup slack fell to +0.17 ns at the ECO stage, on the frame CRC path,
       which no gate touches.
     - note
     - None beyond recording it.
     - sign-off slack check

Review of the spare cells and the lane drop bits
------------------------------------------------

The specification's Spare cells and Lane drop bits, with the interface
description's Lane drop bits, were reviewed against the requirements by a
reviewer who had no part in them and who read only those texts, before the
scripts and patches were written. It worked the gate mapping through all 16
combinations of run start, header write, drop and flag, the header stall and
the unused state code, and found them right. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix
     - test or run
   * - The flags are outside the chains but clocked in shift, and their next
       value takes the scanned ``drop`` registers, so a scan capture in the
       header state would see flag bits that no scan load set, where the base
       sees 0.
     - serious
     - The flags clear while the register gates are open (``gate_open``,
       scan shift or reset). One spare OR gate more; no change in
       functional use.
     - equivalence of the ECO netlist with the patched RTL; own scan-shift
       check on the ECO layout
   * - The spacing was given as straight-line distance. In wire, the nearest
       group can be 229 um away, not 162, and the fifth-nearest 450 um.
     - minor
     - Figures restated in wire length; the spare buffer serves the long
       case.
     - spare report of the base placement
   * - The header-bit paths gain a gate and the wire to its group on the
       CRC path, with no budget given.
     - minor
     - The ECO's timing reports list those paths; setup and hold are met in
       every mode at both corners before the level is signed off.
     - sign-off slack check of ``roc_eco1``
   * - No test was named for the cycle rule's edge cases (a drop in the
       run-start cycle and the next, in the cycle before and of a header
       write, in a header stall, between empty frames, a restart, all lanes).
     - minor
     - A unit bench of the patched assembler checks each of them in the
       exact cycle, and the patched chip bench checks the rule at the pins.
     - ``make eco1-unit``; sign-off bench of ``roc_eco1``
   * - The plan did not describe the ECO's sign-off configuration, frozen
       table, script, layer claim or antenna handling.
     - minor
     - Stated in the specification's Lane drop bits (Stage, Layers).
     - sign-off frozen check of ``roc_eco1``
   * - The group area was 351.8 um2; it is 352.0 um2, 15,488 um2 in all.
     - note
     - Corrected.
     - spare report of the base placement
   * - The scan coverage statement left out the gates of ``H`` and the
       header NAND faults that need a flag at 1.
     - note
     - Restated: the flops, 18 gates and 12 header NAND faults are tested
       by functional patterns only.
     - none; a statement of coverage
   * - The cycle of the run start, the priority of its clear over a header
       write, "the next header" across runs, the meaning of a drop once the
       counts saturate, and a letter ``S`` used twice were left open.
     - note
     - All stated in the texts; the run-start term is named ``R``.
     - ``make eco1-unit``

Review of the speed grades and the synthesis by unit
----------------------------------------------------

The specification's Speed grades and Synthesis by unit were reviewed against
the requirements by a reviewer who had no part in them and who read only the
requirements and the specification, before the scripts were written. It
recomputed the periods, the SRAM read budget, the input bound, the SPI
timing, the frame lengths and slots, the throughput gain, the lane load, the
reset length in cycles, the FIFO fill, the Gray pointer skew and the BIST
cycle count, and found them right. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix
     - test or run
   * - The alignment window of ``c0 - 6`` to ``c0 + 6`` cycles was derived
       at 135 MHz from frame bits within 40 ns (5.4 cycles). At 150 MHz
       40 ns is 6.0 cycles, and with the ADC input delay range (4 ns), the
       pointer crossing bound (6.0 ns) and a synchronizer that resolves a
       cycle late, two lanes read their frame bits up to 9 cycles apart, so a
       lane can miss the window. By the same terms 40 ns is not safe at
       135 MHz either.
     - serious
     - The card keeps the frame bits within ``5T - 10`` ns: 27 ns at
       135 MHz and 23 ns at 150 MHz (specification, Readout sequence;
       integration notes, ADC inputs). No RTL change. Past the limit a lane
       can also align one frame off without a timeout, which the documents
       now say.
     - ``make unit``: the alignment test at 23 ns and 6.667 ns, and at 27 ns
       and 7.407 ns, with the crossing bound and a late synchronizer on the
       latest lane, 20 restarts a seed; the largest passing skew was 23.3
       and 27.0 ns, and 23.5 and 27.3 ns failed. ``make unit-negative``:
       45 ns at 6.667 ns reports a timed-out lane.
   * - The change level was planned on the 1.1 base, whose scripts the new
       synthesis replaces, so the stage's query of one header gate a bit
       and the unit comparison would refer to a base that is not built.
     - serious
     - The change is carried onto the release 1.3 base with the released
       patches; the stage's queries find one or two header gates a bit, and
       the unit comparison is of the 1.3 base and the patched RTL
       (specification, Lane drop bits).
     - eco1-4; ``make eco1-unit-compare``; sign-off equiv check of
       ``roc_eco1``
   * - The change's gates lengthen the header paths into the CRC, which
       miss by 0.22 ns at 6.667 ns on release 1.2's layout, so the change
       level might not serve the 150 MHz grade.
     - moderate
     - The level is signed off at both grades (``roc_eco1_150``). On the new
       base the first placement of the run start's gates cost 0.38 ns on a
       readout net and was moved to the running register.
     - eco1-4: setup +0.213 ns at 6.667 ns; sign-off of ``roc_eco1_150``
   * - The CRC miss runs from a lane into the frame assembler, across a unit
       border that synthesis by unit does not optimise, so "closed by
       synthesis at 6.667 ns" rested on no run.
     - moderate
     - The layout's repair works on the flat netlist across the borders. The
       first layout of the new base closed every ``clk`` path.
     - grade-2: worst ``clk`` endpoint +0.28 ns, then +0.21 ns
   * - The output-port budget left out the setup uncertainty and the OCV of
       the two pads, which leave about 0.54 ns, not 1.17 ns.
     - minor
     - Restated. The budget is spent by the register, the scan output mux
       and the tree behind the divided clock's mux, of which a buffer stage
       and a gate were taken out.
     - grade-2: ``out_data`` from -0.037 to +0.213 ns
   * - The input bound allowed 0.2 ns for the first stage's setup, but a scan
       flop's setup is 0.34 ns.
     - minor
     - The timer takes the stage's setup off the bound itself, so the
       0.2 ns is for its clock arrival alone; the text says so.
     - sign-off slack check: ``rst_n`` +0.47 ns against 6.2 ns (grade-2)
   * - The grade defaults to 135 MHz while the layout is closed at 150 MHz,
       so CI could place a netlist that is not released.
     - minor
     - Synthesis and every layout stage always name the 150 MHz grade
       (``BUILD_GRADE``); only sign-off and the reports take either.
     - ``make check``: placement and its equivalence at the build grade
   * - The figures of the SRAM clock to data out (5.31 and 5.32 ns) and of
       the 135 MHz read budget (1.28 and 1.29 ns) differed between sections,
       and "every other endpoint at least 0.4 ns" left out the clock gate
       enables at +0.13 ns.
     - minor
     - Both figures stated with their source; the enables named.
     - grade-1

Review of the long-window derivative
------------------------------------

The specification's Long-window derivative and the interface description's
section of the same name were reviewed before the derivative's RTL and
layout by a reviewer who had no part in them and who read only the
specification, the interface description and the kit's views of the
memories and cells. It recomputed the macro sizes, the vertical budget, the
straps over the templates, the template addressing (lane 2, word 300, high
half at 0x1A59), the fit's sum width, the store depth at both grades, the fit
capacity, the latency, the BIST operation count and the read budgets at both
grades, and found them right. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix
     - test or run
   * - The 512x32's clock to data out at the slow corner, 6.40 ns at the read
       register's load and 6.72 ns with 5% OCV, is longer than the 6.667 ns
       period, and neither the Liberty nor the datasheet gives a minimum
       cycle time, so no timing check shows that the macro can start a read
       before the last one has settled. The early clock moves the capture,
       not the macro's cycle.
     - serious
     - None in the design: the kit's datasheet describes a one-cycle access
       with 6.45 ns clock to data out at the slow corner, below the period,
       and the Liberty's minimum pulse width is checked. The specification
       lists the macro's cycle at 6.667 ns as an assumption of the 150 MHz
       grade that rests on the datasheet. Two 256x32 macros a lane, each
       read every other cycle, would need a two-cycle path, which the
       derivative rules out.
     - sram-cycle-1: back-to-back reads of the kit's schematic netlist of
       the macro at the slow corner at 6.667 and 7.407 ns, every word right
       and A_DOUT steady from 0.75 to 1.6 ns after the next edge; sign-off
       timing of ``roc_w12_150``
   * - A lead window of 0.9 to 2.0 ns breaks the setup of the paths into the
       template's pins: with the base's +1.45 ns and 0.1 ns of OCV on the
       unshared clock path, a lead of 1.45 ns leaves -0.1 ns and 2.0 ns
       leaves -0.65 ns on a pin without a removable delay cell. A register
       that drives the macro early in the tree also keeps less of the hold
       gain, so removing every delay cell is not safe.
     - moderate
     - The window is derived from both sides, 0.75 ns from the read and
       about 1.3 ns from the input paths less OCV; the tree aims at 0.8 to
       1.6 ns and the timing of every mode at every corner decides. Hold
       repair stays on at the template pins.
     - clock check of ``roc_w12`` (lead per lane); sign-off timing of both
       levels in func and bist at both corners
   * - The skew target of 0.7 ns over every register and macro clock pin
       fails with the lead in it (about 1.2 + 0.6 ns), while the text said
       that the base's targets hold. If the divider of ``clk_div2`` is
       aligned to the earliest ``clk`` sink, a template macro pulls it and
       every ``clk_div2`` register about 1.2 ns early.
     - moderate
     - The specification states the amended target for the derivative: skew
       over every sink but the four template clock pins, the lead in its
       window, the whole spread reported. The divider is aligned to the
       earliest ``clk`` register only.
     - clock check of ``roc_w12`` at every corner and mode; ``clk_div2``
       insertion at most 3.5 ns
   * - Utilization was given as 66%. The window store's 2,880 more scan
       flip-flops alone take 183,000 um2, which gives about 68% with the
       taller templates, and the store's read multiplexer and the tree come
       on top. Lanes B and D lose 39% of the band between their templates
       and the frame buffers.
     - moderate
     - Recomputed from the trial synthesis and the layout: 67.4% placed and
       70.0% routed. The base's target of 70% is a standard-cell density of
       62.2% over the core less the macros; the derivative is held to the
       same density over its own core less macros, 71.4% of the core. No
       overflow at global route, and lane B's and D's bands route without
       markers.
     - synth-w12-1, w12-place-1, w12-route-1; the own utilization check
   * - The planned size was missing, and 35,000 cells cannot hold when the
       base alone has 47,988.
     - moderate
     - Cells of the derivative gives the trial synthesis by unit, 54,923
       cells (56,129 with buffers), as the corrected planned size.
     - synth-w12-1
   * - The fit's limit was given as pulses shorter than 7.1 samples. By the
       candidate rule a channel's windows close at least ``W - P`` = 10
       sample times apart, so the fit can never fall behind in functional
       use.
     - minor
     - The paragraph now gives that bound: at most 71% of the fit at
       135 MHz, 64% at 150 MHz; only test mode asks for more.
     - the bench's burst case; the test-mode run
   * - The store derivation took samples at least 13 cycles apart, but a
       late synchronizer gives 12. The depth symbol ``D`` was also the CFD's
       delay.
     - minor
     - Restated over seven samples, at least 93 cycles, against the 86 of
       the eighth fit's first read; the depth is written out.
     - the bench's burst case
   * - The BIST duration of 10,260 cycles assumed 20 cycles at the ends; the
       base's figure suggests more.
     - minor
     - Both documents give 10,250 cycles from the controller's start, as
       the RTL has it; the bench counts 10,240 by the base's count of
       5,120.
     - ``FIGURE bist_cycles`` of the derivative's bench; the gate-level
       BIST run
   * - "Spare groups on the base's grid" could be read as the base's row
       positions or as a grid found anew in the narrower band, which leaves
       up to 283 um of wire from a point above a hit buffer's halo to its
       nearest group.
     - minor
     - The groups are found from the macros by the same script, and the
       placement's report lists each group's place.
     - the derivative's spare report

Open weaknesses
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - reason for no fix
     - test or run
   * - More than about six windows of one lane closing within 50 cycles make
       the last wait so long that its first sample has left the W + 3 store.
     - minor
     - Such a window is dropped and counted. A deeper store costs 320
       flip-flops per sample of depth, and the occupancy of the chip makes the
       case rare. At the ADC rate a lane closes at most eight windows in four
       sample times, and the model's fit order drops none at W = 6 in any
       bench run. In test mode a receiver passes a word in every core cycle,
       and the case arises.
     - ``testmode``, second run: eight windows of lane A, and then of lane
       C, close within about ten cycles. The last of each is dropped, and
       the trailer and DROPPED count exactly the two that the model's fit
       order drops.
   * - Three drawn mutants survive the bench: the reset bypass of receiver
       B's write side held off, the first stage of receiver A's write pointer
       synchronizer without reset, and the template read data loaded in the
       wrong cycle.
     - minor
     - None of them changes what is seen at the pins or in the registers.
       The held-off bypass delays the release of receiver B's write side in
       test mode by two cycles. The FIFO it fills is emptied by the warm-up,
       so only the scan chains could show it. The unreset stage samples the
       write pointer, which the same reset holds at 0, in every cycle of the
       reset, and the core clock must run during a reset. The template read
       register already holds the word a cycle before it is taken.
     - sign-off mutants check: 28 of 30 and 19 of 20 caught, against 26 and
       19 before the sweep of ``phases`` and the receiver C run of
       ``stopclk``
   * - Release 1.1: a drawn mutant of the new RTL survives the locked bench.
       Mutant 109 of signoff-7 holds ``s_update`` at 1 as the condition of
       the update branch in the logic of lane D's CFD ``lobe`` register, so
       the register also takes that branch on a word that is not an update
       sample. Such a word reaches a channel whose candidate is still open
       only in the warm-up of a new run, after a run that stopped with the
       channel open; there ``lobe`` can be cleared early. Until the clear at
       the end of the warm-up closes the candidate, ``lobe`` then enters only
       the lane's watermark lead, and a new candidate sets it again at its
       crossing before it is read for a hit. No bench run shows a change at
       the pins; whether one is possible was reasoned from the RTL, not
       proved.
     - minor
     - None in the design, as for release 1.0's survivors. The bench and
       its cases are locked for release 1.1; the row stands in
       signoff/pending. A scan unload after a run restarted with a channel
       open, compared with the RTL's register state, would see the mutant.
     - sign-off mutants check in signoff-7: 28 of 30 and 19 of 20 caught;
       the other two survivors are release 1.0's (receiver B's reset bypass,
       receiver A's write-pointer synchronizer)
   * - Release 1.2: the sign-off equiv check of the change level left 79
       registers undecided, the fit multiplier products of lanes A, C and D,
       because flat synthesis of the patched RTL drew the lanes'
       multipliers anew. Closed in release 1.3: with the units built apart
       the lanes keep their cells and the check passes.
     - closed
     - Synthesis by unit (specification).
     - eco1-4: sign-off equiv check of ``roc_eco1``, 6 of 6 items
   * - Release 1.3: a lane whose frame bit lies past the card's skew limit
       can align one frame off and stay in the sort, with no timeout
       reported.
     - minor
     - No RTL change for the grade. The card's limit is stated for each
       grade, and a wrong alignment shows as sample times one frame apart
       between lanes.
     - alignment unit test, sweeps past the limit
   * - Release 1.4: that the 512x32 template macro cycles at 6.667 ns at the
       slow corner rests on the kit's datasheet (a one-cycle access, 6.45 ns
       clock to data out) and not on a check, since the kit gives no
       minimum cycle time. A transistor-level run of back-to-back reads on
       the kit's schematic netlist (run sram-cycle-1) passed at both periods,
       but without wire parasitics, and its clock to data out is 4.9 to
       5.1 ns against the Liberty's 6.4 ns.
     - moderate
     - The 135 MHz grade does not depend on it (7.407 ns against 6.77 ns
       with OCV). The 150 MHz grade of the derivative carries the
       assumption, and the integration notes say so.
     - sram-cycle-1 (``make sram-cycle``, about an hour a period, outside
       CI); sign-off timing judges the macro's pins only
   * - Release 1.4: the derivative's bench leaves four drawn mutants alive
       (28 of 30 and 18 of 20 caught): receiver B's reset bypass and
       receiver A's write-pointer synchronizer, as at the base, lane D's CFD
       lobe register, as in the pending row, and a new one, lane B's
       infinite key without its ``in_sort`` term. No state was found in
       which that key shows at the pins: a lane in the sort that is idle and
       empty cannot later write a hit earlier than one that the other lanes
       can already send. This was reasoned from the RTL, not proved.
     - minor
     - None in the design. A unit test on the lane's key output would see
       the last one.
     - sign-off mutants check of ``roc_w12``
   * - Release 1.4: the derivative's sample count of 4 bits is needed only
       when a request waits for 8 or more samples of its channel, which
       happens in test mode. No case brings such a window to the head of the
       queue, so a 3-bit count would show only through wrong charges of the
       fit-queue run's hits.
     - minor
     - None yet; a test-mode case with nine windows of one lane would
       reach it.
     - ``testmode`` run of the derivative's bench
   * - Release 1.4: in a two-state simulation from a random start, a
       reset synchronizer whose output starts low gives its registers no
       reset edge, and registers behind a clock gate that is closed in reset
       (the lane and receiver read sides) keep their random state, where
       silicon's level reset clears them. The derivative's bench at
       6.667 ns then puts lane D a frame off on the synthesized netlist from
       seed 1, and on the RTL from seed 15 of 24, and leaves lane A out of
       the first frame from RTL seed 18. Seeds 7, 19, 21 and 24 of 24 also
       find the output port not idle in reset, on the base's RTL as on the
       derivative's, since the output registers' divided clock does not run
       in reset. With every clock gate forced open in reset, RTL seeds 15 and
       18 pass. The base's RTL put no lane a frame off in the same 24 seeds.
     - minor
     - None in the design: silicon's reset is a level and clears these
       registers. The derivative's own idle-power run starts from all ones,
       from which every synchronizer falls at the first edge; its bench
       passes there on RTL and on the synthesized netlist at 6.667 ns. The
       sign-off gatesim check runs its own random starts (seeds 1 to 3 and
       all ones, on both netlists), and passed them for ``roc_w12`` in
       signoff-14 and for the workload of ``roc_w12_150``.
     - seeds 1 to 24 of the workload run on the derivative's and the base's
       RTL, and seeds 1 to 6 and all ones on the derivative's synthesized
       netlist, at 6.667 ns, with Verilator's random initial values
   * - The derivative's clock tree misses two targets with the OCV: clk_div2
       reaches its output registers 3.74 ns after the pad, and in shift the
       lockup latches behind the receivers lead lane D's latest register by
       0.75 ns of skew. The divider must lead the latest clk register by
       about 0.75 ns for the insertion, which alone takes the skew past
       0.7 ns, and the receivers' lockup latches stand on leaves of their own
       ahead of the registers that their delay cells are aimed at.
     - moderate
     - No fix in this release. A lead of 0.45 ns keeps the divider within
       the skew limit, and 0.25 ns of lead for the receivers gave the least
       shift skew of the leads tried (0.30 ns gave 0.80 ns). Both misses
       stand in the pending list.
     - own clock check of ``roc_w12`` and ``roc_w12_150``
   * - The frame unit's new unit tests model what they do not drive.
       ``frame_close`` takes the ring as one free entry every 8 or 9 cycles,
       not the frame buffers with their write and read conflicts, and under
       the full ring every close found a hit of the frame held, so the case
       of a trailer in the first slot is met only with the ring free.
       ``frame_gap`` runs with quiet ADCs and no hits, so the 4m rule inside
       a frame is hardly reached, and it reads internal signals of
       ``roc_core`` by name. The port's branch for a record cut by run start
       or the end of BIST is reached by no test; it needs a run start or a
       BIST end while the port sends, which the drain rules out.
     - minor
     - The chip bench's saturating runs cover the frame buffers and the 4m
       rule with hits, and the port's cut-record branch keeps the behaviour
       of the released port.
     - ``frame_close`` and ``frame_gap``; sign-off bench
   * - Release 1.2: the four lane drop flags are outside the scan chains.
     - minor
     - They hold 0 through every scan load, so no scan pattern sees an
       unknown from them. Their faults, those of the 18 gates of their next
       values and header state, and 12 faults of the header NAND gates are
       covered by the functional patterns only (specification, Lane drop
       bits).
     - own scan-shift check on both layouts; sign-off bench of ``roc_eco1``
