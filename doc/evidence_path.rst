Evidence path
=============

The unit ``evidence_path`` (in ``rtl/pixel/``) is the back end of the first
pixel path. It takes the SSDs of both rows of a pair from ``ssd_path``, one
pixel of each row per clock, forms the signed evidence ``E`` of Pixel model
(Divergence and Evidence) bit for bit, and sends it to the frame sequencer as
whole mask rows. The core writes these rows as the mask, which is the model's
evidence mode. It runs in the core domain at 90 MHz and never stalls
``ssd_path``.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Job
   * - ``evidence_path``
     - input registers, wiring
   * - ``divergence``
     - divergence per block, one block row at a time, and the sign store
   * - ``evidence``
     - smaller SSD, excess, shift and saturation, sign, forced clear
   * - ``mask_pack``
     - 8 pixels to a word, row RAM, rows out in order

Divergence engine
-----------------

The divergence of block ``(r, c)`` separates into a sum over rows followed by
a sum over columns. With every block index clamped to the frame, we form two
column sums for each column ``c`` of block row ``r``:

.. code-block:: text

   SX9(c) = sum j=-4..4 of sx(r+j, c)                               12 bits
   DY(c)  = sum k=1..4 of sy(r+k, c) - sy(r-k, c)                   11 bits
   D(c)   = sum k=1..8 of SX9(c+k) - SX9(c-k)  +  sum j=-8..8 of DY(c+j)

The engine reads the 9 blocks ``(r-4, c)`` to ``(r+4, c)`` from the
divergence port of the vector buffer, one a clock, and gets both column sums
from them. It then updates ``D`` as a running sum over a window of 17
columns:

.. code-block:: text

   D(c+1) = D(c) + SX9(c+9) - SX9(c+1) - SX9(c) + SX9(c-8) + DY(c+9) - DY(c-8)

Column 0 fills the whole window, which starts the sum at ``c = -8`` with
``D = 17 DY(0)``, and this is exactly the left clamp. For the right clamp the
engine reads 8 more column slots that repeat column ``C - 1``. Slot ``s``
gives ``D(s - 8)``, so a block row takes ``C + 8`` slots of 9 reads.

* The update is spread over four registered adds, since a column comes only
  every 9 clocks.
* The sign (01 for +1, 11 for -1, 00 for 0) goes into a store of 512 x 2 bits.
  Block row ``r`` is kept in half ``r mod 2``, so row ``r + 1`` can be computed
  while the pairs of row ``r`` read their signs.
* Each half records which block row it holds. A pixel whose block row is not
  in the store raises ``sign_late`` and an assertion in simulation.

The vector port is used as ``ssd_path`` gives it (Compensation error path,
Ports). ``vec_rd_row`` is the block row of the frame, because the vector
buffer adds its own ring base. The vectors are clamped, and the backward
vector comes out already negated when ``bwd_negate`` is set, so
``sx = fx + bx`` and ``sy = fy + by`` on the port are the model's sums. The
data arrive 4 clocks after the address, and the engine allows 6 (its address
register and its input register).

Schedule
~~~~~~~~

A block row takes ``9(C + 8) + 12`` clocks from its launch to its last sign,
2,244 clocks (24.9 us) at full width. Row ``r`` is launched when all of these
hold:

* The records of block row ``k = min(r + 4, R - 1)`` are stored. They come in
  lines ``8k - 24`` to ``8k - 17`` (Occlusion mask refiner specification,
  Block records), so the engine counts ``line_start`` pulses and waits for the
  start of line ``8k - 16``. For ``k <= 2`` the records arrive before
  ``frame_start``, and no line is needed.
* The 4 pairs of block row ``r - 2`` have left the evidence stage, so its
  half of the store is free.
* Row ``r - 1`` is finished, and the launch conditions have settled (7 clocks
  after ``frame_start``, 4 after a row). The 7 clocks also cover the two
  clocks in which the vector ring moves its base.

The engine stops after the last block row of a frame, because the frame size
may change in the blanking before the next ``frame_start``.

Margin
~~~~~~

For ``r + 4 < R`` the line count is the condition that binds. Pair ``8r``
comes out of ``ssd_path`` 53 clocks after the last word of row ``8r + 19``
(Compensation error path, Ports), three line times and one row of words after
line ``8r + 16`` starts. The launch comes 3 clocks after that line's
``line_start``. With ``L`` clocks per line and ``S`` clocks from the first to
the last word of a row, the signs are ready before the first pixel of pair
``8r`` by

.. code-block:: text

   margin = 3L + S - 9C - 35 clocks

At 1080p60 (``L`` = 1333.3, ``S`` = 1164) this is about 2,970 clocks. Near
the end of a frame the last pairs run back to back, and row ``r`` is then
launched a few clocks after pair ``8r - 8`` starts. Four pairs pass before
pair ``8r``, which leaves about ``4W - 9(C + 8) - 18`` clocks, 5,430 at full
width and 94 at ``W = 64``.

The input link sends every line in at least ``W/2 + 18`` link clocks at
74.25 MHz, so ``L >= 0.606 W + 22`` and ``S = 0.606 W`` in core clocks, and the
margin is at least ``1.3 W + 30`` clocks. The testbench runs lines faster
than the link can (``L = W/2 + 11``, ``S = W/2``, the fastest that the fill
rule of ``ssd_path`` accepts for rows from 40 on). The margin there is
``0.875 W - 2`` clocks, and the measured figures are in the verification
table below.

Evidence
--------

Both rows go through the same five stages, and ``E`` comes out 6 clocks after
the pixel leaves ``ssd_path`` (one of them is the input register).

.. list-table::
   :header-rows: 1

   * - Stage
     - Step
   * - 1
     - ``m = min(SSD_f, SSD_b)``, sign read from the store
   * - 2
     - ``excess = max(m - SSD_THRESHOLD, 0)``, 21 bits
   * - 3
     - ``excess >> SSD_SHIFT``
   * - 4
     - saturation at 7
   * - 5
     - ``E = sign x mag`` as 4-bit two's complement, or 0 when
       ``force_all_clear`` is set or ``mask_valid`` is low

``force_all_clear`` and ``mask_valid`` are applied per pixel, so a
``mask_valid`` that falls in a frame (a damaged frame) clears every later
pixel of that frame.

Mask rows
---------

A word holds 8 pixels of one row (pixel 0 in bits 3:0), and a row is ``C = W/8``
words. Both words of a block column are complete together. The even word is
written at once and the odd word one clock later from a hold register.

The rows are stored back to back in a ring of 1024 words of 32 bits (two
DP16KD). A row that reaches the end of the RAM continues at word 0, and each
word is freed as soon as it is read.

* A pair takes ``2C`` words when its first pixel arrives. A pair that finds
  fewer free words is dropped whole and ``overflow`` pulses, so the other
  rows stay in order. An assertion stops on it in simulation.
* The rows of a pair are sent once its last odd word is written, row ``y``
  first, then row ``y + 1``, with ``path_mask_last`` on word ``C - 1``. The
  first word is read from the RAM 3 clocks after the last pixel of the pair
  reaches ``mask_pack`` and is offered 3 clocks later, which is 12 clocks
  after that pixel leaves ``ssd_path``.
* The RAM output goes through a two-entry queue of registers, so the RAM can
  be read every clock while ready stays high, and then through a skid
  register. ``path_mask_ready`` loads only the skid register, and the queue
  sees the skid's registered ready, because the frame sequencer decodes its
  ready late and far from ``mask_pack``.

Depth
~~~~~

The downstream may hold ``path_mask_ready`` low for

.. code-block:: text

   W - 2C - 3 = 0.75 W - 3 clocks

between the first pixels of two pairs at the inputs of the unit, which is
1,437 clocks (16.0 us) at full width. Pairs come at least ``W`` clocks apart
and a pair takes ``2C`` clocks to send, so each pair leaves 3 clocks spare.

The ring holds what such stalls leave unsent. Let ``A`` be the clocks from a
pair's first pixel at the inputs to its first pixel at ``mask_pack`` (6 here,
51 in the refine path). With pairs back to back, pair ``p`` can be offered
from ``W + 4`` clocks after it reaches ``mask_pack``, and pair ``p + 2``
takes its words ``W - 4`` clocks later. Ready can be low in that time for a
whole stall and for the first ``A`` clocks of the next one, so

.. code-block:: text

   words of pair p sent   >= (W - 4) - (0.75 W - 3) - A = 2C - A - 1
   words of pair p held   <= A + 1

A backlog carried through several pairs shrinks by 3 words a pair, and pairs
further apart only add clocks. When pair ``p + 2`` arrives, the ring holds
the ``2C`` words of pair ``p + 1`` and at most ``A + 1`` of pair ``p``, and
it needs ``2C`` more:

.. code-block:: text

   4C + A + 1 <= 1024

At full width this is 967 words here and 1,012 in the refine path. It holds
for every width of the specification (``C`` up to 240), and at full width for
``A`` up to 63.

Sending earlier cannot replace this room. A pair is complete in the RAM
``A + W + 2`` clocks after its first pixel at the inputs, so even a send that
starts at once leaves up to ``A - 1`` words for the next stall, and four
whole rows at full width have no space for them. Freeing word by word keeps
them in the 64 words that four rows leave over.

The downstream is the mask write FIFO of the memory system (512 words, two
rows), which takes both rows of a pair at once when it is empty. We estimate
that a row in it is written within about 5.6 us: a warp read burst in
progress, a display burst ahead of it, two owed refreshes, and its own burst
of 240 words at 133.3 MHz (1.8 us). The burst overheads and the refresh time
are assumed figures. The stall seen here therefore stays near 500 core
clocks, against 1,437 allowed. At 1080p60 pairs also come 2,667 clocks
apart, except for the last 10 pairs of a frame.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Timing and rule
   * - ``clk``, ``reset``
     - in
     - 1, 1
     - core clock, synchronous reset (active high). Reset clears the engine,
       the store flags, the row RAM pointers and the output queue.
       ``path_mask_valid``, ``overflow`` and ``sign_late`` are low from the
       first clock of reset
   * - ``width``, ``height``
     - in
     - 11, 11
     - frame size as for ``ssd_path``, only bits 10:3 are used. They may change
       only between the last mask word of a frame and the next ``frame_start``
   * - ``ssd_threshold``, ``ssd_shift``, ``div_threshold``
     - in
     - 16 each
     - bits 15:0, 3:0 and 11:0 are used (the register widths of Pixel model,
       Registers). Stable over a frame
   * - ``force_all_clear``, ``mask_valid``
     - in
     - 1, 1
     - every ``E`` is 0 while ``force_all_clear`` is high or ``mask_valid`` is
       low
   * - ``frame_start``
     - in
     - 1
     - the pulse that ``ssd_path`` gets. Drops the pairs and rows in flight and
       restarts the engine at block row 0
   * - ``line_start``
     - in
     - 1
     - the first word of each current-frame row, as on ``cur_line_start`` of
       ``ssd_path``. It may come in the same clock as ``frame_start``
   * - ``ssd_valid``, ``ssd_x``, ``ssd_y``, ``ssd_f_even``, ``ssd_f_odd``,
       ``ssd_b_even``, ``ssd_b_odd``, ``ssd_pair_start``, ``ssd_pair_end``
     - in
     - 1, 11, 11, 21 x 4, 1, 1
     - the outputs of ``ssd_path`` of the same names with ``out`` for ``ssd``.
       Every clock is taken
   * - ``vec_rd_row``, ``vec_rd_col``
     - out
     - 8, 8
     - block of the frame for the divergence port, from a register, clamped
       to the frame
   * - ``vec_rd_fx``, ``vec_rd_fy``, ``vec_rd_bx``, ``vec_rd_by``
     - in
     - 8, 7, 8, 7
     - the vectors of that block 4 clocks after the address
   * - ``path_mask_valid``, ``path_mask_ready``, ``path_mask_data``,
       ``path_mask_last``
     - out, in, out, out
     - 1, 1, 32, 1
     - mask words, rows 0 to ``H - 1`` in order, ``C`` words each, ``last`` on the
       final word of a row. Data hold while valid is high and ready low
   * - ``overflow``
     - out
     - 1
     - one-clock pulse when a pair is dropped for want of room
   * - ``sign_late``
     - out
     - 1
     - one-clock pulse for each pixel whose block row has no signs yet

Every input is registered once at the boundary, and every output comes from a
register.

Frame start and reset
~~~~~~~~~~~~~~~~~~~~~

``frame_start`` drops everything in flight, including a row whose words are
being sent, without a pulse on ``overflow``, because a loss can end a frame
early. The sequencer then sees a short row, so the mask rows of a frame that
ends this way must be discarded there. At 1080p60 the last row of a frame is
sent about 30 line times before the next ``frame_start`` (45 blanking lines,
less the 14.4 line times of the last 10 pairs).

Verification
------------

.. code-block:: text

   BUILD=<folder> tests/unit/evidence_path/run.sh

The script writes the cases with ``make_cases.py`` (the model from
``model/``), lints the RTL with Verilator ``-Wall``, builds the testbench in
Verilator, runs it once clean and once for each planted fault, and runs it
clean in Icarus. It prints ``N passed, M failed`` and exits non-zero on any
failure. Generated cases are written to the build folder and are not kept in
the repository.

The testbench models ``ssd_path`` and the vector buffer from their
documented timing. Pair ``y`` comes out 53 clocks after the last word of row
``min(y + 19, H - 1)``, or straight after pair ``y - 2``. The vector port
answers 4 clocks after the address and flags every read of a block row whose
records would not yet be stored, or would already be overwritten in the ring
of 16 block rows. Every mask word is compared with the model's
evidence-mode mask, with ``last``, the word count, data held under back
pressure, ``overflow`` and ``sign_late``.

.. list-table:: Frames of one run
   :header-rows: 1

   * - Frame
     - Size
     - Content
     - Line timing (clocks)
     - Ready
     - Sign margin (clocks)
   * - 0
     - 1920 x 48
     - model sequence (``mixed``, 10% wrong vectors), model defaults
     - 1334, 1080p60
     - random
     - 2971
   * - 1
     - 1920 x 48
     - clamped and out-of-range codes, opposing full-range bands, outward
       vectors on every edge and corner, SSDs round the threshold
       (300, 7, 100)
     - 971, fastest
     - random
     - 1678
   * - 2
     - 1920 x 48
     - as 1, thresholds and shift 0, ``BWD_NEGATE`` 0
     - 971
     - always
     - 1678
   * - 3
     - 256 x 160
     - as 1, (65535, 15, 4095)
     - 139
     - random
     - 222
   * - 4
     - 64 x 64
     - as 1, (1000, 4, 40)
     - 43
     - random
     - 54
   * - 5
     - 1920 x 48
     - frame 0 with ``FORCE_ALL_CLEAR``
     - 1334
     - random
     - 2971
   * - 6
     - 1920 x 48
     - frame 0 with ``mask_valid`` low
     - 971
     - random
     - 1678
   * - 7
     - 1920 x 48
     - frame 0, reset for 4 clocks in pair 20 while block row 3 is computed
     - 1334
     - random
     - 2971
   * - 8
     - 1920 x 48
     - frame 0, after a reset that ends in the clock before ``frame_start``
     - 1334
     - random
     - 2971
   * - 9
     - 1920 x 48
     - frame 0, cut by the next ``frame_start`` at the same point as frame 7
     - 1334
     - random
     - 2971
   * - 10
     - 1920 x 48
     - frame 1 again, after the cut
     - 971
     - random
     - 1678
   * - 11
     - 1920 x 40
     - as 1, (300, 7, 100), so the last 10 pairs come back to back
     - 1334
     - stalls of ``0.75 W - 3`` clocks in pairs 13 to 16
     - 2971
   * - 12
     - 64 x 64
     - as 1, (1000, 4, 40)
     - 43
     - a stall of ``0.75 W - 3`` clocks in every pair
     - 54

Random ready is low in one clock of four, with a stall of 400 clocks every
3,000 clocks. A stall holds ready low for exactly ``0.75 W - 3`` clocks once
in each listed pair, starting 101, 312, 65 and 1 clocks (scaled to the width)
after the pair's first pixel, and high otherwise. Frame 0 uses the register values that the model's command line
writes into its manifest. Frames 5 and 6 expect all-clear masks, which the model gives for a forced
clear and for a pair without valid previous luma. After the reset in frame 7
no word may come until the next frame, and ``path_mask_valid`` must be low
during the reset. The words of frames 7 and 9 before the reset or cut must
match the model.

.. list-table:: Planted input faults (each must fail the run)
   :header-rows: 1

   * - Fault
     - Input to the unit
     - Caught by
   * - ``threshold``
     - ``ssd_threshold`` + 1
     - mask words
   * - ``shift``
     - ``ssd_shift`` + 1
     - mask words
   * - ``dead_band``
     - ``div_threshold`` + 32
     - mask words
   * - ``wrong_row``
     - vectors of the block row below
     - mask words
   * - ``swap_rows``
     - forward SSDs of the two rows swapped
     - mask words
   * - ``mask_valid``
     - ``mask_valid`` high in frame 6
     - mask words
   * - ``late_records``
     - records stored 8 lines later than the specification allows
     - reads before the records
   * - ``long_stall``
     - ready low for 3 pair times near the end of a frame
     - ``overflow``
   * - ``early_pairs``
     - pairs 8 lines earlier than ``ssd_path`` can give them
     - ``sign_late``
   * - ``small_ring``
     - a vector ring of 8 block rows instead of 16
     - reads of overwritten rows

The last run gave ``43 passed, 0 failed``: lint, 31 checks of the clean
Verilator run, 10 faults caught, and the clean Icarus run. The whole script
takes about 90 s on two cores.

Resources and timing
--------------------

.. code-block:: text

   make -f flow/flow.mk ooc UNIT=evidence_path UNIT_FILES=rtl/pixel/evidence_path.f BUILD=<folder>

.. list-table::
   :header-rows: 1

   * - LUT4
     - CCU2C
     - LUTs (CCU2C as two)
     - Flip-flops
     - DP16KD
     - Fmax out of context
   * - 1,021
     - 286
     - 1,593
     - 1,508
     - 3
     - 149.7 MHz (target 120, seed 1, placer ``static``)

Two DP16KD hold the row RAM and one holds the sign store. The largest share
of the flip-flops is the window of the sliding sums (17 columns of 23 bits).
The worst path runs in the divergence engine, from its last block row
through the launch compare to the reset of the column flag (6.68 ns on seed
1). Seeds 2 and 3 reach 143.6 and 143.2 MHz on the same path. The
out-of-context figure screens the
unit and does not predict the full image.

Not done
--------

* The core fits this unit only with ``PIXEL_PATH`` 1. The image and every
  top-level test use ``refine_path``, so no top-level test drives it.
* The guide luma outputs of ``ssd_path`` are not taken, since evidence mode
  does not use them.
* A frame that ends with rows still held is cut without a flag (see Frame
  start and reset). The testbench checks the unit across such a cut, but the
  sequencer's side of it is not tested here.
