Frame buffers
=============

Each SDRAM channel holds three frame buffers, and a manager in the memory
domain (``frame_buffers``) decides which agent may use which buffer. The luma
channel has two agents, the writer of the current frame and the
previous-frame reader. The mask channel has three, the mask writer, the warp
reader and the display, and its manager is built with ``DISPLAY = 1``. Loss,
timeout and reset events act on every buffer at once.

The manager takes one command per memory clock and answers it on the next
clock. The whole table is read, updated and written back in that one cycle,
so there is no pipeline, no stall and no bypass. The caller (``mem_system``)
puts the core's events and the display's claims into a single command stream,
one per cycle.

Buffer record
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - state
     - 2
     - ``FREE``, ``WRITING`` or ``COMPLETE``
   * - frame
     - 8
     - input frame number given with ``BEGIN``
   * - valid
     - 1
     - flag given with ``END``. Cleared by ``LOSS`` and ``STALE``
   * - seen
     - 1
     - the display has claimed the buffer since it was written

The holders are kept per agent rather than per buffer. The writer, the reader
and the display each hold at most one buffer, recorded as a buffer index with
a flag. The manager also keeps the newest complete buffer (the one ended
last) and the display's last claim.

Normal operation
----------------

For input frame ``n`` the core sends, in this order on its own event crossing:

#. reader ``OPEN`` of frame ``n-1`` and writer ``BEGIN`` of frame ``n``, in
   either order;
#. reader ``CLOSE`` once the last row of frame ``n-1`` has been read;
#. writer ``END`` with the valid flag, once the last row burst of frame ``n``
   has been written to the SDRAM.

The display sends ``CLAIM`` at the first clock of each of its own vertical
blanking periods, and holds the buffer it gets until its next claim.

A complete buffer is kept while an agent holds it or while it is the newest
complete buffer. Every other complete buffer goes back to ``FREE`` in the same
cycle. With three buffers the writer therefore always finds a free one: at
its ``BEGIN`` the reader holds at most the newest buffer, and the display
holds at most one other.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``reset``
     - in
     - 1
     - memory clock, memory-domain reset (asynchronous assertion)
   * - ``cmd_valid``
     - in
     - 1
     - a command this cycle
   * - ``cmd_agent``
     - in
     - 2
     - 0 writer, 1 reader, 2 display. Ignored for ``LOSS`` and ``STALE``
   * - ``cmd_op``
     - in
     - 3
     - 0 take (``BEGIN``, ``OPEN`` or ``CLAIM``), 1 release (``END`` or
       ``CLOSE``), 2 ``LOSS``, 3 ``STALE``
   * - ``cmd_frame``
     - in
     - 8
     - frame for ``BEGIN``, wanted frame for ``OPEN``
   * - ``cmd_flag``
     - in
     - 1
     - valid flag for ``END``
   * - ``rsp_valid``
     - out
     - 1
     - high the cycle after every ``cmd_valid`` outside reset
   * - ``rsp_ok``
     - out
     - 1
     - the command found what it asked for (see the table below)
   * - ``rsp_buffer``, ``rsp_frame``, ``rsp_flag``
     - out
     - 2, 8, 1
     - the buffer concerned, its frame and its valid flag. All zero when
       ``rsp_ok`` is low and for ``LOSS`` and ``STALE``
   * - ``repeat_pulse``
     - out
     - 1
     - a ``CLAIM`` got the same buffer and frame as the display's last claim
   * - ``skip_pulse``
     - out
     - 1
     - a complete buffer went ``FREE`` without any display claim
       (``DISPLAY = 1`` only)
   * - ``drop_pulse``
     - out
     - 1
     - a ``BEGIN`` found no free buffer

A reset makes every buffer ``FREE`` and invalid and clears every holder. A
command in a cycle where ``reset`` is high is lost without an answer. A
command in the first cycle after reset is taken normally.

Commands
--------

The outcome of a command depends only on the table when it arrives. After
every command, each complete buffer that is neither held nor the newest
becomes ``FREE`` (the retention sweep).

.. list-table::
   :header-rows: 1

   * - Command
     - State found
     - Outcome
     - ``rsp_ok``
   * - writer ``BEGIN f``
     - a buffer is ``FREE``
     - the lowest-numbered ``FREE`` buffer becomes ``WRITING`` with frame
       ``f``, not valid, not seen, held by the writer
     - 1
   * - writer ``BEGIN f``
     - no buffer ``FREE``
     - nothing held by the writer, ``drop_pulse``
     - 0
   * - writer ``BEGIN f``
     - writer already holds a ``WRITING`` buffer
     - that buffer becomes ``FREE`` first (its frame is dropped), then as
       above. This follows an ``END`` that the memory system held back
       because the frame was not stored whole
     - as above
   * - writer ``END v``
     - writer holds a buffer
     - the buffer becomes ``COMPLETE`` with valid ``v`` and becomes the
       newest. The previous newest is swept if nobody holds it
     - 1
   * - writer ``END v``
     - writer holds nothing (its ``BEGIN`` failed, or a ``LOSS`` or reset
       came between)
     - no change
     - 0
   * - reader ``OPEN f``
     - the newest complete buffer has frame ``f`` and is valid
     - the reader holds it. Any buffer it held before is released first
     - 1
   * - reader ``OPEN f``
     - otherwise, including a valid older buffer with frame ``f``
     - the reader holds nothing. Any buffer it held before is released
     - 0
   * - reader ``CLOSE``
     - reader holds a buffer
     - released, swept if nobody else holds it and it is not the newest
     - 1
   * - reader ``CLOSE``
     - reader holds nothing
     - no change
     - 0
   * - display ``CLAIM``
     - a newest complete buffer exists
     - the display releases its old buffer and holds the newest, valid or
       not, which is marked seen. ``repeat_pulse`` if buffer and frame equal
       the last claim
     - 1
   * - display ``CLAIM``
     - no complete buffer
     - the display releases its old buffer and holds nothing
     - 0
   * - display ``CLOSE``
     - display holds a buffer
     - released and swept as for the reader. The last claim is forgotten
     - 1
   * - display ``CLOSE``
     - display holds nothing
     - no change
     - 0
   * - ``LOSS``
     - any
     - a ``WRITING`` buffer becomes ``FREE``, writer and reader hold nothing,
       every ``COMPLETE`` buffer becomes invalid. The display keeps its buffer,
       and the newest stays the newest
     - 1
   * - ``STALE``
     - any
     - every ``COMPLETE`` buffer becomes invalid
     - 1
   * - display command with ``DISPLAY = 0``, agent 3, or ``cmd_op`` 4 to 7
     - any
     - no change
     - 0

A skip is counted when the sweep frees a complete buffer that was never
claimed, valid or not.

Retention sweep in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the sweep follows every command, each complete buffer is held or
newest between commands. A command can therefore leave only one buffer
unkept, the one whose holder it removes:

* the reader's buffer, on ``OPEN``, reader ``CLOSE`` and ``LOSS``;
* the display's buffer, on ``CLAIM`` and display ``CLOSE``;
* the previous newest buffer, on an ``END`` that finds the writer holding a
  buffer.

The RTL frees that buffer unless one of its other two keepers (among the
reader, the display and the newest mark) still has it, and it reads them
from the registered table rather than from the command's outcome. An
``OPEN`` or ``CLAIM`` that takes the newest buffer again needs no special
case, because the newest buffer is kept. The model's manager frees buffers
by the same rule. The result is the same table and the same pulses, in the
same cycle, as a sweep of every buffer against the new holders, and the
sweep stays off the longest memory-clock paths of the command logic. We
proved the two forms equal with a SAT induction in Yosys, and the unit
testbench's reference model still sweeps every buffer. The proof and the
timing figures are in ``runs/ooc-mem-system/README.md``.

When commands meet
~~~~~~~~~~~~~~~~~~

Only the core and the display send commands, and ``mem_system`` serializes
them. Their order is free: every interleaving of the two streams was checked
by the model. The outcomes of the pairs that act on the same buffer are:

* ``END`` and ``CLAIM``. With ``CLAIM`` first the display gets the previous
  newest buffer, which is then kept for it. With ``END`` first it gets the
  buffer just ended.
* ``LOSS`` and ``CLAIM``. With ``CLAIM`` first the display may get a valid
  buffer and show it refined for one more display frame, because ``LOSS``
  does not take the display's buffer away. It shows it only if the buffer
  was written at the display frame's own ``WIDTH`` and ``HEIGHT`` (Display
  output and registers, All-clear rules), so a size change never shows an
  old mask. With ``LOSS`` first it gets the
  same buffer marked invalid and sends all-clear. ``STALE`` behaves the same
  way.
* Display ``CLOSE`` or ``CLAIM`` and writer ``BEGIN``. A buffer freed by the
  display can be taken by a ``BEGIN`` that comes after it. With ``BEGIN``
  first the writer takes another free buffer, which always exists.
* Reader and display may hold the same buffer. Neither changes it.

Rules for the callers
~~~~~~~~~~~~~~~~~~~~~

The manager is correct only with these rules, which the model assumes:

* ``END`` is sent only after the frame's last row burst has completed in the
  SDRAM, and ``CLOSE`` only after the agent's last row read has completed.
  The row data travel on their own crossing FIFOs, so an ``END`` on the event
  crossing could otherwise overtake the last row.
* ``END`` reaches the manager only if every row of the frame went into the
  writer's buffer whole since its ``BEGIN``. The memory system checks this
  when the writer has been quiet for eight clocks, and otherwise consumes the
  ``END`` with no command, so a frame whose last burst a loss cut, or which
  lost a row, never becomes ``COMPLETE``. The buffer stays ``WRITING``, takes
  no further row, and is freed by the next ``BEGIN`` or ``LOSS``.
* The reader's ``CLOSE`` of frame ``n-1`` goes before the writer's ``BEGIN``
  of frame ``n+1``. The model's no-drop result depends on it.
* ``LOSS`` is sent by the sequencer that owns the writer and the reader, in
  the same step that aborts them, so no command of a frame begun before the
  loss follows it.
* The core drops every answer up to and including the answer to its own
  ``LOSS``. It counts the ``LOSS`` answers it is owed, and the unit reset of
  the event crossing clears that count.
* The display gives up a claim whose crossing is reset, and sends all-clear
  for that frame. The display interface already bounds the answer to 64
  display clocks.

Model
-----

The hand-off is model-checked in Murphi (``model/murphi/frame_buffers.m``)
with Rumur. ``make model`` runs it and its rejected alternatives outside CI.
The run fails if Rumur or gcc is missing, if a model does not build, if a run
takes more than 300 s, if the design run reports an error, or if an
alternative does not give its counterexample.

Scope
~~~~~

The model is the mask channel. With ``HAVE_DISPLAY`` false it is the luma
channel. It has these processes:

* the writer, which sends ``BEGIN``, then a rows message standing for the last
  row burst, then ``END`` with either flag (damage gives 0). The manager
  takes each ``END`` either as whole or as not whole. Not whole leaves the
  buffer ``WRITING`` with its content undefined, and the next ``BEGIN``
  frees it. At most ``CUT_LIMIT`` (1) such ``END`` come in a row before a
  whole one or a loss;
* the reader, which sends ``OPEN`` of frame ``n-1``, waits for its answer and
  sends ``CLOSE``;
* the input frame sequence, which starts frame ``n+1`` once the reader is done
  with frame ``n`` and the writer has begun frame ``n``. The writer may finish
  frame ``n`` before or after that start, which is the case of a late mask;
* the display, which claims at any time, as often or as seldom as it likes.
  This covers drift in both directions, with repeats and skips;
* link loss and mask timeout from the core, a memory-domain reset and a
  display-domain reset.

The core's events travel on one crossing that holds one message, which is
the request and acknowledge crossing of the specification. Answers return in
order on a queue of two. The display has its own crossing of one message and
one answer. Messages are never lost except by a reset. A memory reset empties
every table and crossing at once, and the core sees it some time later, so
stale commands can still arrive. The manager's rules in the model are the
same single-cycle function as the RTL, one command per rule firing, so the
message model is also the cycle model.

Three buffers are modelled. Frame numbers are kept modulo 3, relative to the
reader's current frame, so wraparound happens in a few frames. Each run
allows one link loss, one mask timeout, one memory reset and one display
reset, which makes the liveness properties meaningful: once the budget is
spent, progress cannot come from another reset.

Properties
~~~~~~~~~~

* Ownership: the writer's buffer is ``WRITING`` and held by no reader, every
  ``WRITING`` buffer is the writer's, and every held buffer is ``COMPLETE``.
  Rows are written only into a ``WRITING`` buffer that no reader holds.
* Data: a complete buffer holds the rows of its own frame. A reader that gets
  an answer gets frame ``n-1``, valid, from a buffer whose rows are that
  frame's and whose frame number has not come round since its ``BEGIN``, and
  no complete buffer with the same number is newer.
* Order: the display never claims, as refined, a buffer older than one it
  has already shown as refined, never gets a valid flag on a buffer from
  before the last loss, and the valid flag it gets is the one its buffer's
  writer gave. The display sets ``REFINED`` from that flag.
* No drop: a ``BEGIN`` that finds no free buffer is an error, at every
  display rate, including a display that never claims again.
* No leak: every complete buffer is held or newest.
* Unexpected messages: ``BEGIN`` while the writer holds a buffer that no
  ``END`` found not whole, ``OPEN``
  while the reader holds one, an answer to an agent that is not waiting for
  one, and a ``LOSS`` answer the core does not expect are all errors.
* Liveness: from every state, input frames can start again and the display's
  claim can be answered. Rumur's deadlock check (no progress) is on too.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Row data are one message per frame. Single rows, FIFO depths and the
  arbiter are not modelled.
* Frame numbers are 3 apart at most. Wraparound of the 8-bit number is shown
  by the counterexample below and tested in the RTL.
* At most one ``END`` in a row is not whole. In the design a frame is not
  stored whole only when a loss cuts it, and the loss ends the run, or when
  one of its luma rows found no room, which damages the frame, and a second
  damaged frame in a row is a loss. With frame numbers modulo 3, two such
  ``END`` in a row would let the reader open the newest buffer three frames
  later under the same number (run ``cut_run_wraps``). The 8-bit number of
  the RTL would need 255 in a row.
* Commands that the core never sends (``BEGIN`` while writing, ``OPEN``
  while holding) are errors in the model, so their RTL outcomes in the table
  above are not model-checked.
* The ``repeat``, ``skip`` and ``drop`` pulses are not modelled. They are
  checked by the unit testbench.
* The model allows at most one of each event per run. Our first runs, with
  a core crossing of two messages and up to two losses, did not finish
  within 300 s (34 to 36 million states), so the crossing was cut to the
  one message that the specification's crossing holds.

Run
~~~

``make model`` (which runs ``model/murphi/run.sh``) gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
     - States
     - Time
   * - mask_channel
     - the design
     - no error
     - 10,842,645
     - 227 s
   * - luma_channel
     - no display
     - no error
     - 47,327
     - 0 s
   * - open_any_match
     - ``OPEN`` takes any complete valid buffer with the frame
     - reader opened a frame whose number has wrapped
     - 924,320
     - 10 s
   * - no_free_on_end
     - ``END`` does not free the previous newest buffer
     - no complete buffer is leaked, failed
     - 11,422
     - 0 s
   * - fence_never_cleared
     - the count of ``LOSS`` answers owed survives a memory reset
     - input frames keep starting, violated
     - 10,850,215
     - 249 s
   * - fence_cleared_late
     - the count is cleared when the core sees the memory reset
     - ``LOSS`` answer without a fence
     - 3,243
     - 0 s
   * - display_waits
     - the display keeps waiting for a claim answer lost in a reset
     - display claims are answered, violated
     - 10,914,723
     - 181 s
   * - cut_end_completes
     - an ``END`` completes the buffer even when the frame was not stored
       whole
     - complete buffers hold their frame, failed
     - 371
     - 0 s
   * - cut_run_wraps
     - two ``END`` in a row may find the frame not whole
     - reader opened a frame whose number has wrapped
     - 766,653
     - 6 s

The nine runs took about 12 minutes on two threads each, on a machine busy with other runs; mask_channel is within 75 s of the 300 s limit there. A run that stops at a
safety error explores a different number of states each time, because two
threads search in parallel.

Findings
~~~~~~~~

Each counterexample changed a rule, and each rule has a directed test in the
unit testbench (``tests/unit/frame_buffers``).

#. A display that holds an old buffer while the frame number wraps makes a
   lookup by frame number return the wrong frame. The display held a valid
   frame whose number equals ``n-1`` modulo 3, frame ``n-1`` itself ended
   damaged, and the reader's ``OPEN`` of ``n-1`` found the old buffer. We
   made ``OPEN`` match only the newest complete buffer. Test: "OPEN ignores
   an old buffer whose frame number has wrapped", where the display holds
   frame 10 across 256 frames, the next frame 10 is damaged and must not be
   opened, and the one after must be opened from its own buffer.
#. If only ``CLOSE`` sweeps buffers, the previous newest buffer stays
   ``COMPLETE`` with no holder after an ``END`` and is never freed. We sweep
   after every command. Test: "END frees the previous newest buffer".
#. Our first model cleared the core's count of ``LOSS`` answers owed when
   the core noticed a memory reset. A ``LOSS`` sent between the reset and the
   notice was then answered with no fence waiting for it. Never clearing the
   count fails too, because the answer lost in the reset never comes and the
   reader waits forever. The count is cleared by the crossing's unit reset
   itself. Test: "LOSS is answered, also in the first cycle after reset"
   checks the manager's side, which answers every ``LOSS`` with ``rsp_ok``.
#. A display waiting for a claim answer that a memory reset removed waits
   forever. The display gives up the claim when its crossing is reset. Test:
   "commands from before a memory reset are ignored", where a claim is cut by
   the reset, and a later display ``CLOSE``, reader ``CLOSE`` and second
   ``END`` from before the reset leave the new writer's buffer alone.

Decisions that no counterexample forced:

* ``CLAIM`` takes the newest complete buffer even when it is invalid, and the
  display then sends all-clear. The specification's summary says the display
  claims the newest valid mask. Falling back to an older valid mask would
  show it after a newer frame had been damaged, and with the retention rule
  that older mask has normally been freed already.
* ``LOSS`` leaves the display its buffer for the rest of its frame, because
  ``TAG`` and ``REFINED`` may change only at the display's vertical blanking.
  The display's next claim sees the invalid flag.
* ``LOSS`` keeps the newest buffer (now invalid) until a new frame ends, so
  the display keeps a buffer to claim and sends all-clear from it.
* ``END`` and ``CLOSE`` carry no buffer index. The manager knows each
  agent's buffer, so a stale release cannot name a buffer that was reused.
* Every command, including ``LOSS`` and ``STALE``, is answered, so the core
  can use the ``LOSS`` answer as its fence.

Unit testbench
--------------

``tests/unit/frame_buffers/run.sh`` lints the RTL with both ``DISPLAY``
values, then runs the testbench under Verilator and Icarus. The testbench
drives both configurations with the same commands and compares every answer
and pulse with a reference model written in the testbench. The reference
keeps holders as flags per buffer and finds the newest buffer by completion
number, so it shares no structure with the RTL. It also checks the ownership
invariants on the mask manager's table every cycle.

.. list-table::
   :header-rows: 1

   * - Test
     - Content
   * - END frees the previous newest buffer
     - eight frames with no holders, no drop, a skip on each free
   * - OPEN ignores an old buffer whose frame number has wrapped
     - finding 1
   * - LOSS is answered, also in the first cycle after reset
     - finding 3, and a ``BEGIN`` after ``LOSS`` reuses the dropped buffer
   * - commands from before a memory reset are ignored
     - finding 4
   * - CLAIM and END in either order
     - both orders of the first pair above, with the repeat pulse
   * - LOSS leaves the display its buffer and invalidates the rest
     - claims across a loss and the first valid frame after it
   * - random commands against the reference (two seeds)
     - 40,000 commands each, every agent and operation including unused
       codes, about 0.2% resets asserted between edges so the command in
       flight is lost

Result: 8 passed, 0 failed under Verilator and under Icarus, about 2.5
minutes in all. The script then plants six faults in copies of the RTL (``OPEN`` also matches an old buffer,
``OPEN`` ignores the valid flag, the newest buffer is not kept, a display
``CLOSE`` with nothing held frees a buffer, ``LOSS`` keeps the reader,
``LOSS`` answered not ok) and every one fails the testbench under Icarus.

SDRAM model
-----------

``sim/sdram_model.sv`` models one 512 Mb x32 SDR SDRAM of the IS42S32160F
family (4 banks, 8192 rows, 512 columns) at its pins. Every check runs on
the waveform at the part's own clock pin, so board delays in a testbench
change the result. Contents are kept sparsely, in an associative array under
Verilator and in an open-addressed table of 2M words under Icarus, which has
no associative arrays.

Figures
~~~~~~~

The model's parameters are the figures of SDRAM channels, "Part figures",
which are themselves assumed -7 grade figures. Two figures that table does
not give are assumed here:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - tCK at CL 2
     - 10 ns min
     - assumed, the CL 2 figure of the IS42S32160C datasheet ("IS42S32160C
       16Mx32 512Mb Synchronous DRAM", Key timing parameters) for both its
       grades
   * - tAC at CL 2
     - 6.5 ns max
     - assumed, same source and section
   * - tREFI
     - 7812.5 ns
     - 64 ms over 8192 refreshes (IS42S32160F datasheet, Features)

Behaviour
~~~~~~~~~

* Commands are decoded at the rising edge of ``clk``. The mode register sets
  CAS latency 2 or 3, burst length 1, 2, 4, 8 or full page, sequential or
  interleaved order, and burst or single-location writes.
* Read word ``i`` of a READ at edge ``r`` is valid at edge ``r + CL + i``. It
  is driven tAC after the edge before and held tOH after its own edge, the
  bus is unknown between the two, and it floats tHZ after the last word. DQM
  at edge ``e`` masks the read word valid at edge ``e + 2``, and masked
  bytes float.
* Write data are taken at the WRITE edge and the edges after it, with DQM
  masking bytes in the same cycle.
* BURST TERMINATE and PRECHARGE cut a read so that its last word is valid
  ``CL - 1`` edges after them. They end a write at once, and the data on
  their own edge are not written. A new READ or WRITE cuts the running burst
  in the same way.
* Auto precharge, power-down and self refresh (CKE low) are not modelled and
  are reported as unsupported.

Checks
~~~~~~

Each error is printed with the time and counted in ``errors`` and in
``errors_of[kind]``. ``final_check()`` prints the counts and returns
``errors``. ``restart()`` returns the part to power-up.

.. list-table::
   :header-rows: 1

   * - Kind
     - Rule
   * - tRCD, tRP, tRC, tRRD, tRAS min
     - between the commands concerned, in ns, same bank except tRRD
   * - tRAS max
     - a bank open longer than 100 us, reported once per ACTIVE
   * - tWR
     - PRECHARGE of a bank less than tWR after its last written data edge
   * - tRFC, tMRD
     - any command other than NOP within tRFC of AUTO REFRESH or within 2
       clocks of MODE REGISTER SET
   * - refresh
     - see below
   * - tCK
     - two rising edges closer than tCK for the current CAS latency
   * - setup, hold
     - a used input changed less than tIS before or tIH after a rising edge.
       CS_n and CKE are always used, RAS_n, CAS_n and WE_n when CS_n is low,
       the address on commands that take one, DQM during reads and writes,
       DQ on write data edges with any byte unmasked. DQ changes caused by
       the model's own driver are not counted
   * - bank state
     - ACTIVE to an open bank, READ or WRITE to an idle bank, AUTO REFRESH
       or MODE REGISTER SET with a bank open, WRITE while read data are on
       the bus
   * - before initialization
     - ACTIVE, READ, WRITE or BURST TERMINATE before the initialization
       sequence has completed
   * - initialization order
     - any command during the power-up wait (200 us of NOP from power-up),
       AUTO REFRESH or MODE REGISTER SET before the first PRECHARGE ALL
   * - mode register
     - reserved bits or codes, BA not 0, interleaved full page
   * - unsupported
     - auto precharge, CKE low

Initialization completes once, after the power-up wait, a PRECHARGE ALL, at
least 8 AUTO REFRESH commands and a MODE REGISTER SET have been seen (the
last two in either order).

Refresh rule. From the end of initialization the model counts refreshes
owed: one more every tREFI, one less per AUTO REFRESH, and at most 8 pulled
in ahead. Owing more than 8 (``REFRESH_POSTPONE``) means some row may go
unrefreshed for longer than 64 ms plus 8 intervals, and the contents are
lost. That is flagged at the next ACTIVE, unless a PRECHARGE ALL and a full
initialization sequence come first, in which case the contents are simply
gone. This allows the controller's reset sequence, which waits 200 us with
no refresh and initializes again. A testbench that wants the specification's
tighter controller rule (at most two owed) can set ``REFRESH_POSTPONE`` to 2.

Self-check
~~~~~~~~~~

``tests/unit/sdram_model/run.sh`` lints the model with ``-Wall``, then runs
the self-check under Verilator and Icarus. Each case restarts the model,
waits the power-up time and initializes it. Verilator uses the full 200 us.
Icarus uses 20 us (a testbench parameter), because it is about 30 times
slower on the same cases. A legal case must
end with no error of any kind and every expected read word seen. An illegal
case must raise the kinds it names and no other.

.. list-table::
   :header-rows: 1

   * - Cases
     - Content
   * - 8 legal
     - whole-row bursts of 480 and 17 words with BURST TERMINATE as the
       controller issues them, CL 2 bursts of 4 wrapping in their block, CL 3
       interleaved bursts of 8, DQM on writes and reads, tAC, tOH and tHZ
       probed at the pins and at the output register, refresh every 1040
       clocks with two owed at times, a reset in mid-write followed by the
       reset sequence, inputs launched 1.5 ns after the edge
   * - 24 illegal
     - one case for each of tRCD, tRP, tRC (which also breaks tRP, since
       tRC = tRAS + tRP here), tRAS min, tRAS max, tRRD, tWR, tRFC, tMRD,
       refresh, tCK, command setup, board skew giving a 0.3 ns hold, write
       data setup, ACTIVE to an open bank, READ and WRITE to an idle bank,
       AUTO REFRESH and MODE REGISTER SET with a bank open, ACTIVE with no
       initialization, initialization without refreshes, a command during
       the power-up wait, AUTO REFRESH before PRECHARGE ALL, a reserved mode
       bit

Result: 32 passed, 0 failed under Verilator and under Icarus, about 2
minutes in all. Verilator shows neither X nor Z at the pins, so the unknown
and floating bus are checked at the pins only under Icarus, and at the output
register under both. Six faults are then planted in copies of the model
(read latency one late, read masking latency one, no tRCD check, no hold
check, refresh never lapsing, write masks ignored), and each one fails the
self-check under Icarus.

The memory-system testbench (``tests/unit/mem``) was also run with this model
and manager. Its controller's traffic and resets gave 0 errors on both
memories, and its planted short precharge was flagged as tRP errors.

Not done
~~~~~~~~

* Auto precharge, power-down and self refresh are not modelled.
* The figures are the assumed ones of SDRAM channels, "Part figures", and
  the two CL 2 figures above come from another die revision. They must be
  reconciled with the IS42S32160F AC characteristics when those can be read.
* Clock high and low widths and input slew are not checked.
