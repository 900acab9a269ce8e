Input link receiver
===================

The receiver turns the four data lanes of the input link into the receive
stream. ``rx_phy`` holds the clocking and the I/O cells, ``link_rx`` finds the
word boundary and the eye of every lane, lines the lanes up, decodes the
control symbols, checks the line CRC and writes the stream into ``rx_fifo``.
Both run in the rx domain on ``sclk``, the 74.25 MHz divided clock, which
``rx_phy`` produces and passes out as the domain clock.

Receive PHY
-----------

The link clock lane feeds the upper-left EHXPLLL (CLKI_DIV 2, CLKFB_DIV 7,
CLKOP_DIV 2, feedback from CLKOP), so CLKOP runs at 259.875 MHz with the VCO
at 519.75 MHz. CLKOP goes through ECLKSYNCB to the edge clock, and CLKDIVF
with DIV "3.5" makes ``sclk``. Every data lane has a DELAYF in dynamic mode
followed by an IDDR71B. The lane word is taken with Q0 as bit 6 (the first bit
on the wire) down to Q6 as bit 0, and the four lane words are registered once
in the fabric as ``word = {L3, L2, L1, L0}``. The clock lane is used only by
the PLL.

.. list-table:: ``rx_phy`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``rx_clk``
     - in
     - 1
     - link clock lane
   * - ``rx_data``
     - in
     - 4
     - data lanes 0 to 3
   * - ``divider_reset``
     - in
     - 1
     - asynchronous, holds CLKDIVF in reset and ``sclk`` low
   * - ``sclk``
     - out
     - 1
     - rx domain clock
   * - ``pll_locked``
     - out
     - 1
     - PLL LOCK, asynchronous to every clock
   * - ``reset``
     - in
     - 1
     - rx domain reset (synchronous to ``sclk``), also resets the IDDR71B
   * - ``align``
     - in
     - 4
     - ALIGNWD per lane
   * - ``delay_load``, ``delay_move``, ``delay_direction``
     - in
     - 4 each
     - DELAYF controls per lane (load is active high, it drives LOADN low)
   * - ``delay_limit``
     - out
     - 4
     - DELAYF CFLAG per lane
   * - ``word``
     - out
     - 28
     - link word, one per ``sclk``

``divider_reset`` is separate from the rx domain reset because the domain
reset is released on ``sclk``, which stops while CLKDIVF is held. It should
come from the loss hold in the core domain, so that every relock restarts the
divider. Tying it low is also correct, since the word search accepts any
divider phase.

Link receiver
-------------

.. list-table:: ``link_rx`` ports (clock ``sclk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``reset``
     - in
     - 1
     - synchronous, restarts every search
   * - ``phy_word``
     - in
     - 28
     - ``word`` from ``rx_phy``
   * - ``align``, ``delay_load``, ``delay_move``, ``delay_direction``
     - out
     - 4 each
     - to ``rx_phy``
   * - ``out_valid``, ``out_ready``, ``out_data``
     - out, in, out
     - 1, 1, 32
     - receive stream (format in doc/interface.rst)
   * - ``aligned``
     - out
     - 1
     - all lanes searched and deskewed, stays high until reset
   * - ``eye_search``
     - out
     - 1
     - an eye search is running on some lane
   * - ``lane_aligned``
     - out
     - 4
     - the lane has finished its word and eye search
   * - ``lane_tap``
     - out
     - 4 x 7
     - DELAYF tap of each lane, lane 0 in bits 6:0
   * - ``lane_slips``
     - out
     - 4 x 3
     - ALIGNWD pulses of each lane, modulo 7
   * - ``lane_word_delay``
     - out
     - 4 x 2
     - word delay of each lane

Synthesis with ``synth_ecp5`` gives 1548 LUT4, 298 CCU2C and 874 flip-flops
for ``link_rx``, most of them in the four lanes' counters and eye registers.

The status outputs only change during a search and are read through
``LANE_STATUS0`` to ``3`` and ``STATUS``, with the two-flop quasi-static
crossing. The parameter ``LINE_LIMIT`` (2048) is the longest line the search
accepts, so ``H_TOTAL`` must stay below it.

Line end pattern
~~~~~~~~~~~~~~~~

Each lane looks for its own line end: a ``MARK`` word after at least 12
``TRAIN`` words in a row. Data words can equal ``TRAIN`` or ``MARK`` by chance
(one in 128 on a data lane), but not twelve ``TRAIN`` words followed by
``MARK``. No rotation of ``TRAIN`` equals ``TRAIN`` or ``MARK``, so the pattern
appears only at the right word boundary.

Word search
~~~~~~~~~~~

The lane loads tap 0 and moves to tap 64, the middle of the range. It then
waits for its line end pattern on two lines in a row, at most ``LINE_LIMIT``
clocks apart. If ``LINE_LIMIT`` clocks pass without the pattern, it sends one
ALIGNWD pulse and waits eight clocks. After seven pulses without success it
moves the delay by 32 taps (64, 96, 0, 32, and so on) and tries the seven
boundaries again. The word search also records the line length and the
shorter of the two ``TRAIN`` runs it saw, for the eye search.

Starting at tap 64 keeps the eye found by the word search inside the tap
range in most cases, which saves the repeated eye search described below.
The tap steps are needed because a sample point on a data transition gives no
valid training word at any boundary. The closed part of the eye is much
narrower than 32 taps (800 ps), so at most two tap positions are tried.

Eye search
~~~~~~~~~~

The lane loads tap 0, waits for a line boundary and then scores one tap per
line, from 0 to 127. A line is good when its line end pattern comes with at
least as many ``TRAIN`` words as the word search saw, less two. If the
pattern does not come within the measured line length plus 4 clocks, the tap
is bad, and the count restarts as if the line end had been seen, so the taps
stay in step with the lines. The tap moves by one in the first clocks of the
next line, well before its training words.

The longest run of good taps is the eye. If it starts at tap 0 or ends at
tap 127, the lane moves its word boundary by one bit and searches again,
once: one bit later (four ALIGNWD pulses) for an eye cut at tap 0, one bit
earlier (three pulses) for an eye cut at tap 127. The lane keeps whichever of
the two searches found the longer eye, and undoes the bit if the first was
longer. It then loads tap 0 and moves to the middle of the eye. A first eye
search with no good tap starts the word search again. A second search with
no good tap counts as shorter than the first, so the bit is undone and the
lane settles in the first eye.

Word deskew
~~~~~~~~~~~

When all four lanes are ready, the receiver waits for the first lane line end
and opens an 8-clock window. Each lane's offset is the clock within the window
at which its own line end came. The lane that came last gets word delay 0,
and each other lane the difference. Each lane keeps its last three words, so
the delay is 0 to 3 words. The delays are confirmed when the delayed line ends
of all four lanes fall in one clock on two lines in a row. A lane missing from
the window, a spread of more than 3 words, or a delayed line end on some lanes
only is a failure. After three failures in a row every lane starts again with
its word search.

The second confirming ``MARK`` raises ``aligned``, writes the ``link aligned``
entry and opens the first decoded line.

Decoding
~~~~~~~~

The control symbol is bits 27:21 of the deskewed word. The receiver tracks
whether it is inside a line.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Inside a line
     - Outside a line
   * - ``MARK``
     - bad line end, new line starts
     - new line starts
   * - ``ACT``, ``ACT_FS``, ``VBL``
     - data entry, CRC updated
     - line ignored until its end, which is reported bad
   * - any other code
     - data entry, the line is bad
     - ignored
   * - ``CRC``
     - line end, good when the CRC matches, ``P`` is 0 and nothing went wrong
     - line end reported bad after an ignored line, else ignored
   * - ``TRAIN``
     - bad line end (missing CRC)
     - ignored

The line CRC starts at 0xFFFF on the first data clock and takes the whole
28-bit word of every data clock. A data entry carries ``P``, ``Y1`` and ``Y0``,
kind 1 for ``VBL`` and 0 otherwise, the frame start bit for ``ACT_FS`` and the
line start bit on the first data clock. No single-bit error turns one symbol
into another (the codes differ in at least three bits), so a single bit error
gives exactly one bad line end. The entries keep their number, except for an
error in the lane 3 symbol of the ``CRC`` word, which adds one data entry, and
of the ``MARK`` word, which drops the line's data entries.

``link_rx`` does not know ``WIDTH``. A line with too many or too few data
clocks is seen by the core, which counts the data entries of each line. Every
entry is offered for one clock. If ``out_ready`` is low the entry is lost and
the next line end is reported bad. ``out_valid`` is masked by ``reset``, so
no entry is offered in a reset cycle.

Search time
~~~~~~~~~~~

The figures are in lines of the link.

.. list-table::
   :header-rows: 1

   * - Step
     - 1080p (``H_TOTAL`` 1100)
     - Serial test frames (``H_TOTAL`` 280)
   * - one failed boundary
     - 2048 clocks, 1.9 lines
     - 7.3 lines
   * - word search
     - 2 to 14 lines, at most 27 with a tap step
     - 2 to 53 lines, at most 104
   * - eye search
     - 129 lines, 258 with the second search
     - the same
   * - deskew and confirmation
     - 3 to 4 lines
     - the same
   * - total
     - 134 to about 290 lines (0.12 to 0.26 frame, 2 to 4.3 ms)
     - 156 to 358 lines measured

The core's search limit in ``link_monitor`` is far longer. In the word-level
tests the DELAYF controls act on nothing, every tap is good, the eye is cut
at both ends, and every lane runs the second search (2 + 129 + 129 + 3,
about 263 lines).

Differences from the specification rules
----------------------------------------

The rules in the specification, section "Word alignment and deskew", are
followed with these changes, each the nearest workable rule.

* ALIGNWD moves the IDDR71B boundary by two bits per pulse (see the models
  below), so one pulse is one step of the word search and seven pulses visit
  all seven boundaries. The one-bit slip after a cut eye is three or four
  pulses, and ``lane_slips`` counts pulses.
* The word search runs at tap 64 and steps the delay by 32 taps after seven
  failed boundaries, because no boundary passes while the sample point sits on
  a transition.
* The receiver does not know how many training words a line has. A tap is
  scored good when the training run before ``MARK`` is at least the shorter
  run seen by the word search, less two.
* After a cut eye the second search is kept only if its eye is longer,
  because the direction in which ALIGNWD moves the boundary on silicon is not
  documented. If the first eye was longer, the bit is undone.
* Deskew and confirmation use each lane's line end pattern rather than a
  single ``MARK`` word, and three failures in a row restart the lane
  searches.
* A late CRC word is detected by the core from the count of data entries.

Primitive models
----------------

The models in sim/ecp5 are written for simulation only and are never read by
synthesis. Their module and port names are those of the yosys ECP5 cell
library. They use delays in picoseconds and need a time precision of 1 fs
(``--timescale 1ps/1fs`` in Verilator, ``+timescale+1ps/1fs`` in an Icarus
command file).

.. list-table::
   :header-rows: 1

   * - Model
     - Source
     - Behaviour and limits
   * - EHXPLLL
     - ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide, PLL
       features and output dividers
     - output frequencies from the dividers, CPHASE in VCO periods (DIV - 1 is
       zero phase) and FPHASE in eighths, feedback output aligned to CLKI. LOCK
       after 32 phase-detector periods. On a stopped CLKI the VCO runs on at
       its last frequency and LOCK falls after 4 periods. No jitter, no
       dynamic phase shift, ENCLKx and CLKFB ignored
   * - ECLKSYNCB
     - ECP5 and ECP5-5G High-Speed I/O Interface, building blocks (edge
       clocks)
     - STOP taken on the falling edge, glitch-free stop
   * - CLKDIVF
     - the same, clock divider
     - DIV "3.5" high for four edge clock half periods and low for three, and
       "2.0". Other values stop the simulation
   * - DELAYF
     - FPGA Libraries Reference Guide, DELAYF, and the High-Speed I/O
       Interface note, input delay
     - 128 taps of 25 ps, LOADN loads DEL_VALUE, DIRECTION taken at the rising
       edge of MOVE and the step at its falling edge, saturating, CFLAG at the
       limit. Transport delay with no voltage or temperature variation
   * - IDDR71B
     - High-Speed I/O Interface, 7:1 video receive and its BW_ALIGN
       description
     - seven samples on both edges of ECLK per SCLK, each ALIGNWD pulse moves
       the boundary two bits later, a data edge within 150 ps before or after
       a sample gives a random bit
   * - ODDR71B
     - High-Speed I/O Interface, building blocks
     - D0 sent first, a word starts one SCLK period and one half edge clock
       period after it is taken
   * - ODDRX1F
     - High-Speed I/O Interface, generic DDR
     - D0 in the high phase and D1 in the low phase of the next SCLK period
   * - IFS1P3BX, IFS1P3DX, OFS1P3BX, OFS1P3DX
     - FPGA Libraries Reference Guide
     - enable, asynchronous preset or clear, no GSR

The documents we found do not state which IDDR71B output holds the first bit
or which way ALIGNWD moves the boundary. The models take the lowest index as
the earliest bit, as in the generic DDR primitives, and the receiver does not
depend on the direction. Both are assumptions to be confirmed on the board.
The I/O register models exist so that the memory interface can instantiate
the registers. Whether yosys and nextpnr would place inferred flip-flops in
the I/O cell was not checked.

Transmitter model
-----------------

sim/link_tx_model.sv produces the link as the specification defines it, from
the package ``link_tx_pkg``, which holds the symbols, the line CRC, the block
record layout and the frame source. Luma comes from ``luma_value`` (columns 0
and 1 carry the row and frame number, so a checker can place each line), and
vectors from ``set_vector`` or a pattern. Replacing those two functions
changes the content everywhere, the checkers included.

With ``SERIAL`` set it drives ``rx_clk`` and ``rx_data`` at 519.75 Mb/s with a
skew per lane in picoseconds (``lane_skew_ps``, any size) and stops or
restarts the clock (``stop_clock``, ``start_clock``). Otherwise it gives one
28-bit word per ``word_clock`` edge. Faults are scheduled by line number since
the start: ``add_bit_error``, ``add_bad_crc``, ``add_missing_crc``, and
``slip_lanes``, which sends the chosen data lanes one bit late from the next
word on.

Tests
-----

``tests/unit/ecp5_models/run.sh`` runs the model testbench under Verilator
and Icarus. ``tests/unit/link_rx/run.sh`` lints the receiver (Verilator
``-Wall``), elaborates it with Icarus, synthesizes ``link_rx`` and ``rx_phy``
with ``synth_ecp5``, and runs two Verilator testbenches:

* ``tb_link_rx_words`` drives ``link_rx`` with link words. It covers lane
  word offsets of 0 to 3 words with the resulting word delays, a spread of 4
  words that must not align, two bad CRCs and a missing CRC word, an entry and
  a line end refused by the FIFO, a one-bit slip of all data lanes (no good
  line, lines lost) and of lane 1 (every line bad), and a reset in mid-line
  with no entry offered in the reset or the first cycle after it.
* ``tb_link_rx_serial`` runs the transmitter's bit streams through the
  primitive models, ``rx_phy`` and ``link_rx``. At each of the seven starting
  phases of ``sclk`` it aligns with sub-bit skew (0, 0.31, 0.62, 0.87 bit)
  and with skew of several bits (2.4, 0, 9.7, 5.2 bits), checks at least 26
  lines of the stream word for word against the transmitter, and checks that
  the one line with an injected bit error is reported bad and every other
  line good. With the skew of several bits the lanes settle whole words
  apart, and by different amounts at different phases (lane 1 gets word delay
  2 at phase 0 and 1 at phase 3), which the word delays absorb. The line is
  512 pixels wide to keep the run short.

.. list-table:: Last run
   :header-rows: 1

   * - Runner
     - Result
     - Time on one core
   * - ecp5_models/run.sh
     - 52 passed, 0 failed (26 in each simulator)
     - 18 s
   * - link_rx/run.sh
     - 57 passed, 0 failed (5 tool checks, 24 word tests, 28 serial tests)
     - 2 min 23 s

With ``--mutants`` each runner plants faults in copies of the sources and
expects the testbench to fail on each of them. Every one was caught.

.. list-table:: Planted faults
   :header-rows: 1

   * - File
     - Fault
     - Caught by
   * - EHXPLLL
     - one VCO period too many per reference period; free-running period 1.5
       times too long
     - frequency, alignment and free-running checks
   * - CLKDIVF
     - "3.5" high for three half periods
     - high time check
   * - DELAYF
     - 20 ps taps; CFLAG at 126
     - tap delay and CFLAG checks
   * - IDDR71B
     - boundary step of one bit; bit order reversed
     - ALIGNWD and loopback checks
   * - ODDR71B
     - bit order reversed
     - loopback checks
   * - ODDRX1F, OFS1P3DX
     - low phase sends D0; clear value 1
     - DDR and register checks
   * - crc16_link
     - polynomial 0x1029
     - every stream check of the word tests
   * - link_rx
     - word delay set to the offset; FIFO drop not remembered; line start bit
       never set
     - word delay, FIFO and stream checks
   * - link_rx_lane
     - eye search stops at tap 100; DELAYF direction inverted
     - serial test (one phase)
   * - rx_phy
     - IDDR71B held in reset
     - serial test (one phase)

Not run or not checked:

* The receiver testbenches run under Verilator only. Icarus elaborates them,
  but the word test takes minutes per case there.
* The serial test does not stop the link clock. The PLL model's free-running
  behaviour and loss of lock are checked in the model testbench only.
* The word tests leave ALIGNWD and the DELAYF controls unconnected, so the
  cut-eye retry and the tap steps of the word search are exercised only in the
  serial test.
* No place and route or timing run has been made of the receiver.
