Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it and recomputing its budgets. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. A covering test named here exists in the repository. Where it does not
pass yet, or is not written yet, the row says so and the known-issues list in
the README carries it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A textured object crossing a static background and the same sequence
       played backwards give identical SSDs pixel for pixel, while every
       covered pixel becomes uncovered. SSDs alone can be right on at most half
       of the band pixels.
     - serious
     - The SSDs give the magnitude, and the sign comes from the divergence of
       the block vector field (converging covered, diverging uncovered).
     - model unit test of time reversal; classification figures per type and
       on reversed sequences (runs/model-figures)
   * - R2
     - Object 200 on background 40 with an edge threshold of 50. The guide is
       above the threshold over the whole band, so neutralizing edge samples
       turns the vote off along every band.
     - serious
     - Above the threshold only samples whose guide luma lies within the
       threshold of the centre's take part, and the centre always takes part.
     - model unit test of the high-contrast edge; RTL against the model is
       open until the vote is built
   * - R3
     - A 4-pixel band at +5 and an isolated +5 pixel both give (centre,
       erosion, dilation) = (+5, 0, +5), so one erosion and one dilation cannot
       keep the band and remove the pixel.
     - serious
     - The vote is an opening (erosion then dilation) of each sign's
       magnitude.
     - model unit test of band against noise
   * - R4
     - A one-line display FIFO. A 240-word burst of another mask client
       holds the bus for about 1.85 us against 1.886 us of horizontal
       blanking, and the display's own activate and CAS latency push its
       first word past the line start.
     - serious
     - Two-line display FIFO in one EBR, refilled whenever a line is free.
     - top-level test ``display_sweep`` with the underflow counter; the
       arithmetic in doc/sdram.rst
   * - R5
     - SDRAM clock in phase with its commands. A command misses setup at its
       own edge and the previous one misses hold.
     - serious
     - The SDRAM clock pin is driven from a phase-shifted PLL output while
       every I/O register runs on the memory clock, with both budgets written
       out and assumed figures marked.
     - doc/sdram.rst budget; setup and hold checks in the SDRAM model with
       board delays
   * - R6
     - Fixed 1080p display timing costs a 1,237,500-clock frame per observed
       mask, about 270 M cycles per CI run.
     - serious
     - Display timing in registers with 1080p60 reset values, short frames in
       CI, one serial-level test only.
     - recorded CI run time in the README
   * - R7
     - The loss detector inside the receive reset stops its own activity
       toggle after a CRC burst, and relock never comes.
     - serious
     - ``link_monitor`` is in the core domain, holds the receive reset for
       4096 core clocks, and releases it once the receive PLL is locked.
     - top-level test ``crc_burst_then_clean``
   * - R8
     - Stale or damaged buffers return after a loss, and a warp uses a mask
       computed from damaged luma.
     - serious
     - Frame numbers and valid flags on buffers, loss invalidates every
       complete buffer, readers accept only a valid frame n-1, masks using a
       damaged frame are all-clear and invalid, and the display sends
       all-clear on an invalid buffer or a stale mask.
     - Murphi model (``make model``); top-level tests ``clock_stop``,
       ``single_bit_errors``
   * - R9
     - A reset on one side of a crossing FIFO leaves the other side comparing
       a cleared pointer with a stale one, and every later row is shifted.
     - serious
     - Unit reset of every FIFO through a request and acknowledge, both sides
       not ready until both acknowledge, frame and row flags on every stream,
       whole-row release of write bursts.
     - unit tests of ``async_fifo``; top-level test ``domain_resets``
   * - R10
     - A stopped input clock with a free-running receive PLL, a one-bit frame
       slip with the PLL locked, and one bad line per frame all escape the
       lock and burst rules.
     - serious
     - Loss on no CRC-checked line within two line times, a missing CRC
       counts as bad, and two damaged frames in a row start a new search.
     - top-level tests ``clock_stop``, ``frame_slip``,
       ``bad_line_per_frame``
   * - R11
     - A 49-bit shape written in mid-frame lands across hundreds of columns at
       a position set by clock drift, and a height change in mid-frame means
       the frame never ends.
     - serious
     - Shadow registers copied at the frame start after ``APPLY``, and frame
       size changes only through a relock.
     - unit test of ``spi_regs``; top-level test ``spi_mid_frame``
   * - R12
     - A memory-domain reset frees every buffer under its readers and leaves
       the SDRAM in a full-page write with the masks low.
     - serious
     - A memory reset is a loss for every domain, SDRAM outputs reset to NOP
       with DQM high, and the first command is PRECHARGE ALL followed by
       initialization.
     - top-level test ``mem_reset_mid_burst``; Murphi model
   * - R13
     - The vote needs at least 17 guide-luma EBRs before its second stage,
       more than budgeted.
     - moderate
     - Budget restated at about 24 EBRs for the vote and about 164 in all.
     - utilization of the full image (open until the vote is built)
   * - R14
     - A gray-coded bus bounded only by the destination period can present a
       code that is none of the last three pointers.
     - moderate
     - Each crossing is bounded by the shorter of the two periods, with bit
       skew below the source period.
     - ``scripts/check_crossings.py`` on the routed report
   * - R15
     - A mask completes within two frames of relock in memory, but the
       display picks it up up to one display frame later.
     - moderate
     - The specification states both figures (doc/spec.rst, Recovery).
     - top-level test ``crc_burst_then_clean`` measures both
   * - R16
     - The plan claimed two PLLs for the core clock.
     - minor
     - One PLL makes 90 MHz, and the second is only for 133.333 MHz.
     - doc/clocks.rst
   * - R17
     - The bottom package edge holds only the configuration bank.
     - minor
     - The mask memory uses banks 6 and 3 on the side edges.
     - ``scripts/check_pins.py``; doc/pins.rst
   * - R18
     - The next frame's warp needs the mask by the next frame start, 45 lines
       after the last line, not 64.
     - minor
     - The warp opens only frame n-1, and test frames keep 24 blanking lines.
     - ``MASK_LATENCY`` in the top-level tests and the full-length run
   * - R19
     - Out-of-context timing runs the clock on fabric routing.
     - minor
     - Treated as a screen with a third of margin, not a prediction.
     - runs/ooc-ssd-path

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Object at +60 and background at -60 give a 60-pixel band at the
       midpoint, beyond a divergence reach of 4 blocks.
     - serious
     - Reach of 8 blocks across and 4 block rows up and down, vectors sent
       three block rows ahead.
     - divergence tests in ``tests/test_model_steps.py`` and the
       opposing-motion sequence in the figures (runs/model-figures); the
       evidence path unit test compares the RTL divergence with the model
   * - S2
     - With the usual converter convention the backward vector is about -F,
       so a lane that fetches at minus and plus half of it compares content
       32 pixels apart and the divergence of that field has the wrong sign.
     - serious
     - The backward vector is defined as pointing from the current frame to
       the previous one and is negated on reception (``BWD_NEGATE``).
     - vector reception tests in ``tests/test_model_steps.py``; the
       ``ssd_path`` unit test with ``bwd_negate`` both ways
   * - S3
     - A lane 3 bits behind another settles a whole word late in three of
       the seven starting phases of the divided clock.
     - serious
     - A word delay of 0 to 3 words per lane, set from the line start
       marker.
     - ``tests/unit/link_rx`` serial cases at all seven divided-clock
       phases with skews of 2.4, 5.2 and 9.7 bits
   * - S4
     - Reads captured on a phase-shifted clock and passed to the memory clock
       can pass a 7.5 ns crossing bound while failing in silicon, and an ECP5
       I/O cell cannot clock its input and output registers differently.
     - serious
     - Every DQ register on the memory clock, the SDRAM clock pin shifted
       instead, programmable read latency.
     - doc/sdram.rst budget; the memory unit bench and the top-level bench
       run the SDRAM model behind 4.5 ns of clock-to-out and trace, with its
       setup and hold checks
   * - S5
     - A memory-domain reset that falls between two clock edges moved CS_n
       and DQM at the SDRAM inside its setup window, because the I/O
       registers had asynchronous set and reset.
     - moderate
     - Synchronous set and reset on every SDRAM I/O register and the data
       enable.
     - top-level test ``mem_reset_mid_burst``; memory unit bench
   * - S6
     - A loss in mid-line left the cut luma row in the luma write FIFO. The
       memory writers count rows by FIFO level, so every row stored after
       relock was shifted by the cut row's words, and refined masks after a
       clock stop or a receive reset differed from the model in about a
       tenth of their pixels.
     - critical
     - Both write FIFOs are held in a unit reset for the whole loss hold,
       and the core drops a packed word at the loss.
     - every loss test of the top-level bench compares the three masks
       after relock with the model; memory unit bench, planted fault
       ``cut_row_kept``
   * - S7
     - The write FIFO's pop ran through the sequencer and the row writer
       back into the FIFO's output queue in one memory clock, across the
       die, and every async FIFO, reader and copy of the memory reset
       gated its handshake with one reset register, which Yosys merged
       across the die. The full image reached 89 to 123 MHz against
       133.35 MHz.
     - major
     - A four-word stage in each row writer with a registered accept, local
       reset registers that the reset sets at once, three kept copies of
       the memory reset, and a synthesis check that the local registers
       stay apart.
     - runs/image, runs 6 to 8; ``flow/check_local_resets.py``
