Verification plan
=================

The top-level testbench checks the refiner from its ports only, against the
specification (Occlusion mask refiner specification), the register map
(Ports, registers and unit interfaces) and the notes that fill in what those
leave open (Display output and registers, SDRAM channels, Pixel model). It
looks inside the design only to force or watch a domain reset, and to read
the core's frame number after a relock, as noted
below.

Testbenches
-----------

We run the design at two levels.

* ``tests/top/tb_core.sv`` drives ``brachiopod_core``, which has every clock
  and PLL lock as an input. The link is driven as words, so a test can stop
  the input clock, drift the display clock, or drop one PLL lock while the
  others hold. Eleven of the twelve tests run here.
* ``tests/top/tb_top.sv`` drives ``brachiopod_top`` with bit streams from the
  transmitter model and the ECP5 primitive models, and decodes the serial
  output link back into words. Only ``serial_skew`` runs here, because a bit
  level run costs several times a word level one.

Both benches share the same pieces.

.. list-table::
   :header-rows: 1

   * - Piece
     - File
     - Job
   * - transmitter
     - ``sim/link_tx_model.sv``
     - link words or bit streams in the format of the specification (Input
       link), with lane skew and a clock stop
   * - receive PHY stand-in
     - ``sim/rx_phy_word_model.sv``
     - core level only: lane delay in bits and words, ALIGNWD and DELAYF as
       the primitive models document them, a periodic eye
   * - SDRAM models
     - ``sim/sdram_model.sv``
     - both memories, command legality, timing, and setup and hold at the
       clock pin
   * - SDRAM watchers
     - ``tests/top/sdram_watch.sv``
     - row bursts, mask completions, written data, the command order after a
       reset
   * - SPI master
     - ``sim/spi_master.sv``
     - mode 0 at 10 MHz, reads, writes and transactions cut short
   * - output link monitor
     - ``sim/out_link_monitor.sv``
     - DE, HS and VS against the display registers in every clock, TAG and
       REFINED constant over a frame, mask pixels against all-clear or an
       expected mask, TAG order, repeats and skips
   * - expected masks
     - ``tests/top/expected_masks.py``
     - the pixel model run on the transmitter's frames from a relock frame
       on, with damaged frames and register changes

Receive PHY stand-in
~~~~~~~~~~~~~~~~~~~~

The word model keeps the last 256 bits of each lane. Lane ``k`` is late by
``7 w + b`` bits (``w`` 0 to 3 words, ``b`` 0 to 6 bits), and its word boundary
moves as the IDDR71B model moves it: two bits later per ALIGNWD rising edge,
and seven bits back when a step passes the newest position. The sample point
sits ``phase`` picoseconds into the bit at tap 0 and moves 25 ps per DELAYF
tap, so that 77 taps cross one bit. Within 150 ps of a bit edge (the set-up
and hold window of the IDDR71B model) every sampled bit takes one of its two
neighbours at random. The eye search therefore sees the same periodic eye
that the serial path shows, including a good run that starts at tap 0 and
the bit slip that follows it. Setting ``frozen`` holds every lane at its last
bit, which is what a running receive clock sees when the converter stops.

Output link monitor
~~~~~~~~~~~~~~~~~~~

The monitor syncs on the first DE after a whole blank line and then
predicts ``hcount`` and ``vcount``. A DE, HS or VS bit that differs from the
display registers is an error, and the monitor syncs again. TAG and REFINED
sent at a frame start describe the active lines just sent (Display output
and registers, Output word), so a frame is judged and logged at the next
frame start. The log keeps, for every display frame, the time of the frame
start that claimed its buffer, TAG, REFINED and the mask mismatches.

Every core-level test runs the monitor in its model mode. A frame sent with
REFINED 0 must be all-clear, or match the expected mask of its TAG up to a
cut at the start of a mask word and be all-clear from there to its end, as
a frame that underflowed is (Display output, Underflow). The monitor takes
the earliest cut that fits, logs its line and pixel, and counts such frames
apart. A frame with a cut whose TAG has no loaded mask is logged as not
compared. A refined frame is compared pixel for pixel with
the model's mask of the frame that its TAG names, where the test has loaded
one, and a TAG whose mask the model calls invalid must not come refined. TAG
steps are judged only between two refined frames in a row, because modulo 4
a run of unrefined frames hides how far the frame number moved.

Expected masks
~~~~~~~~~~~~~~

The word-level transmitter sends a fixed pattern: luma is a function of
frame, row and column, and the records of frame ``n`` are a function of
``n``, block row and block column (both in ``sim/link_tx_model.sv``).
``expected_masks.py`` builds the same frames in Python and runs
``refine_pair`` of the pixel model over them. The chain starts at the relock
frame A, whose mask is invalid, so B is refined with an all-clear prior.
Damaged frames and register changes from a given frame on are options. The
bench calls the script through ``$system`` once it knows A (and again after
each register change), because A depends on how long the alignment takes.

TAG is the core's frame number modulo 4, which need not equal the
transmitter's. The bench learns the offset from a refined display frame and
the newest mask completed on the SDRAM bus before its claim. It then loads
the mask of frame ``f`` into the monitor under TAG ``f + offset`` as soon as
frame ``f - 1`` starts, which is at least two display frames after frame
``f - 4`` (the last one with that TAG) was shown.
A frame past the end of the chain leaves its TAG unchecked.

The frames lost during a loss move TAG against the link's frame number, and
the display shows B before the bench could learn the new offset from it. So
after every relock the bench restarts the chain at the new A and reads the
offset from the core's frame number during A (a hierarchical probe, as in
``full_frame``). It checks later that the display gives the same offset.

Short frames
------------

Every test runs 1920-pixel lines, so the data path has its full width, and
short frames so that CI stays near twenty minutes.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``WIDTH``, ``HEIGHT``
     - 1920, 16
   * - input ``H_TOTAL``, ``V_TOTAL``
     - 1100 link clocks, 48 lines (32 blanking)
   * - ``LINE_TIME``
     - 1334 core clocks (1100 link clocks at 74.25 MHz is 1333.3 at 90 MHz)
   * - ``MASK_TIMEOUT``
     - 112 lines (one frame plus 64)
   * - display
     - ``DISP_H_*`` at reset values, ``DISP_V_ACTIVE`` 16, ``DISP_V_TOTAL``
       48, ``DISP_V_SYNC_START`` 20, ``DISP_V_SYNC_END`` 25

One input line is 14.815 us and one frame 0.711 ms. We use 32 blanking lines
rather than the minimum of 24 because the mask of a frame completes some
lines after its last line (23 in the specification's estimate, 18 measured
here). With 24 the two-frame figure after relock would keep 1 to 6 lines of
margin in short frames, against 22 at 1080p60, and the warp of the next frame
would open its mask with as little to spare.

The bench draws every register and memory bit without a reset value at
random (``--x-initial unique`` and ``+verilator+rand+reset+2``, seed 7), so
a missing reset shows up. Explicit X assignments stay at a fixed value
(``--x-assign fast``): the SDRAM model drives DQ from a variable that holds
Z, which Verilator cannot float, and a random value there would corrupt the
write data on the shared net.

Power-up is the same in every core-level test. ``rst_n`` rises, the core and
memory locks rise, the ID register is read, the frame and display registers
are written, ``COMMAND.RELOCK`` is written, and only then do the receive and
display locks rise. The display therefore starts on the short timing, and the
first alignment already uses ``HEIGHT`` 16. The top-level bench cannot hold a
PLL lock, so it holds the display domain through the lock input of the core
instance (a hierarchical force) while it writes the registers.

Relock and return figures
~~~~~~~~~~~~~~~~~~~~~~~~~

Relock is the first ``ACT_FS`` after alignment (specification, Recovery).
The bench polls ``STATUS`` every 3 us after a loss, and when bit 2 (frame
seen since relock) first reads 1, frame A is the last ``ACT_FS`` sent before
that read. The mask watcher on the mask SDRAM records the end of every write
burst of row ``HEIGHT - 1``. The second such completion after relock is the
mask of frame B, and the first refined display frame whose claim follows
relock is the pick-up. Both figures are printed in input lines.

* Completion must be within two frames of relock (96 lines here).
* The pick-up must come after the completion and within one display frame
  of it.
* No display frame claimed between the loss and the completion may be
  refined.
* The masks of A to A + 3 are read back from the mask SDRAM model after each
  completion and must equal the model chain started at A (A all-clear), and
  so must the display frames that show B, A + 2 and A + 3. The masks up to
  A + 7 are compared in memory and on the output link for as long as the test
  runs.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 16 30 38 16

   * - Test
     - Drives
     - Asserts
     - Covers
   * - ``serial_skew``
     - bit streams through ``brachiopod_top`` with lane skews of 0.16, 1.3,
       2.65 and 7.95 bits
     - the link aligns, the decoded output link keeps display timing and
       sends every unrefined frame all-clear, every ``LANE_STATUS`` shows the
       lane aligned, and the word delays fall with the skew and span one or
       two words
     - Input link (word alignment and deskew)
   * - ``single_bit_errors``
     - one luma bit flipped in two frames, three frames apart
     - ``BAD_LINES`` 2, ``DAMAGED_FRAMES`` 2, ``LOSSES`` 0, no PHY reset, the
       link stays aligned, no display frame shows a mask that uses a damaged
       frame as refined, and the refined frames match the model run with the
       two frames damaged
     - R8
   * - ``crc_burst_then_clean``
     - four bad CRC words within 16 lines, then a clean link
     - ``LOSSES`` 1, the receive reset held at least 4096 core clocks, relock,
       both return figures, no refined frame between loss and return, the
       masks of A to A + 3 equal to the model in memory and on the output
       link, ``BAD_LINES`` at least 4, ``IRQ_STATUS`` loss and relock bits
     - R7, R15, requirement on lost clock or CRC burst
   * - ``clock_stop``
     - the input clock stopped mid-line for 6 lines with the receive lock
       held high, then the lanes held still for 6 lines with the clock
       running
     - a loss within two line times of the last CRC-checked line, then
       relock and return as in ``crc_burst_then_clean``, each time
     - R8, R10
   * - ``frame_slip``
     - every lane one bit later in mid-line, then lane 1 alone
     - one loss for each slip, relock and return
     - R10
   * - ``bad_line_per_frame``
     - one bad line in each of ten frames
     - a loss by the start of the third frame, at least two losses over the
       ten, no refined display frame from the first damaged mask until the
       errors stop, relock and return afterwards
     - R8, R10
   * - ``display_drift``
     - display clock 300 ppm fast, then 300 ppm slow, then display frames 6
       lines shorter and 8 lines longer than the input frame
     - every display frame refined, no display frame shows a mask older
       than one already shown, ``DISP_REPEATS`` equals the repeats seen,
       ``DISP_SKIPS`` equals the skips seen or one fewer, at least one repeat
       and one skip in the last two phases, no underflow
     - Frame buffers (repeats and skips)
   * - ``domain_resets``
     - a receive, display, memory and core reset in turn, each in
       mid-traffic
     - receive: one loss, relock and return. Display: timing restarts at the
       first blanking line (first DE after ``V_TOTAL - V_ACTIVE`` lines, plus
       at most 64 clocks), the first frame claims a refined mask, no loss, no
       underflow. Memory: one loss, PRECHARGE ALL first and initialization
       before any row, relock and return. Core: an ID read whose
       ``spi_cs_n`` falls in the first core cycle after the reset, registers
       back at their reset values, relock and return
     - R9, R12, Resets
   * - ``mem_reset_mid_burst``
     - memory lock dropped between clock edges 40 words into a mask row
     - every SDRAM pin sample during the reset is CS_n high with CKE and DQM
       high, the SDRAM models flag nothing, PRECHARGE ALL is the first
       command, two or more AUTO REFRESH and a LOAD MODE REGISTER precede the
       first row, one loss, relock and return
     - R12
   * - ``spi_mid_frame``
     - ``CONTROL`` (``FORCE_ALL_CLEAR``) and ``APPLY`` written in mid-frame, a
       second ``APPLY`` while pending, ``BLEND_WEIGHT``, ``EDGE_THRESHOLD``
       and ``SSD_SHIFT`` with ``APPLY`` in mid-frame, a cut-short write,
       unlisted addresses, display timing written in mid display frame
     - ``APPLY_PENDING`` set until the next ``ACT_FS`` and cleared within a
       line of it, reads return the shadow, every refined frame equal to the
       model with each change taking effect from the frame after its
       ``APPLY``, nothing written by the cut-short transaction or to unlisted
       addresses, the new display timing exactly from the next display frame
       start
     - R11
   * - ``display_sweep``
     - the display started at four phases a quarter line apart, then a
       display line 3 clocks longer than the input line for 9 frames, which
       slides the display requests through a whole input line
     - ``DISP_UNDERFLOWS`` 0, ``IRQ_STATUS`` bit 2 clear, the first frame
       after each start refined
     - R4
   * - ``steady_state``
     - six frames on a clean link
     - every refined frame equal to the model bit for bit, ``FRAMES_IN`` and
       ``MASKS_WRITTEN`` 6, ``MASK_LATENCY`` and ``MASK_LATENCY_MAX`` within 45
       lines and ``MASK_LATENCY`` within a line of the completion seen on the
       SDRAM bus, every display frame refined with TAG one above the last and
       showing the newest complete mask
     - 45-line working deadline, R18, the main path against the model
   * - ``crc_symbol_error``, ``long_line``, ``short_line``
     - 64 x 16 frames at the fastest line rate; in one active line of frame
       N the CRC word's control symbol has one bit flipped (the CRC word is
       decoded as a 33rd data entry), or the line has 33 or 31 data clocks
       with a good CRC over them
     - ``BAD_LINES`` 1, ``DAMAGED_FRAMES`` 1, ``LOSSES`` 0; every luma row of
       N + 1 to N + 5 in the luma SDRAM equal to the row sent, their masks
       equal to the model in memory and on the output link
     - Input link (bad line), Recovery (whole rows)
   * - ``wrong_length_burst``
     - four lines of the wrong length within 16 lines, each with a good CRC
     - ``BAD_LINES`` 4 and one loss, then relock and return
     - Recovery (four bad lines)
   * - ``memory_reset_long``
     - 64 x 16 frames; the memory lock dropped for about 700 us, longer than
       the loss hold and the relock, and returned so that the SDRAMs are
       ready in the middle of a frame's active lines
     - every stored luma row of the frames after it equal to the row sent
       and in its own line, masks equal to the model
     - Resets (memory alone), Recovery (whole rows)
   * - ``write_fifo_overflow``
     - 512 x 16 frames; the memory lock rises 5 us after the link aligns,
       so the relock frame fills the luma write FIFO twice over before the
       SDRAMs are ready
     - the frame that starts after the SDRAMs are ready is the first one
       stored, its mask all-clear and invalid and the next ones refined and
       equal to the model in memory and on the output link, every stored
       luma row equal to the row sent
     - Recovery (frames before the SDRAMs are ready)
   * - ``rows_queued_at_ready``
     - 64 x 16 frames from power-up; the relock frame's rows wait in the
       luma write FIFO for the SDRAMs, and the next frame starts 1 us after
       they are ready
     - as ``write_fifo_overflow``
     - Recovery (whole rows, frames before the SDRAMs are ready)
   * - ``loss_cuts_last_burst``
     - 64 x 16 frames; the receive lock dropped 18 link clocks after the
       last data clock of frame N, once while the last mask row burst runs
       and once while the last luma row burst runs
     - the loss cuts the burst; ``MASKS_WRITTEN`` equals the masks completed
       whole on the mask SDRAM, display frames claimed after the loss show
       the mask of N - 1 with ``REFINED`` 0, relock and return
     - Frame buffers (``END`` after the last burst)
   * - ``relock_resize``
     - ``WIDTH`` and ``HEIGHT`` changed with ``RELOCK`` while bursts run on
       both SDRAMs and inside a display row fetch of a refined display frame
     - every burst at the SDRAM pins has the old or the new row length and
       stays in its page, no refresh gap over 1527 clocks, the display frame
       of the ``RELOCK`` goes out as its claimed mask or all-clear with
       ``REFINED`` 0 after a clean prefix
     - Register map (``RELOCK``), SDRAM channels
   * - ``relock_claim_race``
     - 256 x 16 frames of 40 lines on 160-clock lines with refined masks
       going out, then ``WIDTH`` 64, ``HEIGHT`` 40, ``LINE_TIME`` 121 and the
       display timing of the new size (128 x 50 clocks). ``RELOCK`` ends 0.28,
       0.40 or 0.52 us after the CRC word of a frame's last line, and a
       display reset one display frame earlier starts a display frame 0.15,
       0.26 or 0.37 us after the transfer, all nine pairs in turn. The input
       then changes to 64 x 40 frames, and a second ``RELOCK`` goes back
       before the next pair
     - every display frame claimed from the new display timing until the
       second mask after the ``RELOCK`` completes is all-clear with
       ``REFINED`` 0, and
       every refined frame equals the model mask of its own size. The test
       cannot decide, and fails, unless both delays fell inside 0.25 to 0.55
       and 0.12 to 0.40 us and the newest mask at the placed start was a
       valid mask of the old size
     - All-clear rules, Frame buffers (``LOSS`` and ``CLAIM``)

``tests/top/run_icarus_x.sh`` runs ``brachiopod_core`` in Icarus for 40 us
after every domain has left reset, with all locks high and the lanes sending
training words, and fails if any of 96 control output bits (``tx_word``,
every SDRAM pin but DQ, ``spi_miso``, ``irq_n`` and the receive PHY controls)
is unknown in any core clock.

Self tests
~~~~~~~~~~

Three tests in ``tests/top/tb_self.sv`` show that the bench's own checks fail
on bad input. They need no design.

* ``monitor_faults`` feeds the monitor a clean source, two clean frames cut
  short by an underflow (with and without an expected mask), and thirteen
  sources with one planted fault each (a non-zero all-clear mask, a late HS,
  a TAG that steps back, a TAG change inside a frame, one wrong pixel
  against an expected mask, mask bits outside DE, a V_TOTAL change one frame
  late, and, in a frame cut short, a wrong pixel before the cut, a non-zero
  pixel after it, a cut inside a mask word, a whole mask, a TAG whose mask is
  invalid and a TAG that steps back). The clean ones must pass and every
  other must be caught.
* ``word_model`` checks the lane offsets, the ALIGNWD steps and wraps, a
  clean eye in the middle of the bit, disturbed words at a bit edge, and a
  whole-bit move after 77 taps.
* ``spi_protocol`` runs the master against a mode-0 slave sampled at 90 MHz,
  and must notice a slave one bit late and MISO high while CS is high.

Running
-------

.. code-block:: text

   bash tests/top/run.sh                   # every test of tests/top/tests.txt
   bash tests/top/run.sh steady_state      # named tests only
   bash tests/top/run_icarus_x.sh

``run.sh`` builds each bench once with Verilator, runs two tests at a time,
each with its own simulated-time limit and wall-clock time-out, prints one
line per test and ends with ``N passed, M failed``. A bench that does not
build, a time-out, a crash or a missing result line is a failure. Logs go to
``build/top``.

Full-length run
---------------

``make full-frame`` runs one test, ``full_frame``, at the production size and
timing. It is not part of CI. ``tests/top/full_frame.sh`` builds ``tb_core``
with ``FRAME_HEIGHT`` 1080 and ``FRAME_BLANK`` 45 (bench ``tb_core_1080`` in
``tests/top/full_frame.txt``) and runs it through ``run.sh``, so it shares the
power-up, the monitor, the SDRAM models and the model masks with the CI
tests. The core is built with ``PIXEL_PATH`` 2, the production configuration.
The transmitter sends 1920 by 1080 frames of 1100 link clocks by 1125 lines.
Power-up writes no register, so the core and the display run on the reset
values (1080p60) and the link aligns without ``COMMAND.RELOCK``. Logs go to
``$(BUILD)/full-frame/top``.

The test runs from power-up until the display has sent the mask of frame C,
where A is the relock frame, about five input frames in all.

* Every mask completed after relock is read back from the mask SDRAM model
  and compared pixel by pixel with ``expected_masks.py --height 1080``. The
  mask of A must be all-clear. The first ten differences are printed with
  frame, row and column.
* The display frames that show B and C are compared by the output link
  monitor. The TAG offset is read from the core's frame number through a
  hierarchical probe, so that the first refined display frame is compared
  as well, and it must agree with the offset that the display shows later.
* Each row pair is timed in core clocks from the issue of its first block
  column in ``ssd_path`` (``issue`` with ``in_pair`` low) to its last column
  at the ``ssd_path`` output (``out_pair_end``). The same probes give the
  output run of each pair and the spacing of pair issues.
* The completion time of a mask is the end of the write burst of its last
  row on the mask SDRAM, in input line times after the end of the last
  active line of its frame.

The test fails when a mask differs from the model in memory or on the
output link, when B or C is not compared in both places, when a mask
completes more than 64 lines after its frame, when a frame does not give
540 pairs in order with output runs of 1920 clocks, when an overrun or late
flag of the pixel path rises, on any bad line, loss, damaged frame or
display underflow, and when a figure is missing. The figures are printed as
``FIGURE`` lines, and the script fails again if one of them is absent.

Result
~~~~~~

We ran ``make full-frame`` on 2f947d0 with no uncommitted change in
``rtl/``. It passed in 9.4 minutes of wall time (1.9 for the build, 83 ms
simulated at 193 us/s). Relock came at link frame 1, so A, B, C and D are
link frames 1 to 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
     - D
   * - core clocks per pair, mean and maximum
     - 1950, 1950
     - 1950, 1950
     - 1950, 1950
     - not timed
   * - spacing of pair issues, least and mean
     - 1920, 2654.2
     - 1920, 2654.2
     - 1920, 2654.2
     - not timed
   * - mask complete after the last line of its frame
     - 20.61 lines
     - 20.61 lines
     - 20.61 lines
     - 20.61 lines
   * - pixels that differ in the mask SDRAM
     - 0 (all-clear)
     - 0
     - 0
     - 0
   * - pixels that differ on the output link
     - not refined
     - 0
     - 0
     - not sent before the end

A pair takes 1920 clocks plus a fill of 30. The next pair is issued while
the fill drains, so the last pairs of a frame are issued 1920 clocks apart.
Over a frame the pairs follow the input at 2654 clocks on average, so the
path is busy 72% of the time, the duty expected at 1080p60. Every mask completed
20.61 lines after its frame, 24 lines inside the working deadline of 45, and
``MASK_LATENCY`` and ``MASK_LATENCY_MAX`` read 21. The refined masks have
about 1.82 million non-zero pixels of 2,073,600.

With a copy of ``expected_masks.py`` that changed one pixel of B's mask, an
earlier build of the bench reported that pixel (frame 2, row 700, column
1234) in memory and on the output link, and the test failed.

The run leaves these cases out:

* It drives a clean link with no stall, error or clock drift, and one seed.
* The display runs at one fixed phase against the input, and no other
  phase is tried at full length.
* D is compared in memory only, because the run ends before it is sent.
* The back end of the pixel path is not timed per pair. It follows
  ``ssd_path`` without stalls, and its overflow and late flags stayed low.

Unit bench of ssd_path
----------------------

``tests/unit/ssd_path`` drives ``ssd_path`` as the core does (Compensation
error path, Ports) and compares every output with the pixel model. It runs
1920 by 32 frames, two frames per case, and checks each of the 30,720 outputs
of a frame (two pixels each): both SSDs, both guide luma values and the
forward vector, plus the order of pairs and columns, ``out_pair_start`` and
``out_pair_end``, the clock of the first output of every pair (53 clocks
after the last word of row ``min(y + 19, H - 1)``, or straight after the pair
before), 400 reads of the divergence port, and ``pair_overrun``.

* Current rows arrive at the link rate (one word in 90 / 74.25 core clocks,
  1333.3 clocks a line), and block records as the link carries them: rows 0
  to 2 before ``frame_start``, every other row over the eight lines from 24
  lines before it.
* The previous frame is served row by row after 60 to 200 clocks, with valid
  and ``prev_req_ready`` dropped at random.

``make_cases.py`` writes the cases in the model's testbench file format.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``scene``
     - a mixed scene from the model's command-line entry
   * - ``edges``
     - random luma with a full-scale block (largest SSD), a flat block (SSD
       0) and ramps; random vector codes, the x codes 0, ±1, ±3, ±32, ±33,
       ±63, ±64, 65, -65, 127 and -128 against the y codes 0, ±1, ±3, ±16,
       ±31, ±32, 33, -33, 63 and -64 (240 of the 255 pairs), and the largest vectors pointing
       out of the frame along every edge and into every corner
   * - ``edges_no_negate``
     - ``edges`` with ``BWD_NEGATE`` 0
   * - ``no_previous``
     - ``edges`` with ``prev_present`` 0, against the model with a zero
       previous frame
   * - ``planted``
     - ``edges`` with the forward SSD of one pixel raised by one, which must
       give exactly one mismatch in each frame

.. code-block:: text

   bash tests/unit/ssd_path/run.sh

Results
-------

The suite runs in CI with four tests at a time. On the tree of 20d08ee all
25 tests pass. ``relock_claim_race`` fails with the RTL of 56573e5, where
six of its nine placed display frames sent the 256 x 16 mask as a 64 x 40
frame with ``REFINED`` 1. The nine tests from ``crc_symbol_error`` to
``relock_resize`` in the table above were run with the RTL of c945960 and
every one of them failed there: stored luma
rows shifted after a line of the wrong length, a CRC symbol error, a long
memory reset, a write FIFO overflow and rows queued at ready; ``BAD_LINES``
0 after lines of the wrong length; ``MASKS_WRITTEN`` counting a mask whose
last burst a loss cut, and the display claiming it; a 1032-word mask burst
and a display fetch that changed length inside the burst after a
``RELOCK``. On a clean clone of f196fad all 15 tests of that time passed,
and so did the 27 comparisons of the masks after relock. On 1bc14dd ``domain_resets`` had failed, because the monitor
required every REFINED 0 frame to be all-clear, while the display specification
keeps the pixels already sent by a frame that underflows. Its memory reset
lands in display active lines, and the monitor now checks that case as the
specification gives it (Output link monitor).

With the masks compared after every relock, we ran the suite on a working
tree based on 16b3ca5 and all 15 tests passed. The comparison covered 27
refined masks after 9 relocks (in ``crc_burst_then_clean``, ``clock_stop``,
``frame_slip``, ``domain_resets`` and ``mem_reset_mid_burst``), each equal to
the model in memory and on the output link. Before the write FIFO flush
described below, ``clock_stop`` and ``domain_resets`` failed on every refined
mask after a relock that followed a loss in mid-line.

.. list-table::
   :header-rows: 1

   * - Relock after
     - Pixels of 30,720 that differ, A + 1 to A + 3, before
     - After
   * - input clock stop
     - 3,211, 2,819, 2,545
     - 0, 0, 0
   * - frozen lanes
     - 3,414, 3,914, 4,167
     - 0, 0, 0
   * - receive domain reset
     - 2,666, 2,793, 2,640
     - 0, 0, 0
   * - CRC burst, memory reset, core reset
     - 0
     - 0

The first runs of the suite found these faults, each fixed at its cause in
the design or the bench:

* The display started on the 1080-line reset timing, because the first
  settings word it took after its reset was one that the crossing had held
  through the reset. It now waits for the second word.
* The block record parser wrapped its index in the zero padding after the
  last record of a line and overwrote every vector with zeros.
* The luma packer dropped the frame-start entry and wrote some words twice,
  so every stored row was shifted by two pixels and the previous frame read
  back wrong.
* Rows cut short by a loss reached the restarted pixel path. The core now
  drains the previous-luma and warp FIFOs during the loss hold.
* After a loss in mid-line, the words of the cut luma row stayed in the
  luma write FIFO and headed row 0 of frame A in memory. Every row that B
  read back as its previous luma was shifted by those words (147 after the
  clock stop), so B and every refined mask after it differed from the model
  in 2,300 to 4,700 of 30,720 pixels. A loss at a line end, as in the CRC
  burst, cut no row and hid the fault. The luma and mask write FIFOs are now
  reset as a unit through the loss hold. The bench found this once it
  compared the masks after relock with a model chain started at A.
* An asynchronous memory reset moved CS_n and DQM inside the SDRAM's setup
  window. The SDRAM I/O registers now have synchronous set and reset.
* The bench guessed the direction of DQ from the commands and stored zeros on
  every write. It now uses the memory unit bench's board model, which follows
  the FPGA's output enable.

``tests/top/run_icarus_x.sh`` passed outside CI on the RTL of 20d08ee
(3,600 samples of 96 control outputs, none unknown). It was seen to fail on
a stand-in core whose ``irq_n`` was X. It is not in CI.

``tests/unit/ssd_path/run.sh`` passes all five cases: 61,440 outputs of two
pixels per case with no mismatch, and the planted case reported.

Limits
------

* Refined masks are compared with the model in ``steady_state``,
  ``single_bit_errors`` and ``spi_mid_frame``, after every relock of a test
  that checks recovery, and at full length in ``full_frame``.
  ``bad_line_per_frame``, ``display_drift`` and ``display_sweep`` check only
  that unrefined frames are all-clear and that TAG order holds.
* The transmitter's pattern gives dense masks (about 30,000 of 30,720
  pixels non-zero) that exercise the arithmetic, not the classification,
  which is measured by the model's own figures.
* Verilator is two-state, so the release of DQ during a memory reset is not
  observed. The Icarus run checks for unknown values but not for Z.
* A display frame claimed before a test's expected masks exist is logged with
  0 mismatches but is not compared.
* ``DISP_SKIPS`` is allowed to lag the skips seen by one, because the
  specification does not say when the buffer manager counts a skip.
* ``clock_stop`` asks for at least one loss, not exactly one, because the
  specification does not say whether the timeout runs while the link is
  still searching.
* The core reset is forced on the core domain reset net, because dropping
  the core PLL lock also resets the memory domain.
* After a memory reset the first request to the SDRAM controller is whatever
  the core issues. The bench cannot place one in the first memory cycle after
  the reset, so it checks the command order and the return of refined masks
  instead.
* ``serial_skew`` does not compare refined frames with the model, and it
  drives no bit error or clock stop. Those run at word level.
