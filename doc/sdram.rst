SDRAM channels
==============

Each frame memory is a 512 Mb, 32-bit SDR SDRAM of the IS42S32160F family
with 4 banks of 8192 rows (A0 to A12) by 512 columns (A0 to A8). Both run at
the memory clock, 133.333 MHz (7.5 ns), with CAS latency 3. A row of a frame
buffer is one page, written or read as a single full-page burst from column 0
that is cut to length with BURST TERMINATE. Only one bank is open at a time,
so every burst is a self-contained ACTIVE, READ or WRITE, BURST TERMINATE,
PRECHARGE sequence, and every refresh finds all banks idle.

Part figures
------------

The organization, the refresh count, the CAS latencies, the burst lengths and
the clock rates (166 and 143 MHz) are taken from the IS42S32160F datasheet
("IS42R32160F, IS45R32160F, IS42S32160F, IS45S32160F", Features and Device
Overview). We could not read its AC characteristics table, so every timing
figure below is assumed: it is the widely published JEDEC-style figure for a
-7 (143 MHz, CL 3) part, rounded to the slower side where parts differ. The
controller, the SDRAM simulation model and the I/O budget all use exactly the
cycle counts in the last column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Value
     - Status
     - Memory clocks used
   * - tCK
     - clock period at CL 3
     - 7.0 ns min
     - datasheet (143 MHz grade)
     - 7.5 ns
   * - CL
     - CAS latency
     - 3
     - datasheet
     - 3
   * - tRCD
     - ACTIVE to READ or WRITE
     - 21 ns
     - assumed
     - 3
   * - tRP
     - PRECHARGE to ACTIVE or AUTO REFRESH
     - 21 ns
     - assumed
     - 3
   * - tRAS
     - ACTIVE to PRECHARGE
     - 42 ns min, 100 us max
     - assumed
     - 6 min (a luma burst holds its row 484 clocks, 3.6 us)
   * - tRC
     - ACTIVE to ACTIVE, same bank
     - 63 ns
     - assumed
     - 9
   * - tRRD
     - ACTIVE to ACTIVE, other bank
     - 14 ns
     - assumed
     - 2 (never reached, one bank is open at a time)
   * - tWR
     - last write data to PRECHARGE
     - 14 ns
     - assumed
     - 2
   * - tRFC
     - AUTO REFRESH to next command
     - 110 ns
     - assumed (the larger figure quoted for stacked 512 Mb parts)
     - 15
   * - tMRD
     - MODE REGISTER SET to next command
     - 2 tCK
     - assumed
     - 2
   * - tREF
     - refresh period, 8192 AUTO REFRESH commands
     - 64 ms
     - datasheet
     - one AUTO REFRESH due every 1040 clocks (7.8 us)
   * - tAC
     - access time from clock, CL 3
     - 5.4 ns max
     - assumed
     - see the read budget
   * - tOH
     - data output hold
     - 2.5 ns min
     - assumed
     - see the read budget
   * - tHZ
     - data output to high impedance
     - 5.4 ns max
     - assumed
     - see the bus turnaround
   * - tIS, tIH
     - input setup and hold, every input
     - 1.5 ns, 0.8 ns
     - assumed
     - see the write budget
   * - power-up wait
     - stable clock with NOP before the first PRECHARGE
     - 200 us
     - assumed (parts ask for 100 or 200 us)
     - 26,700
   * - initial refreshes
     - AUTO REFRESH commands before MODE REGISTER SET
     - 8
     - assumed (parts ask for 2 or 8)
     - 8

Commands
--------

Cycle numbers below count memory clocks at the SDRAM pins, with the ACTIVE
of a burst in cycle 0. Every command not listed is NOP (CS_n low, RAS_n,
CAS_n and WE_n high). DQM is high in every cycle not listed as low, and CKE
is always high.

.. list-table:: Burst of n words to bank b, row r
   :header-rows: 1

   * - Cycle
     - Write
     - Read
   * - 0
     - ACTIVE b, r
     - ACTIVE b, r
   * - 2
     - DQ driven from here (bus enable, no data)
     - 
   * - 3
     - WRITE b, column 0, A10 low, word 0, DQM low
     - READ b, column 0, A10 low, DQM low
   * - 3 + i, 0 < i < n
     - word i, DQM low
     - DQM low
   * - 3 + n
     - BURST TERMINATE, DQM high, the DQ value is ignored
     - BURST TERMINATE, DQM low
   * - 4 + n
     - PRECHARGE b (A10 low), DQ released
     - PRECHARGE b (A10 low)
   * - 6 + i, i < n
     - 
     - read word i valid at the SDRAM clock edge of this cycle
   * - 7 + n
     - next ACTIVE or AUTO REFRESH allowed
     - next ACTIVE or AUTO REFRESH allowed

An AUTO REFRESH is followed by 14 NOPs (tRFC, 15 clocks). The mode register
is written with 0x037: full-page burst, sequential, CAS latency 3, burst read
and burst write.

After every release of the memory-domain reset the command sequence is:

1. NOP for 8 clocks, then 26,700 more after the first reset following FPGA
   configuration (the power-up wait), and one more after any later reset.
2. PRECHARGE ALL (A10 high), then NOP for 2 clocks. This is the first
   command, and it also ends a burst that a reset cut short.
3. Eight times AUTO REFRESH, each followed by 14 NOPs.
4. MODE REGISTER SET (BA 0, A 0x037), then NOP for 1 clock.

The channel is then ready. While the memory domain is in reset, every output
is held at NOP (CS_n high) with CKE high, DQM high and DQ released, from the
first memory clock edge at which the reset is seen. The output registers
take the reset synchronously, so a reset that asserts between two edges
never moves a pin inside the SDRAM's setup or hold window. Each pin group
takes it from a reset copy of its own, placed beside the group, so the pins
leave reset one clock after the sequencer, which sends NOP in that clock.

Memory map
----------

Both memories use the map of the specification (Frame memories). Row ``y``
of buffer ``k`` is page ``q = 1088 k + y``, in bank ``q mod 4`` and row
``q div 4``, from column 0. Consecutive rows of a frame therefore fall in
consecutive banks. The three buffers use pages 0 to 3263, rows 0 to 815 of
each bank. A luma row is ``WIDTH / 4`` words (480 at full width) with pixel 0
in bits 7:0, and a mask row is ``WIDTH / 8`` words (240) with pixel 0 in bits
3:0.

Bursts and arbitration
----------------------

Each channel has one sequencer (``sdram_ctrl``) and a client per stream. A
client raises a request only when its whole burst can run without a stall:

* a writer (``row_writer``) when its write FIFO holds a whole row, as counted
  from the memory side;
* a reader (``row_reader``) when it has a row request from the core or the
  display sequence and its read FIFO has room for the whole row.

The sequencer takes the highest-priority request whenever it is idle, so
priority is decided only between bursts. Client 0 is served first: the
previous-frame reader on the luma channel, and the display on the mask
channel, followed by the refined writer and then the warp reader. A refresh
that is owed goes ahead of every client. A row that has no buffer to go to
(no ``*_BEGIN`` answered with ``ok``, or a row beyond ``HEIGHT``) is read out
of its FIFO and dropped. A row request to a reader with no open buffer is
answered with a row of zeros, so that the core never waits for data that will
not come.

Requests, banks and rows come from client registers, and the sequencer's
grant is a register, so arbitration never shares a clock with a FIFO level.
The level and the decision made from it are each registered, which makes the
decision two clocks late. A late decision only delays a burst, except just
after the client has moved words itself. A writer therefore decides only when
no word has left its stage in the last two clocks. A reader pushes into its
FIFO through a register, because the FIFO's block RAM sits by its reader in
the other domain, so it decides only when it has pushed no word in the last
three clocks. Neither decides while it
has a burst, a drain or a fill of its own in progress, nor in the two clocks
after a writer restart. The request register lags a discard or a restart by
one clock. A grant that arrives for a discarded row is dropped as before,
and a grant in the clock after a restart writes the old buffer and leaves
the new one at row 0.

The word count is compared one clock ahead. The sequencer registers the
window in which it takes write words and the end of the burst, and compares
the count with the granted client's length minus one, held in a register, so
the clock that takes a write word contains no count compare. Every client
gives its own length with its request (``request_words``), and the sequencer
latches it at the grant, so a burst ends with the length it began with even
when ``WIDTH`` changes during it.

A writer keeps a four-word stage between its FIFO and the sequencer. The
stage pops the FIFO from a registered accept, and the sequencer takes from
the stage's registered count, so no handshake runs from the FIFO through the
sequencer and back in one clock. A writer counts the words of its FIFO and its
stage together, both sampled in the same clock, so a word that moves between
them is counted once. A flush of the FIFO (a reset of the core domain, the
loss hold of ``link_monitor``, or a time in which the memories are not ready)
also empties the stage, because the words held there belong to the flushed
stream. During a flush the FIFO reports no words
and the stage holds at most four, fewer than the shortest row (8 words at a
width of 64), so no burst starts on the flushed stream. A flush inside a
burst leaves the rest of that burst with DQM high, and the stage takes no
word of the new stream until the cut burst has ended.

Row lengths and frame starts. Each client takes its row length when it takes
a buffer, and keeps it for every row of that buffer:

* A writer latches the row length and ``HEIGHT`` at its restart (``BEGIN``).
* A reader latches the row length in the first clock in which it holds a
  buffer. With no buffer it follows ``WIDTH`` between rows, so the zero rows
  it sends have the current length.
* The mask channel records each buffer's row length and row count at its
  writer's restart, and the display fetch of a claimed buffer uses the size
  recorded for it, so a display frame in progress is fetched to its end with
  the size its mask was written with.

The write streams carry a frame-start flag on the first word of row 0 of
every frame (bit 32 of the write FIFO word), and the core enters rows into
them only whole. A writer stores a flagged row only as row 0 of the buffer
that its latest restart gave it, and only once per restart. Unflagged rows
ahead of that flagged row belong to an earlier frame and are drained. A
flagged row met after the writer has taken its own waits in the FIFO for the
next restart, and the writer counts as idle while it waits. Unflagged rows
beyond ``HEIGHT``, and the rows of a frame whose ``BEGIN`` found no buffer, are
drained. A row counts as stored only when its burst took every word and no
flush came during it. An ``END`` makes the buffer complete only when its
writer is quiet and has stored all ``HEIGHT`` rows since its restart.
Otherwise the ``END`` is consumed with no manager command, and the buffer
stays with the writer until the next ``BEGIN`` or a ``LOSS`` frees it, so a
frame that was not stored whole is never complete.

Every burst takes ``n + 7`` memory clocks from its ACTIVE to the next ACTIVE:
tRCD (3), the ``n`` words, BURST TERMINATE (1) and tRP after the PRECHARGE
(3). tWR is met because the PRECHARGE follows the last write word by two
clocks.

Refresh
-------

A refresh falls due every 1040 memory clocks (7.80 us), so 8192 refreshes
take 63.9 ms, inside tREF. A refresh that falls due during a burst waits for
the burst to end. The longest burst (480 words) is 487 clocks, under half an
interval, and an owed refresh always goes before the next burst, so at most
one refresh is owed in practice. The counter saturates at three. The longest
gap between two AUTO REFRESH commands is therefore one interval plus one
burst, 1527 clocks, and the average rate never drops.

Bandwidth
---------

The peak rate of a channel is 133.333 MHz times 4 bytes, 533.3 MB/s. At the
70% efficiency of the plan, 373.3 MB/s are usable.

.. list-table::
   :header-rows: 1

   * - Channel
     - Streams at 1080p60
     - Total
     - Share of 373.3 MB/s
     - Clocks per input line (1975.3)
   * - Luma
     - write 124.4 MB/s, previous read 124.4 MB/s
     - 248.8 MB/s
     - 67%
     - 2 x 487 + 28.5 refresh = 1002.5 (50.8%)
   * - Mask
     - display read, refined write, warp read, 62.2 MB/s each
     - 186.6 MB/s
     - 50%
     - 3 x 247 + 28.5 refresh = 769.5 (39.0%)

Whole-row bursts run at 98.6% (luma) and 97.2% (mask) of the peak rate, so
the 70% figure of the plan is conservative for both channels.

Crossing FIFOs
--------------

.. list-table::
   :header-rows: 1

   * - FIFO
     - Direction
     - Words x bits
     - EBR
     - Release rule
   * - luma write
     - core to mem
     - 1024 x 32
     - 2
     - a burst starts once 480 words are in
   * - previous luma
     - mem to core
     - 1024 x 33 (data and row end)
     - 2
     - a burst starts once 480 words are free
   * - mask write
     - core to mem
     - 512 x 32
     - 1
     - a burst starts once 240 words are in
   * - warp read
     - mem to core
     - 512 x 33
     - 1
     - a burst starts once 240 words are free
   * - display
     - mem to disp
     - 512 x 32
     - 1
     - a burst starts once 240 words are free

The write FIFOs hold two rows, so the core can go on writing the next row
while the memory side waits for its burst. Buffer events, answers, display
claims, row requests and the settings (``mem_read_latency``, ``width``,
``height``) cross as quasi-static words with a request and acknowledge.
``mem_ready`` crosses as a level. The memory side takes an event into a
one-entry register only while that register is empty, so ``event_ready``
stays low in the core until the previous event has been served.

Every FIFO registers the decoded pointer of the other side and its own full
and empty flags. The decoded pointer only lags, so both flags can only be
set early (full) or late (empty), and a flush holds the decoded pointer at
zero. The FIFOs of the memory system also register their read data in the
fabric behind the block RAM, whose clock-to-out is about 4.3 ns. Their read
side then holds up to two words outside the storage. The read level counts
them, and the write level does not, because they no longer take storage.

An END waits until its writer has stored every row and has been idle for 8
memory clocks. The last words reach the writer's decision 5 memory clocks
after their gray pointer changes (two synchronizer flops, the decoded
pointer, the level and the decision), and the END event takes at least as
long through its own crossing. The idle flag reaches the command sequencing
through one more register, placed by the memory system, so a writer that
still has a row to store is seen busy at most one clock after the END
arrives, and the 8 idle clocks cover it. Only then
is the buffer marked complete, so no reader can open a buffer ahead of its
last burst.

Commands reach each buffer manager from registers, and its answers are
registered once more before they are used, so an answer is used three
memory clocks after the command was decided. At least one clock without a
command follows every command to a manager.

Skips and writer drops of the managers cross to the core as toggles, each
read through two flops (``toggle_sync``). Flips are at least four memory
clocks apart, and pulses that arrive sooner are counted and sent later, so
the core clock sees every one.

At every display claim the memory side flushes the display FIFO from its own
side, waits until the flush is done, releases the display's old buffer,
claims the newest complete one and answers. No word of the old buffer can
follow the answer, so the display needs no flush control of its own. The
answer must arrive within the 64 display clocks of the interface, which the
unit test checks at every claim.

Display FIFO depth
------------------

The display takes 240 words per line, one word every four display clocks of
its 960 active clocks, and the line is 1100 clocks (14.81 us, 1975 memory
clocks). The FIFO holds 512 words, two lines and 32 spare words.

With a single line of buffering, the next row could be fetched only once the
current line had been read out, at the start of horizontal blanking. The row
would have to arrive within the 140 clocks of blanking (1.886 us, 251 memory
clocks), while a 240-word burst of another client that has just started
holds the bus for 247 clocks on its own. This is the failing case of the
plan.

With two lines, the request for row ``L + 2`` goes out as soon as 240 words
are free, which is after 208 words of row ``L`` have been read. Row ``L + 2``
is needed at the start of its own active line, after the last 32 words of
row ``L`` (128 clocks), one blanking (140) and the whole of row ``L + 1``
(1100). This is 1368 display clocks, 18.4 us or 2456 memory clocks. The worst
case for the fetch is:

.. list-table::
   :header-rows: 1

   * - Step
     - Memory clocks
   * - room seen through the gray-pointer crossing, the decoded pointer, the
       level, the room decision and the request register
     - 6
   * - burst of another client that has just started (240 words)
     - 247
   * - two owed refreshes
     - 30
   * - ACTIVE to READ, then read latency
     - 3 + 5
   * - the row itself
     - 240
   * - the reader's push register
     - 1
   * - last word through the FIFO to the display side (6 display clocks:
       two synchronizer flops, the decoded pointer, the empty flag, the
       block RAM and the output register)
     - 11
   * - total
     - 543 (4.1 us)

The margin is 1913 memory clocks (14.3 us), so the display never underflows
while the mask channel runs its 39% load. The unit test measures the fill
level at the start of every display line while the display clock runs 0.5%
fast, so that the display phase moves across the other clients' bursts.

I/O timing
----------

Every command, address, DQM and DQ output register and every DQ input
register is an I/O cell register (OFS1P3BX, OFS1P3DX, IFS1P3DX). These carry
the ``syn_useioff`` attribute in the yosys ECP5 cell library, and nextpnr
0.11.1 packs a ``syn_useioff`` flip-flop into the IOLOGIC of the pad that it
alone drives or is driven by. A placed test of ``sdram_io`` on the luma pins
packs all 57 pins (56 registers and the ODDRX1F) into SIOLOGIC. Two rules
were found on the way. The DQ input and output registers of one pad must
share their reset, because one IOLOGIC has one set or reset input. The DQ
output enable cannot be packed, because yosys places an inverter in front of
the pad's tristate input, so it is a fabric register that the sequencer
asserts one cycle before the first write word and releases one cycle after
the last.

The SDRAM clock pin is driven by an ODDRX1F (D0 = 1, D1 = 0) clocked by
``mem_clk_shifted``, the CLKOS output of the memory PLL. CLKOS lags the
memory clock by 123.75 degrees (2.578 ns, CLKOS_CPHASE 4 and FPHASE 3 in the
terms of the clocking notes), and ``MEM_READ_LATENCY`` is 5. Both were chosen
from the budgets below.

The budgets use these figures, every one of them assumed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Status
   * - FPGA output register to pad, including the clock tree, any output pin
     - 3.5 to 4.5 ns
     - assumed
   * - skew between two outputs of the same bank pair, including the ODDRX1F
       clock pin
     - 0.5 ns
     - assumed
   * - skew between two outputs on opposite edges of the die (the full
       spread of the output figure)
     - 1.0 ns
     - assumed
   * - clock skew between an input register on the other edge of the die and
       the clock pin's ODDRX1F
     - 0.5 ns each way
     - assumed
   * - PLL output phase error between CLKOP and CLKOS
     - 0.2 ns each way
     - assumed
   * - memory clock jitter between two edges up to four periods apart
       (a PLL cascaded from the core PLL)
     - 0.1 ns each way
     - assumed
   * - FPGA input register at the pad, no input delay: setup, hold
     - 0.5 ns, 1.0 ns
     - assumed
   * - board trace, each way
     - 0.6 to 0.8 ns
     - assumed
   * - board skew between the clock trace and any other trace
     - 0.2 ns
     - assumed
   * - SDRAM tIS, tIH, tAC, tOH
     - 1.5, 0.8, 5.4, 2.5 ns
     - assumed (see the part figures)

The luma memory sits in banks 0 and 1, one bank pair. The mask memory has
its clock, command, address and byte lane 3 in bank 3, and byte lanes 0 to 2
in bank 6 on the other edge of the die (Pin and bank plan), so its budgets
differ for those lanes.

Commands and write data. A command leaves its I/O register at a memory clock
edge, and the SDRAM clock edge that samples it leaves the ODDRX1F 2.578 ns
later through the same kind of path. With ``s`` the output skew of the pin
against the clock pin:

* Setup: 2.578 - s - 0.2 - 0.2 - 0.1 against tIS 1.5 ns.
* Hold: 7.5 - 2.578 - s - 0.2 - 0.2 - 0.1 against tIH 0.8 ns.

Read data. Let the READ leave its I/O register at edge ``E``. The SDRAM clock
edge that samples it reaches the SDRAM at ``E + 2.578 (+-0.2) + (3.5 to 4.5)
+ (0.6 to 0.8)``, that is ``E + 6.48`` to ``E + 8.08``. Word 0 is valid at
the SDRAM from tAC after the second following SDRAM edge to tOH after the
third, and reaches the FPGA pad one trace later:

* valid from at latest ``E + 8.08 + 15 + 5.4 + 0.8 = E + 29.28``;
* valid until at earliest ``E + 6.48 + 22.5 + 2.5 + 0.6 = E + 32.08``.

The input register captures word 0 at ``E + 30.0 (+-0.1)``, which is
``MEM_READ_LATENCY`` = 5 clocks after the READ left the sequencer's command
register, one clock before ``E``. A capture register on the other edge of the
die from the clock pin loses 0.5 ns more on each side.

.. list-table:: Margins at 123.75 degrees and ``MEM_READ_LATENCY`` 5 (ns)
   :header-rows: 1

   * - Pins
     - Setup
     - Hold
   * - luma commands, address and write data (s = 0.5)
     - 1.578 - 1.5 = +0.08
     - 3.922 - 0.8 = +3.12
   * - luma read data
     - 30.0 - 0.1 - 0.5 - 29.28 = +0.12
     - 32.08 - 30.0 - 0.1 - 1.0 = +0.98
   * - mask commands, address, lane 3 write data (s = 0.5)
     - +0.08
     - +3.12
   * - mask lane 3 read data
     - +0.12
     - +0.98
   * - mask lanes 0 to 2 write data (s = 1.0)
     - 1.078 - 1.5 = -0.42
     - 3.422 - 0.8 = +2.62
   * - mask lanes 0 to 2 read data
     - 0.12 - 0.5 = -0.38
     - 0.98 - 0.5 = +0.48

The phase is bounded by the luma memory from both sides. Command setup needs
at least 2.5 ns and read setup allows at most 2.7 ns, and 123.75 degrees is
the only step of 11.25 degrees between them. Other read latencies put the
capture edge a whole period outside the read window. The mask memory's lanes
0 to 2 cannot be met with any single phase: their write setup needs the clock
at 3.0 ns or later and their read setup needs it at 2.2 ns or earlier. At
123.75 degrees the worst of the two is -0.42 ns, which is also the best that
any step gives. Both memories share the shifted clock and the capture clock,
so only a separate clock phase for the mask SDRAM clock together with a later
capture clock for its lanes 0 to 2 could meet both budgets. At bring-up the
two controls are the CLKOS phase (in 11.25 degree steps) and
``MEM_READ_LATENCY`` (4 to 7).

Bus turnaround. After a read burst the SDRAM releases DQ tHZ (5.4 ns) after
the edge that follows its last word. The earliest next write enables the FPGA
drivers at least three clocks after that edge, so the two drivers never
overlap.

Verification
------------

``tests/unit/mem/run.sh`` runs the memory system at full width (1920) with
16-line frames. Core streams run at 1080p rates: 480 luma words and 240 mask
words per input line time of 1333 core clocks, while the display reads 240
words per 1100-clock line. A testbench board model delays every FPGA output
by 4.5 ns and read data by 0.5 ns, and ``mem_clk_shifted`` lags the memory
clock by 123.75 degrees (2.578 ns). A checker on each SDRAM enforces the
cycle counts of the figure table, the command order of bursts and
initialization (READ or WRITE exactly tRCD after its ACTIVE, PRECHARGE in
the clock after BURST TERMINATE), a single open bank, bursts of at most 512
words inside one page, and a refresh gap of at most 1527 clocks. The run
then resets the memory domain inside a luma write burst and checks the pins in reset, PRECHARGE ALL as the first command, the full
initialization, that no buffer survives, and three more frames. A loss then
cuts a luma row and a mask row short, with ``loss_hold`` held for 4096 core
clocks as the link monitor holds it, and the two frames after it are read
back. Last, it begins a mask frame while the display, the warp and the
newest mask hold all three buffers, and it checks that every skip and writer
drop of the managers arrives in the core as exactly one pulse.

.. list-table::
   :header-rows: 1

   * - Run
     - Expected
     - Result
   * - ten frames of all five streams with a memory reset in a write burst,
       a frame cut short by a loss and two after it, then three mask frames
       and a refused one
     - pass
     - pass: 61,440 luma, 30,720 warp and 42,240 display words checked, no
       underflow, longest refresh gap 1519 clocks, at least 240 display
       words buffered at every line start, 2 skips and 1 writer drop seen in
       the core
   * - the same with ``MEM_READ_LATENCY`` 6
     - fail
     - fails on the first word read
   * - a copy of the sequencer with tRP cut to 2 clocks
     - fail
     - fails on tRP
   * - a copy of the memory system whose crossing ignores the mask manager's
       writer drops
     - fail
     - fails on the pulse count (0 writer drops seen, 1 made)
   * - a copy of the memory system whose write FIFOs ignore ``loss_hold``
     - fail
     - fails on the first word of the frame after the loss, which reads the
       cut row of the frame before
   * - the same bench run five more times, each changing WIDTH
       and HEIGHT from 256 x 16 to 64 x 40 just after the grant of one kind
       of burst (luma write, previous-frame read, mask write, warp read,
       display fetch)
     - pass
     - pass: every burst keeps the row length it was granted with (the
       display fetch in flight began and ended with 32 words), the display
       frame in progress is read at the size its buffer was written at, no
       burst leaves its page, longest refresh gap 1089 clocks or less
   * - the same growing from 64 x 40 to 256 x 16 in a previous-frame read
     - pass
     - pass
   * - a change 60 clocks after the grant, too late to cross inside the
       burst
     - undecided, never a pass
     - reported as too late to decide, counted as the expected outcome
   * - claim sizes: a mask frame at 256 x 16, then the settings changed to
       64 x 24 with no ``LOSS``, and claims at both sizes and at 256 x 24 and
       64 x 16; a mask frame at 64 x 24; a mask frame begun at 64 x 24 with
       the settings changed back half a line later
     - pass
     - pass: every answer ``ok`` and ``valid`` with the newest frame,
       ``sized`` only for a claim at the size the buffer was begun with, the
       display FIFO loaded with the buffer's own size (512 or 192 words)
       either way, and a sized frame read in full
   * - a claim before any mask ``BEGIN``, one while buffer 0 is written at
       the claim's size, and one after its ``END``
     - pass
     - pass: the first two answered ``ok``, ``valid`` and ``sized`` 0 with
       nothing loaded, the third sized with 512 words read
   * - the claim sizes run on a copy of the memory system whose answer is
       always sized
     - fail
     - fails on the claim at 64 x 24 of the frame begun at 256 x 16

The suite takes its SDRAM model from ``sim/sdram_model.sv`` and fails while
that file is missing. The results above hold both with that model, which
reported no rule violation, and with a data-only stand-in that models tAC but
not tOH. Both runs used the project's buffer manager. The loss in mid-row,
and so the figures of the first row, were run with that model only. A reset
of the core or display domain alone is not yet exercised at this level. The crossing parts
are tested alone for that in ``tests/unit/lib``, where the FIFO runs with and
without its output register.
