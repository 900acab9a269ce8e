Ports, registers and unit interfaces
====================================

Top-level ports
---------------

The pins and I/O standards are in doc/pins.rst. Differential ports are
declared once, on the true pin of their pair.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``rx_clk``
     - in
     - 1 pair
     - input link clock, 74.25 MHz, LVDS
   * - ``rx_data``
     - in
     - 4 pairs
     - input link lanes 0 to 3, 519.75 Mb/s, LVDS
   * - ``tx_clk``
     - out
     - 1 pair
     - output link clock, LVDS
   * - ``tx_data``
     - out
     - 2 pairs
     - output link lanes 0 and 1, LVDS
   * - ``disp_osc``
     - in
     - 1
     - 74.25 MHz display oscillator
   * - ``lsd_*``, ``msd_*``
     - 
     - 57 each
     - luma and mask SDRAM: ``dq[31:0]`` (inout), ``dqm[3:0]``, ``a[12:0]``,
       ``ba[1:0]``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``cke``, ``clk``
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - 1 each
     - register access, SPI mode 0
   * - ``spi_miso``
     - out
     - 1
     - register read data
   * - ``rst_n``
     - in
     - 1
     - board reset, active low, asynchronous
   * - ``irq_n``
     - out
     - 1
     - interrupt, active low, level

SPI access
----------

A transaction is 24 SCK cycles while ``spi_cs_n`` is low: a command byte
``{READ, ADDR[6:0]}`` and 16 data bits, most significant first. Data is sampled
on the rising edge of SCK and changed on the falling edge. On a read,
``spi_miso`` carries the register value captured after the command byte. On a
write, the register is written after the 24th bit. A transaction cut short by
``spi_cs_n`` rising writes nothing. SCK may run up to 10 MHz, because it is
sampled by the 90 MHz core clock. ``spi_miso`` is driven low while
``spi_cs_n`` is high.

Registers
---------

Control registers are written into a shadow copy. Writing ``APPLY`` to
``COMMAND`` arms the shadow, and the whole shadow is copied to the working
registers at the next input frame start (the ``ACT_FS`` word), so a frame is
never processed with a partly written shape. ``STATUS.APPLY_PENDING`` reads 1
until the copy is made. Reads return the shadow. Display timing registers are
applied by the display at its next frame start instead. ``WIDTH``, ``HEIGHT``
and ``MEM_READ_LATENCY`` take effect only through a relock (``COMMAND.RELOCK``),
which is a loss. A ``RELOCK`` written during a loss hold joins that hold and
counts no new loss. ``WIDTH``, ``HEIGHT`` and ``MEM_READ_LATENCY`` are still
taken during the hold.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0xB7C5
     - identification
   * - 0x01
     - ``STATUS``
     - RO
     - 
     - bit 0 receive PLL locked, 1 link aligned, 2 frame seen since relock,
       3 both SDRAMs initialized, 4 display sending a refined mask, 5 loss
       hold active, 6 ``APPLY_PENDING``
   * - 0x02
     - ``CONTROL``
     - RW, applied
     - 0x0002
     - bit 0 ``FORCE_ALL_CLEAR``, bit 1 ``BWD_NEGATE``
   * - 0x03
     - ``COMMAND``
     - WO
     - 
     - bit 0 ``APPLY``, bit 1 ``RELOCK``, bit 2 ``CLEAR_COUNTERS``, self
       clearing, reads 0
   * - 0x04
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 loss, bit 1 relock, bit 2 display underflow, bit 3 writer drop,
       bit 4 pixel path fault (any ``PATH_FAULTS`` event)
   * - 0x05
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits; ``irq_n`` is low, one core clock later, while any enabled
       status bit is set
   * - 0x06
     - ``WIDTH``
     - RW, relock
     - 1920
     - active pixels per line, multiple of 64, 64 to 1920
   * - 0x07
     - ``HEIGHT``
     - RW, relock
     - 1080
     - active lines, multiple of 8, 16 to 1080
   * - 0x08
     - ``LINE_TIME``
     - RW
     - 1334
     - core clocks per input line time; the line timeout is twice this
   * - 0x09
     - ``MASK_TIMEOUT``
     - RW
     - 1189
     - input line times without a completed mask before the display is
       sent all-clear (one frame plus 64 lines)
   * - 0x0A
     - ``MEM_READ_LATENCY``
     - RW, relock
     - 5
     - memory clocks from READ to capture of the first word (4 to 7)
   * - 0x10 to 0x16
     - model parameters
     - RW, applied
     - see doc/model.rst
     - ``SSD_THRESHOLD``, ``SSD_SHIFT``, ``DIV_THRESHOLD``, ``BLEND_WEIGHT``,
       ``EDGE_THRESHOLD`` and two spare addresses
   * - 0x18 to 0x1B
     - ``GUIDE_SHAPE``
     - RW, applied
     - all ones
     - bits 15:0, 31:16, 47:32, 48 of the 49-bit shape
   * - 0x1C to 0x1F
     - ``VOTE_SHAPE``
     - RW, applied
     - all ones
     - as ``GUIDE_SHAPE``
   * - 0x20
     - ``DISP_H_TOTAL``
     - RW, display
     - 1100
     - display clocks per line (two pixels each)
   * - 0x21
     - ``DISP_H_ACTIVE``
     - RW, display
     - 960
     - must equal ``WIDTH / 2``, or the display sends all-clear
   * - 0x22
     - ``DISP_H_SYNC_START``
     - RW, display
     - 1004
     - first clock of HS
   * - 0x23
     - ``DISP_H_SYNC_END``
     - RW, display
     - 1026
     - first clock after HS
   * - 0x24
     - ``DISP_V_TOTAL``
     - RW, display
     - 1125
     - lines per display frame
   * - 0x25
     - ``DISP_V_ACTIVE``
     - RW, display
     - 1080
     - must equal ``HEIGHT``, or the display sends all-clear
   * - 0x26
     - ``DISP_V_SYNC_START``
     - RW, display
     - 1084
     - first line of VS
   * - 0x27
     - ``DISP_V_SYNC_END``
     - RW, display
     - 1089
     - first line after VS
   * - 0x30
     - ``BAD_LINES``
     - RO, counter
     - 0
     - lines, active or blanking, with a wrong or missing CRC or with other
       than ``WIDTH / 2`` data entries
   * - 0x31
     - ``LOSSES``
     - RO, counter
     - 0
     - losses declared
   * - 0x32
     - ``FRAMES_IN``
     - RO, counter
     - 0
     - input frame starts
   * - 0x33
     - ``MASKS_WRITTEN``
     - RO, counter
     - 0
     - masks that the mask buffer manager made complete, valid or not. A
       mask whose rows were not all stored whole is not counted
   * - 0x34
     - ``DAMAGED_FRAMES``
     - RO, counter
     - 0
     - frames that reached their last active line damaged: a bad line in the
       frame or in the vertical blanking before it, an ``ACT_FS`` before the
       frame before it had ended, or a luma row that found no room in the
       write FIFO. A frame cut by a loss is not counted
   * - 0x35
     - ``DISP_REPEATS``
     - RO, counter
     - 0
     - display frames that reused the mask of the frame before
   * - 0x36
     - ``DISP_SKIPS``
     - RO, counter
     - 0
     - completed masks never displayed
   * - 0x37
     - ``DISP_UNDERFLOWS``
     - RO, counter
     - 0
     - display lines that found the display FIFO empty
   * - 0x38 to 0x3B
     - ``LANE_STATUS0`` to ``3``
     - RO
     - 
     - bits 6:0 DELAYF tap, 9:7 bit slips, 11:10 word delay, 15 lane
       aligned
   * - 0x3C
     - ``MASK_LATENCY``
     - RO
     - 0
     - input line times from the last active line of a frame to its mask
       being complete in memory, for the last mask. It is counted in ticks
       of a free-running ``LINE_TIME`` counter from the line end of the
       frame's last active line to its ``MASK_END``, so it is the exact time
       rounded up or down. It is taken when the memory makes that mask
       complete, so a mask not stored whole leaves it unchanged
   * - 0x3D
     - ``MASK_LATENCY_MAX``
     - RO
     - 0
     - largest ``MASK_LATENCY`` since counters were cleared
   * - 0x3E
     - ``WRITER_DROPS``
     - RO, counter
     - 0
     - frames not stored because no buffer was free
   * - 0x3F
     - ``PATH_FAULTS``
     - RW1C
     - 0
     - bit 0 a row pair overran its time, bit 1 a mask pair was dropped
       for want of room in the mask write stream, bit 2 a pixel found the
       divergence signs of its block row missing, bit 3 a row pair started
       before its prior-mask rows were in the warp cache

Counters saturate at 0xFFFF and clear on ``CLEAR_COUNTERS`` and on a core
reset. ``PATH_FAULTS`` bits are sticky and clear on a write of 1, on
``CLEAR_COUNTERS`` and on a core reset. Every fault sets its bit and
``IRQ_STATUS`` bit 4 in the next core clock, whether or not the bit was
already set. None of them is expected at full width with the input timing
of the specification, so a set bit shows input timing outside it, or a frame
narrower than the pixel path can keep up with. An access to an unlisted
address reads 0 and writes nothing.

Concurrent accesses
~~~~~~~~~~~~~~~~~~~

* A write and a frame start in the same core cycle. The write lands in the
  shadow, and the copy takes the shadow as it was before the write.
* ``APPLY`` written while already pending. It stays pending, and the copy
  takes the shadow at the frame start.
* ``CLEAR_COUNTERS`` and a counter increment in the same cycle. The counter
  reads 0 afterwards (the increment is lost).
* ``CLEAR_COUNTERS`` or a write of 1 to a ``PATH_FAULTS`` bit in the cycle
  of its fault. The bit reads 1 afterwards.
* A read of ``IRQ_STATUS`` and a new event in the same cycle. The read
  returns the old value and the new bit is set afterwards. A write of 1 to a
  bit in the cycle its event recurs leaves the bit set.
* A frame start and a loss. A frame whose ``ACT_FS`` is still in the receiver
  when the loss is declared (within about 9 link clocks of the receive PLL
  losing lock) may or may not be counted in ``FRAMES_IN``. The order is
  free.

Unit interfaces
---------------

All unit ports are active high and synchronous to the clock named. Streams
use ``valid`` and ``ready``, and a word moves in a cycle where both are high.

Receive stream
~~~~~~~~~~~~~~

``link_rx`` writes one 32-bit entry per data clock and one per line end into
``rx_fifo``. The core reads them in order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - kind: 0 data clock of an active line, 1 data clock of a blanking line,
       2 line end, 3 link aligned (written once after each alignment)
   * - 29
     - frame start (the ``ACT_FS`` clock)
   * - 28
     - line start (data clock 0)
   * - 21
     - on a line end, 1 if the line CRC was good
   * - 20:16
     - payload bits ``P``
   * - 15:8
     - ``Y1``
   * - 7:0
     - ``Y0``

If ``rx_fifo`` is not ready, the entry is lost and the next line end reports a
bad CRC.

Memory system, core side
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port group
     - Signals
     - Rule
   * - luma write
     - ``luma_wr_valid``, ``luma_wr_ready``, ``luma_wr_data[31:0]``,
       ``luma_wr_last``, ``luma_wr_first``, ``luma_wr_level[10:0]``
     - rows 0 to HEIGHT-1 of the frame begun by the last ``LUMA_BEGIN``,
       each exactly ``WIDTH / 4`` words, ``last`` on the final word of each
       row and ``first`` on the first word of row 0. ``level`` is the write
       FIFO's fill in words, so that the core enters only rows that fit
   * - previous luma
     - ``prev_req_valid``, ``prev_req_ready``, ``prev_req_row[10:0]``,
       ``prev_rd_valid``, ``prev_rd_ready``, ``prev_rd_data[31:0]``,
       ``prev_rd_last``
     - one whole row per request from the buffer opened by ``PREV_OPEN``
   * - mask write
     - ``mask_wr_*`` as luma write, without ``level``
     - rows of the mask begun by ``MASK_BEGIN``, each exactly ``WIDTH / 8``
       words
   * - warp read
     - ``warp_req_*``, ``warp_rd_*`` as previous luma
     - rows from the buffer opened by ``WARP_OPEN``
   * - events
     - ``event_valid``, ``event_ready``, ``event_code[3:0]``,
       ``event_frame[7:0]``, ``event_flag``
     - see the table below
   * - answers
     - ``answer_valid``, ``answer_code[3:0]``, ``answer_ok``,
       ``answer_frame[7:0]``
     - one per ``*_OPEN`` and ``*_BEGIN``, in order
   * - status
     - ``mem_ready``, ``mem_read_latency[2:0]``, ``width[10:0]``,
       ``height[10:0]``
     - ``mem_ready`` high once both SDRAMs are initialized. The quasi-static
       inputs change only during a loss
   * - loss hold
     - ``loss_hold``
     - high through the receive reset hold of ``link_monitor``. Both write
       FIFOs are reset as a unit while it is high and while ``mem_ready`` is
       low, so a row that a loss cut short is never stored
   * - skips
     - ``skip_pulse``
     - one clock per completed mask freed without a display claim
       (``DISP_SKIPS``)
   * - writer drops
     - ``writer_drop_pulse``
     - one clock per ``LUMA_BEGIN`` or ``MASK_BEGIN`` refused for want of a
       free buffer (``WRITER_DROPS``)
   * - completed masks
     - ``mask_complete_pulse``
     - one clock per mask buffer made complete (``MASKS_WRITTEN``, and the
       end point of ``MASK_LATENCY``)

.. list-table:: Buffer events
   :header-rows: 1

   * - Code
     - Event
     - Meaning
   * - 1
     - ``LUMA_BEGIN``
     - claim a luma buffer for frame ``event_frame``
   * - 2
     - ``LUMA_END``
     - luma frame complete, ``event_flag`` is its valid flag
   * - 3
     - ``PREV_OPEN``
     - open the luma buffer of frame ``event_frame`` (n-1)
   * - 4
     - ``PREV_CLOSE``
     - release it
   * - 5
     - ``MASK_BEGIN``
     - claim a mask buffer for frame ``event_frame``
   * - 6
     - ``MASK_END``
     - mask complete, ``event_flag`` is its valid flag
   * - 7
     - ``WARP_OPEN``
     - open the mask buffer of frame ``event_frame`` (n-1)
   * - 8
     - ``WARP_CLOSE``
     - release it
   * - 9
     - ``LOSS``
     - drop frames in flight, release every core agent, invalidate every
       complete buffer
   * - 10
     - ``STALE``
     - invalidate every complete mask buffer (no mask within
       ``MASK_TIMEOUT``)

Memory system, display side
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signals
     - Rule
   * - ``disp_claim``
     - pulse at the first clock of display vertical blanking; the display
       releases its buffer and claims the newest complete mask
   * - ``disp_claim_width[10:0]``, ``disp_claim_height[10:0]``
     - ``WIDTH`` and ``HEIGHT`` that the display frame took at its start,
       carried with the claim
   * - ``disp_claim_done``, ``disp_claim_ok``, ``disp_claim_valid``,
       ``disp_claim_sized``, ``disp_claim_frame[7:0]``
     - answer, at most 64 display clocks after the claim; ``ok`` is 0 when no
       buffer is complete, ``sized`` is 1 when the buffer was written at the
       claim's width and height
   * - ``disp_rd_valid``, ``disp_rd_ready``, ``disp_rd_data[31:0]``
     - mask words of rows 0 to HEIGHT-1 of the claimed buffer, 8 pixels
       each, pixel 0 in bits 3:0, only when ``ok``
   * - ``disp_underflow``
     - pulse from the display when it needed a word that was not there
