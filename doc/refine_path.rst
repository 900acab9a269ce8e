Refine path
===========

The unit ``refine_path`` (in ``rtl/pixel/``) is the back end of the full
pixel path. It takes the SSDs, the forward vector and the guide luma of both
rows of a pair from ``ssd_path``, one ``x`` per clock, and produces the mask
of the model's full mode (Pixel model) bit for bit, as whole mask rows for the
frame sequencer. It runs in the core domain at 90 MHz and never stalls
``ssd_path``. Its ports are those of ``evidence_path`` with the vector and
guide inputs, the blend and vote registers and the warp read port added, so
the core can swap one for the other.

We reuse the units of the evidence path, the warp and the vote unchanged.
The wrapper adds the input registers, a delay line for the data that skips
the evidence stages, the clear of the final mask and the ``busy`` flag.

.. code-block:: text

   ssd_path -> input registers -> divergence, evidence -> mask_warp -> vote -> clear -> mask_pack
                                  row, f, g delayed 5 --^

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Job
   * - ``refine_path``
     - input registers, delay matching, final clear, ``busy``, wiring
   * - ``divergence``, ``evidence``
     - sign per block and ``E`` (Evidence path)
   * - ``mask_warp``
     - prior at ``p - f`` and the blend into ``B`` (Prior-mask warp and
       blend)
   * - ``vote``
     - guide and opening of both magnitudes (Edge-guided vote)
   * - ``mask_pack``
     - mask rows out in order (Evidence path, Mask rows)

Delay matching
--------------

Every input is registered once at the boundary. From there the units follow
each other without gaps, and each one has a fixed latency, so a column keeps
its clock spacing all the way to ``mask_pack``.

.. list-table::
   :header-rows: 1

   * - Step
     - Clocks
     - What travels alongside
   * - input registers
     - 1
     - every input
   * - ``evidence``
     - 5
     - ``x`` and the pair flags inside the unit. The row ``y``, ``f`` and
       ``g`` of both rows go through a 5-stage delay line in the wrapper
   * - ``mask_warp``
     - 18
     - ``x``, ``y``, the pair flags and ``g`` inside the unit
   * - ``vote``
     - 27, four pairs later
     - ``x``, ``y`` and the pair flags inside the unit
   * - clear
     - 0
     - a gate on the vote outputs

``ssd_path`` gives ``f`` with every column (``out_fx``, ``out_fy``), and
``mask_warp`` takes it at ``x mod 8 = 0``, so the delay line carries it like
the luma. The guide luma of a column therefore reaches the vote in the same
clock as its blended score, which is what the vote requires. The divergence
reads its vectors from the vector buffer's own port, as in the evidence
path.

``mask_pack`` takes the first pixel of pair ``y`` 51 clocks (1 + 5 + 18 +
27) after the first pixel of pair ``y + 4`` enters the unit, and the 4 pairs
that the vote flushes at the end of a frame follow ``W`` clocks apart. So
``A`` is 51 in the ring size (Evidence path, Depth), and at full width the
ring holds at most 1,012 of its 1,024 words when a pair arrives, with
``path_mask_ready`` low for the whole allowance of ``0.75 W - 3`` clocks in
every pair.

Clear rules
-----------

In the model (``refine_pair``), ``FORCE_ALL_CLEAR`` replaces the voted mask
by zeros after ``finish`` has run, and a pair without valid previous luma
returns zeros without running the steps. In both cases the mask is all-clear,
while ``E`` and ``B`` reach nothing else. The refine path does the same:

* ``evidence`` gets ``force_all_clear`` low and ``mask_valid`` high, so ``E``
  is never cleared.
* The vote's output is replaced by 0 while ``force_all_clear`` is high or
  ``mask_valid`` low, pixel by pixel as it enters ``mask_pack``. A
  ``mask_valid`` that falls in a frame clears every pixel that leaves the vote
  after it. The mask is then invalid in any case.
* Clearing ``E`` instead would not be enough. With ``BLEND_WEIGHT`` below 15
  the warped prior alone passes the blend and the vote. In the forced-clear
  case of the unit test (weight 8), 55,268 of 92,160 pixels would stay
  non-zero.

The recursion after a cleared mask is set by the sequencer through
``prior_present``. A forced mask is written all-clear and valid, so the next
frame reads it as a prior of zeros. An invalid mask is not opened by the warp,
so the next frame has ``prior_present`` low and a prior of zeros as well.

Latency
-------

The last 10 pairs of a frame (``H - 20`` to ``H - 2``) wait for the last
current row and then leave ``ssd_path`` back to back (Compensation error path,
Schedule). The vote follows the last input column with its flush of 4 pairs.
Counted from ``e``, the clock of the last word of row ``H - 1`` at the inputs
of ``ssd_path``:

.. list-table::
   :header-rows: 1

   * - Event
     - Clocks after ``e``
     - At full width
   * - last column of pair ``H - 2`` leaves ``ssd_path``
     - ``10W + 52``
     - 19,252
   * - the same column leaves ``mask_warp``
     - ``10W + 76``
     - 19,276
   * - last mask column enters ``mask_pack``
     - ``14W + 103``
     - 26,983
   * - ``busy`` low
     - ``14W + 104``
     - 26,984
   * - last mask word on ``path_mask_data``, ready always high
     - ``14W + 2C + 108``
     - 27,468

For ``H`` below 20 every pair waits for the last row, and ``10W`` becomes
``HW / 2``. At 1080p60 (line time 1333.3 clocks, 14.81 us) the last mask word
leaves 27,468 clocks, 305 us or 20.6 line times, after the last input line.
The mask write burst adds under one line, so the mask is complete in memory
about 21.6 line times after the last line, against the working deadline of 45
lines and the limit of 64 (Occlusion mask refiner specification, Recovery).
The unit test measures exactly these clock counts.

Frame start
-----------

Every unit takes its frame registers at ``frame_start`` and drops whatever is
still in flight, so the next ``frame_start`` must come after the last mask
word of the frame before has left ``mask_pack``. ``busy`` is high from the
clock after the registered ``frame_start`` until the last column of pair
``H - 2`` has entered ``mask_pack``, and ``mask_pack`` then needs ``2C + 4``
clocks with ready high.

With ``B`` blanking lines of ``L`` clocks and ``S`` clocks from the first to the
last word of a row, the next ``frame_start`` comes about ``(B + 1)L - S``
clocks after ``e``, so

.. code-block:: text

   margin = (B + 1) L - S - 14 W - 2 C - 107 clocks

.. list-table::
   :header-rows: 1

   * - Timing
     - ``B``
     - ``L``, ``S``
     - Margin (clocks)
     - Line times
   * - 1080p60
     - 45
     - 1333.3, 1164
     - 32,702
     - 24.5
   * - 1080p60 line rate, shortest blanking
     - 24
     - 1333.3, 1164
     - 4,702
     - 3.5
   * - fastest link line at full width
     - 24
     - 1185.5, 1164
     - 1,007
     - 0.8

The link sends a line in at least ``W/2 + 18`` link clocks, so
``L >= 0.606 W + 22`` and ``S = 0.606 W`` in core clocks, and with 24 blanking
lines the margin is at least ``0.29 W + 443`` clocks at every width. It shrinks
by whatever time the mask write FIFO holds ``path_mask_ready`` low in the last
``2C`` words, which the evidence path estimates at about 500 clocks (Evidence
path, Depth). A ``frame_start`` that still comes early cuts the mask short
without a flag, as in the evidence path.

Ports
-----

Every output comes from a register, except ``warp_req_valid`` and
``warp_rd_ready``, which ``mask_warp`` decodes from registers, ``reset`` and
the registered ``frame_start``. The warp port is passed straight through, and
every other input is registered once.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Timing and rule
   * - ``clk``, ``reset``
     - in
     - 1, 1
     - core clock, synchronous reset (active high). Clears every unit, drops
       the columns and mask rows in flight, stops the warp requests until the
       next ``frame_start`` and clears ``busy``
   * - ``width``, ``height``
     - in
     - 11, 11
     - frame size as for ``ssd_path``. They may change only while ``busy`` is
       low and the last mask word has left, before a ``frame_start``
   * - ``ssd_threshold``, ``ssd_shift``, ``div_threshold``
     - in
     - 16 each
     - bits 15:0, 3:0 and 11:0 are used
   * - ``blend_weight``, ``edge_threshold``
     - in
     - 16, 16
     - bits 4:0 and 7:0 are used, taken at ``frame_start``
   * - ``guide_shape``, ``vote_shape``
     - in
     - 49, 49
     - taken at ``frame_start``
   * - ``force_all_clear``, ``mask_valid``
     - in
     - 1, 1
     - every mask pixel that leaves the vote is 0 while ``force_all_clear``
       is high or ``mask_valid`` is low
   * - ``prior_present``
     - in
     - 1
     - the warp buffer of frame ``n - 1`` is open and valid, taken at
       ``frame_start``. It must hold the answer to ``WARP_OPEN`` by then
       (Prior-mask warp and blend, Integration)
   * - ``frame_start``, ``line_start``
     - in
     - 1, 1
     - as for ``evidence_path``
   * - ``ssd_valid``, ``ssd_x``, ``ssd_y``, ``ssd_f_even``, ``ssd_f_odd``,
       ``ssd_b_even``, ``ssd_b_odd``, ``ssd_fx``, ``ssd_fy``,
       ``ssd_guide_even``, ``ssd_guide_odd``, ``ssd_pair_start``,
       ``ssd_pair_end``
     - in
     - 1, 11, 11, 21 x 4, 8, 7, 8, 8, 1, 1
     - the outputs of ``ssd_path`` of the same names with ``out`` for ``ssd``
       (``out_guide_even`` to ``ssd_guide_even``). Every clock is taken
   * - ``vec_rd_row``, ``vec_rd_col``, ``vec_rd_fx``, ``vec_rd_fy``,
       ``vec_rd_bx``, ``vec_rd_by``
     - out, out, in, in, in, in
     - 8, 8, 8, 7, 8, 7
     - divergence read port, as for ``evidence_path``
   * - ``warp_req_valid``, ``warp_req_ready``, ``warp_req_row``
     - out, in, out
     - 1, 1, 11
     - prior row requests, as for ``mask_warp``
   * - ``warp_rd_valid``, ``warp_rd_ready``, ``warp_rd_data``,
       ``warp_rd_last``
     - in, out, in, in
     - 1, 1, 32, 1
     - prior row beats, as for ``mask_warp``
   * - ``path_mask_valid``, ``path_mask_ready``, ``path_mask_data``,
       ``path_mask_last``
     - out, in, out, out
     - 1, 1, 32, 1
     - mask words, rows 0 to ``H - 1`` in order, ``C`` words each
   * - ``overflow``, ``sign_late``, ``cache_late``
     - out
     - 1 each
     - one-clock pulses of ``mask_pack``, ``evidence`` and ``mask_warp``
   * - ``busy``
     - out
     - 1
     - high from 2 clocks after ``frame_start`` until the clock after the last
       column of pair ``H - 2`` enters ``mask_pack``

Verification
------------

.. code-block:: text

   BUILD=<folder> tests/unit/refine_path/run.sh

The script writes its cases with ``make_cases.py`` (the model from
``model/``) into the build folder, lints the RTL in Verilator (``-Wall``),
Icarus and yosys, and runs the testbench ``tb_refine_path`` in Verilator on
the full-width frames and the small frames, and in Icarus on the small
frames. It prints ``N passed, M failed`` and exits non-zero on any failure.

The testbench drives the wrapper with the model's SSDs, clamped forward
vectors and guide luma in the order and timing of ``ssd_path``: pair ``y``
comes 53 clocks after the last word of row ``min(y + 19, H - 1)``, or
straight after pair ``y - 2``. The vector port answers 4 clocks after the
address. The warp port serves the model's previous mask row by row in
request order, each row from a random latency after its request, with
requests taken in half the clocks and beats offered in a random share of
clocks. Every mask word is compared with the model's full-mode mask
(``refine_pair``, cross-checked against ``run_sequence``), with ``last``, the
word count and data held under back pressure. The testbench also checks the
prior row requests (rows ``0`` to ``H - 1`` in order, none without a prior),
that ``busy`` is high in every clock in which a column is inside the unit and
low at each ``frame_start``, and that ``overflow``, ``sign_late`` and
``cache_late`` never pulse.

.. list-table:: Full-width frames of one run (1920 x 48)
   :header-rows: 1

   * - Frame
     - Content
     - Prior
     - ``L``, ``B``
     - Ready
   * - 0 to 2
     - masks 1 to 3 of a ``mixed`` sequence (10% wrong vectors), register
       defaults
     - none, then the mask before
     - 1334, 24
     - random
   * - 3
     - mask 2 with ``FORCE_ALL_CLEAR`` and ``BLEND_WEIGHT`` 8
     - mask 1
     - 1334, 24
     - always
   * - 4
     - mask 3 after the forced clear, ``BLEND_WEIGHT`` 8
     - all-clear
     - 1334, 24
     - random
   * - 5
     - mask 2 with ``mask_valid`` low, ``BLEND_WEIGHT`` 8
     - mask 1
     - 1334, 24
     - random
   * - 6
     - mask 3 after the invalid mask, ``BLEND_WEIGHT`` 8
     - none
     - 1334, 24
     - random
   * - 7, 8
     - masks 1 and 2 of an ``opposing`` sequence, thresholds (150, 7, 24),
       weight 11, edge threshold 50, 5x5 guide and vote shapes
     - none, then mask 1
     - 971, 40
     - always, random
   * - 9
     - mask 1 of the ``mixed`` sequence, register defaults
     - none
     - 1334, 24
     - stalls of ``0.75 W - 3`` clocks in pairs 13 to 16

The small run is masks 1 to 3 of a 64 x 16 ``contrast`` sequence with weight
12 and edge threshold 40, on lines of 120 clocks, and a fourth frame with a
stall of ``0.75 W - 3`` clocks in every pair. The fastest lines of the
full-width frames (971 clocks, the fastest that ``ssd_path`` accepts) need 40
blanking lines, because the margin formula above is negative there with 24.

Random ready is low in one clock of four, with a stall of 400 clocks every
3,000 clocks. A stall frame holds ready low for exactly ``0.75 W - 3`` clocks
once in each listed pair, starting 101, 312, 65 and 1 clocks (scaled to the
width) after the pair reaches the unit's row RAM, and high otherwise. At
full width the last pairs of the frame come back to back, so these stalls
are the allowance of Evidence path (Depth) in the case that fills the RAM. Prior rows start 20 to 500 clocks after their request and have
a beat in 75% of clocks. Frames 7 and 8 use 20 to 300 clocks and 60%, and
the small run 5 to 60 clocks and 60%.

.. list-table:: Input faults and planted RTL faults (each must fail the run)
   :header-rows: 1

   * - Fault
     - Change
   * - ``blend``
     - ``blend_weight`` + 1
   * - ``edge``
     - ``edge_threshold`` + 1
   * - ``prior_row``
     - the memory serves the row below the one requested
   * - ``swap_guide``
     - guide luma of the two rows swapped
   * - ``vector``
     - forward vector of the block to the right
   * - ``force_clear``
     - ``force_all_clear`` held low
   * - ``mask_valid``
     - ``mask_valid`` held high
   * - ``slow_prior``
     - prior rows 40,000 clocks after their request
   * - ``short_blank``
     - 12 blanking lines
   * - ``evidence_clear`` (RTL)
     - the clear applied to ``E`` instead of the vote output
   * - ``luma_early`` (RTL)
     - delay line of 4 stages instead of 5

The last run, on the RTL of 0c443a9, gave ``90 passed, 0 failed``: the case script, three lints, 37
checks of the full-width run, 19 of the small run, 9 input faults and 2
planted faults caught, and 19 checks of the small run in Icarus. Every mask
word matched the model. The whole script takes about 4 minutes on two cores.

.. list-table:: Measured tail, clocks after the last word of the last row
   :header-rows: 1

   * - Frames
     - ``busy`` low
     - Last mask word
     - Margin to the next ``frame_start``
   * - full width, ready always high (3, 7)
     - 26,984
     - 27,468
     - 4,719 (``B`` = 24), 11,384 (``B`` = 40)
   * - full width, random ready (0 to 2, 4 to 6, 8)
     - 26,984
     - 27,604 to 28,057
     - 4,130 smallest
   * - 64 x 16
     - 872
     - 892 to 899
     - 2,070 smallest

The full-width figures match the Latency table, and with ``B`` = 24 at the
1080p60 line time they also give the second row of the margin table (the
testbench's line of 1334 clocks adds a few clocks).

Resources and timing
--------------------

Synthesis of ``refine_path`` alone (yosys ``synth_ecp5 -top refine_path``,
the flow's own script):

.. list-table::
   :header-rows: 1

   * - LUT4
     - CCU2C
     - LUTs (CCU2C as two)
     - PFUMX
     - Flip-flops
     - DP16KD
     - MULT18X18D
   * - 8,169
     - 2,672
     - 13,513
     - 429
     - 11,300
     - 55
     - 0

The block RAMs are the 34 of the warp cache, the 18 of the vote lines and the
3 of the evidence path (row RAM and sign store). The blend needs no
multiplier. The plan allowed 8,000 LUTs and 33 block RAMs for the warp and
11,000 LUTs and about 24 block RAMs for the vote, 19,000 LUTs in all, against
13,513 here with the evidence path included.

.. code-block:: text

   make -f flow/flow.mk ooc UNIT=refine_path UNIT_FILES=rtl/pixel/refine_path.f THREADS=1 BUILD=<folder>

Out of context at 120 MHz, seed 1 (placer ``static``) reaches 143.0 MHz and
seed 2 139.4 MHz. After packing nextpnr counts 16,085 logic cells
(TRELLIS_COMB, 19% of the device), 11,300 flip-flops and 55 DP16KD. The worst
path on seed 1 (6.99 ns) runs from the row ``y`` at stage 0 of ``mask_warp``
through the compare of the rows done with ``min(y + 34, H)`` into
``cache_late``. Two seeds were run. Out of
context the clock runs on fabric routing, so this screens the unit and does
not predict the full image.

Not done
--------

* The testbench models ``ssd_path`` and the warp memory from their documented
  timing. Their own outputs are not simulated together with this unit.
* Block record timing on the divergence port is not checked here. The
  evidence path's test covers it with the same divergence engine.
* No reset or frame cut in mid-frame is simulated here. Each unit's own test
  covers its reset and frame start.
* Only widths 1920 and 64 and heights 48 and 16 are simulated, so the
  back-to-back tail is checked at ``H = 48`` and not at 1080 rows.
