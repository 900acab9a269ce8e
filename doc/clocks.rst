Clocks and resets
=================

All four PLLs of the device are used. The display oscillator feeds three of
them (core, display, and through the core clock the memory PLL), so the core,
memory and display domains keep running when the input link is lost. The
receive PLL takes the input link clock.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Frequency
     - Made in
   * - core
     - ``core_clk``, CLKOS of the core PLL
     - 90.000 MHz
     - ``clock_gen``
   * - mem
     - ``mem_clk``, CLKOP of the memory PLL
     - 133.333 MHz
     - ``clock_gen``
   * - (SDRAM clock pins)
     - ``mem_clk_shifted``, CLKOS of the memory PLL
     - 133.333 MHz, lagging by ``MEM_CLOCK_PHASE``
     - ``clock_gen``
   * - disp
     - ``disp_clk``, CLKDIVF output
     - 74.25 MHz (edge clock 259.875 MHz)
     - ``tx_phy``
   * - rx
     - ``rx_clk`` of the receive PHY
     - 74.25 MHz (edge clock 259.875 MHz)
     - ``rx_phy``

The display clock is the divided edge clock itself, so every port of
``display_out`` and the ``tx_word`` port of ``tx_phy`` are clocked by the
CLKDIVF output at the boundary.

PLL settings
------------

Every PLL uses CLKOP feedback. The VCO runs at the CLKOP frequency times
``CLKOP_DIV``, and each output divides the VCO. The ECP5 limits are 8 to
400 MHz at the input, at least 3.125 MHz at the phase detector, 400 to
800 MHz for the VCO and 3.125 to 400 MHz at an output.

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV
     - Phase detector
     - CLKFB_DIV
     - CLKOP
     - VCO
     - Outputs used
   * - core
     - 74.25 MHz
     - 11
     - 6.75 MHz
     - 40
     - 270 MHz (DIV 2, feedback only)
     - 540 MHz
     - CLKOS DIV 6: 90 MHz
   * - memory
     - 90 MHz (core clock)
     - 27
     - 3.333 MHz
     - 40
     - 133.333 MHz (DIV 4)
     - 533.3 MHz
     - CLKOP, and CLKOS DIV 4 with phase
   * - display
     - 74.25 MHz
     - 2
     - 37.125 MHz
     - 7
     - 259.875 MHz (DIV 2)
     - 519.75 MHz
     - CLKOP to ECLKSYNCB, CLKDIVF "3.5": 74.25 MHz

The memory PLL is cascaded from the core clock because no setting reaches
133.333 MHz from 74.25 MHz with a legal phase detector. Its phase detector,
at 3.333 MHz, has 6.7% of margin over the minimum, and it is the only setting
close to a limit.

The CLKOS phase of the memory PLL is the parameter ``MEM_CLOCK_PHASE`` of
``clock_gen`` in degrees of the memory clock. CLKOS lags CLKOP by that
amount. A CPHASE of ``DIV - 1`` is zero phase, each further CPHASE step is one
VCO period (1.875 ns, 90 degrees at DIV 4), and FPHASE adds eighths of it
(0.234 ns, 11.25 degrees). The parameter is rounded to the nearest eighth.
The image uses 124, which gives 123.75 degrees (CLKOS_CPHASE 4, FPHASE 3),
the value that the read and write budgets of SDRAM channels (I/O timing)
choose.

``tests/unit/clock_reset/pll_limits.py`` reads the three EHXPLLL instances
from the RTL, recomputes every frequency above and checks it against the
limits and the targets. It also runs ``ecppll -i 74.25 -o 259.875``, which
finds the same display divisors (2, 7, 2). For the other two PLLs ``ecppll``
chooses different settings (for 90 MHz it proposes 89.88 MHz, and for the
memory PLL a 666.7 MHz VCO with divide 5), so only our arithmetic is checked
there.

Display gearbox start
~~~~~~~~~~~~~~~~~~~~~

``tx_phy`` runs a short sequence on ``disp_osc`` after the display PLL
locks. The edge clock is stopped at ECLKSYNCB, CLKDIVF and the three ODDR71B
leave reset 16 oscillator clocks after lock, the edge clock starts at 32, and
``disp_ready`` rises at 48. Because the divider and the gearboxes come out of
reset while the edge clock is stopped, they start on the same edge. A loss of
lock returns the sequence to its start.

Resets
------

Every domain has one reset, made by ``reset_sync``: it asserts
asynchronously and releases on the second clock edge of its domain after the
last cause has gone. All four are made in ``domain_resets``, including the
receive and display resets, so the causes of every domain are found in one
place.

.. list-table::
   :header-rows: 1

   * - Reset
     - Causes
   * - ``core_reset``
     - ``rst_n`` low, core PLL unlocked, ``core_reset_request``
   * - ``mem_reset``
     - ``rst_n`` low, core or memory PLL unlocked
   * - ``rx_reset``
     - ``rst_n`` low, receive PLL unlocked, ``rx_reset_request`` (the loss
       hold of ``link_monitor``), ``core_reset``
   * - ``disp_reset``
     - ``rst_n`` low, ``disp_ready`` low (display PLL unlocked or gearbox
       start not finished)

The memory reset follows the core PLL because the memory PLL takes its input
from the core clock. The core reset is a cause of the receive reset because
the specification treats a core reset as a loss, and ``link_monitor`` cannot
request one while it is itself in reset. ``link_monitor`` should leave its own
reset with the loss hold running, so that the receive domain stays in reset
for the full hold. ``rx_reset_request`` is a register of ``link_monitor``,
set on every entry to the hold and cleared on the step to the search.

Every asynchronous reset, set, clear or clock-divider reset is driven by a
register, or by an OR of separate registers, PLL lock outputs and ports, and
never by a decode of several bits of one register. Such a decode can pulse
while two of its bits change in one clock, and that pulse would reset a
domain whose request never asserted. ``flow/check_async_controls.py`` checks
the rule on the synthesized netlist (Build flow).

What a reset of each domain alone does is given in the
specification (Resets). In short:

* core: every FIFO that touches core is reset as a unit, the receive domain is
  reset as a loss, the memory domain treats it as a loss, and the registers
  return to their reset values.
* mem: a loss for every domain. The SDRAMs restart with PRECHARGE ALL and the
  full initialization.
* rx: the receive FIFO is reset as a unit and the frame in flight is dropped.
* disp: the display FIFO is reset as a unit, display timing restarts at the
  first line of vertical blanking with all-clear output, and the next claim
  releases the old buffer.

The lock flags reach the core through two flops (``rx_pll_locked_core``,
``mem_pll_locked_core``, ``disp_ready_core``). ``rx_pll_locked_core`` is
``STATUS`` bit 0.

Clock crossings
---------------

The list of crossings, with their synchronizers, is the table in the
specification (Clock crossings). The display and register units implement
these entries of it:

* core to disp, display timing registers, ``FORCE_ALL_CLEAR``, ``WIDTH`` and
  ``HEIGHT``: one ``cdc_word`` inside ``display_out``. The display takes no
  frame timeout, because the ``STALE`` event in the core already invalidates
  the buffers.
* disp to core, underflow and repeat events: ``display_event_sync`` inside
  ``display_out`` (a toggle and three flops). It is used instead of
  ``pulse_sync`` because neither side is reset, so a reset of one side alone
  gives no spurious event.
* disp to core, the REFINED bit being sent: ``bit_sync`` inside
  ``display_out``.
* all to core, lock flags: ``bit_sync`` inside ``domain_resets``.
* core to all, reset requests: ``reset_sync`` inside ``domain_resets``.
* SPI pins to core: ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` through two
  flops each in ``spi_regs``. These are not a clock domain. ``spi_miso`` is
  gated by the raw ``spi_cs_n`` pin.

Verification
------------

``tests/unit/clock_reset/run.sh`` runs the limit script (and a copy of the
settings with a 3.0 MHz phase detector, which must be refused) and
``tb_clock_reset`` under Verilator and Icarus with the PLL model. The
testbench checks the release of every reset on the second edge, the three
clock frequencies, the CLKOS lag at the image's 123.75 degrees and at 180 degrees, asynchronous
assertion by ``rst_n``, that each cause resets only its own domains, the lock
flags, and recovery after the oscillator stops. Five planted input faults
(oscillator at 75 MHz, a request held through release, a lag measured on the
wrong clock, no ``rst_n`` edge, an extra unlock) must each add a failure.

Two faults outside the unit were found by this testbench and fixed. The
cascaded PLL model locked the memory PLL at half frequency under Verilator,
because the first input interval it measured from the core PLL was twice the
real period and it never re-anchored. It now re-anchors on any settled input
period. ``reset_sync`` read X at power-up under Icarus while ``rst_n`` was low
and no clock ran, so it now starts in reset.
