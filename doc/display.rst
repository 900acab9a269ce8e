Display output and registers
============================

``display_out`` generates display timing from the display registers, claims a
mask buffer at each display frame start, unpacks mask words from the display
FIFO and forms the 14-bit output word. ``tx_phy`` serializes that word onto
the two output lanes and the clock lane. ``spi_regs`` holds the register file
behind the SPI slave. The output word, the register map and the memory
system's display ports are defined in the specification (Output link) and in
Ports, registers and unit interfaces. This note gives what those leave open.

Display timing
--------------

The timing generator counts display clocks in a line (``hcount``, 0 to
``DISP_H_TOTAL - 1``) and lines in a frame (``vcount``, 0 to
``DISP_V_TOTAL - 1``). Each display clock carries two pixels.

.. list-table::
   :header-rows: 1

   * - Signal
     - High when
   * - ``DE``
     - ``hcount < DISP_H_ACTIVE`` and ``vcount < DISP_V_ACTIVE``
   * - ``HS``
     - ``DISP_H_SYNC_START <= hcount < DISP_H_SYNC_END``, on every line
   * - ``VS``
     - ``DISP_V_SYNC_START <= vcount < DISP_V_SYNC_END``, for whole lines

The display frame starts at the first clock of vertical blanking (line
``DISP_V_ACTIVE``, clock 0). The register values that have crossed from the
core are applied on the way into that clock, so the first blanking clock
already runs on the new values, and ``vcount`` is set to the new
``DISP_V_ACTIVE``. A write during a frame therefore changes nothing before the
next frame start. The registers are expected to satisfy
``DISP_H_ACTIVE < DISP_H_TOTAL`` and ``DISP_V_ACTIVE < DISP_V_TOTAL``. For
other values the timing keeps running and a frame start still comes at least
once per ``DISP_V_TOTAL`` lines, so a later write recovers it.

The vertical blanking must last at least 370 display clocks. The claim answer
takes up to 64 display clocks, and the fetch of row 0 behind a burst of
another client up to 543 memory clocks at full width (SDRAM channels, Display
FIFO depth), which is 302 display clocks. With less blanking, a frame may be
sent all-clear or underflow at its first line.

After a display reset the counters wait at the first clock of vertical
blanking, with every output bit 0, until the first register word has crossed
(a few display clocks), or for 4095 clocks if the core is held in reset. Then
the frame start happens as usual and claims a buffer.

The output word leaves ``display_out`` three display clocks after the
counters (two pipeline stages and the output register).

Output word
-----------

The fields are those of the specification (Output link). ``M0`` and ``M1`` of
display clock ``h`` in active line ``y`` are pixels ``2h`` and ``2h + 1`` of
row ``y``. Each mask word carries 8 pixels, pixel 0 in bits 3:0, so one word
is read every 4 display clocks, at the clocks where ``hcount`` is a multiple
of 4.

``TAG`` and ``REFINED`` change only in the first clock of vertical blanking,
and the values sent from that clock describe the frame whose active lines
have just gone out. They cannot describe the coming frame, because the claim
answer arrives up to 64 clocks after the frame start and an underflow can
happen at any point of the active lines. A receiver should therefore take
``TAG`` and ``REFINED`` during blanking (for example at ``VS``) and label the
frame it has just received.

* ``TAG`` is the claimed frame number modulo 4 when the claim answer came in
  time with ``ok`` set, and 0 otherwise.
* ``REFINED`` is 1 when every mask pixel of that frame came from the claimed
  buffer, and 0 when any part of it was the all-clear substitute.

Buffer claim and flush
----------------------

At the frame start ``display_out`` pulses ``disp_claim`` and raises
``disp_flush``. ``disp_flush`` stays high until ``disp_claim_done`` arrives,
or until the first active clock if no answer has come by then. An answer is
taken only in that window, so an answer in any other cycle (such as the first
cycle after a display reset) is ignored.

The rest of a claimed buffer can be left in the FIFO when a frame ends early
(after an underflow, in an all-clear frame that reads nothing, or after a
display reset). The memory system discards it at the next claim, and answers
the claim only after these steps:

* it resets the write side of the display FIFO, which puts the whole FIFO
  through its unit reset, and waits until the FIFO is ready again;
* it switches its display stream to row 0 of the newly claimed buffer, and
  drops any words of the old buffer still in flight from the SDRAM.

Every word the display reads after ``disp_claim_done`` therefore belongs to
the new buffer, starting at row 0. ``disp_rd_ready`` is low from the claim
until the answer, and it is high only in the read clocks of an active line of
a frame that reads its buffer.

The top level leaves ``disp_flush`` unconnected. If it held the read side of
the FIFO in reset, the FIFO would stay busy while the memory system waits for
it to reopen, no answer would come before the first active clock, and every
frame would go out all-clear. The display unit testbench, whose memory model
answers without waiting for the FIFO, uses ``disp_reset || disp_flush`` as the
read-side reset of its FIFO.

All-clear rules
---------------

A frame reads its buffer, and sends its mask pixels, only if all of these
hold at its first active clock:

* the claim answer came before the first active clock, with ``ok``,
  ``valid`` and ``sized`` set;
* ``FORCE_ALL_CLEAR`` (working copy) is 0;
* ``DISP_H_ACTIVE`` equals ``WIDTH / 2`` and ``DISP_V_ACTIVE`` equals
  ``HEIGHT`` (``2 * DISP_H_ACTIVE == WIDTH`` is compared exactly).

Otherwise every mask pixel of the frame is 0, the display reads nothing from
its FIFO, and ``REFINED`` for the frame is 0. The memory system still fetches
the claimed buffer into the display FIFO, and the next claim discards it.
``FORCE_ALL_CLEAR``, ``WIDTH`` and ``HEIGHT`` are taken at the frame start
together with the timing registers.

The claim carries the frame's ``WIDTH`` and ``HEIGHT``, and the memory system
sets ``sized`` when the claimed buffer was written with that row length
(``WIDTH / 8`` words) and that row count. Each buffer keeps the size that its
writer took at its ``BEGIN``. Without this check a claim served between a
``RELOCK``'s new size and its ``LOSS`` would show the newest mask of the old
size, because the ``LOSS`` can wait behind the ``END`` of the frame in flight
while a claim is served ahead of pending events.

Underflow
~~~~~~~~~

If the FIFO has no word at a read clock, the mask is 0 from that clock to the
end of the frame, ``REFINED`` of the frame becomes 0, and ``disp_underflow``
pulses. The reads go on at the normal rate for the rest of the frame, so
every later line that finds the FIFO empty at a read clock also pulses once.
``disp_underflow`` pulses at most once per line.

A memory reset during the active lines has the same effect. The display FIFO
goes through its unit reset, so the next read clock underflows, the lines
already sent keep their mask pixels, and the frame ends with ``REFINED`` 0.

Status towards the core
~~~~~~~~~~~~~~~~~~~~~~~

``display_out`` brings its status into the core domain itself.

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
     - Register use
   * - ``core_underflow``
     - one pulse per ``disp_underflow``
     - ``DISP_UNDERFLOWS`` and ``IRQ_STATUS`` bit 2
   * - ``core_repeat``
     - one pulse when a claim answers ``ok`` with the same frame number as
       the claim before, which also answered ``ok``
     - ``DISP_REPEATS``
   * - ``core_refined``
     - the ``REFINED`` bit being sent
     - ``STATUS`` bit 4

``DISP_SKIPS`` is not counted here, because only the buffer manager knows
which completed masks were never claimed.

Transmit PHY
------------

``tx_phy`` holds the display PLL, ECLKSYNCB, CLKDIVF (``"3.5"``) and one
ODDR71B for each of ``tx_data[0]``, ``tx_data[1]`` and ``tx_clk``. Lane ``k``
sends ``Lk`` with bit 6 first. The ODDR71B sends D0 first, so bit 6 goes to
D0 and bit 0 to D6. The clock lane sends the constant 1100011 in the same
order. The PLL settings and the gearbox start are in Clocks and resets.

SPI slave
---------

The protocol is that of Ports, registers and unit interfaces (SPI access).
The slave samples ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` through two
flops on the 90 MHz core clock. These details are left open there:

* ``spi_miso`` changes 3 to 4 core clocks (33 to 45 ns) after the rising edge
  of SCK that ends the previous bit, not at the falling edge. With the
  synchronizer delay a change at the falling edge would leave a 10 MHz master
  under 10 ns of setup. The master still samples on the rising edge, and its
  hold time must be under 33 ns.
* During the command byte and after the 24th bit ``spi_miso`` is 0. It is
  gated by the raw ``spi_cs_n``, so it is low as soon as ``spi_cs_n`` rises.
* One transaction is made per ``spi_cs_n`` low period. SCK edges after the
  24th are ignored.
* SCK must stay below 10 MHz with high and low times of at least 3 core
  clocks (34 ns), and ``spi_cs_n`` must be high for at least 3 core clocks
  between transactions.

Register storage
~~~~~~~~~~~~~~~~

The register map is in Ports, registers and unit interfaces (Registers).

* ``WIDTH`` and ``HEIGHT`` keep bits 10:0, ``MEM_READ_LATENCY`` bits 2:0, the
  last word of each shape bit 0, ``CONTROL`` bits 1:0 and ``IRQ_ENABLE``
  bits 4:0. Other bits read 0. Every other RW register keeps 16 bits. Values
  are not range checked.
* ``WIDTH``, ``HEIGHT`` and ``MEM_READ_LATENCY`` are copied to their outputs
  in every core clock while the loss hold (``STATUS`` bit 5) is active, so the
  outputs change only during a loss.
* ``LINE_TIME``, ``MASK_TIMEOUT`` and the display timing registers drive
  their outputs at once. The display applies its registers at its own frame
  start.
* An ``APPLY`` written in the cycle of a frame start arms the next frame
  start. If ``APPLY`` was already pending, the copy is made in that cycle and
  ``APPLY_PENDING`` stays set. ``apply_done`` pulses in the cycle after each
  copy.
* ``CLEAR_COUNTERS`` clears ``MASK_LATENCY_MAX`` but not ``MASK_LATENCY``.
  ``relock_request`` and ``clear_counters`` pulse for one core clock in the
  cycle after the ``COMMAND`` write.
* ``irq_n`` is registered, one core clock after ``IRQ_STATUS`` and
  ``IRQ_ENABLE``.

The reset values of the model parameters are parameters of ``spi_regs``, set
to the defaults of the pixel model notes (Registers).

.. list-table::
   :header-rows: 1

   * - Parameter
     - Address
     - Default
   * - ``SSD_THRESHOLD_RESET``
     - 0x10
     - 200
   * - ``SSD_SHIFT_RESET``
     - 0x11
     - 8
   * - ``DIV_THRESHOLD_RESET``
     - 0x12
     - 32
   * - ``BLEND_WEIGHT_RESET``
     - 0x13
     - 15
   * - ``EDGE_THRESHOLD_RESET``
     - 0x14
     - 30
   * - ``MODEL_SPARE0_RESET``, ``MODEL_SPARE1_RESET``
     - 0x15, 0x16
     - 0

Event inputs
~~~~~~~~~~~~

The counters and interrupt bits take one-cycle pulses in the core domain.
``loss_event`` counts ``LOSSES`` and sets IRQ bit 0, ``relock_event`` sets
bit 1, ``underflow_event`` counts ``DISP_UNDERFLOWS`` and sets bit 2,
``writer_drop_event`` counts ``WRITER_DROPS`` and sets bit 3. ``frame_start``
both counts ``FRAMES_IN`` and makes the ``APPLY`` copy, and ``mask_done``
counts ``MASKS_WRITTEN`` and loads ``mask_latency``.

Verification
------------

Every testbench prints a final line ``N passed, M failed``, and every
``run.sh`` exits non-zero on a failure. Each run is repeated with planted
input faults (``+fault=NAME``), and each must then report a failure.

.. list-table::
   :header-rows: 1

   * - Suite
     - Checks
     - Planted faults
   * - ``tests/unit/spi_regs``
     - reset value and read back of all 128 addresses, two write patterns,
       transactions cut after 1 to 23 bits, ``APPLY`` across a frame start,
       every concurrent-access rule, counter saturation, ``CLEAR_COUNTERS``,
       interrupts, relock registers, SPI writes in mid-frame with frames
       running, a core reset in mid-transaction and an access whose first SCK
       edge is in the first cycle after reset. Verilator and Icarus
     - a write before the reset check, a flipped data bit, an uncut write,
       no frame start, a frame start one cycle late, too few increments, an
       increment one cycle late, an event one cycle early, an event before
       the clear, no loss hold, a frame start the monitor does not accept,
       no reset, ``miso`` observed before its gate
   * - ``tests/unit/display``, ``display_out``
     - every output word against a reference model for one 1100 x 1125 frame
       at the reset values and 20 short frames (48 x 40 and 40 x 30), claim
       answers late, failed, invalid and repeated, forced all-clear,
       horizontal and vertical size mismatch, a claimed buffer written at
       another size (all-clear, ``REFINED`` 0, no FIFO read, the next frame
       refined), ``disp_claim_width`` and ``disp_claim_height`` equal to the
       ``WIDTH`` and ``HEIGHT`` taken at the frame start and held through a
       write in mid-frame, underflow, a slow stream, a
       display reset and a core reset in mid-frame, an answer in the first
       cycle after reset, TAG and REFINED changes, mask bits outside DE,
       event counts in the core. Verilator only
     - wrong tag, wrong buffer data, no stream restart at a claim, force not
       set, a sync moved by one clock, no display reset, underflow one line
       late, an early answer, a repeat that is not one, ``sized`` answered 1
       for the buffer of another size
   * - ``tests/unit/display``, ``tx_phy``
     - 400 words through the PLL, ECLKSYNCB, CLKDIVF and ODDR71B models,
       clock lane 1100011 in every word, words in order, divided clock
       period. Verilator only
     - lanes swapped in one word, bit order reversed in one word, one clock
       lane bit flipped
   * - ``tests/unit/clock_reset``
     - see Clocks and resets (Verification)
     - five, listed there

The display testbench is not run under Icarus, because the full-size frame
takes 1.24 million display clocks. The SPI register testbench peeks at the
internal write strobe and read capture cycle to place events in exactly the
cycle that a concurrent-access rule names.
