Occlusion mask refiner specification
====================================

The refiner takes the luma of each input frame and the forward and backward
vectors of every 8x8 block from the converter chip, and returns a signed 4-bit
occlusion mask for the midpoint between that frame and the one before it. It
runs on an LFE5U-85F-8BG381 at 1080p60 (124.4 Mpix/s of active pixels) with a
90 MHz core and two 32-bit SDR SDRAMs. The pixel arithmetic is fixed by the
Python model and written out in the model notes (doc/model.rst). The ports and
registers are listed in doc/interface.rst, and the pins in doc/pins.rst.

Where this specification differs from the architecture plan, this document
holds. The differences are listed at the end.

Design
------

Data flows through four clock domains.

* The receive domain (``rx``) deserializes the input link, aligns and deskews
  its lanes, checks the line CRC and writes a word stream into the receive
  FIFO.
* The core domain (``core``) reads that stream, writes the current frame's
  luma towards the luma SDRAM and into the current-frame row cache, stores
  the block vectors, runs the pixel path, and writes mask rows towards the
  mask SDRAM. It also holds the registers, the loss detector and the recovery
  sequencer.
* The memory domain (``mem``) runs both SDRAM controllers, their arbiters and
  the two frame-buffer managers.
* The display domain (``disp``) generates display timing from the display
  oscillator, reads mask rows from the display FIFO and drives the output
  link.

Every frame ``n`` of input luma is written to a luma buffer. While it
arrives, frame ``n-1`` is read back from its own buffer into the previous-frame
row cache, and the mask of frame ``n-1`` (the mask of the previous midpoint) is
read back for the warp. The refined mask of frame ``n`` is written to a mask
buffer and is complete at most 45 input line times after the last active line
of frame ``n``. The display reads the newest complete mask at each of its own
frame starts.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Domain
     - Job
   * - Clocks and resets
     - ``clock_reset``
     - all
     - four PLLs, lock monitoring, one synchronized reset per domain
   * - Receive PHY
     - ``rx_phy``
     - rx
     - DELAYF and IDDR71B per lane, ECLKSYNCB and CLKDIVF
   * - Link receiver
     - ``link_rx``
     - rx
     - eye search, word alignment, lane deskew, decode, line CRC
   * - Receive FIFO
     - ``async_fifo``
     - rx to core
     - word stream with unit reset
   * - Frame sequencer
     - ``frame_ctrl``
     - core
     - frame and line counting, damage, buffer events, row scheduling
   * - Loss detector and recovery
     - ``link_monitor``
     - core
     - loss rules, receive reset hold, eye search restart
   * - Vector buffer
     - ``vector_buffer``
     - core
     - block records, clamp and sign, divergence per block
   * - Luma row caches
     - ``luma_cache``
     - core
     - 40 EBRs per frame, replicated apron, row select
   * - Compensation error lanes
     - ``error_lane``
     - core
     - 5x5 windows, squares in MULT18X18D, SSD per row of a pair
   * - Evidence, warp, blend, vote
     - ``evidence``, ``mask_warp``, ``vote``
     - core
     - signed score, recursion, opening with edge stop
   * - Register file
     - ``spi_regs``
     - core
     - mode-0 SPI slave, double-buffered controls, counters
   * - Memory system
     - ``mem_system``
     - core, mem, disp
     - crossing FIFOs, both SDRAM controllers, arbiters, buffer managers
   * - Display output
     - ``display_out``
     - disp
     - display timing, mask unpacking, frame tag, all-clear rule
   * - Transmit PHY
     - ``tx_phy``
     - disp
     - ODDR71B per lane, ECLKSYNCB and CLKDIVF

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
   * - rx
     - 74.25 MHz (edge clock 259.875 MHz)
     - ``rx_clk`` pair into the upper-left PLL (CLKI_DIV 2, CLKFB_DIV 7,
       CLKOP_DIV 2, VCO 519.75 MHz), ECLKSYNCB, CLKDIVF divide by 3.5
   * - core
     - 90.000 MHz
     - ``disp_osc`` into a PLL (CLKI_DIV 11, CLKFB_DIV 40 on a 270 MHz
       CLKOP, CLKOP_DIV 2, VCO 540 MHz, CLKOS_DIV 6)
   * - mem
     - 133.333 MHz
     - core clock into a PLL (CLKI_DIV 27, CLKFB_DIV 40, CLKOP_DIV 4, VCO
       533.3 MHz). CLKOS has the same divider and a programmed phase, and
       drives only the two SDRAM clock pins
   * - disp
     - 74.25 MHz (edge clock 259.875 MHz)
     - ``disp_osc`` into the upper-right PLL (as rx), ECLKSYNCB, CLKDIVF
       divide by 3.5

The core and memory clocks come from the display oscillator, so they keep
running when the input link is lost. The memory PLL takes the core clock
because 133.333 MHz cannot be made from 74.25 MHz with a phase-detector
frequency of at least 3.125 MHz (90 / 27 = 3.33 MHz is legal). All four PLLs
of the device are used. The SPI clock is sampled by the core clock and is not
a clock domain.

SDRAM clocking. Every SDRAM command, address, data-mask and DQ output
register, and every DQ input register, sits in the I/O cell and is clocked by
the memory clock. The SDRAM clock pins are driven by an ODDRX1F clocked by
CLKOS (D0 = 1, D1 = 0), so the clock at the memory lags the command launch by
the CLKOS phase. Reads are captured by the memory clock a programmable number
of cycles after the READ command (``MEM_READ_LATENCY``). There is no capture
clock and no capture-to-memory-clock crossing. The read and write budgets,
with the assumed SDRAM and board figures marked, are in doc/sdram.rst.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously to its clock through two flip-flops. A domain is held in reset
while its PLL is unlocked, while ``rst_n`` is low, and for the extra causes in
the table. No port accepts a transfer while the logic behind it is in reset:
every FIFO side reports not ready and not valid while either side is in reset
or in a unit reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - Extra causes
     - What a reset of this domain alone does
   * - rx
     - loss declared by ``link_monitor`` (held 4096 core clocks, then
       released once the receive PLL is locked)
     - the receive FIFO goes through a unit reset and is marked flushed, the
       core drops the frame in flight (damaged), alignment and eye search run
       again, and recovery follows the relock rules below
   * - core
     - none
     - every FIFO touching core goes through a unit reset, the receive domain
       is reset as a loss, the memory domain treats it as a loss (every
       complete buffer invalidated, buffers held by core agents released),
       the display sends all-clear until a valid mask completes. Registers
       return to their reset values
   * - mem
     - none
     - a loss for every domain. SDRAM outputs reset to NOP (CS_n high) with
       CKE high and DQM high, DQ released. The first command after the reset
       is PRECHARGE ALL, followed by the full initialization sequence. Every
       buffer becomes free and invalid. A display frame whose active lines
       are being sent underflows, keeps the mask pixels already sent and
       ends with ``REFINED`` 0
   * - disp
     - none
     - the display FIFO goes through a unit reset, the display releases its
       buffer and gives up a claim in flight, and display timing restarts
       with a frame start at the first clock of vertical blanking, which
       claims a buffer as usual. Every output bit is 0 until then

A unit reset of an asynchronous FIFO works as follows. A reset on either side
clears that side's pointer and raises a request that is passed to the other
side through a two-flop synchronizer. The other side clears its own pointer
and returns an acknowledge. Both sides stay not ready and not valid from the
first reset cycle until the acknowledge has returned and its own reset has
ended, so neither side ever compares a cleared pointer with a stale one. The
read side then asserts ``flushed`` for one cycle. The streams carry frame and
row start flags, so the reader discards data up to the next frame start.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Synchronizer
   * - rx
     - core
     - receive word stream (``rx_fifo``, 32 bits, 512 deep)
     - gray-coded pointers, two flops
   * - core
     - mem
     - luma write rows, mask write rows (1 row each plus 1, whole-row
       release)
     - gray-coded pointers, two flops
   * - mem
     - core
     - previous luma rows, warp mask rows
     - gray-coded pointers, two flops
   * - mem
     - disp
     - display mask rows (two lines, one 512x36 EBR)
     - gray-coded pointers, two flops
   * - core
     - mem
     - buffer events (begin, end, open, loss)
     - request and acknowledge of a quasi-static word, two flops each way
   * - mem
     - core
     - buffer answers, mask completion times, initialization done
     - request and acknowledge of a quasi-static word
   * - core
     - disp
     - display timing registers, force-all-clear, frame timeout in display
       lines
     - request and acknowledge of a quasi-static word, applied at the display
       frame start
   * - disp
     - mem
     - display frame start claim, buffer release
     - request and acknowledge of a quasi-static word
   * - mem
     - disp
     - claimed buffer, its frame number and valid flag
     - request and acknowledge of a quasi-static word
   * - mem
     - core
     - display skip and writer drop events
     - toggle per event, two flops (``toggle_sync``), events at least four
       memory clocks apart
   * - rx
     - core
     - lane status (aligned, eye search running, tap settings)
     - quasi-static word, two flops, read only through registers
   * - all
     - core
     - PLL lock flags
     - two flops
   * - core
     - all
     - reset requests
     - asynchronous assertion, two-flop synchronous release

Every synchronizer flop carries the name suffix ``_sync`` and every gray-coded
source register the suffix ``_gray``, so the crossing check can find them in
the routed netlist. The routed delay of each crossing path must be below the
shorter of the source and destination periods, and the skew between the bits
of one gray-coded bus below the source period.

Input link
----------

The input link has four data lanes and a clock lane, 7 bits per lane per link
clock, at 519.75 Mb/s on a 74.25 MHz clock. The clock lane carries 1100011 in
every link clock. Each lane sends its 7 bits most significant first.

Lane 3 is the control lane and carries a 7-bit symbol. Lanes 0 to 2 carry 21
data bits. Together they form the 28-bit link word ``W = {L3, L2, L1, L0}``,
where ``Lk`` is the 7-bit word of lane ``k``.

.. list-table:: Data lanes
   :header-rows: 1

   * - Bits of ``{L2, L1, L0}``
     - Field
   * - 7:0
     - ``Y0``, luma of the even pixel
   * - 15:8
     - ``Y1``, luma of the odd pixel
   * - 20:16
     - ``P``, 5 payload bits (block records)

The 7 control bits and the 5 payload bits are the 12-bit sideband.

.. list-table:: Control symbols (lane 3)
   :header-rows: 1

   * - Symbol
     - Code
     - Meaning
   * - ``TRAIN``
     - 1100011
     - training word. In a training word every lane carries 1100011
   * - ``MARK``
     - 0011100
     - line start marker. Every lane carries 0011100
   * - ``ACT``
     - 0100110
     - data clock of an active line
   * - ``ACT_FS``
     - 0101001
     - first data clock of the first active line of a frame
   * - ``VBL``
     - 0110101
     - data clock of a vertical blanking line (luma fields are 0)
   * - ``CRC``
     - 1011010
     - CRC word of the line, ``{Y1, Y0}`` = CRC[15:0], ``P`` = 0

Each line has ``H_TOTAL`` link clocks (1100 at 1080p60) laid out as follows,
where ``A = WIDTH / 2`` is the number of data clocks (960 at full width).

.. list-table::
   :header-rows: 1

   * - Link clocks
     - Content
   * - 0 to A-1
     - data clocks (``ACT``, ``ACT_FS`` or ``VBL``)
   * - A
     - ``CRC``
   * - A+1 to H_TOTAL-2
     - ``TRAIN`` (at least 16 words)
   * - H_TOTAL-1
     - ``MARK``

A frame has ``V_TOTAL`` lines (1125 at 1080p60). The first ``HEIGHT`` are active
and use ``ACT`` (``ACT_FS`` in clock 0 of line 0), the rest are vertical
blanking lines that use ``VBL``. There must be at least 24 blanking lines.

The line CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no
reflection and no final inversion. It is computed over the 28-bit link words
of data clocks 0 to A-1 of the line, bit 27 first. A line whose CRC word is
missing, late or wrong is a bad line. Lines with ``TRAIN`` or ``MARK`` in a data
clock are bad lines.

Block records
~~~~~~~~~~~~~

The payload bits of the data clocks of every line, active or blanking, carry
the block vectors. Payload clock ``k`` of a line carries ``P`` of data clock
``k``, and the payload bit stream of a line is ``P`` of clock 0 (bit 4 first),
then clock 1, and so on.

.. list-table:: Line header (payload clocks 0 to 2, 15 bits, first bit first)
   :header-rows: 1

   * - Bits
     - Field
   * - 1
     - ``VEC_VALID``: this line carries block records
   * - 8
     - ``BLOCK_ROW``: block row ``r`` of the records (0 to HEIGHT/8-1)
   * - 3
     - ``GROUP``: which eighth of the block row (0 to 7)
   * - 3
     - reserved, 0

Then follow ``WIDTH / 64`` block records of 40 bits each (30 at full width),
for blocks ``GROUP * WIDTH / 64`` onwards, each over 8 payload clocks. A record
is ``FX`` (8 bits), ``FY`` (7), ``BX`` (8), ``BY`` (7), ``FCONF`` (4, reserved),
``BCONF`` (4, reserved) and 2 reserved bits, in that order, each field most
significant bit first. ``FX`` and ``BX`` are 8-bit two's complement pixels,
``FY`` and ``BY`` 7-bit two's complement. The confidence fields are sent as 0 and
ignored in this version. The remaining payload bits of the line are 0.

The forward vector points from the previous frame to the current frame. The
backward vector points from the current frame to the previous one, so ``B`` is
close to ``-F`` on consistent motion. With ``BWD_NEGATE`` set (the reset value)
the receiver negates the backward vector after clamping, so both vectors point
forward in the pixel path. Clearing the bit serves a converter that sends
both in the forward sense. On reception ``X`` is clamped to [-64, 64] and ``Y`` to
[-32, 32].

The records of block row ``r`` are sent in the eight lines that start 24 lines
before line ``8r`` of their frame, with ``GROUP`` equal to the line's place among
those eight. For ``r`` below 3 these are the last 24 blanking lines before the
frame, and the header's ``BLOCK_ROW`` tells the receiver which frame they
belong to (a record received in a blanking line is for the next frame). The
three block rows of lead give the divergence its reach of 4 block rows down
before a row pair needs it (a pair of block row ``r`` is processed from about
input line ``8r + 20``, while the records of block row ``r + 4`` are complete by
line ``8r + 16``).

Word alignment and deskew
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a DELAYF and an IDDR71B. After a reset of the receive domain,
every lane runs on its own:

1. Word search. The lane steps its IDDR71B word boundary with ``ALIGNWD``
   (two bits per pulse on the ECP5, so seven pulses visit all seven
   boundaries) until it sees at least 12 ``TRAIN`` words in a row followed by
   ``MARK``, on two lines in a row, ``H_TOTAL`` clocks apart. The search runs
   at the middle tap and moves the delay by 32 taps when no boundary passes.
2. Eye search. The lane steps its DELAYF through all 128 taps from 0 and
   scores each tap by whether the training words of the last line were
   received without error. The longest run of good taps is the eye, and the
   lane settles at its middle. If the eye ends at tap 127 or starts at 0,
   the lane moves its boundary and searches again once, and keeps the longer
   eye.
3. Word deskew. Every lane has a delay of 0 to 3 whole words after its word
   slip. The lane that sees ``MARK`` last has delay 0, and every other lane is
   delayed by the number of words by which its ``MARK`` came earlier. Lanes
   that differ by more than 3 words fail alignment.

The link is aligned when all four data lanes have passed the three steps and
``MARK`` appears on all lanes in one clock for two lines in a row. The per-lane
word delay closes the case of a lane that is word-aligned but one whole word
behind the others, which otherwise happens for some starting phases of the
divided clock.

Output link
-----------

The output link has two data lanes and a clock lane at the same rate, timed
by the display domain. The clock lane carries 1100011. The 14-bit output word
is ``{L1, L0}``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - ``M0``, mask of the even pixel (two's complement)
   * - 7:4
     - ``M1``, mask of the odd pixel
   * - 8
     - ``DE``, display enable
   * - 9
     - ``HS``, horizontal sync
   * - 10
     - ``VS``, vertical sync
   * - 12:11
     - ``TAG``, input frame number of the mask, modulo 4. Frames are numbered
       from 1 at the first ``ACT_FS`` after a core reset, and the count runs
       on through losses
   * - 13
     - ``REFINED``, 1 when every mask pixel of the frame came from a valid
       buffer, 0 when any part of it was the all-clear substitute

``M0`` and ``M1`` are 0 outside display enable. ``TAG`` and ``REFINED`` are constant
over a display frame and change only in the first clock of vertical blanking.
Display timing is set by registers (1100 clocks by 1125 lines at reset, two
pixels per clock). Syncs are active high.

Frame memories
--------------

Both memories are 512 Mb, 32-bit SDR SDRAMs with 4 banks, 8192 rows and 512
columns (IS42S32160F family, figures in doc/sdram.rst). A row of a buffer maps
to one page.

.. list-table::
   :header-rows: 1

   * - Channel
     - Word
     - Row length
     - Page of row ``y`` of buffer ``k``
   * - Luma
     - 4 pixels, pixel 0 in bits 7:0
     - WIDTH / 4 words (480)
     - ``q = 1088 k + y``, bank ``q mod 4``, row ``q div 4``, column 0
   * - Mask
     - 8 pixels, pixel 0 in bits 3:0
     - WIDTH / 8 words (240)
     - as luma

Rows are written and read as whole bursts. A write burst starts only when its
whole row is in the write FIFO, and a read burst only when the read FIFO has
room for the whole row. Refresh is issued every 7.8 us (1040 memory clocks);
a refresh that falls due during a burst waits for the burst to end, and at
most two can be owed.

.. list-table:: Clients and priority
   :header-rows: 1

   * - Channel
     - Client
     - Rate at 1080p60
     - Priority
   * - Luma
     - current frame write
     - 124.4 MB/s
     - 2
   * - Luma
     - previous frame read
     - 124.4 MB/s
     - 1 (highest)
   * - Mask
     - display read
     - 62.2 MB/s
     - 1 (highest)
   * - Mask
     - refined write
     - 62.2 MB/s
     - 2
   * - Mask
     - warp read
     - 62.2 MB/s
     - 3

Priority is taken at burst boundaries. Refresh goes ahead of every client
when owed. A burst is never interrupted.

Frame buffers
-------------

Each channel has three buffers and a buffer manager in the memory domain. A
buffer has a state (``FREE``, ``WRITING``, ``COMPLETE``), a frame number (8 bits),
a valid flag and a count of readers holding it. The agents are the writer,
the readers (previous-frame reader or warp, and the display on the mask
channel), and the loss event. The protocol and its model-checked properties
are in doc/buffers.rst, which holds for every case it lists. In short:

* The writer claims a ``FREE`` buffer with no readers at its frame start, and
  ends it at frame end as ``COMPLETE`` with its valid flag. A frame in flight at
  a loss is dropped and its buffer is freed.
* The previous-frame reader and the warp open only the buffer that is
  ``COMPLETE``, valid, and holds exactly frame ``n-1``. Otherwise they get no
  buffer, and the core treats the data as absent.
* The display claims the newest ``COMPLETE`` valid mask at its own frame start,
  and keeps it for the whole display frame. It repeats a mask when none newer
  has completed and skips masks when two have completed within one display
  frame.
* A loss invalidates every ``COMPLETE`` buffer. A buffer whose readers are gone
  and which is not the newest complete one returns to ``FREE``.

Recovery
--------

``link_monitor`` runs in the core domain outside the receive reset. It
declares a loss when any of these happens:

* the receive PLL loses lock;
* no CRC-checked line (good or bad) reaches the core within two input line
  times (``2 * LINE_TIME`` core clocks, 2668 at reset);
* four bad lines within 16 lines;
* two damaged frames in a row.

On a loss, the receive domain is held in reset for 4096 core clocks and then
released once the receive PLL is locked. Word search, eye search and deskew
run again, the memory domain invalidates every complete buffer, the frame in
flight is dropped, and the display sends all-clear until a new valid mask
completes. The recursion is cleared. The pixel path is reset with the loss,
and while the receive domain is held the core drains the previous-luma and
warp FIFOs, so a row that the loss cut short never reaches the restarted
path.

The luma and mask write streams are kept in whole rows, so that no part row
can head a stored frame and shift it:

* The core enters a luma row into the write FIFO only when the FIFO has room
  for all of it, and every row it enters is exactly ``WIDTH / 4`` words. A
  line with too many data entries is cut at the last word of its row, a line
  with too few is completed with zeros, and a line whose entries were all
  lost is entered as a row of zeros. Mask rows are entered whole in the same
  way, ``WIDTH / 8`` words each and at most ``HEIGHT`` a frame.
* The first word of row 0 of every frame carries a frame-start flag. The
  memory writer stores a flagged row only as row 0 of the buffer its latest
  ``BEGIN`` gave it, drains every row ahead of it, and drains rows beyond
  ``HEIGHT``.
* A buffer becomes complete at ``END`` only when all of its rows were stored
  whole, so a frame whose last row burst a loss cut is dropped with the loss.
  A luma row that finds no room in the FIFO marks its frame damaged, and no
  later row of that frame is entered. The frame is then not stored whole,
  and its buffer is freed at the next ``BEGIN``.
* The luma and mask write FIFOs are held in a unit reset for the whole loss
  hold and for as long as either SDRAM is not initialized, and the words in
  them are dropped.

A frame whose ``ACT_FS`` arrives while the two SDRAMs are not both
initialized (``STATUS`` bit 3 low) is not stored: it takes no buffer, its
luma and mask are not written, and it is not counted as damaged. The first
frame that starts once both are initialized is stored as frame A of a relock
is, below.

A single bad line marks its frame damaged. A bad blanking line damages the
next frame. A frame whose ``ACT_FS`` is lost is not stored, and its bad line
damages the next frame. Every mask that uses a damaged
frame as current or previous is written all-clear and invalid, so the
recursion restarts.

Relock is the first ``ACT_FS`` after the link is aligned. Let frame A be the
frame that starts there and B the next. A is stored, and its mask is written
all-clear and invalid because no previous luma exists. B's mask is refined
with an all-clear prior.

.. list-table:: Return of refined masks (1080p60, line time 14.81 us)
   :header-rows: 1

   * - Event
     - Input lines after relock
   * - frame A ends
     - 1080
   * - frame B ends
     - 1125 + 1080 = 2205
   * - B's mask complete in memory
     - about 2205 + 23 = 2228 expected, at most 2205 + 45 = 2250, which is
       exactly two frames (2 x 1125)
   * - display picks up B's mask
     - at its next frame start, up to one display frame (1125 lines) later,
       so at most 3375 lines after relock

The requirement's two frames are met in memory. The display pick-up is a
separate figure of at most one more display frame, because the display only
changes buffer at its own frame start.

The 64-line limit. A mask must be complete in memory within 64 input line
times of its frame's last active line. The working deadline is 45 lines,
because the warp of the next frame opens the mask at the next frame start,
which is ``V_TOTAL - HEIGHT`` lines after the last line (45 at 1080p60). The
pixel path lags the input by about 27 rows (guide luma 3 rows below the vote's
second stage, 3 more for its first stage, and 19 current-frame rows below the
guide for the largest vertical vector and the 5x5 window), which the pair
schedule clears in about 20 line times after the last line. The mask write
burst adds under 1 line, so we expect about 23 lines, against 45 and 64.

Registers
---------

Registers are 16 bits wide behind a mode-0 SPI slave. The map is in
doc/interface.rst. Every control register is double-buffered. A write changes
nothing until ``COMMAND.APPLY``, and the written values take effect together
at the first frame start (``ACT_FS``) after it. A change of ``WIDTH`` or ``HEIGHT``
takes effect only through a relock, which writing ``RELOCK`` starts.

Differences from the plan
-------------------------

* The divergence reaches 8 blocks across and 4 block rows up and down, and the
  vectors are sent three block rows ahead, so that opposing motion of +60 and
  -60 pixels (a 60-pixel band at the midpoint) gets a sign.
* The backward vector is defined as pointing from the current frame to the
  previous one and is negated on reception (``BWD_NEGATE``).
* Each lane has a word delay of 0 to 3 words after its word slip, set from the
  line start marker, so lanes cannot settle one whole word apart.
* The SDRAM DQ registers are clocked by the memory clock, and the SDRAM clock
  pin is phase-shifted instead. This removes the capture-clock crossing.
* The SDRAMs are 512 Mb parts with 512-column pages, so that a 480-word luma
  row is one page.
